#!/usr/bin/env python3
"""Reads the netlist of the hand-off views and checks that each label bit named in the log of the
metal-only change reaches its register through the spare cell that the change used."""

import re
import sys


def plain(name):
    return name.replace("\\", "").strip()


def main():
    netlist_path, log_path = sys.argv[1], sys.argv[2]
    used = []
    with open(log_path) as handle:
        for line in handle:
            match = re.match(r"eco: label bit (\d) through (\S+) \((\S+)\) into (\S+)", line)
            if match:
                used.append((int(match.group(1)), plain(match.group(2)), match.group(3), plain(match.group(4))))
    if len(used) != 4:
        sys.exit("readback eco: the change's log names %d label bits, not 4" % len(used))

    with open(netlist_path) as handle:
        text = handle.read()
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
    for match in pattern.finditer(text):
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(3)):
            pins[pin.group(1)] = plain(pin.group(2))
        instances[plain(match.group(2))] = (match.group(1), pins)
    if not instances:
        sys.exit("readback eco: no instance read from " + netlist_path)

    failed = 0
    for bit, spare, master, register in used:
        if spare not in instances or register not in instances:
            print("readback eco: label bit %d: %s or %s not in the netlist" % (bit, spare, register))
            failed += 1
            continue
        spare_master, spare_pins = instances[spare]
        register_pins = instances[register][1]
        data = register_pins.get("D")
        if spare_master != master or data is None or spare_pins.get("Y") != data:
            print("readback eco: label bit %d: %s/D is on %s, not driven by %s/Y (%s)"
                  % (bit, register, data, spare, spare_master))
            failed += 1
            continue
        print("label bit %d: %s/Y (%s) drives %s/D on net %s" % (bit, spare, master, register, data))
    if failed:
        sys.exit("readback eco: %d of 4 label bits do not go through their spare cells" % failed)
    print("readback eco: 4 of 4 label bits driven through the spare cells used, %d instances read"
          % len(instances))


if __name__ == "__main__":
    main()
