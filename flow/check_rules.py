#!/usr/bin/env python3
"""Yield-rule check of a routed level"""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "common"))
import layout_db  # noqa: E402

LOW_LAYERS = ("Metal1", "Metal2", "Metal3")
# A wire below Metal4 on a clock trunk counts as pin access when it lies over
# a cell or port of that net, widened by this margin in um for a jog past the
# cell edge, less than one row.
PIN_ACCESS_MARGIN = 3.0
PADDED_PIN_COUNT = 5
CLOCK_CELL = re.compile(r"sg13g2_(buf|inv|slgcp|lgcp|dlygate4sd\d)_")
REPEATER_OUTPUT = {"X", "Y", "GCLK"}


class Rules:
    def __init__(self, def_path, lefs, clocks):
        self.design = layout_db.read_design(def_path, lefs)
        self.library = self.design.library
        self.clocks = clocks
        self.network = self.design.drivers_and_loads()
        self.pin_net = {}
        for net, connections in self.design.nets.items():
            for component, pin in connections:
                self.pin_net[(component, pin)] = net

    # rule 1: reserved Metal5 tracks
    def reserved_track_shapes(self):
        pitch = self.library.layers["Metal5"]["pitch"]
        period = 4 * pitch
        half_track = self.library.layers["Metal5"]["width"] / 2
        hits = []
        for wire in self.design.wires:
            if wire.layer != "Metal5":
                continue
            bottom, top = wire.rect[1], wire.rect[3]
            first = int(-(-(bottom - half_track) // period))
            line = first * period
            if line - half_track < top and line + half_track > bottom:
                hits.append((wire, line))
        for name, pin in self.design.pins.items():
            if pin["layer"] == "Metal5":
                hits.append((layout_db.Wire(name, "Metal5", (pin["x"], pin["y"], pin["x"], pin["y"]), False), pin["y"]))
        return hits

    # rule 2: clock trunks on Metal4 and Metal5
    def clock_nets(self):
        """Nets from the clock ports through buffers, inverters and clock gates"""
        nets = set()
        pending = [self.design.pin_nets[port] for port in self.clocks if port in self.design.pin_nets]
        for net in self.design.clock_nets:
            if any(component == "PIN" and self.design.port_directions.get(pin) == "INPUT"
                   for component, pin in self.design.nets[net]):
                pending.append(net)
        while pending:
            net = pending.pop()
            if net in nets:
                continue
            nets.add(net)
            for component, pin in self.network.get(net, (None, []))[1]:
                if component == "PIN":
                    continue
                master = self.design.components[component].master
                if CLOCK_CELL.match(master) and pin in ("A", "CLK"):
                    for output in REPEATER_OUTPUT:
                        follower = self.pin_net.get((component, output))
                        if follower:
                            pending.append(follower)
        return nets

    def trunk_nets(self):
        """Clock nets that drive a buffer, inverter or clock gate"""
        trunks = set()
        for net in self.clock_nets():
            for component, pin in self.network.get(net, (None, []))[1]:
                if component != "PIN" and CLOCK_CELL.match(self.design.components[component].master):
                    trunks.add(net)
        return trunks

    def low_trunk_wires(self):
        trunks = self.trunk_nets()
        outlines = {}
        for net in trunks:
            boxes = []
            for component, pin in self.design.nets.get(net, []):
                if component == "PIN":
                    port = self.design.pins.get(pin)
                    if port:
                        left = right = port["x"]
                        bottom = top = port["y"]
                    else:
                        continue
                else:
                    left, bottom, right, top = self.design.box(self.design.components[component])
                boxes.append((left - PIN_ACCESS_MARGIN, bottom - PIN_ACCESS_MARGIN,
                              right + PIN_ACCESS_MARGIN, top + PIN_ACCESS_MARGIN))
            outlines[net] = boxes
        low = []
        for wire in self.design.wires:
            if wire.special or wire.via or wire.net not in trunks or wire.layer not in LOW_LAYERS:
                continue
            left, bottom, right, top = wire.rect
            over_cell = any(box[0] <= left and right <= box[2] and box[1] <= bottom and top <= box[3]
                            for box in outlines[wire.net])
            if not over_cell:
                low.append(wire)
        return trunks, low

    def routed(self):
        return any(not wire.special for wire in self.design.wires)

    # rule 3: padding of cells with five or more signal pins
    def padding_violations(self):
        site = self.design.rows[0][3]
        rows = defaultdict(list)
        for component in self.design.components.values():
            master = self.library.masters.get(component.master)
            if master is None or master.macro_class != "CORE":
                continue
            if layout_db.FILLER_PATTERN.match(component.master):
                continue
            box = self.design.box(component)
            rows[round(box[1], 3)].append((box[0], box[2], component, len(master.signal_pins) >= PADDED_PIN_COUNT))
        violations = []
        for cells in rows.values():
            cells.sort(key=lambda cell: cell[0])
            for left_cell, right_cell in zip(cells, cells[1:]):
                gap = right_cell[0] - left_cell[1]
                if (left_cell[3] or right_cell[3]) and gap < site - 1e-6:
                    padded = left_cell[2] if left_cell[3] else right_cell[2]
                    neighbour = right_cell[2] if left_cell[3] else left_cell[2]
                    violations.append((padded.name, neighbour.name, gap))
        padded_count = sum(1 for cells in rows.values() for cell in cells if cell[3])
        return padded_count, violations


def main():
    parser = argparse.ArgumentParser(description="Yield rules on a routed DEF")
    parser.add_argument("def_path")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block in the design")
    parser.add_argument("--clock", action="append", default=[], help="clock port beside those the DEF marks")
    parser.add_argument("--placed", action="store_true", help="the design is placed only: no clock wires to judge")
    arguments = parser.parse_args()

    print(f"check_rules: reading {arguments.def_path}")
    rules = Rules(arguments.def_path, arguments.lef, arguments.clock)
    failures = 0

    hits = rules.reserved_track_shapes()
    for wire, line in hits[:5]:
        print(f"      {wire.net} on {wire.layer} at y {wire.rect[1]:.3f}-{wire.rect[3]:.3f} covers the reserved track at {line:.2f}")
    print(f"reserved tracks: {len(hits)} shapes")
    failures += len(hits)

    trunks, low = rules.low_trunk_wires()
    for wire in low[:5]:
        print(f"      {wire.net} on {wire.layer} {wire.rect}")
    if rules.routed():
        print(f"clock trunks: {len(trunks)} nets, {len(low)} wires below Metal4 beyond pin access")
        failures += len(low)
    elif arguments.placed:
        print(f"clock trunks: {len(trunks)} nets, not routed yet")
    else:
        print("clock trunks: the design has no routed wires")
        failures += 1

    padded, violations = rules.padding_violations()
    for padded_name, neighbour, gap in violations[:5]:
        print(f"      {padded_name} has {neighbour} {gap:.2f} um away")
    print(f"padding: {padded} padded cells, {len(violations)} violations")
    failures += len(violations)

    if failures:
        print(f"check_rules: {failures} violations")
        return 1
    print("check_rules: all rules met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
