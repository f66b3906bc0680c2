"""Largest change of each timing arc between two Liberty models of the block, on the first model's axes."""

import argparse
import re
import sys
from pathlib import Path

import numpy as np

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
TOKEN = re.compile(r'pin\s*\(\s*"?([^")\s]+)"?\s*\)|related_pin\s*:\s*"?([^";]+)"?\s*;|timing_type\s*:\s*"?(\w+)"?\s*;'
                   r'|(' + "|".join(TABLES) + r')\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}')


def numbers(text):
    return [float(value) for value in re.split(r"[,\s\\]+", text.replace('"', " ")) if value]


def arcs(path):
    """(pin, related pin, timing type, table) -> (axis 1, axis 2, values)"""
    text = Path(path).read_text()
    templates = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", text):
        templates[match.group(1)] = {int(index): numbers(values)
                                     for index, values in re.findall(r'index_(\d)\s*\(([^)]*)\)', match.group(2))}
    found = {}
    pin = related = kind = None
    for match in TOKEN.finditer(text):
        if match.group(1):
            pin, related, kind = match.group(1), None, None
        elif match.group(2):
            related = match.group(2).strip()
        elif match.group(3):
            kind = match.group(3)
        else:
            body = match.group(6)
            axes = dict(templates.get(match.group(5), {}))
            axes.update({int(index): numbers(values) for index, values in re.findall(r'index_(\d)\s*\(([^)]*)\)', body)})
            values = re.search(r"values\s*\((.*)\)\s*;", body, re.S)
            if values is None:
                sys.exit(f"model_delta: a {match.group(4)} table of {pin} in {path} has no values")
            first = axes.get(1, [0.0])
            second = axes.get(2, [0.0])
            table = np.array(numbers(values.group(1))).reshape(len(first), len(second))
            found[(pin, related, kind, match.group(4))] = (np.array(first), np.array(second), table)
    if not found:
        sys.exit(f"model_delta: no timing table in {path}")
    return found


def sample(arc, first, second):
    """bilinear value of a table at the given points, held at its edges"""
    axis_1, axis_2, table = arc
    rows = np.array([np.interp(second, axis_2, row) for row in table]) if len(axis_2) > 1 else table
    return np.array([np.interp(first, axis_1, column) for column in rows.T]).T if len(axis_1) > 1 else rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", type=Path)
    parser.add_argument("new", type=Path)
    parser.add_argument("--show", type=int, default=10, help="arcs to list, largest change first")
    arguments = parser.parse_args()

    old = arcs(arguments.old)
    new = arcs(arguments.new)
    missing = sorted(set(old) ^ set(new), key=str)
    if missing:
        sys.exit(f"model_delta: arcs in one model only: {missing[:5]}")

    changes = []
    for key, arc in old.items():
        axis_1, axis_2, table = arc
        delta = np.abs(sample(new[key], axis_1, axis_2) - table)
        changes.append((float(delta.max()), float((delta / np.maximum(np.abs(table), 1e-9)).max()), key))
    changes.sort(reverse=True)
    for change, relative, (pin, related, kind, table) in changes[:arguments.show]:
        print(f"{pin:16s} from {related:10s} {kind:22s} {table:16s} {change:7.2f} ps  {100 * relative:5.2f}%")
    moved = sum(1 for change, relative, key in changes if change > 0)
    print(f"model delta: {moved} of {len(changes)} tables moved, largest {changes[0][0]:.2f} ps "
          f"({arguments.old} to {arguments.new})")


if __name__ == "__main__":
    main()
