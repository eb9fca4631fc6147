#!/usr/bin/env python3
import argparse
import os
import re
import sys

GATE_LINE = re.compile(
    r"^gate activity (\S+) (\S+): (\d+) edges, (\d+) open, (\d+) loads, (\d+) missed, "
    r"open share ([0-9.]+), valid share ([0-9.]+), excess (-?[0-9.]+)$")
WINDOW_LINE = re.compile(r"^gate activity (\S+) window: (?:([0-9.]+) to ([0-9.]+) ns|the whole run), "
                         r"(\d+) clk_core cycles, bound ([0-9.]+)$")
WATCHED_LINE = re.compile(r"^gate activity (\S+): (\d+) gates watched, (\d+) local and port gates in the census$")
UNLOADED_LINE = re.compile(r"^gate activity (\S+): (\d+) gates with no load called for over the run(.*)$")
MISSES_LINE = re.compile(r"^gate activity (\S+): (\d+) missed loads over the run")
DRAIN_LINE = re.compile(r"^drain window (\S+): (\d+) drains, (\d+) clk_core cycles")
SHARE_LINE = re.compile(r"^drain window share ([0-9.]+) (\S+) (.*)$")
REGIONAL_LINE = re.compile(r"^drain window regional gates: (.*)$")


def gate_kind(name):
    kind = re.sub(r"^u_bank\d+", "u_bank*", name)
    kind = re.sub(r"^u_input\d+", "u_input*", kind)
    return re.sub(r"\[\d+\]", "[*]", kind)


def figure(lines, key):
    values = [line.split()[2] for line in lines if line.startswith(f"FIGURE {key} ")]
    return values[0] if len(values) == 1 else None


def judge_run(name, log, bound, problems):
    """Checks one run's log and returns its gates and the gates it never asked to load."""
    def problem(text):
        problems.append(f"{name}: {text}")

    if not os.path.isfile(log) or os.path.getsize(log) == 0:
        problem(f"no log at {log}")
        return None
    lines = open(log, errors="replace").read().splitlines()

    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if not verdicts or verdicts[-1] != "BENCH PASS":
        problem(f"the bench did not pass ({verdicts[-1] if verdicts else 'no verdict'})")
    for line in lines:
        if line.startswith("simulator exit") or "ERROR" in line:
            problem(line)
            break

    windows = [match for match in map(WINDOW_LINE.match, lines) if match and match.group(1) == name]
    if len(windows) != 1:
        problem(f"{len(windows)} window lines for {name}, expected one")
        return None
    window = windows[0]
    cycles = int(window.group(4))
    if cycles == 0:
        problem("no clk_core cycle in the window")
    if abs(float(window.group(5)) - bound) > 1e-9:
        problem(f"the run used the bound {window.group(5)}, not {bound}")
    if window.group(2) is not None:
        start = figure(lines, f"{name}_start_ns")
        end = figure(lines, f"{name}_end_ns")
        if start is None or end is None:
            problem(f"the bench printed no single FIGURE {name}_start_ns and {name}_end_ns")
        elif (float(start), float(end)) != (float(window.group(2)), float(window.group(3))):
            problem(f"the checker's window {window.group(2)} to {window.group(3)} ns is not the bench's {start} to {end} ns")

    gates = {}
    for match in map(GATE_LINE.match, lines):
        if not match or match.group(1) != name:
            continue
        gate = match.group(2)
        edges, opened, loads, missed = (int(match.group(index)) for index in range(3, 7))
        if gate in gates:
            problem(f"{gate} reported twice")
        open_share = opened / cycles if cycles else 0.0
        valid_share = loads / cycles if cycles else 0.0
        gates[gate] = (open_share, valid_share, open_share - valid_share)
        if missed:
            problem(f"{gate} closed at {missed} edges where its register must load")
        if opened > edges or loads > edges:
            problem(f"{gate} counts {opened} open and {loads} loads in {edges} edges")
        if open_share - valid_share > bound + 1e-12:
            problem(f"{gate} open share {open_share:.4f} exceeds its valid share {valid_share:.4f} by more than {bound}")

    watched = [match for match in map(WATCHED_LINE.match, lines) if match and match.group(1) == name]
    if len(watched) != 1:
        problem("no count of watched gates")
    else:
        count, census = int(watched[0].group(2)), int(watched[0].group(3))
        if count == 0 or count != census or count != len(gates):
            problem(f"{count} gates watched and {len(gates)} reported against {census} in the census")

    misses = [match for match in map(MISSES_LINE.match, lines) if match and match.group(1) == name]
    if len(misses) != 1 or misses[0].group(2) != "0":
        problem("the run does not end with 0 missed loads")
    unloaded = [match for match in map(UNLOADED_LINE.match, lines) if match and match.group(1) == name]
    if len(unloaded) != 1:
        problem("no list of gates without a load")
        return None
    closing = [line for line in lines if line.startswith("GATE ACTIVITY ")]
    if not closing or closing[-1] != f"GATE ACTIVITY PASS {name}":
        problem(f"the checker did not pass ({closing[-1] if closing else 'no verdict'})")
    return {"lines": lines, "gates": gates, "cycles": cycles,
            "unloaded": set(unloaded[0].group(3).split())}


def print_kinds(name, run):
    kinds = {}
    for gate, figures in run["gates"].items():
        kinds.setdefault(gate_kind(gate), []).append(figures)
    print(f"{name}: {run['cycles']} clk_core cycles, {len(run['gates'])} gates")
    for kind in sorted(kinds):
        rows = kinds[kind]
        opened = [row[0] for row in rows]
        valid = [row[1] for row in rows]
        excess = [row[2] for row in rows]
        print(f"  {kind:40s} {len(rows):2d} gates  open {min(opened):.4f}-{max(opened):.4f}  "
              f"valid {min(valid):.4f}-{max(valid):.4f}  excess max {max(excess):.4f}")


def judge_drain(name, run, problems):
    lines = run["lines"]
    drains = [match for match in map(DRAIN_LINE.match, lines) if match and match.group(1) == name]
    if len(drains) != 1 or int(drains[0].group(2)) == 0 or int(drains[0].group(3)) == 0:
        problems.append(f"{name}: no drain window")
        return
    shares = [match for match in map(SHARE_LINE.match, lines) if match]
    if not shares:
        problems.append(f"{name}: no drain window shares")
        return
    print(f"drain window of {name}: {drains[0].group(2)} drains, {drains[0].group(3)} clk_core cycles")
    for match in map(REGIONAL_LINE.match, lines):
        if match:
            print(f"  regional gates: {match.group(1)}")
    units = {}
    for match in shares:
        units.setdefault(match.group(2), []).append((float(match.group(1)), match.group(3)))
    for unit, rows in units.items():
        values = [row[0] for row in rows]
        line = f"  {unit:18s} {len(rows):2d} load enables, share {min(values):.4f}-{max(values):.4f}"
        # the FIFO words load one at a time, so their shares add up to the write share
        if unit == "result_fifo":
            line += f", {sum(values):.4f} for all words together"
        print(line)


def judge_runs(arguments):
    problems = []
    runs = {}
    for item in arguments.runs:
        name, _, log = item.partition("=")
        if not log:
            problems.append(f"'{item}' is not NAME=LOG")
            continue
        run = judge_run(name, log, arguments.bound, problems)
        if run:
            runs[name] = run
            print_kinds(name, run)
    if len(runs) == len(arguments.runs):
        never = set.intersection(*(run["unloaded"] for run in runs.values()))
        if never:
            problems.append(f"no run calls for a load at {' '.join(sorted(never))}")
        gate_sets = {frozenset(run["gates"]) for run in runs.values()}
        if len(gate_sets) != 1:
            problems.append("the runs watched different gates")
    if arguments.drain:
        if arguments.drain in runs:
            judge_drain(arguments.drain, runs[arguments.drain], problems)
        else:
            problems.append(f"no passing run {arguments.drain} for the drain window")
    for text in problems:
        print(f"gate-activity: {text}")
    if problems or not runs:
        print("GATE ACTIVITY FAIL")
        return 1
    print(f"GATE ACTIVITY PASS ({', '.join(runs)}; bound {arguments.bound})")
    return 0


def judge_cases(arguments):
    problems = []
    count = 0
    if not os.path.isfile(arguments.cases):
        problems.append(f"no case table at {arguments.cases}")
        rows = []
    else:
        rows = [line.split("\t") for line in open(arguments.cases).read().splitlines()[1:] if line.strip()]
    for row in rows:
        if len(row) != 3 or row[1] != "fail":
            problems.append(f"bad case row {row}")
            continue
        name, _, message = row
        count += 1
        log = os.path.join(arguments.dir, name, "bench.log")
        if not os.path.isfile(log) or os.path.getsize(log) == 0:
            problems.append(f"case {name}: no log at {log}")
            continue
        lines = open(log, errors="replace").read().splitlines()
        found = [line for line in lines if message in line]
        closing = [line for line in lines if line.startswith("GATE ACTIVITY ")]
        if not found:
            problems.append(f"case {name}: the message '{message}' is missing")
        elif closing and closing[-1].startswith("GATE ACTIVITY PASS"):
            problems.append(f"case {name}: expected a failure, found '{closing[-1]}'")
        else:
            print(f"activity case {name}: fails as expected: {found[0]}")
    if count == 0:
        problems.append(f"no case read from {arguments.cases}")
    for text in problems:
        print(f"gate-activity-cases: {text}")
    if problems:
        print("GATE ACTIVITY CASES FAIL")
        return 1
    print(f"GATE ACTIVITY CASES PASS ({count} cases)")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Judges the gate activity runs or their cases.")
    parser.add_argument("--bound", type=float, help="largest open share above the valid share")
    parser.add_argument("--drain", help="run whose drain window shares are reported")
    parser.add_argument("--cases", help="case table, judged against the logs under --dir")
    parser.add_argument("--dir", help="folder of the case logs")
    parser.add_argument("runs", nargs="*", help="NAME=LOG for each run")
    arguments = parser.parse_args()
    if arguments.cases:
        if not arguments.dir:
            parser.error("--cases needs --dir")
        return judge_cases(arguments)
    if arguments.bound is None or not arguments.runs:
        parser.error("runs need --bound and at least one NAME=LOG")
    return judge_runs(arguments)


if __name__ == "__main__":
    sys.exit(main())
