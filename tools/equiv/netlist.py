#!/usr/bin/env python3
# Netlist edits for equivalence jobs
import argparse
import re
import sys

MODULE = re.compile(r"^module\s+([\w$]+)\s*\(.*?^endmodule\b[^\n]*\n?", re.M | re.S)
INSTANCE = re.compile(r"^(\s*)(sg13g2_\w+)(\s+\S+\s*\()(.*?)\);", re.M | re.S)

# Gates of another function, with the new name of the output pin
SWAPS = {
    "sg13g2_buf_1": ("sg13g2_inv_1", "Y"),
    "sg13g2_buf_2": ("sg13g2_inv_2", "Y"),
    "sg13g2_nand2_1": ("sg13g2_nor2_1", "Y"),
    "sg13g2_nor2_1": ("sg13g2_nand2_1", "Y"),
    "sg13g2_and2_1": ("sg13g2_or2_1", "X"),
    "sg13g2_or2_1": ("sg13g2_and2_1", "X"),
}


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def modules(text):
    return {match.group(1): match.group(0) for match in MODULE.finditer(text)}


def split(arguments):
    found = modules(read(arguments.netlist))
    wanted = set(arguments.modules)

    # Refuse a module that no proof covers
    extra = sorted(set(found) - wanted)
    missing = sorted(wanted - set(found))
    if extra or missing:
        sys.exit(f"netlist: {arguments.netlist} has modules {' '.join(extra) or '-'} beyond the proofs "
                 f"and lacks {' '.join(missing) or '-'}")

    for name in arguments.modules:
        write(f"{arguments.folder}/{name}.v", found[name])
        print(f"netlist: module {name} to {arguments.folder}/{name}.v")


def boxes(arguments):
    defined = set(modules(read(arguments.netlist)))
    stubs = read(arguments.boxes)

    # Keep the stubs of modules that the netlist does not define
    kept = []
    for match in re.finditer(r"(?:\(\*[^*]*\*\)\s*)?^module\s+([\w$]+).*?^endmodule\b[^\n]*\n?", stubs, re.M | re.S):
        if match.group(1) not in defined:
            kept.append(match.group(0))
    write(arguments.output, "".join(kept))
    print(f"netlist: {len(kept)} boxes to {arguments.output}")


def drop_ports(arguments):
    text = read(arguments.netlist)
    header = re.search(r"\bmodule\s+" + re.escape(arguments.top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"netlist: no module {arguments.top}")

    # Take the ports out of the module header
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in arguments.ports if port not in names]
    if missing:
        sys.exit(f"netlist: {arguments.top} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in arguments.ports]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

    # Declare each one as a wire of the same width
    end = text.index("endmodule", header.start())
    body = text[header.start():end]
    for port in arguments.ports:
        pattern = r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;"
        body, count = re.subn(pattern, r"wire\1" + port + ";", body, count=1)
        if count != 1:
            sys.exit(f"netlist: no output declaration of {port}")
    write(arguments.output, text[:header.start()] + body + text[end:])
    print(f"netlist: {arguments.top} without {' '.join(arguments.ports)} in {arguments.output}")


def swap_gate(arguments):
    text = read(arguments.netlist)
    header = re.search(r"\bmodule\s+" + re.escape(arguments.top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"netlist: no module {arguments.top}")
    end = text.index("endmodule", header.start())

    # Map each net to the cell that drives it
    outputs = []
    for match in re.finditer(r"\boutput\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?([\w$]+)\s*;", text[header.start():end]):
        if match.group(1) not in arguments.avoid:
            outputs.append(match.group(1))
    drivers = {}
    cells = []
    for match in INSTANCE.finditer(text, header.start(), end):
        pins = {pin.group(1): (pin.group(2), pin.start(), pin.end())
                for pin in re.finditer(r"\.(\w+)\(\s*\\?([\w$.]+(?:\s*\[\d+\])?)", match.group(4))}
        cells.append((match, pins))
        for name in ("X", "Y", "Q"):
            if name in pins:
                drivers[re.sub(r"\s+", "", pins[name][0])] = len(cells) - 1

    # Take the first gate of the table at an output, else before a register at
    # one, else before any register
    def net_of_port(net):
        return re.sub(r"\[\d+\]$", "", net)
    chosen = None
    for net, index in drivers.items():
        if net_of_port(net) in outputs and cells[index][0].group(2) in SWAPS:
            chosen = index
            break
    if chosen is None:
        for net, index in drivers.items():
            match, pins = cells[index]
            if net_of_port(net) in outputs and "D" in pins:
                before = drivers.get(re.sub(r"\s+", "", pins["D"][0]))
                if before is not None and cells[before][0].group(2) in SWAPS:
                    chosen = before
                    break
    if chosen is None:
        for index, (match, pins) in enumerate(cells):
            if "D" in pins and "Q" in pins:
                before = drivers.get(re.sub(r"\s+", "", pins["D"][0]))
                if before is not None and cells[before][0].group(2) in SWAPS:
                    chosen = before
                    break
    if chosen is None:
        sys.exit(f"netlist: no gate of the table drives an output of {arguments.top} or a register")

    match, pins = cells[chosen]
    swapped, output = SWAPS[match.group(2)]
    name = "X" if "X" in pins else "Y"
    net, first, _ = pins[name]
    body = match.group(4)[:first] + "." + output + match.group(4)[first + 2:]
    text = text[:match.start(2)] + swapped + match.group(3) + body + text[match.end(4):]
    write(arguments.output, text)
    print(f"netlist: {match.group(2)} driving {net} made {swapped} in {arguments.output}")


def main():
    parser = argparse.ArgumentParser(prog="netlist.py")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("split", help="write each module to a file of its own")
    command.add_argument("netlist")
    command.add_argument("folder")
    command.add_argument("modules", nargs="+")
    command.set_defaults(run=split)

    command = commands.add_parser("boxes", help="keep the boxes that a netlist does not define")
    command.add_argument("boxes")
    command.add_argument("netlist")
    command.add_argument("output")
    command.set_defaults(run=boxes)

    command = commands.add_parser("drop-ports", help="turn outputs of the top into wires")
    command.add_argument("netlist")
    command.add_argument("output")
    command.add_argument("top")
    command.add_argument("ports", nargs="+")
    command.set_defaults(run=drop_ports)

    command = commands.add_parser("swap-gate", help="change the function of one gate at an output")
    command.add_argument("netlist")
    command.add_argument("output")
    command.add_argument("top")
    command.add_argument("--avoid", nargs="*", default=[], help="outputs to leave alone")
    command.set_defaults(run=swap_gate)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
