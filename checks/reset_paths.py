#!/usr/bin/env python3
"""Reset paths into another clock domain"""

import argparse
import os
import re
import sys
from collections import deque

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "common"))
import layout_db  # noqa: E402
from eco_patch import SEQUENTIAL, Netlist, register_name  # noqa: E402

ASYNC_PINS = ("RESET_B", "SET_B")
# Scan data and enable matter only in shift mode, where the tester holds the resets inactive
SCAN_PINS = ("SCD", "SCE")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_")
LATCH = re.compile(r"sg13g2_dl[hl]")
CLOCK_PATH = re.compile(r"sg13g2_(buf|inv|dlygate4sd\d)_")


def clock_pins(master):
    if LATCH.search(master):
        return ("GATE", "GATE_N")
    return ("CLK",)


def macro_clock(connections, pin):
    """Clock pin of a macro's port: A_CLK for A_MEN, or the block's one clock"""
    port_clock = pin.split("_")[0] + "_CLK"
    if port_clock in connections:
        return port_clock
    clocks = [name for name in connections if name.lower().endswith("clk")]
    return clocks[0] if len(clocks) == 1 else None


def domain_of(netlist, name, cache, pin=None):
    """Clock port that reaches a register's or macro port's clock pin through buffers, inverters and clock gates"""
    if (name, pin) in cache:
        return cache[(name, pin)]
    master, connections = netlist.instances[name]
    if pin is None:
        net = next((connections[clock] for clock in clock_pins(master) if clock in connections), None)
    else:
        clock = macro_clock(connections, pin)
        net = connections[clock] if clock else None
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            break
        if driver[0] == "port":
            cache[(name, pin)] = driver[1]
            return driver[1]
        driver_master, driver_connections = netlist.instances[driver[0]]
        if CLOCK_GATE.search(driver_master):
            net = driver_connections.get("CLK")
        elif CLOCK_PATH.match(driver_master):
            net = driver_connections.get("A")
        else:
            break
    cache[(name, pin)] = "?"
    return "?"


def main():
    parser = argparse.ArgumentParser(description="Reset paths from one register into other clock domains")
    parser.add_argument("netlist", help="gate netlist of the level")
    parser.add_argument("--source", required=True, help="the reset register, by its RTL name")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro or hardened block")
    arguments = parser.parse_args()

    library = layout_db.Library([layout_db.TECH_LEF, layout_db.CELL_LEF] + arguments.lef)
    print(f"reset_paths: reading {arguments.netlist}")
    netlist = Netlist(arguments.netlist, library)

    sources = [name for name in netlist.instances if register_name(name) == arguments.source]
    if len(sources) != 1:
        sys.exit(f"reset_paths: FAIL: {len(sources)} registers named {arguments.source} in {arguments.netlist}")
    source = sources[0]
    domains = {}
    source_domain = domain_of(netlist, source, domains)
    if source_domain == "?":
        sys.exit(f"reset_paths: FAIL: no clock port found for {source}")
    print(f"reset_paths: following {source} ({source_domain})")

    def outputs(name):
        master, connections = netlist.instances[name]
        pins = library.masters[master].pins
        return [net for pin, net in connections.items() if pins[pin][0] == "OUTPUT"]

    # Walk forward, through logic and through asynchronous clears and sets
    cleared = set()
    reached = []
    seen = set()
    queue = deque(outputs(source))
    while queue:
        net = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.loads.get(net, []):
            if name == "port":
                continue
            master = netlist.instances[name][0]
            if not SEQUENTIAL.search(master):
                queue.extend(outputs(name))
            elif pin in ASYNC_PINS:
                cleared.add(name)
                queue.extend(outputs(name))
            elif pin in SCAN_PINS and not CLOCK_GATE.search(master):
                continue
            elif pin not in clock_pins(master) or CLOCK_GATE.search(master):
                reached.append((name, pin))
    print(f"reset_paths: {len(seen)} nets, {len(cleared)} registers cleared, {len(reached)} data and enable inputs reached")

    # Judge the inputs of other domains
    failures = []
    allowed = 0
    for name, pin in sorted(set(reached)):
        master = netlist.instances[name][0]
        macro = library.masters[master].macro_class.startswith("BLOCK")
        domain = domain_of(netlist, name, domains, pin if macro else None)
        if domain == source_domain:
            continue
        register = register_name(name)
        if pin == "D" and (register.endswith(".first_stage") or name in cleared):
            allowed += 1
            print(f"reset_paths: allowed {register}/{pin} ({domain}): "
                  f"{'first stage of a synchronizer' if register.endswith('.first_stage') else 'cleared by the same reset'}")
            continue
        failures.append(f"{register}/{pin} ({domain})")
    for failure in failures:
        print(f"reset_paths: FAIL {failure} takes {arguments.source} as data, unsynchronized")
    if failures:
        print(f"reset_paths: FAIL: {len(failures)} inputs of other domains take {arguments.source} as data")
        sys.exit(1)
    print(f"reset_paths: PASS: {arguments.source} reaches other domains only at {allowed} allowed inputs")


if __name__ == "__main__":
    main()
