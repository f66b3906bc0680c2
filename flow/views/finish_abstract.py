#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path

SUPPLY_PINS = ("VDD", "VSS")
SUPPLY_LAYER = "M7"


def tech_layers(path):
    layers = {}
    for name, kind in re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+(\S+)\s*;", path.read_text(), re.M):
        layers[name] = kind
    return layers


def blocks(lines, start, end):
    # index ranges of "PIN name" ... "END name" and of the OBS section inside the macro
    found = []
    index = start
    while index < end:
        pin = re.match(r"^\s*PIN\s+(\S+)", lines[index])
        if pin:
            close = next(number for number in range(index + 1, end)
                         if re.match(r"^\s*END\s+%s\s*$" % re.escape(pin.group(1)), lines[number]))
            found.append((pin.group(1), index, close))
            index = close + 1
            continue
        if re.match(r"^\s*OBS\b", lines[index]):
            close = next(number for number in range(index + 1, end) if re.match(r"^\s*END\s*$", lines[number]))
            found.append(("OBS", index, close))
            index = close + 1
            continue
        index += 1
    return found


def supply_pin(name, body):
    # the pin's own attributes, then one port with the shapes on the supply layer alone
    head = [line for line in body if not re.match(r"^\s*(PORT|END|LAYER|RECT|POLYGON|VIA)\b", line)]
    shapes = []
    layer = None
    for line in body:
        match = re.match(r"^\s*LAYER\s+(\S+)", line)
        if match:
            layer = match.group(1)
        elif re.match(r"^\s*(RECT|POLYGON)\b", line) and layer == SUPPLY_LAYER:
            shapes.append("        " + line.strip() + "\n")
    if not shapes:
        sys.exit("finish_abstract: %s has no shape on %s" % (name, SUPPLY_LAYER))
    return head + ["    PORT\n", "      LAYER %s ;\n" % SUPPLY_LAYER] + shapes + ["    END\n"], len(shapes)


def off_straps(pin, sources):
    # source points of the sign-off's [power] table that no strap of their rail covers
    boxes = [[float(value) for value in line.split()[1:5]] for line in pin if line.strip().startswith("RECT")]
    return [(layer, x, y) for layer, x, y in sources
            if layer != SUPPLY_LAYER or not any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes)]


def obstructions(body, keep):
    output = []
    layer_kept = False
    dropped = set()
    for line in body:
        match = re.match(r"^\s*LAYER\s+(\S+)", line)
        if match:
            layer_kept = match.group(1) in keep
            if not layer_kept:
                dropped.add(match.group(1))
                continue
        elif re.match(r"^\s*(RECT|POLYGON|VIA)\b", line) and not layer_kept:
            continue
        output.append(line)
    return output, dropped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--tech-lef", type=Path, required=True)
    parser.add_argument("--macro", default="pirita_fde")
    parser.add_argument("--sources", type=Path, help="sign-off configuration whose supply sources the straps must hold")
    arguments = parser.parse_args()
    sources = {}
    if arguments.sources:
        sources = tomllib.loads(arguments.sources.read_text())["power"]["sources"]

    layers = tech_layers(arguments.tech_lef)
    keep = {name for name, kind in layers.items() if kind in ("ROUTING", "CUT")}
    lines = arguments.abstract.read_text().splitlines(keepends=True)
    start = next(index for index, line in enumerate(lines) if re.match(r"^MACRO\s+%s\s*$" % arguments.macro, line))
    end = next(index for index in range(start, len(lines))
               if re.match(r"^END\s+%s\s*$" % arguments.macro, lines[index]))

    macro = []
    position = start
    counts = {}
    dropped = set()
    for name, first, last in blocks(lines, start, end):
        macro.extend(lines[position:first])
        body = lines[first:last + 1]
        if name in SUPPLY_PINS:
            inner, counts[name] = supply_pin(name, body[1:-1])
            missed = off_straps(inner, sources.get(name, []))
            if missed:
                sys.exit("finish_abstract: %d %s sources lie on no %s strap of the rail, such as %s" % (
                    len(missed), name, SUPPLY_LAYER, missed[0]))
            macro.extend([body[0]] + inner + [body[-1]])
        elif name == "OBS":
            inner, layers_dropped = obstructions(body[1:-1], keep)
            dropped |= layers_dropped
            macro.extend([body[0]] + inner + [body[-1]])
        else:
            macro.extend(body)
        position = last + 1
    macro.extend(lines[position:end + 1])
    missing = [name for name in SUPPLY_PINS if name not in counts or (arguments.sources and name not in sources)]
    if missing:
        sys.exit("finish_abstract: no pin %s in %s" % (", ".join(missing), arguments.abstract))

    # via definitions that the macro still places
    used = set(re.findall(r"^\s*VIA\s+\S+\s+\S+\s+(\S+)\s*;", "".join(macro), re.M))
    head = []
    index = 0
    while index < start:
        match = re.match(r"^VIA\s+(\S+)", lines[index])
        if match:
            close = next(number for number in range(index + 1, start)
                         if re.match(r"^END\s+%s\s*$" % re.escape(match.group(1)), lines[number]))
            if match.group(1) in used:
                head.extend(lines[index:close + 1] + ["\n"])
            index = close + 1
            while index < start and not lines[index].strip():
                index += 1
            continue
        head.append(lines[index])
        index += 1

    # the writer's own stamp gives way to the generator's name
    head = [line for line in head if not re.match(r"^#\s*generated-by:", line)]
    note = ("# generated by make views (flow/views/abstract.tcl, flow/views/finish_abstract.py) from the routed "
            "block, do not edit\n# supply pins cut to their %s straps, obstructions on routing and cut layers only\n"
            % SUPPLY_LAYER)
    arguments.output.write_text(note + "".join(head) + "".join(macro) + "".join(lines[end + 1:]))
    print("abstract: %s, %s on %s, obstructions dropped on %s" % (
        arguments.output, ", ".join("%s %d shapes" % (name, counts[name]) for name in SUPPLY_PINS),
        SUPPLY_LAYER, " ".join(sorted(dropped)) or "no layer"))
    if sources:
        print("abstract: every one of %s supply sources of %s lies on a strap of its rail" % (
            " and ".join("%d %s" % (len(sources[name]), name) for name in SUPPLY_PINS), arguments.sources))


if __name__ == "__main__":
    main()
