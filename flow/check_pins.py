#!/usr/bin/env python3
import argparse
import re
import sys
from fractions import Fraction
from pathlib import Path

HEADER = "pin,edge,layer,xmin,ymin,xmax,ymax"
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
SUPPLY_USES = ("POWER", "GROUND")

# pin shape rotations of the DEF orientations
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FW": lambda x, y: (y, x), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (-y, -x),
}


def unreadable(path, number, line):
    sys.exit("check_pins: %s:%d: cannot read: %s" % (path, number, line.strip()))


def read_text(path):
    try:
        return path.read_text()
    except OSError as error:
        sys.exit("check_pins: %s" % error)


def microns(path, number, line, values):
    if not all(NUMBER.match(value) for value in values):
        unreadable(path, number, line)
    return tuple(Fraction(value) for value in values)


def read_table(path):
    lines = read_text(path).splitlines()
    if len(lines) < 2 or not lines[0].startswith("#") or lines[1] != HEADER:
        sys.exit("check_pins: %s does not begin with a comment line and the header %s" % (path, HEADER))
    pins = {}
    for number, line in enumerate(lines[2:], 3):
        fields = line.split(",")
        if len(fields) != 7 or fields[0] in pins:
            unreadable(path, number, line)
        pins[fields[0]] = [(fields[2], microns(path, number, line, fields[3:]))]
    return pins


def read_lef(path, macro):
    pins = {}
    name = None
    inside = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif not inside:
            continue
        elif words[:2] == ["END", macro]:
            break
        elif name is None:
            if words[:1] == ["PIN"] and len(words) == 2:
                name, use, shapes, layer = words[1], "SIGNAL", [], None
        elif words == ["END", name]:
            if use not in SUPPLY_USES:
                pins[name] = shapes
            name = None
        elif words[:1] == ["USE"] and len(words) == 3:
            use = words[1]
        elif words[:1] == ["LAYER"] and len(words) == 3 and words[2] == ";":
            layer = words[1]
        elif words[:1] == ["RECT"] and len(words) == 6 and words[5] == ";" and layer:
            shapes.append((layer, microns(path, number, line, words[1:5])))
        elif words[:1] in (["DIRECTION"], ["SHAPE"]) or words in (["PORT"], ["END"]):
            continue
        else:
            unreadable(path, number, line)
    if not inside:
        sys.exit("check_pins: no macro %s in %s" % (macro, path))
    if name is not None or words[:2] != ["END", macro]:
        sys.exit("check_pins: macro %s in %s has no end" % (macro, path))
    return pins


def read_def(path):
    units = None
    tokens = []
    section = False
    try:
        with open(path) as file:
            for number, line in enumerate(file, 1):
                if not section:
                    match = re.match(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
                    if match:
                        units = int(match.group(1))
                    section = re.match(r"^\s*PINS\s+\d+\s*;", line) is not None
                elif re.match(r"^\s*END\s+PINS\b", line):
                    break
                else:
                    tokens.extend((token, number, line) for token in line.split())
            else:
                sys.exit("check_pins: %s has no complete PINS section" % path)
    except OSError as error:
        sys.exit("check_pins: %s" % error)
    if not units:
        sys.exit("check_pins: %s gives no distance units before its pins" % path)

    statements = [[]]
    for token in tokens:
        if token[0] != ";":
            statements[-1].append(token)
        elif statements[-1]:
            statements.append([])
        else:
            unreadable(path, token[1], token[2])
    if statements[-1]:
        unreadable(path, statements[-1][0][1], statements[-1][0][2])
    pins = {}
    for statement in statements[:-1]:
        name, shapes, supply = read_def_pin(path, statement, units)
        if not supply:
            pins[name] = shapes
    return pins


def read_def_pin(path, statement, units):
    def fail(token):
        unreadable(path, token[1], token[2])

    def number(token):
        if not re.match(r"^-?\d+$", token[0]):
            fail(token)
        return int(token[0])

    if len(statement) < 2 or statement[0][0] != "-":
        fail(statement[0])
    options = []
    for token in statement[2:]:
        if token[0] == "+":
            options.append([])
        elif options:
            options[-1].append(token)
        else:
            fail(token)

    ports = [{"layers": [], "place": None}]
    supply = False
    for option in options:
        if not option:
            fail(statement[0])
        words = [token[0] for token in option]
        if words == ["PORT"]:
            if ports[-1]["layers"] or ports[-1]["place"]:
                ports.append({"layers": [], "place": None})
        elif words[0] in ("NET", "DIRECTION") and len(words) == 2:
            continue
        elif words == ["SPECIAL"]:
            supply = True
        elif words[0] == "USE" and len(words) == 2:
            supply = supply or words[1] in SUPPLY_USES
        elif words[0] == "LAYER" and len(words) == 10 and words[2::4] == ["(", "("] and words[5::4] == [")", ")"]:
            ports[-1]["layers"].append((words[1], [number(token) for token in option[3:5] + option[7:9]]))
        elif words[0] in ("PLACED", "FIXED", "COVER") and len(words) == 6 and words[1] == "(" and words[4] == ")" \
                and words[5] in ORIENTATIONS:
            ports[-1]["place"] = (number(option[2]), number(option[3]), words[5])
        else:
            fail(option[0])

    shapes = []
    for port in ports:
        for layer, (x0, y0, x1, y1) in port["layers"]:
            if port["place"] is None:
                shapes.append((layer, None))
                continue
            x, y, orientation = port["place"]
            corners = [ORIENTATIONS[orientation](*corner) for corner in ((x0, y0), (x1, y1))]
            box = (min(c[0] for c in corners) + x, min(c[1] for c in corners) + y,
                   max(c[0] for c in corners) + x, max(c[1] for c in corners) + y)
            shapes.append((layer, tuple(Fraction(value, units) for value in box)))
    return statement[1][0], shapes, supply


def describe(shapes):
    return "; ".join("%s %s" % (layer, "unplaced" if box is None else " ".join("%.3f" % float(value) for value in box))
                     for layer, box in shapes) or "no shape"


def compare(table, built, path):
    moved = [name for name in table if name in built and built[name] != table[name]]
    missing = [name for name in table if name not in built]
    extra = [name for name in built if name not in table]
    for name in moved:
        print("moved    %s: table %s, built %s" % (name, describe(table[name]), describe(built[name])))
    for name in missing:
        print("missing  %s: table %s, not in the layout" % (name, describe(table[name])))
    for name in extra:
        print("extra    %s: built %s, not in the table" % (name, describe(built[name])))
    placed = len(table) - len(moved) - len(missing)
    faults = len(moved) + len(missing) + len(extra)
    print("pins: %d of %d at their table places%s in %s" % (
        placed, len(table), ", %d moved, %d missing, %d extra" % (len(moved), len(missing), len(extra))
        if faults else "", path))
    return faults == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", type=Path)
    parser.add_argument("--lef", type=Path, action="append", default=[])
    parser.add_argument("--def", dest="defs", type=Path, action="append", default=[])
    parser.add_argument("--macro", default="pirita_fde")
    arguments = parser.parse_args()
    if not arguments.lef and not arguments.defs:
        parser.error("give at least one --lef or --def")

    table = read_table(arguments.table)
    passed = True
    for path in arguments.lef:
        passed = compare(table, read_lef(path, arguments.macro), path) and passed
    for path in arguments.defs:
        passed = compare(table, read_def(path), path) and passed
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
