# Peer datapath model
"""Bit-accurate model of the tte_peer interpolator, correlator and peak search.

Every function works on Python integers and gives exactly the values that the
RTL registers hold. A sample is a pair (I, Q) of 16-bit two's complement
integers. The arithmetic is described in the datapath chapter of the
specification.
"""

import math

LAGS = 8
REF_LEN = 64

SAMPLE_BITS = 16
MU_BITS = 16
SIXTH = 43691
SIXTH_SHIFT = 18

REDUCE_SHIFT = 9
FRACTION_BITS = 14

CORDIC_ITERATIONS = 16
CORDIC_WIDTH = 28
ANGLE_BITS = 20
PHASE_BITS = 16

# Arctangents of 2^-i in units of 2^-20 turn
CORDIC_ANGLES = [round(math.atan(2.0 ** -i) / (2.0 * math.pi) * (1 << ANGLE_BITS))
                 for i in range(CORDIC_ITERATIONS)]


def window_length(lags=LAGS):
    return REF_LEN - 1 + lags


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def check_width(value, bits, name):
    if not fits(value, bits):
        raise OverflowError(f"{name} = {value} does not fit in {bits} signed bits")
    return value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def horner_step(coefficient, term, mu):
    # Split the multiplier the way the RTL does, then check the identity
    high = term * (mu >> 8)
    low = term * (mu & 0xFF)
    total = (high << 8) + low + (1 << 15) + (coefficient << 16)
    result = total >> 16
    assert result == coefficient + ((term * mu + (1 << 15)) >> 16)
    return result


def interp_channel(a, b, c, d, mu):
    """One output of the cubic Farrow interpolator for one channel.

    a is the newest sample and d the oldest. The output lies mu of a sample
    after b, so the delay is 1 + mu samples.
    """
    c3 = check_width(-a + 3 * b - 3 * c + d, 19, "c3")
    c2 = check_width(3 * a - 6 * b + 3 * c, 20, "c2")
    c1 = check_width(-2 * a - 3 * b + 6 * c - d, 20, "c1")
    c0 = check_width(6 * b, 19, "c0")
    h2 = check_width(horner_step(c2, c3, mu), 21, "h2")
    h1 = check_width(horner_step(c1, h2, mu), 22, "h1")
    h0 = check_width(horner_step(c0, h1, mu), 22, "h0")
    wide = (h0 * SIXTH + (1 << (SIXTH_SHIFT - 1))) >> SIXTH_SHIFT
    check_width(wide, 20, "wide")
    return saturate(wide, SAMPLE_BITS)


def interpolate(samples, mu):
    """Interpolate a window of samples with history cleared at its start."""
    assert 0 <= mu < (1 << MU_BITS)
    history = [(0, 0)] * 3
    output = []
    for sample in samples:
        a, b, c, d = sample, history[0], history[1], history[2]
        out_i = interp_channel(a[0], b[0], c[0], d[0], mu)
        out_q = interp_channel(a[1], b[1], c[1], d[1], mu)
        output.append((out_i, out_q))
        history = [sample, history[0], history[1]]
    return output


def ref_entry(entry):
    """Split an 8-bit reference entry into signed 4-bit I and Q."""
    return to_signed(entry >> 4, 4), to_signed(entry, 4)


def correlate(samples, ref, lags=LAGS):
    """Sums of every lag against the conjugate reference, 32-bit each."""
    assert len(ref) == REF_LEN
    assert len(samples) == window_length(lags)
    sums = []
    for lag in range(lags):
        acc_i = 0
        acc_q = 0
        for n, (a, b) in enumerate(samples):
            k = n - lag
            if 0 <= k < REF_LEN:
                c, d = ref_entry(ref[k])
                acc_i += a * c + b * d
                acc_q += b * c - a * d
        sums.append((check_width(acc_i, 32, "sum I"), check_width(acc_q, 32, "sum Q")))
    return sums


def reduce16(value):
    return saturate(value >> REDUCE_SHIFT, 16)


def magnitude(sum_i, sum_q):
    """Squared magnitude of a lag from its sums reduced to 16 bits."""
    reduced_i = reduce16(sum_i)
    reduced_q = reduce16(sum_q)
    return reduced_i * reduced_i + reduced_q * reduced_q


def divide(numerator, denominator, bits):
    """Restoring division of numerator by denominator, numerator <= denominator.

    Produces bits quotient bits, the first of weight 2^(bits-1), exactly as the
    iterative RTL does, and checks the result against floor division.
    """
    remainder = numerator
    quotient = 0
    for _ in range(bits):
        trial = remainder - denominator
        if trial >= 0:
            quotient = (quotient << 1) | 1
            remainder = trial << 1
        else:
            quotient = quotient << 1
            remainder = remainder << 1
    assert quotient == (numerator << (bits - 1)) // denominator
    return quotient


def fraction(before, peak, after):
    """Parabolic fraction in units of 2^-15 lag, truncated toward zero."""
    numerator = after - before
    denominator = 2 * peak - before - after
    if denominator <= 0:
        return 0
    quotient = divide(abs(numerator), denominator, FRACTION_BITS + 1)
    return -quotient if numerator < 0 else quotient


def cordic_phase(sum_i, sum_q):
    """Phase of (I, Q) in units of 2^-16 turn, by vectoring CORDIC."""
    x = to_signed(sum_i, CORDIC_WIDTH)
    y = to_signed(sum_q, CORDIC_WIDTH)
    assert x == sum_i and y == sum_q
    z = 0

    # Rotate the left half plane by half a turn
    if x < 0:
        x = -x
        y = -y
        z = 1 << (ANGLE_BITS - 1)

    for i in range(CORDIC_ITERATIONS):
        shifted_x = x >> i
        shifted_y = y >> i
        if y >= 0:
            x = x + shifted_y
            y = y - shifted_x
            z = z + CORDIC_ANGLES[i]
        else:
            x = x - shifted_y
            y = y + shifted_x
            z = z - CORDIC_ANGLES[i]
        check_width(x, CORDIC_WIDTH, "cordic x")
        check_width(y, CORDIC_WIDTH, "cordic y")
        z &= (1 << ANGLE_BITS) - 1

    round_bit = 1 << (ANGLE_BITS - PHASE_BITS - 1)
    return ((z + round_bit) >> (ANGLE_BITS - PHASE_BITS)) & ((1 << PHASE_BITS) - 1)


def peak_search(sums):
    """Peak lag, fraction, phase and magnitude field of a window's sums."""
    lags = len(sums)
    magnitudes = [magnitude(i, q) for i, q in sums]
    for value in magnitudes:
        assert 0 <= value < (1 << 32)

    # Take the lowest lag among equal maxima
    peak_lag = 0
    for lag in range(1, lags):
        if magnitudes[lag] > magnitudes[peak_lag]:
            peak_lag = lag

    if 0 < peak_lag < lags - 1:
        frac = fraction(magnitudes[peak_lag - 1], magnitudes[peak_lag], magnitudes[peak_lag + 1])
    else:
        frac = 0

    peak_i, peak_q = sums[peak_lag]
    return {
        "peak_lag": peak_lag,
        "fraction": frac,
        "phase": cordic_phase(peak_i, peak_q),
        "magnitude": (magnitudes[peak_lag] >> 19) & 0x1FFF,
        "magnitudes": magnitudes,
    }


def summary_beat(result, event=0, count=0, gap=0, aborted=0):
    """64-bit summary beat of the report."""
    word = (aborted & 1) << 63
    word |= (event & 0xF) << 59
    word |= (result["peak_lag"] & 0x1F) << 54
    word |= (count & 0xFF) << 46
    word |= (gap & 1) << 45
    word |= (result["magnitude"] & 0x1FFF) << 32
    word |= (result["fraction"] & 0xFFFF) << 16
    word |= result["phase"] & 0xFFFF
    return word


def lag_beat(sum_i, sum_q):
    return ((sum_i & 0xFFFFFFFF) << 32) | (sum_q & 0xFFFFFFFF)


def pack_sample(sample):
    return ((sample[0] & 0xFFFF) << 16) | (sample[1] & 0xFFFF)


def unpack_sample(word):
    return to_signed(word >> 16, 16), to_signed(word, 16)


def run_window(ref, mu, samples, lags=LAGS, event=0, count=0, gap=0):
    """Whole datapath for one window: summary beat and lag beats."""
    interpolated = interpolate(samples, mu)
    sums = correlate(interpolated, ref, lags)
    result = peak_search(sums)
    return {
        "interpolated": interpolated,
        "sums": sums,
        "result": result,
        "summary": summary_beat(result, event, count, gap),
        "lag_beats": [lag_beat(i, q) for i, q in sums],
    }
