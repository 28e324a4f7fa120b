#!/usr/bin/env python3
"""Random-pattern comparison of an ECO netlist with the new synthesized netlist"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "common"))
import eco_patch  # noqa: E402
import layout_db  # noqa: E402

# Scan pins that the synthesized netlist does not have
SCAN_PINS = {"SCD", "SCE"}


def main():
    parser = argparse.ArgumentParser(description="Compare every register's inputs of two netlists on random patterns")
    parser.add_argument("new", help="netlist of the changed RTL")
    parser.add_argument("final", help="netlist written from the ECO's database")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro or hardened block")
    arguments = parser.parse_args()

    library = layout_db.Library([layout_db.TECH_LEF, layout_db.CELL_LEF] + arguments.lef)
    functions = eco_patch.read_functions(eco_patch.LIBERTY)
    print(f"eco_verify: reading {arguments.new} and {arguments.final}")
    new = eco_patch.Netlist(arguments.new, library)
    final = eco_patch.Netlist(arguments.final, library)
    new_values = new.simulate(functions)
    final_values = final.simulate(functions)

    failures = 0
    compared = 0
    for key, name in sorted(new.registers.items()):
        final_name = final.registers.get(key)
        if final_name is None:
            print(f"  missing {key}")
            failures += 1
            continue
        final_inputs = dict(final.inputs(final_name))
        for pin, net in new.inputs(name):
            if pin in SCAN_PINS:
                continue
            compared += 1
            if pin not in final_inputs:
                print(f"  {key}/{pin} is missing")
                failures += 1
            elif new_values.get(net, 0) != final_values.get(final_inputs[pin], 0):
                differing = bin(new_values.get(net, 0) ^ final_values.get(final_inputs[pin], 0)).count("1")
                print(f"  {key}/{pin} differs on {differing} of {eco_patch.WIDTH} patterns")
                failures += 1
    print(f"eco_verify: {compared} register inputs of {len(new.registers)} registers compared, {failures} differ")
    if compared == 0 or failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
