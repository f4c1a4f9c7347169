# ==============================================================================
# exceptions.py  Table of the endpoints under each timing exception
# ==============================================================================

import argparse
import collections
import csv
import os
import re
import sys

MODES = ["func", "shift", "mbist"]
PATH_COMMANDS = {"set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path"}


def fail(message):
    print(f"FAIL  exceptions: {message}")
    sys.exit(1)


def group_of(endpoint):
    """Unit, register group and pin of an endpoint, with bit indices folded."""
    if "/" not in endpoint:
        return ("(port)", re.sub(r"\[\d+\]", "[*]", endpoint), "")
    instance, pin = endpoint.rsplit("/", 1)
    instance = re.sub(r"\$_[A-Za-z0-9_]+$", "", instance)
    instance = re.sub(r"\[\d+\]", "[*]", instance)
    instance = re.sub(r"_\d+$", "_*", instance)
    pin = re.sub(r"\[\d+\]", "[*]", pin)
    unit, _, rest = instance.partition(".")
    if not rest:
        unit, rest = "(top)", instance
    return (unit, rest, pin)


def read_rows(paths, root):
    rows = []
    for path in paths:
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
        with open(path, newline="") as stream:
            reader = csv.DictReader(stream, delimiter="\t")
            if reader.fieldnames != ["mode", "site", "command", "check", "endpoint"]:
                fail(f"{path} has an unexpected header")
            for row in reader:
                if None in row.values() or row["mode"] not in MODES:
                    fail(f"{path}: unparsed line {row}")
                if row["site"].startswith(root):
                    row["site"] = row["site"][len(root):]
                rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("--root", default=os.getcwd() + "/")
    parser.add_argument("tables", nargs="+")
    arguments = parser.parse_args()

    rows = read_rows(arguments.tables, arguments.root)
    modes = [mode for mode in MODES if any(row["mode"] == mode for row in rows)]
    if not modes:
        fail("no mode was measured")

    timed = collections.defaultdict(set)
    covered = collections.defaultdict(lambda: collections.defaultdict(set))
    for row in rows:
        if row["command"] == "timed":
            timed[row["mode"]].add(row["endpoint"])
            continue
        key = (row["site"], row["command"], row["check"])
        covered[key][row["mode"]]
        if row["endpoint"] != "-":
            covered[key][row["mode"]].add(row["endpoint"])

    def site_order(key):
        path, _, line = key[0].rpartition(":")
        return (path, int(line) if line.isdigit() else 0)

    keys = sorted(covered, key=site_order)
    lines = []
    rule = "=" * 30 + "  " + "=" * 18 + "  " + "=" * 7 + "  " + "  ".join("=" * 7 for _ in modes)

    # Summary
    lines += ["Endpoints under each exception", "", rule]
    lines.append(f"{'SDC line':30s}  {'Command':18s}  {'Check':7s}  " + "  ".join(f"{mode:>7s}" for mode in modes))
    lines.append(rule)
    for key in keys:
        site, command, check = key
        counts = "  ".join(f"{len(covered[key][mode]):7d}" for mode in modes)
        lines.append(f"{site:30s}  {command:18s}  {check:7s}  {counts}")
    lines.append(rule)
    path_keys = [key for key in keys if key[1] in PATH_COMMANDS]
    statement_sum = {mode: sum(len(covered[key][mode]) for key in path_keys) for mode in modes}
    distinct = {mode: len(set().union(*(covered[key][mode] for key in path_keys))) for mode in modes}
    lines.append(f"{'Path exceptions, summed':30s}  {'':18s}  {'':7s}  " + "  ".join(f"{statement_sum[mode]:7d}" for mode in modes))
    lines.append(f"{'Path exceptions, distinct':30s}  {'':18s}  {'':7s}  " + "  ".join(f"{distinct[mode]:7d}" for mode in modes))
    lines.append(f"{'Timed endpoints':30s}  {'':18s}  {'':7s}  " + "  ".join(f"{len(timed[mode]):7d}" for mode in modes))
    lines.append(rule)
    lines.append("")
    lines.append(f"Summed over modes: {sum(statement_sum.values())} excepted of {sum(len(timed[mode]) for mode in modes)} timed endpoints.")
    lines.append("")

    # Groups
    group_rule = "=" * 10 + "  " + "=" * 40 + "  " + "=" * 8 + "  " + "  ".join("=" * 7 for _ in modes)
    for key in keys:
        site, command, check = key
        groups = collections.defaultdict(collections.Counter)
        for mode in modes:
            for endpoint in covered[key][mode]:
                groups[group_of(endpoint)][mode] += 1
        lines += [f"{site}  {command}  {check}", "", group_rule]
        lines.append(f"{'Unit':10s}  {'Group':40s}  {'Pin':8s}  " + "  ".join(f"{mode:>7s}" for mode in modes))
        lines.append(group_rule)
        if not groups:
            lines.append(f"{'none':10s}")
        for group in sorted(groups):
            unit, name, pin = group
            counts = "  ".join(f"{groups[group][mode]:7d}" for mode in modes)
            lines.append(f"{unit:10s}  {name:40s}  {pin:8s}  {counts}")
        lines += [group_rule, ""]

    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines))
    print("\n".join(lines[: 6 + len(keys) + 6]))


if __name__ == "__main__":
    main()
