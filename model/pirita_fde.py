import sys
from collections import namedtuple
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

MODEL = Path(__file__).resolve().parent
sys.path.insert(0, str(MODEL.parent))
sys.path.insert(0, str(MODEL))

import frame
from coef import equalize, weights, window_shift
from despread import despread, saturated, soft_bit
from fft import fft512
from fixed import saturate, to_unsigned
from golay import CEF, GA32, GA128, GB128
from golay_corr import channel_taps
from ifft import ifft512, package_width

EastEvent = namedtuple("EastEvent", "valid soft frame_start frame_end saturated", defaults=(False,))

ABORT = EastEvent(False, 0, False, True)

CHIP_LIMIT = 31


@dataclass
class Settings:
    frame_bits: int
    mmse: bool = False
    noise_var: int = 0
    afe_period_ps: int = 2272
    gaps: dict = field(default_factory=dict)
    start_cycles: list = field(default_factory=list)
    disabled_cycles: list = field(default_factory=list)
    lost_cycles: list = field(default_factory=list)
    width: int = None


@dataclass
class Release:
    cycle: int
    frame: int
    symbol: int
    event: EastEvent


def equalized_block(chips, weight, width=None, shift=0):
    width = width or package_width()
    bins = fft512(chips, width)
    samples = ifft512(equalize(bins, weight, width), width)
    return [(saturate(re, 8), saturate(im, 8)) for re, im in samples[32 - 2 * shift:480 - 2 * shift]]


def soft_value(result):
    if isinstance(result, tuple):
        return result[0]
    return result


def run(chips, cef_starts, settings, trace=None):
    width = settings.width or package_width()
    cycles = frame.pair_cycles(len(chips) // 2, settings.afe_period_ps, settings.gaps)
    stream = frame.accepted_stream(cycles, [start // 2 for start in cef_starts], settings.start_cycles,
                                   settings.disabled_cycles, settings.lost_cycles)
    accepted = [chip for pair in stream.pairs for chip in chips[2 * pair:2 * pair + 2]]

    # taps of every estimate that completes, and the window shift of its strongest path
    frame_taps = {}
    for position in stream.cef:
        cef = 2 * position
        if len(accepted) >= cef + 2 * frame.CEF_PAIRS + 64:
            frame_taps[cef] = channel_taps(accepted[cef:cef + 2 * frame.CEF_PAIRS + 64])
    shifts = {cef // 2: window_shift(taps) for cef, taps in frame_taps.items()}
    frames, windows = frame.frame_grid(stream, settings.frame_bits, shifts)
    frame.schedule(frames, windows, stream, frame.chain_latency())
    kept = {(window.owner, window.block): window for window in windows if window.keep}

    blocks = {}
    frame_weights = {}
    events = []
    previous = None
    for release, state, symbol, outcome, last in frame.releases(frames, frame.release_delay(), stream.drops):
        if outcome != "send":
            events.append(ABORT)
            record(trace, release, state, symbol, ABORT)
            continue
        cef = 2 * state.cef_pair
        if cef not in frame_weights:
            frame_weights[cef] = weights(frame_taps[cef], settings.mmse, settings.noise_var, width)
        key = (cef, symbol.block)
        if key not in blocks:
            window = kept[(state.cef_pair, symbol.block)]
            window_chips = []
            for position in frame.window_pairs(window, stream):
                window_chips += [(0, 0)] * 2 if position is None else accepted[2 * position:2 * position + 2]
            blocks[key] = equalized_block(window_chips, frame_weights[cef], width, window.shift)
        offset = 32 * (symbol.index % frame.SYMBOLS_PER_BLOCK)
        z = despread(blocks[key][offset:offset + 32])
        if symbol.index == 0:
            previous = z
            continue
        event = EastEvent(True, soft_value(soft_bit(z, previous)), symbol.index == 1, last, saturated(z, previous))
        previous = z
        events.append(event)
        record(trace, release, state, symbol, event)
    return events


def record(trace, release, state, symbol, event):
    if trace is not None:
        trace.append(Release(release, state.number, None if symbol is None else symbol.index, event))


def transmit_chips(bits, stf_blocks=4):
    stf = np.concatenate([np.tile(GB128, stf_blocks), -GB128, -GA128])
    value = 1
    symbols = [value * GA32]
    for bit in bits:
        value *= 1 - 2 * bit
        symbols.append(value * GA32)
    unrotated = np.concatenate([stf, CEF] + symbols).astype(complex)
    phase = np.arange(len(unrotated)) - len(stf)
    return unrotated * 1j ** (phase % 4), len(stf)


def receive(transmitted, taps, amplitude=16.0, noise=0.0, seed=1):
    generator = np.random.default_rng(seed)
    received = np.convolve(transmitted, np.asarray(taps, dtype=complex))[:len(transmitted)] * amplitude
    received += noise * (generator.standard_normal(len(received)) + 1j * generator.standard_normal(len(received)))
    re = np.clip(np.floor(received.real + 0.5), -CHIP_LIMIT - 1, CHIP_LIMIT).astype(int)
    im = np.clip(np.floor(received.imag + 0.5), -CHIP_LIMIT - 1, CHIP_LIMIT).astype(int)
    return [(int(a), int(b)) for a, b in zip(re, im)]


def afe_words(chips, cef_starts):
    words = []
    for word in range(len(chips) // 4):
        data = 0
        for i in range(4):
            re, im = chips[4 * word + i]
            data |= (to_unsigned(re, 6) << 6 | to_unsigned(im, 6)) << (12 * i)
        words.append((data, 4 * word in cef_starts))
    return words
