#!/usr/bin/env python3
# ==============================================================================
# swap_inputs.py  Swap two inputs of one AO21 gate
# ==============================================================================

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# The first AO21 of the netlist gets A2 and B exchanged, which turns
# A1 & A2 | B into A1 & B | A2.
gate = re.search(r"^ AO21x\w+ (\S+) \(.*?\);$", text, re.MULTILINE | re.DOTALL)
if gate is None:
    sys.exit(f"swap_inputs.py: no AO21 gate in {source}")

body = gate.group(0)
pins = dict(re.findall(r"\.(A2|B)\(([^()]*)\)", body))
if set(pins) != {"A2", "B"}:
    sys.exit(f"swap_inputs.py: {gate.group(1)} lacks A2 or B")

swapped = body.replace(f".A2({pins['A2']})", ".A2(@B@)")
swapped = swapped.replace(f".B({pins['B']})", f".B({pins['A2']})")
swapped = swapped.replace(".A2(@B@)", f".A2({pins['B']})")

with open(target, "w") as output:
    output.write(text[:gate.start()] + swapped + text[gate.end():])

print(f"swap_inputs.py: {gate.group(1)} now has A2 on {pins['B']} and B on {pins['A2']}")
