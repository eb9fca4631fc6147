#!/usr/bin/env python3
import argparse
import json
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

STAGES = [("4_cts", "3_place"), ("5_1_grt", "4_cts"), ("5_3_eco", "5_2_route")]
CORNERS = ["ss", "ff"]
CLASSES = ["macro", "scan", "bank_local", "router_bank", "bank_drain", "ports", "rest"]
CLASS_NAMES = {
    "macro": "macro data input",
    "scan": "scan input",
    "bank_local": "bank, regional and local clocks",
    "router_bank": "router to bank",
    "bank_drain": "bank to drain",
    "ports": "ports",
    "rest": "the rest",
}
CLOCK_NAMES = re.compile(r"^(clkbuf_|clk_core_)|_pad|_lift")
BUFFER_MASTERS = re.compile(r"^(BUF|HB|DLY)")
HOLD_NAME = re.compile(r"^hold\d+$")
DRAIN_UNITS = {"u_drain", "u_divider", "u_rotator"}


def fail(message):
    sys.exit(f"hold classes: {message}")


def read_lines(path):
    path = Path(path)
    if not path.is_file():
        fail(f"no file {path}")
    return path.read_text().splitlines()


def components(path):
    found = {}
    inside = False
    for line in read_lines(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            return found
        text = line.strip()
        if inside and text.startswith("-"):
            fields = text.split()
            if len(fields) < 3:
                fail(f"{path}: component line not understood: {text}")
            found[fields[1]] = fields[2]
    fail(f"{path}: no complete COMPONENTS section")


def candidates(args):
    before = components(args.before)
    after = components(args.after)
    added = {name: master for name, master in after.items() if name not in before}
    kept = {name: master for name, master in added.items()
            if BUFFER_MASTERS.match(master) and not CLOCK_NAMES.search(name)}
    with open(args.out, "w") as out:
        for name, master in sorted(kept.items()):
            out.write(f"{name}\t{master}\n")
    print(f"{args.after}: {len(added)} new instances, {len(kept)} new buffers off the clock names")


# A repair that the layout tool takes back (RSZ-9930) removes the hold buffers that it inserted
# since the end of the repair before it, so those do not count.
def inserted(log):
    total = 0
    pending = 0
    for line in read_lines(log):
        match = re.search(r"Inserted (\d+) hold buffers", line)
        if match:
            pending += int(match.group(1))
        elif "RSZ-9930" in line:
            pending = 0
        elif re.search(r"LPN-0001\] repair_(timing|design):", line):
            total += pending
            pending = 0
    return total + pending


def unit(pin):
    if "/" not in pin:
        return "port"
    instance = pin.rsplit("/", 1)[0]
    head = instance.split(".")[0]
    return head if head.startswith("u_") else "top"


def group(gate):
    return gate[:-len(".u_icg")] if gate.endswith(".u_icg") else gate


def merged_group(gate):
    name = re.sub(r"\[\d+\]", "[*]", re.sub(r"u_(bank|input)\d", r"u_\1*", group(gate)))
    return "ungated" if name == "-" else name


def is_local(gate):
    return ".u_local_" in gate or ".u_port_" in gate


def classify(endpoint, kind, path):
    start, launch_gate, capture_gate = path["start"], group(path["launch_gate"]), group(path["capture_gate"])
    if kind.startswith("fake"):
        return "macro", ""
    if kind.startswith("SDF") and endpoint.endswith("/SI"):
        return "scan", ""
    launch_unit, capture_unit = unit(start), unit(endpoint)
    if launch_unit == "port" or capture_unit == "port":
        return "ports", ""
    if launch_unit == capture_unit and re.match(r"u_bank\d$", launch_unit) and launch_gate != capture_gate:
        banks = {"u_gate_banks"}
        if (is_local(launch_gate) and (is_local(capture_gate) or capture_gate in banks)) or \
           (is_local(capture_gate) and launch_gate in banks):
            return "bank_local", ""
    if launch_unit == "u_router" and capture_unit.startswith("u_bank"):
        return "router_bank", ""
    if launch_unit.startswith("u_bank") and capture_unit in DRAIN_UNITS:
        return "bank_drain", ""
    return "rest", f"{launch_unit} to {capture_unit}"


def read_walk(path):
    rows = []
    for line in read_lines(path):
        fields = line.split("\t")
        if len(fields) != 7:
            fail(f"{path}: line not understood: {line}")
        name, master, clock, logic, cut, endpoint, kind = fields
        rows.append(dict(name=name, master=master, clock=clock == "1", logic=logic == "1", cut=cut == "1",
                         endpoint=endpoint.replace("\\", ""), kind=kind))
    return rows


def read_paths(path):
    found = {}
    for line in read_lines(path):
        fields = line.split("\t")
        if len(fields) != 8:
            fail(f"{path}: line not understood: {line}")
        buffer, endpoint, slack, start, launch_gate, capture_gate, launch, capture = fields
        if slack == "none":
            found[(buffer, endpoint)] = None
            continue
        try:
            found[(buffer, endpoint)] = dict(slack=float(slack), start=start, launch_gate=launch_gate,
                                             capture_gate=capture_gate, launch=float(launch),
                                             capture=float(capture))
        except ValueError:
            fail(f"{path}: line not understood: {line}")
    return found


def simple_table(header, rows):
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def tables(args):
    folder = Path(args.dir)
    logs = Path(args.logs)
    buffers = []
    others = Counter()
    clock_buffers = Counter()
    counts = {}
    for stage, _ in STAGES:
        walk = read_walk(folder / f"{stage}.walk")
        expected = inserted(logs / f"{stage}.log")
        by_buffer = defaultdict(list)
        for row in walk:
            by_buffer[row["name"]].append(row)
        hold = {}
        for name, rows in by_buffer.items():
            if any(row["clock"] for row in rows):
                clock_buffers[stage] += 1
            elif not HOLD_NAME.match(name):
                others[stage] += 1
            else:
                hold[name] = rows
        if len(hold) != expected:
            fail(f"{stage}: {len(hold)} hold buffers found, the log reports {expected}")
        counts[stage] = len(hold)
        if not hold:
            continue
        corner_paths = {corner: read_paths(folder / f"{stage}_{corner}.paths") for corner in CORNERS}
        for name, rows in sorted(hold.items()):
            worst = None
            for row in rows:
                if row["endpoint"] == "-":
                    continue
                key = (name if args.through[stage] else "-", row["endpoint"])
                for corner in CORNERS:
                    if key not in corner_paths[corner]:
                        fail(f"{stage} {corner}: endpoint {row['endpoint']} of {name} was not timed")
                    path = corner_paths[corner][key]
                    if path is None:
                        continue
                    if worst is None or path["slack"] < worst[2]["slack"]:
                        worst = (row, corner, path)
            if worst is None:
                fail(f"{stage}: {name} reaches no endpoint with a hold path, so it cannot be classed")
            row, corner, path = worst
            kind, pair = classify(row["endpoint"], row["kind"], path)
            buffers.append(dict(stage=stage, name=name, endpoint=row["endpoint"], endpoints=len(rows),
                                logic=any(r["logic"] for r in rows), corner=corner, kind=kind, pair=pair,
                                start=path["start"], launch_gate=group(path["launch_gate"]),
                                capture_gate=group(path["capture_gate"]), slack=path["slack"],
                                difference=round(path["capture"] - path["launch"], 2)))

    # routed slack of each buffer's endpoint at its corner
    routed = {corner: read_paths(folder / f"6_final_{corner}.paths") for corner in CORNERS}
    for buffer in buffers:
        path = routed[buffer["corner"]].get(("-", buffer["endpoint"]), "missing")
        if path == "missing":
            fail(f"routed slack of {buffer['endpoint']} not timed")
        buffer["routed"] = None if path is None else path["slack"]

    with open(folder / "buffers.tsv", "w") as out:
        columns = ["stage", "name", "kind", "pair", "endpoint", "endpoints", "logic", "start", "launch_gate",
                   "capture_gate", "corner", "slack", "difference", "routed"]
        out.write("\t".join(columns) + "\n")
        for buffer in buffers:
            out.write("\t".join(str(buffer[column]) for column in columns) + "\n")

    summary = dict(layout=args.layout, build=args.build, commit=args.commit, counts=counts,
                   classes={kind: sum(1 for b in buffers if b["kind"] == kind) for kind in CLASSES},
                   stages={stage: {kind: sum(1 for b in buffers if b["kind"] == kind and b["stage"] == stage)
                                   for kind in CLASSES} for stage, _ in STAGES},
                   others=dict(others), clock=dict(clock_buffers))
    (folder / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")

    text = [f"Hold buffers of {args.layout}, build {args.build}, commit {args.commit}", ""]
    text.append(f"hold buffers by stage: " + ", ".join(f"{stage} {counts[stage]}" for stage, _ in STAGES)
                + f", total {sum(counts.values())} (the logs' repair lines agree)")
    text.append("new data-net buffers of other repairs, left out: "
                + ", ".join(f"{stage} {others[stage]}" for stage, _ in STAGES))
    text.append("new buffers on clock nets, left out: "
                + ", ".join(f"{stage} {clock_buffers[stage]}" for stage, _ in STAGES))
    text.append("")

    rows = []
    for kind in CLASSES:
        row = [CLASS_NAMES[kind]] + [sum(1 for b in buffers if b["kind"] == kind and b["stage"] == stage)
                                     for stage, _ in STAGES]
        rows.append(row + [sum(row[1:])])
    rows.append(["total"] + [counts[stage] for stage, _ in STAGES] + [sum(counts.values())])
    text += ["Buffers by stage and class", "", simple_table(["class"] + [s for s, _ in STAGES] + ["total"], rows), ""]

    rows = [[CLASS_NAMES[kind]] + [sum(1 for b in buffers if b["kind"] == kind and b["corner"] == corner)
                                   for corner in CORNERS] for kind in CLASSES]
    text += ["Buffers by class and least-slack corner", "", simple_table(["class", "SS", "FF"], rows), ""]

    differences = [b["difference"] for b in buffers]
    low = int(min(differences) // 10) * 10 if differences else 0
    high = int(max(differences) // 10) * 10 if differences else 0
    rows = []
    for start in range(low, high + 10, 10):
        row = [f"{start} to {start + 10}"]
        row += [sum(1 for b in buffers if b["kind"] == kind and start <= b["difference"] < start + 10)
                for kind in CLASSES]
        rows.append(row)
    text += ["Capture minus launch clock arrival (ps) of each buffer's worst path, at its corner", "",
             simple_table(["ps"] + CLASSES, rows), ""]

    rows = []
    for kind in CLASSES:
        chosen = [b for b in buffers if b["kind"] == kind]
        slacks = sorted(b["routed"] for b in chosen if b["routed"] is not None)
        differ = [b["difference"] for b in chosen]
        if not chosen:
            rows.append([CLASS_NAMES[kind], 0, "", "", "", "", ""])
            continue
        rows.append([CLASS_NAMES[kind], len(chosen), f"{statistics.median(differ):.1f}",
                     f"{slacks[0]:.1f}" if slacks else "", f"{statistics.median(slacks):.1f}" if slacks else "",
                     sum(1 for s in slacks if s < 10.0), len(chosen) - len(slacks)])
    text += ["Routed hold slack (ps) of each buffer's endpoint, 6_final with its SPEF, at the buffer's corner", "",
             simple_table(["class", "buffers", "median difference", "routed min", "routed median", "under 10 ps",
                           "no path"], rows), ""]

    pairs = Counter(b["pair"] for b in buffers if b["kind"] == "rest")
    rows = [[pair, count] for pair, count in pairs.most_common(8)]
    text += ["The rest by launch and capture unit", "", simple_table(["units", "buffers"], rows), ""]

    merged = Counter((b["kind"], merged_group(b["launch_gate"]), merged_group(b["capture_gate"])) for b in buffers
                     if b["kind"] in ("bank_local", "scan", "macro"))
    rows = [[kind, launch, capture, count] for (kind, launch, capture), count in merged.most_common(14)]
    text += ["Clock groups of launch and capture, by class", "",
             simple_table(["class", "launch group", "capture group", "buffers"], rows), ""]

    rows = []
    for same in (True, False):
        chosen = [b for b in buffers if b["kind"] == "scan" and (b["launch_gate"] == b["capture_gate"]) == same]
        differ = [b["difference"] for b in chosen]
        rows.append(["within one group" if same else "across groups", len(chosen),
                     f"{statistics.median(differ):.1f}" if differ else ""])
    text += ["Scan input buffers by the clock groups of the two flops", "",
             simple_table(["chain link", "buffers", "median difference"], rows), ""]

    # clock arrival of each group at the tree stage, from the capture ends timed there
    arrivals = defaultdict(lambda: defaultdict(list))
    for corner in CORNERS:
        path = folder / f"4_cts_{corner}.paths"
        timed = {endpoint: path for (_, endpoint), path in read_paths(path).items() if path is not None}
        for path in timed.values():
            arrivals[merged_group(path["capture_gate"])][corner].append(path["capture"])
    rows = [[name, len(values["ss"]), f"{statistics.median(values['ss']):.1f}" if values["ss"] else "",
             f"{statistics.median(values['ff']):.1f}" if values["ff"] else ""]
            for name, values in sorted(arrivals.items())]
    text += ["Capture clock arrival (ps) by clock group at 4_cts, median over the endpoints timed", "",
             simple_table(["group", "endpoints", "SS", "FF"], rows), ""]
    for stage, _ in STAGES:
        summary["stages"][stage]["scan_across"] = sum(1 for b in buffers if b["kind"] == "scan" and b["stage"] == stage
                                                      and b["launch_gate"] != b["capture_gate"])
        summary["stages"][stage]["median"] = {
            kind: [b["difference"] for b in buffers if b["kind"] == kind and b["stage"] == stage] for kind in CLASSES}
    (folder / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")

    (folder / "hold_classes.rpt").write_text("\n".join(text) + "\n")
    print("\n".join(text))


def compare(args):
    sides = []
    for path in (args.older, args.newer):
        if not Path(path).is_file():
            fail(f"no file {path}")
        summary = json.loads(Path(path).read_text())
        stages = [stage for stage, _ in STAGES if stage not in args.leave_out]
        side = {kind: sum(summary["stages"][stage][kind] for stage in stages) for kind in CLASSES}
        side["scan_across"] = sum(summary["stages"][stage]["scan_across"] for stage in stages)
        side["median"] = {kind: [value for stage in stages for value in summary["stages"][stage]["median"][kind]]
                          for kind in CLASSES}
        side["total"] = sum(summary["counts"][stage] for stage in stages)
        side["commit"] = summary["commit"]
        sides.append(side)
    older, newer = sides
    rows = []
    for kind in CLASSES + ["scan_across", "total"]:
        name = {**CLASS_NAMES, "scan_across": "scan input across groups", "total": "total"}[kind]
        row = [name, older[kind], newer[kind], f"{newer[kind] - older[kind]:+d}"]
        if kind in CLASSES:
            row += [f"{statistics.median(side['median'][kind]):.1f}" if side["median"][kind] else "" for side in sides]
        else:
            row += ["", ""]
        rows.append(row)
    print(simple_table(["class", older["commit"], newer["commit"], "rise", f"median ps, {older['commit']}",
                        f"median ps, {newer['commit']}"], rows))


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("candidates")
command.add_argument("before")
command.add_argument("after")
command.add_argument("out")
command = commands.add_parser("tables")
command.add_argument("--dir", required=True)
command.add_argument("--logs", required=True)
command.add_argument("--layout", required=True)
command.add_argument("--build", required=True)
command.add_argument("--commit", required=True)
command = commands.add_parser("compare")
command.add_argument("older")
command.add_argument("newer")
command.add_argument("--leave-out", nargs="*", default=[])
arguments = parser.parse_args()
if arguments.command == "candidates":
    candidates(arguments)
elif arguments.command == "tables":
    arguments.through = {"4_cts": True, "5_1_grt": True, "5_3_eco": False}
    tables(arguments)
else:
    compare(arguments)
