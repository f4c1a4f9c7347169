#!/usr/bin/env python3
# ==============================================================================
# remove_arc.py  Model copy without the setup arc of fill_valid
# ==============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a Liberty model without one timing arc.")
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--pin", default="fill_valid")
parser.add_argument("--type", default="setup_rising")
arguments = parser.parse_args()


def group_end(text, opening):
    """Index just past the brace that closes the one at opening."""
    depth = 0
    for match in re.finditer(r"[{}]", text[opening:]):
        depth += 1 if match.group(0) == "{" else -1
        if depth == 0:
            return opening + match.end()
    sys.exit(f"unbalanced braces in {arguments.input}")


with open(arguments.input) as source:
    text = source.read()

pin = re.search(r'^\s*pin\("' + re.escape(arguments.pin) + r'"\)\s*\{', text, re.M)
if not pin:
    sys.exit(f"no pin {arguments.pin} in {arguments.input}")
pin_end = group_end(text, pin.end() - 1)

for timing in re.finditer(r"^\s*timing\(\)\s*\{", text[:pin_end], re.M):
    if timing.start() < pin.end():
        continue
    end = group_end(text, timing.end() - 1)
    if f"timing_type : {arguments.type};" in text[timing.start():end]:
        with open(arguments.output, "w") as target:
            target.write(text[:timing.start()] + text[end:])
        print(f"removed the {arguments.type} arc of {arguments.pin}")
        sys.exit(0)

sys.exit(f"no {arguments.type} arc on {arguments.pin} in {arguments.input}")
