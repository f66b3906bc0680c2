#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from pathlib import Path

REMOVED_LAYERS = ("M8", "M9", "V7", "V8", "V9")
REMOVED_PATTERN = re.compile(r"\b(" + "|".join(REMOVED_LAYERS) + r")\b")
TOP_ROUTING_LAYER = "M7"

TECH_LEF = "lef/asap7_tech_1x_201209.lef"
TEXT_FILES = (TECH_LEF, "setRC.tcl", "openRoad/make_tracks.tcl")
RCX_RULES = "rcx_patterns.rules"
LAYER_MAP = "KLayout/asap7.lyt"


def find_names(path):
    faults = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = REMOVED_PATTERN.search(line)
        if match:
            faults.append("%s:%d: %s" % (path, number, line.strip()))
    return faults


def routing_layers(tech_lef):
    layers = []
    current = None
    for line in tech_lef.read_text().splitlines():
        start = re.match(r"^LAYER\s+(\S+)", line)
        if start:
            current = start.group(1)
        elif current and re.match(r"^\s+TYPE\s+ROUTING\s*;", line) and current not in layers:
            layers.append(current)
        elif re.match(r"^END\s+", line):
            current = None
    return layers


def check_rules(platform):
    faults = []
    layers = routing_layers(platform / TECH_LEF)
    text = (platform / RCX_RULES).read_text()
    count = int(re.search(r"^LayerCount\s+(\d+)", text, re.M).group(1))
    if count != len(layers):
        faults.append("%s: LayerCount %d, technology LEF has %d routing layers %s"
                      % (platform / RCX_RULES, count, len(layers), " ".join(layers)))
    for header in re.findall(r"^Metal\s+.*$", text, re.M):
        numbers = [int(value) for value in re.findall(r"\b\d+\b", header)]
        if max(numbers) > len(layers):
            faults.append("%s: %s names a layer above %s" % (platform / RCX_RULES, header, layers[-1]))
            break
    if TOP_ROUTING_LAYER not in layers or layers.index(TOP_ROUTING_LAYER) != 6:
        faults.append("%s: %s is not the seventh routing layer" % (platform / TECH_LEF, TOP_ROUTING_LAYER))
    return faults


def stack_layers(tech_lef):
    # every layer of the technology up to the top routing layer, in the LEF's order
    names = re.findall(r"^LAYER\s+(\S+)", tech_lef.read_text(), re.M)
    return names[:names.index(TOP_ROUTING_LAYER) + 1] if TOP_ROUTING_LAYER in names else names


def check_lef(path, allowed):
    faults = find_names(path)
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = re.match(r"^\s*LAYER\s+(\S+)\s*;", line)
        if match and match.group(1) not in allowed:
            faults.append("%s:%d: shape on %s, which is not in the stack up to %s" % (
                path, number, match.group(1), TOP_ROUTING_LAYER))
    return faults


def check_config(path):
    faults = find_names(path)
    text = path.read_text()
    setting = re.search(r"^export\s+MAX_ROUTING_LAYER\s*[:?]?=\s*(\S+)", text, re.M)
    if not setting or setting.group(1) != TOP_ROUTING_LAYER:
        faults.append("%s: MAX_ROUTING_LAYER is not %s" % (path, TOP_ROUTING_LAYER))
    return faults


def removed_gds_layers(platform):
    text = (platform / LAYER_MAP).read_text()
    numbers = set()
    for name, layer in re.findall(r"'(\w+)\s*:\s*(\d+)/\d+'", text):
        if name in REMOVED_LAYERS:
            numbers.add(int(layer))
    return numbers


def check_gds(path, numbers):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    faults = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in numbers:
            continue
        shapes = sum(cell.shapes(index).size() for cell in layout.each_cell())
        if shapes:
            faults.append("%s: %d shapes on layer %d/%d" % (path, shapes, info.layer, info.datatype))
    return faults


def check_def(path):
    opener = gzip.open if path.suffix == ".gz" else open
    faults = []
    with opener(path, "rt") as handle:
        for number, line in enumerate(handle, 1):
            if REMOVED_PATTERN.search(line):
                faults.append("%s:%d: %s" % (path, number, line.strip()[:120]))
                if len(faults) >= 20:
                    break
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("platform", type=Path)
    parser.add_argument("--config", type=Path, action="append", default=[])
    parser.add_argument("--def", dest="defs", type=Path, action="append", default=[])
    parser.add_argument("--gds", type=Path, action="append", default=[])
    parser.add_argument("--lef", type=Path, action="append", default=[])
    arguments = parser.parse_args()

    faults = []
    for name in TEXT_FILES:
        faults += find_names(arguments.platform / name)
    faults += check_rules(arguments.platform)
    for path in arguments.defs + arguments.gds + arguments.lef:
        if not path.exists():
            faults.append("%s: missing" % path)
    allowed = stack_layers(arguments.platform / TECH_LEF)
    for path in arguments.lef:
        if path.exists():
            faults += check_lef(path, allowed)
    for path in arguments.config:
        faults += check_config(path)
    for path in arguments.defs:
        if path.exists():
            faults += check_def(path)
    if arguments.gds:
        numbers = removed_gds_layers(arguments.platform)
        for path in arguments.gds:
            if path.exists():
                faults += check_gds(path, numbers)

    checked = len(TEXT_FILES) + 1 + len(arguments.config) + len(arguments.defs) + len(arguments.gds) + len(arguments.lef)
    for fault in faults:
        print(fault)
    if faults:
        print("layer check: FAIL, %d findings in %d files" % (len(faults), checked))
        sys.exit(1)
    print("layer check: PASS, %d files hold nothing above %s" % (checked, TOP_ROUTING_LAYER))


if __name__ == "__main__":
    main()
