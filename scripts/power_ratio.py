#!/usr/bin/env python3
# ==============================================================================
# power_ratio.py  Cell power of the workloads against full load
# ==============================================================================

import argparse
import json
import math
import os
import re
import sys

LIMITS          = {"quarter": 40.0, "idle": 15.0}
ANNOTATED_MIN   = 95.0
MACRO_INSTANCES = 11
WINDOW          = ("window_start_ns", "window_end_ns")
GROUPS          = ("Clock", "Sequential", "Combinational")

lines = []
failures = 0


def say(text):
    print(text)
    lines.append(text)


def verdict(ok, item, detail):
    global failures
    say(f"{'PASS' if ok else 'FAIL'}  {item}: {detail}")
    if not ok:
        failures += 1
    return ok


# ------------------------------------------------------------------------------
# Simulation logs
# ------------------------------------------------------------------------------


def read_log(path):
    run = {"figures": {}, "bench_errors": 0, "bench_passed": False, "opened": None, "closed": None}
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] == "FIGURE" and words[1] in WINDOW:
                run["figures"][words[1]] = float(words[2])
            elif line.startswith("BENCH FAIL"):
                run["bench_errors"] += 1
            elif line.startswith("BENCH PASS"):
                run["bench_passed"] = True
            elif len(words) == 4 and words[:3] == ["POWER", "WINDOW", "OPEN"]:
                run["opened"] = float(words[3])
            elif len(words) == 4 and words[:3] == ["POWER", "WINDOW", "CLOSED"]:
                run["closed"] = float(words[3])
    return run


def vcd_span(path):
    """First and last times of a VCD file, in ns."""
    scale = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}
    header = []
    first = None
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("#"):
                first = int(line[1:])
                break
            header.append(line)
    with open(path, "rb") as handle:
        handle.seek(max(0, os.path.getsize(path) - 65536))
        stamps = [line for line in handle.read().decode(errors="replace").splitlines() if line.startswith("#")]
    match = re.search(r"\$timescale\s+(\d+)\s*(fs|ps|ns|us)\s+\$end", "".join(header))
    if not match or first is None or not stamps:
        raise ValueError(f"{path}: no timescale or no time stamps")
    unit = int(match.group(1)) * scale[match.group(2)]
    return first * unit, int(stamps[-1][1:]) * unit


def window_arguments(path):
    try:
        run = read_log(path)
    except OSError as error:
        print(f"FAIL  power window: {error}")
        return 1
    missing = [name for name in WINDOW if name not in run["figures"]]
    if missing:
        print(f"FAIL  power window: no {' or '.join(missing)} in {path}")
        return 1
    print(f"+power_start_ns={run['figures']['window_start_ns']} +power_end_ns={run['figures']['window_end_ns']}")
    return 0


# ------------------------------------------------------------------------------
# Power reports
# ------------------------------------------------------------------------------


def read_json(path):
    # The power tool escapes the brackets of instance names, which JSON does
    # not allow, so the stray backslashes are dropped before parsing.
    with open(path) as handle:
        text = re.sub(r'\\(?=[^"\\/bfnrtu])', "", handle.read())
    return json.loads(text)


def read_annotation(path):
    counts = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("Unannotated pins"):
                break
            match = re.fullmatch(r"(\w+)\s+(\d+)", line.strip())
            if match:
                counts[match.group(1)] = int(match.group(2))
    if "unannotated" not in counts or sum(counts.values()) == 0:
        raise ValueError(f"{path}: no pin counts")
    return counts


def milliwatts(value):
    if not isinstance(value, (int, float)) or not math.isfinite(value):
        raise ValueError(f"power figure {value!r} is not a number")
    return 1000.0 * value


def read_power(report):
    design = read_json(os.path.join(report, "power.json"))
    macros = read_json(os.path.join(report, "macros.json"))
    instances = read_json(os.path.join(report, "instances.json"))
    with open(os.path.join(report, "masters.txt")) as handle:
        masters = dict(line.replace("\\", "").split() for line in handle if line.strip())
    groups = {group: {kind: milliwatts(design[group][kind]) for kind in ("total", "leakage")}
              for group in GROUPS + ("Macro", "Total")}
    macro_names = {entry["name"] for entry in macros}
    power = {
        "groups":      groups,
        "total":       groups["Total"]["total"],
        "macro_count": len(macros),
        "macros":      sum(milliwatts(entry["total"]) for entry in macros),
        "macro_leak":  sum(milliwatts(entry["leakage"]) for entry in macros),
        "units":       {},
        "kinds":       {},
    }
    power["cells_total"] = power["total"] - power["macros"]
    for entry in instances:
        name = entry["name"]
        if name in macro_names:
            continue
        value = milliwatts(entry["total"])
        unit = name.split(".")[0] if "." in name else "flat names"
        kind = re.sub(r"x(p?\d).*$", "", masters[name])
        power["units"][unit] = power["units"].get(unit, 0.0) + value
        count, total = power["kinds"].get(kind, (0, 0.0))
        power["kinds"][kind] = (count + 1, total + value)
    return power


def tool_error(report):
    """The first failure that the power tool logged, to show beside a missing report."""
    try:
        with open(os.path.join(report, "sta.log"), errors="replace") as handle:
            for line in handle:
                if line.startswith(("FAIL", "Error")):
                    return f" (sta.log: {line.strip()})"
    except OSError:
        return " (no sta.log)"
    return ""


# ------------------------------------------------------------------------------
# Judgement
# ------------------------------------------------------------------------------


def judge_run(role, activity, report):
    """Standard-cell power of one workload in mW, or None where it can't be trusted."""
    ok = True
    try:
        bench = read_log(os.path.join(activity, "bench.log"))
    except OSError as error:
        verdict(False, f"simulation {role}", str(error))
        return None
    has_window = all(name in bench["figures"] for name in WINDOW)
    passed = bench["bench_passed"] and bench["bench_errors"] == 0
    ok &= verdict(passed and has_window, f"simulation {role}",
                  ("bench passed on the netlist" if passed
                   else f"bench failed on the netlist with {bench['bench_errors']} lines of errors"
                   if bench["bench_errors"] else "bench did not finish on the netlist")
                  + (", window {:.1f} to {:.1f} ns".format(*(bench["figures"][name] for name in WINDOW))
                     if has_window else ", and it printed no power window"))
    if not has_window:
        return None
    start, end = (bench["figures"][name] for name in WINDOW)

    # The activity run stops at the window's close, so it never prints the
    # end figure, but its start must match the bench run.
    try:
        recorded = read_log(os.path.join(activity, "activity.log"))
        first, last = vcd_span(os.path.join(activity, "activity.vcd"))
    except (OSError, ValueError) as error:
        verdict(False, f"activity {role}", str(error))
        return None
    same_run = recorded["bench_errors"] == 0 and recorded["figures"].get("window_start_ns") == start
    spans = abs(first - start) < 0.001 and abs(last - end) < 0.001 and recorded["closed"] is not None
    ok &= verdict(same_run and spans, f"activity {role}",
                  f"{last - first:.1f} ns recorded, {first:.1f} to {last:.1f} ns"
                  + ("" if spans else f", not the window {start:.1f} to {end:.1f} ns or not closed")
                  + ("" if same_run else ", and the activity run departs from the bench run"))

    try:
        counts = read_annotation(os.path.join(report, "annotation.txt"))
        power = read_power(report)
    except (OSError, ValueError, KeyError, TypeError) as error:
        verdict(False, f"power {role}", f"report not read: {error}" + tool_error(report))
        return None

    pins = sum(counts.values())
    share = 100.0 * counts.get("vcd", 0) / pins
    ok &= verdict(share >= ANNOTATED_MIN, f"annotation {role}",
                  f"{counts.get('vcd', 0)} of {pins} pins from the activity, {share:.1f}% (at least {ANNOTATED_MIN:.0f}%)")

    cells = power["cells_total"]
    ok &= verdict(power["macro_count"] == MACRO_INSTANCES and cells > 0.0, f"power {role}",
                  f"standard cells {cells:.3f} mW, total {power['total']:.3f} mW, "
                  f"{power['macro_count']} SRAM macros {power['macros']:.3f} mW"
                  + ("" if power["macro_count"] == MACRO_INSTANCES else f" (expected {MACRO_INSTANCES} macros)"))

    groups = power["groups"]
    leakage = groups["Total"]["leakage"] - power["macro_leak"]
    say(f"NOTE  {role} cells: clock {groups['Clock']['total']:.3f}, sequential {groups['Sequential']['total']:.3f}, "
        f"combinational {groups['Combinational']['total']:.3f} mW, of which leakage {leakage:.3f} mW")
    units = sorted(power["units"].items(), key=lambda item: -item[1])[:6]
    say(f"NOTE  {role} units: " + ", ".join(f"{unit} {value:.3f}" for unit, value in units) + " mW")
    kinds = sorted(power["kinds"].items(), key=lambda item: -item[1][1])[:8]
    say(f"NOTE  {role} kinds: " + ", ".join(f"{kind} {value:.3f} ({count} cells)" for kind, (count, value) in kinds)
        + " mW")
    return cells if ok else None


def judge(runs, extras, output):
    measured = {}
    for role, activity, report in runs + extras:
        measured[role] = judge_run(role, activity, report)

    full = measured.get("full")
    for role, limit in LIMITS.items():
        item = f"power ratio {role}"
        if full is None:
            verdict(False, item, "not judged, since the full-load power failed above")
        elif measured.get(role) is None:
            verdict(False, item, f"not judged, since the {role} power failed above")
        else:
            ratio = 100.0 * measured[role] / full
            verdict(ratio <= limit, item, f"{ratio:.1f}% of full load (at most {limit:g}%)")

    # Shares of the extra runs
    if full is not None:
        for role, _, _ in extras:
            if measured.get(role) is not None:
                say(f"NOTE  power share {role}: standard cells {measured[role]:.3f} mW, "
                    f"{100.0 * measured[role] / full:.1f}% of full load (no limit)")

    # Highest draw
    known = {role: value for role, value in measured.items() if value is not None}
    above = sorted((role for role in known if full is not None and known[role] > full), key=lambda role: -known[role])
    if len(known) < len(measured):
        say("NOTE  highest power: not compared, since " + ", ".join(sorted(set(measured) - set(known)))
            + " failed above")
    elif above:
        say("NOTE  highest power: " + ", ".join(f"{role} {known[role]:.3f} mW" for role in above)
            + f", above full load {full:.3f} mW")
    else:
        say(f"NOTE  highest power: full load draws the most of the {len(known)} runs measured")

    say(f"POWER CHECK FAILED: {failures} items" if failures else "POWER CHECK PASSED")
    os.makedirs(os.path.dirname(output) or ".", exist_ok=True)
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    window = commands.add_parser("window")
    window.add_argument("log")
    ratio = commands.add_parser("judge")
    ratio.add_argument("--output", required=True)
    ratio.add_argument("--run", nargs=3, action="append", required=True, metavar=("ROLE", "ACTIVITY", "REPORT"))
    ratio.add_argument("--extra", nargs=3, action="append", default=[], metavar=("ROLE", "ACTIVITY", "REPORT"))
    arguments = parser.parse_args()

    if arguments.command == "window":
        return window_arguments(arguments.log)
    roles = [run[0] for run in arguments.run]
    extra_roles = [run[0] for run in arguments.extra]
    if sorted(roles) != sorted(["full", *LIMITS]):
        print(f"FAIL  power inputs: runs {' '.join(roles)}, not full, quarter and idle")
        return 1
    if set(extra_roles) & set(roles) or len(set(extra_roles)) != len(extra_roles):
        print(f"FAIL  power inputs: extra runs {' '.join(extra_roles)} repeat a role")
        return 1
    return judge(arguments.run, arguments.extra, arguments.output)


if __name__ == "__main__":
    sys.exit(main())
