#!/usr/bin/env python3

import argparse
import os
import subprocess
import sys
import tempfile

# turbo-like colour scale, early to late
COLOURS = [(48, 18, 59), (70, 134, 251), (26, 228, 182), (162, 252, 60), (250, 186, 57), (228, 70, 10), (122, 4, 3)]


def colour(value, low, high):
    share = min(max((value - low) / (high - low), 0.0), 1.0) * (len(COLOURS) - 1)
    index = min(int(share), len(COLOURS) - 2)
    part = share - index
    first, second = COLOURS[index], COLOURS[index + 1]
    return "#%02x%02x%02x" % tuple(round(a + (b - a) * part) for a, b in zip(first, second))


def read_table(path):
    source, die, macros, sinks = "", None, [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                source = line.lstrip("# ").strip()
                continue
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "die" and len(fields) == 6:
                    die = [float(value) for value in fields[2:]]
                elif fields[0] == "macro" and len(fields) == 6:
                    macros.append([float(value) for value in fields[2:]])
                elif fields[0] == "sink" and len(fields) == 5:
                    sinks.append((fields[1], float(fields[2]), float(fields[3]), float(fields[4])))
                else:
                    raise ValueError
            except ValueError:
                sys.exit("sink_picture: %s line %d not understood: %s" % (path, number, line.strip()))
    if die is None or not sinks:
        sys.exit("sink_picture: %s has %s" % (path, "no die line" if die is None else "no sinks"))
    return source, die, macros, sinks


def text(x, y, size, words, anchor="start"):
    escaped = words.replace("\\", "\\\\").replace("'", "\\'")
    return ["fill black", "stroke none", "font-size %d" % size, "text-anchor %s" % anchor, "text %.1f,%.1f '%s'" % (x, y, escaped)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", action="append", required=True, help="sink table, once for each panel")
    parser.add_argument("--title", action="append", default=[], help="title of each panel, in the order of the tables")
    parser.add_argument("--output", required=True)
    parser.add_argument("--low", type=float, default=270.0, help="arrival at the start of the scale, ps")
    parser.add_argument("--high", type=float, default=350.0, help="arrival at the end of the scale, ps")
    parser.add_argument("--width", type=int, default=720, help="panel width of the widest die, pixels")
    arguments = parser.parse_args()
    if len(arguments.table) > 2:
        sys.exit("sink_picture: at most two tables")
    titles = arguments.title + [os.path.basename(path) for path in arguments.table[len(arguments.title):]]

    tables = [read_table(path) for path in arguments.table]
    widest = max(die[2] - die[0] for _, die, _, _ in tables)
    scale = arguments.width / widest
    tallest = max((die[3] - die[1]) * scale for _, die, _, _ in tables)
    top, bottom, gap, bar = 64, 24, 28, 110
    width = round(gap + len(tables) * (arguments.width + gap) + bar)
    height = round(top + tallest + bottom)

    commands = ["font DejaVu-Sans"]
    for index, ((source, die, macros, sinks), title) in enumerate(zip(tables, titles)):
        left = gap + index * (arguments.width + gap)
        base = top + (die[3] - die[1]) * scale

        def point(x, y):
            return left + (x - die[0]) * scale, base - (y - die[1]) * scale

        arrivals = [sink[3] for sink in sinks]
        outside = sum(1 for value in arrivals if value < arguments.low or value > arguments.high)
        commands += text(left, 22, 16, title)
        commands += text(left, 42, 12, source)
        commands += text(left, 58, 12, "%d sinks, %.1f to %.1f ps, %d outside the scale" % (len(sinks), min(arrivals), max(arrivals), outside))

        x0, y0 = point(die[0], die[3])
        x1, y1 = point(die[2], die[1])
        commands += ["stroke black", "stroke-width 1", "fill white", "rectangle %.1f,%.1f %.1f,%.1f" % (x0, y0, x1, y1)]
        commands += ["stroke #808080", "fill #c8c8c8"]
        for box in macros:
            x0, y0 = point(box[0], box[3])
            x1, y1 = point(box[2], box[1])
            commands.append("rectangle %.1f,%.1f %.1f,%.1f" % (x0, y0, x1, y1))

        # late sinks last, so that they stay on top
        commands.append("stroke none")
        for name, x, y, value in sorted(sinks, key=lambda sink: sink[3]):
            cx, cy = point(x, y)
            radius = 3.0 if name.endswith(("/clk", "/rclk", "/wclk")) else 1.6
            commands += ["fill %s" % colour(value, arguments.low, arguments.high), "circle %.1f,%.1f %.1f,%.1f" % (cx, cy, cx + radius, cy)]

    # colour bar
    bar_left = width - bar + 10
    steps = 100
    span = tallest
    for step in range(steps):
        value = arguments.high - (arguments.high - arguments.low) * (step + 0.5) / steps
        y = top + span * step / steps
        commands += ["fill %s" % colour(value, arguments.low, arguments.high), "rectangle %.1f,%.1f %.1f,%.1f" % (bar_left, y, bar_left + 18, y + span / steps + 0.5)]
    commands += ["fill none", "stroke black", "rectangle %.1f,%.1f %.1f,%.1f" % (bar_left, top, bar_left + 18, top + span)]
    tick = 10.0
    value = arguments.low
    while value <= arguments.high + 1e-6:
        y = top + span * (arguments.high - value) / (arguments.high - arguments.low)
        commands += ["stroke black", "line %.1f,%.1f %.1f,%.1f" % (bar_left + 18, y, bar_left + 23, y)]
        commands += text(bar_left + 26, y + 4, 12, "%.0f" % value)
        value += tick
    commands += text(bar_left, top - 8, 12, "ps at SS")

    # The machine's ImageMagick policy refuses -draw @file, so the drawing goes in as an MVG image.
    commands = ["viewbox 0 0 %d %d" % (width, height), "fill white", "rectangle 0,0 %d,%d" % (width, height)] + commands
    with tempfile.NamedTemporaryFile("w", suffix=".mvg", delete=False) as handle:
        handle.write("\n".join(commands) + "\n")
        drawing = handle.name
    try:
        subprocess.run(["convert", "mvg:" + drawing, arguments.output], check=True)
    finally:
        os.unlink(drawing)
    print("sink_picture: %s, %s" % (arguments.output, ", ".join("%d sinks" % len(table[3]) for table in tables)), file=sys.stderr)


if __name__ == "__main__":
    main()
