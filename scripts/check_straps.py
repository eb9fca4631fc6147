#!/usr/bin/env python3
import argparse
import re
import sys

ORIENTATIONS = {"N": False, "S": False, "FN": False, "FS": False, "W": True, "E": True, "FW": True, "FE": True}


def lef_sizes(paths):
    sites = {}
    blocks = {}
    for path in paths:
        kind = name = size = None
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*(MACRO|SITE)\s+(\S+)\s*$", line)
                if match:
                    kind, name, size = match.group(1), match.group(2), None
                    continue
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line)
                if match and name is not None:
                    size = (float(match.group(1)), float(match.group(2)))
                    if kind == "SITE":
                        sites[name] = size
                if kind == "MACRO" and re.match(r"\s*CLASS\s+BLOCK\b", line):
                    blocks[name] = size
                if name is not None and re.match(rf"\s*END\s+{re.escape(name)}\s*$", line):
                    if kind == "MACRO" and name in blocks and blocks[name] is None:
                        blocks[name] = size
                    kind = name = None
    return sites, blocks


def sections(path):
    found = {"ROW": [], "COMPONENTS": [], "SPECIALNETS": []}
    units = None
    current = None
    with open(path) as layout:
        for line in layout:
            text = line.strip()
            if current is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", text)
                if match:
                    units = int(match.group(1))
                elif text.startswith("ROW "):
                    found["ROW"].append(text)
                elif re.match(r"(COMPONENTS|SPECIALNETS) \d+ ;", text):
                    current = text.split()[0]
            elif text.startswith(f"END {current}"):
                current = None
            else:
                found[current].append(text)
    if units is None:
        sys.exit(f"check straps: {path} has no UNITS")
    return units, found


def statements(lines):
    return [statement.strip() for statement in " ".join(lines).split(" ;") if statement.strip()]


def core_area(rows, sizes, units):
    boxes = []
    for row in rows:
        fields = row.replace(";", " ").split()
        site = fields[2]
        x, y = int(fields[3]), int(fields[4])
        count_x, count_y = int(fields[7]), int(fields[9])
        step_x, step_y = int(fields[11]), int(fields[12])
        if site not in sizes:
            sys.exit(f"check straps: no LEF gives the size of site {site}")
        width, height = (round(value * units) for value in sizes[site])
        boxes.append((x, y, x + max(count_x - 1, 0) * step_x + width, y + max(count_y - 1, 0) * step_y + height))
    if not boxes:
        sys.exit("check straps: the DEF has no rows")
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def macros(components, sizes, units):
    placed = []
    for statement in statements(components):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        name, master = tokens[1], tokens[2]
        if master not in sizes:
            continue
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                x, y, orientation = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
                break
        else:
            continue
        if orientation not in ORIENTATIONS:
            sys.exit(f"check straps: {name} has orientation {orientation}")
        width, height = (round(value * units) for value in sizes[master])
        if ORIENTATIONS[orientation]:
            width, height = height, width
        placed.append((name, master, orientation, (x, y, x + width, y + height)))
    return placed


WIRES = ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD")


def points_from(tokens, position):
    points = []
    while position < len(tokens) and tokens[position] == "(":
        close = tokens.index(")", position)
        values = tokens[position + 1:close]
        last = points[-1] if points else (None, None)
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
        points.append((x, y))
        position = close + 1
    return points, position


# Every path segment and rectangle of a net's special wiring on the layer. Special wires end
# where their points end, without the half width that regular wires add.
def straps(specialnets, layer, nets):
    found = {net: [] for net in nets}
    for statement in statements(specialnets):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        net = tokens[1]
        if net not in found:
            continue
        position = 2
        wire_layer = width = None
        while position < len(tokens):
            token = tokens[position]
            if token in WIRES:
                position += 2 if token == "SHIELD" else 1
                wire_layer, width = tokens[position], int(tokens[position + 1])
                position += 2
            elif token == "RECT":
                rect_layer = tokens[position + 1]
                corners, position = points_from(tokens, position + 2)
                if len(corners) != 2:
                    sys.exit(f"check straps: a RECT of {net} without two corners")
                (x1, y1), (x2, y2) = corners
                if rect_layer == layer:
                    found[net].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif token == "(" and wire_layer is not None:
                points, position = points_from(tokens, position)
                if wire_layer != layer:
                    continue
                for (x1, y1), (x2, y2) in zip(points, points[1:]):
                    if x1 == x2:
                        found[net].append((x1 - width // 2, min(y1, y2), x1 + width // 2, max(y1, y2)))
                    elif y1 == y2:
                        found[net].append((min(x1, x2), y1 - width // 2, max(x1, x2), y1 + width // 2))
                    else:
                        sys.exit(f"check straps: a diagonal {layer} segment on {net}")
            elif token == "POLYGON":
                sys.exit(f"check straps: {net} has a POLYGON, which the check does not read")
            else:
                position += 1
    return found


# A strap is over a macro when it spans the macro along its length and lies within it across.
def over(strap, box):
    x1, y1, x2, y2 = strap
    if x2 - x1 <= y2 - y1:
        return y1 <= box[1] and y2 >= box[3] and x1 >= box[0] and x2 <= box[2]
    return x1 <= box[0] and x2 >= box[2] and y1 >= box[1] and y2 <= box[3]


def partly_over(strap, box):
    return strap[0] < box[2] and strap[2] > box[0] and strap[1] < box[3] and strap[3] > box[1]


def spans(shapes, um, box=None):
    texts = []
    for shape in shapes:
        vertical = shape[3] - shape[1] >= shape[2] - shape[0]
        low, high = (0, 2) if vertical else (1, 3)
        text = f"{'x' if vertical else 'y'} {um(shape[low])}-{um(shape[high])}"
        if box is not None:
            text += f" ({um(min(shape[low] - box[low], box[high] - shape[high]))} inside)"
        texts.append(text)
    return " ".join(texts)


def main():
    parser = argparse.ArgumentParser(description="Report the supply straps over each macro of a DEF.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs that give the macro and site sizes")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--flush", type=float, default=0.27,
                        help="largest distance from a core edge that still counts as flush, um")
    arguments = parser.parse_args()

    try:
        sites, blocks = lef_sizes(arguments.lef)
        units, found = sections(arguments.def_file)
    except OSError as error:
        sys.exit(f"check straps: {error}")
    core = core_area(found["ROW"], sites, units)
    placed = macros(found["COMPONENTS"], blocks, units)
    wires = straps(found["SPECIALNETS"], arguments.layer, arguments.nets)
    if not placed:
        sys.exit(f"check straps: no macro of the LEFs in {arguments.def_file}")
    for net, shapes in wires.items():
        if not shapes:
            sys.exit(f"check straps: no {arguments.layer} strap on {net} in {arguments.def_file}")

    def um(value):
        return f"{value / units:.3f}"

    print(f"check straps: {arguments.def_file}")
    print(f"core {' '.join(um(value) for value in core)}, "
          + ", ".join(f"{len(shapes)} {arguments.layer} straps on {net}" for net, shapes in wires.items()))
    limit = round(arguments.flush * units)
    failed = 0
    for name, master, orientation, box in sorted(placed):
        gaps = {"W": box[0] - core[0], "S": box[1] - core[1], "E": core[2] - box[2], "N": core[3] - box[3]}
        edges = "".join(edge for edge, gap in gaps.items() if gap <= limit) or "-"
        cover = {}
        for net, shapes in wires.items():
            full = [shape for shape in shapes if over(shape, box)]
            part = [shape for shape in shapes if partly_over(shape, box) and shape not in full]
            cover[net] = (full, part)
        covered = all(full for full, _ in cover.values())
        if edges == "-":
            verdict = "INFO"
        else:
            verdict = "PASS" if covered else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} {name} {master} {orientation} {' '.join(um(value) for value in box)} flush {edges}")
        for net, (full, part) in cover.items():
            partly = f", partly over {spans(part, um)}" if part else ""
            print(f"  {net}: {spans(full, um, box) or 'none'}{partly}")
    flush = sum(1 for _, _, _, box in placed
                if min(box[0] - core[0], box[1] - core[1], core[2] - box[2], core[3] - box[3]) <= limit)
    print(f"check straps: {len(placed)} macros, {flush} flush with a core edge, {failed} of them without "
          f"a {' and a '.join(arguments.nets)} strap on {arguments.layer}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
