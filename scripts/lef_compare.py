#!/usr/bin/env python3
import argparse
import difflib
import sys
from decimal import Decimal, InvalidOperation


class LefError(Exception):
    pass


def tokens_of(path):
    tokens = []
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            text = line.split("#", 1)[0]
            for token in text.split():
                tokens.append((token, number, line.rstrip("\n")))
    return tokens


def micron(text):
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise LefError(f"'{text}' is not a number")
    return format(value.normalize(), "f") if value else "0"


def order(item):
    key = []
    for field in item:
        try:
            key.append((0, Decimal(field), ""))
        except InvalidOperation:
            key.append((1, Decimal(0), field))
    return key


class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = tokens_of(path)
        self.position = 0

    def fail(self, why, at=None):
        at = self.position if at is None else at
        if at < len(self.tokens):
            _, number, line = self.tokens[at]
            raise LefError(f"{self.path}:{number}: {why}: unparsed line '{line.strip()}'")
        if not why.startswith("the file ends"):
            why += ", where the file ends"
        raise LefError(f"{self.path}: {why}")

    def peek(self):
        return self.tokens[self.position][0] if self.position < len(self.tokens) else None

    def take(self):
        if self.position >= len(self.tokens):
            self.fail("the file ends inside a statement")
        token = self.tokens[self.position][0]
        self.position += 1
        return token

    def statement(self):
        words = []
        while True:
            token = self.take()
            if token == ";":
                return words
            words.append(token)

    def expect(self, *words):
        for word in words:
            if self.peek() != word:
                self.fail(f"expected {word}")
            self.take()

    def number(self):
        token = self.peek()
        try:
            value = micron(token)
        except (LefError, TypeError):
            self.fail("expected a number")
        self.take()
        return value


def shape(reader, keyword):
    start = reader.position
    words = reader.statement()
    if words[:1] == ["MASK"]:
        words = words[2:]
    try:
        values = [micron(word) for word in words]
    except LefError as error:
        reader.fail(str(error), start)
    if keyword == "RECT":
        if len(values) != 4:
            reader.fail("a RECT takes four numbers", start)
        x = sorted([Decimal(values[0]), Decimal(values[2])])
        y = sorted([Decimal(values[1]), Decimal(values[3])])
        return ("rect", micron(x[0]), micron(y[0]), micron(x[1]), micron(y[1]))
    if len(values) < 6 or len(values) % 2:
        reader.fail("a POLYGON takes pairs of numbers", start)
    return ("polygon",) + tuple(values)


# The layers and shapes of one PORT or OBS, up to its END.
def geometry(reader):
    shapes = []
    layer = None
    while True:
        keyword = reader.peek()
        if keyword is None:
            reader.fail("the file ends inside a PORT or OBS")
        if keyword == "END":
            reader.take()
            return shapes
        if keyword == "LAYER":
            start = reader.position
            reader.take()
            words = reader.statement()
            if len(words) != 1:
                reader.fail("a LAYER with options", start)
            layer = words[0]
            shapes.append((layer,))
        elif keyword in ("RECT", "POLYGON"):
            reader.take()
            if layer is None:
                reader.fail(f"{keyword} before any LAYER")
            shapes.append((layer,) + shape(reader, keyword))
        else:
            reader.fail("unknown geometry")


def pin(reader):
    name = reader.take()
    fields = {"DIRECTION": "-", "USE": "-", "SHAPE": "-"}
    ports = []
    while True:
        keyword = reader.peek()
        if keyword is None:
            reader.fail(f"the file ends inside PIN {name}")
        if keyword in fields:
            start = reader.position
            reader.take()
            words = reader.statement()
            if len(words) != 1:
                reader.fail(f"{keyword} takes one value", start)
            fields[keyword] = words[0]
        elif keyword == "PORT":
            reader.take()
            port_class = "-"
            if reader.peek() == "CLASS":
                reader.take()
                port_class = " ".join(reader.statement())
            ports.append((port_class, geometry(reader)))
        elif keyword == "END":
            reader.take()
            reader.expect(name)
            break
        else:
            reader.fail(f"unknown statement in PIN {name}")
    rows = [("pin", name, fields["DIRECTION"], fields["USE"], fields["SHAPE"])]
    # Ports keep no order of their own, so each is named by its place among the sorted ports.
    canonical = sorted(((port_class, sorted(set(shapes), key=order)) for port_class, shapes in ports),
                       key=lambda port: [port[0]] + [order(item) for item in port[1]])
    for index, (port_class, shapes) in enumerate(canonical, 1):
        rows.append(("port", name, str(index), port_class))
        for item in shapes:
            rows.append(("port_layer" if len(item) == 1 else "port_shape", name, str(index)) + item)
    return rows


# Obstruction shapes are held as well as their layers. The abstract covers each layer whole from
# the outline, except M7, whose strips leave the reserved tracks open for the chip's column buses.
def macro(reader):
    name = reader.take()
    header = {"foreign": None, "class": None, "origin": ("0", "0"), "size": None, "symmetry": ("-",),
              "site": ("-",)}
    pins = []
    obstructions = []
    while True:
        keyword = reader.peek()
        if keyword is None:
            reader.fail(f"the file ends inside MACRO {name}")
        if keyword == "FOREIGN":
            start = reader.position
            reader.take()
            words = reader.statement()
            try:
                header["foreign"] = (words[0],) + tuple(micron(word) for word in words[1:3]) + tuple(words[3:])
            except (IndexError, LefError):
                reader.fail("a FOREIGN takes a name and an offset", start)
        elif keyword == "CLASS":
            reader.take()
            header["class"] = tuple(reader.statement())
        elif keyword == "ORIGIN":
            reader.take()
            header["origin"] = (reader.number(), reader.number())
            reader.expect(";")
        elif keyword == "SIZE":
            reader.take()
            width = reader.number()
            reader.expect("BY")
            header["size"] = (width, reader.number())
            reader.expect(";")
        elif keyword == "SYMMETRY":
            reader.take()
            header["symmetry"] = tuple(sorted(reader.statement()))
        elif keyword == "SITE":
            reader.take()
            header["site"] = tuple(reader.statement())
        elif keyword == "PIN":
            reader.take()
            pins.append(pin(reader))
        elif keyword == "OBS":
            reader.take()
            obstructions.extend(geometry(reader))
        elif keyword == "END":
            reader.take()
            reader.expect(name)
            break
        else:
            reader.fail(f"unknown statement in MACRO {name}")
    if header["size"] is None or header["class"] is None:
        raise LefError(f"{reader.path}: MACRO {name} has no SIZE or no CLASS")
    rows = [("macro", name)]
    for key in ("foreign", "class", "origin", "size", "symmetry", "site"):
        if header[key] is not None:
            rows.append((key,) + header[key])
    for pin_rows in sorted(pins, key=lambda rows: rows[0][1]):
        rows.extend(pin_rows)
    for item in sorted(set(obstructions), key=order):
        rows.append(("obs_layer" if len(item) == 1 else "obs_shape",) + item)
    return rows


def digest(path):
    reader = Reader(path)
    settings = {"units": ("-",), "busbitchars": ("-",), "dividerchar": ("-",)}
    macros = []
    ended = False
    while reader.peek() is not None:
        start = reader.position
        keyword = reader.take()
        if ended:
            reader.fail("text after END LIBRARY", start)
        if keyword == "VERSION":
            reader.statement()
        elif keyword in ("BUSBITCHARS", "DIVIDERCHAR"):
            settings[keyword.lower()] = tuple(reader.statement())
        elif keyword == "UNITS":
            while reader.peek() != "END":
                start = reader.position
                words = reader.statement()
                if words[:2] != ["DATABASE", "MICRONS"] or len(words) != 3:
                    reader.fail("unknown statement in UNITS", start)
                settings["units"] = (words[2],)
            reader.expect("END", "UNITS")
        elif keyword == "MACRO":
            macros.append(macro(reader))
        elif keyword == "END":
            reader.expect("LIBRARY")
            ended = True
        else:
            reader.fail("unknown statement", start)
    if not ended:
        raise LefError(f"{path}: no END LIBRARY")
    if not macros:
        raise LefError(f"{path}: no MACRO")
    rows = [(key,) + value for key, value in settings.items()]
    for macro_rows in sorted(macros, key=lambda rows: rows[0][1]):
        rows.extend(macro_rows)
    return ["\t".join(row) for row in rows]


def read_digest(path):
    with open(path) as handle:
        return [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]


def supply_pins(rows):
    return {row.split("\t")[1] for row in rows
            if row.startswith("pin\t") and row.split("\t")[3] in ("POWER", "GROUND")}


def reduce(rows, obs_layers_only, supply_layers_only):
    supplies = supply_pins(rows) if supply_layers_only else set()
    kept = []
    for row in rows:
        fields = row.split("\t")
        if obs_layers_only and fields[0] == "obs_shape":
            continue
        if fields[0] == "port_shape" and fields[1] in supplies:
            continue
        kept.append(row)
    return kept


def main():
    parser = argparse.ArgumentParser(description="Digest a LEF abstract and compare it with a reference digest.")
    parser.add_argument("lef")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", metavar="DIGEST", help="write the digest of the LEF")
    action.add_argument("--reference", metavar="DIGEST", help="compare the LEF with this digest")
    parser.add_argument("--source", help="what the written digest was made from, for its first line")
    parser.add_argument("--obs-layers-only", action="store_true",
                        help="compare the obstruction layers but not their shapes")
    parser.add_argument("--supply-layers-only", action="store_true",
                        help="compare the supply pins' layers but not their shapes")
    parser.add_argument("--lines", type=int, default=20, help="differences to print")
    arguments = parser.parse_args()

    try:
        rows = digest(arguments.lef)
    except (OSError, LefError) as error:
        sys.exit(f"lef compare: FAIL: {error}")

    if arguments.write:
        if not arguments.source:
            sys.exit("lef compare: --write needs --source")
        with open(arguments.write, "w") as output:
            output.write(f"# generated by scripts/lef_compare.py from {arguments.source}\n")
            output.write("# do not edit: make lef-compare holds the layout's abstract to these rows\n")
            output.write("\n".join(rows) + "\n")
        print(f"lef compare: {len(rows)} rows of {arguments.lef} written to {arguments.write}")
        return

    try:
        expected = read_digest(arguments.reference)
    except OSError as error:
        sys.exit(f"lef compare: FAIL: {error}")
    if not expected:
        sys.exit(f"lef compare: FAIL: {arguments.reference} holds no rows")
    rows = reduce(rows, arguments.obs_layers_only, arguments.supply_layers_only)
    expected = reduce(expected, arguments.obs_layers_only, arguments.supply_layers_only)
    if rows == expected:
        print(f"lef compare: PASS: {len(rows)} rows of {arguments.lef} equal {arguments.reference}")
        return

    difference = [line for line in difflib.unified_diff(expected, rows, lineterm="", n=0)
                  if line[:1] in "+-" and not line.startswith(("+++", "---"))]
    missing = sum(line.startswith("-") for line in difference)
    print(f"lef compare: FAIL: {arguments.lef} differs from {arguments.reference}, "
          f"{missing} reference rows missing and {len(difference) - missing} rows added")
    for line in difference[:arguments.lines]:
        print("  " + line.replace("\t", " "))
    if len(difference) > arguments.lines:
        print(f"  ... {len(difference) - arguments.lines} more")
    sys.exit(1)


if __name__ == "__main__":
    main()
