#!/usr/bin/env python3
"""Marks, on a picture that spans the die, each spare cluster of a DEF (cyan ring at its centre)
and each spare cell that a metal-only change uses (red square), with ImageMagick's convert."""

import re
import subprocess
import sys


def main():
    def_path, width, picture, marked_picture = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4]
    used = set(sys.argv[5:])
    with open(def_path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    scale = width / (die[2] - die[0])
    height = round((die[3] - die[1]) * scale)

    clusters = {}
    marked = []
    pattern = re.compile(r"^\s*- (spare_([^_\s]+)_\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", re.MULTILINE)
    for match in pattern.finditer(text):
        name, cluster = match.group(1), match.group(2)
        x = (int(match.group(3)) - die[0]) * scale
        y = height - (int(match.group(4)) - die[1]) * scale
        clusters.setdefault(cluster, []).append((x, y))
        if name in used:
            marked.append((x, y))
    if not clusters:
        sys.exit("mark_spares: no spare cell in " + def_path)
    if len(marked) != len(used):
        sys.exit("mark_spares: %d of %d used cells found" % (len(marked), len(used)))

    commands = []
    for points in clusters.values():
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        commands.append("fill none stroke cyan stroke-width 2 circle %.0f,%.0f %.0f,%.0f" % (x, y, x + 5, y))
    for x, y in marked:
        commands.append("fill none stroke red stroke-width 2 rectangle %.0f,%.0f %.0f,%.0f" % (x - 4, y - 4, x + 4, y + 4))
    arguments = ["convert", picture]
    for command in commands:
        arguments += ["-draw", command]
    subprocess.run(arguments + [marked_picture], check=True)
    print("mark_spares: %d clusters, %d used cells" % (len(clusters), len(marked)), file=sys.stderr)


if __name__ == "__main__":
    main()
