#!/usr/bin/env python3
# ==============================================================================
# eco_timing.py  Slacks before and after the format ECO
# ==============================================================================

import argparse
import sys


def read_table(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["scene", "pin", "setup_ps", "hold_ps"]:
            sys.exit(f"eco_timing.py: {path} has no slack table")
        for line in table:
            scene, pin, setup, hold = line.rstrip("\n").split("\t")
            rows[(scene, pin)] = (setup, hold)
    if not rows:
        sys.exit(f"eco_timing.py: {path} is empty")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()

    before = read_table(args.before)
    after = read_table(args.after)

    # Each pin must be timed after the change, and nothing may fail.
    misses = []
    print(f"{'scene':<12} {'pin':<48} {'setup before':>12} {'after':>8} {'hold before':>12} {'after':>8}")
    for key in sorted(after):
        scene, pin = key
        setup, hold = after[key]
        old_setup, old_hold = before.get(key, ("none", "none"))
        print(f"{scene:<12} {pin:<48} {old_setup:>12} {setup:>8} {old_hold:>12} {hold:>8}")
        for check, value in (("setup", setup), ("hold", hold)):
            if value == "none":
                misses.append(f"{scene} {pin}: no {check} path")
            elif float(value) < 0.0:
                misses.append(f"{scene} {pin}: {check} slack {value} ps")

    for miss in misses:
        print(f"FAIL  eco timing: {miss}")
    if misses:
        sys.exit(1)
    print(f"PASS  eco timing: {len(after)} pins and scenes, none negative")


if __name__ == "__main__":
    main()
