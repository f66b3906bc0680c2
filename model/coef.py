import math

import numpy as np

from fixed import cmult, package_parameter, round_shift, saturate

FFT_WIDTH = package_parameter("FFT_WIDTH")
GAIN_SHIFT = package_parameter("COEF_GAIN_SHIFT")
DATA_WIDTH = package_parameter("COEF_DATA_WIDTH")

TAP_GUARD = 1
TWIDDLE_SHIFT = 10
NORMAL_BITS = 11
NOISE_SHIFT = 16
NOISE_ALIGN = 10
DIVISOR_BITS = 12
SEGMENT_BITS = 5
RECIPROCAL_BITS = 23
RECIPROCAL_MAX = 4095
PRODUCT_SHIFT = 10
MANTISSA_BITS = 12
EXPONENT_MAX = 31


def magnitude(value):
    return value if value >= 0 else ~value


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def shift_left(value, amount):
    return value << amount if amount >= 0 else value >> -amount


def octant(shift=None):
    """cos and sin of 2 pi p / 512 for p = 0..64, 1.0 = 2^shift"""
    shift = TWIDDLE_SHIFT if shift is None else shift
    return [(math.floor(2 ** shift * math.cos(2 * math.pi * p / 512) + 0.5),
             math.floor(2 ** shift * math.sin(2 * math.pi * p / 512) + 0.5))
            for p in range(65)]


OCTANT = octant()


def twiddle(index):
    """W512^index as (re, im), 1.0 = 2^TWIDDLE_SHIFT, from the first octant"""
    position = index % 128
    if position <= 64:
        cosine, sine = OCTANT[position]
    else:
        sine, cosine = OCTANT[128 - position]
    re, im = cosine, -sine
    for _ in range((index // 128) % 4):
        re, im = im, -re
    return re, im


def minus_j(value):
    re, im = value
    return im, -re


def eighth(value, odd, turn):
    """value times (-j)^turn, then times W8 if odd"""
    if turn:
        value = minus_j(value)
    if not odd:
        return value
    re, im = value
    scale = OCTANT[64][0]
    return (round_shift((re + im) * scale, TWIDDLE_SHIFT),
            round_shift((im - re) * scale, TWIDDLE_SHIFT))


def rotate(value, index, guard=0):
    return cmult(value, twiddle(index), TWIDDLE_SHIFT + guard, DATA_WIDTH)


def butterfly(values, span):
    out = list(values)
    for base in range(0, len(values), 2 * span):
        for i in range(base, base + span):
            u, v = values[i], values[i + span]
            out[i] = (u[0] + v[0], u[1] + v[1])
            out[i + span] = (u[0] - v[0], u[1] - v[1])
    return out


def check_range(values):
    top = 1 << (DATA_WIDTH - 1)
    for re, im in values:
        assert -top <= re < top and -top <= im < top, "transform value out of range"
    return values


def bit(value, number):
    return (value >> number) & 1


def path_metric(tap):
    larger = max(magnitude(tap[0]), magnitude(tap[1]))
    smaller = min(magnitude(tap[0]), magnitude(tap[1]))
    return larger + (smaller >> 1)


def block_shift(taps):
    """left shift (negative: right) that brings the summed tap magnitudes below 2^(DATA_WIDTH-1)

    max + min / 2 + 2 on the one's complement parts bounds each |tap|, and every value inside the
    transform is bounded by the sum, so the butterflies need neither scaling nor saturation; the
    eighth of margin covers the rounding of the rotations
    """
    total = sum(path_metric(tap) + 2 for tap in taps)
    length = (total + (total >> 3)).bit_length()
    return DATA_WIDTH - 1 - max(length, 1)


def strongest_path(taps):
    """index of the largest tap by the bound's magnitude, the lowest on ties"""
    metrics = [path_metric(tap) for tap in taps]
    return metrics.index(max(metrics))


def window_shift(taps):
    """pairs by which the windows move later so that the kept chips clear the IFFT's wrap"""
    delay = strongest_path(taps)
    return (delay - 31) >> 1 if delay > 32 else 0


def normalize(tap, shift):
    """tap scaled by 2^(shift + TAP_GUARD), rounded"""
    amount = shift + TAP_GUARD
    if amount >= 0:
        return tap[0] << amount, tap[1] << amount
    return round_shift(tap[0], -amount), round_shift(tap[1], -amount)


def lane_pass(values, lane, rotation):
    """one lane of the 64-point transform of pass rotation, positions p = 0..31

    samples enter in natural order of j (tap 2j + lane); group one transforms over j[4:2]
    (spans 16, 8, 4), group two over j[1:0] (spans 2, 1); the lanes meet in the last butterfly
    """
    v = butterfly(values, 16)
    v = [minus_j(x) if bit(p, 4) and bit(p, 3) else x for p, x in enumerate(v)]
    v = butterfly(v, 8)
    v = [eighth(x, bit(p, 4), bit(p, 3)) if bit(p, 2) else x for p, x in enumerate(v)]
    v = check_range(butterfly(v, 4))
    v = [rotate(x, middle_index(p, lane, rotation)) for p, x in enumerate(v)]
    v = butterfly(v, 2)
    v = [minus_j(x) if bit(p, 1) and bit(p, 0) else x for p, x in enumerate(v)]
    v = butterfly(v, 1)
    if lane:
        v = [eighth(x, bit(p, 1), bit(p, 0)) for p, x in enumerate(v)]
    return check_range(v)


def middle_index(position, lane, rotation):
    """W512 index between the groups: b (e + 8 f), b = 4 j1 + 2 j0 + lane, f from p[4:2] reversed"""
    low = 4 * bit(position, 1) + 2 * bit(position, 0) + lane
    high = bit(position, 4) + 2 * bit(position, 3) + 4 * bit(position, 2)
    return low * (rotation + 8 * high)


def pre_index(word, rotation):
    """W512 index of the pre-rotation W64^(a e), a = j[4:2]"""
    return 8 * (((word >> 2) * rotation) % 64)


def channel_response(taps):
    """H at 512 bins as the transform computes it, scaled by 2^shift; returns (H, shift)"""
    shift = block_shift(taps)
    scaled = [normalize(tap, shift) for tap in taps]
    h = [None] * 512
    for rotation in range(8):
        lanes = []
        for lane in range(2):
            values = [rotate(scaled[2 * j + lane], pre_index(j, rotation), TAP_GUARD) for j in range(32)]
            lanes.append(lane_pass(check_range(values), lane, rotation))
        for p in range(32):
            k = rotation + 8 * bit_reverse(p, 5)
            g0, g1 = lanes[0][p], lanes[1][p]
            h[k] = (g0[0] + g1[0], g0[1] + g1[1])
            h[k + 256] = (g0[0] - g1[0], g0[1] - g1[1])
    return check_range(h), shift


def segments():
    """reciprocal by 32 linear segments: start and slope of about 2^23 / divisor

    each chord is lowered by half its largest distance to the curve, found on a fine grid
    """
    table = []
    step = 1 << (DIVISOR_BITS - 1 - SEGMENT_BITS)
    for i in range(1 << SEGMENT_BITS):
        low = (1 << (DIVISOR_BITS - 1)) + i * step
        first = 2 ** RECIPROCAL_BITS / low
        last = 2 ** RECIPROCAL_BITS / (low + step)
        gap = max(first + (last - first) * x / 64 - 2 ** RECIPROCAL_BITS / (low + step * x / 64)
                  for x in range(65))
        start = math.floor(first - gap / 2 + 0.5)
        table.append((start, math.floor(first - last + 0.5)))
    return table


SEGMENTS = segments()


def reciprocal(divisor):
    """about 2^23 / divisor for a 12-bit normalized divisor, capped to 12 bits"""
    fraction_bits = DIVISOR_BITS - 1 - SEGMENT_BITS
    index = (divisor >> fraction_bits) & ((1 << SEGMENT_BITS) - 1)
    fraction = divisor & ((1 << fraction_bits) - 1)
    start, slope = SEGMENTS[index]
    return min(start - round_shift(slope * fraction, fraction_bits), RECIPROCAL_MAX)


def weight(h, shift, noise, width=FFT_WIDTH, gain_shift=GAIN_SHIFT):
    """one stored weight word from H (scaled by 2^shift) and the noise term (0 for ZF)"""
    hr, hi = h
    length = (magnitude(hr) | magnitude(hi)).bit_length()
    t = NORMAL_BITS - length
    nr = shift_left(hr, t)
    ni = shift_left(hi, t)

    # noise term aligned to the normalized power
    exponent = NOISE_SHIFT + 2 * shift + 2 * t
    if noise == 0:
        f = 0
        aligned = 0
    else:
        f = max(exponent - NOISE_ALIGN, 0)
        aligned = shift_left(noise, exponent - f)
    d = ((nr * nr) >> f) + ((ni * ni) >> f) + aligned

    g = d.bit_length()
    r = reciprocal(shift_left(d, DIVISOR_BITS - g))

    # conj(N) r, the conjugate taken in the final rounding
    pr, pi = cmult((nr, ni), (r, 0), PRODUCT_SHIFT, MANTISSA_BITS + 2)
    bl = (magnitude(pr) | magnitude(pi)).bit_length()
    u = max(bl - (MANTISSA_BITS - 1), 0)
    mr = saturate(round_shift(pr, u), MANTISSA_BITS)
    mi = saturate(round_shift(-pi, u), MANTISSA_BITS)

    e = u + PRODUCT_SHIFT + DIVISOR_BITS - RECIPROCAL_BITS + shift + t - f - g + 62 - width - gain_shift
    if e > EXPONENT_MAX:
        e = EXPONENT_MAX
    if e < 0:
        e = 0
        mr = 0
        mi = 0
    return (e << 24) | ((mr & 0xFFF) << 12) | (mi & 0xFFF)


def weights(taps, mmse, noise_var, width=FFT_WIDTH, gain_shift=GAIN_SHIFT):
    """64 taps (re, im) -> 512 weights, each [28:24] exponent e, [23:12] and [11:0] mantissa m

    the multiplier applies m * 2^(e - 31); noise_var is 16 times the per-chip noise variance
    E|n|^2 in chip LSBs squared and adds noise_var * 2^16 to |H|^2 in tap units
    """
    noise = noise_var if mmse else 0
    h, shift = channel_response(taps)
    return [weight(value, shift, noise, width, gain_shift) for value in h]


def bank_words(weight_list):
    """bank word k holds bins k and k + 256"""
    return [(weight_list[k + 256] << 32) | weight_list[k] for k in range(256)]


def unpack(word):
    exponent = (word >> 24) & 0x1F
    re = word >> 12 & 0xFFF
    im = word & 0xFFF
    re = re - 4096 if re & 0x800 else re
    im = im - 4096 if im & 0x800 else im
    return exponent, re, im


def equalize(bins, weight_list, width=FFT_WIDTH):
    """512 X[k] -> 512 Y[k] exactly as fde_eq_mult computes them"""
    out = []
    for x, word in zip(bins, weight_list):
        exponent, mr, mi = unpack(word)
        pr = x[0] * mr - x[1] * mi
        pi = x[0] * mi + x[1] * mr
        shift = EXPONENT_MAX - exponent
        out.append((saturate(round_shift(pr, shift), width),
                    saturate(round_shift(pi, shift), width)))
    return out


def weight_value(word):
    """the complex factor weight * 2^-q that a stored word applies"""
    exponent, mr, mi = unpack(word)
    return complex(mr, mi) * 2.0 ** (exponent - EXPONENT_MAX)


def exact_weights(taps, mmse, noise_var, width=FFT_WIDTH, gain_shift=GAIN_SHIFT):
    """floating-point conj(H) / (|H|^2 + s) in the stored scale"""
    h = np.fft.fft(np.array([complex(re, im) for re, im in taps]), 512)
    s = noise_var * 2.0 ** NOISE_SHIFT if mmse else 0.0
    return 2.0 ** (31 - width - gain_shift) * np.conj(h) / (np.abs(h) ** 2 + s)


def zero_forcing_check(channel, width=FFT_WIDTH, gain_shift=GAIN_SHIFT, seed=1):
    """equalized output over the transmitted chips for a channel of chip-scale taps, in floating point"""
    rng = np.random.default_rng(seed)
    chips = rng.choice([-1.0, 1.0], 512) * (1j ** np.arange(512))
    taps = [(int(round(1024 * c.real)), int(round(1024 * c.imag))) for c in channel]
    taps += [(0, 0)] * (64 - len(taps))
    received = np.fft.ifft(np.fft.fft(chips) * np.fft.fft(np.asarray(channel), 512))
    x = np.fft.fft(received) / 2 ** (15 - width)
    w = np.array([weight_value(word) for word in weights(taps, False, 0, width, gain_shift)])
    y = np.fft.ifft(x * w)
    return y / chips
