#!/usr/bin/env python3
# ==============================================================================
# check_enables.py  SRAM enables over the power workloads
# ==============================================================================

import argparse
import re
import sys

BANK = re.compile(r"u_data\.g_bank\[(\d)\]")

failures = 0


def verdict(ok, item, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'}  {item}: {detail}")
    if not ok:
        failures += 1


# ------------------------------------------------------------------------------
# Simulation log
# ------------------------------------------------------------------------------


def read_run(path):
    run = {"macros": [], "edges": [], "window": {}, "end": None, "bench_errors": 0, "bench_passed": False}
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "ENABLE" and len(words) >= 2:
                if words[1] == "MACRO" and len(words) == 3:
                    run["macros"].append(words[2])
                elif words[1] == "END":
                    run["end"] = line.strip()
                elif len(words) == 4 and words[1].isdigit():
                    run["edges"].append((int(words[1]), words[2], words[3]))
                else:
                    raise ValueError(f"{path}: unread line: {line.strip()}")
            elif words[0] == "FIGURE" and len(words) == 3 and words[1] in ("window_start_ns", "window_end_ns"):
                run["window"][words[1]] = float(words[2]) * 1000.0
            elif line.startswith("BENCH FAIL"):
                run["bench_errors"] += 1
            elif line.startswith("BENCH PASS"):
                run["bench_passed"] = True
    return run


# ------------------------------------------------------------------------------
# Judgement
# ------------------------------------------------------------------------------


def judge(workload, path):
    try:
        run = read_run(path)
    except (OSError, ValueError) as error:
        verdict(False, f"run {workload}", str(error))
        return None

    complete = run["end"] is not None and len(run["macros"]) == 11
    verdict(complete, f"run {workload}",
            f"{len(run['macros'])} macros watched to the end of the run" if complete
            else "the monitor did not watch all 11 macros to the end of the run")
    has_window = set(run["window"]) == {"window_start_ns", "window_end_ns"}
    verdict(has_window, f"window {workload}",
            "power window {:.1f} to {:.1f} ns".format(run["window"]["window_start_ns"] / 1000.0,
                                                   run["window"]["window_end_ns"] / 1000.0)
            if has_window else "the bench printed no power window")
    # A failing bench did not run the workload it names, so its enables prove nothing.
    verdict(run["bench_errors"] == 0 and run["bench_passed"], f"bench {workload}",
            "passed" if run["bench_errors"] == 0 and run["bench_passed"]
            else f"failed with {run['bench_errors']} lines of errors, so the activity is not the workload's")
    if not complete:
        return None

    start = run["window"].get("window_start_ns", 0.0)
    end = run["window"].get("window_end_ns", -1.0)
    counts = {macro: [0, 0] for macro in run["macros"]}
    unrequested = {}
    in_reset = 0
    for time, macro, rule in run["edges"]:
        if macro not in counts:
            verdict(False, f"run {workload}", f"edge of an unknown macro {macro}")
            return None
        counts[macro][0] += 1
        if start <= time <= end:
            counts[macro][1] += 1
        if BANK.fullmatch(macro) and rule in ("u", "x"):
            unrequested.setdefault(macro, []).append(time)
        in_reset += BANK.fullmatch(macro) is not None and rule == "s"

    # Every bank, at every load, is enabled only to read or fill it.
    detail = "; ".join(f"{macro} in {len(times)} cycles, first at {times[0] / 1000.0:.3f} ns"
                       for macro, times in sorted(unrequested.items()))
    verdict(not unrequested, f"bank requests {workload}",
            (detail + " without a read or fill of that bank" if unrequested
             else "every bank enable is a read or fill of that bank")
            + f" ({in_reset} enables during core reset not judged)")

    if workload == "idle":
        busy = {macro: count[1] for macro, count in counts.items() if count[1]}
        if not has_window:
            verdict(False, "idle enables", "not judged without the power window")
        else:
            verdict(not busy, "idle enables",
                    "no SRAM enabled in the power window" if not busy
                    else "enabled in the power window: " + ", ".join(f"{macro} {count}" for macro, count in busy.items()))
    return counts if has_window else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", metavar="WORKLOAD=LOG")
    arguments = parser.parse_args()

    table = {}
    for entry in arguments.runs:
        workload, _, path = entry.partition("=")
        if not path:
            verdict(False, "inputs", f"{entry} is not WORKLOAD=LOG")
            continue
        counts = judge(workload, path)
        if counts is not None:
            table[workload] = counts

    # Enabled cycles in the power window, and over the whole run in brackets
    if table:
        workloads = list(table)
        macros = list(next(iter(table.values())))
        print("NOTE  enabled cycles " + "".join(f"{workload:>18}" for workload in workloads))
        for macro in macros:
            cells = "".join(f"{'{} ({})'.format(table[w][macro][1], table[w][macro][0]):>18}" for w in workloads)
            print(f"NOTE  {macro:<18}{cells}")

    if failures:
        print(f"ENABLE CHECK FAILED: {failures} items")
        return 1
    print("ENABLE CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
