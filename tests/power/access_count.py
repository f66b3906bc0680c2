#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

parser = argparse.ArgumentParser(description="SRAM accesses and clock edges per core cycle on one bench run")
parser.add_argument("--root", type=Path, default=ROOT, help="source tree to simulate")
parser.add_argument("--build", type=Path, default=ROOT / "build" / "power" / "access")
parser.add_argument("--test", default="workload")
parser.add_argument("--out", type=Path, required=True)
args = parser.parse_args()

root = args.root.resolve()
files = [root / name for name in json.loads((root / "design.json").read_text())["files"]]
models = sorted((root / "tb" / "models").glob("*.sv"))
bench = [root / "tb" / "tb_axi_master.sv", root / "tb" / "tb_pirita_fde.sv"]
command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
           "--top-module", "tb_pirita_fde", "-Mdir", str(args.build / "obj"), "-o", "bench", f"-I{root / 'tb'}",
           f"-I{root / 'rtl'}"] + [str(p) for p in models + files + bench] + [str(Path(__file__).resolve().parent / "access_count.sv")]
args.build.mkdir(parents=True, exist_ok=True)
subprocess.run(command, check=True, stdout=subprocess.DEVNULL, cwd=root)
run = subprocess.run([str(args.build / "obj" / "bench"), f"+test={args.test}", "+period_ns=0.909"], cwd=root,
                     capture_output=True, text=True)
if run.returncode != 0 or "PASS" not in run.stdout:
    sys.stdout.write(run.stdout[-3000:] + run.stderr[-3000:])
    sys.exit(f"bench run {args.test} did not pass")

cycles = None
rows = []
for line in run.stdout.splitlines():
    fields = line.split()
    if fields[:1] == ["cycles"]:
        cycles = int(fields[1])
    elif fields[:1] == ["access"]:
        path = re.sub(r"^.*?\.dut\.", "", fields[1]).removesuffix(".u_access_count")
        rows.append([path, fields[2]] + [int(value) for value in fields[3:7]])
if cycles is None or len(rows) != 21:
    sys.exit(f"expected a cycle count and 21 SRAMs, found {cycles} and {len(rows)}")

with args.out.open("w") as table:
    table.write(f"# test={args.test}, {cycles} clk_core cycles\n")
    table.write("instance\tkind\tread_edges\twrite_edges\treads\twrites\tcycles\n")
    for row in sorted(rows):
        table.write("\t".join(str(value) for value in row + [cycles]) + "\n")
print(f"access: {len(rows)} SRAMs over {cycles} cycles of test={args.test} into {args.out}")
