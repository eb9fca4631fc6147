#!/usr/bin/env python3
import argparse
import re

# Figures of a routed DEF for comparing two layouts: the hold buffers that repair added (named
# hold<n>), the routed signal wire and the longest signal nets. Wire is counted from the path
# segments of the NETS section, patches and vias excluded.


def cell_areas(lefs):
    areas = {}
    for path in lefs:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    areas[macro] = float(words[1]) * float(words[3])
    return areas


def main():
    parser = argparse.ArgumentParser(description="hold buffers and routed wire of a DEF")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--longest", type=int, default=5)
    args = parser.parse_args()
    areas = cell_areas(args.lef)

    units = None
    section = None
    hold = {}
    lengths = {}
    net = None
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    with open(args.def_file) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") and line[0] != " ":
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and words[1].startswith("hold"):
                hold[words[1]] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                    lengths[net] = 0
                if "ROUTED" in words or "NEW" in words:
                    if "RECT" in words:
                        continue
                    coords = point.findall(line)
                    previous = None
                    for x, y in coords:
                        if previous is not None:
                            x = previous[0] if x == "*" else int(x)
                            y = previous[1] if y == "*" else int(y)
                            lengths[net] += abs(x - previous[0]) + abs(y - previous[1])
                        else:
                            x, y = int(x), int(y)
                        previous = (x, y)
    if units is None or not lengths:
        raise SystemExit(f"{args.def_file}: no units or no routed nets")
    missing = sorted({master for master in hold.values() if master not in areas})
    if missing:
        raise SystemExit(f"no size for {', '.join(missing)}")
    hold_area = sum(areas[master] for master in hold.values())
    print(f"layout: {len(hold)} hold buffers, {hold_area:.2f} um2")
    total = sum(lengths.values()) / units
    print(f"layout: {total:.0f} um of routed signal wire on {sum(1 for value in lengths.values() if value)} nets")
    ranked = sorted(lengths.items(), key=lambda item: -item[1])
    clock = [item for item in ranked if item[0].startswith(("clknet", "clk_"))]
    data = [item for item in ranked if not item[0].startswith(("clknet", "clk_"))]
    for kind, items in (("clock", clock), ("data", data)):
        for name, length in items[:args.longest]:
            print(f"layout: longest {kind} net {name} {length / units:.1f} um")


if __name__ == "__main__":
    main()
