#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from fft import FFT_WIDTH, check_against_numpy, error_bound, fft512_stream  # noqa: E402
from keep_window import check_line_edges, fft_arrival, fft_delay  # noqa: E402

BUILD = ROOT / "build" / "unit" / "fft"
CASES = ROOT / "tests" / "cases"
RTL = Path(os.environ.get("FDE_RTL", ROOT / "rtl"))
RTL_FILES = [
    "fde_clock_gate.sv",
    "fde_cmult.sv",
    "fde_sram_rf.sv",
    "fde_fft_butterfly.sv",
    "fde_fft_delay_ram.sv",
    "fde_fft_twiddle.sv",
    "fde_keep_window.sv",
    "fde_fft_lane.sv",
    "fde_fft.sv",
]


BINARIES = {}


def build(width):
    """one simulator build per word width; other widths use a copy of the package"""
    if width in BINARIES:
        return BINARIES[width]
    directory = BUILD / f"w{width}"
    directory.mkdir(parents=True, exist_ok=True)
    package = RTL / "fde_pkg.sv"
    if width != FFT_WIDTH:
        text = re.sub(r"parameter int FFT_WIDTH = \d+;", f"parameter int FFT_WIDTH = {width};",
                      package.read_text())
        package = directory / "fde_pkg.sv"
        package.write_text(text)
    sources = [str(package)] + [str(RTL / name) for name in RTL_FILES]
    sources += sorted(str(path) for path in (ROOT / "tb" / "models").glob("*.sv"))
    sources.append(str(Path(__file__).parent / "tb_fde_fft.sv"))
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-assign", "unique", "--x-initial", "unique",
               "-j", "4", "--top-module", "tb_fde_fft", "-Mdir", str(directory / "obj")]
    result = subprocess.run(command + sources, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        raise SystemExit(f"build for width {width} failed")
    BINARIES[width] = directory / "obj" / "Vtb_fde_fft"
    return BINARIES[width]


def window_chips(generator, signal):
    if signal == "tone":
        n = np.arange(512)
        bin_index = generator.integers(0, 512)
        phase = generator.uniform(0, 2 * np.pi)
        z = 30.9 * np.exp(1j * (2 * np.pi * bin_index * n / 512 + phase))
        return np.stack([np.round(z.real), np.round(z.imag)], axis=1).astype(int)
    return generator.integers(-32, 32, size=(512, 2))


def enable_pattern(case, generator, length):
    """enable per cycle until `length` enabled cycles have been given"""
    pattern = []
    enabled = 0
    period = case.get("period")
    cycle = 0
    while enabled < length:
        if period:
            high = cycle % period >= case["low"]
            pattern.append(high)
        elif generator.random() < case.get("hole_probability", 0.0):
            pattern.extend([False] * int(generator.integers(1, case.get("hole_length", 4) + 1)))
            high = True
            pattern.append(high)
        else:
            high = True
            pattern.append(high)
        enabled += high
        cycle += 1
    return pattern


def stimulus_lines(case, generator, keep_generator, words, reset):
    """{in_keep, rst, enable, in_first, in0, in1} per cycle, with random inputs in the holes"""
    lines = []
    stream = iter(words)
    for high in enable_pattern(case, generator, len(words)):
        if high and not reset:
            first, keep, even, odd = next(stream)
        else:
            first = bool(generator.integers(0, 2))
            keep = bool(keep_generator.integers(0, 2))
            even = int(generator.integers(0, 4096))
            odd = int(generator.integers(0, 4096))
        word = ((int(keep) << 27) | (int(reset) << 26) | (int(high) << 25) | (int(first) << 24)
                | (even << 12) | odd)
        lines.append(f"{word:07x}")
    return lines


def check_line_clocks(output, lines):
    """macro clock edges of the gated delay lines against the gate's rule"""
    edges = []
    for line in lines:
        word = int(line, 16)
        reset = bool(word >> 26 & 1)
        if reset or word >> 25 & 1:
            edges.append((reset, bool(word >> 27 & 1) and bool(word >> 24 & 1)))
    return check_line_edges(output, edges, (1, 2, 3), fft_arrival, fft_delay,
                            r"^line {stage} clock edges (\d+) (\d+) (\d+) (\d+)$",
                            "even read, even write, odd read, odd write", indent="  ")


def pack_chip(chip):
    i, q = (int(value) & 0x3F for value in chip)
    return (i << 6) | q


def run_case(path, width):
    case = json.loads(path.read_text())
    width = case.get("width", width)
    generator = np.random.default_rng(case["seed"])
    windows = case["windows"]
    lead_in = case.get("lead_in", 0)

    # keep flags come from a stream of their own, so that the data do not depend on them
    keep_generator = np.random.default_rng([case["seed"], 1])
    probability = case.get("keep_probability", 1.0)
    keeps = [bool(keep_generator.random() < probability) for _ in range(windows)]
    keeps += [case.get("keep_drain", True)] * 2

    # two more windows drain the last checked one
    words = []
    expected = []
    for window in range(windows + 2):
        chips = window_chips(generator, case.get("signal", "random"))
        for m in range(256):
            keep = keeps[window] if m == 0 else bool(keep_generator.integers(0, 2))
            words.append((m == 0, keep, pack_chip(chips[2 * m]), pack_chip(chips[2 * m + 1])))
        if window < windows:
            expected.extend((keeps[window], pair) for pair in fft512_stream(chips, width))
    junk = [(False, bool(keep_generator.integers(0, 2)), int(generator.integers(0, 4096)),
             int(generator.integers(0, 4096))) for _ in range(lead_in)]
    words = junk + words

    # windows cut by a reset in mid-stream, then the checked windows
    cut = [(m % 256 == 0, bool(keep_generator.random() < probability), int(generator.integers(0, 4096)),
            int(generator.integers(0, 4096))) for m in range(case.get("reset_after", 0))]
    lines = stimulus_lines(case, generator, keep_generator, cut, reset=False)
    if cut:
        lines += stimulus_lines(case, generator, keep_generator, [None] * 3, reset=True)
    lines += stimulus_lines(case, generator, keep_generator, words, reset=False)

    # check bit above each expected pair
    mask = (1 << width) - 1
    expected_lines = []
    for check, (low, high) in expected:
        value = int(check)
        for component in (*low, *high):
            value = (value << width) | (component & mask)
        expected_lines.append(f"{value:0{width + 1}x}")

    directory = BUILD / path.stem
    directory.mkdir(parents=True, exist_ok=True)
    (directory / "stimulus.hex").write_text("\n".join(lines) + "\n")
    (directory / "expected.hex").write_text("\n".join(expected_lines) + "\n")

    binary = build(width)
    result = subprocess.run([str(binary), f"+dir={directory}", f"+cycles={len(lines)}",
                             "+verilator+rand+reset+2", f"+verilator+seed+{case['seed']}",
                             f"+pairs={len(expected)}", f"+resets={int(bool(cut))}"],
                            capture_output=True, text=True)
    (directory / "sim.log").write_text(result.stdout + result.stderr)
    summary = re.findall(r"^(\d+) passed, (\d+) failed$", result.stdout, re.MULTILINE)
    if result.returncode != 0 or not summary:
        print(result.stdout + result.stderr)
        return 0, 1
    passed, failed = (int(value) for value in summary[-1])
    for line in result.stdout.splitlines():
        if not line.startswith("- ") and not re.match(r"(\d+ passed|compared |line \d clock edges)", line):
            print(f"  {line}")

    gate_passed, gate_failed = check_line_clocks(result.stdout, lines)
    passed += gate_passed
    failed += gate_failed

    # every kept window is compared in full
    kept = sum(keeps[:windows])
    compared = re.search(r"^compared (\d+) pairs in (\d+) windows$", result.stdout, re.MULTILINE)
    pairs, compared_windows = (int(value) for value in compared.groups()) if compared else (0, 0)
    if pairs != 256 * kept or compared_windows != kept:
        print(f"  {pairs} pairs in {compared_windows} windows compared, expected {256 * kept} in {kept}")
        failed += 1
    pattern = "".join(str(int(keep)) for keep in keeps)
    print(f"{path.stem} (width {width}): {kept} of {windows} windows kept, {compared_windows} compared"
          f" (keep {pattern[:windows]}, drain {pattern[windows:]}), {passed} passed, {failed} failed")
    return passed, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", help="case names under tests/cases (default fft_*)")
    arguments = parser.parse_args()
    if arguments.cases:
        paths = [CASES / f"{name}.json" for name in arguments.cases]
    else:
        paths = sorted(CASES.glob("fft_*.json"))
    width = FFT_WIDTH
    total_passed = 0
    total_failed = 0

    # model against numpy at the widths the tests cover
    for model_width in sorted({width, 9, 12}):
        try:
            error = check_against_numpy(model_width, windows=4)
            print(f"model (width {model_width}): largest error {error:.2f} LSB,"
                  f" bound {error_bound(model_width):.2f}")
            total_passed += 1
        except AssertionError as failure:
            print(f"model (width {model_width}): {failure}")
            total_failed += 1

    for path in paths:
        passed, failed = run_case(path, width)
        total_passed += passed
        total_failed += failed
    print(f"{total_passed} passed, {total_failed} failed")
    return 1 if total_failed else 0


if __name__ == "__main__":
    sys.exit(main())
