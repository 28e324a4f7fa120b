#!/usr/bin/env python3
"""Standard-cell area account"""

import argparse
import re
import sys
from collections import Counter, defaultdict


class AccountError(Exception):
    pass


# Units, in the order of the tables. A flop or macro takes the first unit
# whose pattern matches its instance name.
UNIT_RULES = [
    ("decoder: group parser", r"u_decoder\.u_parser\."),
    ("decoder: unpacker", r"u_decoder\.u_unpacker\."),
    ("decoder: residuals", r"u_decoder\.u_residuals\."),
    ("decoder: reconstruct and history", r"u_decoder\.u_reconstruct\."),
    ("decoder: line store", r"u_decoder\.u_line_store\."),
    ("decoder: lane control", r"u_decoder\."),
    ("encoder line: history and search", r"u_encoder\.u_(upper|lower)\.(history|match_)"),
    ("encoder line: cost unit", r"u_encoder\.u_(upper|lower)\.u_cost\."),
    ("encoder line: rest", r"u_encoder\.u_(upper|lower)\."),
    ("encoder: packers", r"u_encoder\.u_(upper|lower)_packer\."),
    ("encoder: delay lines and queues", r"u_encoder\."),
    ("merge and record buffers", r"u_recompress\.u_(merge_buffer|record_buffer)\."),
    ("spare record slots", r"u_recompress\.(spare|copy_|u_copy_fifo\.|take_spare|write_to_spare|pick_copy"
                           r"|load_copy|drop_spare|rc_copy|grant_copy|return_copy)"),
    ("host FIFO", r"u_recompress\.u_host_fifo\."),
    ("clock and reset", r"(^|\.)(u_\w*reset|g_partition_reset\[\d+\]|u_\w*clock_gate|clock_enable|idle_count"
                        r"|decoder_busy_q)"),
    ("recompress control", r"u_recompress\."),
    ("registers (APB)", r"u_registers\."),
    ("GRAM port and prefetch", r"u_gram_port\.|u_scanout_control\.(fetch_|issue_|issuing|column_address"
                               r"|line_address|partition_offset|partition_pf_|pf_|flight_|return_|row_held"
                               r"|lagging|prefetch_)"),
    ("scanout control", r"u_scanout_control\.|^bank_busy_q"),
    ("formatter", r"u_formatter\."),
    ("input buffer", r"u_input_buffer\.|^pf_\w+_q\b"),
    ("lane feed", r"u_feed\.|^(line_\w+_q|cfg_scan_enable_q|stat_bank_busy)\b"),
]
SCAN_UNIT = "scan"
OTHER_UNIT = "other"
UNATTRIBUTED = "unattributed"
UNITS = [name for name, _ in UNIT_RULES] + [SCAN_UNIT, OTHER_UNIT, UNATTRIBUTED]
COMPILED_RULES = [(UNITS.index(name), re.compile(pattern)) for name, pattern in UNIT_RULES]

# Ports and partition pins, by name. The partition's own ports lead into its
# input buffer and lane feed, while the same pins seen from the top are fed
# by the prefetch and scanout control.
PORT_RULES = [
    (SCAN_UNIT, r"^scan_"),
    ("clock and reset", r"(clk|rst_n)$"),
    ("registers (APB)", r"^apb_"),
    ("host FIFO", r"^host_"),
    ("GRAM port and prefetch", r"^(gram_|pf_)"),
    ("formatter", r"^sd_"),
    ("scanout control", r"^(line_|stat_|cfg_)"),
]
PARTITION_PORT_RULES = [
    ("input buffer", r"^pf_"),
    ("lane feed", r"^(line_|stat_|cfg_)"),
] + PORT_RULES
COMPILED_PORT_RULES = {
    level: [(UNITS.index(name), re.compile(pattern)) for name, pattern in rules]
    for level, rules in (("top", PORT_RULES), ("partition", PARTITION_PORT_RULES))
}

SEQUENTIAL = re.compile(r"^sg13g2_(s?dfr|sdfbb|dl[hl])")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
BUFFER = re.compile(r"^sg13g2_(buf_|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
SELECT_AOI = re.compile(r"^sg13g2_a22oi_")
SELECT_MUX = re.compile(r"^sg13g2_mux2_")
CLOCK_NAMES = re.compile(r"^(clkbuf|clkload|cts|\w+_clk_delay|sram_clock_buffer)")
SYNTHESIS_NAME = re.compile(r"(^|\.)_\d+_$")

CLASSES = ["flops", "enable selects", "other logic", "inverters", "buffers from synthesis", "clock tree"]
CLASS_TAIL = ["ties"]


# Read cell areas and pin directions
def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            lines = open(path, errors="replace").read().splitlines()
        except OSError as error:
            raise AccountError(f"cannot read LEF {path}: {error.strerror}")
        macro = None
        pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                macro = {"name": words[1], "class": "", "area": None, "pins": {}}
                masters[words[1]] = macro
                pin = None
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE" and len(words) >= 4 and pin is None:
                macro["area"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN" and len(words) >= 2:
                pin = words[1]
                macro["pins"][pin] = "INOUT"
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) >= 2:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == macro["name"]:
                    macro = None
    if not masters:
        raise AccountError("no MACRO found in the LEF files")
    return masters


# Split the netlist into tokens with their line numbers
TOKEN = re.compile(r"""
    (?P<space>[ \t\r]+) | (?P<newline>\n) | (?P<comment>//[^\n]*) | (?P<block>/\*.*?\*/)
  | (?P<escaped>\\\S+) | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+) | (?P<symbol>[()\[\]{},.;:=#])
""", re.X | re.S)


def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    size = len(text)
    while position < size:
        match = TOKEN.match(text, position)
        if not match:
            raise AccountError(f"{path}:{line}: cannot parse the text from {text[position:position + 30]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "newline":
            line += 1
        elif kind == "block":
            line += value.count("\n")
        elif kind not in ("space", "comment"):
            if kind == "escaped":
                value = value[1:]
                kind = "word"
            tokens.append((kind, value, line))
        position = match.end()
    return tokens


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def fail(self, message):
        line = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        raise AccountError(f"{self.path}:{line}: cannot parse the netlist: {message}")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else ("end", "", 0)

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] == "end" or (kind and token[0] != kind) or (value and token[1] != value):
            self.fail(f"expected {value or kind}, found {token[1]!r}")
        self.index += 1
        return token[1]

    def at(self, value):
        return self.peek()[1] == value and self.peek()[0] == "symbol"

    def number(self):
        text = self.take("number")
        if "'" in text:
            self.fail(f"a sized constant {text!r} where an index was expected")
        return int(text)

    def range(self):
        if not self.at("["):
            return None
        self.take("symbol", "[")
        high = self.number()
        self.take("symbol", ":")
        low = self.number()
        self.take("symbol", "]")
        return high, low

    # Expand one net reference to bits
    def reference(self, buses):
        token = self.peek()
        if token[0] == "number":
            text = self.take()
            match = re.fullmatch(r"(\d+)'[bB]([01xXzZ_]+)", text)
            if not match:
                self.fail(f"unsupported constant {text!r}")
            bits = match.group(2).replace("_", "").rjust(int(match.group(1)), "0")
            return [f"<constant {bit}>" for bit in bits[-int(match.group(1)):]]
        name = self.take("word")
        if self.at("["):
            self.take("symbol", "[")
            high = self.number()
            if self.at(":"):
                self.take("symbol", ":")
                low = self.number()
                self.take("symbol", "]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            self.take("symbol", "]")
            return [f"{name}[{high}]"]
        if name in buses:
            high, low = buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def expression(self, buses):
        if self.at(")"):
            return []
        if self.at("{"):
            self.take("symbol", "{")
            bits = self.reference(buses)
            while self.at(","):
                self.take("symbol", ",")
                bits += self.reference(buses)
            self.take("symbol", "}")
            return bits
        return self.reference(buses)

    def names(self):
        names = [self.take("word")]
        while self.at(","):
            self.take("symbol", ",")
            names.append(self.take("word"))
        self.take("symbol", ";")
        return names

    def module(self):
        ports = {}
        buses = {}
        instances = []
        aliases = []
        self.take("word", "module")
        module_name = self.take("word")
        if self.at("("):
            self.take("symbol", "(")
            while not self.at(")"):
                self.take("word")
                if self.at(","):
                    self.take("symbol", ",")
            self.take("symbol", ")")
        self.take("symbol", ";")
        while True:
            token = self.peek()
            if token[0] == "end":
                self.fail("the file ends inside the module")
            keyword = token[1]
            if token[0] == "word" and keyword == "endmodule":
                self.take()
                break
            if token[0] == "word" and keyword in ("input", "output", "inout", "wire"):
                self.take()
                width = self.range()
                for name in self.names():
                    if width:
                        buses[name] = width
                    if keyword != "wire":
                        ports[name] = keyword
                continue
            if token[0] == "word" and keyword == "assign":
                self.take()
                left = self.expression(buses)
                self.take("symbol", "=")
                right = self.expression(buses)
                self.take("symbol", ";")
                if len(left) != len(right):
                    self.fail("an assign of unequal widths")
                aliases += list(zip(left, right))
                continue
            if token[0] != "word":
                self.fail(f"unexpected {keyword!r}")
            master = self.take("word")
            if self.at("#"):
                self.fail(f"a parameterized instance of {master}")
            name = self.take("word")
            line = self.tokens[self.index - 1][2]
            self.take("symbol", "(")
            connections = []
            while not self.at(")"):
                self.take("symbol", ".")
                pin = self.take("word")
                self.take("symbol", "(")
                bits = self.expression(buses)
                self.take("symbol", ")")
                connections.append((pin, bits))
                if self.at(","):
                    self.take("symbol", ",")
                elif not self.at(")"):
                    self.fail(f"expected ',' or ')' in the pins of {name}")
            self.take("symbol", ")")
            self.take("symbol", ";")
            instances.append((name, master, connections, line))
        return module_name, ports, buses, instances, aliases


def read_netlist(path):
    try:
        text = open(path, errors="replace").read()
    except OSError as error:
        raise AccountError(f"cannot read netlist {path}: {error.strerror}")
    parser = Parser(tokenize(text, path), path)
    modules = []
    while parser.peek()[0] != "end":
        modules.append(parser.module())
    if len(modules) != 1:
        raise AccountError(f"{path}: expected one flat module, found {len(modules)}")
    return modules[0]


# Count the physical cells that only the DEF holds
def read_physical(path, masters, netlist_names):
    counts = Counter()
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise AccountError(f"cannot read DEF {path}: {error.strerror}")
    inside = False
    with handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                name = words[1].replace("\\", "")
                if name in netlist_names:
                    continue
                if words[2] not in masters or masters[words[2]]["area"] is None:
                    raise AccountError(f"{path}: no area for cell {words[2]} ({name})")
                counts[words[2]] += 1
    if not inside:
        raise AccountError(f"{path}: no COMPONENTS section")
    return counts


def unit_of_name(name):
    for unit, pattern in COMPILED_RULES:
        if pattern.search(name):
            return unit
    return None


def unit_of_port(name, level="top"):
    base = re.sub(r"\[\d+\]$", "", name)
    for unit, pattern in COMPILED_PORT_RULES[level]:
        if pattern.search(base):
            return unit
    return UNITS.index(OTHER_UNIT)


def name_prefix(name):
    if SYNTHESIS_NAME.search(name):
        return "synthesis"
    match = re.match(r"([A-Za-z_]+?)_?\d", name)
    return match.group(1) if match else name


class Design:
    def __init__(self, netlist, masters, path):
        self.module, self.ports, buses, instances, aliases = netlist
        self.masters = masters
        self.cells = []
        self.net_index = {}
        self.net_names = []
        self.driver = []
        self.loads = []

        # Merge the nets that an assign joins
        self.alias = {}
        for left, right in aliases:
            self.alias[left] = self.resolve(right)

        for name, master, connections, line in instances:
            cell = masters.get(master)
            if cell is None or cell["area"] is None:
                raise AccountError(f"{path}:{line}: no area for cell {master} ({name})")
            pins = {}
            for pin, bits in connections:
                if len(bits) == 1 and pin in cell["pins"]:
                    pins[pin] = bits[0]
                    continue
                for offset, bit in enumerate(bits):
                    bus_pin = f"{pin}[{len(bits) - 1 - offset}]"
                    if bus_pin not in cell["pins"]:
                        raise AccountError(f"{path}:{line}: {master} has no pin {bus_pin} ({name})")
                    pins[bus_pin] = bit
            self.cells.append({"name": name, "master": master, "pins": pins})

        # Connect drivers and loads
        for port, direction in self.ports.items():
            bits = [f"{port}[{bit}]" for bit in self.bus_bits(buses.get(port))] if port in buses else [port]
            for bit in bits:
                net = self.net(bit)
                if direction == "input":
                    self.driver[net] = ("port", bit)
                else:
                    self.loads[net].append(("port", bit))
        for index, cell in enumerate(self.cells):
            directions = masters[cell["master"]]["pins"]
            cell["inputs"] = {}
            cell["outputs"] = {}
            for pin, bit in cell["pins"].items():
                net = self.net(bit)
                if directions[pin] == "OUTPUT":
                    self.driver[net] = ("cell", index, pin)
                    cell["outputs"][pin] = net
                else:
                    self.loads[net].append(("cell", index, pin))
                    cell["inputs"][pin] = net

    @staticmethod
    def bus_bits(width):
        high, low = width
        step = -1 if high >= low else 1
        return range(high, low + step, step)

    def resolve(self, bit):
        seen = 0
        while bit in self.alias and seen < 1000:
            bit = self.alias[bit]
            seen += 1
        return bit

    def net(self, bit):
        bit = self.resolve(bit)
        index = self.net_index.get(bit)
        if index is None:
            index = len(self.net_names)
            self.net_index[bit] = index
            self.net_names.append(bit)
            self.driver.append(None)
            self.loads.append([])
        return index


def account(design, physical):
    masters = design.masters
    cells = design.cells
    count = len(cells)
    scan_bit = 1 << UNITS.index(SCAN_UNIT)
    clock_bit = 1 << UNITS.index("clock and reset")
    level = "partition" if design.module == "scanout_partition" else "top"
    kind = [None] * count
    unit = [None] * count
    rule = [None] * count

    # Sort the cells into kinds
    for index, cell in enumerate(cells):
        master = cell["master"]
        lef_class = masters[master]["class"]
        if lef_class.startswith("BLOCK") or not master.startswith("sg13g2_"):
            kind[index] = "macro"
        elif "SPACER" in lef_class or "WELLTAP" in lef_class or "ENDCAP" in lef_class:
            kind[index] = "physical"
        elif SEQUENTIAL.match(master):
            kind[index] = "flop"
        elif CLOCK_GATE.match(master) or CLOCK_NAMES.match(cell["name"]):
            kind[index] = "clock"
        else:
            kind[index] = "logic"

    # Attribute flops and macros by name, clock cells to the clock
    for index, cell in enumerate(cells):
        if kind[index] in ("flop", "macro"):
            found = unit_of_name(cell["name"])
            unit[index] = found if found is not None else UNITS.index(OTHER_UNIT)
            rule[index] = "name"
        elif kind[index] == "clock":
            unit[index] = UNITS.index("clock and reset")
            rule[index] = "name"

    # Find the enable selects in front of flops
    def buffered_nets(net):
        nets = {net}
        stack = [net]
        while stack:
            for load in design.loads[stack.pop()]:
                if load[0] == "cell" and BUFFER.match(cells[load[1]]["master"]):
                    for output in cells[load[1]]["outputs"].values():
                        if output not in nets:
                            nets.add(output)
                            stack.append(output)
        return nets

    select_of = {}
    select_role = {}
    for index, cell in enumerate(cells):
        if kind[index] != "flop" or "D" not in cell["inputs"] or "Q" not in cell["outputs"]:
            continue
        source = design.driver[cell["inputs"]["D"]]
        steps = 0
        while source and source[0] == "cell" and BUFFER.match(cells[source[1]]["master"]) and steps < 8:
            source = design.driver[cells[source[1]]["inputs"]["A"]]
            steps += 1
        if not source or source[0] != "cell":
            continue
        first = cells[source[1]]
        members = None
        if INVERTER.match(first["master"]):
            inner = design.driver[first["inputs"].get("A", -1)] if "A" in first["inputs"] else None
            if inner and inner[0] == "cell" and SELECT_AOI.match(cells[inner[1]]["master"]):
                members = (inner[1], source[1])
        elif SELECT_MUX.match(first["master"]):
            members = (source[1],)
        if not members:
            continue
        head = cells[members[0]]
        feedback = buffered_nets(cell["outputs"]["Q"])
        pins = head["inputs"]
        if SELECT_MUX.match(head["master"]):
            if not any(pins.get(pin) in feedback for pin in ("A0", "A1")):
                continue
            roles = {"S": "enable"}
            for pin in ("A0", "A1"):
                roles[pin] = "feedback" if pins.get(pin) in feedback else "load"
        else:
            pairs = [("A1", "A2"), ("B1", "B2")]
            held = [pair for pair in pairs if any(pins.get(pin) in feedback for pin in pair)]
            if not held:
                continue
            roles = {}
            for pair in pairs:
                for pin in pair:
                    if pair is held[0]:
                        roles[pin] = "feedback" if pins.get(pin) in feedback else "enable"
                    else:
                        roles[pin] = "load"
        for member in members:
            if kind[member] == "logic":
                kind[member] = "select"
                select_of[member] = index
        select_role[members[0]] = roles

    # Describe what each endpoint pin is
    def endpoint(load):
        if load[0] == "port":
            return unit_of_port(load[1], level), "port"
        index, pin = load[1], load[2]
        if kind[index] == "flop":
            if pin == "SCE":
                return UNITS.index(SCAN_UNIT), "scan enable"
            if pin.startswith("RESET") or pin.startswith("SET"):
                return UNITS.index("clock and reset"), "reset"
            if pin == "CLK":
                return UNITS.index("clock and reset"), "clock"
            if pin == "SCD":
                return unit[index], "scan chain"
            return unit[index], "flop D"
        if kind[index] == "macro":
            if cells[index]["master"] == "scanout_partition":
                return unit_of_port(pin), "partition pin"
            return unit[index], "SRAM pin"
        if kind[index] == "clock":
            return UNITS.index("clock and reset"), "clock"
        return None, None

    # Order the combinational cells from their sources
    combinational = [index for index in range(count) if kind[index] in ("logic", "select")]
    is_combinational = [False] * count
    for index in combinational:
        is_combinational[index] = True
    fanin = [0] * count
    for index in combinational:
        for net in cells[index]["inputs"].values():
            source = design.driver[net]
            if source and source[0] == "cell" and is_combinational[source[1]]:
                fanin[index] += 1
    order = [index for index in combinational if fanin[index] == 0]
    position = 0
    while position < len(order):
        index = order[position]
        position += 1
        for net in cells[index]["outputs"].values():
            for load in design.loads[net]:
                if load[0] == "cell" and is_combinational[load[1]]:
                    fanin[load[1]] -= 1
                    if fanin[load[1]] == 0:
                        order.append(load[1])
    looped = len(combinational) - len(order)

    # Propagate the units that each cell reaches, all and nearest
    far = [0] * count
    near = [None] * count
    for index in reversed(order):
        reach = 0
        best = None
        for net in cells[index]["outputs"].values():
            for load in design.loads[net]:
                if load[0] == "cell" and is_combinational[load[1]]:
                    reach |= far[load[1]]
                    candidate = near[load[1]]
                    if candidate is None:
                        continue
                    candidate = (candidate[0] + 1, candidate[1])
                else:
                    found, _ = endpoint(load)
                    if found is None:
                        continue
                    reach |= 1 << found
                    candidate = (1, 1 << found)
                if best is None or candidate[0] < best[0]:
                    best = candidate
                elif candidate[0] == best[0]:
                    best = (best[0], best[1] | candidate[1])
        far[index] = reach
        near[index] = best

    # Propagate the nearest sources forward
    def source_unit(source):
        if source[0] == "port":
            return unit_of_port(source[1], level)
        if cells[source[1]]["master"] == "scanout_partition":
            return unit_of_port(source[2])
        return unit[source[1]]

    def source_bits(net):
        source = design.driver[net]
        if source is None or (source[0] == "cell" and is_combinational[source[1]]):
            return None
        found = source_unit(source)
        return None if found is None else (1, 1 << found)

    back = [None] * count
    for index in order:
        best = None
        for net in cells[index]["inputs"].values():
            source = design.driver[net]
            if source and source[0] == "cell" and is_combinational[source[1]]:
                candidate = back[source[1]]
                if candidate is None:
                    continue
                candidate = (candidate[0] + 1, candidate[1])
            else:
                candidate = source_bits(net)
                if candidate is None:
                    continue
            if best is None or candidate[0] < best[0]:
                best = candidate
            elif candidate[0] == best[0]:
                best = (best[0], best[1] | candidate[1])
        back[index] = best

    def single(mask):
        if mask and mask & (mask - 1) == 0:
            return mask.bit_length() - 1
        return None

    def is_repeater(index):
        master = cells[index]["master"]
        if BUFFER.match(master):
            return True
        return INVERTER.match(master) and not SYNTHESIS_NAME.search(cells[index]["name"])

    # Attribute logic by the flops it feeds
    for index in combinational:
        if index in select_of:
            unit[index] = unit[select_of[index]]
            rule[index] = "select"
            continue
        if is_repeater(index):
            continue
        data = far[index] & ~(scan_bit | clock_bit)
        found = single(data) if data else single(far[index])
        if found is not None:
            unit[index], rule[index] = found, "cone"
            continue
        found = single(near[index][1]) if near[index] else None
        if found is not None:
            unit[index], rule[index] = found, "nearest"
            continue
        found = single(back[index][1]) if back[index] else None
        if found is not None:
            unit[index], rule[index] = found, "source"
            continue
        unit[index], rule[index] = UNITS.index(UNATTRIBUTED), "none"

    # Trace each repeater back to the net it buffers
    root_of = {}

    def root(index):
        path = []
        current = index
        while True:
            if current in root_of:
                result = root_of[current]
                break
            path.append(current)
            net = next(iter(cells[current]["inputs"].values()), None)
            source = design.driver[net] if net is not None else None
            if source and source[0] == "cell" and kind[source[1]] in ("logic", "select") and \
                    (BUFFER.match(cells[source[1]]["master"]) or INVERTER.match(cells[source[1]]["master"])) and \
                    source[1] not in path:
                current = source[1]
                continue
            result = (net, source)
            break
        for member in path:
            root_of[member] = result
        return result

    for index in combinational:
        if unit[index] is not None:
            continue
        net, source = root(index)
        if source is None:
            unit[index], rule[index] = UNITS.index(UNATTRIBUTED), "none"
        elif source[0] == "port" or (unit[source[1]] is not None and rule[source[1]] != "none"):
            unit[index], rule[index] = source_unit(source), "buffered net"
        else:
            unit[index], rule[index] = UNITS.index(UNATTRIBUTED), "none"

    # Class of each cell
    classes = [None] * count
    for index, cell in enumerate(cells):
        master, name = cell["master"], cell["name"]
        prefix = name_prefix(name)
        if kind[index] == "flop":
            classes[index] = "flops"
        elif kind[index] == "clock":
            classes[index] = "clock tree"
        elif kind[index] in ("macro", "physical"):
            classes[index] = kind[index]
        elif kind[index] == "select":
            classes[index] = "enable selects"
        elif TIE.match(master):
            classes[index] = "ties"
        elif prefix != "synthesis" and (BUFFER.match(master) or INVERTER.match(master)):
            classes[index] = f"layout: {prefix}"
        elif BUFFER.match(master):
            classes[index] = "buffers from synthesis"
        elif INVERTER.match(master):
            classes[index] = "inverters"
        else:
            classes[index] = "other logic"

    # Collect the leaf loads of every buffered net, through its repeaters
    def load_kind(load):
        found, what = endpoint(load)
        if what is not None:
            return what
        index = load[1]
        if kind[index] == "select":
            roles = select_role.get(index)
            if roles and roles.get(load[2]) == "enable":
                return "select enable"
            return "select load"
        return "logic"

    def repeats(load):
        if load[0] != "cell" or kind[load[1]] not in ("logic", "select") or load[1] in select_of:
            return False
        master = cells[load[1]]["master"]
        return bool(BUFFER.match(master) or INVERTER.match(master))

    trees = {}
    buffered = {}
    for index, cell in enumerate(cells):
        if not (classes[index] == "buffers from synthesis" or classes[index].startswith("layout: ")):
            continue
        net, source = root(index)
        if net not in trees:
            leaves = Counter()
            bases = set()
            members = set()
            stack = [net]
            seen = {net}
            while stack:
                for load in design.loads[stack.pop()]:
                    if repeats(load):
                        members.add(load[1])
                        for output in cells[load[1]]["outputs"].values():
                            if output not in seen:
                                seen.add(output)
                                stack.append(output)
                        continue
                    what = load_kind(load)
                    leaves[what] += 1
                    if what == "select load":
                        flop = cells[select_of[load[1]]]["name"]
                        bases.add(re.sub(r"(\[\d+\])?(\$.*)?$", "", flop, count=1))
            trees[net] = {"source": source, "leaves": leaves, "bases": len(bases), "members": members}
        buffered[index] = net

    # Find the pins that each hold buffer delays
    held = {}
    for index, net in buffered.items():
        if classes[index] != "layout: hold" and not cells[index]["master"].startswith("sg13g2_dlygate"):
            continue
        leaves = Counter()
        stack = list(cells[index]["outputs"].values())
        seen = set(stack)
        while stack:
            for load in design.loads[stack.pop()]:
                if repeats(load):
                    for output in cells[load[1]]["outputs"].values():
                        if output not in seen:
                            seen.add(output)
                            stack.append(output)
                else:
                    leaves[load_kind(load)] += 1
        held[index] = leaves.most_common(1)[0][0] if leaves else "nothing"

    return {
        "kind": kind, "unit": unit, "rule": rule, "classes": classes, "looped": looped,
        "buffered": buffered, "trees": trees, "held": held, "physical": physical, "select_of": select_of,
    }


# Name the cause of a buffered net from its source and leaf loads
def tree_cause(tree):
    source = tree["source"]
    leaves = tree["leaves"]
    total = sum(leaves.values())
    port = source[1] if source and source[0] == "port" else None
    if (port and re.match(r"scan_(en|mode)$", port)) or leaves["scan enable"] * 2 > total:
        return "scan enable"
    if (port and port.endswith("rst_n")) or leaves["reset"] * 2 > total:
        return "resets"
    if leaves["partition pin"] * 2 > total:
        return "partition pins"
    if port or leaves["port"] * 2 >= total:
        return "ports"
    if leaves["scan chain"] * 2 > total:
        return "scan chains"
    selects = leaves["select enable"] + leaves["select load"]
    if selects * 2 > total and (leaves["select enable"] * 2 >= selects or tree["bases"] * 2 <= leaves["select load"]):
        return "load enables"
    if total <= 2:
        return "long wires"
    if selects * 2 > total:
        return "register bank data"
    if leaves["SRAM pin"] * 2 > total:
        return "SRAM pins"
    return "logic fanout"


def buffer_cause(design, index, tree):
    prefix = name_prefix(design.cells[index]["name"])
    if prefix in ("input", "output") or prefix.startswith("scan_"):
        return "ports"
    if prefix == "hold" or design.cells[index]["master"].startswith("sg13g2_dlygate"):
        return "hold"
    return tree_cause(tree)


def table(title, rows, total_cells, total_area):
    print()
    print(title)
    width = max([len(row[0]) for row in rows] + [12])
    print(f"{'':{width}}  {'cells':>8}  {'um2':>12}  {'share':>7}")
    for label, cells, area in rows:
        share = 100.0 * area / total_area if total_area else 0.0
        print(f"{label:{width}}  {cells:>8,}  {area:>12,.0f}  {share:>6.1f}%")
    print(f"{'total':{width}}  {total_cells:>8,}  {total_area:>12,.0f}  {100.0:>6.1f}%")


def report(design, result):
    cells = design.cells
    masters = design.masters
    unit, classes, rule = result["unit"], result["classes"], result["rule"]
    standard = [index for index in range(len(cells)) if classes[index] not in ("macro", "physical")]
    area_of = [masters[cell["master"]]["area"] for cell in cells]
    total_cells = len(standard)
    total_area = sum(area_of[index] for index in standard)
    print(f"\nLevel {design.module}: {total_cells:,} standard cells, {total_area:,.0f} um2")

    # Area by unit
    by_unit = defaultdict(lambda: [0, 0.0])
    for index in standard:
        by_unit[unit[index]][0] += 1
        by_unit[unit[index]][1] += area_of[index]
    rows = [(UNITS[found], by_unit[found][0], by_unit[found][1]) for found in range(len(UNITS)) if found in by_unit]
    table("Standard-cell area by unit", rows, total_cells, total_area)

    # Area by class
    by_class = defaultdict(lambda: [0, 0.0])
    for index in standard:
        by_class[classes[index]][0] += 1
        by_class[classes[index]][1] += area_of[index]
    layout = sorted((name for name in by_class if name.startswith("layout: ")), key=lambda name: -by_class[name][1])
    order = CLASSES + layout + CLASS_TAIL
    rows = [(name, by_class[name][0], by_class[name][1]) for name in order if name in by_class]
    table("Standard-cell area by class", rows, total_cells, total_area)

    flops = sum(1 for index in standard if classes[index] == "flops")
    enabled = len(set(result["select_of"].values()))
    print(f"\nFlops that load under an enable select: {enabled:,} of {flops:,}")

    # Cells counted apart
    print("\nCells counted apart")
    apart = Counter()
    apart_area = Counter()
    for index, cell in enumerate(cells):
        if classes[index] in ("macro", "physical"):
            apart[cell["master"]] += 1
            apart_area[cell["master"]] += area_of[index]
    for master, number in sorted(result["physical"].items()):
        apart[master] += number
        apart_area[master] += number * masters[master]["area"]
    if not result["physical"]:
        print("  no DEF given: fillers and taps outside the netlist not counted")
    for master in sorted(apart):
        print(f"  {master:36} {apart[master]:>8,}  {apart_area[master]:>12,.0f} um2")

    # How each cell was attributed
    print("\nAttribution rules")
    by_rule = defaultdict(lambda: [0, 0.0])
    for index in standard:
        by_rule[rule[index]][0] += 1
        by_rule[rule[index]][1] += area_of[index]
    for name in ("name", "select", "cone", "nearest", "source", "buffered net", "none"):
        if name in by_rule:
            share = 100.0 * by_rule[name][1] / total_area
            print(f"  {name:14} {by_rule[name][0]:>8,} cells  {by_rule[name][1]:>12,.0f} um2  {share:5.1f}%")
    print(f"  combinational cells in loops: {result['looped']}")

    # Buffers by name and by the net they buffer
    causes = defaultdict(lambda: [0, 0.0])
    ones = defaultdict(lambda: [0, 0.0])
    cross = defaultdict(lambda: [0, 0.0, 0])
    roots = defaultdict(lambda: [0, 0.0])
    for index, net in result["buffered"].items():
        tree = result["trees"][net]
        prefix = classes[index].replace("layout: ", "").replace("buffers from synthesis", "synthesis")
        cause = buffer_cause(design, index, tree)
        causes[cause][0] += 1
        causes[cause][1] += area_of[index]
        if cells[index]["master"] == "sg13g2_buf_1":
            ones[cause][0] += 1
            ones[cause][1] += area_of[index]
        entry = cross[(prefix, tree_cause(tree))]
        entry[0] += 1
        entry[1] += area_of[index]
        entry[2] += cells[index]["master"] == "sg13g2_buf_1"
        roots[net][0] += 1
        roots[net][1] += area_of[index]
    for title, figures in (("Buffers and repair inverters by cause", causes), ("sg13g2_buf_1 by cause", ones)):
        number = sum(value[0] for value in figures.values())
        area = sum(value[1] for value in figures.values())
        rows = [(name, value[0], value[1]) for name, value in sorted(figures.items(), key=lambda item: -item[1][1])]
        table(title, rows, number, area)
    print("\nBuffers and repair inverters by name and buffered net (cells, um2, of them buf_1)")
    for (prefix, cause), value in sorted(cross.items(), key=lambda item: (item[0][0], -item[1][1])):
        print(f"  {prefix:24} {cause:20} {value[0]:>7,}  {value[1]:>10,.0f}  {value[2]:>7,}")
    print("\nHold buffers by the pin they delay (cells, um2)")
    delayed = defaultdict(lambda: [0, 0.0])
    for index, what in result["held"].items():
        delayed[what][0] += 1
        delayed[what][1] += area_of[index]
    for what, value in sorted(delayed.items(), key=lambda item: -item[1][1]):
        print(f"  {what:20} {value[0]:>7,}  {value[1]:>10,.0f}")

    print("\nLargest buffered nets (repeaters, um2, cause, source, leaf loads)")
    for net, value in sorted(roots.items(), key=lambda item: -item[1][1])[:30]:
        tree = result["trees"][net]
        source = tree["source"]
        if source is None:
            origin = "no driver"
        elif source[0] == "port":
            origin = f"port {source[1]}"
        else:
            origin = f"{cells[source[1]]['master']} {cells[source[1]]['name']} ({UNITS[unit[source[1]]]})"
        leaves = ", ".join(f"{what} {number}" for what, number in tree["leaves"].most_common(3))
        name = design.net_names[net] if net is not None else "(none)"
        print(f"  {name:34} {value[0]:>6,} {value[1]:>9,.0f}  {tree_cause(tree):18} {origin}; {leaves}")
    ones = sum(1 for cell in cells if cell["master"] == "sg13g2_buf_1")
    print(f"\nsg13g2_buf_1 cells: {ones:,}")


# Check the attribution against the logic that synthesis named in a lane
def measure(design, result, module):
    inside = [0.0, 0.0]
    outside = [0.0, 0.0]
    for index, cell in enumerate(design.cells):
        if result["kind"][index] not in ("logic", "select") or not SYNTHESIS_NAME.search(cell["name"]):
            continue
        area = design.masters[cell["master"]]["area"]
        lane = UNITS[result["unit"][index]].startswith("decoder")
        figures = inside if cell["name"].startswith(module + ".") else outside
        figures[0] += area
        figures[1] += area if lane else 0.0
    if not inside[0]:
        raise AccountError(f"no logic cell is named inside {module}")
    print(f"\nLogic named by synthesis inside {module}: {inside[0]:,.0f} um2, "
          f"{100.0 * inside[1] / inside[0]:.1f}% attributed to the decoder lane")
    print(f"Logic named by synthesis outside it: {outside[0]:,.0f} um2, "
          f"{100.0 * outside[1] / outside[0]:.1f}% attributed to the decoder lane")


# Compare the buf_1 cells with the synthesized netlist
def origins(design, result, synthesized):
    before = {name: master for name, master, _, _ in synthesized[3]}
    after = {cell["name"] for cell in design.cells}
    buffer = "sg13g2_buf_1"
    kept = Counter()
    for index, cell in enumerate(design.cells):
        if cell["master"] != buffer:
            continue
        origin = before.get(cell["name"])
        if origin is None:
            kept["added by the layout"] += 1
        elif origin == buffer:
            kept["kept from synthesis"] += 1
        else:
            kept[f"resized from {origin}"] += 1
    synthesized_count = sum(1 for master in before.values() if master == buffer)
    removed = sum(1 for name, master in before.items() if master == buffer and name not in after)
    print(f"\nOrigin of the buf_1 cells ({synthesized_count:,} after synthesis, {removed:,} of them removed by the layout)")
    for origin, number in kept.most_common():
        print(f"  {origin:28} {number:>7,}")
    print(f"  {'total':28} {sum(kept.values()):>7,}")


def main():
    parser = argparse.ArgumentParser(description="Standard-cell area of a final netlist by unit and by class")
    parser.add_argument("netlist", help="final Verilog netlist of one level")
    parser.add_argument("--lef", action="append", required=True,
                        help="standard-cell LEF, then the LEF of every macro in the netlist")
    parser.add_argument("--def", dest="def_file", help="final DEF, for the fillers and taps it holds")
    parser.add_argument("--lane-module", help="instance name of a decoder lane whose logic keeps synthesis names, "
                        "to measure the attribution against them")
    parser.add_argument("--synthesized", help="synthesized netlist of the level, to trace where the buf_1 came from")
    arguments = parser.parse_args()

    try:
        print(f"reading {len(arguments.lef)} LEF files", file=sys.stderr, flush=True)
        masters = read_lef(arguments.lef)
        print(f"parsing {arguments.netlist}", file=sys.stderr, flush=True)
        netlist = read_netlist(arguments.netlist)
        design = Design(netlist, masters, arguments.netlist)
        print(f"{len(design.cells):,} instances, {len(design.net_names):,} nets", file=sys.stderr, flush=True)
        physical = Counter()
        if arguments.def_file:
            print(f"counting physical cells in {arguments.def_file}", file=sys.stderr, flush=True)
            names = {cell["name"] for cell in design.cells}
            physical = read_physical(arguments.def_file, masters, names)
        print("attributing cells", file=sys.stderr, flush=True)
        result = account(design, physical)
        report(design, result)
        if arguments.lane_module:
            measure(design, result, arguments.lane_module)
        if arguments.synthesized:
            print(f"parsing {arguments.synthesized}", file=sys.stderr, flush=True)
            origins(design, result, read_netlist(arguments.synthesized))
    except AccountError as error:
        print(f"area_account: error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
