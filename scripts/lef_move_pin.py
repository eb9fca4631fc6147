#!/usr/bin/env python3
"""Copy a LEF abstract with one pin's shapes shifted, as a bad input for the abstract check."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("output")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--dx", type=float, default=0.0, help="shift in x, um")
    parser.add_argument("--dy", type=float, default=0.0, help="shift in y, um")
    arguments = parser.parse_args()

    inside = False
    moved = 0
    lines = []
    with open(arguments.lef) as source:
        for line in source:
            words = line.split()
            if words[:2] == ["PIN", arguments.pin]:
                inside = True
            elif words[:2] == ["END", arguments.pin]:
                inside = False
            elif inside and words[:1] == ["RECT"]:
                match = re.match(r"(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)", line, re.S)
                if not match:
                    sys.exit(f"lef move pin: cannot read {line.strip()}")
                x0, y0, x1, y1 = (float(value) for value in match.group(2, 3, 4, 5))
                line = (f"{match.group(1)}{x0 + arguments.dx:g} {y0 + arguments.dy:g} "
                        f"{x1 + arguments.dx:g} {y1 + arguments.dy:g}{match.group(6)}")
                moved += 1
            lines.append(line)
    if not moved:
        sys.exit(f"lef move pin: pin {arguments.pin} has no shapes in {arguments.lef}")
    with open(arguments.output, "w") as output:
        output.writelines(lines)
    print(f"lef move pin: {moved} shapes of {arguments.pin} moved by {arguments.dx:g}, {arguments.dy:g} um")


if __name__ == "__main__":
    main()
