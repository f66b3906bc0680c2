from golay import GA32

SOFT_WIDTH = 8
SOFT_LIMIT = (1 << (SOFT_WIDTH - 1)) - 1
DETECT_SHIFT = 16


def derotate(chip, position):
    """chip times j^-position"""
    re, im = chip
    phase = position % 4
    if phase == 0:
        return re, im
    if phase == 1:
        return im, -re
    if phase == 2:
        return -re, -im
    return -im, re


def despread(chips32):
    """z of one 32-chip symbol from its equalized chips (I8, Q8)"""
    z_re = 0
    z_im = 0
    for position, chip in enumerate(chips32):
        re, im = derotate(chip, position)
        z_re += int(GA32[position]) * re
        z_im += int(GA32[position]) * im
    return z_re, z_im


def detect(z_now, z_previous):
    """Re(z_now * conj(z_previous)) >>> 16 before saturation"""
    return (z_now[0] * z_previous[0] + z_now[1] * z_previous[1]) >> DETECT_SHIFT


def soft_bit(z_now, z_previous):
    """8-bit soft bit, positive for no phase change, clipped to +-127 so that -128 never leaves"""
    return max(-SOFT_LIMIT, min(SOFT_LIMIT, detect(z_now, z_previous)))


def saturated(z_now, z_previous):
    """true when soft_bit clipped the detector output"""
    return soft_bit(z_now, z_previous) != detect(z_now, z_previous)
