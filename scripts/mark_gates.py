#!/usr/bin/env python3
"""Marks, on a picture that spans the die, the clock gates of a DEF with ImageMagick's convert:
each regional gate (white ring), each local gate (yellow ring) and each port gate (magenta
square)."""

import re
import subprocess
import sys


def main():
    def_path, width, picture, marked_picture = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4]
    with open(def_path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    scale = width / (die[2] - die[0])
    height = round((die[3] - die[1]) * scale)

    counts = {"regional": 0, "local": 0, "port": 0}
    commands = []
    pattern = re.compile(r"^\s*- (\S+) (ICG\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", re.MULTILINE)
    for match in pattern.finditer(text):
        name = match.group(1).replace("\\", "")
        x = (int(match.group(3)) - die[0]) * scale
        y = height - (int(match.group(4)) - die[1]) * scale
        if re.search(r"u_gate_[a-z]+\.u_icg$", name):
            kind, command = "regional", "fill none stroke white stroke-width 3 circle %.0f,%.0f %.0f,%.0f" % (x, y, x + 8, y)
        elif ".u_local_" in name:
            kind, command = "local", "fill none stroke yellow stroke-width 2 circle %.0f,%.0f %.0f,%.0f" % (x, y, x + 5, y)
        elif ".u_port_" in name:
            kind, command = "port", "fill none stroke magenta stroke-width 2 rectangle %.0f,%.0f %.0f,%.0f" % (x - 4, y - 4, x + 4, y + 4)
        else:
            sys.exit("mark_gates: clock gate %s is neither regional, local nor port" % name)
        counts[kind] += 1
        commands.append(command)
    if counts["regional"] != 4 or counts["local"] + counts["port"] == 0:
        sys.exit("mark_gates: %d regional, %d local and %d port gates in %s" % (counts["regional"], counts["local"], counts["port"], def_path))

    arguments = ["convert", picture]
    for command in commands:
        arguments += ["-draw", command]
    subprocess.run(arguments + [marked_picture], check=True)
    print("mark_gates: %d regional, %d local and %d port gates" % (counts["regional"], counts["local"], counts["port"]), file=sys.stderr)


if __name__ == "__main__":
    main()
