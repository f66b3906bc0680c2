#!/usr/bin/env python3
import argparse
import json
import math
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import ifft  # noqa: E402
from keep_window import check_line_edges, ifft_arrival, ifft_delay  # noqa: E402

CASES = ROOT / "tests" / "cases"
BUILD = ROOT / "build" / "unit" / "ifft"
BENCH = Path(__file__).resolve().parent / "tb_fde_ifft.sv"
RTL = Path(os.environ.get("FDE_RTL", ROOT / "rtl"))
RTL_FILES = ["fde_cmult.sv", "fde_sram_rf.sv", "fde_clock_gate.sv", "fde_keep_window.sv"]


def window_bins(kind, width, rng, case):
    top = (1 << (width - 1)) - 1
    if kind in ("full", "half", "quarter"):
        limit = {"full": top, "half": top // 2, "quarter": top // 4}[kind]
        return [(rng.randint(-limit - 1, limit), rng.randint(-limit - 1, limit)) for _ in range(512)]
    if kind == "extreme":
        return [(rng.choice((-top - 1, top)), rng.choice((-top - 1, top))) for _ in range(512)]
    if kind in ("impulse", "small_impulse"):
        amplitude = top - 1 if kind == "impulse" else top // 16
        sample = rng.randrange(512)
        angles = [2 * math.pi * k * sample / 512 for k in range(512)]
        return [(round(amplitude * math.cos(a)), round(-amplitude * math.sin(a))) for a in angles]
    if kind == "tone":
        bins = [(0, 0)] * 512
        for k in rng.sample(range(512), 6):
            bins[k] = (rng.randint(-top, top), rng.randint(-top, top))
        return bins
    if kind in ("realistic", "echo", "hot"):
        generator = np.random.default_rng(rng.getrandbits(32))
        settings = case[kind]
        channel = None
        if kind == "echo":
            channel = ifft.echo_channel(generator, settings["delay"], settings["gain"])
        return ifft.realistic_bins(generator, width, settings["snr_db"], settings["taps"], settings["level"],
                                   channel)
    raise ValueError(kind)


def pack(sample, width):
    re_part, im_part = sample
    mask = (1 << width) - 1
    return ((re_part & mask) << width) | (im_part & mask)


# keep flags come from a stream of their own, so that the data do not depend on them
def keep_flags(case):
    rng = random.Random(f"keep {case['seed']}")
    probability = case.get("keep_probability", 1.0)
    flags = [rng.random() < probability for _ in case["windows"]]
    return flags + [case.get("keep_drain", True)] * 2, rng


def write_case(case, width, directory):
    rng = random.Random(case["seed"])
    keeps, keep_rng = keep_flags(case)
    top = (1 << (width - 1)) - 1
    digits = (4 * width + 2 + 3) // 4
    stimulus = []
    expected = []
    starts = []
    for _ in range(case["preroll_steps"]):
        garbage = (rng.getrandbits(2 * width), rng.getrandbits(2 * width))
        keep = keep_rng.getrandbits(1)
        stimulus.append((keep << (4 * width + 1)) | (garbage[1] << (2 * width)) | garbage[0])
    # two windows more than are checked push the last checked window out
    kinds = case["windows"] + ["half", "half"]
    for number, kind in enumerate(kinds):
        bins = window_bins(kind, width, rng, case)
        starts.append(len(stimulus))
        for position in range(256):
            k = ifft.bit_reverse(position, 8)
            first = 1 if position == 0 else 0
            keep = int(keeps[number]) if first else keep_rng.getrandbits(1)
            word = ((keep << (4 * width + 1)) | (first << (4 * width))
                    | (pack(bins[k + 256], width) << (2 * width)) | pack(bins[k], width))
            stimulus.append(word)
        if number < len(case["windows"]):
            samples, counts = ifft.transform(bins, width)
            if kind in ("realistic", "echo", "hot"):
                rms = math.sqrt(sum(r * r + i * i for r, i in bins) / 1024)
                rails = sum(1 for value in bins for part in value if part in (top, -top - 1))
                stages = ", ".join(f"{label}: {count}" for label, count in counts.items() if count)
                print(f"width {width} window {number} {kind}: input rms {rms:.0f}, {rails} at the rails, "
                      f"saturations {{{stages}}}")
            check = int(keeps[number]) << (4 * width)
            for m in range(256):
                expected.append(check | (pack(samples[2 * m + 1], width) << (2 * width))
                                | pack(samples[2 * m], width))

    enable = []
    enabled = 0
    cycle = 0
    while enabled < len(stimulus):
        hole = cycle % case["hole_period"] >= case["hole_period"] - case["hole_length"]
        hole = hole or rng.random() < case["random_hole_probability"]
        start = case["long_hole_cycle"]
        hole = hole or start <= cycle < start + case["long_hole_length"]
        enable.append(0 if hole else 1)
        enabled += 0 if hole else 1
        cycle += 1

    (directory / "stimulus.hex").write_text("".join(f"{word:0{digits}x}\n" for word in stimulus))
    (directory / "expected.hex").write_text("".join(f"{word:0{digits}x}\n" for word in expected))
    (directory / "enable.txt").write_text("".join(f"{bit}\n" for bit in enable))
    sizes = [len(stimulus), len(enable), len(case["windows"]), len(starts)] + starts
    (directory / "sizes.txt").write_text(" ".join(str(value) for value in sizes) + "\n")
    return stimulus, enable


def check_line_clocks(output, stimulus, enable, width):
    """macro clock edges of the gated delay lines against the gate's rule"""
    # the bench stops on the cycle that sets the last word, before its edge
    words = iter(stimulus[:-1])
    edges = []
    for bit in enable[:-1]:
        if bit:
            word = next(words)
            edges.append((False, bool(word >> (4 * width + 1) & 1) and bool(word >> (4 * width) & 1)))
    return check_line_edges(output, edges, (6, 7, 8), ifft_arrival, ifft_delay,
                            r"^LINE {stage} (\d+) (\d+) (\d+) (\d+)$",
                            "lane 0 read, lane 0 write, lane 1 read, lane 1 write")


def package_copy(width, directory):
    source = RTL / "fde_pkg.sv"
    if width == ifft.package_width():
        return source
    text = re.sub(r"(FFT_WIDTH\s*=\s*)\d+", rf"\g<1>{width}", source.read_text())
    target = directory / "fde_pkg.sv"
    target.write_text(text)
    return target


def build(width):
    directory = BUILD / f"width{width}"
    directory.mkdir(parents=True, exist_ok=True)
    sources = [package_copy(width, directory)]
    sources += sorted(RTL.glob("fde_ifft*.sv"))
    sources += [RTL / name for name in RTL_FILES]
    sources += sorted((ROOT / "tb" / "models").glob("*.sv"))
    sources += [BENCH]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "tb_fde_ifft", "-Mdir", str(directory / "obj"), "-j", "4",
               "-o", "tb_fde_ifft"] + [str(path) for path in sources]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return directory / "obj" / "tb_fde_ifft"


def run_case(path, case, width, binary):
    directory = BUILD / f"width{width}" / path.stem
    directory.mkdir(parents=True, exist_ok=True)
    stimulus, enable = write_case(case, width, directory)
    result = subprocess.run([str(binary), f"+dir={directory}"], capture_output=True, text=True)
    print("".join(line + "\n" for line in result.stdout.splitlines()
                  if not line.startswith(("RESULT", "COMPARED", "LINE", "- "))), end="")
    match = re.search(r"RESULT (\d+) (\d+)", result.stdout)
    if result.returncode != 0 or match is None:
        return 0, 1
    passed, failed = int(match.group(1)), int(match.group(2))
    gate_passed, gate_failed = check_line_clocks(result.stdout, stimulus, enable, width)
    passed += gate_passed
    failed += gate_failed

    # every kept window is compared in full
    keeps = keep_flags(case)[0]
    windows = len(case["windows"])
    kept = sum(keeps[:windows])
    compared = re.search(r"COMPARED (\d+) (\d+)", result.stdout)
    outputs, compared_windows = (int(value) for value in compared.groups()) if compared else (0, 0)
    if outputs != 256 * kept or compared_windows != kept:
        print(f"{outputs} outputs in {compared_windows} windows compared, expected {256 * kept} in {kept}")
        failed += 1
    pattern = "".join(str(int(keep)) for keep in keeps)
    print(f"{path.stem} (width {width}): {kept} of {windows} windows kept, {compared_windows} compared"
          f" (keep {pattern[:windows]}, drain {pattern[windows:]}), {passed} passed, {failed} failed")
    return passed, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=int, action="append",
                        help="word width to test (repeatable); by default the package's, 9 and 12")
    parser.add_argument("cases", nargs="*", help="case names under tests/cases (default ifft_*)")
    arguments = parser.parse_args()
    if arguments.cases:
        paths = [CASES / f"{name}.json" for name in arguments.cases]
    else:
        paths = sorted(CASES.glob("ifft_*.json"))
    widths = arguments.width or sorted({ifft.package_width(), 9, 12})

    passed = 0
    failed = 0
    for width in widths:
        begin = time.time()
        binary = build(width)
        for path in paths:
            case_passed, case_failed = run_case(path, json.loads(path.read_text()), width, binary)
            passed += case_passed
            failed += case_failed
        print(f"width {width}: {time.time() - begin:.1f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
