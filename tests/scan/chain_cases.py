#!/usr/bin/env python3
import argparse
import os
import re
import sys


def read_chains(path):
    with open(path) as listing:
        lines = listing.read().split("\n")
    chains = {}
    for index, line in enumerate(lines):
        if line and not line.startswith("#"):
            fields = line.split("\t")
            chains[int(fields[0])] = (index, fields)
    return lines, chains


def pick_chain(chains):
    for port in sorted(chains, key=lambda port: port != 1):
        if len(chains[port][1][4].split()) > 20:
            return port
    sys.exit("no chain of more than 20 flops in the list")


def scan_input(text, flop):
    # The writer escapes a name that holds anything but letters, digits and underscores, and ends
    # it with a space.
    written = flop if re.fullmatch(r"[A-Za-z_]\w*", flop) else "\\" + flop + " "
    found = re.search(r"^ *\w+ +" + re.escape(written) + r" *\(", text, re.M)
    start = found.start() if found else -1
    if start < 0:
        sys.exit(f"{flop} not found in the netlist")
    end = text.index(";", start)
    match = re.search(r"\.SI\((\\\S+ |[^)\s]+)\s*\)", text[start:end])
    if not match:
        sys.exit(f"{flop} has no SI connection")
    return start + match.start(1), start + match.end(1)


def main():
    parser = argparse.ArgumentParser(description="Write faulty copies of a chain list and of a netlist.")
    parser.add_argument("chains")
    parser.add_argument("netlist")
    parser.add_argument("folder")
    arguments = parser.parse_args()
    os.makedirs(arguments.folder, exist_ok=True)

    lines, chains = read_chains(arguments.chains)
    port = pick_chain(chains)
    index, fields = chains[port]
    names = fields[4].split()
    print(f"chain {port}: positions 10 and 20 are {names[10]} and {names[20]}")

    # two flops swapped in the list
    swapped = list(names)
    swapped[10], swapped[20] = swapped[20], swapped[10]
    changed = list(lines)
    changed[index] = "\t".join(fields[:4] + [" ".join(swapped)])
    with open(os.path.join(arguments.folder, "swapped.tsv"), "w") as output:
        output.write("\n".join(changed))

    # a line without its inversions
    changed = list(lines)
    changed[index] = "\t".join(fields[:3] + fields[4:])
    with open(os.path.join(arguments.folder, "unreadable.tsv"), "w") as output:
        output.write("\n".join(changed))

    with open(arguments.netlist) as source:
        text = source.read()

    # two scan inputs swapped in the netlist
    first = scan_input(text, names[10])
    second = scan_input(text, names[20])
    first_net = text[first[0]:first[1]]
    second_net = text[second[0]:second[1]]
    low, high = sorted([(first, second_net), (second, first_net)])
    changed = text[:low[0][0]] + low[1] + text[low[0][1]:high[0][0]] + high[1] + text[high[0][1]:]
    with open(os.path.join(arguments.folder, "swapped_si.v"), "w") as output:
        output.write(changed)

    # a spare flop's scan input on a chain net
    spares = re.findall(r"^\s*SDF\w+\s+(spare_\w+)\s*\(", text, re.M)
    if not spares:
        sys.exit("no spare flop in the netlist")
    spare = scan_input(text, spares[0])
    chain_net = text[first[0]:first[1]]
    changed = text[:spare[0]] + chain_net + text[spare[1]:]
    with open(os.path.join(arguments.folder, "spare_si.v"), "w") as output:
        output.write(changed)
    print(f"{spares[0]}: scan input on {chain_net.strip()}")


if __name__ == "__main__":
    main()
