#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists"""

import argparse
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
            if SEQUENTIAL.search(master):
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


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="Patch that brings a routed netlist to a new synthesized netlist")
    parser.add_argument("base", help="netlist written from the routed database")
    parser.add_argument("new", help="netlist of the changed RTL")
    parser.add_argument("patch", help="Tcl patch to write")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro or hardened block")
    parser.add_argument("--prefix", default="eco_", help="prefix of new gate and net names")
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
    for net, (name, pin) in sorted(base.drivers.items(), key=preference):
        if name != "port" and TIE.match(base.instances[name][0]):
            continue
        value = base_values[net]
        if not matchable(value):
            continue
        by_value.setdefault(value, (name, pin))

    # Registers, clock gates and macros whose inputs compute something new
    changed = []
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
        if differing:
            changed.append((key, name, base_name, differing))
    removed = sorted(base.registers[key] for key in set(base.registers) - set(new.registers))
    added = set(key for key, _, base_name, _ in changed if base_name is None)
    print(f"eco_patch: {len(changed) - len(added)} registers with new inputs, {len(added)} added, {len(removed)} removed")

    lines = ["# Functional ECO patch, written by flow/eco_patch.py from the two netlists below",
             f"# base {os.path.basename(arguments.base)}", f"# new {os.path.basename(arguments.new)}"]
    built = {}
    inverted = {}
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

    def resolve(net, clock=False):
        """Tcl reference to a net of the database, or one built, that carries the new net's value"""
        if net is None:
            return "{open}"
        driver = new.drivers.get(net)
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
        if value in by_value:
            return reference(*by_value[value], clock)
        if driver is not None and driver[0] == "port":
            return reference("port", driver[1], clock)
        complement = MASK ^ value
        if complement in by_value and not clock:
            if complement not in inverted:
                cell, net_name = add_gate("sg13g2_inv_1", "complement of a kept net")
                lines.append(f"eco_connect {cell} Y {{new {net_name}}}")
                lines.append(f"eco_connect {cell} A {reference(*by_value[complement], False)}")
                inverted[complement] = "{new %s}" % net_name
            return inverted[complement]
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
        return built[net]

    for key, name, base_name, _ in changed:
        if base_name is None:
            lines.append(f"eco_add_register {tcl_word(name)} {new.instances[name][0]}")
    for key, name, base_name, differing in changed:
        master = new.instances[name][0]
        target = base_name if base_name else name
        lines.append(f"# {'added' if base_name is None else 'changed'} {key}: {' '.join(differing)}")
        for pin, net in new.inputs(name):
            if pin not in differing:
                continue
            clock = library.masters[master].pins[pin][1] == "CLOCK" or pin == "CLK"
            lines.append(f"eco_connect {tcl_word(target)} {pin} {resolve(net, clock)}")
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
