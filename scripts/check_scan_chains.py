#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "supply0", "supply1", "tri"}


class Failure(Exception):
    pass


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def read_lef_pins(paths):
    pins = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    pins[master] = {}
                elif words[0] == "PIN" and master:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and master and pin:
                    pins[master][pin] = words[1]
                elif words[0] == "USE" and master and pin and words[1] in ("POWER", "GROUND"):
                    pins[master].pop(pin, None)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    if not pins:
        raise Failure("no cell found in the LEF files")
    return pins


class Netlist:
    def __init__(self, path, top, lef_pins):
        with open(path) as source:
            tokens = [token for token in TOKEN.findall(source.read()) if not token.startswith(("//", "/*"))]
        modules = []
        index = 0
        while index < len(tokens):
            if tokens[index] == "module":
                end = tokens.index("endmodule", index)
                modules.append((name_of(tokens[index + 1]), tokens[index:end]))
                index = end
            index += 1
        if top:
            modules = [module for module in modules if module[0] == top]
        if len(modules) != 1:
            raise Failure(f"{path}: expected one module{' ' + top if top else ''}, found {len(modules)}")
        self.name, body = modules[0]

        self.ports = {}
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.port_loads = defaultdict(list)
        statement = []
        for token in body[body.index(";") + 1:]:
            if token != ";":
                statement.append(token)
                continue
            if statement:
                self.statement(statement, lef_pins, path)
            statement = []

    def statement(self, words, lef_pins, path):
        if words[0] in DECLARATIONS:
            bits = None
            index = 1
            if words[1] == "[":
                high, low = int(words[2]), int(words[4])
                bits = range(min(high, low), max(high, low) + 1)
                index = 6
            for word in words[index:]:
                if word == ",":
                    continue
                if words[0] in ("input", "output", "inout"):
                    names = [f"{name_of(word)}[{bit}]" for bit in bits] if bits is not None else [name_of(word)]
                    for net in names:
                        self.ports[net] = words[0]
                        if words[0] == "input":
                            self.driver[net] = ("port", net)
                        else:
                            self.port_loads[net].append(net)
            return
        if words[0] == "assign":
            raise Failure(f"{path}: assign statements are not read ({' '.join(words[:6])})")
        master = words[0]
        instance = name_of(words[1])
        if master not in lef_pins:
            raise Failure(f"{path}: cell {instance} is a {master}, which no LEF file holds")
        if words[2] != "(" or words[-1] != ")":
            raise Failure(f"{path}: cannot read the instance {instance}")
        connections = {}
        index = 3
        while index < len(words) - 1:
            if words[index] == ",":
                index += 1
                continue
            if words[index] != "." or words[index + 2] != "(":
                raise Failure(f"{path}: cannot read the pins of {instance}")
            pin = words[index + 1]
            depth = 0
            nets = []
            index += 2
            while True:
                word = words[index]
                if word == "(":
                    depth += 1
                elif word == ")":
                    depth -= 1
                    if depth == 0:
                        break
                elif word not in ("{", "}", ","):
                    nets.append(name_of(word))
                index += 1
            index += 1
            connections[pin] = nets
            direction = lef_pins[master].get(re.sub(r"\[\d+\]$", "", pin))
            if direction is None:
                raise Failure(f"{path}: {instance} ({master}) has a pin {pin} that its LEF lacks")
            for net in nets:
                if direction == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        self.cells[instance] = (master, connections)

    def master(self, instance):
        return self.cells[instance][0]

    def net(self, instance, pin):
        nets = self.cells[instance][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None


def stage_kind(master):
    if master.startswith(("INV", "CKINV")):
        return "inverter"
    if master.startswith(("BUF", "HB")):
        return "buffer"
    return None


def is_scan_flop(master):
    return master.startswith("SDF")


def through_stage(netlist, instance, lef_pins):
    master = netlist.master(instance)
    outputs = [pin for pin, direction in lef_pins[master].items() if direction == "OUTPUT"]
    return netlist.net(instance, outputs[0]) if len(outputs) == 1 else None


def forward(netlist, start, lef_pins):
    # every scan input, gate input and output port that a net reaches through single-input
    # stages, with the inversions on the way
    reached = []
    stack = [(start, 0)]
    seen = set()
    while stack:
        net, inversions = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in netlist.port_loads.get(net, []):
            reached.append(("port", port, inversions, None))
        for instance, pin in netlist.loads.get(net, []):
            master = netlist.master(instance)
            kind = stage_kind(master)
            if kind:
                output = through_stage(netlist, instance, lef_pins)
                if output:
                    stack.append((output, inversions + (kind == "inverter")))
            elif is_scan_flop(master) and pin == "SI":
                reached.append(("flop", instance, inversions, pin))
            elif master.startswith("AND2") and pin in ("A", "B"):
                reached.append(("gate", instance, inversions, pin))
    return reached


def backward(netlist, net, through_clock_gates=False):
    for _ in range(256):
        driver = netlist.driver.get(net)
        if driver is None:
            return None
        instance, pin = driver
        if instance == "port":
            return pin
        master = netlist.master(instance)
        if stage_kind(master):
            net = netlist.net(instance, "A")
        elif through_clock_gates and master.startswith("ICG"):
            net = netlist.net(instance, "CLK")
        else:
            return f"{instance} ({master})"
        if net is None:
            return None
    return None


def read_chain_list(path, failures):
    chains = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            try:
                if len(fields) != 5:
                    raise ValueError(f"{len(fields)} fields")
                port, flops, inversions = int(fields[0]), int(fields[2]), int(fields[3])
                clock = fields[1]
                names = fields[4].split()
                if not re.fullmatch(r"[A-Za-z_]\w*", clock):
                    raise ValueError(f"clock '{clock}'")
                if flops != len(names):
                    raise ValueError(f"{flops} flops counted, {len(names)} named")
            except ValueError as error:
                failures.append(f"{path} line {number}: cannot read the line ({error})")
                continue
            if port in chains:
                failures.append(f"{path} line {number}: chain {port} listed twice")
                continue
            chains[port] = {"clock": clock, "flops": flops, "inversions": inversions, "names": names}
    if not chains and not failures:
        failures.append(f"{path}: no chain listed")
    return chains


def trace_chain(netlist, port, lef_pins, failures):
    start = f"scan_in[{port}]"
    if netlist.ports.get(start) != "input":
        failures.append(f"chain {port}: the netlist has no input port {start}")
        return None
    flops = []
    members = set()
    inversions = 0
    net = start
    while True:
        reached = forward(netlist, net, lef_pins)
        next_flops = [item for item in reached if item[0] == "flop"]
        ends = []
        for kind, name, stage_inversions, pin in reached:
            if kind == "port" and name.startswith("scan_out["):
                ends.append((None, name, stage_inversions, pin))
            elif kind == "gate":
                for end_kind, end_port, end_inversions, _ in forward(netlist, netlist.net(name, "Y"), lef_pins):
                    if end_kind == "port" and end_port.startswith("scan_out["):
                        ends.append((name, end_port, stage_inversions + end_inversions, pin))
        place = f"chain {port} after position {len(flops) - 1}" if flops else f"chain {port} at {start}"
        if len(next_flops) + len(ends) > 1:
            targets = [item[1] for item in next_flops] + [item[1] for item in ends]
            failures.append(f"{place}: the scan path branches to {', '.join(targets[:4])}")
            return None
        if next_flops:
            flop, stage_inversions = next_flops[0][1], next_flops[0][2]
            if flop in members:
                failures.append(f"{place}: the scan path loops back to {flop}")
                return None
            flops.append(flop)
            members.add(flop)
            inversions += stage_inversions + 1
            net = netlist.net(flop, "QN")
            if net is None:
                failures.append(f"chain {port} position {len(flops) - 1}: {flop} has no QN net")
                return None
            continue
        if not ends:
            failures.append(f"{place}: the scan path reaches no scan input and no scan_out port")
            return None
        gate, end_port, stage_inversions, chain_pin = ends[0]
        inversions += stage_inversions
        if gate is None:
            failures.append(f"chain {port}: {end_port} is reached without its AND gate")
        else:
            enable = backward(netlist, netlist.net(gate, "B" if chain_pin == "A" else "A"))
            if enable != "scan_en":
                failures.append(f"chain {port}: the gate {gate} before {end_port} takes {enable}, not scan_en")
        return {"flops": flops, "inversions": inversions, "scan_out": end_port, "gate": gate}


def compare(port, listed, traced, netlist, failures, exact):
    names = listed["names"]
    flops = traced["flops"]
    before = len(failures)
    for position, (expected, found) in enumerate(zip(names, flops)):
        if expected != found:
            failures.append(f"chain {port} position {position}: the list has {expected}, the netlist {found}")
            break
    if len(names) != len(flops):
        failures.append(f"chain {port}: the list has {len(names)} flops, the netlist {len(flops)}")
    traced_set = set(flops)
    listed_set = set(names)
    missing = [name for name in names if name not in traced_set]
    extra = [name for name in flops if name not in listed_set]
    if missing:
        failures.append(f"chain {port}: {len(missing)} listed flops are not on the netlist's chain, first {missing[0]}")
    if extra:
        failures.append(f"chain {port}: {len(extra)} flops on the netlist's chain are not listed, first {extra[0]}")
    if traced["scan_out"] != f"scan_out[{port}]":
        failures.append(f"chain {port}: ends at {traced['scan_out']}, not scan_out[{port}]")
    # The repair after stitching adds inverter pairs on chain nets, so the count can rise by an
    # even number; the stitching list is held to the parity, the hand-off list to the count.
    if exact and traced["inversions"] != listed["inversions"]:
        failures.append(f"chain {port}: {traced['inversions']} inversions in the netlist, {listed['inversions']} listed")
    if traced["inversions"] % 2 != listed["inversions"] % 2:
        failures.append(f"chain {port}: {traced['inversions']} inversions in the netlist, {listed['inversions']} listed, "
                        "of the other parity")
    clocks = defaultdict(list)
    for flop in flops:
        clocks[backward(netlist, netlist.net(flop, "CLK"), through_clock_gates=True)].append(flop)
    for clock, members in clocks.items():
        if clock != listed["clock"]:
            failures.append(f"chain {port}: {len(members)} flops clocked from {clock}, not {listed['clock']}, first {members[0]}")
    return len(failures) == before


def main():
    parser = argparse.ArgumentParser(description="Check a scan chain list against the scan connections of a netlist.")
    parser.add_argument("chains", help="chain list (port, clock, flops, inversions, flop names)")
    parser.add_argument("netlist", help="gate-level Verilog netlist")
    parser.add_argument("--lef", action="append", default=[], help="cell or macro LEF, for pin directions")
    parser.add_argument("--top", help="module to read, if the netlist holds more than one")
    parser.add_argument("--exact-inversions", action="store_true", help="hold the listed inversions to the count, not the parity")
    parser.add_argument("--write", help="write the list with the netlist's inversion counts, if the check passes")
    arguments = parser.parse_args()

    failures = []
    try:
        lef_pins = read_lef_pins(arguments.lef)
        chains = read_chain_list(arguments.chains, failures)
        netlist = Netlist(arguments.netlist, arguments.top, lef_pins)
    except (OSError, Failure) as error:
        print(f"FAIL {error}")
        print("SCAN CHAIN CHECK FAIL")
        return 1

    listed_on = {}
    on_chain = {}
    traced_chains = {}
    for port in sorted(chains):
        listed = chains[port]
        for name in listed["names"]:
            if name not in netlist.cells:
                failures.append(f"chain {port}: the listed flop {name} is not in the netlist")
            elif name in listed_on:
                failures.append(f"chain {port}: the listed flop {name} is also listed on chain {listed_on[name]}")
            listed_on.setdefault(name, port)
        traced = trace_chain(netlist, port, lef_pins, failures)
        if traced is None:
            continue
        for flop in traced["flops"]:
            on_chain[flop] = port
        matched = compare(port, listed, traced, netlist, failures, arguments.exact_inversions)
        traced_chains[port] = traced
        print(f"chain {port}: {listed['clock']}, {len(traced['flops'])} flops, "
              f"{traced['inversions']} inversions ({listed['inversions']} listed), "
              f"scan_in[{port}] to {traced['scan_out']} through {traced['gate']}, {'as listed' if matched else 'differs'}")

    for net, direction in sorted(netlist.ports.items()):
        match = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if direction == "input" and match and int(match.group(1)) not in chains:
            if any(item[0] == "flop" for item in forward(netlist, net, lef_pins)):
                failures.append(f"{net} drives a scan input but no chain {match.group(1)} is listed")

    # Flops of a listed chain that the trace lost are reported with that chain.
    driven = []
    unchained = []
    for instance, (master, connections) in sorted(netlist.cells.items()):
        if not is_scan_flop(master) or instance in on_chain:
            continue
        driver = netlist.driver.get(netlist.net(instance, "SI"))
        tied = driver is None or (driver[0] != "port" and netlist.master(driver[0]).startswith("TIE"))
        if instance.startswith("spare_") and tied or instance in listed_on:
            continue
        if tied:
            unchained.append(instance)
        else:
            driven.append(f"{instance} (from {driver[1] if driver[0] == 'port' else driver[0] + '/' + driver[1]})")
    if driven:
        failures.append(f"flops on no chain with their SI driven: {len(driven)}, first {driven[0]}")
    if unchained:
        failures.append(f"scan flops other than spares on no chain: {len(unchained)}, first {unchained[0]}")

    for failure in failures[:60]:
        print(f"FAIL {failure}")
    if len(failures) > 60:
        print(f"FAIL and {len(failures) - 60} more")
    total = sum(len(chain["names"]) for chain in chains.values())
    print(f"{len(chains)} chains, {total} listed flops, {len(on_chain)} traced, {len(failures)} failures")
    if arguments.write and not failures:
        with open(arguments.write, "w") as listing:
            listing.write(f"# written by scripts/check_scan_chains.py from {arguments.chains} and {arguments.netlist}\n")
            listing.write("# port\tclock\tflops\tinversions\tflops from scan_in to scan_out\n")
            for port in sorted(chains):
                chain = chains[port]
                listing.write("\t".join([str(port), chain["clock"], str(len(chain["names"])),
                                          str(traced_chains[port]["inversions"]), " ".join(chain["names"])]) + "\n")
        print(f"chain list with the netlist's inversions written to {arguments.write}")
    print("SCAN CHAIN CHECK PASS" if not failures else "SCAN CHAIN CHECK FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
