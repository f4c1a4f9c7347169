#!/usr/bin/env python3
# ==============================================================================
# compare_views.py  Model against flat slack at every port
# ==============================================================================

import argparse
import csv
import fnmatch
import sys

parser = argparse.ArgumentParser(description="Compare the port slack of the model with the flat netlist.")
parser.add_argument("--limit", type=float, default=5.0, help="largest difference in ps that passes unlisted")
parser.add_argument("--listed", required=True, help="differences that are known, with their reasons")
parser.add_argument("corners", nargs="+", help="CORNER=MODEL_TABLE,FLAT_TABLE")
arguments = parser.parse_args()

# Listed differences
listed = []
with open(arguments.listed) as source:
    for number, line in enumerate(source, 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split(None, 4)
        if len(words) < 5:
            sys.exit(f"FAIL  views: {arguments.listed}:{number} needs corner, check, port, bound and reason")
        corner, check, port, bound, reason = words
        listed.append({"corner": corner, "check": check, "port": port, "bound": float(bound),
                       "reason": reason.strip(), "used": False})


# Brackets in a listed port are bus indices, not character sets.
def listing(corner, check, port):
    for entry in listed:
        if fnmatch.fnmatchcase(corner, entry["corner"]) and check == entry["check"] \
                and fnmatch.fnmatchcase(port, entry["port"].replace("[", "[[]")):
            return entry
    return None


def table(path):
    with open(path) as source:
        rows = {row["port"]: row for row in csv.DictReader(source, delimiter="\t")}
    if not rows:
        sys.exit(f"FAIL  views: {path} holds no port")
    return rows


failures = []
compared_corners = [argument.split("=", 1)[0] for argument in arguments.corners]
print(f"{'corner':6}  {'check':5}  {'ports':>5}  {'worst':>8}  {'port':18}  {'over':>4}  {'listed':>6}")
for argument in arguments.corners:
    corner, paths = argument.split("=", 1)
    model_path, flat_path = paths.split(",")
    model = table(model_path)
    flat = table(flat_path)
    if model.keys() != flat.keys():
        failures.append(f"{corner} ports: the model and the netlist have different ports")
        continue

    for check in ("setup", "hold"):
        compared = over = known = 0
        worst = (0.0, "-")
        for port in model:
            model_slack = model[port][check]
            flat_slack = flat[port][check]
            if model_slack == "none" and flat_slack == "none":
                continue
            if "none" in (model_slack, flat_slack):
                failures.append(f"{corner} {check} {port}: model {model_slack}, flat {flat_slack}")
                continue
            compared += 1
            difference = float(model_slack) - float(flat_slack)
            if abs(difference) > abs(worst[0]):
                worst = (difference, port)
            if abs(difference) <= arguments.limit:
                continue
            over += 1
            entry = listing(corner, check, port)
            if entry and abs(difference) <= entry["bound"]:
                entry["used"] = True
                known += 1
                continue
            failures.append(f"{corner} {check} {port}: model {model_slack} ps, flat {flat_slack} ps, "
                            f"difference {difference:+.2f} ps")
        print(f"{corner:6}  {check:5}  {compared:5}  {worst[0]:+8.2f}  {worst[1]:18}  {over:4}  {known:6}")

# A listed difference that no longer occurs is taken off the list.
for entry in listed:
    if not entry["used"] and any(fnmatch.fnmatchcase(corner, entry["corner"]) for corner in compared_corners):
        failures.append(f"{entry['corner']} {entry['check']} {entry['port']}: listed, but within "
                        f"{arguments.limit:g} ps or not compared")

for failure in failures:
    print(f"FAIL  views {failure}")
if failures:
    print(f"VIEWS CHECK FAILED: {len(failures)} items")
    sys.exit(1)
print(f"VIEWS CHECK PASSED: every port within {arguments.limit:g} ps or listed")
