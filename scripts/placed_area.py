#!/usr/bin/env python3
"""Standard-cell area of a placed or routed DEF"""

import argparse
import re
import sys

SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
FILLER = re.compile(r"^sg13g2_(fill|decap)_")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    macro = fields[1]
                    continue
                match = SIZE.match(line)
                if match and macro:
                    sizes[macro] = float(match.group(1)) * float(match.group(2))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="standard-cell LEF, then every macro's LEF")
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    cells = area = macros = macro_area = 0
    registers = gates = 0
    in_components = False
    with open(arguments.def_file) as design:
        for number, line in enumerate(design, 1):
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components or not line.lstrip().startswith("- "):
                continue
            match = COMPONENT.match(line)
            if not match:
                sys.exit(f"placed_area: {arguments.def_file}:{number}: cannot read the component")
            master = match.group(2)
            if master not in sizes:
                sys.exit(f"placed_area: {arguments.def_file}:{number}: no size for {master}")
            if FILLER.match(master):
                continue
            if master.startswith("sg13g2_"):
                cells += 1
                area += sizes[master]
                registers += master.startswith("sg13g2_sdf") or master.startswith("sg13g2_df")
                gates += "lgcp" in master
            else:
                macros += 1
                macro_area += sizes[master]
    if not in_components:
        sys.exit(f"placed_area: {arguments.def_file}: no COMPONENTS section")
    print(f"standard cells {cells}, {area / 1e6:.4f} mm2, flops {registers}, clock gates {gates}; macros {macros}, {macro_area / 1e6:.4f} mm2")


if __name__ == "__main__":
    main()
