#!/usr/bin/env python3
# ==============================================================================
# timing_correlation.py  Flow slacks against sign-off slacks
# ==============================================================================

import argparse
import csv
import math
import os
import sys

MODES   = ("func", "shift", "mbist")
CORNERS = (("SS", "slow"), ("FF", "fast"))
CHECKS  = {"setup": ("max", ("setup", "output setup", "recovery")),
           "hold":  ("min", ("hold", "output hold", "removal"))}
AGREE_PS = 5.0


def fail(text):
    print(f"FAIL  timing correlation: {text}")
    sys.exit(1)


def scene_name(mode, scene):
    return scene if mode == "func" else f"{mode}_{scene}"


# ------------------------------------------------------------------------------
# Sign-off slacks
# ------------------------------------------------------------------------------

def signoff_slacks(folder, mode, corner):
    """{check: {endpoint: slack_ns}}, the worst slack of each endpoint."""
    path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
    if not os.path.isfile(path):
        fail(f"no {path}")
    found = {check: {} for check in CHECKS}
    with open(path, errors="replace") as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 6:
                continue
            for check, (delay, kinds) in CHECKS.items():
                if fields[1] == delay and fields[2] in kinds:
                    slack = float(fields[4])
                    endpoint = fields[5]
                    if endpoint not in found[check] or slack < found[check][endpoint]:
                        found[check][endpoint] = slack
    if not found["setup"] or not found["hold"]:
        fail(f"no setup or hold slacks in {path}")
    return found


def worst(slacks, count):
    return sorted(slacks, key=lambda endpoint: (slacks[endpoint], endpoint))[:count]


# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------

def command_list(options):
    with open(options.output, "w") as handle:
        handle.write("scene\tcheck\tendpoint\n")
        for mode in MODES:
            for corner, scene in CORNERS:
                found = signoff_slacks(options.signoff, mode, corner)
                for check in CHECKS:
                    for endpoint in worst(found[check], options.count):
                        handle.write(f"{scene_name(mode, scene)}\t{check}\t{endpoint}\n")


def read_flow(path):
    flow = {}
    flow_worst = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            key = (row["scene"], row["check"])
            slack = None if row["slack_ns"] == "none" else float(row["slack_ns"])
            if slack is not None:
                previous = flow.setdefault(key, {}).get(row["endpoint"])
                if previous is None or slack < previous:
                    flow[key][row["endpoint"]] = slack
            if row["source"] == "flow":
                flow_worst.setdefault(key, []).append(row["endpoint"])
    return flow, flow_worst


def reasons_of(path):
    reasons = []
    if path:
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                if line and not line.startswith("#"):
                    pattern, reason = line.split(None, 1)
                    reasons.append((pattern, reason))
    return reasons


def reason_for(reasons, mode, corner, check, endpoint):
    import fnmatch
    for pattern, reason in reasons:
        parts = pattern.split(":")
        if len(parts) == 4 and all(fnmatch.fnmatchcase(value, part)
                                   for value, part in zip((mode, corner, check, endpoint), parts)):
            return reason
    return ""


def command_table(options):
    flow, flow_worst = read_flow(options.flow)
    on_spef, _ = read_flow(options.flow_signoff_spef)
    reasons = reasons_of(options.reasons)
    summary = []
    details = []
    unexplained = 0
    for mode in MODES:
        for corner, scene in CORNERS:
            found = signoff_slacks(options.signoff, mode, corner)
            for check in CHECKS:
                key = (scene_name(mode, scene), check)
                if key not in flow or key not in flow_worst:
                    fail(f"no flow slacks for {key[0]} {check}")
                listed = worst(found[check], options.count)
                endpoints = listed + [endpoint for endpoint in flow_worst[key] if endpoint not in listed]
                largest = 0.0
                over = 0
                for endpoint in endpoints:
                    signoff = found[check].get(endpoint)
                    timed = flow[key].get(endpoint)
                    if signoff is None or timed is None:
                        difference = None
                    else:
                        difference = 1000.0 * (timed - signoff)
                        largest = max(largest, abs(difference))
                    reason = ""
                    respun = on_spef.get(key, {}).get(endpoint)
                    if difference is None or abs(difference) > AGREE_PS:
                        over += 1
                        reason = reason_for(reasons, mode, corner, check, endpoint)
                        if (not reason and difference is not None and respun is not None
                                and abs(1000.0 * (respun - signoff)) <= AGREE_PS):
                            reason = "extraction"
                        if not reason:
                            unexplained += 1
                            reason = "no reason given"
                    details.append((mode, corner, check, endpoint, signoff, timed, respun, difference, reason))
                summary.append((mode, corner, check, len(endpoints), min(found[check].values()),
                                min(flow[key].values()), largest, over))

    def slack_text(value):
        return "not timed" if value is None else f"{1000.0 * value:+.1f}"

    lines = []
    lines.append(".. " + "=" * 75)
    lines.append(".. timing_correlation.rst : flow slacks against sign-off slacks")
    lines.append(".. " + "=" * 75)
    lines.append(".. Generated by scripts/timing_correlation.py (make timing-correlation); do not edit.")
    lines.append("")
    lines.append("=" * 44)
    lines.append(f"Timing correlation of run {options.run}")
    lines.append("=" * 44)
    lines.append("")
    lines.append(f"Each mode at SS and FF is timed by the flow's final report view (extracted")
    lines.append(f"wires read back as SPEF, constraints read on them) and by the sign-off")
    lines.append(f"command. The endpoints are the {options.count} worst of each check in the")
    lines.append(f"sign-off command's list and the {options.count} worst in the flow's, in ps.")
    lines.append(f"Differences over {AGREE_PS:.0f} ps carry their reason. The flow's view is also timed")
    lines.append(f"on the sign-off command's own SPEF (column Flow, SO SPEF). Where that")
    lines.append(f"comes within {AGREE_PS:.0f} ps of sign-off, the difference lies in the two extractions")
    lines.append(f"of the same wires, and the reason reads extraction.")
    lines.append("")
    lines.append("1 Summary")
    lines.append("=========")
    lines.append("")
    lines.append("The table gives the worst slack of each check by both and the largest")
    lines.append("difference over the compared endpoints.")
    lines.append("")
    header = ("Mode", "Corner", "Check", "Endpoints", "Sign-off", "Flow", "Largest", "Over 5 ps")
    rows = [(mode, corner, check, str(count), f"{1000.0 * signoff:+.1f}", f"{1000.0 * timed:+.1f}",
             f"{largest:.1f}", str(over)) for mode, corner, check, count, signoff, timed, largest, over in summary]
    lines.extend(rst_table(header, rows))
    lines.append("")
    lines.append("2 Endpoints")
    lines.append("===========")
    lines.append("")
    lines.append("The table lists every compared endpoint. A difference is the flow's slack")
    lines.append("less the sign-off command's.")
    lines.append("")
    header = ("Mode", "Corner", "Check", "Endpoint", "Sign-off", "Flow", "Flow, SO SPEF", "Difference", "Reason")
    rows = [(mode, corner, check, endpoint, slack_text(signoff), slack_text(timed), slack_text(respun),
             "" if difference is None else f"{difference:+.1f}", reason)
            for mode, corner, check, endpoint, signoff, timed, respun, difference, reason in details]
    lines.extend(rst_table(header, rows))
    with open(options.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    total = sum(item[7] for item in summary)
    verdict = "PASS" if unexplained == 0 else "FAIL"
    print(f"{verdict}  timing correlation: {len(details)} endpoints compared, {total} differ by over "
          f"{AGREE_PS:.0f} ps, {unexplained} of them without a reason")
    return 0 if unexplained == 0 else 1


def rst_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        out.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    out.append(rule)
    return out


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("list")
    listing.add_argument("--signoff", required=True)
    listing.add_argument("--count", type=int, default=20)
    listing.add_argument("--output", required=True)
    table = commands.add_parser("table")
    table.add_argument("--signoff", required=True)
    table.add_argument("--flow", required=True)
    table.add_argument("--flow-signoff-spef", required=True)
    table.add_argument("--count", type=int, default=20)
    table.add_argument("--reasons")
    table.add_argument("--run", required=True)
    table.add_argument("--output", required=True)
    options = parser.parse_args()
    if options.command == "list":
        command_list(options)
        return 0
    return command_table(options)


if __name__ == "__main__":
    sys.exit(main())
