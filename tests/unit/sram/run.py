#!/usr/bin/env python3
import json
import os
import random
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
BUILD = ROOT / "build" / "unit" / "sram"
RTL = Path(os.environ.get("FDE_RTL", ROOT / "rtl"))
BENCH = Path(__file__).resolve().parent / "tb_sram.sv"
INSTANCES = [
    ("sp32", 256, 32, "sp"),
    ("sp64", 256, 64, "sp"),
    ("rf128x64", 128, 64, "rf"),
    ("rf64x64", 64, 64, "rf"),
    ("rf32x46", 32, 46, "rf"),
    ("rf128x64_shared", 128, 64, "shared"),
    ("rf64x64_shared", 64, 64, "shared"),
    ("rf32x46_shared", 32, 46, "shared"),
]
TAIL_CYCLES = 4
MIN_READS = 100


def build():
    sources = [RTL / name for name in ("fde_clock_gate.sv", "fde_sram_sp.sv", "fde_sram_rf.sv")]
    sources += sorted((ROOT / "tb" / "models").glob("*.sv"))
    sources.append(BENCH)
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "tb_sram", "-Mdir", str(BUILD / "obj"), "-o", "tb_sram"] + [str(s) for s in sources]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        return None
    return BUILD / "obj" / "tb_sram"


def test_enable_pattern(generator, case, count):
    pattern = [0] * count
    cycle = 0
    while cycle < count:
        if generator.random() < case["stretch_probability"]:
            length = generator.randint(1, case["stretch_max"])
            pattern[cycle:cycle + length] = [1] * min(length, count - cycle)
            cycle += length
        cycle += 1
    return pattern


def traffic(generator, case, depth, width, kind, count):
    # idle cycles carry random addresses and data with both enables low
    def idle():
        return (0, 0, generator.randrange(depth), generator.randrange(depth), generator.getrandbits(width))

    two_port = kind != "sp"
    accesses = []
    written = []
    while len(accesses) < count:
        if generator.random() < case["idle_probability"]:
            accesses += [idle() for _ in range(generator.randint(1, case["idle_max"]))]
        write_base = generator.randrange(depth)
        for step in range(generator.randint(1, case["burst_max"])):
            if kind == "shared":
                read = write = True
            elif two_port:
                read = generator.random() < case["read_probability"]
                write = generator.random() < case["write_probability"]
                if not (read or write):
                    read, write = (True, False) if generator.random() < 0.5 else (False, True)
            else:
                write = generator.random() < case["write_probability"]
                read = not write
            write_addr = (write_base + step) % depth
            if two_port and write and generator.random() < case["same_address_probability"]:
                read_addr = write_addr
            elif written and generator.random() < case["reread_probability"]:
                read_addr = generator.choice(written[-8:])
            else:
                read_addr = generator.randrange(depth)
            if not two_port and write:
                read_addr = write_addr
            if write:
                written.append(write_addr)
            accesses.append((int(read), int(write), read_addr, write_addr, generator.getrandbits(width)))
    accesses = accesses[:count]
    accesses += [idle() for _ in range(TAIL_CYCLES)]
    return accesses


def pack(access):
    read, write, read_addr, write_addr, data = access
    return (read << 81) | (write << 80) | (read_addr << 72) | (write_addr << 64) | data


def parse(output):
    results = {}
    mismatches = []
    for line in output.splitlines():
        fields = line.split()
        if fields[:1] == ["result"]:
            results[fields[1]] = {fields[k]: int(fields[k + 1]) for k in range(2, len(fields) - 1, 2)}
        elif fields[:1] == ["mismatch"]:
            mismatches.append(line)
    return results, mismatches


def check_case(path, binary):
    case = json.loads(path.read_text())
    folder = BUILD / path.stem
    folder.mkdir(parents=True, exist_ok=True)
    generator = random.Random(case["seed"])
    count = case["cycles"]
    enable = test_enable_pattern(generator, case, count) + [0] * TAIL_CYCLES
    (folder / "test_enable.hex").write_text("".join(f"{bit}\n" for bit in enable))
    for name, depth, width, kind in INSTANCES:
        accesses = traffic(generator, case, depth, width, kind, count)
        (folder / f"{name}.hex").write_text("".join(f"{pack(access):021x}\n" for access in accesses))

    try:
        result = subprocess.run([str(binary), f"+stimulus={folder}", f"+cycles={len(enable)}"],
                                capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        print(f"{path.stem}: simulation timed out")
        return 0, len(INSTANCES)
    (folder / "sim.log").write_text(result.stdout + result.stderr)
    results, mismatches = parse(result.stdout)
    for line in mismatches:
        print(f"{path.stem}: {line}")
    if result.returncode != 0:
        print(f"{path.stem}: simulation exited with {result.returncode}")
        print((result.stdout + result.stderr).strip()[-2000:])

    passed = failed = 0
    for name, depth, width, kind in INSTANCES:
        counts = results.get(name)
        problems = []
        if counts is None:
            problems.append("no result")
        else:
            if counts["mismatches"]:
                problems.append(f"{counts['mismatches']} mismatches")
            if counts["reads"] < MIN_READS:
                problems.append(f"only {counts['reads']} reads compared")
            if counts["holds"] == 0:
                problems.append("no held output compared")
            if kind != "sp" and case["same_address_probability"] > 0 and counts["same"] == 0:
                problems.append("no same-address read and write compared")
            for port in ("read", "write"):
                if counts[f"{port}_edges"] != counts[f"expected_{port}_edges"]:
                    problems.append(f"{counts[f'{port}_edges']} {port} clock edges, "
                                    f"expected {counts[f'expected_{port}_edges']}")
        if counts is None:
            summary = "nothing compared"
        else:
            summary = f"{counts['reads']} reads"
            if kind != "sp":
                summary += f" ({counts['same']} beside a write to the same address)"
            summary += (f", {counts['holds']} holds, {counts['read_edges']} read and {counts['write_edges']} "
                        "write clock edges")
        ok = result.returncode == 0 and not problems
        print(f"{path.stem} {name}: {summary}, {sum(enable)} test_enable cycles, "
              f"{'pass' if ok else 'FAIL ' + ', '.join(problems or ['simulation error'])}")
        passed += ok
        failed += not ok
    return passed, failed


def main():
    begin = time.time()
    BUILD.mkdir(parents=True, exist_ok=True)
    binary = build()
    if binary is None:
        print("0 passed, 1 failed")
        return 1
    cases = sorted((ROOT / "tests" / "cases").glob("sram_*.json"))
    passed = failed = 0
    for path in cases:
        case_passed, case_failed = check_case(path, binary)
        passed += case_passed
        failed += case_failed
    if not cases:
        failed = 1
    print(f"rtl {RTL}, {time.time() - begin:.1f} s")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
