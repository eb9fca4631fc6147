#!/usr/bin/env python3
import argparse
import math
import os
import re
import statistics
import sys

UNIT_MODULES = {
    "u_input0": "photon_input",
    "u_input1": "photon_input",
    "u_router": "bank_router",
    "u_sequencer": "frame_sequencer",
    "u_drain": "frame_drain",
    "u_divider": "phasor_divider",
    "u_rotator": "phasor_rotator",
    "u_classifier": "region_classifier",
    "u_result_fifo": "result_fifo",
    "u_axis": "axis_output",
    "u_ring": "ring_node",
    "u_bridge": "config_bridge",
    "u_config": "config_registers",
    "u_latency_monitor": "latency_monitor",
}
UNIT_MODULES.update({f"u_bank{index}": "bank_engine" for index in range(8)})

TABLE_COLUMNS = ["module", "register", "bits", "clock", "reset", "kind", "qualifier",
                 "load_enable", "candidate", "reason"]
INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w", "group"]
SINK_COLUMNS = ["driver", "driver_cell", "net", "sink", "sink_pin", "sink_cell", "sink_kind", "pin_cap_ff"]
FILLER = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# macro clock pins and the enable that marks an access at each edge
REGFILE_PORTS = {"rclk": ("read", "ren_in"), "wclk": ("write", "wen_in")}
TABLE_ENABLES = ("ce_in", "we_in")
PORT_ENABLES = {"rclk": "read_enable", "wclk": "write_enable", "clk": "table_enable"}
MODULE_REGIONS = {"photon_input": "input", "bank_router": "input", "bank_engine": "banks"}


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def read_tsv(path, columns):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in columns if column not in header]
        if missing:
            fail(f"{path}: no column {', '.join(missing)}")
        rows = []
        for number, line in enumerate(handle, start=2):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < len(header):
                fields += [""] * (len(header) - len(fields))
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields, header has {len(header)}")
            rows.append(dict(zip(header, fields)))
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: not a number: {text!r}")


def read_instances(path):
    instances = {}
    for row in read_tsv(path, INSTANCE_COLUMNS):
        name = row["instance"]
        if name in instances:
            fail(f"{path}: {name} listed twice")
        instances[name] = {
            "cell": row["cell"],
            "group": row["group"],
            "internal": number(row["internal_w"], path),
            "switching": number(row["switching_w"], path),
            "leakage": number(row["leakage_w"], path),
            "total": number(row["total_w"], path),
        }
    if not instances:
        fail(f"{path}: no instances")
    return instances


def read_groups(path):
    groups = {}
    for row in read_tsv(path, ["group", "leakage_w", "total_w"]):
        groups[row["group"]] = {
            "leakage": number(row["leakage_w"], path),
            "total": number(row["total_w"], path),
        }
    for name in ("total", "sequential", "combinational", "clock", "macro", "cells"):
        if name not in groups:
            fail(f"{path}: no group {name}")
    return groups


# netlist
def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path) as handle:
        text = handle.read()
    if re.search(r"^\s*assign\b", text, re.MULTILINE):
        fail(f"{path}: assign statements are not handled")
    if text.count("\nmodule ") + text.startswith("module ") != 1:
        fail(f"{path}: expected one flat module")
    statement = re.compile(r"^\s*(\S+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*)\)\s*$", re.DOTALL)
    connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    instances = {}
    for part in text.split(";"):
        part = re.sub(r"//[^\n]*", "", part).strip()
        if not part or part.startswith(("module", "input", "output", "inout", "wire", "endmodule")):
            continue
        found = statement.match(part)
        if not found:
            fail(f"{path}: cannot read statement {part[:80]!r}")
        cell, name, body = found.groups()
        pins = {}
        for pin, nets in connection.findall(body):
            if nets.startswith("{"):
                pins[pin] = [plain(net) for net in nets.strip("{}").split(",")]
            elif nets:
                pins[pin] = [plain(nets)]
        instances[plain(name)] = (cell, pins)
    if not instances:
        fail(f"{path}: no instances")
    return instances


# register table
def read_register_table(path):
    rows = {}
    for row in read_tsv(path, TABLE_COLUMNS):
        key = (row["module"], row["register"])
        if key in rows:
            fail(f"{path}: {row['module']} {row['register']} listed twice")
        flag = row["candidate"].strip().lower()
        if flag in ("yes", "y", "1", "true"):
            row["is_candidate"] = True
        elif flag in ("no", "n", "0", "false", "", "-"):
            row["is_candidate"] = False
        else:
            fail(f"{path}: candidate of {row['module']} {row['register']} is {row['candidate']!r}")
        rows[key] = row
    if not rows:
        fail(f"{path}: no registers")
    return rows


def unit_of(name):
    if name.startswith("u_") and "." in name:
        return name.split(".", 1)[0]
    if name.startswith("u_"):
        return name
    return None


def module_of(unit):
    if unit in UNIT_MODULES:
        return UNIT_MODULES[unit]
    if unit.startswith("u_reset_"):
        return "reset_sync"
    return None


def register_keys(rest):
    base = re.sub(r"\$_[A-Za-z0-9_]*_$", "", rest)
    star = lambda text: re.sub(r"\[\d+\]", "[*]", text)
    return [star(re.sub(r"\[\d+\]$", "", base)), star(base)]


def first_index(name, unit, register):
    found = re.match(re.escape(f"{unit}.{register}[") + r"(\d+)\]", name)
    return -1 if found is None else int(found.group(1))


# clock tree shares
def share_tree(sinks, instances, clocked):
    power = {name: entry["total"] for name, entry in instances.items() if entry["group"] == "clock"}
    parent = {}
    children = {}
    ends = {}
    for row in sinks:
        driver = row["driver"]
        if driver not in power:
            fail(f"clock sinks: driver {driver} is not a clock network instance")
        if row["sink_kind"] == "clock":
            if row["sink"] in parent and parent[row["sink"]] != driver:
                fail(f"clock sinks: {row['sink']} has two drivers")
            parent[row["sink"]] = driver
            children.setdefault(driver, []).append(row["sink"])
        else:
            capacitance = number(row["pin_cap_ff"], "clock sinks")
            active = clocked(row["sink"], row["sink_kind"], driver)
            ends.setdefault(driver, []).append((row["sink"], row["sink_pin"], row["sink_kind"], capacitance, active))

    # end pin capacitance below each clock cell, of all pins and of the pins clocked in the window
    roots = [name for name in power if name not in parent]
    below = {}
    for root in roots:
        order = []
        stack = [root]
        while stack:
            name = stack.pop()
            order.append(name)
            stack.extend(children.get(name, []))
        for name in reversed(order):
            pins = ends.get(name, [])
            below[name] = [sum(end[3] for end in pins) + sum(below[child][0] for child in children.get(name, [])),
                           sum(end[3] for end in pins if end[4])
                           + sum(below[child][1] for child in children.get(name, []))]

    # A clock cell's power goes to the end pins below it in proportion to their capacitance,
    # counting only the pins clocked in the window where there are any. Power above a closed
    # regional gate so stays with the regions that run.
    density = {}
    unshared = 0.0
    for root in roots:
        stack = [(root, 0.0, 0.0)]
        while stack:
            name, active, idle = stack.pop()
            everything, clocked_cap = below[name]
            if clocked_cap > 0.0:
                active += power[name] / clocked_cap
            elif everything > 0.0:
                idle += power[name] / everything
            else:
                unshared += power[name]
            density[name] = (active, idle)
            stack.extend((child, active, idle) for child in children.get(name, []))

    shares = {}
    for driver, pins in ends.items():
        everything, clocked_cap = below[driver]
        for sink, pin, kind, capacitance, active in pins:
            if active:
                total = capacitance * density[driver][0]
                leaf = capacitance * power[driver] / clocked_cap
            else:
                total = capacitance * density[driver][1]
                leaf = capacitance * power[driver] / everything if clocked_cap == 0.0 else 0.0
            shares[(sink, pin)] = (total, leaf, kind, driver)
    return shares, unshared, sum(power.values())


# activity
def parse_vcd_header(handle, scope_path, wanted_nets, wanted_pins):
    scope = []
    nets = {}
    pins = {}
    timescale = None
    text = ""
    for line in handle:
        if line.startswith("$timescale") or text:
            text += line
            if "$end" in text:
                found = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)", text)
                if not found:
                    fail(f"cannot read timescale {text.strip()!r}")
                scale = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
                timescale = int(found.group(1)) * scale[found.group(2)]
                text = ""
            continue
        if line.startswith("$scope"):
            scope.append(line.split()[2])
        elif line.startswith("$upscope"):
            scope.pop()
        elif line.startswith("$var"):
            fields = line.split()
            width, code, name = int(fields[2]), fields[3], fields[4]
            msb = lsb = 0
            if len(fields) > 6 and fields[5].startswith("["):
                bounds = fields[5].strip("[]").split(":")
                msb = int(bounds[0])
                lsb = int(bounds[-1])
            if scope == scope_path:
                if width == 1 and name in wanted_nets:
                    nets[name] = (code, None)
                elif width > 1:
                    low, high = min(msb, lsb), max(msb, lsb)
                    for bit in range(low, high + 1):
                        key = f"{name}[{bit}]"
                        if key in wanted_nets:
                            nets[key] = (code, (width, msb - bit if msb >= lsb else bit - msb))
            elif len(scope) == len(scope_path) + 1 and scope[:-1] == scope_path:
                key = (scope[-1], name)
                if key in wanted_pins:
                    pins[key] = code
        elif line.startswith("$enddefinitions"):
            break
    else:
        fail("no $enddefinitions in the dump")
    if timescale is None:
        fail("no $timescale in the dump")
    return nets, pins, timescale


def bit_value(value, width, position):
    value = value.rjust(width, "0" if value[0] in "01" else value[0])
    return value[position]


def read_activity(path, scope_path, clock, net_groups, enable_nets, flop_pins):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    wanted = set(net_groups) | set(enable_nets) | {clock}
    with open(path, "r", errors="replace") as handle:
        nets, pins, timescale = parse_vcd_header(handle, scope_path, wanted, set(flop_pins))
        missing = sorted(wanted - set(nets))
        if missing:
            fail(f"{path}: {len(missing)} signals not found under {'/'.join(scope_path)}, "
                 f"first {missing[0]}")
        for (instance, pin), net in flop_pins.items():
            if (instance, pin) in pins and pins[(instance, pin)] != nets[net][0]:
                fail(f"{path}: {instance}/{pin} is not dumped as net {net}")

        # watch list by code
        clock_code, clock_bit = nets[clock]
        if clock_bit is not None:
            fail(f"{path}: clock {clock} is a bus bit")
        watchers = {}
        for net in wanted:
            code, bit = nets[net]
            watchers.setdefault(code, []).append((net, bit))

        value = {net: None for net in wanted}
        edges = []
        enables_at_edge = {net: 0 for net in enable_nets}
        group_keys = {key for keys in net_groups.values() for key in keys}
        loaded_cycles = {key: 0 for key in group_keys}
        last_cycle = {key: -1 for key in group_keys}
        pending = []
        time = None

        # An enable is taken as it stood before the edge's own changes, and an output change
        # belongs to the latest edge at or before it.
        def flush():
            rising = False
            for code, new in pending:
                if code == clock_code and new == "1" and value[clock] == "0":
                    rising = True
            if rising:
                edges.append(time)
                for net in enable_nets:
                    if value[net] == "1":
                        enables_at_edge[net] += 1
            cycle = len(edges) - 1
            for code, new in pending:
                for net, bit in watchers[code]:
                    level = new if bit is None else bit_value(new, *bit)
                    old = value[net]
                    value[net] = level
                    if old is None or old == level or cycle < 0 or net not in net_groups:
                        continue
                    for key in net_groups[net]:
                        if last_cycle[key] != cycle:
                            last_cycle[key] = cycle
                            loaded_cycles[key] += 1
            pending.clear()

        for line in handle:
            first = line[:1]
            if first == "#":
                if pending:
                    flush()
                time = int(line[1:])
            elif first in "01xzXZ":
                code = line[1:].rstrip("\n")
                if code in watchers:
                    pending.append((code, first.lower()))
            elif first in "bB":
                fields = line[1:].split()
                if len(fields) == 2 and fields[1] in watchers:
                    pending.append((fields[1], fields[0].lower()))
        if pending:
            flush()

    if len(edges) < 3:
        fail(f"{path}: {len(edges)} rising edges of {clock}")
    period = statistics.median(b - a for a, b in zip(edges, edges[1:])) * timescale
    return {
        "cycles": len(edges),
        "period_ns": period,
        "window_ns": (edges[-1] - edges[0]) * timescale + period,
        "first_ns": edges[0] * timescale,
        "last_ns": edges[-1] * timescale,
        "loaded_cycles": loaded_cycles,
        "enables": enables_at_edge,
    }


# local gate table
GATE_COLUMNS = ["module", "gate", "index", "registers", "enable", "region"]
REGION_CLOCKS = {"input": "clk_input", "banks": "clk_banks", "drain": "clk_drain", "classifier": "clk_classifier"}
GATED_MODULES = ("photon_input", "bank_router", "bank_engine")


def read_gate_table(path):
    rows = []
    seen = set()
    for row in read_tsv(path, GATE_COLUMNS):
        where = f"{path}: {row['module']} {row['gate']}"
        if (row["module"], row["gate"]) in seen:
            fail(f"{where} listed twice")
        seen.add((row["module"], row["gate"]))
        index = row["index"].strip()
        if index in ("", "-"):
            name, values = None, [None]
        else:
            found = re.fullmatch(r"([A-Za-z_]\w*)=(\d+)\.\.(\d+)", index)
            if not found or int(found.group(3)) < int(found.group(2)):
                fail(f"{where}: index {index!r} is not name=first..last")
            name = found.group(1)
            values = list(range(int(found.group(2)), int(found.group(3)) + 1))
        if row["region"] not in REGION_CLOCKS:
            fail(f"{where}: unknown region {row['region']!r}")
        registers = [text.strip() for text in row["registers"].split(",") if text.strip()]
        if not registers or not row["enable"].strip():
            fail(f"{where}: no registers or no enable")
        rows.append({"module": row["module"], "gate": row["gate"], "index_name": name, "indices": values,
                     "registers": registers, "enable": row["enable"].strip(), "region": row["region"]})
    if not rows:
        fail(f"{path}: no gates")
    return rows


def substitute(text, name, value):
    return text if name is None else re.sub(rf"\b{name}\b", str(value), text)


# enable expressions over RTL names
TOKEN = re.compile(r"\s*(\|\||&&|==|!=|!|\(|\)|\[|\]|[A-Za-z_]\w*|\d+)")


def parse_enable(text, where):
    tokens = []
    position = 0
    while text[position:].strip():
        found = TOKEN.match(text, position)
        if not found:
            fail(f"{where}: cannot evaluate enable {text!r} from {text[position:].strip()!r}")
        tokens.append(found.group(1))
        position = found.end()
    tokens.append(None)
    place = [0]

    def peek():
        return tokens[place[0]]

    def take(expected=None):
        token = tokens[place[0]]
        if expected is not None and token != expected:
            fail(f"{where}: cannot evaluate enable {text!r}: expected {expected!r}, found {token or 'end'!r}")
        place[0] += 1
        return token

    def either():
        node = both()
        while peek() == "||":
            take()
            node = ("or", node, both())
        return node

    def both():
        node = compare()
        while peek() == "&&":
            take()
            node = ("and", node, compare())
        return node

    def compare():
        node = unary()
        if peek() in ("==", "!="):
            operator = "eq" if take() == "==" else "ne"
            node = (operator, node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        return primary()

    def primary():
        token = take()
        if token == "(":
            node = either()
            take(")")
            return node
        if token is not None and token.isdigit():
            return ("constant", int(token))
        if token is not None and re.fullmatch(r"[A-Za-z_]\w*", token):
            if peek() == "[":
                take()
                bit = take()
                if bit is None or not bit.isdigit():
                    fail(f"{where}: cannot evaluate enable {text!r}: bit select {bit!r} is not a number")
                take("]")
                return ("signal", token, int(bit))
            return ("signal", token, None)
        fail(f"{where}: cannot evaluate enable {text!r}: unexpected {token or 'end'!r}")

    node = either()
    if peek() is not None:
        fail(f"{where}: cannot evaluate enable {text!r}: unexpected {peek()!r}")
    return node


def enable_signals(node):
    if node[0] == "signal":
        return {(node[1], node[2])}
    if node[0] == "constant":
        return set()
    return set().union(*(enable_signals(child) for child in node[1:]))


# A vector is true with any bit 1, false with every bit 0 and unknown otherwise, as in the RTL.
def truth(node, read):
    kind = node[0]
    if kind == "signal":
        bits = read(node)
        return 1 if "1" in bits else 0 if set(bits) == {"0"} else None
    if kind == "constant":
        return 1 if node[1] else 0
    if kind == "not":
        value = truth(node[1], read)
        return None if value is None else 1 - value
    if kind in ("and", "or"):
        left, right = truth(node[1], read), truth(node[2], read)
        decided = 0 if kind == "and" else 1
        if decided in (left, right):
            return decided
        return None if None in (left, right) else 1 - decided
    left, right = integer(node[1], read), integer(node[2], read)
    if left is None or right is None:
        return None
    return int((left == right) == (kind == "eq"))


def integer(node, read):
    if node[0] == "signal":
        bits = read(node)
        return int(bits, 2) if set(bits) <= {"0", "1"} else None
    if node[0] == "constant":
        return node[1]
    return truth(node, read)


def read_rtl_activity(path, scope_path, clock, region_clocks, checks):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    units = {unit for unit, _, _ in checks.values()}
    variables = {}
    timescale = None
    with open(path, "r", errors="replace") as handle:
        scope = []
        text = ""
        for line in handle:
            if line.startswith("$timescale") or text:
                text += line
                if "$end" in text:
                    found = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)", text)
                    if not found:
                        fail(f"{path}: cannot read timescale {text.strip()!r}")
                    scale = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
                    timescale = int(found.group(1)) * scale[found.group(2)]
                    text = ""
                continue
            if line.startswith("$scope"):
                scope.append(line.split()[2])
            elif line.startswith("$upscope"):
                scope.pop()
            elif line.startswith("$var"):
                fields = line.split()
                if scope == scope_path:
                    unit = ""
                elif len(scope) == len(scope_path) + 1 and scope[:-1] == scope_path and scope[-1] in units:
                    unit = scope[-1]
                else:
                    continue
                width, code, name = int(fields[2]), fields[3], fields[4]
                msb = lsb = 0
                if len(fields) > 6 and fields[5].startswith("["):
                    bounds = fields[5].strip("[]").split(":")
                    msb, lsb = int(bounds[0]), int(bounds[-1])
                variables[(unit, name)] = (code, width, msb, lsb)
            elif line.startswith("$enddefinitions"):
                break
        else:
            fail(f"{path}: no $enddefinitions")
        if timescale is None:
            fail(f"{path}: no $timescale")

        # bind every name of every enable to a dumped variable
        where = "/".join(scope_path)
        for name in [clock] + sorted(region_clocks):
            if ("", name) not in variables or variables[("", name)][1] != 1:
                fail(f"{path}: clock {name} is not dumped as one bit under {where}")
        bound = {}
        for key, (unit, node, region) in checks.items():
            for name, bit in enable_signals(node):
                if (unit, name) not in variables:
                    fail(f"{path}: signal {name} of {unit} is missing from the dump (enable of {key[1]})")
                code, width, msb, lsb = variables[(unit, name)]
                if bit is None:
                    position = None
                elif min(msb, lsb) <= bit <= max(msb, lsb):
                    position = msb - bit if msb >= lsb else bit - msb
                else:
                    fail(f"{path}: {unit}.{name}[{bit}] is outside [{msb}:{lsb}] (enable of {key[1]})")
                bound[(unit, name, bit)] = (code, width, position)
        clock_code = variables[("", clock)][0]
        region_codes = {name: variables[("", name)][0] for name in region_clocks}
        watched = {code for code, _, _ in bound.values()} | {clock_code} | set(region_codes.values())
        value = {code: None for code in watched}

        counts = {key: [0, 0, 0] for key in checks}
        region_edges = {name: 0 for name in region_clocks}
        edges = []
        pending = []
        time = None
        checks_by_unit = [(key, unit, node, region) for key, (unit, node, region) in checks.items()]

        def flush():
            rising = {code for code, new in pending if new == "1" and value[code] == "0"}
            if clock_code in rising:
                edges.append(time)
                opened = {name for name, code in region_codes.items() if code in rising}
                for name in opened:
                    region_edges[name] += 1
                for key, unit, node, region in checks_by_unit:
                    def read(signal):
                        code, width, position = bound[(unit, signal[1], signal[2])]
                        bits = value[code] or "x"
                        bits = bits.rjust(width, "0" if bits[0] in "01" else bits[0])
                        return bits if position is None else bits[position]
                    level = truth(node, read)
                    if level is None:
                        fail(f"{path}: enable of {key[1]} in {unit or 'the top'} is unknown at "
                             f"{time * timescale:.3f} ns")
                    count = counts[key]
                    count[2] += level
                    if region in opened:
                        count[0] += 1
                        count[1] += level
            for code, new in pending:
                value[code] = new
            pending.clear()

        for line in handle:
            first = line[:1]
            if first == "#":
                if pending:
                    flush()
                time = int(line[1:])
            elif first in "01xzXZ":
                code = line[1:].rstrip("\n")
                if code in value:
                    pending.append((code, first.lower()))
            elif first in "bB":
                fields = line[1:].split()
                if len(fields) == 2 and fields[1] in value:
                    pending.append((fields[1], fields[0].lower()))
        if pending:
            flush()

    if len(edges) < 3:
        fail(f"{path}: {len(edges)} rising edges of {clock}")
    return {
        "cycles": len(edges),
        "first_ns": edges[0] * timescale,
        "last_ns": edges[-1] * timescale,
        "region_edges": region_edges,
        "counts": {key: {"region": count[0], "enabled": count[1], "high": count[2]} for key, count in counts.items()},
    }


# shares of generic logic by the units that its outputs reach
def attribute_logic(instances, netlist, directions, unit_row):
    loads = {}
    outputs = {}
    for name, (cell, pins) in netlist.items():
        for pin, nets in pins.items():
            direction = directions.get((cell, pin))
            if direction is None:
                continue
            for net in nets:
                if direction == "input":
                    loads.setdefault(net, []).append(name)
                elif direction in ("output", "bidirect"):
                    outputs.setdefault(name, []).append(net)
    transparent = {name for name, entry in instances.items()
                   if entry["group"] == "combinational" and unit_of(name) is None
                   and not name.startswith("spare_") and name in netlist}
    reached = {}
    for start in transparent:
        if start in reached:
            continue
        stack = [(start, False)]
        visiting = set()
        while stack:
            name, done = stack.pop()
            if done:
                units = set()
                for net in outputs.get(name, []):
                    for load in loads.get(net, []):
                        if load in transparent:
                            units |= reached.get(load, set())
                        else:
                            units.add(unit_row(load))
                    if net not in loads:
                        units.add("ports")
                reached[name] = frozenset(units)
                visiting.discard(name)
                continue
            if name in reached or name in visiting:
                continue
            visiting.add(name)
            stack.append((name, True))
            for net in outputs.get(name, []):
                for load in loads.get(net, []):
                    if load in transparent and load not in reached and load not in visiting:
                        stack.append((load, False))
    return reached


def write_tsv(path, header, rows):
    with open(path, "w") as handle:
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(format_field(value) for value in row) + "\n")


def format_field(value):
    if isinstance(value, float):
        return f"{value:.6e}"
    if isinstance(value, bool):
        return "yes" if value else "no"
    return str(value)


def main():
    parser = argparse.ArgumentParser(description="standard-cell power by unit and register group")
    parser.add_argument("--breakdown", required=True, help="folder written by power_breakdown.tcl")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--vcd", required=True, help="netlist dump of the workload window")
    parser.add_argument("--rtl-vcd", required=True, help="RTL dump of the same window")
    parser.add_argument("--gates", required=True, help="table of the local gates")
    parser.add_argument("--registers", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--label", default="")
    parser.add_argument("--scope", default="power_activity/bench/dut")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--gate", default="u_gate_banks.u_icg",
                        help="clock gate whose measured power stands for one local or port gate")
    parser.add_argument("--group-limit", type=int, default=128, help="flops behind one local gate")
    parser.add_argument("--target", type=float, default=0.80)
    parser.add_argument("--reference-mw", type=float, help="standard-cell power of the release check")
    args = parser.parse_args()

    breakdown = args.breakdown
    instances = read_instances(os.path.join(breakdown, "instances.tsv"))
    stilled = read_instances(os.path.join(breakdown, "instances_clock_off.tsv"))
    groups = read_groups(os.path.join(breakdown, "instances_groups.tsv"))
    sinks = read_tsv(os.path.join(breakdown, "clock_sinks.tsv"), SINK_COLUMNS)
    directions = {(row["cell"], row["pin"]): row["direction"]
                  for row in read_tsv(os.path.join(breakdown, "cell_pins.tsv"), ["cell", "pin", "direction"])}
    table = read_register_table(args.registers)
    netlist = read_netlist(args.netlist)
    if set(instances) != set(stilled):
        fail("the two instance tables list different instances")

    # every standard cell of the power tables must be in the netlist
    absent = [name for name in instances if name not in netlist]
    if absent:
        fail(f"{len(absent)} instances of the power table are not in {args.netlist}, first {absent[0]}")
    for name, (cell, _) in netlist.items():
        if name not in instances and not FILLER.match(cell):
            fail(f"{name} ({cell}) of the netlist has no power figure")

    if args.gate not in instances or instances[args.gate]["group"] != "clock":
        fail(f"clock gate {args.gate} is not a clock network instance")
    gate_power = instances[args.gate]["total"]

    # flops, their register rows and output nets
    flops = sorted(name for name, entry in instances.items() if entry["group"] == "sequential")
    flop_group = {}
    flop_net = {}
    flop_pins = {}
    used_rows = set()
    spares = []
    for name in flops:
        unit = unit_of(name)
        if unit is None:
            if name.startswith("spare_"):
                spares.append(name)
                continue
            fail(f"flop {name} belongs to no unit")
        module = module_of(unit)
        if module is None:
            fail(f"flop {name}: no module known for unit {unit}")
        rest = name[len(unit) + 1:]
        key = next(((module, register) for register in register_keys(rest) if (module, register) in table), None)
        if key is None:
            fail(f"flop {name} falls in no register row of {args.registers} "
                 f"(module {module}, register {register_keys(rest)[0]})")
        used_rows.add(key)
        flop_group[name] = (unit, key[1])
        cell, pins = netlist[name]
        outputs = [pin for pin in ("QN", "Q") if pin in pins]
        if not outputs:
            fail(f"flop {name} has no connected Q or QN in the netlist")
        flop_net[name] = pins[outputs[0]][0]
        flop_pins[(name, outputs[0])] = flop_net[name]
    # A row that the table counts at no bits may match no flop, since synthesis dropped it.
    empty_rows = sorted(key for key in set(table) - used_rows if table[key]["bits"].strip() != "0")
    if empty_rows:
        module, register = empty_rows[0]
        fail(f"{len(empty_rows)} register rows match no flop, first {module} {register}")

    # local gates and their flops
    gate_rows = read_gate_table(args.gates)
    register_flops = {}
    for name, key in flop_group.items():
        register_flops.setdefault(key, []).append(name)
    gate_of_flop = {}
    gates = []
    for gate_row in gate_rows:
        module = gate_row["module"]
        units = sorted(unit for unit, name in UNIT_MODULES.items() if name == module)
        if not units:
            fail(f"{args.gates}: module {module} of gate {gate_row['gate']} has no unit")
        for unit in units:
            for index in gate_row["indices"]:
                label = gate_row["gate"] if index is None else f"{gate_row['gate']}[{index}]"
                where = f"{args.gates}: {unit} {label}"
                members = []
                for text in gate_row["registers"]:
                    text = substitute(text, gate_row["index_name"], index)
                    sliced = re.fullmatch(r"(.+)\[(\d+)\]", text)
                    width = None
                    if (module, text) in table:
                        register = text
                    elif sliced and (module, sliced.group(1) + "[*]") in table:
                        register, width = sliced.group(1) + "[*]", 1
                    elif sliced and (module, sliced.group(1)) in table:
                        register = sliced.group(1)
                        bits = int(number(table[(module, register)]["bits"], args.registers))
                        if gate_row["index_name"] is None or bits % len(gate_row["indices"]):
                            fail(f"{where}: {text} is no whole slice of the {bits} bits of {register}")
                        width = bits // len(gate_row["indices"])
                    else:
                        fail(f"{where}: register {text} is not in the register table under {module}")
                    row = table[(module, register)]
                    if not row["is_candidate"] or row["reset"].strip().lower() != "no":
                        fail(f"{where}: register {register} is not a data register without reset in the table")
                    if row["clock"].strip() != REGION_CLOCKS[gate_row["region"]]:
                        fail(f"{where}: register {register} is on {row['clock']}, not on the "
                             f"{gate_row['region']} region's {REGION_CLOCKS[gate_row['region']]}")
                    found = register_flops.get((unit, register), [])
                    if width is not None:
                        part = int(sliced.group(2))
                        found = [name for name in found if first_index(name, unit, sliced.group(1)) // width == part]
                    if not found and row["bits"].strip() != "0":
                        fail(f"{where}: register {text} matches no flop")
                    members += found
                for name in members:
                    if name in gate_of_flop:
                        fail(f"{where}: flop {name} is also behind {gate_of_flop[name]}")
                    gate_of_flop[name] = f"{unit} {label}"
                if len(members) > args.group_limit:
                    fail(f"{where}: {len(members)} flops, more than {args.group_limit}")
                enable = substitute(gate_row["enable"], gate_row["index_name"], index)
                gates.append({"module": module, "gate": gate_row["gate"], "unit": unit, "index": index,
                              "label": label, "flops": members, "enable": enable, "region": gate_row["region"],
                              "node": parse_enable(enable, where)})

    # macro enables
    macros = sorted(name for name, entry in instances.items() if entry["group"] == "macro")
    enable_nets = {}
    for name in macros:
        cell, pins = netlist[name]
        wanted = [enable for _, enable in REGFILE_PORTS.values()] if "rclk" in pins else list(TABLE_ENABLES)
        for pin in wanted:
            if pin not in pins:
                fail(f"macro {name} ({cell}) has no pin {pin} in the netlist")
            enable_nets[(name, pin)] = pins[pin][0]

    net_groups = {}
    for name, key in flop_group.items():
        net_groups.setdefault(flop_net[name], []).append(key)
    activity = read_activity(args.vcd, args.scope.split("/"), args.clock, net_groups,
                             set(enable_nets.values()), flop_pins)
    cycles = activity["cycles"]

    # gate and port enables at each edge of the RTL dump, over the netlist dump's window
    checks = {}
    for gate in gates:
        checks[("gate", f"{gate['unit']} {gate['label']}")] = (gate["unit"], gate["node"], REGION_CLOCKS[gate["region"]])
    for name in macros:
        unit = unit_of(name)
        region = MODULE_REGIONS.get(module_of(unit))
        if region is None:
            fail(f"macro {name} is in no region of the port gates")
        for pin in ("rclk", "wclk") if "rclk" in netlist[name][1] else ("clk",):
            checks[("port", f"{name}/{pin}")] = (unit, ("signal", PORT_ENABLES[pin], None), REGION_CLOCKS[region])
    rtl = read_rtl_activity(args.rtl_vcd, args.scope.split("/"), args.clock, list(REGION_CLOCKS.values()), checks)
    if rtl["cycles"] != cycles or abs(rtl["first_ns"] - activity["first_ns"]) > 1e-3 \
            or abs(rtl["last_ns"] - activity["last_ns"]) > 1e-3:
        fail(f"window of {args.rtl_vcd} ({rtl['cycles']} edges, {rtl['first_ns']:.3f} to {rtl['last_ns']:.3f} ns) "
             f"does not match {args.vcd} ({cycles} edges, {activity['first_ns']:.3f} to {activity['last_ns']:.3f} ns)")
    counts = rtl["counts"]

    # clock tree shares
    clock_pin = {name: instances[name]["total"] - stilled[name]["total"] for name in instances}

    def clocked(sink, kind, driver):
        if kind == "flop":
            return clock_pin.get(sink, 0.0) > 0.0
        return instances[driver]["switching"] > 0.0

    shares, unshared, clock_total = share_tree(sinks, instances, clocked)
    shared = sum(share[0] for share in shares.values())
    if abs(shared + unshared - clock_total) > 1e-6 * clock_total:
        fail(f"clock tree shares add up to {shared + unshared:.6e} W, the clock cells to {clock_total:.6e} W")
    flop_tree = {}
    flop_leaf = {}
    for (sink, pin), (total, leaf, kind, driver) in shares.items():
        if kind == "flop":
            if sink not in instances or instances[sink]["group"] != "sequential":
                fail(f"clock sink {sink}/{pin} is not a flop")
            flop_tree[sink] = flop_tree.get(sink, 0.0) + total
            flop_leaf[sink] = flop_leaf.get(sink, 0.0) + leaf

    moved = [name for name, delta in clock_pin.items()
             if abs(delta) > 1e-15 and instances[name]["group"] != "sequential"]
    if moved:
        fail(f"{len(moved)} instances other than flops changed with the clock pins, first {moved[0]}")

    # local gates
    for gate in gates:
        count = counts[("gate", f"{gate['unit']} {gate['label']}")]
        names = gate["flops"]
        gate.update(region_edges=count["region"], enabled=count["enabled"], high=count["high"],
                    open=count["enabled"] / count["region"] if count["region"] else 0.0,
                    clock_pin=sum(clock_pin[name] for name in names),
                    leaf=sum(flop_leaf.get(name, 0.0) for name in names),
                    tree=sum(flop_tree.get(name, 0.0) for name in names),
                    still=sum(1 for name in names if clock_pin[name] <= 0.0))
        gate["saving"] = (gate["clock_pin"] + gate["leaf"]) * (1.0 - gate["open"]) - gate_power
        gate["saving_tree"] = (gate["clock_pin"] + gate["tree"]) * (1.0 - gate["open"]) - gate_power
    flop_high = {name: gate["high"] for gate in gates for name in gate["flops"]}

    # register groups
    register_rows = {}
    for name, (unit, register) in flop_group.items():
        entry = register_rows.setdefault((unit, register), {
            "flops": 0, "power": 0.0, "clock_pin": 0.0, "tree": 0.0, "leaf": 0.0})
        entry["flops"] += 1
        entry["power"] += instances[name]["total"]
        entry["clock_pin"] += clock_pin[name]
        entry["tree"] += flop_tree.get(name, 0.0)
        entry["leaf"] += flop_leaf.get(name, 0.0)

    group_cycles = activity["loaded_cycles"]

    # The load enable of a gated register is its gate's enable, slice by slice.
    register_table_rows = []
    for (unit, register), entry in register_rows.items():
        row = table[(module_of(unit), register)]
        load = group_cycles[(unit, register)] / cycles
        count = math.ceil(entry["flops"] / args.group_limit)
        names = register_flops[(unit, register)]
        enable = None
        if row["module"] in GATED_MODULES:
            if all(name in flop_high for name in names):
                enable = sum(flop_high[name] for name in names) / (len(names) * cycles)
            elif row["load_enable"].strip() == "every edge":
                enable = 1.0

        # a group alone behind gates of its own opens on its load enable where the RTL dump
        # gives it, else on its value changes
        open_share = load if enable is None else enable
        saving = (entry["clock_pin"] + entry["tree"]) * (1.0 - open_share) - count * gate_power
        saving_leaf = (entry["clock_pin"] + entry["leaf"]) * (1.0 - open_share) - count * gate_power
        entry.update(row=row, load=load, gates=count, saving=saving, saving_leaf=saving_leaf,
                     changed=group_cycles[(unit, register)], enable=enable)
        register_table_rows.append((unit, register, entry))
    register_table_rows.sort(key=lambda item: -item[2]["power"])

    os.makedirs(args.out, exist_ok=True)
    write_tsv(os.path.join(args.out, "register_groups.tsv"),
              ["unit", "module", "register", "flops", "table_bits", "clock", "reset", "kind", "qualifier",
               "load_enable", "candidate", "value_change_share", "load_enable_share", "changed_cycles", "power_w",
               "clock_pin_w", "tree_share_w", "tree_leaf_w", "gates", "saving_w", "saving_leaf_w"],
              [[unit, entry["row"]["module"], register, entry["flops"], entry["row"]["bits"],
                entry["row"]["clock"], entry["row"]["reset"], entry["row"]["kind"], entry["row"]["qualifier"],
                entry["row"]["load_enable"], entry["row"]["is_candidate"], f"{entry['load']:.4f}",
                "" if entry["enable"] is None else f"{entry['enable']:.4f}", entry["changed"],
                entry["power"], entry["clock_pin"], entry["tree"], entry["leaf"],
                entry["gates"], entry["saving"], entry["saving_leaf"]]
               for unit, register, entry in register_table_rows])

    write_tsv(os.path.join(args.out, "local_gates.tsv"),
              ["module", "unit", "gate", "region", "enable", "flops", "region_edges", "enabled_edges", "open_share",
               "clock_pin_w", "leaf_share_w", "tree_share_w", "saving_w", "saving_full_tree_w"],
              [[gate["module"], gate["unit"], gate["label"], gate["region"], gate["enable"], len(gate["flops"]),
                gate["region_edges"], gate["enabled"], f"{gate['open']:.4f}", gate["clock_pin"], gate["leaf"],
                gate["tree"], gate["saving"], gate["saving_tree"]] for gate in gates])

    # units and rows of unit-less cells
    def unit_row(name):
        unit = unit_of(name)
        if unit is not None:
            return unit
        if name.startswith("spare_"):
            return "spares"
        entry = instances.get(name)
        if entry is None:
            return "unknown"
        if entry["group"] == "clock":
            return "clock tree"
        if entry["group"] == "macro":
            return "macros"
        if name.startswith("hold"):
            return "hold buffers"
        if re.match(r"^(input|output|load_slew|scan_out_gate)", name):
            return "port buffers"
        return "generic logic"

    reached = attribute_logic(instances, netlist, directions, unit_row)
    units = {}

    def unit_entry(row):
        return units.setdefault(row, {"cells": 0, "flops": 0, "registers": 0.0, "clock_pin": 0.0, "tree": 0.0,
                                      "logic": 0.0, "attributed": 0.0, "clock_cells": 0.0, "leakage": 0.0,
                                      "macro": 0.0})

    for name, entry in instances.items():
        row = unit_row(name)
        if entry["group"] == "macro":
            unit_entry(row)["macro"] += entry["total"]
            continue
        if row == "generic logic" and reached.get(name):
            targets = sorted(reached[name])
            for target in targets:
                target_entry = unit_entry(target)
                target_entry["logic"] += entry["total"] / len(targets)
                target_entry["attributed"] += entry["total"] / len(targets)
                target_entry["leakage"] += entry["leakage"] / len(targets)
            continue
        target_entry = unit_entry(row)
        target_entry["cells"] += 1
        target_entry["leakage"] += entry["leakage"]
        if entry["group"] == "sequential":
            target_entry["flops"] += 1
            target_entry["registers"] += entry["total"]
            target_entry["clock_pin"] += clock_pin[name]
        elif entry["group"] == "clock":
            target_entry["clock_cells"] += entry["total"]
        else:
            target_entry["logic"] += entry["total"]
    for (sink, pin), (total, leaf, kind, driver) in shares.items():
        unit_entry(unit_row(sink))["tree"] += total
    if unshared:
        unit_entry("clock tree, no sink below")["tree"] += unshared

    cells_total = groups["cells"]["total"]
    owned = sum(entry["registers"] + entry["logic"] + entry["clock_cells"] for entry in units.values())
    if abs(owned - cells_total) > 1e-6 * cells_total:
        fail(f"unit rows add up to {owned:.6e} W, the standard cells to {cells_total:.6e} W")

    unit_rows = sorted(units.items(), key=lambda item: -(item[1]["registers"] + item[1]["logic"]
                                                         + item[1]["tree"]))
    write_tsv(os.path.join(args.out, "units.tsv"),
              ["unit", "cells", "flops", "registers_w", "clock_pin_w", "clock_tree_share_w", "logic_w",
               "logic_by_fanout_w", "clock_cells_w", "leakage_w", "macro_estimate_w"],
              [[row, entry["cells"], entry["flops"], entry["registers"], entry["clock_pin"], entry["tree"],
                entry["logic"], entry["attributed"], entry["clock_cells"], entry["leakage"], entry["macro"]]
               for row, entry in unit_rows])

    # macro clock pins
    macro_rows = []
    ports = []
    for name in macros:
        cell, pins = netlist[name]
        estimate = instances[name]["total"]
        kind = "regfile" if "rclk" in pins else "table"
        for pin, (access, enable) in REGFILE_PORTS.items() if kind == "regfile" else (("clk", ("select", "ce_in")),):
            tree, leaf = shares.get((name, pin), (0.0, 0.0))[:2]
            count = counts[("port", f"{name}/{pin}")]
            share = count["enabled"] / count["region"] if count["region"] else 0.0
            netlist_share = activity["enables"][enable_nets[(name, enable)]] / cycles
            port = {"kind": kind, "access": access, "share": share, "saving": leaf * (1.0 - share) - gate_power,
                    "saving_tree": tree * (1.0 - share) - gate_power}
            ports.append(port)
            macro_rows.append([name, cell, pin, access, PORT_ENABLES[pin], count["region"], count["enabled"],
                               f"{share:.4f}", enable, f"{netlist_share:.4f}", leaf, tree, port["saving"],
                               port["saving_tree"], estimate])
    write_tsv(os.path.join(args.out, "macro_pins.tsv"),
              ["macro", "cell", "pin", "access", "rtl_enable", "region_edges", "enabled_edges", "access_share",
               "netlist_enable", "netlist_share", "leaf_share_w", "tree_share_w", "port_gate_saving_w",
               "saving_full_tree_w", "macro_estimate_w"], macro_rows)

    # summary
    mw = lambda watts: 1e3 * watts
    uw = lambda watts: 1e6 * watts
    lines = []
    lines.append(f"{args.label or breakdown}")
    lines.append(f"window: {cycles} rising edges of {args.clock}, period {activity['period_ns']:.4f} ns, "
                 f"{activity['window_ns']:.1f} ns, from {activity['first_ns']:.3f} to {activity['last_ns']:.3f} ns "
                 f"in both dumps")
    lines.append("region clock edges in the RTL dump: " + ", ".join(
        f"{clock} {edges}" for clock, edges in rtl["region_edges"].items()))
    lines.append("")
    lines.append(f"{'group':<22}{'mW':>9}")
    for label, value in (("registers", groups["sequential"]["total"]), ("clock network", groups["clock"]["total"]),
                         ("logic", groups["combinational"]["total"]), ("leakage", groups["cells"]["leakage"]),
                         ("standard cells", cells_total), ("macros (estimate)", groups["macro"]["total"])):
        lines.append(f"{label:<22}{mw(value):9.3f}")
    flop_clock_pins = sum(clock_pin[name] for name in flops)
    lines.append(f"flop clock pins, inside registers {mw(flop_clock_pins):.3f} mW "
                 f"({sum(1 for name in flops if clock_pin[name] > 0)} flops clocked in the window)")
    lines.append(f"clock tree shared to flops {mw(sum(flop_tree.values())):.3f} mW, to macro clock pins "
                 f"{mw(sum(s[0] for s in shares.values() if s[2] == 'macro')):.3f} mW, "
                 f"with no sink below {mw(unshared):.3f} mW")
    lines.append(f"one gate: {args.gate} {uw(gate_power):.2f} uW")
    lines.append("")
    lines.append("top register groups by power")
    lines.append(f"{'unit':<14}{'register':<24}{'flops':>6} {'reset':<6}{'change':>7}{'enable':>7}{'power':>8}"
                 f"{'clock pin':>10}{'leaf':>7}{'saving':>8} candidate")
    lines.append(f"{'':<14}{'':<24}{'':>6} {'':<6}{'share':>7}{'share':>7}{'uW':>8}{'uW':>10}{'uW':>7}{'uW':>8}")
    for unit, register, entry in register_table_rows[:15]:
        enable = "-" if entry["enable"] is None else f"{entry['enable']:.3f}"
        lines.append(f"{unit:<14}{register:<24}{entry['flops']:>6} {entry['row']['reset']:<6}{entry['load']:7.3f}"
                     f"{enable:>7}{uw(entry['power']):8.1f}{uw(entry['clock_pin']):10.1f}{uw(entry['leaf']):7.1f}"
                     f"{uw(entry['saving_leaf']):8.1f} {'yes' if entry['row']['is_candidate'] else 'no'}")

    # Each gate saves its flops' clock pins and their share of the leaf drivers at the region's
    # edges where its enable is low, less one gate. The full tree share is kept for reference.
    lines.append("")
    lines.append("local gates (open share: enabled edges over the region's edges, mean of the gates)")
    lines.append(f"{'module':<14}{'gate':<18}{'gates':>6}{'flops':>7}{'open':>7}{'saving':>9}{'full tree':>10}")
    lines.append(f"{'':<14}{'':<18}{'':>6}{'':>7}{'share':>7}{'uW':>9}{'uW':>10}")
    modules = {}
    for gate_row in gate_rows:
        members = [gate for gate in gates if gate["module"] == gate_row["module"] and gate["gate"] == gate_row["gate"]]
        lines.append(f"{gate_row['module']:<14}{gate_row['gate']:<18}{len(members):>6}"
                     f"{sum(len(gate['flops']) for gate in members):>7}"
                     f"{statistics.mean(gate['open'] for gate in members):7.3f}"
                     f"{uw(sum(gate['saving'] for gate in members)):9.1f}"
                     f"{uw(sum(gate['saving_tree'] for gate in members)):10.1f}")
        modules.setdefault(gate_row["module"], []).extend(members)
    lines.append("by module (open share weighted by flops)")
    for module, members in modules.items():
        flop_count = sum(len(gate["flops"]) for gate in members)
        weighted = sum(gate["open"] * len(gate["flops"]) for gate in members) / max(1, flop_count)
        lines.append(f"{module:<14}{'':<18}{len(members):>6}{flop_count:>7}{weighted:7.3f}"
                     f"{uw(sum(gate['saving'] for gate in members)):9.1f}"
                     f"{uw(sum(gate['saving_tree'] for gate in members)):10.1f}")
    losing = [gate for gate in gates if gate["saving"] <= 0.0]
    gate_saving = sum(gate["saving"] for gate in gates if gate["saving"] > 0.0)
    gate_saving_tree = sum(gate["saving_tree"] for gate in gates if gate["saving_tree"] > 0.0)
    gated_flops = sum(len(gate["flops"]) for gate in gates)
    lines.append(f"local gates: {len(gates)} with {gated_flops} flops, saving {mw(gate_saving):.3f} mW "
                 f"(full tree {mw(gate_saving_tree):.3f} mW)")
    if losing:
        lines.append(f"left out, since they save nothing: " + ", ".join(
            f"{gate['unit']} {gate['label']} (open {gate['open']:.3f})" for gate in losing))
    still = sum(gate["still"] for gate in gates)
    if still:
        lines.append(f"{still} flops behind the gates have no clock-pin power in the window")
    left = sorted(f"{unit} {register}" for unit, register, entry in register_table_rows
                  if entry["row"]["module"] in GATED_MODULES and entry["row"]["is_candidate"]
                  and not all(name in gate_of_flop for name in register_flops[(unit, register)])
                  and entry["row"]["clock"] in (REGION_CLOCKS["input"], REGION_CLOCKS["banks"]))
    lines.append(f"candidates of these modules behind no gate: {', '.join(left) if left else 'none'}")

    # drain side
    drain = {}
    for unit, register, entry in register_table_rows:
        if entry["row"]["is_candidate"] and entry["row"]["module"] not in GATED_MODULES:
            item = drain.setdefault(entry["row"]["module"], {"groups": 0, "flops": 0, "clock_pin": 0.0,
                                                               "clocks": set()})
            item["groups"] += 1
            item["flops"] += entry["flops"]
            item["clock_pin"] += entry["clock_pin"]
            item["clocks"].add(entry["row"]["clock"])
    if drain:
        lines.append("drain-side candidates (no gate table rows; their regions' edges in the window)")
        for module, item in sorted(drain.items()):
            edges = ", ".join(f"{clock} {rtl['region_edges'].get(clock, '?')}" for clock in sorted(item["clocks"]))
            lines.append(f"{module:<18}{item['groups']:>4} groups{item['flops']:>6} flops  {edges}, clock pins "
                         f"{uw(item['clock_pin']):.1f} uW")
        closed = all(rtl["region_edges"].get(clock) == 0 for item in drain.values() for clock in item["clocks"])
        lines.append("their regions are closed at every edge of the workload window, so they save nothing here"
                     if closed else "some of their regions open in the window, and their gates are not counted")

    # port gates
    bank = [port for port in ports if port["kind"] == "regfile"]
    tables = [port for port in ports if port["kind"] == "table"]
    bank_ports = sum(port["saving"] for port in bank)
    bank_ports_tree = sum(port["saving_tree"] for port in bank)
    table_ports = sum(port["saving"] for port in tables)
    table_ports_tree = sum(port["saving_tree"] for port in tables)
    lines.append("")
    for access in ("read", "write"):
        shares_of = [port["share"] for port in bank if port["access"] == access]
        if shares_of:
            lines.append(f"bank SRAM {access} ports: {len(shares_of)}, access share {min(shares_of):.3f} to "
                         f"{max(shares_of):.3f}, mean {statistics.mean(shares_of):.3f}")
    lines.append(f"bank SRAM port gates {mw(bank_ports):.3f} mW (full tree {mw(bank_ports_tree):.3f} mW), "
                 f"table clock gates {mw(table_ports):.3f} mW (full tree {mw(table_ports_tree):.3f} mW), "
                 f"counted only where positive")
    ports_saving = max(0.0, bank_ports) + max(0.0, table_ports)
    ports_saving_tree = max(0.0, bank_ports_tree) + max(0.0, table_ports_tree)
    savings = gate_saving + ports_saving
    lowest = cells_total - savings
    lowest_tree = cells_total - gate_saving_tree - ports_saving_tree
    lines.append(f"standard cells {mw(cells_total):.3f} mW, savings {mw(savings):.3f} mW, "
                 f"lowest {mw(lowest):.3f} mW, ratio {lowest / cells_total:.3f} "
                 f"(full tree {mw(lowest_tree):.3f} mW, {lowest_tree / cells_total:.3f})")
    target = args.target * (args.reference_mw * 1e-3 if args.reference_mw else cells_total)
    lines.append(f"target {args.target:.2f} of {mw(target / args.target):.3f} mW = {mw(target):.3f} mW: "
                 f"{'reachable' if lowest <= target else 'not reached'} by these savings")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write(text)
    sys.stdout.write(text)

if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        sys.stderr.write(f"power_groups: {error}\n")
        sys.exit(1)
