#!/usr/bin/env python3
# ==============================================================================
# equiv_report.py  Registers and nets that differ in an eqcheck report
# ==============================================================================

import argparse
import json
import os
import re
import sys

VERDICTS = {
    0: "equivalent",
    1: "not equivalent",
    2: "no answer",
    3: "candidate refused",
    4: "job, library or golden refused",
    5: "checker could not run",
}


def fail(check, message):
    print(f"FAIL  {check}: {message}")
    sys.exit(1)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def register_of(point):
    return point.rsplit(":", 1)[0]


# ------------------------------------------------------------------------------
# Run folder
# ------------------------------------------------------------------------------

def read_run(check, folder):
    exit_path = os.path.join(folder, "exit_code")
    report_path = os.path.join(folder, "report.json")
    if not os.path.exists(exit_path):
        fail(check, f"no exit code in {folder}, so the checker did not run")
    code = int(open(exit_path).read().strip())
    if not os.path.exists(report_path):
        fail(check, f"the checker ended with exit {code} and wrote no report ({folder}/eqcheck.out)")
    report = json.load(open(report_path))
    if report.get("exit_code") != code:
        fail(check, f"the checker ended with exit {code} but its report says {report.get('exit_code')}")
    return code, report


def verdict(code, report):
    return f"{VERDICTS.get(code, 'unknown exit')} (exit {code}): {report.get('why') or report.get('verdict')}"


# Points found to differ come as differences after a full search, and as the
# objects of the reason points-left after a sweep, where the ones that the
# sweep could not decide carry another word than 'differs'.
def differing_points(check, report):
    comparison = report["comparison"]
    if comparison["differences_truncated"]:
        fail(check, f"the report holds {len(comparison['differences'])} of "
                    f"{comparison['differences_found']} differences; raise max_reported_differences")
    points = [difference["candidate"] or difference["golden"] for difference in comparison["differences"]]
    undecided = []
    for reason in report["reasons"]:
        if reason["code"] != "points-left":
            continue
        if reason["objects_count"] != len(reason["objects"]):
            fail(check, f"the report lists {len(reason['objects'])} of {reason['objects_count']} points left")
        for item in reason["objects"]:
            state, name = item.split(" ", 1)
            if state == "differs":
                points.append(name)
            else:
                undecided.append(item)
    return sorted(set(points), key=natural), undecided


def read_list(path):
    names = []
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("#"):
            names.append(line)
    return names


# ------------------------------------------------------------------------------
# Cone
# ------------------------------------------------------------------------------

def cone(args):
    check = "eco cone"
    code, report = read_run(check, args.folder)
    if code == 0:
        fail(check, "the netlists are equivalent (exit 0), so the patch reaches no register")
    sweep = code == 2 and report["reasons"] and all(reason["code"] == "points-left" for reason in report["reasons"])
    if code != 1 and not sweep:
        fail(check, verdict(code, report))

    points, undecided = differing_points(check, report)
    registers = sorted({register_of(point) for point in points if ":" in point}, key=natural)
    diagnosis = report.get("diagnosis") or {}

    lines = ["# Registers"] + registers
    lines += ["", "# Compare points"] + points
    lines += ["", "# Suspect cells and nets of the candidate"]
    for suspect in diagnosis.get("suspects", []):
        should_be = f"  {suspect['should_be']}" if suspect["should_be"] else ""
        lines.append(f"{suspect['cell']:<48} {suspect['type']:<22} {suspect['net']}{should_be}")
    lines += ["", "# Registers without partner"]
    for unmatched in sorted(diagnosis.get("unmatched", []), key=lambda item: (item["design"], natural(item["register"]))):
        lines.append(f"{unmatched['design']:<10} {unmatched['register']:<48} {unmatched['cause']}")
    if undecided:
        lines += ["", "# Points left undecided"] + undecided
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")

    if undecided:
        fail(check, f"{len(undecided)} points left undecided, so the cone in {args.output} is not whole")
    if not registers:
        fail(check, f"{verdict(code, report)}, but no register is named")
    print(f"PASS  {check}: {len(registers)} registers and {len(points)} compare points differ, "
          f"{len(diagnosis.get('suspects', []))} suspect nets, in {args.output}")


# ------------------------------------------------------------------------------
# Changed registers
# ------------------------------------------------------------------------------

def registers(args):
    check = "changed registers"
    expected = set(read_list(args.expected))
    if not expected:
        fail(check, f"{args.expected} lists no register")
    code, report = read_run(check, args.folder)
    if code != 1:
        fail(check, f"the netlists must end not equivalent (exit 1), and the verdict is {verdict(code, report)}")

    points, undecided = differing_points(check, report)
    found = {register_of(point) for point in points if ":" in point}
    others = [point for point in points if ":" not in point]
    for name in sorted(found, key=natural):
        print(f"      {name}")

    problems = []
    problems += [f"differs, not listed: {name}" for name in sorted(found - expected, key=natural)]
    problems += [f"listed, does not differ: {name}" for name in sorted(expected - found, key=natural)]
    problems += [f"a port or macro pin differs: {name}" for name in others]
    problems += [f"left undecided: {name}" for name in undecided]
    for problem in problems:
        print(f"FAIL  {check}: {problem}")
    if problems:
        sys.exit(1)
    print(f"PASS  {check}: {len(found)} registers differ, exactly those of {args.expected}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    cone_parser = commands.add_parser("cone")
    cone_parser.add_argument("folder")
    cone_parser.add_argument("--output", required=True)
    registers_parser = commands.add_parser("registers")
    registers_parser.add_argument("folder")
    registers_parser.add_argument("--expected", required=True)
    args = parser.parse_args()
    {"cone": cone, "registers": registers}[args.command](args)


if __name__ == "__main__":
    main()
