import argparse
import json
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]

CATEGORIES = {
    "<=-129": lambda value: value <= -129,
    "-128": lambda value: value == -128,
    "-127": lambda value: value == -127,
    "127": lambda value: value == 127,
    ">=128": lambda value: value >= 128,
}

# frame: categories it must hit, the only values outside -127..127 it may have (None for any), status bit 4
FRAMES = {
    7: ({"<=-129", ">=128"}, None, 1),
    8: ({">=128"}, {128}, 1),
    9: ({"-128"}, {-128}, 1),
    10: ({"<=-129"}, {-129}, 1),
    11: ({"-127"}, set(), 0),
    12: ({"-128"}, {-128}, 1),
    13: ({"127", "-127"}, set(), 0),
}


def load(source):
    model = source / "model"
    if not (model / "stimulus.py").is_file():
        raise FileNotFoundError(f"{model / 'stimulus.py'} is missing")
    sys.path.insert(0, str(model))
    import despread
    import stimulus

    case = json.loads((source / "tests" / "cases" / "bench_axi.json").read_text())
    events = (source / "tests" / "cases" / "vectors" / case["test"] / "events.hex").read_text().splitlines()
    rows = [int(line, 16) for line in events if line.strip() and not line.startswith("//")]
    return stimulus, despread, case, rows


def detector_values(stimulus, despread, case):
    """raw detector values of every frame of the case, with the stimulus that model/stimulus.py builds"""
    if any(spec["action"] == "config" for spec in case.get("events", [])):
        raise ValueError("config events change the mode per frame, which is not followed here")
    noise_var = case["noise_var"]
    if noise_var == "match":
        noise_var = round(16 * case["amplitude"] ** 2 / 10 ** (case["snr_db"] / 10))

    case.setdefault("afe_period_ps", 2272)
    generator = np.random.default_rng(case["seed"])
    chips, _, case_frames, _, _ = stimulus.received_chips(case, generator, stimulus.latency_lines(case["afe_period_ps"]))

    # soft_bits saturates through the soft_bit name that stimulus imported, so the detector takes its place
    stimulus.soft_bit = despread.detect
    values = []
    for frame in case_frames:
        count = stimulus.frame_soft_count(frame)
        values.append(stimulus.soft_bits(chips, frame, count, case["mode"] == "mmse", noise_var)[0] if count else [])
    return values, case_frames


def status_bits(stimulus, case, case_frames, rows):
    """expected status bit 4 at the first clearing status read after each frame, from events.hex"""
    specs = case.get("events", [])

    # the writes of a frame's own FRAME_BITS are events of the vectors alone
    if not any(spec["action"] == "frame_bits" for spec in specs):
        rows = [row for row in rows if (row >> 32) & 0xFF != stimulus.ACTIONS["frame_bits"]]
    if len(rows) != len(specs):
        raise ValueError(f"events.hex has {len(rows)} events, the case {len(specs)}")

    # events.hex is sorted by afe line, and the line rises with the word, so a stable sort by word matches it
    order = sorted(range(len(specs)),
                   key=lambda index: stimulus.position_word(case_frames, specs[index]))
    bits = {}
    for row, index in zip(rows, order):
        spec = specs[index]
        if (row >> 32) & 0xFF != stimulus.ACTIONS[spec["action"]]:
            raise ValueError(f"events.hex does not follow the case at its {spec['action']} event")
        if spec["action"] == "status" and spec.get("clear", True) and spec["frame"] not in bits:
            bits[spec["frame"]] = (row >> stimulus.STATUS_SATURATED) & 1
    return bits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", nargs="?", default=".", help="copy of the sources, from the project's root or absolute")
    arguments = parser.parse_args()
    source = ROOT / arguments.source

    try:
        stimulus, despread, case, rows = load(source)
        values, case_frames = detector_values(stimulus, despread, case)
        bits = status_bits(stimulus, case, case_frames, rows)
    except (OSError, ValueError, KeyError, ImportError) as error:
        print(f"check_categories: cannot read {source}: {error}", file=sys.stderr)
        return 2

    # per frame
    problems = []
    seen = set()
    for number, frame_values in enumerate(values):
        hits = {name for name, test in CATEGORIES.items() if any(test(value) for value in frame_values)}
        seen |= hits
        outside = {value for value in frame_values if not -127 <= value <= 127}
        bit = bits.get(number, "-")
        print(f"frame {number:2}: max {max(frame_values, default='-'):>4} min {min(frame_values, default='-'):>4}  "
              f"hits {' '.join(name for name in CATEGORIES if name in hits) or '-'}  bit 4 expected {bit}")
        if number not in FRAMES:
            continue
        required, allowed, expected = FRAMES[number]
        for name in CATEGORIES:
            if name in required and name not in hits:
                problems.append(f"frame {number} does not hit {name}")
        if allowed is not None and not outside <= allowed:
            problems.append(f"frame {number} has {sorted(outside - allowed)} outside -127..127")
        if bit != expected:
            problems.append(f"frame {number}: bit 4 expected {bit}, the table has {expected}")
    problems += [f"frame {number} is not in the case" for number in sorted(FRAMES) if number >= len(values)]
    problems += [f"no frame hits {name}" for name in CATEGORIES if name not in seen]

    for problem in problems:
        print(f"check_categories: {problem}")
    print(f"check_categories: {len(values)} frames, {len(seen)} of {len(CATEGORIES)} categories, "
          f"{len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
