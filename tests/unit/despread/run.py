import glob
import json
import os
import subprocess
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..', '..'))
sys.path.insert(0, os.path.join(ROOT, 'model'))

from despread import DETECT_SHIFT, derotate, despread, detect, saturated, soft_bit  # noqa: E402
from golay import GA32  # noqa: E402

BUILD = os.path.join(ROOT, 'build', 'unit', 'despread')
BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'tb_fde_despread.sv')
WORDS = 16
DRAIN = 40
REFERENCE = 32 * 127


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            print('FAIL', message)


def build():
    sources = [os.path.join(ROOT, 'rtl', 'fde_pkg.sv')]
    sources += sorted(glob.glob(os.path.join(ROOT, 'rtl', 'fde_despread*.sv')))
    sources.append(BENCH)
    command = ['verilator', '--binary', '--timing', '-Wno-fatal', '-Wno-lint', '-Wno-style',
               '--top-module', 'tb_fde_despread', '-Mdir', os.path.join(BUILD, 'obj'), '-j', '8'] + sources
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return os.path.join(BUILD, 'obj', 'Vtb_fde_despread')


def symbol_chips(rng, value, amplitude, noise, kind):
    """32 equalized chips (I8, Q8) of a symbol carrying value (+1 or -1)"""
    if kind == 'random':
        return [(int(rng.integers(-128, 128)), int(rng.integers(-128, 128))) for _ in range(32)]
    if kind == 'extreme':
        return [(int(rng.choice([-128, 127])), int(rng.choice([-128, 127]))) for _ in range(32)]
    if kind == 'full':
        # every chip at the corner that drives z furthest in the direction of value
        corners = [(re, im) for re in (-128, 127) for im in (-128, 127)]
        chips = []
        for position in range(32):
            gain = value * int(GA32[position])
            chips.append(max(corners, key=lambda chip: gain * sum(derotate(chip, position))))
        return chips
    phase = np.exp(1j * rng.uniform(-0.3, 0.3))
    chips = []
    for position in range(32):
        chip = amplitude * phase * value * GA32[position] * 1j ** (position % 4)
        chip += noise * (rng.normal() + 1j * rng.normal())
        re = int(np.clip(np.round(chip.real), -128, 127))
        im = int(np.clip(np.round(chip.imag), -128, 127))
        chips.append((re, im))
    return chips


def chips_for(z_re, z_im):
    """32 chips whose despread value is exactly (z_re, z_im), each term within +-127"""
    def terms(total):
        quotient, remainder = divmod(abs(total), 32)
        sign = -1 if total < 0 else 1
        return [sign * (quotient + (position < remainder)) for position in range(32)]

    chips = []
    for position, (re, im) in enumerate(zip(terms(z_re), terms(z_im))):
        re *= int(GA32[position])
        im *= int(GA32[position])
        for _ in range(position % 4):
            re, im = -im, re
        chips.append((re, im))
    return chips


def reaching(target):
    """real z that gives the detector value target against the reference"""
    value = -((-target << DETECT_SHIFT) // REFERENCE)
    assert (value * REFERENCE) >> DETECT_SHIFT == target and abs(value) <= REFERENCE, target
    return value



def symbol_words(chips, emit, start, end):
    """the 16 input words of one symbol, two 8-bit chips each, flags on the last"""
    words = []
    for index in range(WORDS):
        low = ((chips[2 * index][0] & 255) << 8) | (chips[2 * index][1] & 255)
        high = ((chips[2 * index + 1][0] & 255) << 8) | (chips[2 * index + 1][1] & 255)
        last = index == WORDS - 1
        words.append(dict(valid=1, word=(high << 16) | low, last=int(last),
                          emit=int(emit and last), start=int(start and last), end=int(end and last)))
    return words

def make_case(case, rng):
    """per-cycle inputs and the expected east port events"""
    inputs = []
    expected = []
    previous = None
    idle = lambda count: inputs.extend([dict(valid=0)] * count)  # noqa: E731
    idle(4)
    for frame in case['frames']:
        idle(int(rng.integers(0, frame.get('frame_gap', 8) + 1)))
        value = 1
        targets = frame.get('detector', [])
        bits = 2 * len(targets) if targets else frame['symbols']
        for symbol in range(bits + 1):
            if symbol > 0:
                value *= 1 - 2 * int(rng.integers(0, 2))
            kind = frame.get('kind', 'signal')
            if kind == 'mixed':
                kind = rng.choice(['signal', 'random', 'extreme', 'full'], p=[0.5, 0.2, 0.15, 0.15])

            # a detector frame sends each listed value twice, against the reference and back
            if targets:
                target = targets[symbol // 2] if symbol % 2 else None
                chips = chips_for(reaching(target), 0) if target is not None else chips_for(REFERENCE, 0)
            else:
                chips = symbol_chips(rng, value, frame.get('amplitude', 64), frame.get('noise', 4), kind)
            z = despread(chips)
            if targets and symbol > 0:
                wanted = targets[(symbol - 1) // 2]
                assert detect(z, previous) == wanted, (symbol, detect(z, previous), wanted)
            emit = symbol > 0
            start = symbol == 1
            end = symbol == bits
            inputs += symbol_words(chips, emit, start, end)
            if emit:
                expected.append(dict(cycle=len(inputs) - 1, valid=1, start=int(start), end=int(end),
                                     saturated=int(saturated(z, previous)), soft=soft_bit(z, previous)))
            previous = z
            if frame.get('abort_after') == symbol:
                idle(int(rng.integers(0, 2)))
                inputs.append(dict(valid=0, abort=1))
                expected.append(dict(cycle=len(inputs) - 1, valid=0, start=0, end=1, saturated=0, soft=None))
                break
            idle(int(rng.integers(0, frame.get('symbol_gap', 3) + 1)))
    idle(DRAIN)
    return inputs, expected


def write_stimulus(path, inputs):
    lines = []
    for item in inputs:
        value = item.get('word', 0)
        value |= item.get('valid', 0) << 32
        value |= item.get('last', 0) << 33
        value |= item.get('emit', 0) << 34
        value |= item.get('start', 0) << 35
        value |= item.get('end', 0) << 36
        value |= item.get('abort', 0) << 37
        lines.append('%010x' % value)
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def parse_log(path):
    latency = None
    events = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == 'L':
                latency = int(fields[1])
            else:
                cycle, valid, start, end, sat, soft = (int(field) for field in fields[1:])
                events.append(dict(cycle=cycle, valid=valid, start=start, end=end, saturated=sat,
                                   soft=soft if valid else None))
    return latency, events


def run_case(binary, name, case, tally):
    rng = np.random.default_rng(case['seed'])
    inputs, expected = make_case(case, rng)
    stimulus = os.path.join(BUILD, name + '.hex')
    log = os.path.join(BUILD, name + '.log')
    write_stimulus(stimulus, inputs)
    subprocess.run([binary, '+stimulus=' + stimulus, '+log=' + log, '+cycles=%d' % len(inputs)],
                   check=True, stdout=subprocess.DEVNULL)
    latency, events = parse_log(log)
    for item in expected:
        item['cycle'] += latency
    tally.check(len(events) == len(expected), '%s: %d east port events, expected %d'
                % (name, len(events), len(expected)))
    for got, want in zip(events, expected):
        tally.check(got == want, '%s: got %s, expected %s' % (name, got, want))
    for got in events:
        tally.check(not got['valid'] or got['soft'] != -128, '%s: soft bit -128 at cycle %d' % (name, got['cycle']))
    saturations = sum(item['saturated'] for item in expected)
    print('%s: %d soft bits, %d aborts, %d saturated, latency %d' % (
        name, sum(item['valid'] for item in expected), sum(1 - item['valid'] for item in expected),
        saturations, latency))


# IEEE 802.11ad Ga32 as transmitted, first chip first
STANDARD_GA32 = '+++++-+---+++--+++--+--+----+-+-'
STANDARD_SYMBOLS = 24
STANDARD_AMPLITUDE = 64


def standard_case(rng):
    """one frame spread with the typed Ga32, whose z is 32 times the amplitude"""
    ga32 = [1 if sign == '+' else -1 for sign in STANDARD_GA32]
    inputs = [dict(valid=0)] * 4
    expected = []
    previous = None
    value = 1
    for symbol in range(STANDARD_SYMBOLS + 1):
        if symbol > 0:
            value *= 1 - 2 * int(rng.integers(0, 2))
        chips = []
        for position in range(32):
            chip = STANDARD_AMPLITUDE * value * ga32[position] * 1j ** (position % 4)
            chips.append((int(round(chip.real)), int(round(chip.imag))))
        z = (32 * STANDARD_AMPLITUDE * value, 0)
        emit = symbol > 0
        start = symbol == 1
        end = symbol == STANDARD_SYMBOLS
        inputs += symbol_words(chips, emit, start, end)
        if emit:
            expected.append(dict(cycle=len(inputs) - 1, valid=1, start=int(start), end=int(end),
                                 saturated=int(saturated(z, previous)), soft=soft_bit(z, previous)))
        previous = z
    inputs += [dict(valid=0)] * DRAIN
    return inputs, expected


def standard_checks(binary, tally):
    model_ga32 = ''.join('+' if chip > 0 else '-' for chip in GA32)
    tally.check(model_ga32 == STANDARD_GA32, 'model Ga32 %s, expected %s' % (model_ga32, STANDARD_GA32))

    # the RTL on symbols spread with the typed sequence
    inputs, expected = standard_case(np.random.default_rng(11))
    stimulus = os.path.join(BUILD, 'standard.hex')
    log = os.path.join(BUILD, 'standard.log')
    write_stimulus(stimulus, inputs)
    subprocess.run([binary, '+stimulus=' + stimulus, '+log=' + log, '+cycles=%d' % len(inputs)],
                   check=True, stdout=subprocess.DEVNULL)
    latency, events = parse_log(log)
    for item in expected:
        item['cycle'] += latency
    tally.check(len(events) == len(expected), 'standard Ga32: %d east port events, expected %d'
                % (len(events), len(expected)))
    for got, want in zip(events, expected):
        tally.check(got == want, 'standard Ga32: got %s, expected %s' % (got, want))


def main():
    os.makedirs(BUILD, exist_ok=True)
    binary = build()
    tally = Tally()
    standard_checks(binary, tally)
    for path in sorted(glob.glob(os.path.join(ROOT, 'tests', 'cases', 'despread_*.json'))):
        with open(path) as handle:
            case = json.load(handle)
        run_case(binary, os.path.splitext(os.path.basename(path))[0], case, tally)
    print('%d passed, %d failed' % (tally.passed, tally.failed))
    sys.exit(1 if tally.failed else 0)


if __name__ == '__main__':
    main()
