#!/usr/bin/env python3
"""Nets whose extracted RC network falls apart

Usage: spef_opens.py SPEF [--out FILE] [--fail]

A routed net whose resistors do not join all of its pins is open. Each such
net is printed (and written to FILE, one name a line). With --fail the script
exits with status 1 if any net is open.
"""

import argparse
import sys


def read_name_map(lines):
    names = {}
    for line in lines:
        parts = line.split()
        if len(parts) == 2 and parts[0].startswith("*"):
            names[parts[0]] = parts[1]
    return names


def components(edges, pins):
    parent = {}

    def find(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for first, second in edges:
        parent[find(first)] = find(second)
    return {find(pin) for pin in pins}


def main():
    parser = argparse.ArgumentParser(description="List open nets of a SPEF file")
    parser.add_argument("spef")
    parser.add_argument("--out")
    parser.add_argument("--fail", action="store_true")
    args = parser.parse_args()

    # Split the file into its name map and nets
    with open(args.spef) as handle:
        text = handle.read()
    if "*D_NET" not in text:
        print(f"spef_opens: no *D_NET in {args.spef}")
        return 1
    header, _, body = text.partition("*NAME_MAP")
    name_block, _, nets_text = body.partition("*D_NET")
    names = read_name_map(name_block.splitlines())

    # Check each net's resistor graph over its pins
    opens = []
    checked = 0
    for block in ("*D_NET" + nets_text).split("*D_NET")[1:]:
        net = names.get(block.split()[0], block.split()[0])
        section = None
        pins = []
        edges = []
        for line in block.splitlines()[1:]:
            word = line.strip()
            if word in ("*CONN", "*CAP", "*RES", "*END"):
                section = word
                continue
            parts = word.split()
            if section == "*CONN" and len(parts) >= 2 and parts[0] in ("*I", "*P"):
                pins.append(parts[1])
            elif section == "*RES" and len(parts) >= 4:
                edges.append((parts[1], parts[2]))
        if len(pins) < 2:
            continue
        checked += 1
        if not edges or len(components(edges, pins)) > 1:
            opens.append(net)

    for net in opens:
        print(f"spef_opens: open net {net}")
    print(f"spef_opens: {checked} nets of two or more pins checked, {len(opens)} open")
    if args.out:
        with open(args.out, "w") as handle:
            handle.writelines(net + "\n" for net in opens)
    return 1 if (args.fail and opens) else 0


if __name__ == "__main__":
    sys.exit(main())
