"""Copy the frozen sources, apply the ECO's patches and point the copy's design description at the copy."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
COPIED = ["rtl", "model", "tb", "tests", "design.json"]


def prefixed(prefix, path):
    return f"{prefix}/{path}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("destination", help="folder of the copy, relative to the project's root")
    parser.add_argument("patches", nargs="+", type=Path)
    arguments = parser.parse_args()

    prefix = Path(arguments.destination).as_posix().rstrip("/")
    if Path(prefix).is_absolute() or ".." in Path(prefix).parts:
        print(f"make_source: {prefix} is not a folder below the project's root", file=sys.stderr)
        return 1
    destination = ROOT / prefix
    shutil.rmtree(destination, ignore_errors=True)
    destination.mkdir(parents=True)
    for name in COPIED:
        source = ROOT / name
        if source.is_dir():
            shutil.copytree(source, destination / name, ignore=shutil.ignore_patterns("__pycache__"))
        else:
            shutil.copy2(source, destination / name)

    # Each patch must apply exactly, with no offset or fuzz, so that a patch written against other sources fails.
    for patch in arguments.patches:
        result = subprocess.run(["patch", "-p1", "-d", str(destination), "--no-backup-if-mismatch", "-F", "0",
                                 "-i", str(patch.resolve())], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
            print(result.stderr, end="", file=sys.stderr)
            print(f"make_source: {patch} does not apply exactly", file=sys.stderr)
            return 1

    # The sign-off reads the design description from the project's root, so the copy's names carry its folder.
    design_path = destination / "design.json"
    design = json.loads(design_path.read_text())
    design["files"] = [prefixed(prefix, path) for path in design["files"]]
    design["bench"]["files"] = [prefixed(prefix, path) for path in design["bench"]["files"]]
    design["bench"]["data"] = [prefixed(prefix, path) for path in design["bench"]["data"]]
    design["model"] = prefixed(prefix, design["model"])
    design_path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"make_source: {len(arguments.patches)} patches applied in {prefix}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
