#!/usr/bin/env python3
import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import frame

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
    cef = {pair for pair in case["cef_pairs"]}
    for pair, cycle in enumerate(cycles):
        words[cycle] |= (1 << 24) | pair_value(pair) | ((1 << 23) if pair in cef else 0)
    return words


def expected(case, cycles):
    stream = frame.accepted_stream(cycles, case["cef_pairs"], case.get("start_cycles", []),
                                   case.get("disabled_cycles", []))
    frames, windows = frame.frame_grid(stream, case["frame_bits"])
    frame.schedule(frames, windows, stream, frame.chain_latency())
    symbols = []
    for state in frames:
        for symbol in state.symbols:
            symbols.append((stream.cycles[symbol.last_pair] + 2, state.number, symbol.index == 0,
                            symbol.index == state.frame_bits))
    cuts = [(state.number, state.complete_blocks) for state in frames if state.complete_blocks is not None]
    return windows, symbols, cuts, stream


def parse(log):
    windows = []
    symbols = []
    cuts = []
    peak = None
    for line in log.read_text().splitlines():
        fields = line.split()
        if fields[0] == "chain":
            cycle, first, even, odd, tag_frame, tag_block, keep = fields[1:]
            if first == "1":
                windows.append({"cycle": int(cycle), "tag": (int(tag_frame), int(tag_block), int(keep)), "words": []})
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
    return window.frame, block, int(window.keep)


def check_case(path):
    case = json.loads(path.read_text())
    cycles = frame.pair_cycles(case["pair_count"], case["afe_period_ps"],
                               {int(k): v for k, v in case.get("gaps", {}).items()})
    cycles = [cycle + RESET_CYCLES + 4 for cycle in cycles]
    words = stimulus(case, cycles)
    name = path.stem
    stimulus_file = BUILD / f"{name}.hex"
    stimulus_file.write_text("".join(f"{word:07x}\n" for word in words))
    log = BUILD / f"{name}.log"
    subprocess.run([str(BUILD / "obj" / "tb"), f"+stimulus={stimulus_file}", f"+cycles={len(words)}",
                    f"+frame_bits={case['frame_bits']}", f"+log={log}"], check=True, stdout=subprocess.DEVNULL)
    windows, symbols, cuts, stream = expected(case, cycles)
    seen_windows, seen_symbols, seen_cuts, peak = parse(log)
    failures = []
    if len(seen_windows) != len(windows):
        failures.append(f"{len(seen_windows)} windows, expected {len(windows)}")
    late = 0
    for number, (window, seen) in enumerate(zip(windows, seen_windows)):
        tag = model_tag(window)
        if seen["tag"] != tag:
            failures.append(f"window {number} tag {seen['tag']}, expected {tag}")
        contents = [pair_value(stream.pairs[position]) for position in range(window.end_pair - 256, window.end_pair)]
        if seen["words"] != contents:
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
    print(f"{name}: {len(seen_windows)} windows, {len(seen_symbols)} symbols, cuts {seen_cuts}, "
          f"write queue peak {peak}, window start up to {late} cycles after the model")
    for failure in failures[:8]:
        print(f"  {failure}")
    return not failures


def main():
    BUILD.mkdir(parents=True, exist_ok=True)
    build()
    cases = sorted((ROOT / "tests" / "cases").glob("frame_buffer_*.json"))
    results = [check_case(path) for path in cases]
    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
