#!/usr/bin/env python3
import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "unit"))

import frame
import frame_cases

HERE = Path(__file__).resolve().parent
BUILD = ROOT / "build" / "unit" / "frame" / "reorder"
RTL = Path(os.environ.get("FDE_RTL", ROOT / "rtl"))
RESET_CYCLES = 6
TAIL_CYCLES = 2500


def build(latency):
    sources = [RTL / name for name in ("fde_pkg.sv", "fde_sram_sp.sv", "fde_clock_gate.sv", "fde_block_buffer.sv", "fde_reorder.sv")]
    sources += sorted((ROOT / "tb" / "models").glob("*.sv"))
    sources += [HERE / "chain_stub.sv", HERE / "tb_reorder.sv"]
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               f"-DCHAIN_LATENCY={latency}", "--top-module", "tb_reorder", "-Mdir", str(BUILD / "obj"), "-o", "tb"]
    subprocess.run(command + [str(s) for s in sources], check=True, stdout=subprocess.DEVNULL)


def pair_value(pair):
    return (pair * 2654435761 >> 7) & 0xFFFFFF


def chip8(value):
    re = (value >> 6) & 63
    im = value & 63
    re = re - 64 if re & 32 else re
    im = im - 64 if im & 32 else im
    return ((re & 0xFF) << 8) | (im & 0xFF)


def reorder_word(pair):
    data = pair_value(pair)
    return chip8(data >> 12) << 16 | chip8(data & 0xFFF)


def stimulus(case, cycles):
    total = cycles[-1] + TAIL_CYCLES
    words = [(1 << 27) | ((1 << 28) if cycle < RESET_CYCLES else 0) for cycle in range(total)]
    for cycle in case.get("disabled_cycles", []):
        words[cycle] &= ~(1 << 27)
    for cycle in case.get("start_cycles", []):
        words[cycle] |= 1 << 26
    lost = set(lost_cycles(case))
    for cycle in break_cycles(case, cycles):
        words[cycle] |= 1 << 30
    for cycle, shift in frame_cases.path_cycles(case, cycles):
        words[cycle] |= 1 << 31 | shift << 32
    for cycle in lost:
        words[cycle] |= 1 << 29
    cef = set(case["cef_pairs"])
    for pair, cycle in enumerate(cycles):
        if cycle not in lost:
            words[cycle] |= (1 << 25) | pair_value(pair) | ((1 << 24) if pair in cef else 0)
    return words


def lost_cycles(case):
    return [cycle for first, count in case.get("lost", []) for cycle in range(first, first + count)]


def symbol_cycle(case, cycles, number, symbol):
    """cycle in which a symbol's last pair leaves the fifo"""
    pair = case["cef_pairs"][number] + frame.CEF_PAIRS + frame.SYMBOL_PAIRS * symbol + frame.SYMBOL_PAIRS - 1
    return cycles[pair]


def break_cycles(case, cycles):
    """break entries forced into the reorder buffer, as (frame, symbol, delay) after a symbol's last pair"""
    return [symbol_cycle(case, cycles, number, symbol) + delay for number, symbol, delay in case.get("break_after_symbol", [])]


def expected(case, cycles, latency, total):
    stream = frame.accepted_stream(cycles, case["cef_pairs"], case.get("start_cycles", []),
                                   case.get("disabled_cycles", []), lost_cycles(case))
    frames, windows = frame.frame_grid(stream, case["frame_bits"], paths=frame_cases.path_cycles(case, cycles), latency=latency,
                                       until=total)
    frame.schedule(frames, windows, stream, latency)
    words = []
    aborts = []
    rearms = 0
    for release, state, symbol, outcome, last in frame.releases(frames, frame.release_delay(), stream.drops):
        if outcome in ("abort", "break"):
            aborts.append(release)
            continue
        if outcome == "rearm":
            rearms += 1
            continue
        first = state.cef_pair + frame.CEF_PAIRS + frame.SYMBOL_PAIRS * symbol.index
        for offset in range(frame.SYMBOL_PAIRS):
            final = offset == frame.SYMBOL_PAIRS - 1
            flags = (int(final), int(symbol.index != 0), int(symbol.index == 1), int(last)) if final else (0,)
            words.append((release + offset, reorder_word(stream.pairs[first + offset])) + flags)
    return words, aborts, rearms, frames, stream


def rule_frames(case, stream, paths, cycles):
    """soft-bit symbols that the rules ask of each frame that reaches its reference symbol, as (reference
    cycle, count), the count None where the rules leave it open: a gap or a disable within the frame, a start
    command before its soft bits have left, or a frame that the stimulus leaves unfinished
    """
    in_cycle = [cycle + 1 for cycle in stream.cycles]
    starts = sorted(stream.cef)
    bits = case["frame_bits"]
    gaps = [cycles[2 * int(word)] for word in case.get("gaps", {}) if 2 * int(word) < len(cycles)]
    pauses = sorted(set(gaps) | set(stream.disabled))
    frames = []
    for index, cef in enumerate(starts):
        following = starts[index + 1] if index + 1 < len(starts) else len(stream.cycles)
        reference = cef + frame.CEF_PAIRS + frame.SYMBOL_PAIRS - 1
        if reference >= following:
            continue
        block_end, shift = frame_cases.path_shift(frame, cef, following, paths, in_cycle, len(stream.cycles))
        last_symbol = reference + frame.SYMBOL_PAIRS * bits
        count = bits
        if last_symbol >= len(stream.cycles) and following == len(stream.cycles):
            count = None
        elif last_symbol >= following:
            blocks = sum(1 for block in range(bits // frame.SYMBOLS_PER_BLOCK + 1)
                         if block_end + frame.BLOCK_PAIRS * block + shift < following)
            count = frame.SYMBOLS_PER_BLOCK * blocks - 1 if blocks else 0
        end = min(last_symbol, following - 1, len(stream.cycles) - 1)
        released = in_cycle[end] + frame.release_delay() + 2 * frame.SYMBOL_PAIRS
        if (any(in_cycle[cef] <= pause <= in_cycle[end] + 1 for pause in pauses)
                or any(in_cycle[cef] <= drop <= released for drop in stream.drops)):
            count = None
        frames.append((stream.cycles[reference], count))
    return frames


def rule_failures(case, stream, cycles, words_seen, aborts_seen):
    """each frame sends what the rules ask, ending on its last soft bit without an abort marker"""
    wanted = rule_frames(case, stream, frame_cases.path_cycles(case, cycles), cycles)
    bursts = [word for word in words_seen if len(word) > 3]
    references = [word[0] for word in bursts if not word[3]]
    failures = []

    # a frame's reference burst ends a release delay and a burst after its reference symbol
    owners = []
    for reference in references:
        owner = [number for number, (complete, count) in enumerate(wanted)
                 if 0 <= reference - complete - frame.release_delay() < 3 * frame.SYMBOL_PAIRS]
        if not owner:
            failures.append(f"reference symbol sent at cycle {reference} belongs to no frame")
        owners.append(owner[0] if owner else None)
    for number, (complete, count) in enumerate(wanted):
        if count is None:
            continue
        if count and number not in owners:
            failures.append(f"frame with its reference symbol at cycle {complete} sends no reference symbol")
            continue
        if not count:
            continue
        position = owners.index(number)
        reference = references[position]
        later = references[position + 1] if position + 1 < len(references) else 1 << 30
        if number + 1 < len(wanted):
            later = min(later, wanted[number + 1][0] + frame.release_delay())
        sent = [word for word in bursts if reference < word[0] < later]
        aborted = any(reference < abort < later for abort in aborts_seen)
        whole = len(sent) == count and sent[0][4] and sent[-1][5]
        if not whole or aborted:
            failures.append(f"frame with its reference symbol at cycle {complete} sends {len(sent)} of {count} "
                            f"soft bits{' and an abort' if aborted else ''}")
    return failures


def parse(log):
    words = []
    aborts = []
    joins = []
    status = []
    for line in log.read_text().splitlines():
        fields = line.split()
        if fields[0] == "word":
            cycle, value, last, emit, start, end = fields[1:]
            entry = (int(cycle), int(value, 16))
            entry += (1, int(emit), int(start), int(end)) if last == "1" else (0,)
            words.append(entry)
        elif fields[0] == "abort":
            aborts.append(int(fields[1]))
        elif fields[0] == "join":
            joins.append((int(fields[1]), int(fields[2])))
        elif fields[0] == "status":
            status.append(tuple(int(field) for field in fields[1:]))
    return words, aborts, joins, status


def ready_deviation(frames, joins):
    writes = {}
    for cycle, address in joins:
        writes.setdefault(address, []).append(cycle)
    worst = 0
    for state in frames:
        for symbol in state.symbols:
            if symbol.ready_cycle is None:
                continue
            target = symbol.ready_cycle - frame.EGRESS_CHECK_CYCLES + 1
            cycles = writes.get((16 * symbol.index + 15) % 1024, [])
            if cycles:
                measured = min(cycles, key=lambda cycle: abs(cycle - target))
                if abs(measured - target) > abs(worst):
                    worst = measured - target
    return worst


def check_case(path, latency):
    case = json.loads(path.read_text())
    cycles = frame.pair_cycles(case["pair_count"], case["afe_period_ps"],
                               {int(k): v for k, v in case.get("gaps", {}).items()})
    cycles = [cycle + RESET_CYCLES + 4 for cycle in cycles]
    words = stimulus(case, cycles)
    name = path.stem
    stimulus_file = BUILD / f"{name}.hex"
    stimulus_file.write_text("".join(f"{word:010x}\n" for word in words))
    log = BUILD / f"{name}.log"
    subprocess.run([str(BUILD / "obj" / "tb"), f"+stimulus={stimulus_file}", f"+cycles={len(words)}",
                    f"+frame_bits={case['frame_bits']}", f"+log={log}"], check=True, stdout=subprocess.DEVNULL)
    wanted_words, wanted_aborts, rearms, frames, stream = expected(case, cycles, latency, len(words))
    words_seen, aborts_seen, joins, status = parse(log)
    failures = []

    # A forced break ends the frame after the soft bits of the symbols before it, which the model does not
    # follow, so the words are compared only up to there.
    if "break_after_symbol" in case:
        number, symbol, delay = case["break_after_symbol"][0]
        wanted_words = [word for word in wanted_words if word[0] < words_seen[-1][0] + 1] if words_seen else []
        sent = sum(1 for word in words_seen if len(word) > 3 and word[3])
        if sent != symbol:
            failures.append(f"{sent} soft-bit symbols before the forced break, expected {symbol}")
        if len(aborts_seen) != 1:
            failures.append(f"aborts {aborts_seen}, expected one after the forced break")
        wanted_aborts = aborts_seen[:1]
    if words_seen != wanted_words:
        failures.append(f"{len(words_seen)} words seen, {len(wanted_words)} expected")
        for seen, wanted in zip(words_seen, wanted_words):
            if seen != wanted:
                failures.append(f"first difference {seen} != {wanted}")
                break
    if len(aborts_seen) != len(wanted_aborts) + rearms or not set(wanted_aborts) <= set(aborts_seen):
        failures.append(f"aborts {aborts_seen}, expected {wanted_aborts} and {rearms} after a re-arm")
    # every abort marker follows the last word of the burst before it
    for abort in aborts_seen:
        overtaken = [word[0] for word in words_seen if abort <= word[0] < abort + frame.SYMBOL_PAIRS]
        if overtaken:
            failures.append(f"abort at {abort} before the word at {overtaken[0]}")
            break
    ends = sum(entry[3] for entry in status)
    if ends != len(wanted_aborts) + rearms + sum(1 for word in wanted_words if len(word) > 3 and word[5]):
        failures.append(f"{ends} frame ends in status")
    if case.get("expect_gap") and not any(entry[4] for entry in status):
        failures.append("no afe gap event")
    if not ({"lost", "break_after_symbol"} & set(case)):
        failures += rule_failures(case, stream, cycles, words_seen, aborts_seen)
    deviation = ready_deviation(frames, joins)
    if abs(deviation) > 2:
        failures.append(f"ready time deviates from the model by {deviation} cycles")
    soft = sum(1 for word in words_seen if len(word) > 3 and word[3])
    print(f"{name}: {soft} soft-bit symbols, {len(aborts_seen)} aborts, ready time within {deviation} cycles of the model")
    for failure in failures[:6]:
        print(f"  {failure}")
    return not failures


def main():
    BUILD.mkdir(parents=True, exist_ok=True)
    latency = frame.chain_latency()
    build(latency)
    cases = sorted((ROOT / "tests" / "cases").glob("frame_reorder_*.json"))
    return frame_cases.tally(cases, lambda path: check_case(path, latency))


if __name__ == "__main__":
    sys.exit(main())
