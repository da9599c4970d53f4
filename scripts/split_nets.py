#!/usr/bin/env python3
"""Nets of a SPEF whose resistor network leaves a pin unjoined: split_nets.py FILE.spef"""
import sys


def find(parent, node):
    while parent.setdefault(node, node) != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


names = {}
split = []
net = None
with open(sys.argv[1]) as spef:
    for line in spef:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "*D_NET":
            net, pins, parent, section = fields[1], [], {}, None
        elif net is None:
            if fields[0].startswith("*") and fields[0][1:].isdigit() and len(fields) == 2:
                names[fields[0]] = fields[1]
        elif fields[0] in ("*CONN", "*CAP", "*RES"):
            section = fields[0]
        elif fields[0] == "*END":
            roots = {find(parent, pin) for pin in pins}
            if len(roots) > 1:
                split.append(names.get(net, net))
            net = None
        elif section == "*CONN" and fields[0] in ("*I", "*P"):
            pins.append(fields[1])
        elif section == "*RES" and len(fields) >= 4:
            parent[find(parent, fields[1])] = find(parent, fields[2])

for name in split:
    print(name)
