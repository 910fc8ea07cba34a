"""Packets, registers, rounds, periods and fit rules of the reference model."""

import importlib.util
import pathlib

import pytest

from model.foe_model import (BIN_MAX, BLOCK_DROPS, FIT_ORIGIN, FIT_SPACING, ESTIMATE, ID, OTHER_DROPS, PERIOD,
                             ROUNDS, START_ORIGIN, START_SPACING, STATUS, TARGET_ORIGIN,
                             TARGET_SPACING, WEIGHT_HI, WEIGHT_LO, FoeModel, pass_power)
from model.kernels import BIN_UNITS, POINTS, interpolate, power_shift, unwrap, wrap24
from model.signals import (Carrier, bin_offset, block_beats, packet_beats, read_beats,
                           round_beats, write_beats)

MASK32 = 0xFFFFFFFF
COMB = [-50.3 + 13.7 * c for c in range(8)]
SILENT = [(0, 0)] * POINTS


def sources(offsets=COMB, seed=0, amplitude=90):
    return [Carrier(bin_offset(offset), "qpsk", amplitude, seed=seed + c)
            for c, offset in enumerate(offsets)]


def set_weights(model, weights):
    packed = sum(w << (8 * c) for c, w in enumerate(weights))
    model.beats(write_beats(WEIGHT_LO, packed & MASK32))
    model.beats(write_beats(WEIGHT_HI, packed >> 32))


def silent_round(model):
    for c in range(8):
        model.beats(block_beats(c, SILENT, SILENT))


def signed32(value):
    return value - (1 << 32) if value >> 31 else value


def lanes(origin, spacing):
    return [wrap24(-(origin + spacing * c)) & 0xFFFFFF for c in range(8)]


# Registers

def test_register_reset_values_and_widths():
    model = FoeModel()
    assert model.read_register(ID) == 0x464F4501
    for address in list(range(0x01, 0x0E)) + list(range(0x10, 0x18)) + [0x0E, 0x0F, 0x18, 0xFF]:
        assert model.read_register(address) == 0, hex(address)

    model.beats(write_beats(ID, 5))
    model.beats(write_beats(STATUS, 5))
    model.beats(write_beats(0x20, 5))
    model.beats(write_beats(PERIOD, 0x1FF))
    model.beats(write_beats(START_ORIGIN, MASK32))
    model.beats(write_beats(TARGET_ORIGIN, MASK32))
    assert model.read_register(ID) == 0x464F4501
    assert model.read_register(STATUS) == 0
    assert model.read_register(0x20) == 0
    assert model.read_register(PERIOD) == 0xFF
    assert model.read_register(START_ORIGIN) == 0xFFFFFF
    assert model.read_register(TARGET_ORIGIN) == MASK32


def test_read_reply_is_value_at_that_point_of_the_stream():
    model = FoeModel()
    model.beats(read_beats(WEIGHT_LO))
    model.beats(write_beats(WEIGHT_LO, 0x12345678))
    model.beats(read_beats(WEIGHT_LO))
    model.beats(read_beats(ID))
    model.beats(read_beats(0x33))
    assert model.replies == [0, 0x12345678, 0x464F4501, 0]


# Packet rules

def test_malformed_packets_are_dropped_whole():
    model = FoeModel()
    block = block_beats(0, SILENT, SILENT)
    words = [tdata for tdata, _, _ in block]

    model.beats(block[:63])
    model.beats(packet_beats(0, 0, words[:63]))
    model.beats(packet_beats(0, 0, words + [0]))
    model.beats(packet_beats(3, 0, [0]))
    model.beats(packet_beats(3, 0, words))
    model.beats(packet_beats(1, 0, [PERIOD | 7 << 32, PERIOD | 7 << 32]))
    model.beats(packet_beats(2, 0, [ID, ID]))
    assert model.replies == []
    assert model.read_register(PERIOD) == 0

    # the first 63 beats joined the next packet, which came out 126 beats long
    assert model.read_register(BLOCK_DROPS) == 6 << 16

    silent_round(model)
    assert model.read_register(ROUNDS) == 1
    assert model.read_register(BLOCK_DROPS) == 6 << 16


def test_out_of_turn_blocks_are_dropped_and_counted():
    model = FoeModel()
    model.beats(block_beats(1, SILENT, SILENT))
    model.beats(block_beats(0, SILENT, SILENT))
    model.beats(block_beats(2, SILENT, SILENT))
    model.beats(block_beats(0, SILENT, SILENT))
    assert model.read_register(BLOCK_DROPS) == 3

    # a malformed block counts as a bad packet whatever its carrier
    model.beats(packet_beats(0, 5, [0] * 10))
    assert model.read_register(BLOCK_DROPS) == 1 << 16 | 3

    for c in range(1, 8):
        model.beats(block_beats(c, SILENT, SILENT))
    assert model.read_register(ROUNDS) == 1
    assert len(model.estimates) == 1


def test_drop_counters_saturate():
    model = FoeModel()
    for _ in range(0x10005):
        model.beat(0, 3 << 3, True)
    model.beats(block_beats(0, SILENT, SILENT))
    wrong_carrier = block_beats(3, SILENT, SILENT)
    for _ in range(0x10005):
        model.beats(wrong_carrier)
    assert model.read_register(BLOCK_DROPS) == 0xFFFF << 16 | 0xFFFF
    assert model.read_register(OTHER_DROPS) == 0


def test_reset_in_mid_packet_drops_the_rest_as_a_short_block():
    model = FoeModel()
    block = block_beats(0, SILENT, SILENT)
    model.beats(write_beats(PERIOD, 9))
    model.beats(block[:20])
    model.core_reset()
    assert model.read_register(PERIOD) == 0
    model.beats(block[20:])
    assert model.read_register(BLOCK_DROPS) == 1 << 16

    silent_round(model)
    assert model.read_register(ROUNDS) == 1


def test_reset_returns_to_start_comb():
    model = FoeModel()
    set_weights(model, [1] * 8)
    model.beats(round_beats(sources()))
    assert len(model.nco_events) == 1
    first = model.estimates[-1]

    model.core_reset()
    assert model.read_register(FIT_ORIGIN) == 0
    assert model.read_register(ROUNDS) == 0

    # Same signal again, unwrapped toward a start comb a quarter turn away
    model.beats(write_beats(START_ORIGIN, 1 << 22))
    model.beats(round_beats(sources()))
    assert model.estimates[-1] == [f + (1 << 22) for f in first]
    assert len(model.nco_events) == 1


# Fit rules (R10)

def test_all_weights_zero_keeps_words_and_sends_nothing():
    model = FoeModel()
    for _ in range(2):
        model.beats(round_beats(sources()))
    assert model.nco_events == []
    assert model.laser_requests == []
    assert len(model.estimates) == 2
    assert model.read_register(STATUS) == 1 << 8
    assert model.read_register(ROUNDS) == 2
    assert model.read_register(FIT_ORIGIN) == 0
    assert model.read_register(FIT_SPACING) == 0

    set_weights(model, [1] * 8)
    model.beats(round_beats(sources(seed=10)))
    assert len(model.nco_events) == 1
    assert model.read_register(STATUS) == 0
    fitted = (model.read_register(FIT_ORIGIN), model.read_register(FIT_SPACING))

    set_weights(model, [0] * 8)
    model.beats(round_beats(sources(seed=20)))
    assert len(model.nco_events) == 1
    assert len(model.laser_requests) == 1
    assert model.read_register(STATUS) == 1 << 8
    assert (model.read_register(FIT_ORIGIN), model.read_register(FIT_SPACING)) == fitted
    assert model.read_register(ROUNDS) == 4


def test_single_weight_on_carrier_0_uses_start_spacing():
    start_spacing = -12345
    model = FoeModel()
    set_weights(model, [200] + [0] * 7)
    model.beats(write_beats(START_SPACING, start_spacing & 0xFFFFFF))
    model.beats(write_beats(TARGET_ORIGIN, 0x80000000))
    model.beats(write_beats(TARGET_SPACING, 7))
    model.beats(round_beats(sources()))

    origin = model.estimates[-1][0]
    assert model.read_register(STATUS) == 1 << 9
    assert model.nco_events == [lanes(origin, start_spacing)]
    assert model.laser_requests == [((origin + (1 << 31)) % (1 << 32), (start_spacing - 7) % (1 << 32))]
    assert signed32(model.read_register(FIT_ORIGIN)) == origin
    assert signed32(model.read_register(FIT_SPACING)) == start_spacing


def test_single_weight_on_carrier_7_keeps_last_spacing():
    model = FoeModel()
    set_weights(model, [1] * 8)
    model.beats(round_beats(sources()))
    spacing = signed32(model.read_register(FIT_SPACING))
    assert abs(spacing / BIN_UNITS - 13.7) < 0.02

    set_weights(model, [0] * 7 + [200])
    for seed in (10, 20):
        model.beats(round_beats(sources(seed=seed)))
        origin = model.estimates[-1][7] - 7 * spacing
        assert model.read_register(STATUS) == 1 << 9
        assert model.nco_events[-1] == lanes(origin, spacing)
        assert model.laser_requests[-1] == (origin & MASK32, spacing & MASK32)
        assert signed32(model.read_register(FIT_SPACING)) == spacing


def test_weight_write_during_traffic_applies_to_that_round():
    model = FoeModel()
    set_weights(model, [1] * 8)
    model.beats(round_beats(sources()))
    spacing = signed32(model.read_register(FIT_SPACING))

    blocks = [source.block() for source in sources(seed=10)]
    for c in range(8):
        model.beats(block_beats(c, *blocks[c]))
        if c == 3:
            set_weights(model, [0, 0, 0, 200, 0, 0, 0, 0])
    assert model.read_register(STATUS) == 1 << 9
    assert model.nco_events[-1] == lanes(model.estimates[-1][3] - 3 * spacing, spacing)

    set_weights(model, [1] * 8)
    model.beats(round_beats(sources(seed=20)))
    assert model.read_register(STATUS) == 0
    assert len(model.nco_events) == 3


# Dark carrier

def test_dark_carrier_is_left_out_of_the_fit():
    runs = []
    for dark in (True, False):
        model = FoeModel()
        set_weights(model, [1] * 8 if dark else [1] * 5 + [0] + [1] * 2)
        carriers = sources()
        if dark:
            carriers[5] = Carrier(bin_offset(COMB[5]), "qpsk", 5, seed=5)
        combs = []
        for _ in range(2):
            blocks = [carrier.block() for carrier in carriers]
            if dark:
                assert max(abs(v) for symbols in blocks[5] for symbol in symbols for v in symbol) == 7
            for c in range(8):
                model.beats(block_beats(c, *blocks[c]))
            combs.append((signed32(model.read_register(FIT_ORIGIN)),
                          signed32(model.read_register(FIT_SPACING))))
        runs.append((model, combs))

    (dark_model, combs), (reference, _) = runs
    assert dark_model.bins[5] == [0] * POINTS
    assert dark_model.read_register(STATUS) == 1 << 21
    assert reference.read_register(STATUS) == 0
    for estimates, expected in zip(dark_model.estimates, reference.estimates):
        assert estimates[:5] + estimates[6:] == expected[:5] + expected[6:]
    assert dark_model.nco_events == reference.nco_events
    assert dark_model.laser_requests == reference.laser_requests
    assert len(dark_model.nco_events) == 2

    # With every bin zero, f_raw is 0 and the unwrap lands on the quarter
    # turn nearest the reference comb (the start comb, then the first fit).
    origin, spacing = combs[0]
    assert dark_model.estimates[0][5] == 0
    assert dark_model.estimates[1][5] == unwrap(0, wrap24(origin + 5 * spacing))
    assert dark_model.read_register(ESTIMATE + 5) == dark_model.estimates[1][5] & MASK32


# Saturated bins

def test_saturated_peak_sets_status():
    # No 8-bit input reaches a saturated bin, so the test preloads the sums.
    model = FoeModel()
    model.beats(write_beats(PERIOD, 1))
    model.beats(round_beats(sources()))
    model.bins[3] = [BIN_MAX - 1000] * POINTS
    model.beats(round_beats(sources(seed=10)))
    bins = model.bins[3]
    k0 = bins.index(BIN_MAX)
    assert bins.count(BIN_MAX) > 3
    assert min(bins) >= BIN_MAX - 1000
    assert model.read_register(STATUS) == 1 << 8 | 1 << 3
    assert model.estimates[-1][3] == unwrap(interpolate(bins[k0 - 1], BIN_MAX, bins[k0 + 1], k0), 0)


# Periods

def expected_estimates(rounds, starts, shifts):
    """Running sums restarted at the given rounds, estimated against a zero comb."""
    bins = [[0] * POINTS for _ in range(8)]
    result = []
    for r, blocks in enumerate(rounds):
        for c, (x_symbols, y_symbols) in enumerate(blocks):
            for pass_index, symbols in enumerate((x_symbols, y_symbols)):
                block_power = pass_power(symbols, shifts[r])
                if pass_index == 0 and r in starts:
                    bins[c] = block_power
                else:
                    bins[c] = [min(a + b, (1 << 32) - 1) for a, b in zip(bins[c], block_power)]
        estimates = []
        for c in range(8):
            peak = max(bins[c])
            k0 = bins[c].index(peak)
            f_raw = interpolate(bins[c][k0 - 1], peak, bins[c][(k0 + 1) % POINTS], k0)
            estimates.append(unwrap(f_raw, 0))
        result.append(estimates)
    return result


def test_period_change_takes_effect_at_the_next_period():
    # Two-round periods, then five-round periods from the write on. The
    # write comes in round 2, the first round of the second period, so
    # periods start at rounds 0, 2, 4 and 9. The tones move by 0.3 bin a
    # round, which makes every estimate depend on where the sums restarted.
    model = FoeModel()
    model.beats(write_beats(PERIOD, 1))
    rounds = []
    for r in range(11):
        blocks = [source.block() for source in sources([f + 0.3 * r for f in COMB], seed=100 * r,
                                                       amplitude=50 + 8 * (r % 4))]
        for c in range(8):
            model.beats(block_beats(c, *blocks[c]))
            if r == 2 and c == 4:
                model.beats(write_beats(PERIOD, 4))
        rounds.append(blocks)

    assert model.read_register(PERIOD) == 4
    shifts = [power_shift(2)] * 4 + [power_shift(5)] * 7
    expected = expected_estimates(rounds, {0, 2, 4, 9}, shifts)
    assert model.estimates == expected


# Release 1.2: a fit of one carrier makes no laser request

def test_release_1_2_reads_its_id():
    assert FoeModel().read_register(ID) == 0x464F4501
    assert FoeModel(release="1.1").read_register(ID) == 0x464F4501
    assert FoeModel(release="1.2").read_register(ID) == 0x464F4502


def test_unknown_release_is_refused():
    try:
        FoeModel(release="1.4")
    except ValueError:
        return
    raise AssertionError("release 1.4 was taken")


def test_release_1_2_single_carrier_round_makes_no_laser_request():
    """The n = 1 round: NCO words, FIT_*, STATUS bit 9 as in 1.1, and no request."""
    results = {}
    for release in ("1.1", "1.2"):
        model = FoeModel(release=release)
        set_weights(model, [1] * 8)
        model.beats(write_beats(TARGET_SPACING, 5))
        model.beats(round_beats(sources()))
        spacing = signed32(model.read_register(FIT_SPACING))
        set_weights(model, [0] * 7 + [200])
        model.beats(round_beats(sources(seed=10)))
        origin = model.estimates[-1][7] - 7 * spacing
        assert model.read_register(STATUS) == 1 << 9
        assert model.nco_events[-1] == lanes(origin, spacing)
        assert len(model.nco_events) == 2
        assert signed32(model.read_register(FIT_ORIGIN)) == origin
        assert signed32(model.read_register(FIT_SPACING)) == spacing
        assert model.read_register(OTHER_DROPS) == 0
        results[release] = model
    old, new = results["1.1"], results["1.2"]
    assert len(old.laser_requests) == 2
    assert old.laser_requests[-1] == ((old.fit_origin - 0) & MASK32, (old.fit_spacing - 5) & MASK32)
    assert len(new.laser_requests) == 1
    assert new.laser_requests == old.laser_requests[:1]
    assert new.nco_events == old.nco_events
    assert new.estimates == old.estimates


def test_release_1_2_sequence_of_fit_sizes():
    """n >= 2, then 1, then 0, then >= 2 again: requests only for the two wide fits."""
    model = FoeModel(release="1.2")
    weights = [[1] * 8, [200] + [0] * 7, [0] * 8, [1] * 8]
    statuses = [0, 1 << 9, 1 << 8, 0]
    requests = [1, 1, 1, 2]
    nco = [1, 2, 2, 3]
    for seed, (w, status, count, events) in enumerate(zip(weights, statuses, requests, nco)):
        set_weights(model, w)
        model.beats(round_beats(sources(seed=10 * seed)))
        assert model.read_register(STATUS) == status
        assert len(model.laser_requests) == count
        assert len(model.nco_events) == events
    assert model.read_register(ROUNDS) == 4


# Release 2.0, the 1.25 GHz grade: release 1.2's function with its own ID

RELEASE_1_2_ID = 0x464F4502
GRADE_ID = 0x464F4520
RELEASE_1_3_ID = 0x464F4503
RELEASE_3_0_ID = 0x464F4530
RELEASE_3_1_ID = 0x464F4531

# Builds with release 1.2's function and an ID of their own: the 1.25 GHz grade and releases 1.3,
# 3.0 and 3.1
OWN_ID_RELEASES = pytest.mark.parametrize("release, own_id", [("2.0", GRADE_ID), ("1.3", RELEASE_1_3_ID),
                                                              ("3.0", RELEASE_3_0_ID), ("3.1", RELEASE_3_1_ID)])


def load_generator():
    path = pathlib.Path(__file__).resolve().parents[1] / "gen_cases.py"
    spec = importlib.util.spec_from_file_location("gen_cases", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


@OWN_ID_RELEASES
def test_build_reads_its_id(release, own_id):
    model = FoeModel(release=release)
    assert model.read_register(ID) == own_id
    model.beats(write_beats(ID, RELEASE_1_2_ID))
    model.beats(read_beats(ID))
    model.core_reset()
    model.beats(read_beats(ID))
    assert model.replies == [own_id, own_id]
    assert FoeModel(release="1.2").read_register(ID) == RELEASE_1_2_ID
    assert FoeModel().read_register(ID) == 0x464F4501


def fit_sizes_run(release):
    """Fits of 8, 1, 0 and 8 carriers, with ID and every result register read after each round."""
    model = FoeModel(release=release)
    model.beats(write_beats(TARGET_ORIGIN, 1000))
    model.beats(write_beats(TARGET_SPACING, 5))
    requests = []
    for seed, weights in enumerate(([1] * 8, [0] * 7 + [200], [0] * 8, [1] * 8)):
        set_weights(model, weights)
        model.beats(round_beats(sources(seed=10 * seed)))
        requests.append(len(model.laser_requests))
        for address in [ID, STATUS, BLOCK_DROPS, OTHER_DROPS, ROUNDS, FIT_ORIGIN, FIT_SPACING]:
            model.beats(read_beats(address))
        for c in range(8):
            model.beats(read_beats(ESTIMATE + c))
    return model, requests


@OWN_ID_RELEASES
def test_build_gives_release_1_2s_results_for_every_fit_size(release, own_id):
    """The n = 1 round makes no laser request, and apart from ID every reply is release 1.2's."""
    base, base_requests = fit_sizes_run("1.2")
    grade, grade_requests = fit_sizes_run(release)
    replies_per_round = 15

    assert grade_requests == base_requests == [1, 1, 1, 2]
    assert grade.laser_requests == base.laser_requests
    assert len(grade.nco_events) == 3
    assert grade.nco_events == base.nco_events
    assert grade.estimates == base.estimates
    assert [grade.replies[r * replies_per_round + 1] for r in range(4)] == [0, 1 << 9, 1 << 8, 0]

    assert grade.replies[::replies_per_round] == [own_id] * 4
    assert base.replies[::replies_per_round] == [RELEASE_1_2_ID] * 4
    grade_results = [reply for index, reply in enumerate(grade.replies) if index % replies_per_round]
    base_results = [reply for index, reply in enumerate(base.replies) if index % replies_per_round]
    assert grade_results == base_results


@OWN_ID_RELEASES
def test_identity_scenario_differs_from_release_1_2_in_the_id_only(release, own_id):
    generator = load_generator()
    base = generator.identity("1.2")
    grade = generator.identity(release)
    assert [entries for entries, _ in grade.segments] == [entries for entries, _ in base.segments]

    id_replies = 0
    for (_, base_model), (_, grade_model) in zip(base.segments, grade.segments):
        assert grade_model.nco_events == base_model.nco_events
        assert grade_model.laser_requests == base_model.laser_requests
        assert grade_model.estimates == base_model.estimates
        assert len(grade_model.replies) == len(base_model.replies)
        for old, new in zip(base_model.replies, grade_model.replies):
            if old == RELEASE_1_2_ID:
                assert new == own_id
                id_replies += 1
            else:
                assert new == old
    assert id_replies == 16


@pytest.mark.parametrize("folder, own_id", [("fast", GRADE_ID), ("r13", RELEASE_1_3_ID), ("compact", RELEASE_3_0_ID),
                                            ("sixmacro", RELEASE_3_1_ID)])
def test_own_id_cases_are_release_1_2s_with_their_id(folder, own_id):
    """The committed scenarios of the grade and of releases 1.3, 3.0 and 3.1 are release 1.2's with
    the ID replies changed."""
    root = pathlib.Path(__file__).resolve().parents[2]
    base = root / "eco" / "cases"
    grade = root / "tests" / "cases" / folder
    files = sorted(path.relative_to(base) for path in base.rglob("*.hex"))
    assert files
    assert sorted(path.relative_to(grade) for path in grade.rglob("*.hex")) == files

    id_lines = 0
    for name in files:
        old = (base / name).read_text().splitlines()
        new = (grade / name).read_text().splitlines()
        if name.name == "ret.hex":
            id_lines += new.count("%08x" % own_id)
            new = ["%08x" % RELEASE_1_2_ID if line == "%08x" % own_id else line for line in new]
        assert new == old, str(name)
    assert id_lines == 20
