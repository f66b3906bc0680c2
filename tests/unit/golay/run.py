import glob
import json
import os
import subprocess
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..', '..'))
sys.path.insert(0, os.path.join(ROOT, 'model'))

from golay import CEF, GA128, GB128, GA32  # noqa: E402
from golay_corr import channel_taps, correlate, tap_words  # noqa: E402

BUILD = os.path.join(ROOT, 'build', 'unit', 'golay')
BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'tb_fde_golay.sv')
DONE_DELAY = 11
LAST_PAIR = 543
STF = np.concatenate([GB128, GB128, -GB128, -GA128])

# IEEE 802.11ad sequences as transmitted, first chip first
STANDARD_GA128_HEAD = '++-------+-++--+'
STANDARD_GB128_HEAD = '--+++++++-+--++-'
STANDARD_GA128_HEX = 'c059cf563fa6cf56c059cf56c05930a9'
STANDARD_GB128_HEX = '3fa630a9c05930a9c059cf56c05930a9'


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
    sources += sorted(glob.glob(os.path.join(ROOT, 'rtl', 'fde_golay*.sv')))
    sources += [os.path.join(ROOT, 'rtl', name) for name in ('fde_clock_gate.sv', 'fde_sram_rf.sv')]
    sources += sorted(glob.glob(os.path.join(ROOT, 'tb', 'models', '*.sv')))
    sources.append(BENCH)
    command = ['verilator', '--binary', '--timing', '-Wno-fatal', '-Wno-lint', '-Wno-style',
               '--top-module', 'tb_fde_golay', '-Mdir', os.path.join(BUILD, 'obj'), '-j', '8'] + sources
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return os.path.join(BUILD, 'obj', 'Vtb_fde_golay')


def rotated(sequence, origin):
    return sequence * (1j ** ((np.arange(len(sequence)) - origin) % 4))


def make_stream(case, rng):
    cycles = case['cycles']
    valid = rng.random(cycles) < case['valid_probability']
    starts = []
    cycle = 0
    for start in case['cef_starts']:
        cycle += start['after']
        valid[cycle] = True
        starts.append((cycle, start['real']))
    pair_index = np.cumsum(valid) - 1
    chip_count = 2 * int(valid.sum())

    # transmitted chips: random data, then each real frame from its STF on
    transmit = rotated(rng.choice([-1.0, 1.0], chip_count), 0)
    for cycle, real in starts:
        first = 2 * int(pair_index[cycle])
        if real:
            frame = np.concatenate([STF, CEF, np.tile(GA32, 64)])
            frame = rotated(frame, len(STF))
            assert first >= len(STF), 'a real CEF start needs its STF in the stream'
            begin = first - len(STF)
            end = min(chip_count, begin + len(frame))
            transmit[begin:end] = frame[:end - begin]

    # channel, noise, 6-bit chips
    response = np.zeros(64, dtype=complex)
    for delay, re, im in case['channel']:
        response[delay] += re + 1j * im
    received = np.convolve(transmit, response)[:chip_count]
    received += case['noise_rms'] * (rng.normal(size=chip_count) + 1j * rng.normal(size=chip_count))
    chip_re = np.clip(np.round(received.real), -32, 31).astype(int)
    chip_im = np.clip(np.round(received.imag), -32, 31).astype(int)
    chips = list(zip(chip_re.tolist(), chip_im.tolist()))
    return valid, starts, pair_index, chips, response


def write_stimulus(path, valid, starts, chips):
    starts_at = {cycle for cycle, _ in starts}
    lines = []
    pair = 0
    for cycle, is_valid in enumerate(valid):
        word = 0
        if is_valid:
            even = ((chips[2 * pair][0] & 63) << 6) | (chips[2 * pair][1] & 63)
            odd = ((chips[2 * pair + 1][0] & 63) << 6) | (chips[2 * pair + 1][1] & 63)
            word = (1 << 24) | (odd << 12) | even
            pair += 1
        if cycle in starts_at:
            word |= 1 << 25
        lines.append('%07x' % word)
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def expected_events(valid, starts, pair_index, chips):
    """cef_start and estimate_done iterations, the set and the words of each estimate"""
    valid_cycles = np.nonzero(valid)[0]
    done = []
    fill_set = 0
    for number, (cycle, _) in enumerate(starts):
        last_pair = int(pair_index[cycle]) + LAST_PAIR
        if last_pair >= len(valid_cycles):
            continue
        done_cycle = int(valid_cycles[last_pair]) + DONE_DELAY
        next_start = starts[number + 1][0] if number + 1 < len(starts) else None
        if next_start is not None and next_start <= done_cycle - 1:
            continue
        taps = channel_taps(chips[2 * int(pair_index[cycle]):])
        done.append(dict(cycle=done_cycle, set=fill_set, words=tap_words(taps), taps=taps,
                         start=cycle, next_start=next_start))
        fill_set ^= 1
    return done


def parse_log(path):
    events = {'C': [], 'D': [], 'R': [], 'B': [], 'X': []}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            kind = fields[0]
            if kind == 'C' or kind == 'X':
                events[kind].append(int(fields[1]))
            elif kind == 'D':
                events[kind].append((int(fields[1]), int(fields[2])))
            else:
                events[kind].append((int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4], 16)))
    return events


def run_case(binary, name, case, tally):
    rng = np.random.default_rng(case['seed'])
    valid, starts, pair_index, chips, response = make_stream(case, rng)
    stimulus = os.path.join(BUILD, name + '.hex')
    log = os.path.join(BUILD, name + '.log')
    write_stimulus(stimulus, valid, starts, chips)
    subprocess.run([binary, '+stimulus=' + stimulus, '+log=' + log, '+cycles=%d' % len(valid),
                    '+read_gap=%d' % case['read_gap']], check=True, stdout=subprocess.DEVNULL)
    events = parse_log(log)
    done = expected_events(valid, starts, pair_index, chips)

    tally.check(events['C'] == [cycle + 1 for cycle, _ in starts], '%s: cef_start at %s' % (name, events['C']))
    tally.check(events['D'] == [(item['cycle'], item['set']) for item in done],
                '%s: estimate_done %s, expected %s' % (name, events['D'], [(i['cycle'], i['set']) for i in done]))
    tally.check(not events['X'], '%s: pulse after the stream' % name)

    # reads of each finished set by the stand-in reader
    for item in done:
        stop = item['next_start'] + 1 if item['next_start'] is not None else None
        reads = [read for read in events['R']
                 if read[0] >= item['cycle'] and (stop is None or read[0] < stop)]
        count = 32
        if stop is not None:
            count = min(32, len([c for c in range(item['cycle'], stop)
                                 if (c - item['cycle']) % (case['read_gap'] + 1) == 0]))
        tally.check(len(reads) == count, '%s: %d reads after done at %d, expected %d'
                    % (name, len(reads), item['cycle'], count))
        for cycle, read_set, addr, data in reads:
            tally.check(read_set == item['set'] and data == item['words'][addr],
                        '%s: read of set %d word %d at %d gave %016x, expected %016x'
                        % (name, read_set, addr, cycle, data, item['words'][addr]))
        print('%s: estimate_done %d cycles after cef_start, %d pairs'
              % (name, item['cycle'] - item['start'] - 1, LAST_PAIR + 1))

    # both sets after the stream
    latest = {}
    for item in done:
        latest[item['set']] = item['words']
    for _, read_set, addr, data in events['B']:
        if read_set in latest:
            tally.check(data == latest[read_set][addr], '%s: read back set %d word %d gave %016x, expected %016x'
                        % (name, read_set, addr, data, latest[read_set][addr]))

    # estimate quality of a real frame against the channel
    for item in done:
        real = dict(starts)[item['start']]
        if real and case.get('tap_error_limit'):
            estimate = np.array([re + 1j * im for re, im in item['taps']]) / 1024.0
            error = np.max(np.abs(estimate - response)) / np.max(np.abs(response))
            tally.check(error < case['tap_error_limit'], '%s: tap error %.4f of the strongest path' % (name, error))
            print('%s: largest tap error %.4f of the strongest path' % (name, error))


def model_checks(tally):
    rng = np.random.default_rng(7)

    # single path: the whole energy in tap 0
    gain = 23 - 11j
    chips = rotated(np.concatenate([CEF, rng.choice([-1.0, 1.0], 128)]), 0) * gain
    taps = channel_taps([(int(round(c.real)), int(round(c.imag))) for c in chips])
    tally.check(taps[0] == (1024 * 23, -1024 * 11) and all(tap == (0, 0) for tap in taps[1:]),
                'single path taps %s' % taps[:3])

    # noiseless multipath after the STF: complementary cancellation is exact
    for trial in range(4):
        response = np.zeros(64, dtype=complex)
        for delay in rng.choice(64, size=3 + trial, replace=False):
            response[delay] = rng.normal() + 1j * rng.normal()
        frame = rotated(np.concatenate([STF, CEF, rng.choice([-1.0, 1.0], 256)]), len(STF))
        received = np.convolve(frame, response)[len(STF):]
        estimate = np.array([re + 1j * im for re, im in correlate(received.real, received.imag)]) / 1024
        tally.check(np.max(np.abs(estimate - response)) < 1e-9, 'multipath cancellation, trial %d' % trial)


def signs(text):
    return np.array([1 if sign == '+' else -1 for sign in text])


def hex_signs(text):
    bits = bin(int(text, 16))[2:].zfill(4 * len(text))
    return np.array([1 if bit == '1' else -1 for bit in bits])


def standard_checks(binary, tally):
    ga = hex_signs(STANDARD_GA128_HEX)
    gb = hex_signs(STANDARD_GB128_HEX)
    tally.check(np.array_equal(ga[:16], signs(STANDARD_GA128_HEAD)), 'typed Ga128 head and hex disagree')
    tally.check(np.array_equal(gb[:16], signs(STANDARD_GB128_HEAD)), 'typed Gb128 head and hex disagree')

    # model sequences
    tally.check(np.array_equal(GA128[:16], signs(STANDARD_GA128_HEAD)), 'model Ga128 begins %s' % GA128[:16])
    tally.check(np.array_equal(GB128[:16], signs(STANDARD_GB128_HEAD)), 'model Gb128 begins %s' % GB128[:16])
    tally.check(np.array_equal(GA128, ga), 'model Ga128 differs from the hex')
    tally.check(np.array_equal(GB128, gb), 'model Gb128 differs from the hex')

    # single path through the RTL with a CEF built from the typed sequences
    cef = np.concatenate([-gb, -ga, gb, -ga, -gb, ga, -gb, -ga, -gb])
    gain = 23 - 11j
    received = rotated(cef, 0) * gain
    chips = [(int(round(chip.real)), int(round(chip.imag))) for chip in received]
    start = 4
    valid = np.zeros(start + len(chips) // 2 + 32, dtype=bool)
    valid[start:start + len(chips) // 2] = True
    stimulus = os.path.join(BUILD, 'standard.hex')
    log = os.path.join(BUILD, 'standard.log')
    write_stimulus(stimulus, valid, [(start, True)], chips)
    subprocess.run([binary, '+stimulus=' + stimulus, '+log=' + log, '+cycles=%d' % len(valid), '+read_gap=0'],
                   check=True, stdout=subprocess.DEVNULL)
    events = parse_log(log)
    expected = tap_words([(1024 * 23, -1024 * 11)] + [(0, 0)] * 63)
    tally.check(events['D'] == [(start + LAST_PAIR + DONE_DELAY, 0)],
                'standard CEF: estimate_done %s' % events['D'])
    readback = {addr: data for _, read_set, addr, data in events['B'] if read_set == 0}
    wrong = [addr for addr in range(32) if readback.get(addr) != expected[addr]]
    tally.check(not wrong, 'standard CEF: tap words %s differ, word 0 %016x, expected %016x'
                % (wrong, readback.get(0, 0), expected[0]))


def main():
    os.makedirs(BUILD, exist_ok=True)
    binary = build()
    tally = Tally()
    standard_checks(binary, tally)
    model_checks(tally)
    for path in sorted(glob.glob(os.path.join(ROOT, 'tests', 'cases', 'golay_*.json'))):
        with open(path) as handle:
            case = json.load(handle)
        run_case(binary, os.path.splitext(os.path.basename(path))[0], case, tally)
    print('%d passed, %d failed' % (tally.passed, tally.failed))
    sys.exit(1 if tally.failed else 0)


if __name__ == '__main__':
    main()
