#!/usr/bin/env python3
# ==============================================================================
# power_compare.py  Workload power of two releases side by side
# ==============================================================================

import argparse
import re
import sys

ROLES = ("full", "quarter", "idle")
PATTERN = re.compile(r"^(?:PASS|FAIL)  power (\w+): standard cells ([0-9.]+) mW, total ([0-9.]+) mW")


def read_ratio(path):
    found = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return None, f"cannot read {path}: {error}"
    for line in lines:
        match = PATTERN.match(line)
        if match and match.group(1) in ROLES:
            found[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    missing = [role for role in ROLES if role not in found]
    if missing:
        return None, f"{path} has no power line for {', '.join(missing)}"
    return found, ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="ratio.txt of the earlier release")
    parser.add_argument("--after", required=True, help="ratio.txt of the later release")
    parser.add_argument("--names", default="before,after")
    parser.add_argument("--max-rise", type=float, default=0.5, help="points of the quarter-load ratio")
    arguments = parser.parse_args()
    names = arguments.names.split(",")

    figures = {}
    for name, path in zip(names, (arguments.before, arguments.after)):
        figures[name], error = read_ratio(path)
        if figures[name] is None:
            print(f"FAIL  power compare: {error}")
            return 1

    print(f"{'Workload':10s} " + " ".join(f"{name + ' cells mW':>18s} {name + ' ratio':>14s}" for name in names))
    ratios = {}
    for role in ROLES:
        row = []
        for name in names:
            cells = figures[name][role][0]
            ratio = 100.0 * cells / figures[name]["full"][0]
            ratios[(name, role)] = ratio
            row.append(f"{cells:18.3f} {ratio:13.2f}%")
        print(f"{role:10s} " + " ".join(row))

    rise = ratios[(names[1], "quarter")] - ratios[(names[0], "quarter")]
    item = f"quarter-load ratio {names[0]} {ratios[(names[0], 'quarter')]:.2f}%, {names[1]} {ratios[(names[1], 'quarter')]:.2f}%"
    if rise > arguments.max_rise:
        print(f"FAIL  power compare: {item}, a rise of {rise:.2f} points (at most {arguments.max_rise:g})")
        return 1
    print(f"PASS  power compare: {item}, a change of {rise:+.2f} points (at most +{arguments.max_rise:g})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
