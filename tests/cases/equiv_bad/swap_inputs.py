#!/usr/bin/env python3
# ==============================================================================
# swap_inputs.py  Swap the inputs of two output port buffers
# ==============================================================================

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# The first two output port buffers on different nets exchange their inputs,
# so that two output bits change places. A gate deep in the logic was swapped
# before, but its difference can take the proof longer than its budget.
buffers = []
for match in re.finditer(r"^ BUF\w+ (output\d+) \(.*?\);$", text, re.MULTILINE | re.DOTALL):
    net = re.search(r"\.A\(([^()]*)\)", match.group(0))
    if net and all(net.group(1) != other[2] for other in buffers):
        buffers.append((match, match.group(1), net.group(1)))
    if len(buffers) == 2:
        break
if len(buffers) < 2:
    sys.exit(f"swap_inputs.py: fewer than two output port buffers in {source}")

(first, first_name, first_net), (second, second_name, second_net) = buffers
first_body = first.group(0).replace(f".A({first_net})", f".A({second_net})")
second_body = second.group(0).replace(f".A({second_net})", f".A({first_net})")

with open(target, "w") as output:
    output.write(text[:first.start()] + first_body + text[first.end():second.start()] + second_body + text[second.end():])

print(f"swap_inputs.py: {first_name} now on {second_net} and {second_name} on {first_net}")
