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

BUILD = ROOT / "build" / "unit" / "frame" / "block_buffer"
RTL = Path(os.environ.get("FDE_RTL", ROOT / "rtl"))
RESET_CYCLES = 6
TAIL_CYCLES = 600
START_SLACK = 3


def build():
    sources = [RTL / name for name in ("fde_pkg.sv", "fde_sram_sp.sv", "fde_clock_gate.sv", "fde_block_buffer.sv")]
    sources += sorted((ROOT / "tb" / "models").glob("*.sv"))
    sources.append(Path(__file__).resolve().parent / "tb_block_buffer.sv")
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "tb_block_buffer", "-Mdir", str(BUILD / "obj"), "-o", "tb"] + [str(s) for s in sources]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)


def pair_value(pair):
    return pair % (1 << 23)


def stimulus(case, cycles):
    total = cycles[-1] + TAIL_CYCLES
    words = [0] * total
    for cycle in range(total):
        words[cycle] = (1 << 26) | ((1 << 27) if cycle < RESET_CYCLES else 0)
    for cycle in case.get("disabled_cycles", []):
        words[cycle] &= ~(1 << 26)
    for cycle in case.get("start_cycles", []):
        words[cycle] |= 1 << 25
    for cycle, shift in frame_cases.path_cycles(case, cycles):
        words[cycle] |= 1 << 28 | shift << 29
    cef = {pair for pair in case["cef_pairs"]}
    for pair, cycle in enumerate(cycles):
        words[cycle] |= (1 << 24) | pair_value(pair) | ((1 << 23) if pair in cef else 0)
    return words


def expected(case, cycles, total):
    stream = frame.accepted_stream(cycles, case["cef_pairs"], case.get("start_cycles", []),
                                   case.get("disabled_cycles", []))
    frames, windows = frame.frame_grid(stream, case["frame_bits"], paths=frame_cases.path_cycles(case, cycles), until=total)
    windows = [window for window in windows if window.start_cycle < total]
    symbols = []
    for state in frames:
        for symbol in state.symbols:
            symbols.append((stream.cycles[symbol.last_pair] + 2, state.number, symbol.index == 0,
                            symbol.index == state.frame_bits))
    cuts = [(state.number, state.complete_blocks) for state in frames if state.complete_blocks is not None]
    return windows, symbols, cuts, stream


def rule_windows(case, stream, paths):
    """kept windows that the rules ask for, frame by frame, without the model's timing

    Each entry is the tag, the window's first position and the last position that belongs to the frame.
    Frames whose cef start comes before a start command are not followed.
    """
    in_cycle = [cycle + 1 for cycle in stream.cycles]
    starts = sorted(stream.cef)
    bits = case["frame_bits"]
    last_drop = max(stream.drops, default=-1)
    windows = []
    number = 0
    for index, cef in enumerate(starts):
        following = starts[index + 1] if index + 1 < len(starts) else len(stream.cycles)
        reference = cef + frame.CEF_PAIRS + frame.SYMBOL_PAIRS - 1
        numbered = reference < following and not any(in_cycle[cef] <= drop <= in_cycle[reference]
                                                      for drop in stream.drops)
        if not numbered:
            continue
        number = (number + 1) % 4
        if in_cycle[cef] <= last_drop:
            continue

        block_end, shift = frame_cases.path_shift(frame, cef, following, paths, in_cycle, len(stream.cycles))
        last_symbol = reference + frame.SYMBOL_PAIRS * bits
        for block in range(bits // frame.SYMBOLS_PER_BLOCK + 1):
            end = block_end + frame.BLOCK_PAIRS * block + shift
            if last_symbol >= following and end >= following:
                break
            first = end + 1 - frame.WINDOW_PAIRS
            windows.append(((number, block & 255, 1, shift), first, min(last_symbol, following - 1)))
    return windows


def parse(log):
    windows = []
    symbols = []
    cuts = []
    peak = None
    for line in log.read_text().splitlines():
        fields = line.split()
        if fields[0] == "chain":
            cycle, first, even, odd = fields[1:5]
            if first == "1":
                windows.append({"cycle": int(cycle), "tag": tuple(int(field) for field in fields[5:9]), "words": []})
            windows[-1]["words"].append(int(odd, 16) << 12 | int(even, 16))
        elif fields[0] == "symbol":
            symbols.append((int(fields[1]), int(fields[2]), fields[3] == "1", fields[4] == "1"))
        elif fields[0] == "cut":
            cuts.append((int(fields[2]), int(fields[3])))
        elif fields[0] == "queue_peak":
            peak = int(fields[1])
    return windows, symbols, cuts, peak


def model_tag(window):
    block = window.block & 255 if window.block >= 0 else 0
    return window.frame, block, int(window.keep), window.shift


def rule_failures(case, stream, seen_windows, cycles):
    """the kept windows in the rules' order, each with the frame's pairs where the reorder buffer keeps them"""
    failures = []
    wanted = rule_windows(case, stream, frame_cases.path_cycles(case, cycles))
    after = max(stream.drops, default=-1) + frame.TAKE_CYCLES
    kept = [window for window in seen_windows if window["tag"][2] == 1 and window["cycle"] > after]
    if [window["tag"] for window in kept] != [tag for tag, first, last in wanted]:
        failures.append(f"kept windows {[window['tag'] for window in kept]}, the rules ask for "
                        f"{[tag for tag, first, last in wanted]}")
        return failures
    for window, (tag, first, last) in zip(kept, wanted):
        offsets = range(frame.LEAD_PAIRS - tag[3], min(last - first, frame.LEAD_PAIRS + frame.BLOCK_PAIRS - 1 - tag[3]) + 1)
        if any(window["words"][offset] != pair_value(stream.pairs[first + offset]) for offset in offsets):
            failures.append(f"kept window {tag} at cycle {window['cycle']} lacks some of the frame's pairs")
    return failures


def check_case(path):
    case = json.loads(path.read_text())
    cycles = frame.pair_cycles(case["pair_count"], case["afe_period_ps"],
                               {int(k): v for k, v in case.get("gaps", {}).items()})
    cycles = [cycle + RESET_CYCLES + 4 for cycle in cycles]
    words = stimulus(case, cycles)
    name = path.stem
    stimulus_file = BUILD / f"{name}.hex"
    stimulus_file.write_text("".join(f"{word:09x}\n" for word in words))
    log = BUILD / f"{name}.log"
    subprocess.run([str(BUILD / "obj" / "tb"), f"+stimulus={stimulus_file}", f"+cycles={len(words)}",
                    f"+frame_bits={case['frame_bits']}", f"+log={log}"], check=True, stdout=subprocess.DEVNULL)
    windows, symbols, cuts, stream = expected(case, cycles, len(words))
    seen_windows, seen_symbols, seen_cuts, peak = parse(log)
    failures = []
    if len(seen_windows) != len(windows):
        failures.append(f"{len(seen_windows)} windows, expected {len(windows)}")
    late = 0
    for number, (window, seen) in enumerate(zip(windows, seen_windows)):
        tag = model_tag(window)
        if seen["tag"] != tag:
            failures.append(f"window {number} tag {seen['tag']}, expected {tag}")

        # a dummy window's contents mean nothing, and an early window holds whatever the buffer had
        if not window.dummy:
            contents = [None if position is None else pair_value(stream.pairs[position])
                        for position in frame.window_pairs(window, stream)]
            if any(wanted is not None and word != wanted for word, wanted in zip(seen["words"], contents)):
                failures.append(f"window {number} contents differ")
        late = max(late, seen["cycle"] - window.start_cycle)
        if not 0 <= seen["cycle"] - window.start_cycle <= START_SLACK:
            failures.append(f"window {number} starts at {seen['cycle']}, expected {window.start_cycle}")
    if len(seen_windows) > len(windows):
        seen = seen_windows[len(windows)]
        failures.append(f"window {len(windows)} tag {seen['tag']} at cycle {seen['cycle']}, not in the model")
    elif len(seen_windows) < len(windows):
        window = windows[len(seen_windows)]
        failures.append(f"window {len(seen_windows)} tag {model_tag(window)} at cycle {window.start_cycle}, not seen")
    if seen_symbols != symbols:
        failures.append(f"symbol events differ: {len(seen_symbols)} seen, {len(symbols)} expected")
        for seen, wanted in zip(seen_symbols, symbols):
            if seen != wanted:
                failures.append(f"first difference {seen} != {wanted}")
                break
    if seen_cuts != cuts:
        failures.append(f"cuts {seen_cuts}, expected {cuts}")
    failures += rule_failures(case, stream, seen_windows, cycles)
    dummies = sum(1 for window in windows if window.dummy)
    print(f"{name}: {len(seen_windows)} windows ({dummies} dummies), {len(seen_symbols)} symbols, cuts {seen_cuts}, "
          f"write queue peak {peak}, window start up to {late} cycles after the model")
    for failure in failures[:8]:
        print(f"  {failure}")
    return not failures


def main():
    BUILD.mkdir(parents=True, exist_ok=True)
    build()
    cases = sorted((ROOT / "tests" / "cases").glob("frame_buffer_*.json"))
    return frame_cases.tally(cases, check_case)


if __name__ == "__main__":
    sys.exit(main())
