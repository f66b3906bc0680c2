#!/usr/bin/env python3
import argparse
import csv
import gzip
import re
import sys
from collections import defaultdict
from pathlib import Path

parser = argparse.ArgumentParser(description="workload power by unit and kind, and each SRAM's accesses")
parser.add_argument("--power", type=Path, required=True, help="sign-off power table (power/instances.tsv)")
parser.add_argument("--netlist", type=Path, required=True, help="routed netlist that the table was made from")
parser.add_argument("--access", type=Path, required=True, help="SRAM access counts (tests/power/access_count.py)")
parser.add_argument("--liberty", type=Path, required=True, help="folder of the macros' Liberty files")
parser.add_argument("--frequency", type=float, default=1.1e9)
parser.add_argument("--title", default="")
parser.add_argument("--source", default="", help="the run and commit that the inputs come from")
args = parser.parse_args()

UNITS = {
    "u_afe_fifo": "crossing FIFO", "u_block_buffer": "block buffer", "u_golay": "correlator",
    "u_coef": "coefficient unit", "u_fft": "FFT", "u_eq_mult": "equalizer multiply", "u_ifft": "IFFT",
    "u_reorder": "reorder buffer", "u_despread": "despreader", "u_axi_regs": "AXI registers",
    "u_core_reset": "resets", "u_axi_reset": "resets",
}
KINDS = ["SRAM clock pins", "SRAM other", "registers", "clock tree", "logic"]
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_NAME = re.compile(r"^(clkbuf_|clkload|sram_clock_|clk_axi_delay)")


def fail(message):
    sys.exit(f"power table: {message}")


def unit_of(name):
    head = name.split(".", 1)[0]
    return UNITS.get(head)


# sign-off power per instance
power = {}
with args.power.open() as table:
    rows = csv.DictReader(table, delimiter="\t")
    for row in rows:
        try:
            power[row["instance"]] = (row["cell"], float(row["total_w"]))
        except (KeyError, ValueError):
            fail(f"unreadable row {row}")
if not power:
    fail(f"no rows in {args.power}")

# connectivity of the routed netlist
opener = gzip.open if args.netlist.suffix == ".gz" else open
with opener(args.netlist, "rt") as netlist:
    text = netlist.read()
body = text[text.index(");", text.index("module ")) + 2:]
drivers = {}
loads = defaultdict(list)
outputs = defaultdict(list)
cell_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
instances = 0
for cell, name, pins in cell_pattern.findall(body):
    if cell in ("wire", "input", "output", "assign", "module"):
        continue
    instance = name.lstrip("\\").strip()
    instances += 1
    for pin, net in pin_pattern.findall(pins):
        net = net.strip()
        if pin in OUTPUT_PINS:
            drivers[net] = instance
            outputs[instance].append(net)
        else:
            loads[net].append(instance)
if instances < len(power) // 4:
    fail(f"read only {instances} instances from {args.netlist}")

# cells outside the units follow their loads to the unit that takes most of them
owner_cache = {}


def owner(instance):
    if instance in owner_cache:
        return owner_cache[instance]
    unit = unit_of(instance)
    if unit:
        owner_cache[instance] = unit
        return unit
    counts = defaultdict(int)
    seen = {instance}
    frontier = [instance]
    for _ in range(12):
        following = []
        for current in frontier:
            for net in outputs.get(current, []):
                for load in loads.get(net, []):
                    if load in seen:
                        continue
                    seen.add(load)
                    load_unit = unit_of(load)
                    if load_unit:
                        counts[load_unit] += 1
                    else:
                        following.append(load)
        if counts:
            break
        frontier = following
    if not counts:
        result = "outside the units"
    else:
        best = max(counts, key=counts.get)
        result = best if counts[best] >= 0.6 * sum(counts.values()) else "shared clock and buffers"
    owner_cache[instance] = result
    return result


# macro clock pin energy from Liberty, in joules per rising plus falling edge
energy = {}
for path in sorted(args.liberty.glob("fake*.lib")):
    text = path.read_text()
    match = re.search(r"cell\s*\(\s*\"?(\w+)", text)
    if not match:
        continue
    cell = match.group(1)
    pins = re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n    \}", text, re.S)
    for pin, block in pins:
        if re.search(r"clock\s*:\s*true", block):
            values = re.findall(r"(rise_power|fall_power).*?values\s*\(\s*\"([^\"]+)\"", block, re.S)
            if len(values) != 2:
                fail(f"clock pin {cell}/{pin} has no rise and fall energy")
            joules = sum(float(v.split(",")[0]) for _, v in values) * 1e-12
            energy[(cell, pin)] = joules

# accesses per cycle
access = {}
cycles = None
with args.access.open() as table:
    header = table.readline()
    match = re.search(r"(\d+) clk_core cycles", header)
    if not match:
        fail(f"no cycle count in {args.access}")
    cycles = int(match.group(1))
    for row in csv.DictReader(table, delimiter="\t"):
        access[row["instance"]] = row

# totals by unit and kind
totals = defaultdict(lambda: defaultdict(float))
srams = []
for instance, (cell, watts) in power.items():
    unit = owner(instance)
    if cell.startswith("fake"):
        if instance not in access:
            fail(f"no access count for {instance}")
        row = access[instance]
        pins = ["clk"] if row["kind"] == "sp" else ["rclk", "wclk"]
        edges = [int(row["read_edges"])] if row["kind"] == "sp" else [int(row["read_edges"]), int(row["write_edges"])]
        clock_w = 0.0
        for pin, count in zip(pins, edges):
            if (cell, pin) not in energy:
                fail(f"no clock energy for {cell}/{pin}")
            clock_w += count / cycles * args.frequency * energy[(cell, pin)]
        clock_w = min(clock_w, watts)
        totals[unit]["SRAM clock pins"] += clock_w
        totals[unit]["SRAM other"] += watts - clock_w
        srams.append((instance, cell, row, clock_w, watts))
    elif REGISTER.match(cell):
        totals[unit]["registers"] += watts
    elif cell.startswith("ICG") or CLOCK_NAME.match(instance):
        totals[unit]["clock tree"] += watts
    else:
        totals[unit]["logic"] += watts
if len(srams) != 21:
    fail(f"found {len(srams)} SRAMs in the power table, expected 21")


def mw(value):
    return f"{value * 1e3:.2f}"


print(f".. generated by flow/power_table.py (make power-table) from the sign-off's power table, the routed netlist")
print(f"   and the SRAM access counts{' of ' + args.source if args.source else ''}")
print()
if args.title:
    print(args.title)
    print("^" * len(args.title))
    print()
order = sorted(totals, key=lambda unit: -sum(totals[unit].values()))
print(".. list-table:: Workload power by unit and kind (mW)")
print("   :header-rows: 1")
print()
print("   * - unit")
for kind in KINDS:
    print(f"     - {kind}")
print("     - total")
grand = defaultdict(float)
for unit in order:
    print(f"   * - {unit}")
    for kind in KINDS:
        print(f"     - {mw(totals[unit][kind])}")
        grand[kind] += totals[unit][kind]
    print(f"     - {mw(sum(totals[unit].values()))}")
print("   * - total")
for kind in KINDS:
    print(f"     - {mw(grand[kind])}")
print(f"     - {mw(sum(grand.values()))}")
print()
print(f".. list-table:: SRAM accesses and clock edges per core cycle ({cycles} cycles of the workload)")
print("   :header-rows: 1")
print()
print("   * - SRAM")
print("     - reads")
print("     - writes")
print("     - clock edges (read, write)")
print("     - clock pins (mW)")
print("     - total (mW)")
for instance, cell, row, clock_w, watts in sorted(srams):
    short = re.sub(r"\.g_\d+x\d+\.u_macro$", "", instance)
    edges = f"{int(row['read_edges']) / cycles:.3f}"
    if row["kind"] == "rf":
        edges += f", {int(row['write_edges']) / cycles:.3f}"
    print(f"   * - ``{short}`` ({cell})")
    print(f"     - {int(row['reads']) / cycles:.3f}")
    print(f"     - {int(row['writes']) / cycles:.3f}")
    print(f"     - {edges}")
    print(f"     - {mw(clock_w)}")
    print(f"     - {mw(watts)}")
