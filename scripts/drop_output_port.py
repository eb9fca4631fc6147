#!/usr/bin/env python3
import re
import sys


def drop_port(text, port):
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if header is None:
        raise SystemExit("no module header found")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        raise SystemExit(f"port {port} not in the module header")
    kept = ", ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text)
    if count != 1:
        raise SystemExit(f"expected one output declaration of {port}, found {count}")
    return text


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: drop_output_port.py PORT NETLIST")
    port, path = sys.argv[1], sys.argv[2]
    with open(path) as netlist:
        sys.stdout.write(drop_port(netlist.read(), port))


if __name__ == "__main__":
    main()
