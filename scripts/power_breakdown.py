#!/usr/bin/env python3
# ==============================================================================
# power_breakdown.py  Cell power of the workloads by unit and kind
# ==============================================================================

import argparse
import json
import multiprocessing
import os
import re
import sys
import threading
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_ratio import read_json, read_log  # noqa: E402

UNITS      = ("u_clkrst", "u_ring", "u_mbist", "u_pfq", "u_lookup", "u_mshr", "u_data", "u_decode", "u_stage",
              "u_issue")
GATE_UNITS = ("u_pfq", "u_lookup", "u_mshr", "u_data", "u_decode", "u_stage", "u_issue", "u_mbist", "u_ring")
TREE       = "free-running tree"
TAPS       = "macro taps"
SPARES     = "spare cells"
PORTS      = "port buffers"
ROWS       = UNITS + (TREE, TAPS, SPARES, PORTS)
KINDS      = ("clock", "flops", "logic")
RUNS       = (("idle", "idle"), ("quarter", "quarter"), ("quarter_issues", "quarter_issues"), ("hits", "hits"),
              ("full", "workload"))
CLOCKS     = ("core_clk", "ring_clk")
HANDSHAKES = {"requests": ("pref_valid", "pref_ready"), "issues": ("tex_valid", "tex_ready"),
              "fills": ("fill_valid",), "misses": ("miss_valid", "miss_ready"), "writes": ("ureg_valid", "ureg_ready")}
FREE       = 0

BUFFER_MASTER = re.compile(r"^(BUF|HB|INV|CKINV)")
FLOP_MASTER   = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
PORT_BUFFER   = re.compile(r"^(input\d+|output\d+|port_buffer_\d+|scan_en_buffer|scan_mode_buffer)$")
HOLD_BUFFER   = re.compile(r"^hold\d+$")


def clean(name):
    return name.replace("\\", "").strip()


def prefix(name):
    return name.split(".")[0] if "." in name else None


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------


def read_lef(paths):
    directions = {}
    macro = pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] in (pin, macro):
                    pin = None if words[1] == pin else pin
                    macro = None if words[1] == macro else macro
    return directions


class Netlist:
    def __init__(self, path, directions, macros):
        self.path = path
        with open(path) as handle:
            text = handle.read()
        body = text[text.index(");") + 2:]
        self.ports = {}
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            bits = []
            if width:
                high, low = map(int, width[1:-1].split(":"))
                bits = range(min(high, low), max(high, low) + 1)
            for name in names.replace(",", " ").split():
                for bit in bits:
                    self.ports[f"{name}[{bit}]"] = direction
                if not width:
                    self.ports[name] = direction

        self.master = {}
        self.pins = {}
        self.driver = {}
        self.sinks = defaultdict(list)
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$\[\]\.]+)\s*\((.*?)\);", re.S | re.M)
        connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")
        for match in pattern.finditer(body):
            master, name = match.group(1), clean(match.group(2))
            if master in ("wire", "input", "output", "assign", "module"):
                continue
            if master not in directions:
                raise ValueError(f"{path}: no LEF for {master} ({name})")
            self.master[name] = master
            pins = {}
            for pin, net in connection.findall(match.group(3)):
                if not net:
                    continue

                # A bus pin of a macro is a concatenation, most significant bit first.
                if net.startswith("{"):
                    items = [item.strip() for item in net[1:-1].split(",")]
                    bits = [(f"{pin}[{len(items) - 1 - number}]", item) for number, item in enumerate(items)]
                else:
                    bits = [(pin, net)]
                for bit, item in bits:
                    if not item or "'" in item:
                        continue
                    item = clean(item)
                    pins[bit] = item
                    if directions[master].get(bit) == "OUTPUT":
                        self.driver[item] = (name, bit)
                    else:
                        self.sinks[item].append((name, bit))
            self.pins[name] = pins
        self.directions = directions
        self.macros = {name for name, master in self.master.items() if master in macros}

    def outputs(self, name):
        master = self.master[name]
        return [net for pin, net in self.pins[name].items() if self.directions[master].get(pin) == "OUTPUT"]

    def inputs(self, name):
        master = self.master[name]
        return [(pin, net) for pin, net in self.pins[name].items() if self.directions[master].get(pin) != "OUTPUT"]


# ------------------------------------------------------------------------------
# Attribution
# ------------------------------------------------------------------------------


class Design:
    """Row, kind and clock source of every standard cell."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.row = {}
        self.kind = {}
        self.share = {}
        self.gate_of = {}
        self.gate_unit = {}
        self.gate_parent = {}
        self.clock_root = {}
        self.hold = set()
        self.forward_memo = {}
        self.backward_memo = {}
        master = netlist.master

        self.gates = sorted(name for name in master if master[name].startswith("ICG"))
        self.flops = sorted(name for name in master if FLOP_MASTER.match(master[name]))
        for gate in self.gates:
            match = re.match(r"u_clkrst\.gen_core_gate\[(\d+)\]", gate)
            if match:
                self.gate_unit[gate] = GATE_UNITS[int(match.group(1))]
            elif gate.startswith("u_clkrst.u_ring_gate"):
                self.gate_unit[gate] = "u_ring"
            elif gate.startswith("sram_clock_gate"):
                self.gate_unit[gate] = TAPS
            else:
                self.gate_unit[gate] = prefix(gate)

        # Clock network, traced from the clock ports through buffers,
        # inverters and gates
        self.clock_cells = set()
        self.clock_nets = {}
        frontier = [(port, None, port) for port in CLOCKS]
        while frontier:
            net, gate, root = frontier.pop()
            self.clock_nets[net] = (gate, root)
            for name, pin in netlist.sinks.get(net, ()):
                if name in self.clock_cells:
                    continue
                if master[name].startswith("ICG") and pin == "CLK":
                    self.clock_cells.add(name)
                    self.gate_parent[name] = gate
                    self.gate_of[name] = gate
                    self.clock_root[name] = root
                    frontier += [(out, name, root) for out in netlist.outputs(name)]
                elif BUFFER_MASTER.match(master[name]) and name not in netlist.macros and pin == "A":
                    self.clock_cells.add(name)
                    self.gate_of[name] = gate
                    self.clock_root[name] = root
                    frontier += [(out, gate, root) for out in netlist.outputs(name)]
        for name in self.flops + sorted(netlist.macros):
            net = netlist.pins[name].get("CLK", netlist.pins[name].get("clk"))
            gate, root = self.clock_nets.get(net, (None, None))
            self.gate_of[name] = gate
            self.clock_root[name] = root

        for name in master:
            if name in netlist.macros:
                self.row[name] = prefix(name)
                continue
            self.kind[name] = ("clock" if name in self.clock_cells else
                               "flops" if FLOP_MASTER.match(master[name]) else "logic")
            if HOLD_BUFFER.match(name):
                self.hold.add(name)
            row = self.named_row(name)
            if row:
                self.row[name] = row
        for name in master:
            if name not in netlist.macros and name not in self.row:
                self.share[name] = self.forward(name)
        for name, row in self.row.items():
            if name not in netlist.macros:
                self.share[name] = {row: 1.0}

    def named_row(self, name):
        """Row of a cell that its name or its place in the clock tree settles."""
        if name.startswith("spare_"):
            return SPARES
        if PORT_BUFFER.match(name):
            return PORTS
        if name.startswith(("sram_clock_tap", "sram_clock_gate")):
            return TAPS
        unit = prefix(name)
        if unit in UNITS:
            return unit
        if name in self.clock_cells:
            gate = self.gate_of.get(name)
            return self.gate_unit[gate] if gate else TREE
        return None

    # Logic, hold and repair buffers count to the registers, macros and gates
    # that they feed, split evenly over their sink pins. What reaches an output
    # port, or nothing, counts to the cells that feed it instead.
    def forward(self, name):
        memo = self.forward_memo
        if name in memo:
            return memo[name]
        memo[name] = {}
        share = Counter()
        loads = 0
        for net in self.netlist.outputs(name):
            if self.netlist.ports.get(net) == "output":
                share["output port"] += 1.0
                loads += 1
            for sink, _ in self.netlist.sinks.get(net, ()):
                loads += 1
                row = self.row.get(sink)
                if row:
                    share[row] += 1.0
                else:
                    for key, value in self.forward(sink).items():
                        share[key] += value
        backward = None
        for key in ("output port", "none"):
            if key in share:
                backward = backward or self.backward(name)
                for row, value in backward.items():
                    share[row] += share[key] * value
                del share[key]
        if loads == 0 or sum(share.values()) == 0:
            share = Counter(self.backward(name))
        total = sum(share.values())
        memo[name] = {key: value / total for key, value in share.items()} if total else {PORTS: 1.0}
        return memo[name]

    def backward(self, name):
        memo = self.backward_memo
        if name in memo:
            return memo[name]
        memo[name] = {}
        share = Counter()
        for _, net in self.netlist.inputs(name):
            source = self.netlist.driver.get(net)
            if source is None:
                if self.netlist.ports.get(net) == "input":
                    share[PORTS] += 1.0
                continue
            row = self.row.get(source[0])
            if row:
                share[row] += 1.0
            else:
                for key, value in self.backward(source[0]).items():
                    share[key] += value
        total = sum(share.values())
        memo[name] = {key: value / total for key, value in share.items()} if total else {PORTS: 1.0}
        return memo[name]

    def clock_pin_sources(self):
        """The gate that clocks each flip-flop, macro and gate directly, None on a free-running tree."""
        return {name: self.gate_of.get(name) for name in self.flops + self.gates + sorted(self.netlist.macros)}

    def ancestors(self, gate):
        chain = []
        while gate:
            chain.append(gate)
            gate = self.gate_parent.get(gate)
        return chain

    def feed_port(self, name):
        """The input port that a buffer chain starts from, or None."""
        seen = 0
        while seen < 64:
            inputs = self.netlist.inputs(name)
            if len(inputs) != 1 or not BUFFER_MASTER.match(self.netlist.master[name]):
                return None
            net = inputs[0][1]
            if self.netlist.ports.get(net) == "input":
                return re.sub(r"\[\d+\]$", "", net)
            source = self.netlist.driver.get(net)
            if source is None:
                return None
            name = source[0]
            seen += 1
        return None


# ------------------------------------------------------------------------------
# Power reports
# ------------------------------------------------------------------------------


class Run:
    def __init__(self, role, test, power_dir):
        self.role = role
        self.test = test
        activity = os.path.join(power_dir, "activity", test)
        report = os.path.join(power_dir, role)
        bench = read_log(os.path.join(activity, "bench.log"))
        if not bench["bench_passed"] or bench["bench_errors"]:
            raise ValueError(f"{role}: the bench did not pass on the netlist")
        self.start = bench["figures"]["window_start_ns"]
        self.end = bench["figures"]["window_end_ns"]
        self.window_ns = self.end - self.start
        self.vcd = os.path.join(activity, "activity.vcd")
        self.groups = read_json(os.path.join(report, "power.json"))
        self.power = {}
        for entry in read_json(os.path.join(report, "instances.json")):
            self.power[clean(entry["name"])] = (1000.0 * entry["internal"], 1000.0 * entry["switching"],
                                                1000.0 * entry["leakage"])
        self.activity = None

    def group(self, name, part="total"):
        return 1000.0 * self.groups[name][part]

    def cells(self):
        return self.group("Total") - self.group("Macro")


# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------


class Probe:
    """The VCD signals of interest and what each stands for."""

    def __init__(self, design):
        self.design = design
        self.gate_index = {gate: index + 1 for index, gate in enumerate(design.gates)}
        self.mask = {}
        self.logic = [name for name in design.kind if design.kind[name] == "logic"]
        sources = design.clock_pin_sources()

        # Gates whose clock a net's value reaches by the next edge. Output
        # ports and the enables of gates on a free-running tree are always read.
        netlist = design.netlist
        memo = {}

        def reach(name):
            if name in memo:
                return memo[name]
            memo[name] = 0
            bits = 0
            for net in netlist.outputs(name):
                if netlist.ports.get(net) == "output":
                    bits |= 1 << FREE
                for sink, _ in netlist.sinks.get(net, ()):
                    if sink in sources:
                        gate = sources[sink]
                        bits |= 1 << (self.gate_index[gate] if gate else FREE)
                    elif design.kind.get(sink) == "clock":
                        bits |= 1 << FREE
                    else:
                        bits |= reach(sink)
            memo[name] = bits
            return bits

        for name in self.logic:
            self.mask[name] = reach(name) or 1 << FREE


def scan_vcd(path, probe):
    design = probe.design
    wanted = {}
    for gate in design.gates:
        wanted[(gate, "GCLK")] = ("gate", gate)
    for flop in design.flops:
        pin = "QN" if "QN" in design.netlist.pins[flop] else "Q"
        wanted[(flop, pin)] = ("flop", flop)
        wanted[(flop, "CLK")] = ("clock", flop)
    for name in probe.logic:
        for net in design.netlist.outputs(name):
            pin = next(pin for pin, value in design.netlist.pins[name].items() if value == net)
            wanted[(name, pin)] = ("logic", name)
    top = {"core_clk": ("core_clk", None)}
    for signals in HANDSHAKES.values():
        for signal in signals:
            top[signal] = ("port", signal)

    roles = defaultdict(list)
    scopes = []
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("$enddefinitions"):
                break
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scopes.append(words[2])
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var" and words[2] == "1":
                identifier, name = words[3], words[4]
                if len(scopes) == 2 and name in top:
                    roles[identifier].append(top[name])
                elif len(scopes) == 3 and (scopes[2], name) in wanted:
                    roles[identifier].append(wanted[(scopes[2], name)])
    return scan_body(path, probe, dict(roles))


def scan_body(path, probe, roles):
    design = probe.design
    clock_ids = [identifier for identifier, items in roles.items() if ("core_clk", None) in items]
    if len(clock_ids) != 1:
        raise ValueError(f"{path}: core_clk not found once among the dumped signals")
    clock_id = clock_ids[0]
    port_ids = {item[1]: identifier for identifier, items in roles.items() for item in items if item[0] == "port"}
    missing = [signal for signals in HANDSHAKES.values() for signal in signals if signal not in port_ids]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)} in the dump")

    gate_ids = {}
    flop_ids = defaultdict(list)
    clock_pin_ids = defaultdict(list)
    logic_ids = defaultdict(list)
    for identifier, items in roles.items():
        for kind, name in items:
            if kind == "gate":
                gate_ids[identifier] = probe.gate_index[name]
            elif kind == "flop":
                flop_ids[identifier].append(name)
            elif kind == "clock":
                clock_pin_ids[identifier].append(name)
            elif kind == "logic":
                logic_ids[identifier].append(name)
    direct = {flop: probe.gate_index[design.gate_of[flop]] if design.gate_of[flop] else FREE for flop in design.flops}
    masks = {identifier: 0 for identifier in logic_ids}
    for identifier, names in logic_ids.items():
        for name in names:
            masks[identifier] |= probe.mask[name]

    value = {}
    counts = Counter()
    rises = Counter()
    flop_toggles = Counter()
    toggles = Counter()
    unused = Counter()
    opened = []
    changed = []
    pending = []
    bucket_toggles = Counter()
    bucket_open = set()
    bucket_changed = set()
    cycle = -1
    interest = set(roles)

    def close_bucket():
        opened.append(bucket_open)
        changed.append(bucket_changed)
        pending.append(bucket_toggles)
        # The toggles of a cycle are read at the next edge, so they are judged
        # once the gates of that edge are known.
        if len(pending) >= 2:
            judge(pending[-2], opened[-1])
            pending[-2] = None

    def judge(bucket, gates):
        mask = 1 << FREE
        for gate in gates:
            mask |= 1 << gate
        for identifier, number in bucket.items():
            if not masks[identifier] & mask:
                unused[identifier] += number

    block = []
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("$enddefinitions"):
                break
        for line in handle:
            head = line[0]
            if head == "#":
                if block:
                    rose = any(identifier == clock_id and level == "1" and value.get(clock_id) == "0"
                               for identifier, level in block)
                    if rose:
                        if cycle >= 0:
                            close_bucket()
                        cycle += 1
                        bucket_toggles, bucket_open, bucket_changed = Counter(), set(), set()
                        for event, signals in HANDSHAKES.items():
                            if all(value.get(port_ids[signal]) == "1" for signal in signals):
                                counts[event] += 1
                    for identifier, level in block:
                        old = value.get(identifier)
                        value[identifier] = level
                        if old is None or old == level or old not in "01" or level not in "01":
                            continue
                        if identifier in gate_ids and level == "1":
                            bucket_open.add(gate_ids[identifier])
                        if identifier in flop_ids:
                            for flop in flop_ids[identifier]:
                                flop_toggles[flop] += 1
                                bucket_changed.add(direct[flop])
                        if identifier in clock_pin_ids and level == "1":
                            rises[identifier] += 1
                        if identifier in logic_ids:
                            toggles[identifier] += 1
                            if cycle >= 0:
                                bucket_toggles[identifier] += 1
                    block = []
            elif head in "01xzXZ":
                identifier = line[1:].rstrip("\n")
                if identifier in interest:
                    block.append((identifier, head.lower()))
    if block:
        for identifier, level in block:
            value[identifier] = level
    if cycle >= 0:
        close_bucket()

    activity = {
        "cycles": cycle + 1,
        "counts": dict(counts),
        "opened": opened,
        "changed": changed,
        "flop_toggles": dict(flop_toggles),
        "flop_rises": {flop: rises[identifier] for identifier, flops in clock_pin_ids.items() for flop in flops},
        "toggles": {name: toggles[identifier] for identifier, names in logic_ids.items() for name in names},
        "unused": {name: unused[identifier] for identifier, names in logic_ids.items() for name in names},
    }
    return activity


SHARED_PROBE = None


def load_activity_shared(run, folder):
    return load_activity(run, SHARED_PROBE, folder)


def load_activity(run, probe, folder):
    """The summary of a run's dump, kept beside the reports and renewed when the dump is newer."""
    path = os.path.join(folder, f"{run.role}.activity.json")
    inputs = (run.vcd, probe.design.netlist.path, os.path.abspath(__file__))
    if os.path.exists(path) and all(os.path.getmtime(path) > os.path.getmtime(item) for item in inputs):
        with open(path) as handle:
            return json.load(handle)
    activity = scan_vcd(run.vcd, probe)
    activity["opened"] = [sorted(cycle) for cycle in activity["opened"]]
    activity["changed"] = [sorted(cycle) for cycle in activity["changed"]]
    os.makedirs(folder, exist_ok=True)
    with open(path + ".part", "w") as handle:
        json.dump(activity, handle)
    os.replace(path + ".part", path)
    return activity


# ------------------------------------------------------------------------------
# Breakdown
# ------------------------------------------------------------------------------


class Breakdown:
    def __init__(self, design, probe, runs):
        self.design = design
        self.probe = probe
        self.runs = runs
        self.table = {}
        self.hold = {}
        for run in runs.values():
            self.split(run)
        self.clock_pulse = self.pulse_energy()
        self.source_memo = {}

    def split(self, run):
        design = self.design
        table = defaultdict(float)
        hold = defaultdict(float)
        missing = [name for name in design.kind if name not in run.power]
        if missing:
            raise ValueError(f"{run.role}: {len(missing)} cells lack a power figure, such as {missing[0]}")
        for name, kind in design.kind.items():
            internal, switching, leakage = run.power[name]
            for row, share in design.share[name].items():
                table[(row, kind)] += share * (internal + switching)
                table[(row, "leakage")] += share * leakage
            if name in design.hold:
                hold[kind] += internal + switching
                hold["leakage"] += leakage
        self.table[run.role] = table
        self.hold[run.role] = hold

    def kind_totals(self, role):
        table = self.table[role]
        return {kind: sum(table[(row, kind)] for row in ROWS) for kind in KINDS + ("leakage",)}

    def row_total(self, role, row):
        return sum(self.table[role][(row, kind)] for kind in KINDS + ("leakage",))

    def macros(self, role):
        run = self.runs[role]
        return sum(sum(run.power[name]) for name in self.design.netlist.macros)

    # Energy of one clock pulse at a flip-flop's clock pin, by master, from
    # the flops whose output never changed in the full-load window
    def pulse_energy(self):
        run = self.runs["full"]
        activity = run.activity
        samples = defaultdict(list)
        for flop in self.design.flops:
            rises = activity["flop_rises"].get(flop, 0)
            if rises >= 100 and activity["flop_toggles"].get(flop, 0) == 0:
                samples[self.design.netlist.master[flop]].append(run.power[flop][0] * run.window_ns / rises)
        return {master: sorted(values)[len(values) // 2] for master, values in samples.items()}

    def flop_pulse(self, flop):
        master = self.design.netlist.master[flop]
        if master in self.clock_pulse:
            return self.clock_pulse[master]
        stem = re.sub(r"_ASAP7.*", "", master)
        near = [value for other, value in self.clock_pulse.items() if other.startswith(stem)]
        return sum(near) / len(near) if near else max(self.clock_pulse.values())

    # ------------------------------------------------------------------------------
    # Gates against transfers
    # ------------------------------------------------------------------------------

    def gate_figures(self, role):
        design = self.design
        run = self.runs[role]
        activity = run.activity
        index = self.probe.gate_index
        cycles = activity["cycles"]
        lineage = {index[gate]: [index[item] for item in design.ancestors(gate)] for gate in design.gates}
        opened = Counter()
        moved = Counter()
        both = Counter()
        for gates, changed in zip(activity["opened"], activity["changed"]):
            reached = set()
            for gate in changed:
                if gate != FREE:
                    reached.update(lineage[gate])
            gates = set(gates)
            for gate in gates:
                opened[gate] += 1
            for gate in reached:
                moved[gate] += 1
                if gate in gates:
                    both[gate] += 1

        subtree = defaultdict(float)
        flops = defaultdict(list)
        for name in design.clock_cells:
            gate = design.gate_of.get(name)
            if gate:
                internal, switching, _ = run.power[name]
                subtree[gate] += internal + switching
        for flop in design.flops:
            if design.gate_of[flop]:
                flops[design.gate_of[flop]].append(flop)

        figures = []
        for gate in design.gates:
            number = index[gate]
            idle_open = opened[number] - both[number]
            wasted_clock = subtree[gate] * idle_open / opened[number] if opened[number] else 0.0
            unloaded = sum(max(0, activity["flop_rises"].get(flop, 0) - activity["flop_toggles"].get(flop, 0))
                           * self.flop_pulse(flop) for flop in flops[gate]) / run.window_ns
            figures.append({
                "gate": gate, "unit": design.gate_unit[gate], "flops": len(flops[gate]),
                "open": opened[number] / cycles, "transfer": moved[number] / cycles,
                "idle_open": idle_open / cycles, "clock_mw": subtree[gate],
                "wasted_clock": wasted_clock, "unloaded": unloaded,
            })
        return figures

    # ------------------------------------------------------------------------------
    # Causes
    # ------------------------------------------------------------------------------

    def causes(self, role):
        design = self.design
        run = self.runs[role]
        activity = run.activity
        gates = self.gate_figures(role)
        result = Counter()
        for name in design.clock_cells:
            if design.gate_of.get(name) is None:
                internal, switching, _ = run.power[name]
                result["free-running tree and unit gate cells"] += internal + switching
        result["gated clock network pulsed with no transfer below"] = sum(item["wasted_clock"] for item in gates)
        loaded = 0.0
        for flop in design.flops:
            rises = activity["flop_rises"].get(flop, 0)
            still = max(0, rises - activity["flop_toggles"].get(flop, 0))
            loaded += still * self.flop_pulse(flop) / run.window_ns
        result["flip-flops clocked with no change of output"] = loaded
        for name in self.probe.logic:
            toggles = activity["toggles"].get(name, 0)
            if not toggles:
                continue
            internal, switching, _ = run.power[name]
            wasted = (internal + switching) * activity["unused"].get(name, 0) / toggles
            if PORT_BUFFER.match(name) or (name in design.hold and design.feed_port(name)):
                result["port and hold buffers toggling into closed registers"] += wasted
            else:
                result["logic toggling into registers not clocked at the next edge"] += wasted
        result["leakage"] = self.kind_totals(role)["leakage"]
        return result

    # ------------------------------------------------------------------------------
    # Idle
    # ------------------------------------------------------------------------------

    def idle_groups(self, role="idle"):
        design = self.design
        run = self.runs[role]
        groups = defaultdict(lambda: [0, 0.0])
        for name, kind in design.kind.items():
            internal, switching, _ = run.power[name]
            label = self.idle_label(name, kind)
            groups[label][0] += 1
            groups[label][1] += internal + switching
        return groups

    def idle_label(self, name, kind):
        design = self.design
        root = design.clock_root.get(name)
        if kind == "clock":
            if name.startswith("u_clkrst."):
                return "unit gates in u_clkrst"
            if name.startswith("sram_clock"):
                return "macro taps"
            gate = design.gate_of.get(name)
            if gate is None:
                return f"free-running tree of {root}"
            return f"clock buffers and local gates of {design.gate_unit[gate]}"
        if kind == "flops":
            if name.startswith("spare_"):
                return "spare flip-flops on core_clk"
            unit = prefix(name) or "top"
            if design.gate_of.get(name) is None:
                return f"ungated flip-flops of {unit} on {root}"
            return f"gated flip-flops of {unit}"
        if name.startswith("spare_"):
            return "spare logic"
        if PORT_BUFFER.match(name):
            port = design.feed_port(name)
            return f"input buffers of {port}" if port else "output buffers"
        if name in design.hold:
            port = design.feed_port(name)
            if port:
                return f"hold buffers behind {port}"
            share = design.share[name]
            return f"hold buffers of {max(share, key=share.get)}"
        ports, registers = self.sources(name)
        share = design.share[name]
        unit = max(share, key=share.get)
        if ports and not registers:
            return f"logic of {unit} fed only by {' and '.join(sorted(ports))}"
        return f"logic of {unit}"

    def sources(self, name):
        """Input ports and whether any register or macro feeds a cell through logic."""
        memo = self.source_memo
        if name in memo:
            return memo[name]
        memo[name] = (frozenset(), False)
        design = self.design
        ports = set()
        registers = False
        for _, net in design.netlist.inputs(name):
            if design.netlist.ports.get(net) == "input":
                ports.add(re.sub(r"\[\d+\]$", "", net))
                continue
            source = design.netlist.driver.get(net)
            if source is None:
                continue
            if design.kind.get(source[0]) == "logic" and not source[0].startswith("spare_"):
                more, seen = self.sources(source[0])
                ports |= more
                registers |= seen
            elif design.kind.get(source[0]) != "logic":
                registers = True
        memo[name] = (frozenset(ports), registers)
        return memo[name]


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------


def rst_table(header, rows, first_width=None):
    cells = [list(header)] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    if first_width:
        widths[0] = max(widths[0], first_width)
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                         for column, (cell, width) in enumerate(zip(row, widths))).rstrip()

    return "\n".join([rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule])


def mw(value):
    return f"{value:.3f}"


def percent(value):
    return f"{100.0 * value:.1f}"


def section(title, underline="-"):
    section.number += 1
    title = f"{section.chapter}.{section.number} {title}"
    return f"{title}\n{underline * len(title)}\n"


section.chapter = 5
section.number = 0


class Report:
    def __init__(self, breakdown):
        self.breakdown = breakdown
        self.runs = breakdown.runs
        self.parts = []

    def add(self, text):
        self.parts.append(text.rstrip("\n") + "\n")

    def counts(self, role):
        return self.runs[role].activity["counts"]

    def write(self):
        self.reproduction()
        self.unit_tables()
        self.events()
        self.gates()
        self.causes()
        self.idle()
        self.arithmetic()
        return "\n".join(self.parts)

    # ------------------------------------------------------------------------------

    def reproduction(self):
        full = self.runs["full"].cells()
        rows = []
        for role, _ in RUNS:
            run = self.runs[role]
            counts = self.counts(role)
            rows.append([role, f"{run.window_ns:.1f}", run.activity["cycles"], counts.get("requests", 0),
                         counts.get("issues", 0), counts.get("fills", 0), counts.get("misses", 0),
                         mw(run.cells()), percent(run.cells() / full), mw(run.group("Clock")),
                         mw(run.group("Sequential")), mw(run.group("Combinational")), mw(run.group("Macro"))])
        self.add(section("Workloads"))
        self.add("Each window, its transfers (handshakes at core_clk edges in the dump) and its power from "
                 "check-power are listed below. The three kinds are the power tool's groups, leakage included.\n")
        self.add(rst_table(["Run", "Window ns", "Cycles", "Requests", "Issues", "Fills", "Misses", "Cells mW",
                            "% full", "Clock", "Sequential", "Logic", "Macros mW"], rows))

    def unit_tables(self):
        breakdown = self.breakdown
        self.add(section("Cell power by unit and kind"))
        self.add("Each table gives a run's standard-cell power in mW. Clock, flops and logic are dynamic power "
                 "(internal and switching), and leakage stands apart. The hold buffers are counted in the rows "
                 "that they serve, and their sum is repeated below the total.\n")
        summary = []
        for role, _ in RUNS:
            table = breakdown.table[role]
            rows = []
            for row in ROWS:
                values = [table[(row, kind)] for kind in KINDS + ("leakage",)]
                rows.append([row] + [mw(value) for value in values] + [mw(sum(values))])
            totals = breakdown.kind_totals(role)
            rows.append(["total"] + [mw(totals[kind]) for kind in KINDS + ("leakage",)]
                        + [mw(sum(totals.values()))])
            hold = breakdown.hold[role]
            rows.append(["of which hold buffers"] + [mw(hold.get(kind, 0.0)) for kind in KINDS + ("leakage",)]
                        + [mw(sum(hold.values()))])
            rows.append(["SRAM macros, apart", "", "", "", "", mw(breakdown.macros(role))])
            self.add(f"Run {role}:\n")
            self.add(rst_table(["Row", "Clock", "Flops", "Logic", "Leakage", "Total"], rows, 28))
        for row in ROWS:
            summary.append([row] + [mw(breakdown.row_total(role, row)) for role, _ in RUNS]
                           + [mw(breakdown.row_total("quarter", row) - breakdown.row_total("idle", row)),
                              mw(breakdown.row_total("full", row) - breakdown.row_total("idle", row))])
        self.add("The totals of each row side by side, with quarter and full load above idle:\n")
        self.add(rst_table(["Row"] + [role for role, _ in RUNS] + ["quarter-idle", "full-idle"], summary, 28))

    def events(self):
        breakdown = self.breakdown
        runs = self.runs

        def delta(role, row):
            return (breakdown.row_total(role, row) - breakdown.row_total("idle", row)) * runs[role].window_ns

        def count(role, event):
            return self.counts(role).get(event, 0)

        rows = []
        sums = Counter()
        for row in ROWS + ("SRAM macros",):
            if row == "SRAM macros":
                energy = {role: (breakdown.macros(role) - breakdown.macros("idle")) * runs[role].window_ns
                          for role, _ in RUNS}
            else:
                energy = {role: delta(role, row) for role, _ in RUNS}
            request = energy["quarter"] / count("quarter", "requests")
            issue = (energy["quarter_issues"] - count("quarter_issues", "requests") * request) \
                / count("quarter_issues", "issues")
            full_request = (energy["full"] - count("full", "issues") * issue) / count("full", "requests")
            hit_request = (energy["hits"] - count("hits", "issues") * issue) / count("hits", "requests")
            fill = (energy["full"] - count("full", "issues") * issue - count("full", "requests") * hit_request) \
                / count("full", "fills")
            figures = (request, issue, full_request, hit_request, fill)
            if row != "SRAM macros":
                for number, value in enumerate(figures):
                    sums[number] += value
            rows.append([row] + [f"{value:.2f}" for value in figures])
        rows.insert(len(ROWS), ["cells"] + [f"{sums[number]:.2f}" for number in range(5)])
        self.add(section("Energy per transfer"))
        self.add("The energy above idle of each row, in pJ (mW times the window in ns), is divided among the "
                 "transfers as follows. A request at quarter load is the quarter run's energy over its "
                 "requests, fills included. An issue is what quarter_issues adds over that many quarter-load "
                 "requests. A request at full load and in the hit stream is what the run leaves after its "
                 "issues, and a fill is what full load leaves after its issues and its requests at the "
                 "hit-stream cost.\n")
        self.add(rst_table(["Row", "Request quarter", "Issue", "Request full", "Request hits", "Fill"], rows, 28))

        # Least-squares costs of a request, an issue and a fill over the four
        # loaded runs, by the normal equations
        loaded = [role for role, _ in RUNS if role != "idle"]
        matrix = [[float(count(role, event)) for event in ("requests", "issues", "fills")] for role in loaded]
        target = [(runs[role].cells() - runs["idle"].cells()) * runs[role].window_ns for role in loaded]
        normal = [[sum(row[i] * row[j] for row in matrix) for j in range(3)]
                  + [sum(row[i] * value for row, value in zip(matrix, target))] for i in range(3)]
        for pivot in range(3):
            for other in range(3):
                if other != pivot:
                    factor = normal[other][pivot] / normal[pivot][pivot]
                    normal[other] = [a - factor * b for a, b in zip(normal[other], normal[pivot])]
        costs = [normal[i][3] / normal[i][i] for i in range(3)]
        fit_rows = []
        for role, row, value in zip(loaded, matrix, target):
            fitted = sum(cost * number for cost, number in zip(costs, row))
            fit_rows.append([role, f"{value:,.0f}", f"{fitted:,.0f}", f"{100.0 * (fitted - value) / value:+.1f}"])
        self.add("A least-squares fit of one cost per request, issue and fill to the cells' energy above idle of "
                 f"the four loaded runs gives {costs[0]:.2f} pJ a request, {costs[1]:.2f} pJ an issue and "
                 f"{costs[2]:.2f} pJ a fill, with the residuals below.\n")
        self.add(rst_table(["Run", "Measured pJ", "Fitted pJ", "Residual %"], fit_rows))

    def gates(self):
        breakdown = self.breakdown
        quarter = {item["gate"]: item for item in breakdown.gate_figures("quarter")}
        full = {item["gate"]: item for item in breakdown.gate_figures("full")}
        rows = []
        for gate in sorted(quarter, key=lambda gate: -(quarter[gate]["wasted_clock"] + quarter[gate]["unloaded"])):
            item, other = quarter[gate], full[gate]
            rows.append([gate.replace(".u_cell", ""), item["unit"], item["flops"], percent(item["open"]),
                         percent(item["transfer"]), percent(item["idle_open"]), mw(item["wasted_clock"]),
                         mw(item["unloaded"]), percent(other["open"]), percent(other["transfer"]),
                         percent(other["idle_open"]), mw(other["wasted_clock"]), mw(other["unloaded"])])
        self.add(section("Clock gates against transfers"))
        self.add("Every clock gate is listed below with the share of core_clk cycles (ring_clk for the ring "
                 "gate's edges, counted against core_clk cycles) in which its output pulses, in which at "
                 "least one flip-flop below it changes its output, and in which it pulses with no such "
                 "change. Flops counts the flip-flops on the gate's own tree, not those behind the gates below it. "
                 "Waste is the power of the clock cells below the gate (down to the next gates) in "
                 "those idle pulses, and unloaded is the clock-pin power of the gate's own flip-flops in "
                 "pulses that left them unchanged. The gates are sorted by the sum of both at quarter load.\n")
        self.add(rst_table(["Gate", "Unit", "Flops", "Q open %", "Q transfer %", "Q idle %", "Q waste",
                            "Q unloaded", "F open %", "F transfer %", "F idle %", "F waste", "F unloaded"],
                           rows))

    def causes(self):
        breakdown = self.breakdown
        roles = ("idle", "quarter", "quarter_issues", "full")
        figures = {role: breakdown.causes(role) for role in roles}
        names = list(figures["full"])
        rows = []
        for name in names:
            rows.append([name] + [mw(figures[role][name]) for role in roles])
        rows.append(["rest, which follows transfers"]
                    + [mw(self.runs[role].cells() - sum(figures[role].values())) for role in roles])
        rows.append(["cells"] + [mw(self.runs[role].cells()) for role in roles])
        self.add(section("Power that does not follow transfers"))
        pulses = ", ".join(f"{master.replace('_ASAP7_75t', '')} {value * 1000.0:.2f} fJ"
                           for master, value in sorted(breakdown.clock_pulse.items()))
        self.add("The candidate causes are measured as below, in mW. A clock pulse at a flip-flop costs "
                 f"({pulses}), measured on the flops whose output never changed at full load. A net's toggle "
                 "is unused when no flip-flop, macro or gate that it reaches through logic is clocked at the "
                 "next core_clk edge, and a cell's unused power is its dynamic power times its output's "
                 "share of unused toggles.\n")
        self.add(rst_table(["Cause"] + list(roles), rows))

    def idle(self):
        breakdown = self.breakdown
        groups = breakdown.idle_groups("idle")
        others = {role: breakdown.idle_groups(role) for role in ("quarter", "full")}
        total = self.runs["idle"].cells()
        rows = []
        shown = 0.0
        for label, (cells, value) in sorted(groups.items(), key=lambda item: -item[1][1])[:30]:
            shown += value
            rows.append([label, cells, mw(value), percent(value / total), mw(others["quarter"][label][1]),
                         mw(others["full"][label][1])])
        leakage = breakdown.kind_totals("idle")["leakage"]
        rows.append(["other groups", "", mw(total - shown - leakage), percent((total - shown - leakage) / total),
                     "", ""])
        rows.append(["leakage of every cell", "", mw(leakage), percent(leakage / total), "", ""])
        self.add(section("Idle"))
        self.add(f"The dynamic power of idle ({mw(total)} mW of cells with leakage) is listed below by group, "
                 "largest first, beside the same groups at quarter and full load. An input or hold buffer "
                 "belongs to a port when a chain of buffers leads back to it.\n")
        self.add(rst_table(["Group", "Cells", "Idle mW", "% idle", "Quarter mW", "Full mW"], rows))

    def arithmetic(self):
        runs = self.runs
        idle = runs["idle"].cells()
        above = {role: runs[role].cells() - idle for role in ("full", "quarter", "quarter_issues")}
        counts = {role: self.counts(role) for role in ("full", "quarter", "quarter_issues")}
        issues = above["quarter_issues"] - above["quarter"]
        issue_share = issues / above["quarter"]
        full_request = (above["full"] - counts["full"]["issues"] / 1000.0 * issues) / (counts["full"]["requests"] / 1000.0)
        cheaper = 1.0 - full_request / above["quarter"]
        requests_k = counts["full"]["requests"] / 1000.0
        issues_k = counts["full"]["issues"] / 1000.0

        def idle_limit(k):
            dynamic = 1.0 / (requests_k + issues_k / k)
            return (0.40 - dynamic) / (1.0 - dynamic)

        def k_limit(idle_share):
            dynamic = (0.40 - idle_share) / (1.0 - idle_share)
            return issues_k / (1.0 / dynamic - requests_k)

        measured_k = {"quarter": above["quarter"] / issues, "full": full_request / issues}
        rows = [
            ["full above idle, mW", "8.547", mw(above["full"])],
            ["requests and issues in the full window", "2,144 and 1,605",
             f"{counts['full']['requests']:,} and {counts['full']['issues']:,}"],
            ["quarter above idle, mW", "3.649", mw(above["quarter"])],
            ["requests in the quarter window", "1,000", f"{counts['quarter'].get('requests', 0):,}"],
            ["quarter_issues above idle, mW", "4.715", mw(above["quarter_issues"])],
            ["requests and issues in the quarter_issues window", "1,000 and 1,000",
             f"{counts['quarter_issues']['requests']:,} and {counts['quarter_issues']['issues']:,}"],
            ["1,000 issues, mW", "1.066", mw(issues)],
            ["an issue against a request at quarter load", "29%", f"{100.0 * issue_share:.1f}%"],
            ["1,000 requests at full load, mW", "3.188", mw(full_request)],
            ["full-load request below the quarter-load one", "14%",
             f"{100.0 * cheaper:.1f}% ({100.0 * (above['quarter'] / full_request - 1.0):.1f}% above, "
             "counted from full load)"],
            ["idle share needed at k = 3.0", "under 4.3%", f"under {100.0 * idle_limit(3.0):.1f}%"],
            ["k needed at an idle share of 11%", "1.74 or less", f"{k_limit(0.11):.2f} or less"],
            ["k measured (request over issue)", "", f"{measured_k['quarter']:.2f} at quarter, "
             f"{measured_k['full']:.2f} at full"],
        ]
        for role, stated in (("full", ("2.663", "3.717", "3.663")), ("quarter", ("1.643", "1.572", "1.931")),
                             ("quarter_issues", ("1.879", "2.125", "2.208")), ("idle", ("0.419", "0.294", "0.783"))):
            run = runs[role]
            measured = " ".join(mw(run.group(name)) for name in ("Clock", "Sequential", "Combinational"))
            rows.append([f"{role} by kind (clock, flops, logic), mW", " ".join(stated), measured])
        self.add(section("Check of the release arithmetic"))
        self.add("The figures that the release notes and the pending list derive from run r13 are set against "
                 "this measurement below. The requests and issues are counted in the dump.\n")
        self.add(rst_table(["Figure", "Stated", "Measured"], rows, 48))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

MARKER = ".. power-breakdown tables"


def splice(record, tables):
    with open(record) as handle:
        text = handle.read()
    if MARKER not in text:
        raise ValueError(f"{record}: no line '{MARKER}'")
    head = text[:text.index(MARKER) + len(MARKER)]
    with open(record, "w") as handle:
        handle.write(head + "\n\n" + tables)


def run(arguments):
    directions = read_lef(arguments.lef)
    netlist = Netlist(arguments.netlist, directions, set(arguments.macros))
    design = Design(netlist)
    probe = Probe(design)
    runs = {role: Run(role, test, arguments.power) for role, test in RUNS}
    folder = os.path.join(arguments.power, "breakdown")

    # The dumps are read side by side, in four processes at most.
    global SHARED_PROBE
    SHARED_PROBE = probe
    with multiprocessing.get_context("fork").Pool(min(4, len(runs))) as pool:
        results = pool.starmap(load_activity_shared, [(item, folder) for item in runs.values()])
    for item, activity in zip(runs.values(), results):
        item.activity = activity
    breakdown = Breakdown(design, probe, runs)
    tables = Report(breakdown).write()
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "tables.rst"), "w") as handle:
        handle.write(tables)
    if arguments.record:
        splice(arguments.record, tables)
    print(f"power breakdown: {os.path.join(folder, 'tables.rst')}" + (f", {arguments.record}" if arguments.record else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--record")
    arguments = parser.parse_args()

    # The cones of the netlist are walked by recursion, deeper than the
    # default stack allows.
    sys.setrecursionlimit(1000000)
    threading.stack_size(512 * 1024 * 1024)
    failure = []

    def work():
        try:
            run(arguments)
        except (OSError, ValueError, KeyError) as error:
            failure.append(error)

    worker = threading.Thread(target=work)
    worker.start()
    worker.join()
    if failure:
        print(f"FAIL  power breakdown: {failure[0]}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
