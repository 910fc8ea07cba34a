"""Transaction-level model of rebab_foe at the monitor stream.

Feed every accepted beat to FoeModel.beat() in stream order and compare
the output lists with the block. A round completes, and its NCO words,
laser request and estimates appear, the moment its last block is taken.

The RTL does the same work some hundreds of cycles later, so a few things
agree with the model only when the stream leaves room for that latency:

* STATUS, ROUNDS, FIT_ORIGIN, FIT_SPACING, ESTIMATE_0..7 and BLOCK_DROPS
  change in the RTL after the packet that causes them. A test reads them
  only after the block has gone quiet (the round's nco_valid seen, or the
  no-fit round finished, and the counters settled).
* WEIGHT_* and TARGET_* are latched in the RTL at the round's last bin,
  which follows carrier 7's block by more than 512 cycles. A write placed
  after carrier 7's block and before that round has finished may land in
  either round, so tests write them before carrier 7's block or while the
  block is quiet.
* START_* is read by the unwrap of each carrier pair after that pair's
  blocks, while no fit has happened. The model reads it for all carriers
  at the round's end, so tests write it before the round's first block.
* PERIOD is latched by the RTL at the first bin of carrier 0 of a round
  that starts a period, which can trail that block's last beat by up to
  four block times while the ring is full. The model latches it when that
  block is taken. Tests write PERIOD after carrier 4's block of a round
  (carrier 0 has left the ring by then) or while the block is quiet.
* A core reset in the RTL discards rounds still in flight. The model has
  finished every round it was given, so tests reset only while quiet.

LASER_DROPS and READ_DROPS depend on port timing (laser FIFO full or in
reset, reply register still waiting) and are not modelled. They read 0
here. The laser FIFO, the fabric reset and the return-stream handshake are
outside the model, and laser_requests lists every request the fit makes.

The model computes release 1.1 by default. FoeModel(release="1.2") computes
release 1.2, which reads its own ID and makes no laser request for a fit of
one carrier (interface specification, sections Results and Laser port).
FoeModel(release="2.0") computes the 1.25 GHz grade, FoeModel(release="1.3")
release 1.3 of the 1.0625 GHz part, FoeModel(release="3.0") release 3.0, the
1.0625 GHz part in the compact outline, and FoeModel(release="3.1") release 3.1,
release 3.0 on six memories. Each has release 1.2's function and an ID of its
own.
"""

from .kernels import (BIN_MAX, POINTS, bitrev8, div_trunc, fft, fit, fourth_power,  # noqa: F401
                      interpolate, log2_approx, power, power_shift, rnd, sat16,
                      saturating_add, unwrap, wrap, wrap24)

CARRIERS = 8
BLOCK_BEATS = 64
ID_VALUE = 0x464F4501
# ID register of each release, 2.0 being the 1.25 GHz grade
RELEASES = {"1.1": 0x464F4501, "1.2": 0x464F4502, "1.3": 0x464F4503, "2.0": 0x464F4520, "3.0": 0x464F4530,
            "3.1": 0x464F4531}

# Packet types in tuser[4:3]
SYMBOLS = 0
CONFIG_WRITE = 1
CONFIG_READ = 2

# Register addresses
ID = 0x00
PERIOD = 0x01
WEIGHT_LO = 0x02
WEIGHT_HI = 0x03
START_ORIGIN = 0x04
START_SPACING = 0x05
TARGET_ORIGIN = 0x06
TARGET_SPACING = 0x07
STATUS = 0x08
BLOCK_DROPS = 0x09
OTHER_DROPS = 0x0A
ROUNDS = 0x0B
FIT_ORIGIN = 0x0C
FIT_SPACING = 0x0D
ESTIMATE = 0x10

# Writable registers and the bits they keep
WRITE_MASKS = {
    PERIOD: 0xFF,
    WEIGHT_LO: 0xFFFFFFFF,
    WEIGHT_HI: 0xFFFFFFFF,
    START_ORIGIN: 0xFFFFFF,
    START_SPACING: 0xFFFFFF,
    TARGET_ORIGIN: 0xFFFFFFFF,
    TARGET_SPACING: 0xFFFFFFFF,
}

MASK32 = 0xFFFFFFFF
BIT_REVERSED = [bitrev8(p) for p in range(POINTS)]
COUNTER_MAX = 0xFFFF


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_symbols(beats):
    """Return the X and Y symbols of a 64-beat block as lists of (I, Q)."""
    x_symbols = []
    y_symbols = []
    for tdata in beats:
        for s in range(4):
            word = tdata >> (32 * s)
            x_symbols.append((signed(word, 8), signed(word >> 8, 8)))
            y_symbols.append((signed(word >> 16, 8), signed(word >> 24, 8)))
    return x_symbols, y_symbols


def pass_power(symbols, shift, overflows=None):
    """Shifted power of one pass, indexed by bin."""
    samples = [fourth_power(i, q, n) for n, (i, q) in enumerate(symbols)]
    spectrum = fft(samples, overflows)
    result = [0] * POINTS
    for position, (re, im) in enumerate(spectrum):
        result[BIT_REVERSED[position]] = power(re, im, shift)
    return result


class FoeModel:
    """rebab_foe at transaction level.

    Outputs, appended in order and kept across core_reset():
      nco_events      eight 24-bit lane words (unsigned) per nco_valid
      laser_requests  (word0, word1), 32-bit unsigned, per fit request
      replies         32-bit reply per configuration read
      estimates       eight signed f_c per completed round
      overflows       (carrier, pass, kind, stage, position) per FFT
                      twiddle saturation or butterfly wrap
    """

    def __init__(self, release="1.1"):
        if release not in RELEASES:
            raise ValueError(f"unknown release {release!r}")
        self.release = release
        self.nco_events = []
        self.laser_requests = []
        self.replies = []
        self.estimates = []
        self.overflows = []
        self.core_reset()

    def core_reset(self):
        self.registers = {address: 0 for address in WRITE_MASKS}
        self.out_of_turn = 0
        self.bad_packets = 0
        self.rounds = 0
        self.status = 0
        self.fit_origin = 0
        self.fit_spacing = 0
        self.estimate = [0] * CARRIERS

        self.packet = []
        self.expected_carrier = 0
        self.bins = [[0] * POINTS for _ in range(CARRIERS)]
        self.round_index = 0
        self.period_rounds = 1
        self.shift = 0
        self.new_period = True

        self.fitted = False
        self.comb_origin = 0
        self.comb_spacing = 0

    # Stream

    def beat(self, tdata, tuser, tlast):
        self.packet.append((tdata, tuser))
        if tlast:
            packet = self.packet
            self.packet = []
            self._packet(packet)

    def beats(self, beats):
        for tdata, tuser, tlast in beats:
            self.beat(tdata, tuser, tlast)

    def _packet(self, packet):
        first_data, first_user = packet[0]
        kind = (first_user >> 3) & 3

        if kind == SYMBOLS and len(packet) == BLOCK_BEATS:
            carrier = first_user & 7
            if carrier != self.expected_carrier:
                self.out_of_turn = min(self.out_of_turn + 1, COUNTER_MAX)
                return
            self.expected_carrier = (carrier + 1) % CARRIERS
            self._block(carrier, [tdata for tdata, _ in packet])
        elif kind == CONFIG_WRITE and len(packet) == 1:
            self.write_register(first_data & 0xFF, (first_data >> 32) & MASK32)
        elif kind == CONFIG_READ and len(packet) == 1:
            self.replies.append(self.read_register(first_data & 0xFF))
        else:
            self.bad_packets = min(self.bad_packets + 1, COUNTER_MAX)

    # Registers

    def write_register(self, address, data):
        if address in WRITE_MASKS:
            self.registers[address] = data & WRITE_MASKS[address]

    def read_register(self, address):
        if address == ID:
            return RELEASES[self.release]
        if address in WRITE_MASKS:
            return self.registers[address]
        if address == STATUS:
            return self.status
        if address == BLOCK_DROPS:
            return (self.bad_packets << 16) | self.out_of_turn
        if address == OTHER_DROPS:
            return 0
        if address == ROUNDS:
            return self.rounds
        if address == FIT_ORIGIN:
            return self.fit_origin & MASK32
        if address == FIT_SPACING:
            return self.fit_spacing & MASK32
        if ESTIMATE <= address < ESTIMATE + CARRIERS:
            return self.estimate[address - ESTIMATE] & MASK32
        return 0

    def weights(self):
        packed = self.registers[WEIGHT_LO] | (self.registers[WEIGHT_HI] << 32)
        return [(packed >> (8 * c)) & 0xFF for c in range(CARRIERS)]

    # Accumulation

    def _block(self, carrier, beats):
        if carrier == 0:
            if self.new_period:
                self.period_rounds = self.registers[PERIOD] + 1
                self.shift = power_shift(self.period_rounds)
                self.round_index = 0
                self.new_period = False
            else:
                self.round_index += 1

        x_symbols, y_symbols = unpack_symbols(beats)
        bins = self.bins[carrier]
        for pass_index, symbols in enumerate((x_symbols, y_symbols)):
            overflows = []
            block_power = pass_power(symbols, self.shift, overflows)
            for kind, stage, position in overflows:
                self.overflows.append((carrier, pass_index, kind, stage, position))

            # The first pass of a period overwrites, which clears the last period.
            if pass_index == 0 and self.round_index == 0:
                bins[:] = block_power
            else:
                for k in range(POINTS):
                    bins[k] = saturating_add(bins[k], block_power[k])

        if carrier == CARRIERS - 1:
            self._round_done()
            if self.round_index == self.period_rounds - 1:
                self.new_period = True

    # Peak, unwrap and fit

    def _round_done(self):
        weights = self.weights()
        target_origin = self.registers[TARGET_ORIGIN]
        target_spacing = self.registers[TARGET_SPACING]
        if self.fitted:
            origin, spacing = self.comb_origin, self.comb_spacing
        else:
            origin = signed(self.registers[START_ORIGIN], 24)
            spacing = signed(self.registers[START_SPACING], 24)

        freqs = []
        zero_flags = []
        sat_flags = []
        for c in range(CARRIERS):
            bins = self.bins[c]
            peak = max(bins)
            k0 = bins.index(peak)
            f_raw = interpolate(bins[(k0 - 1) % POINTS], peak, bins[(k0 + 1) % POINTS], k0)
            freqs.append(unwrap(f_raw, wrap24(origin + spacing * c)))
            zero_flags.append(peak == 0)
            sat_flags.append(peak == BIN_MAX)

        count, fit_origin, fit_spacing = fit(freqs, weights, zero_flags, spacing)

        if count:
            self.fitted = True
            self.comb_origin = fit_origin
            self.comb_spacing = fit_spacing
            self.fit_origin = fit_origin
            self.fit_spacing = fit_spacing
            self.nco_events.append([wrap24(-(fit_origin + fit_spacing * c)) & 0xFFFFFF
                                    for c in range(CARRIERS)])
            # Releases 1.2, 1.3 and 3.0 and the grade send no request for a fit of one carrier, whose
            # spacing is an earlier fit's
            if count >= 2 or self.release == "1.1":
                self.laser_requests.append(((fit_origin - target_origin) & MASK32,
                                            (fit_spacing - target_spacing) & MASK32))

        status = sum(1 << c for c in range(CARRIERS) if sat_flags[c])
        status |= sum(1 << (16 + c) for c in range(CARRIERS) if zero_flags[c])
        if count == 0:
            status |= 1 << 8
        if count == 1:
            status |= 1 << 9
        self.status = status
        self.estimate = freqs
        self.rounds = (self.rounds + 1) & MASK32
        self.estimates.append(list(freqs))
