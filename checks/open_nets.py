#!/usr/bin/env python3
"""Open nets in a SPEF file

Prints the name of each net whose resistor network leaves one of its pins
apart from the others, and exits 1 if there is one. Exits 2 on a file that
holds no net.
"""
import collections
import sys


def open_nets(path):
    names = {}
    found = []
    nets = 0
    net = None
    section = None
    pins = []
    edges = []

    def judge():
        if net is None or len(pins) < 2:
            return
        graph = collections.defaultdict(set)
        for first, second in edges:
            graph[first].add(second)
            graph[second].add(first)
        seen = {pins[0]}
        stack = [pins[0]]
        while stack:
            node = stack.pop()
            for other in graph[node]:
                if other not in seen:
                    seen.add(other)
                    stack.append(other)
        if any(pin not in seen for pin in pins):
            found.append(names.get(net, net))

    in_map = False
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if line.startswith("*D_NET"):
                in_map = False
                judge()
                nets += 1
                net = words[1]
                section = None
                pins = []
                edges = []
                continue
            if in_map:
                if len(words) == 2 and words[0].startswith("*"):
                    names[words[0]] = words[1]
                continue
            if line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                judge()
                net = None
                section = None
            elif section == "conn" and words and words[0] in ("*I", "*P"):
                pins.append(words[1])
            elif section == "res" and len(words) >= 4:
                edges.append((words[1], words[2]))
    return nets, found


def main():
    nets, found = open_nets(sys.argv[1])
    if nets == 0:
        print(f"open_nets: no net in {sys.argv[1]}", file=sys.stderr)
        return 2
    print(f"open_nets: {sys.argv[1]}: {len(found)} of {nets} nets open")
    for name in found:
        print(f"open_nets: open net {name}")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
