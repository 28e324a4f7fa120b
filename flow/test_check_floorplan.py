#!/usr/bin/env python3
"""Scan pins and chains of the floorplan check on small top-level designs"""

import os
import sys
import tempfile

FLOW = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, FLOW)
import check_floorplan  # noqa: E402

DIE = (200000, 100000)
CLOCK_EDGES = {"core_clk": "north", "host_clk": "west", "apb_clk": "west"}


def pin_at(name, edge, offset, direction):
    x, y = {"west": (0, 10000 + offset), "east": (DIE[0], 10000 + offset),
            "north": (10000 + offset, DIE[1]), "south": (10000 + offset, 0)}[edge]
    return (f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
            f"      + PORT\n        + LAYER Metal3 ( -100 -100 ) ( 100 100 )\n        + PLACED ( {x} {y} ) N ;\n")


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def excluded_name(pattern, index=0):
    """A register name that an exclude pattern names"""
    return pattern.replace("*", f"{index}][1]$_DFF_PP0_")


def write_design(path, chains, edges=None, names=None, extra=None, clocks=None, plain=()):
    """One flop a chain, clocked from its chain's clock port, scan_en through
    two buffers, and the plain core_clk flops named in plain. edges, names,
    extra and clocks change the pin edge, last flop's name, added flops and
    clock of single chains."""
    edges = edges or {}
    names = names or {}
    extra = extra or {}
    clocks = clocks or {}
    components = []
    pins = []
    nets = []
    enables = []
    clock_loads = {clock: [] for clock in CLOCK_EDGES}
    for index, (clock, scan_in, scan_out) in enumerate(chains):
        side = "east" if clock == "core_clk" else "west"
        pins.append(pin_at(scan_in, edges.get(scan_in, side), 4000 * index, "INPUT"))
        pins.append(pin_at(scan_out, edges.get(scan_out, side), 4000 * index + 2000, "OUTPUT"))
        flops = [f"chain_{index}_flop_{number}" for number in range(1 + extra.get(scan_in, 0))]
        flops[-1] = def_name(names.get(scan_in, flops[-1]))
        previous = ("PIN", scan_in)
        for number, flop in enumerate(flops):
            components.append(f"    - {flop} sg13g2_sdfrbpq_1 + PLACED ( {20000 + 4800 * number} {3780 * (index + 1)} ) N ;\n")
            link = scan_in if number == 0 else f"link_{index}_{number}"
            nets.append(f"    - {link} ( {previous[0]} {previous[1]} ) ( {flop} SCD ) ;\n")
            previous = (flop, "Q")
            enables.append(flop)
            clock_loads[clocks.get(scan_in, clock)].append(flop)
        nets.append(f"    - {scan_out} ( {previous[0]} {previous[1]} ) ( PIN {scan_out} ) ;\n")
    for number, flop in enumerate(plain):
        components.append(f"    - {def_name(flop)} sg13g2_dfrbpq_1 + PLACED ( {20000 + 4800 * number} 90720 ) N ;\n")
        clock_loads["core_clk"].append(def_name(flop))
    pins.append(pin_at("scan_en", "east", 90000, "INPUT"))
    pins.append(pin_at("scan_mode", "east", 86000, "INPUT"))
    for offset, (clock, edge) in enumerate(CLOCK_EDGES.items()):
        pins.append(pin_at(clock, edge, 60000 + 4000 * offset, "INPUT"))
        loads = " ".join(f"( {flop} CLK )" for flop in clock_loads[clock])
        nets.append(f"    - {clock} ( PIN {clock} ) {loads} + USE CLOCK ;\n")
    components.append("    - enable_buffer_0 sg13g2_buf_1 + PLACED ( 4800 3780 ) N ;\n")
    components.append("    - enable_buffer_1 sg13g2_buf_1 + PLACED ( 9600 3780 ) N ;\n")
    nets.append("    - scan_en ( PIN scan_en ) ( enable_buffer_0 A ) ( enable_buffer_1 A ) ;\n")
    for number in range(2):
        loads = " ".join(f"( {flop} SCE )" for flop in enables[number::2])
        nets.append(f"    - enable_{number} ( enable_buffer_{number} X ) {loads} ;\n")
    text = ("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN superion_fbc ;\n"
            "UNITS DISTANCE MICRONS 1000 ;\n"
            f"DIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;\n"
            "ROW ROW_0 CoreSite 0 3780 N DO 400 BY 1 STEP 480 0 ;\n"
            f"COMPONENTS {len(components)} ;\n{''.join(components)}END COMPONENTS\n"
            f"PINS {len(pins)} ;\n{''.join(pins)}END PINS\n"
            f"NETS {len(nets)} ;\n{''.join(nets)}END NETS\nEND DESIGN\n")
    with open(path, "w") as handle:
        handle.write(text)


def run_check(folder, label, chains, **changes):
    path = os.path.join(folder, f"{label}.def")
    write_design(path, chains, **changes)
    print(f"== {label}")
    floorplan = check_floorplan.Floorplan("superion_fbc", path)
    floorplan.merge_gap = None
    floorplan.check_pins()
    floorplan.check_chains()
    return floorplan.check.failures


def main():
    settings = check_floorplan.layout_db.read_make_settings(os.path.join(FLOW, "superion_fbc", "config.mk"))
    chains = check_floorplan.CHAIN_PATTERN.findall(settings["SCAN_CHAINS"])
    core = [chain for chain in chains if chain[0] == "core_clk"]
    other = [chain for chain in chains if chain[0] != "core_clk"]
    last_core = core[-1]
    host = other[0]
    excluded = [excluded_name(pattern) for pattern in settings["SCAN_EXCLUDE"].split()]
    cases = [
        ("good", {}, False),
        ("core_chain_west", {"edges": {last_core[2]: "west"}}, True),
        ("host_chain_east", {"edges": {host[1]: "east"}}, True),
        ("first_stage_tail", {"names": {last_core[1]: "u_core_reset.first_stage"}}, True),
        ("unequal_shares", {"extra": {last_core[1]: 2}}, True),
        ("mixed_clocks", {"clocks": {core[0][1]: "host_clk"}}, True),
        ("unscanned_flop", {"plain": excluded + ["u_registers.apb_prdata[0]$_DFFE_PP0P_"]}, True),
        ("unused_pattern", {"plain": excluded[1:]}, True),
        ("excluded_on_chain", {"names": {core[0][1]: excluded_name(settings["SCAN_EXCLUDE"].split()[0], 7)}}, True),
    ]
    passed = 0
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for label, changes, should_fail in cases:
            changes.setdefault("plain", excluded)
            failures = run_check(folder, label, chains, **changes)
            if failures == (1 if should_fail else 0):
                passed += 1
                print(f"test_check_floorplan: {label}: {failures} failures, as expected")
            else:
                failed += 1
                print(f"test_check_floorplan: {label}: {failures} failures, expected {1 if should_fail else 0}")

        # Read an empty setting as empty, not as the line after it
        path = os.path.join(folder, "config.mk")
        with open(path, "w") as handle:
            handle.write("export SCAN_EXCLUDE =\n\n# Placement\nexport PLACE_DENSITY = 0.68\n")
        empty = check_floorplan.layout_db.read_make_settings(path)
        if empty.get("SCAN_EXCLUDE") == "" and empty.get("PLACE_DENSITY") == "0.68":
            passed += 1
            print("test_check_floorplan: empty_setting: read as empty, as expected")
        else:
            failed += 1
            print(f"test_check_floorplan: empty_setting: read as {empty.get('SCAN_EXCLUDE')!r}, expected ''")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
