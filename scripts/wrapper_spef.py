#!/usr/bin/env python3
# ==============================================================================
# wrapper_spef.py  Block SPEF renamed for the wrapper top
# ==============================================================================

"""Write the block's SPEF with every mapped name except the ports moved under
the block's instance. A top whose ports join the block's ports one to one then
reads it without -path, and the port nets keep their wires."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--instance", required=True)
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

with open(arguments.input) as source:
    lines = source.readlines()

# Ports
ports = set()
start = next((number for number, line in enumerate(lines) if line.startswith("*PORTS")), None)
if start is None:
    sys.exit(f"FAIL  wrapper SPEF: no *PORTS section in {arguments.input}")
for line in lines[start + 1:]:
    words = line.split()
    if not words:
        continue
    if words[0].startswith("*"):
        break
    ports.add(words[0])

# Name map
prefix = arguments.instance + "/"
renamed = 0
in_map = False
with open(arguments.output, "w") as target:
    for line in lines:
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif line.startswith("*PORTS"):
            in_map = False
        elif in_map:
            match = re.match(r"(\*\d+) (\S+)$", line.rstrip("\n"))
            if match and match.group(2) not in ports:
                line = f"{match.group(1)} {prefix}{match.group(2)}\n"
                renamed += 1
        target.write(line)

print(f"wrapper SPEF: {len(ports)} ports kept, {renamed} names moved under {prefix}")
