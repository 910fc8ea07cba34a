"""Fixed-point arithmetic of the datapath, in Python integers."""

from .tables import hann_window, log2_fraction, twiddles

POINTS = 256
BIN_UNITS = 1 << 14
QUARTER_TURN = 1 << 22
BIN_MAX = (1 << 32) - 1

WINDOW = hann_window(POINTS)
TWIDDLE = twiddles(POINTS)
LOG_TABLE = log2_fraction()

# Twiddle exponent factor of quarter q of a group (radix-2^2 DIF)
QUARTER_FACTOR = (0, 2, 1, 3)


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def wrap24(value):
    return wrap(value, 24)


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    return max(-32768, min(32767, value))


def bitrev8(value):
    result = 0
    for bit in range(8):
        result = (result << 1) | ((value >> bit) & 1)
    return result


def div_trunc(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    if (numerator < 0) != (denominator < 0):
        return -quotient
    return quotient


def fourth_power(i, q, n):
    a = i * i - q * q
    b = 2 * i * q
    y4_re = a * a - b * b
    y4_im = 2 * a * b
    v_re = sat16(rnd(y4_re, 15))
    v_im = sat16(rnd(y4_im, 15))
    weight = WINDOW[n]
    return rnd(v_re * weight, 15), rnd(v_im * weight, 15)


def _wrap_stage(values, stage, overflows):
    # The sum of 32767 and 32768 (a difference with -32768) rounds to 32768.
    # The register keeps 16 bits, so the model wraps it and reports the event.
    if max(values) <= 32767 and min(values) >= -32768:
        return
    for position, value in enumerate(values):
        if value > 32767 or value < -32768:
            if overflows is not None:
                overflows.append(("butterfly", stage, position))
            values[position] = wrap(value, 16)


def _twiddle_plan():
    plan = []
    for stage in range(3):
        span = POINTS >> (2 * stage)
        quarter = span >> 2
        step = POINTS // span
        entries = []
        for base in range(0, POINTS, span):
            for q in (1, 2, 3):
                for r in range(1, quarter):
                    exponent = (r * QUARTER_FACTOR[q] * step) % POINTS
                    entries.append((base + q * quarter + r,) + TWIDDLE[exponent])
        plan.append(entries)
    return plan


TWIDDLE_PLAN = _twiddle_plan()


def fft(samples, overflows=None):
    """256-point radix-2^2 DIF FFT, natural order in, position order out.

    Position p of the result holds bin bitrev8(p). Every radix-2 stage
    halves with half-up rounding. Twiddle products saturate to 16 bits.
    Saturations and butterfly wraps are appended to overflows as
    (kind, stage, position) when a list is given.
    """
    re = [sample[0] for sample in samples]
    im = [sample[1] for sample in samples]

    for stage in range(4):
        span = POINTS >> (2 * stage)
        half = span >> 1
        quarter = span >> 2

        # BF2I
        for base in range(0, POINTS, span):
            for m in range(base, base + half):
                j = m + half
                a_re, a_im, b_re, b_im = re[m], im[m], re[j], im[j]
                re[m] = (a_re + b_re + 1) >> 1
                im[m] = (a_im + b_im + 1) >> 1
                re[j] = (a_re - b_re + 1) >> 1
                im[j] = (a_im - b_im + 1) >> 1
        _wrap_stage(re, stage, overflows)
        _wrap_stage(im, stage, overflows)

        # BF2II, with -j on the second half
        for base in range(0, POINTS, span):
            for h in (0, 1):
                for i in range(base + h * half, base + h * half + quarter):
                    j = i + quarter
                    a_re, a_im, b_re, b_im = re[i], im[i], re[j], im[j]
                    if h:
                        b_re, b_im = b_im, -b_re
                    re[i] = (a_re + b_re + 1) >> 1
                    im[i] = (a_im + b_im + 1) >> 1
                    re[j] = (a_re - b_re + 1) >> 1
                    im[j] = (a_im - b_im + 1) >> 1
        _wrap_stage(re, stage, overflows)
        _wrap_stage(im, stage, overflows)

        if stage == 3:
            continue

        # Twiddle, bypassed where the exponent is zero
        for position, t_re, t_im in TWIDDLE_PLAN[stage]:
            x_re, x_im = re[position], im[position]
            p_re = (x_re * t_re - x_im * t_im + 16384) >> 15
            p_im = (x_re * t_im + x_im * t_re + 16384) >> 15
            if not (-32768 <= p_re <= 32767 and -32768 <= p_im <= 32767):
                if overflows is not None:
                    overflows.append(("twiddle", stage, position))
                p_re = sat16(p_re)
                p_im = sat16(p_im)
            re[position] = p_re
            im[position] = p_im

    return list(zip(re, im))


def power_shift(rounds):
    """Right shift of the block power for a period of 1 to 256 rounds."""
    return max(0, (rounds - 1).bit_length() - 2)


def power(re, im, shift):
    return rnd(re * re + im * im, shift)


def saturating_add(bin_value, increment):
    return min(bin_value + increment, BIN_MAX)


def log2_approx(value):
    """log2 with 10 fractional bits from the leading one and a 128-entry table."""
    if value == 0:
        return 0
    exponent = value.bit_length() - 1
    if exponent >= 7:
        fraction = (value >> (exponent - 7)) & 0x7F
    else:
        fraction = (value << (7 - exponent)) & 0x7F
    return exponent * 1024 + LOG_TABLE[fraction]


def interpolate(v_minus, v0, v_plus, k0):
    """Parabola through log2 of the peak bin and its neighbours.

    Returns f_raw in units of 2^-24 of the symbol rate, where one bin of
    the fourth-power spectrum is 2^14 units.
    """
    l_minus = log2_approx(v_minus)
    l_zero = log2_approx(v0)
    l_plus = log2_approx(v_plus)
    # The vertex lies toward the larger neighbour, so the numerator is
    # L(V+) - L(V-) against a denominator that is never negative.
    numerator = l_plus - l_minus
    denominator = 2 * (2 * l_zero - l_minus - l_plus)
    delta = 0 if denominator == 0 else div_trunc(numerator * BIN_UNITS, denominator)
    signed_bin = k0 if k0 < POINTS // 2 else k0 - POINTS
    return signed_bin * BIN_UNITS + delta


def unwrap(f_raw, reference):
    """Add m quarter turns (m = -2..1) to come nearest the reference."""
    best = None
    for m in (-2, -1, 0, 1):
        distance = abs(wrap24(f_raw + m * QUARTER_TURN - reference))
        if best is None or distance < best[0]:
            best = (distance, m)
    return wrap24(f_raw + best[1] * QUARTER_TURN)


def fit(freqs, weights, zero_flags, last_spacing):
    """Weighted least-squares comb through the eight carrier estimates.

    Returns (count, origin, spacing), count being the number of carriers
    with a nonzero effective weight. Origin and spacing are wrapped to 24
    bits, and both are None when count is zero.
    """
    effective = [0 if zero else weight for weight, zero in zip(weights, zero_flags)]
    used = [c for c in range(len(effective)) if effective[c] != 0]
    count = len(used)

    if count == 0:
        return 0, None, None

    if count == 1:
        j = used[0]
        spacing = last_spacing
        origin = freqs[j] - spacing * j
        return 1, wrap24(origin), wrap24(spacing)

    s = sum(effective)
    sx = sum(w * c for c, w in enumerate(effective))
    sxx = sum(w * c * c for c, w in enumerate(effective))
    sy = sum(w * f for w, f in zip(effective, freqs))
    sxy = sum(w * c * f for c, (w, f) in enumerate(zip(effective, freqs)))
    det = s * sxx - sx * sx
    spacing = div_trunc(s * sxy - sx * sy, det)
    origin = div_trunc(sxx * sy - sx * sxy, det)
    return count, wrap24(origin), wrap24(spacing)
