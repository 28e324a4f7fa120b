#!/usr/bin/env python3
"""Floorplan and scan check of a placed level"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "common"))
import layout_db  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
UTILIZATION_TARGET = 0.62
UTILIZATION_MARGIN = 0.03
CHANNEL_LIMIT = 40.0
WEST_CHANNEL = 40.0
CAPTURE_BAND = 30.24
ROW_ALIGNMENT = 15.12
SRAM_PATTERN = re.compile(r"^RM_IHPSG13_")
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
GRID_LAYERS = {"Metal1", "Metal4", "Metal5", "TopMetal1"}
CHAIN_PATTERN = re.compile(r"\{(\S+) (\S+) (\S+)\}")


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        if not condition:
            self.failures += 1
            print("FAIL  " + message)
        return condition

    def note(self, message):
        print("      " + message)


def close(first, second, tolerance=0.01):
    return abs(first - second) <= tolerance


def unescape(name):
    return name.replace("\\", "")


def name_matches(pattern, name):
    """Match an instance name against a pattern in which only * is a wildcard"""
    expression = ".*".join(re.escape(part) for part in pattern.split("*"))
    return re.fullmatch(expression, unescape(name)) is not None


class Floorplan:
    def __init__(self, level, def_path):
        self.level = level
        self.settings = layout_db.read_make_settings(os.path.join(ROOT, "flow", level, "config.mk"))
        extra = [os.path.join(ROOT, "build", "scanout_partition", "scanout_partition.lef")]
        self.design = layout_db.read_design(def_path, extra)
        self.library = self.design.library
        self.check = Check()
        self.core = self.design.core()
        self.pin_net = {}
        for net, connections in self.design.nets.items():
            for component, pin in connections:
                self.pin_net[(component, pin)] = net
        self.network = self.design.drivers_and_loads()

    def master(self, component):
        return self.library.masters[component.master]

    def macros(self):
        return [c for c in self.design.components.values() if self.master(c).macro_class == "BLOCK"]

    def srams(self):
        return [c for c in self.macros() if SRAM_PATTERN.match(c.master)]

    def partitions(self):
        return sorted((c for c in self.macros() if c.master == "scanout_partition"), key=lambda c: c.x)

    def cells(self):
        return [c for c in self.design.components.values() if self.master(c).macro_class == "CORE"]

    def chains(self):
        return CHAIN_PATTERN.findall(self.settings.get("SCAN_CHAINS", ""))

    def top_scan_edges(self):
        """The top's own chains end beside their logic: core in the east with
        the test controls, host and APB in the west"""
        edges = {"scan_en": "east", "scan_mode": "east"}
        for clock, scan_in, scan_out in self.chains():
            edges[scan_in] = edges[scan_out] = "east" if clock == "core_clk" else "west"
        return edges

    # outline and utilization
    def check_outline(self):
        die = tuple(float(value) for value in self.settings["DIE_AREA"].split())
        self.check.expect(all(close(a, b) for a, b in zip(die, self.design.die)),
                          f"die {self.design.die} differs from DIE_AREA {die}")
        width = die[2] - die[0]
        height = die[3] - die[1]
        print(f"outline: {width:.2f} x {height:.2f} um")
        if self.level == "superion_fbc":
            self.check.expect(2.5 <= width / height <= 3.5, f"top outline ratio {width / height:.2f} is not about 3:1")

    def check_utilization(self):
        left, bottom, right, top = self.core
        core_area = (right - left) * (top - bottom)
        hard_area = 0.0
        for partition in self.partitions():
            box = self.design.box(partition)
            hard_area += (box[2] - box[0]) * (box[3] - box[1])
        cell_area = sum(self.master(c).width * self.master(c).height for c in self.cells()
                        if not layout_db.FILLER_PATTERN.match(c.master))
        sram_area = sum(self.master(c).width * self.master(c).height for c in self.srams())
        utilization = (cell_area + sram_area) / (core_area - hard_area)
        print(f"utilization: {100 * utilization:.1f} % (cells {cell_area / 1e6:.3f} mm2, SRAMs {sram_area / 1e6:.3f} mm2, "
              f"free core {(core_area - hard_area) / 1e6:.3f} mm2)")
        self.check.expect(utilization <= UTILIZATION_TARGET + UTILIZATION_MARGIN,
                          f"utilization {100 * utilization:.1f} % is over {100 * UTILIZATION_TARGET:.0f} %")

    # macros
    def check_keepouts(self):
        keepout = float(self.settings.get("MACRO_KEEPOUT", "0"))
        zones = []
        for macro in self.macros():
            box = self.design.box(macro)
            zones.append((macro.name, (box[0] - keepout, box[1] - keepout, box[2] + keepout, box[3] + keepout)))
        intruders = 0
        for cell in self.cells():
            box = self.design.box(cell)
            for name, zone in zones:
                if layout_db.overlaps(box, zone):
                    intruders += 1
                    if intruders <= 5:
                        print(f"      {cell.name} lies in the keep-out of {unescape(name)}")
        self.check.expect(intruders == 0, f"{intruders} cells inside the {keepout} um macro keep-outs")

    def pin_edge_faces_logic(self, sram):
        """IHP SRAM pins are all on the bottom edge of the unturned macro"""
        box = self.design.box(sram)
        keepout = float(self.settings.get("MACRO_KEEPOUT", "0"))
        if sram.orient == "N":
            return box[1] > self.core[1] + keepout
        if sram.orient == "FS":
            return box[3] < self.core[3] - keepout
        return False

    def check_srams(self):
        for sram in self.srams():
            name = unescape(sram.name)
            self.check.expect(sram.orient in ("N", "FS"), f"{name} is turned {sram.orient}; only R0 and MX keep its grid")
            self.check.expect(self.pin_edge_faces_logic(sram), f"{name} has its pins against the core edge")
            print(f"macro: {name} at ({sram.x:.2f}, {sram.y:.2f}) {sram.orient}")

    def check_capture_flops(self):
        """Read data of every SRAM goes into flops beside the macro"""
        keepout = float(self.settings.get("MACRO_KEEPOUT", "0"))
        reach = keepout + CAPTURE_BAND
        for sram in self.srams():
            box = self.design.box(sram)
            flops = []
            for (component, pin), net in self.pin_net.items():
                if component == sram.name and "DOUT" in pin:
                    flops += [c for c, p, _ in self.follow_repeaters(net) if p == "D" and c != "PIN"]
            far = 0
            for flop in flops:
                cell = self.design.box(self.design.components[flop])
                gap = max(box[1] - cell[3], cell[1] - box[3], box[0] - cell[2], cell[0] - box[2], 0.0)
                far += gap > reach
            self.check.expect(far == 0, f"{far} of {len(flops)} capture flops of {unescape(sram.name)} lie over {reach} um away")

    def check_partition_macros(self):
        left, bottom, right, top = self.core
        buffers = [c for c in self.srams() if c.master.startswith("RM_IHPSG13_2P")]
        lanes = sorted((c for c in self.srams() if c.master.startswith("RM_IHPSG13_1P_256x64")), key=lambda c: c.name)
        if self.check.expect(len(buffers) == 1, "the partition needs one input buffer"):
            box = self.design.box(buffers[0])
            self.check.expect(close(box[3], top) and buffers[0].orient == "N",
                              "the input buffer must sit on the north edge with its pins facing south")
        if lanes:
            box = self.design.box(lanes[0])
            self.check.expect(box[0] - left >= WEST_CHANNEL and box[0] < (left + right) / 2,
                              f"lane 0's previous-line SRAM must sit at the west, with a channel of {WEST_CHANNEL} um to the edge")
        if len(lanes) > 1:
            box = self.design.box(lanes[1])
            self.check.expect(close(box[2], right), "lane 1's previous-line SRAM must be flush with the east edge")

    def check_top_macros(self):
        partitions = self.partitions()
        self.check.expect(len(partitions) == 4, f"expected four partitions, found {len(partitions)}")
        for partition in partitions:
            name = unescape(partition.name)
            self.check.expect(partition.orient == "N", f"{name} is turned {partition.orient}, not R0")
            multiple = partition.y / ROW_ALIGNMENT
            self.check.expect(close(multiple, round(multiple), 1e-6),
                              f"{name} has its y origin {partition.y} off the {ROW_ALIGNMENT} um grid")
            print(f"partition: {name} at ({partition.x:.2f}, {partition.y:.2f})")
        self.check.expect(len({p.y for p in partitions}) == 1, "the partitions are not in one row")
        for first, second in zip(partitions, partitions[1:]):
            channel = second.x - self.design.box(first)[2]
            self.check.expect(channel <= CHANNEL_LIMIT, f"channel of {channel:.2f} um between partitions")
        strip_bottom = max(self.design.box(p)[3] for p in partitions) if partitions else 0.0
        for sram in self.srams():
            name = unescape(sram.name)
            box = self.design.box(sram)
            self.check.expect(close(box[3], self.core[3]) and sram.orient == "N",
                              f"{name} must sit on the north edge with its pins facing south")
        west_end = 0.4 * self.design.die[2]
        east_end = 0.6 * self.design.die[2]
        merge_buffers = []
        for sram in self.srams():
            name = unescape(sram.name).lower()
            box = self.design.box(sram)
            if "merge" in name:
                merge_buffers.append(box)
            elif "host_fifo" in name or "decoder" in name:
                self.check.expect(box[2] <= west_end, f"{unescape(sram.name)} belongs to the front end at the west end")
            elif "encoder" in name or "record" in name:
                self.check.expect(box[0] >= east_end, f"{unescape(sram.name)} belongs to the back end at the east end")
        self.check.expect(len(merge_buffers) == 2, f"expected two merge buffers, found {len(merge_buffers)}")
        self.merge_gap = None
        if len(merge_buffers) == 2:
            first, second = sorted(merge_buffers)
            self.merge_gap = (first[2], second[0])

    # pins
    def edge_of(self, pin):
        x, y = pin["x"], pin["y"]
        die = self.design.die
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(distances, key=distances.get)

    def check_pins(self):
        expected = {}
        top_scan = self.top_scan_edges()
        for name in self.design.pins:
            if name in ("VDD", "VSS"):
                continue
            if self.level == "scanout_partition":
                expected[name] = "south" if name.startswith(("sd_", "scan_in", "scan_out")) else "north"
            elif name in top_scan:
                expected[name] = top_scan[name]
            elif re.match(r"(core_|line_|gram_)", name):
                expected[name] = "north"
            elif re.match(r"(host_|apb_)", name):
                expected[name] = "west"
            elif name.startswith(("sd_", "scan_")):
                expected[name] = "south"
        wrong = [name for name, edge in expected.items() if self.edge_of(self.design.pins[name]) != edge]
        for name in wrong[:5]:
            print(f"      {name} is on the {self.edge_of(self.design.pins[name])} edge, not {expected[name]}")
        self.check.expect(not wrong, f"{len(wrong)} pins on the wrong edge")
        print(f"pins: {len(expected)} signal pins checked for their edge")

        if self.level == "scanout_partition":
            buffers = [c for c in self.srams() if c.master.startswith("RM_IHPSG13_2P")]
            if buffers:
                limit = self.design.box(buffers[0])[0]
                beside = [n for n, e in expected.items() if e == "north" and self.design.pins[n]["x"] > limit]
                self.check.expect(not beside, f"{len(beside)} north pins lie over the input buffer, not beside it")
        else:
            north = [n for n, e in expected.items() if e == "north"]
            if self.merge_gap:
                outside = [n for n in north if not self.merge_gap[0] < self.design.pins[n]["x"] < self.merge_gap[1]]
                self.check.expect(not outside, f"{len(outside)} GRAM and line pins lie outside the gap between the merge buffers")
            partitions = self.partitions()
            for index, partition in enumerate(partitions):
                box = self.design.box(partition)
                bits = [f"sd_data[{bit}]" for bit in range(60 * index, 60 * index + 60)] + [f"sd_valid[{index}]"]
                bits += [f"scan_{way}[{bit}]" for way in ("in", "out") for bit in (2 * index, 2 * index + 1)]
                outside = [b for b in bits if b in self.design.pins and not box[0] <= self.design.pins[b]["x"] <= box[2]]
                self.check.expect(not outside, f"{len(outside)} source-driver and scan pins of partition {index} lie outside its span")

    # scan
    def repeater_output(self, component):
        """Output net and inversion of a buffer or inverter, else None"""
        master = self.design.components[component].master
        if master.startswith("sg13g2_buf_"):
            return self.pin_net.get((component, "X")), False
        if master.startswith("sg13g2_inv_"):
            return self.pin_net.get((component, "Y")), True
        return None

    def follow_repeaters(self, net):
        """Loads of a net, seen through the buffers and inverters that repair
        added, each with the parity of inversions on its way"""
        found = []
        pending = [(net, False)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for component, pin in self.network.get(current, (None, []))[1]:
                repeater = self.repeater_output(component) if component != "PIN" else None
                if repeater:
                    pending.append((repeater[0], inverted != repeater[1]))
                else:
                    found.append((component, pin, inverted))
        return found

    def clock_port(self, component):
        net = self.pin_net.get((component, "CLK"))
        for _ in range(64):
            if net is None:
                return ""
            driver = self.network.get(net, (None, []))[0]
            if driver is None:
                return ""
            if driver[0] == "PIN":
                return driver[1]
            master = self.design.components[driver[0]].master
            next_pin = "CLK" if (driver[0], "CLK") in self.pin_net else "A"
            if not re.match(r"sg13g2_(buf|inv|slgcp|lgcp|dlygate4sd\d)", master):
                return ""
            net = self.pin_net.get((driver[0], next_pin))
        return ""

    def check_chains(self):
        chains = self.chains()
        first_stage = self.settings.get("SCAN_FIRST_STAGE", "*first_stage*").replace("*", ".*")
        scan_flops = {c.name for c in self.cells() if c.master.startswith("sg13g2_sdf")}
        plain_flops = [c.name for c in self.cells() if re.match(r"sg13g2_df", c.master)]
        self.check_exclusions(scan_flops, plain_flops)
        on_chain = set()
        lengths = {}
        for clock, scan_in, scan_out in chains:
            net = self.design.pin_nets.get(scan_in)
            members = []
            ended = False
            while net is not None and len(members) <= len(scan_flops):
                loads = self.follow_repeaters(net)
                links = [(c, p) for c, p, inverted in loads if p == "SCD" and not inverted]
                if any(c == "PIN" and p == scan_out and not inverted for c, p, inverted in loads):
                    ended = True
                    break
                if len(links) != 1:
                    break
                flop = links[0][0]
                members.append(flop)
                net = self.pin_net.get((flop, "Q"))
            domains = {self.clock_port(flop) for flop in members}
            self.check.expect(ended, f"chain {scan_in} does not reach {scan_out}")
            self.check.expect(domains <= {clock}, f"chain {scan_in} mixes clocks {sorted(domains)}")
            if members:
                self.check.expect(not re.match(first_stage, unescape(members[-1])),
                                  f"chain {scan_in} ends on a synchronizer's first stage {unescape(members[-1])}")
            on_chain.update(members)
            lengths.setdefault(clock, []).append(len(members))
            print(f"chain: {scan_in} -> {scan_out} on {clock}, {len(members)} flops")

        # The stitch shares a clock's flops out evenly, so its chains differ by one flop at most
        for clock, counts in lengths.items():
            self.check.expect(max(counts) - min(counts) <= 1,
                              f"the chains of {clock} hold {min(counts)} to {max(counts)} flops, not equal shares")
        if self.level == "scanout_partition" or chains:
            missing = scan_flops - on_chain
            self.check.expect(not missing, f"{len(missing)} scan flops are on no chain")

        self.check_scan_enable(len(scan_flops))

    def check_exclusions(self, scan_flops, plain_flops):
        """Plain flops are allowed only where SCAN_EXCLUDE names them, and
        every pattern there must name at least one plain flop"""
        patterns = self.settings.get("SCAN_EXCLUDE", "").split()
        left_out = {pattern: 0 for pattern in patterns}
        unscanned = []
        for flop in plain_flops:
            pattern = next((p for p in patterns if name_matches(p, flop)), None)
            if pattern is None:
                unscanned.append(flop)
            else:
                left_out[pattern] += 1
        for pattern, count in left_out.items():
            print(f"exclude: {count} plain flops match {pattern}")
        for flop in unscanned[:5]:
            print(f"      {unescape(flop)} is a plain flop that no exclude pattern names")
        self.check.expect(not unscanned, f"{len(unscanned)} flops were not swapped for scan flops")
        empty = [pattern for pattern, count in left_out.items() if count == 0]
        self.check.expect(not empty, f"no plain flop matches the exclude patterns {empty}")
        swapped = [flop for flop in scan_flops if any(name_matches(p, flop) for p in patterns)]
        for flop in swapped[:5]:
            print(f"      {unescape(flop)} is excluded from scan but is a scan flop")
        self.check.expect(not swapped, f"{len(swapped)} excluded flops were swapped for scan flops")

    def check_scan_enable(self, flop_count):
        """The enable must reach every scan flop, uninverted, through a tree
        of fanout 8 at most"""
        enable = self.design.pin_nets.get(self.settings.get("SCAN_ENABLE_PORT", "scan_en"))
        pending = [(enable, False)]
        largest = 0
        reached = 0
        inverted_pins = 0
        while pending:
            net, inverted = pending.pop()
            loads = self.network.get(net, (None, []))[1]
            largest = max(largest, len(loads))
            for component, pin in loads:
                if component == "PIN":
                    continue
                repeater = self.repeater_output(component)
                if pin == "SCE":
                    reached += 1
                    inverted_pins += inverted
                elif repeater:
                    pending.append((repeater[0], inverted != repeater[1]))
        print(f"scan_en: reaches {reached} scan flops, largest fanout {largest}")
        self.check.expect(reached == flop_count, f"scan_en reaches {reached} of {flop_count} scan flops")
        self.check.expect(not inverted_pins, f"scan_en arrives inverted at {inverted_pins} scan flops")
        self.check.expect(largest <= 8, f"scan_en tree has a fanout of {largest}")

    # layers and reserved tracks
    def check_layers(self):
        self.check.expect(self.settings.get("MAX_ROUTING_LAYER") == "Metal5", "MAX_ROUTING_LAYER must be Metal5")
        route_layers = open(os.path.join(ROOT, "flow", "common", "route_layers.tcl")).read()
        self.check.expect("-clock Metal4-Metal5" in route_layers, "clock trunks are not held to Metal4 and Metal5")
        top_metal2 = [w for w in self.design.wires if w.layer == "TopMetal2"]
        self.check.expect(not top_metal2, f"{len(top_metal2)} shapes on TopMetal2")
        high_signals = [w for w in self.design.wires if not w.special and w.layer not in SIGNAL_LAYERS
                        and self.library.layers.get(w.layer, {}).get("type") == "ROUTING"]
        self.check.expect(not high_signals, f"{len(high_signals)} signal wires above Metal5")
        grid = {w.layer for w in self.design.wires if w.special and not w.via}
        self.check.expect(grid <= GRID_LAYERS, f"grid shapes on {sorted(grid - GRID_LAYERS)}")
        pin_layers = {p["layer"] for n, p in self.design.pins.items() if n not in ("VDD", "VSS")}
        self.check.expect(pin_layers <= SIGNAL_LAYERS, f"signal pins on {sorted(pin_layers - SIGNAL_LAYERS)}")

    def check_reserve(self):
        pitch = self.library.layers["Metal5"]["pitch"]
        period = 4 * pitch
        lines = {round((b[1] + b[3]) / 2 / period) for layer, b in self.design.blockages
                 if layer == "Metal5" and b[0] <= self.design.die[0] and b[2] >= self.design.die[2]}
        expected = int(self.design.die[3] // period) + 1
        self.check.expect(len(lines) >= expected, f"{len(lines)} of {expected} reserved Metal5 tracks are blocked")
        print(f"reserve: {len(lines)} Metal5 tracks blocked every {period:.2f} um")

    def run(self):
        print(f"check_floorplan: {self.level}, {len(self.design.components)} instances")
        self.check_outline()
        self.check_utilization()
        self.check_keepouts()
        self.check_srams()
        self.check_capture_flops()
        if self.level == "scanout_partition":
            self.check_partition_macros()
        else:
            self.check_top_macros()
        self.check_pins()
        self.check_chains()
        self.check_layers()
        self.check_reserve()
        if self.check.failures:
            print(f"check_floorplan: {self.level}: {self.check.failures} failed")
            return 1
        print(f"check_floorplan: {self.level}: all passed")
        return 0


def main():
    if len(sys.argv) != 3:
        print("usage: check_floorplan.py LEVEL PLACED.def")
        return 2
    return Floorplan(sys.argv[1], sys.argv[2]).run()


if __name__ == "__main__":
    sys.exit(main())
