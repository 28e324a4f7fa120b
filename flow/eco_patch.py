#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists"""

import argparse
import fnmatch
import hashlib
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "common"))
import layout_db  # noqa: E402

SEQUENTIAL = re.compile(r"sg13g2_(dfr|sdf|dll|dlh|slgcp|lgcp)|^RM_|^scanout_partition$")
TIE = re.compile(r"sg13g2_tie(lo|hi)")
REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate4sd\d)_")
# Cells of a spare field that an earlier ECO placed, which no RTL holds
SPARE = re.compile(r"^spare_\d+_")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\s*\[\d+\])?)?\s*\)")
LIBERTY = os.path.join(layout_db.KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")

# Random patterns a net: functions that are 1 (or 0) on fewer than RARE of them
# are never matched by value, since two different rare functions can agree on
# every pattern.
WIDTH = 8192
RARE = 24
MASK = (1 << WIDTH) - 1


def register_name(instance):
    """Register name without the suffix that names its cell kind"""
    return re.sub(r"\$_\w+$", "", instance)


def register_kind(master):
    """Register cell without its drive strength, a scan flop as its plain twin"""
    return re.sub(r"_\d+$", "", master.replace("sg13g2_sdf", "sg13g2_df"))


def leaf_value(*key):
    """Random pattern of a leaf, the same in both netlists"""
    seed = "/".join(str(part) for part in key).encode()
    blocks = []
    for index in range(WIDTH // 256):
        blocks.append(hashlib.sha256(seed + b"#" + str(index).encode()).digest())
    return int.from_bytes(b"".join(blocks), "little") & MASK


def read_functions(path):
    """Output functions of the kit's combinational cells, as Python expressions"""
    functions = {}
    text = open(path).read()
    for cell in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M):
        name = cell.group(1)
        end = text.find("\n  cell", cell.end())
        body = text[cell.end(): end if end > 0 else len(text)]
        if re.search(r"^\s*(ff|latch|statetable)\s*\(", body, re.M):
            continue
        pins = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body))
        for index, pin in enumerate(pins):
            pin_body = body[pin.end(): pins[index + 1].start() if index + 1 < len(pins) else len(body)]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
            if not direction or direction.group(1) != "output" or not function:
                continue
            pin_name, function = pin.group(1), function.group(1)
            expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
            functions[(name, pin_name)] = compile(expression.strip(), name, "eval")
    return functions


class Netlist:
    def __init__(self, path, library):
        self.instances = {}
        self.ports = {}
        self.library = library
        text = open(path).read()
        module = re.search(r"^module\s+\S+\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
        if module is None:
            raise SystemExit(f"eco_patch: no module in {path}")
        body = module.group(2)
        for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+);", body, re.M):
            direction, _, high, low, name = match.groups()
            if high is None:
                self.ports[name] = direction
            else:
                for bit in range(int(low), int(high) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
        assigns = re.findall(r"^\s*assign\s", body, re.M)
        if assigns:
            raise SystemExit(f"eco_patch: {path} has {len(assigns)} assign statements, which this reader does not take")
        for match in INSTANCE.finditer(body):
            master, name, pins = match.groups()
            if master in ("input", "output", "wire", "module"):
                continue
            if master not in library.masters:
                raise SystemExit(f"eco_patch: {name} is a {master}, which no LEF defines")
            connections = {}
            for pin, net in CONNECTION.findall(pins):
                if net:
                    connections[pin] = self.net_name(net)
            self.instances[self.net_name(name)] = (master, connections)
        self.drivers = {}
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for name, (master, connections) in self.instances.items():
            pins = library.masters[master].pins
            for pin, net in connections.items():
                if pins[pin][0] == "OUTPUT":
                    if net in self.drivers:
                        raise SystemExit(f"eco_patch: {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.registers = {}
        for name, (master, _) in self.instances.items():
            if SEQUENTIAL.search(master) and not SPARE.match(name):
                self.registers[register_name(name)] = name

    @staticmethod
    def net_name(text):
        text = text.strip()
        return text[1:] if text.startswith("\\") else text

    def inputs(self, name):
        master, connections = self.instances[name]
        pins = self.library.masters[master].pins
        return [(pin, connections.get(pin)) for pin in sorted(pins)
                if pins[pin][0] == "INPUT" and pins[pin][1] not in ("POWER", "GROUND")]

    def simulate(self, functions):
        """Value of every net on the random patterns of its leaves"""
        values = {}

        def leaf(net):
            driver = self.drivers.get(net)
            if driver is None:
                return 0
            name, pin = driver
            if name == "port":
                return leaf_value("port", pin)
            master = self.instances[name][0]
            if SEQUENTIAL.search(master):
                return leaf_value("register", register_name(name), pin)
            if TIE.match(master):
                return MASK if master.startswith("sg13g2_tiehi") else 0
            return None

        for start in list(self.drivers) + list(self.loads):
            if start in values:
                continue
            stack = [start]
            while stack:
                net = stack[-1]
                if net in values:
                    stack.pop()
                    continue
                value = leaf(net)
                if value is not None:
                    values[net] = value
                    stack.pop()
                    continue
                name, pin = self.drivers[net]
                inputs = self.inputs(name)
                pending = [input_net for _, input_net in inputs if input_net is not None and input_net not in values]
                if pending:
                    stack.extend(pending)
                    continue
                master = self.instances[name][0]
                function = functions.get((master, pin))
                if function is None:
                    raise SystemExit(f"eco_patch: no function for {master}/{pin}")
                scope = {input_pin: values.get(input_net, 0) for input_pin, input_net in inputs}
                values[net] = eval(function, {}, scope) & MASK
                stack.pop()
        return values

    def support(self, net):
        """Register outputs and ports that a net reads through gates"""
        if not hasattr(self, "supports"):
            self.supports = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                self.supports[current] = frozenset()
                stack.pop()
                continue
            name, pin = driver
            if name == "port":
                self.supports[current] = frozenset([("port", pin)])
                stack.pop()
                continue
            master = self.instances[name][0]
            if SEQUENTIAL.search(master):
                self.supports[current] = frozenset([("register", register_name(name), pin)])
                stack.pop()
                continue
            if TIE.match(master):
                self.supports[current] = frozenset()
                stack.pop()
                continue
            inputs = [input_net for _, input_net in self.inputs(name) if input_net is not None]
            pending = [input_net for input_net in inputs if input_net not in self.supports]
            if pending:
                stack.extend(pending)
                continue
            self.supports[current] = frozenset().union(*(self.supports[input_net] for input_net in inputs))
            stack.pop()
        return self.supports[net]


def tcl_word(text):
    return "{" + text + "}"


def popcount(value):
    return bin(value).count("1")


def matchable(value):
    """A value that random patterns can tell from others"""
    ones = popcount(value)
    return RARE <= ones <= WIDTH - RARE


class Rectifier:
    """Cut points of the base netlist whose loads can take one new signal

    A change of the RTL often alters one signal that many registers read,
    such as a ready that now has one more term. Copying the cone of every
    register that reads it rebuilds all of their input logic. Instead, find
    a net of the base netlist whose loads, moved to a single new signal,
    give every register that the net reaches its new inputs. The required
    value of the net follows from simulating its fanout with the net forced
    to 0 and to 1; any net of either netlist that meets it on every pattern
    that cares can take its place."""

    MAX_CONE = 4000
    MAX_COST = 40
    MAX_TRIES = 300

    def __init__(self, base, new, base_values, new_values, functions, library):
        self.base = base
        self.new = new
        self.base_values = base_values
        self.new_values = new_values
        self.functions = functions
        self.library = library

    def outputs(self, netlist, name):
        master, connections = netlist.instances[name]
        pins = self.library.masters[master].pins
        return [net for pin, net in connections.items() if pins[pin][0] == "OUTPUT"]

    def combinational(self, netlist, name):
        master = netlist.instances[name][0]
        return not SEQUENTIAL.search(master) and not TIE.match(master)

    def fanin(self, net):
        """Nets of the base netlist in the combinational fanin of a net, the net included"""
        seen = {net}
        stack = [net]
        while stack:
            driver = self.base.drivers.get(stack.pop())
            if driver is None or driver[0] == "port" or not self.combinational(self.base, driver[0]):
                continue
            for _, input_net in self.base.inputs(driver[0]):
                if input_net is not None and input_net not in seen:
                    seen.add(input_net)
                    stack.append(input_net)
        return seen

    def fanout(self, net):
        """Nets and register input pins in the combinational fanout of a net"""
        nets = {net}
        endpoints = []
        queue = [net]
        while queue:
            current = queue.pop()
            for name, pin in self.base.loads.get(current, []):
                if name == "port":
                    return None, None
                if self.combinational(self.base, name):
                    for output in self.outputs(self.base, name):
                        if output not in nets:
                            nets.add(output)
                            queue.append(output)
                            if len(nets) > self.MAX_CONE:
                                return None, None
                else:
                    endpoints.append((name, pin, current))
        return nets, endpoints

    def evaluate(self, cut, forced, nets, wanted):
        """Values of the wanted nets with the cut net forced"""
        values = {cut: forced}
        for target in wanted:
            stack = [target]
            while stack:
                net = stack[-1]
                if net in values:
                    stack.pop()
                    continue
                if net not in nets:
                    values[net] = self.base_values.get(net, 0)
                    stack.pop()
                    continue
                name, pin = self.base.drivers[net]
                inputs = self.base.inputs(name)
                pending = [input_net for _, input_net in inputs if input_net is not None and input_net not in values]
                if pending:
                    stack.extend(pending)
                    continue
                scope = {input_pin: values.get(input_net, 0) for input_pin, input_net in inputs}
                values[net] = eval(self.functions[(self.base.instances[name][0], pin)], {}, scope) & MASK
                stack.pop()
        return values

    def new_pin_value(self, name, pin):
        new_name = self.new.registers.get(register_name(name))
        if new_name is None:
            return None
        net = dict(self.new.inputs(new_name)).get(pin, -1)
        if net == -1:
            return None
        return self.new_values.get(net, 0)

    def cost(self, net, by_value, forbidden):
        """New gates that the new net needs, or None where it would read the cut's fanout"""
        count = 0
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            value = self.new_values[current]
            for candidate in (value, MASK ^ value):
                if candidate in by_value:
                    name, pin = by_value[candidate]
                    source = pin if name == "port" else self.base.instances[name][1].get(pin)
                    if source in forbidden:
                        return None
                    break
            else:
                driver = self.new.drivers.get(current)
                if driver is None or driver[0] == "port" or not self.combinational(self.new, driver[0]):
                    return None
                count += 1
                if count > self.MAX_COST:
                    return None
                stack.extend(input_net for _, input_net in self.new.inputs(driver[0]) if input_net is not None)
        return count

    def combine(self, cut, current, must_one, must_zero, nets, by_value):
        """A net that, ANDed or ORed with the cut's old value, gives the required value"""
        choices = []
        if (current & must_one) == must_one:
            choices.append(("and", must_one, must_zero & current))
        if not (current & must_zero):
            choices.append(("or", must_one & ~current & MASK, must_zero))
        for operation, ones, zeros in choices:
            if popcount(ones) < RARE or popcount(zeros) < RARE:
                continue
            for net, value in self.base_values.items():
                if net in nets or net not in self.base.drivers or self.base.drivers[net][0] == "port" \
                        or not matchable(value):
                    continue
                if (value & ones) == ones and not (value & zeros):
                    return (f"{operation} base", net, 1)
                inverse = MASK ^ value
                if (inverse & ones) == ones and not (inverse & zeros):
                    return (f"{operation} base inverted", net, 2)
            best = None
            matches = 0
            for net, value in self.new_values.items():
                if (value & ones) == ones and not (value & zeros) and net in self.new.drivers:
                    cost = self.cost(net, by_value, nets)
                    if cost is not None and (best is None or cost < best[2]):
                        best = (f"{operation} new", net, cost + 1)
                    matches += 1
                    if matches >= 200:
                        break
            if best is not None:
                return best
        return None

    def find(self, targets, by_value):
        """The best cut for the target pins, as (cut net, source, explained pins, values), or None"""
        coverage = {}
        for name, pin, net in targets:
            for fanin_net in self.fanin(net):
                coverage[fanin_net] = coverage.get(fanin_net, 0) + 1
        candidates = sorted((net for net, count in coverage.items() if count > 1),
                            key=lambda net: (-coverage[net], net))
        for cut in candidates[:self.MAX_TRIES]:
            driver = self.base.drivers.get(cut)
            if driver is None or driver[0] == "port" or TIE.match(self.base.instances[driver[0]][0]):
                continue
            nets, endpoints = self.fanout(cut)
            if nets is None:
                continue
            wanted = [net for _, _, net in endpoints]
            forced = [self.evaluate(cut, value, nets, wanted) for value in (0, MASK)]
            care = [MASK, MASK]
            checked = []
            for name, pin, net in endpoints:
                expected = self.new_pin_value(name, pin)
                if expected is None:
                    continue
                checked.append((name, pin))
                for index in (0, 1):
                    care[index] &= MASK ^ (forced[index][net] ^ expected)
            if (care[0] | care[1]) != MASK:
                continue
            must_one = MASK & ~care[0]
            must_zero = MASK & ~care[1]
            if popcount(must_one) < RARE or popcount(must_zero) < RARE:
                continue
            current = self.base_values[cut]
            if (current & must_one) == must_one and not (current & must_zero):
                continue
            source = self.combine(cut, current, must_one, must_zero, nets, by_value)
            if source is not None:
                kind, net, _ = source
                other = self.base_values[net] if kind.endswith("base") else self.new_values[net]
                other = MASK ^ other if kind.endswith("inverted") else other
                value = (current & other) if kind.startswith("and") else (current | other)
                values = self.evaluate(cut, value, nets, list(nets))
                return cut, source, checked, {net: values[net] for net in nets if net != cut}
            for net, value in self.base_values.items():
                if net not in nets and (value & must_one) == must_one and not (value & must_zero) \
                        and net in self.base.drivers and self.base.drivers[net][0] != "port":
                    source = ("base", net, 0)
                    break
            if source is None:
                best = None
                matches = 0
                for net, value in self.new_values.items():
                    if (value & must_one) == must_one and not (value & must_zero) and net in self.new.drivers:
                        cost = self.cost(net, by_value, nets - {cut})
                        if cost is not None and (best is None or cost < best[2]):
                            best = ("new", net, cost)
                        matches += 1
                        if matches >= 200:
                            break
                source = best
            if source is None:
                continue
            value = self.base_values[source[1]] if source[0] == "base" else self.new_values[source[1]]
            values = self.evaluate(cut, value, nets, list(nets))
            return cut, source, checked, {net: values[net] for net in nets if net != cut}
        return None


def main():
    parser = argparse.ArgumentParser(description="Patch that brings a routed netlist to a new synthesized netlist")
    parser.add_argument("base", help="netlist written from the routed database")
    parser.add_argument("new", help="netlist of the changed RTL")
    parser.add_argument("patch", help="Tcl patch to write")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro or hardened block")
    parser.add_argument("--prefix", default="eco_", help="prefix of new gate and net names")
    parser.add_argument("--rebuild", action="append", default=[],
                        help="registers (a name pattern) whose data inputs take new gates, for a change that "
                             "the random patterns can't tell apart")
    parser.add_argument("--cut-points", action="store_true",
                        help="move the loads of base nets to new signals where that serves several registers")
    parser.add_argument("--match-support", action="store_true",
                        help="take a kept net for a new one only where both read the same registers and ports, "
                             "so that a term that the random patterns never set is not lost")
    arguments = parser.parse_args()

    library = layout_db.Library([layout_db.TECH_LEF, layout_db.CELL_LEF] + arguments.lef)
    functions = read_functions(LIBERTY)
    print(f"eco_patch: reading {arguments.base}")
    base = Netlist(arguments.base, library)
    print(f"eco_patch: reading {arguments.new}")
    new = Netlist(arguments.new, library)
    print(f"eco_patch: {len(base.instances)} and {len(new.instances)} instances")
    print(f"eco_patch: simulating both netlists on {WIDTH} random patterns")
    base_values = base.simulate(functions)
    new_values = new.simulate(functions)

    # Nets of the base netlist by value, where the database still holds the driver
    def matchable(value):
        ones = bin(value).count("1")
        return RARE <= ones <= WIDTH - RARE

    # Ports first, then gates ahead of repeaters, so that a reference names
    # the root of a buffer tree, whose whole tree the stage then searches
    def preference(item):
        net, (name, pin) = item
        if name == "port":
            return (0, net)
        master = base.instances[name][0]
        return (2 if REPEATER.match(master) else 1, net)

    by_value = {}
    by_value_all = defaultdict(list)
    for net, (name, pin) in sorted(base.drivers.items(), key=preference):
        if name != "port" and TIE.match(base.instances[name][0]):
            continue
        value = base_values[net]
        if not matchable(value):
            continue
        by_value.setdefault(value, (name, pin))
        by_value_all[value].append((name, pin, net))

    # Registers, clock gates and macros whose inputs compute something new
    changed = []
    fresh = set()
    for key, name in sorted(new.registers.items()):
        base_name = base.registers.get(key)
        if base_name is None:
            changed.append((key, name, None, [pin for pin, _ in new.inputs(name)]))
            continue
        base_master, new_master = base.instances[base_name][0], new.instances[name][0]
        if register_kind(base_master) != register_kind(new_master):
            raise SystemExit(f"eco_patch: register {key} changes from {base_master} to {new_master}")
        base_inputs = dict(base.inputs(base_name))
        differing = [pin for pin, net in new.inputs(name)
                     if new_values.get(net, 0) != base_values.get(base_inputs.get(pin), 0)]
        if any(fnmatch.fnmatchcase(key, pattern) for pattern in arguments.rebuild):
            differing = sorted(set(differing) | {pin for pin, _ in new.inputs(name)
                                                 if pin not in ("CLK", "RESET_B", "SET_B")
                                                 and library.masters[new_master].pins[pin][1] != "CLOCK"})
            fresh.add(key)
        if differing:
            changed.append((key, name, base_name, differing))
    # Cut points whose loads take one new signal, found until none is left
    base_values_start = dict(base_values)
    rectifier = Rectifier(base, new, base_values, new_values, functions, library)
    cuts = []
    while arguments.cut_points:
        targets = [(base_name, pin, dict(base.inputs(base_name))[pin])
                   for key, _, base_name, differing in changed if base_name and key not in fresh for pin in differing
                   if pin in dict(base.inputs(base_name)) and not library.masters[base.instances[base_name][0]].pins[pin][1] == "CLOCK"
                   and pin != "CLK"]
        if len(targets) < 2:
            break
        found = rectifier.find(targets, by_value)
        if found is None:
            break
        cut, source, explained, cone_values = found
        cuts.append((cut, source))
        print(f"eco_patch: cut {cut} takes {source[0]} net {source[1]} ({source[2]} new gates), "
              f"{len(explained)} register inputs follow")
        for net, value in cone_values.items():
            old = base_values.get(net)
            if old is not None and by_value.get(old) == base.drivers.get(net):
                del by_value[old]
            base_values[net] = value
        explained = {(name, pin) for name, pin in explained if register_name(name) not in fresh}
        remaining = []
        for key, name, base_name, differing in changed:
            left = [pin for pin in differing if (base_name, pin) not in explained] if base_name else differing
            if left:
                remaining.append((key, name, base_name, left))
        changed = remaining
    removed = sorted(base.registers[key] for key in set(base.registers) - set(new.registers))
    added = set(key for key, _, base_name, _ in changed if base_name is None)
    print(f"eco_patch: {len(changed) - len(added)} registers with new inputs, {len(added)} added, {len(removed)} removed")

    lines = ["# Functional ECO patch, written by flow/eco_patch.py from the two netlists below",
             f"# base {os.path.basename(arguments.base)}", f"# new {os.path.basename(arguments.new)}"]
    built = {}
    inverted = {}
    # A new signal that reads a cut's old value takes the cut net itself,
    # never a buffer of its tree, whose loads move to the new signal
    pinned = {}
    anchors = {}
    for cut, _ in cuts:
        pinned[base_values_start[cut]] = "{output %s %s}" % (tcl_word(base.drivers[cut][0]), base.drivers[cut][1])
        anchors[pinned[base_values_start[cut]]] = base.drivers[cut][0]

    def anchor(cell, output, inputs):
        """A gate that reads a cut's old value, or a gate so anchored, goes beside the cut's driver"""
        for target in inputs:
            if target in anchors:
                anchors[output] = anchors[target]
                lines.append(f"eco_anchor {cell} {tcl_word(anchors[target])}")
                return
    counter = [0]

    def add_gate(master, origin):
        counter[0] += 1
        cell = f"{arguments.prefix}cell_{counter[0]}"
        net_name = f"{arguments.prefix}net_{counter[0]}"
        lines.append(f"eco_add_cell {cell} {master} ;# {origin}")
        lines.append(f"eco_add_net {net_name}")
        return cell, net_name

    def reference(name, pin, clock):
        if name == "port":
            return "{port %s}" % tcl_word(pin)
        return "{%s %s %s}" % ("clock" if clock else "driver", tcl_word(name), pin)

    def kept(value, net):
        """Kept net of the given value that may stand for a new net, or None"""
        if not arguments.match_support:
            return by_value[value]
        wanted = new.support(net)
        for name, pin, base_net in by_value_all[value]:
            if base.support(base_net) == wanted:
                return (name, pin)
        return None

    def resolve(net, clock=False, rebuild=False):
        """Tcl reference to a net of the database, or one built, that carries the new net's value"""
        if net is None:
            return "{open}"
        driver = new.drivers.get(net)
        # A rebuilt input takes a new gate, unless a register drives it
        if rebuild and driver is not None and driver[0] != "port" and not SEQUENTIAL.search(new.instances[driver[0]][0]) \
                and not TIE.match(new.instances[driver[0]][0]):
            if net not in built:
                name, pin = driver
                inputs = [(input_pin, resolve(input_net)) for input_pin, input_net in new.inputs(name)]
                cell, net_name = add_gate(new.instances[name][0], name)
                built[net] = "{new %s}" % net_name
                lines.append(f"eco_connect {cell} {pin} {{new {net_name}}}")
                for input_pin, target in inputs:
                    lines.append(f"eco_connect {cell} {input_pin} {target}")
            return built[net]
        if driver is not None and driver[0] != "port":
            master = new.instances[driver[0]][0]
            if SEQUENTIAL.search(master) and register_name(driver[0]) in added:
                return "{output %s %s}" % (tcl_word(driver[0]), driver[1])
            if TIE.match(master):
                if net not in built:
                    cell, net_name = add_gate(master, "tie")
                    lines.append(f"eco_connect {cell} {driver[1]} {{new {net_name}}}")
                    built[net] = "{new %s}" % net_name
                return built[net]
        value = new_values[net]
        if value in pinned and not clock:
            return pinned[value]
        if (MASK ^ value) in pinned and not clock:
            if value not in inverted:
                cell, net_name = add_gate("sg13g2_inv_1", "complement of a cut's old value")
                lines.append(f"eco_connect {cell} Y {{new {net_name}}}")
                lines.append(f"eco_connect {cell} A {pinned[MASK ^ value]}")
                inverted[value] = "{new %s}" % net_name
                anchor(cell, inverted[value], [pinned[MASK ^ value]])
            return inverted[value]
        if value in by_value:
            match = kept(value, net)
            if match is not None:
                return reference(*match, clock)
        if driver is not None and driver[0] == "port":
            return reference("port", driver[1], clock)
        complement = MASK ^ value
        if complement in by_value and not clock:
            match = kept(complement, net)
            if match is not None:
                if (complement, match) not in inverted:
                    cell, net_name = add_gate("sg13g2_inv_1", "complement of a kept net")
                    lines.append(f"eco_connect {cell} Y {{new {net_name}}}")
                    lines.append(f"eco_connect {cell} A {reference(*match, False)}")
                    inverted[(complement, match)] = "{new %s}" % net_name
                return inverted[(complement, match)]
        if net in built:
            return built[net]
        if driver is None:
            raise SystemExit(f"eco_patch: new net {net} has no driver")
        name, pin = driver
        master = new.instances[name][0]
        if SEQUENTIAL.search(master):
            raise SystemExit(f"eco_patch: {net} from {name} matches no net of the base netlist")
        inputs = [(input_pin, resolve(input_net)) for input_pin, input_net in new.inputs(name)]
        cell, net_name = add_gate(master, name)
        built[net] = "{new %s}" % net_name
        lines.append(f"eco_connect {cell} {pin} {{new {net_name}}}")
        for input_pin, target in inputs:
            lines.append(f"eco_connect {cell} {input_pin} {target}")
        anchor(cell, built[net], [target for _, target in inputs])
        return built[net]

    for key, name, base_name, _ in changed:
        if base_name is None:
            lines.append(f"eco_add_register {tcl_word(name)} {new.instances[name][0]}")
    for cut, (kind, source, _) in cuts:
        lines.append(f"# cut {cut}: {kind} {source}")
        if kind == "base":
            target = reference(*base.drivers[source], False)
        elif kind == "new":
            target = resolve(source)
        else:
            # The old value and one other signal meet in a gate beside the cut's driver
            operation = kind.split()[0]
            if kind.endswith("new"):
                other = resolve(source)
            else:
                other = reference(*base.drivers[source], False)
                if kind.endswith("inverted"):
                    cell, net_name = add_gate("sg13g2_inv_1", "complement of a kept net")
                    lines.append(f"eco_connect {cell} Y {{new {net_name}}}")
                    lines.append(f"eco_connect {cell} A {other}")
                    other = "{new %s}" % net_name
            cell, net_name = add_gate(f"sg13g2_{operation}2_1", f"new value of {cut}")
            lines.append(f"eco_connect {cell} X {{new {net_name}}}")
            lines.append(f"eco_connect {cell} A {pinned[base_values_start[cut]]}")
            lines.append(f"eco_connect {cell} B {other}")
            lines.append(f"eco_anchor {cell} {tcl_word(base.drivers[cut][0])}")
            target = "{new %s}" % net_name
        for load, load_pin in sorted(base.loads[cut]):
            lines.append(f"eco_connect {tcl_word(load)} {load_pin} {target}")
    for key, name, base_name, differing in changed:
        master = new.instances[name][0]
        target = base_name if base_name else name
        lines.append(f"# {'added' if base_name is None else 'changed'} {key}: {' '.join(differing)}")
        for pin, net in new.inputs(name):
            if pin not in differing:
                continue
            clock = library.masters[master].pins[pin][1] == "CLOCK" or pin == "CLK"
            lines.append(f"eco_connect {tcl_word(target)} {pin} {resolve(net, clock, key in fresh and not clock)}")
    for name in removed:
        lines.append(f"eco_remove_register {tcl_word(name)}")
    for key, name, base_name, _ in changed:
        if base_name is not None:
            continue
        for pin, net in new.instances[name][1].items():
            if library.masters[new.instances[name][0]].pins[pin][0] != "OUTPUT":
                continue
            for load, load_pin in new.loads.get(net, []):
                if load == "port":
                    raise SystemExit(f"eco_patch: port {load_pin} reads the new register {name}")
    lines.append(f"# {counter[0]} gates added")
    with open(arguments.patch, "w") as patch:
        patch.write("\n".join(lines) + "\n")
    with open(os.path.splitext(arguments.patch)[0] + "_registers.txt", "w") as listing:
        for key, name, base_name, differing in changed:
            listing.write(f"{base_name or name}\n")
    print(f"eco_patch: {counter[0]} gates to add, patch in {arguments.patch}")
    for key, name, base_name, differing in changed:
        print(f"  {'changed' if base_name else 'added'} {key}: {' '.join(differing)}")


if __name__ == "__main__":
    main()
