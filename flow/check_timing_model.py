#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)
SECTION = re.compile(r"^arc (\S+) (max|min)$")
HEADER = re.compile(r"^\s*Cap\s+Slew\s+Delay\s+Time\s+Description\s*$")
CLOCK_EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")


# liberty

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    stream = []
    for match in TOKEN.finditer(path.read_text()):
        token = match.group(0)
        if token[0].isspace() or token.startswith("/*") or token == "\\\n":
            continue
        stream.append(token[1:-1] if token.startswith('"') else token)
    position = 0

    def statement(parent):
        nonlocal position
        name = stream[position]
        position += 1
        if stream[position] == ":":
            parent.attributes[name] = stream[position + 1]
            position += 2
            if stream[position] == ";":
                position += 1
            return
        if stream[position] != "(":
            raise ValueError("%s: unexpected '%s' after %s" % (path, stream[position], name))
        position += 1
        arguments = []
        while stream[position] != ")":
            if stream[position] != ",":
                arguments.append(stream[position])
            position += 1
        position += 1
        if stream[position] == "{":
            position += 1
            group = Group(name, arguments)
            while stream[position] != "}":
                statement(group)
            position += 1
            parent.groups.append(group)
        else:
            if stream[position] == ";":
                position += 1
            parent.attributes.setdefault(name, []).append(arguments)

    root = Group("file", [])
    while position < len(stream):
        statement(root)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError("%s: %d libraries" % (path, len(libraries)))
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.split(",")]


def interpolate(points, values, x):
    # linear, and extrapolated past either end as the timer does
    if len(points) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(points, x) - 1, 0), len(points) - 2)
    share = (x - points[index]) / (points[index + 1] - points[index])
    return values[index] + share * (values[index + 1] - values[index])


class Model:
    def __init__(self, path):
        self.library = read_liberty(path)
        self.templates = {template.arguments[0]: template for template in self.library.find("lu_table_template")}
        cells = self.library.find("cell")
        if len(cells) != 1:
            raise ValueError("%s: %d cells" % (path, len(cells)))
        self.pins = {}
        for pin in cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]:
            self.pins[pin.arguments[0]] = pin

    # The model gives a clock-to-output arc as two groups, late and early; the early one carries an sdf_cond.
    def arc(self, port, clock, kind, early=False):
        if port not in self.pins:
            raise ValueError("the model has no pin %s" % port)
        found = [group for group in self.pins[port].find("timing")
                 if group.attributes.get("related_pin") == clock and group.attributes.get("timing_type") == kind]
        if kind in ("rising_edge", "falling_edge"):
            found = [group for group in found if ("sdf_cond" in group.attributes) == early]
        if len(found) != 1:
            raise ValueError("the model has %d %s arcs of %s on %s" % (len(found), kind, port, clock))
        return found[0]

    def value(self, group, table, variables):
        tables = group.find(table)
        if len(tables) != 1:
            raise ValueError("arc has no %s table" % table)
        table = tables[0]
        rows = [numbers(row) for row in table.attributes["values"][0]]
        if table.arguments[0] == "scalar":
            return rows[0][0]
        template = self.templates[table.arguments[0]]
        axes = []
        for number in (1, 2):
            name = template.attributes.get("variable_%d" % number)
            if name is None:
                continue
            if name not in variables:
                raise ValueError("no value for the table variable %s" % name)
            index = table.attributes.get("index_%d" % number, template.attributes.get("index_%d" % number))
            axes.append((numbers(index[0][0]), variables[name]))
        if len(axes) == 1:
            return interpolate(axes[0][0], rows[0], axes[0][1])
        column = [interpolate(axes[1][0], row, axes[1][1]) for row in rows]
        return interpolate(axes[0][0], column, axes[0][1])


# report

# A row holds up to four numbers, right-aligned under Cap, Slew, Delay and Time. Only driver outputs and ports have
# a Cap, only pins a Slew, so the count of numbers tells which are present.
FIELDS = {4: ("cap", "slew", "delay", "time"), 3: ("slew", "delay", "time"), 2: ("delay", "time"), 1: ("time",)}
NUMBER = re.compile(r"^-?\d+\.\d+$")


def rows(lines):
    for line in lines:
        if not line.strip() or line.startswith("---"):
            continue
        words = line.split()
        count = 0
        while count < len(words) and NUMBER.match(words[count]):
            count += 1
        if count not in FIELDS:
            raise ValueError("unread path line: %s" % line.strip())
        row = {"cap": None, "slew": None, "delay": None}
        row.update(zip(FIELDS[count], (float(word) for word in words[:count])))
        rest = words[count:]
        row["mark"] = rest.pop(0) if rest and rest[0] in ("^", "v") else ""
        row["what"] = " ".join(rest)
        yield row


def read_report(path):
    sections = {}
    current = None
    for line in path.read_text().splitlines():
        match = SECTION.match(line)
        if match:
            current = (match.group(1), match.group(2))
            sections[current] = []
        elif current:
            sections[current].append(line)
    return sections


def measure(port, side, lines):
    header = next((index for index, line in enumerate(lines) if HEADER.match(line)), None)
    if header is None:
        raise ValueError("no path")
    body = []
    for line in lines[header + 1:]:
        if "slack (" in line:
            break
        body.append(line)
    path = list(rows(body))

    arrival = next(index for index, row in enumerate(path) if row["what"] == "data arrival time")
    required = next(index for index, row in enumerate(path) if row["what"] == "data required time")
    launch, capture = path[:arrival + 1], path[arrival + 1:required + 1]

    def find(part, what):
        return next(row for row in part if row["what"] == what)

    def edge(part):
        row = next(row for row in part if CLOCK_EDGE.match(row["what"]))
        clock, direction = CLOCK_EDGE.match(row["what"]).groups()
        return clock, direction, row["time"]

    # input: setup or hold against the capturing clock at the pin, without uncertainty
    if any(row["what"] == "%s (in)" % port for row in launch):
        clock, direction, edge_time = edge(capture)
        port_row = find(launch, "%s (in)" % port)
        data = path[arrival]["time"] - port_row["time"]
        offset = path[required]["time"] - edge_time - find(capture, "clock uncertainty")["delay"]
        kind = "%s_%s" % ("setup" if side == "max" else "hold", "rising" if direction == "rise" else "falling")
        table = "rise_constraint" if port_row["mark"] == "^" else "fall_constraint"
        variables = {"related_pin_transition": find(capture, "%s (in)" % clock)["slew"],
                     "constrained_pin_transition": port_row["slew"]}
        return clock, kind, table, variables, data - offset if side == "max" else offset - data, False

    # output: clock pin to output, loaded as the port's net is
    clock, direction, edge_time = edge(launch)
    port_index = next((index for index, row in enumerate(launch) if row["what"] == "%s (out)" % port), None)
    if port_index is None:
        raise ValueError("the path neither starts nor ends at %s" % port)
    driver = next(row for row in reversed(launch[:port_index]) if row["cap"] is not None)
    kind = "rising_edge" if direction == "rise" else "falling_edge"
    table = "cell_rise" if launch[port_index]["mark"] == "^" else "cell_fall"
    variables = {"input_net_transition": find(launch, "%s (in)" % clock)["slew"],
                 "total_output_net_capacitance": driver["cap"]}
    return clock, kind, table, variables, launch[port_index]["time"] - edge_time, side == "min"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty", type=Path)
    parser.add_argument("report", type=Path)
    parser.add_argument("--ports", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, default=2.0, help="ps")
    arguments = parser.parse_args()

    faults = []
    try:
        model = Model(arguments.liberty)
    except (OSError, ValueError, IndexError, KeyError) as error:
        sys.exit("timing model check: FAIL, %s" % error)
    sections = read_report(arguments.report) if arguments.report.exists() else {}

    print("%-16s %-16s %-9s %-16s %9s %9s %7s" % ("port", "arc", "clock", "table", "model", "report", "diff"))
    compared = 0
    for port in arguments.ports:
        for side in ("max", "min"):
            if (port, side) not in sections:
                faults.append("%s %s: not in %s" % (port, side, arguments.report))
                continue
            try:
                clock, kind, table, variables, measured, early = measure(port, side, sections[(port, side)])
                group = model.arc(port, clock, kind, early)
                modelled = model.value(group, table, variables)
            except (ValueError, StopIteration, KeyError, TypeError, IndexError) as error:
                faults.append("%s %s: %s" % (port, side, error or "path not parsed"))
                continue
            compared += 1
            difference = modelled - measured
            name = kind.split("_")[0] if kind.startswith(("setup", "hold")) else "delay %s" % side
            verdict = "" if abs(difference) <= arguments.tolerance else "  MISMATCH"
            print("%-16s %-16s %-9s %-16s %9.2f %9.2f %7.2f%s" % (
                port, name, clock, table, modelled, measured, difference, verdict))
            if verdict:
                faults.append("%s %s: model %.2f ps, report %.2f ps" % (port, side, modelled, measured))

    for fault in faults:
        print(fault)
    if faults or not compared:
        print("timing model check: FAIL, %d of %d arcs" % (len(faults), 2 * len(arguments.ports)))
        sys.exit(1)
    print("timing model check: PASS, %d arcs within %g ps of the report" % (compared, arguments.tolerance))


if __name__ == "__main__":
    main()
