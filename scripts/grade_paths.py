#!/usr/bin/env python3
# ==============================================================================
# grade_paths.py  Failing setup ends grouped by path class
# ==============================================================================
"""Groups the table of grade_paths.tcl by path class and by start and end
unit, and prints the failing ends, worst slack and total negative slack of
each group as a reStructuredText table."""

import argparse
import collections
import csv
import re
import sys


# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

def unit(name):
    match = re.match(r"(u_[a-z]+)", name)
    if match:
        return match.group(1)
    return re.sub(r"\[.*", "", name)


def is_port(name):
    return "/" not in name


def path_class(start, end):
    if "gen_core_gate" in end:
        return "port to unit gate enable" if is_port(start) else "unit gate enable"
    if end.endswith("/ENA"):
        return "local gate enable"
    if "u_ram/" in start:
        return "macro read"
    if "u_ram/" in end:
        return "macro address and write data"
    if "u_mshr" in start or "u_mshr" in end:
        return "miss tracking match and allocate"
    if end.startswith("u_decode"):
        return "field decoder"
    if end.startswith("u_stage"):
        return "staging write"
    if end.startswith("ureg_"):
        return "ureg output"
    if end.startswith("miss_") or start.startswith("fill_"):
        return "miss and fill ports"
    if is_port(start):
        return "west port to register"
    if start.startswith("u_pfq") and end.startswith("u_lookup"):
        return "lookup address"
    return "register to register"


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="tables of grade_paths.tcl, one per mode")
    args = parser.parse_args()

    groups = collections.defaultdict(list)
    totals = collections.defaultdict(list)
    for table in args.tables:
        with open(table) as file:
            rows = list(csv.DictReader(file, delimiter="\t"))
        if not rows:
            print(f"grade paths: {table} has no rows", file=sys.stderr)
        for row in rows:
            slack = float(row["slack_ps"])
            if slack >= 0.0:
                continue
            key = (row["mode"], path_class(row["start"], row["end"]), unit(row["start"]), unit(row["end"]))
            groups[key].append((slack, row["start"], row["end"]))
            totals[row["mode"]].append(slack)

    rule = "=" * 8 + "  " + "=" * 32 + "  " + "=" * 12 + "  " + "=" * 10 + "  " + "=" * 5 + "  " + "=" * 7 + "  " + "=" * 8
    print(rule)
    print(f"{'Mode':8}  {'Class':32}  {'Start':12}  {'End':10}  {'Ends':>5}  {'WNS ps':>7}  {'TNS ps':>8}")
    print(rule)
    for key, ends in sorted(groups.items(), key=lambda item: (item[0][0], min(e[0] for e in item[1]))):
        mode, name, start, end = key
        worst = min(e[0] for e in ends)
        print(f"{mode:8}  {name:32}  {start:12}  {end:10}  {len(ends):5d}  {worst:7.1f}  {sum(e[0] for e in ends):8.1f}")
    print(rule)
    for mode, slacks in sorted(totals.items()):
        print(f"{mode}: {len(slacks)} failing ends, WNS {min(slacks):.1f} ps, TNS {sum(slacks):.1f} ps")


if __name__ == "__main__":
    main()
