#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CAVEAT = (
    "pirita_fde at {corner}, functional mode, from the routed block with its parasitics extracted at this corner. "
    "The SRAM macros have typical views only, so what passes through them or their clock pins is typical "
    "at every corner and an estimate. No OCV derate and no clock uncertainty is applied. The reset ports "
    "are asynchronous: their arcs ignore the block's bound on them."
)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--corner", required=True)
    arguments = parser.parse_args()

    text = arguments.model.read_text()
    caveat = CAVEAT.format(corner=arguments.corner)
    text, count = re.subn(r'^(\s*)comment\s*:\s*"[^"]*"\s*;', lambda match: '%scomment : "%s";' % (
        match.group(1), caveat), text, count=1, flags=re.M)
    if count != 1:
        sys.exit("finish_model: %s has no library comment" % arguments.model)
    arguments.output.write_text("/* %s */\n" % caveat + text)


if __name__ == "__main__":
    main()
