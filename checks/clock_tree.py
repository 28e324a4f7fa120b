#!/usr/bin/env python3
"""Flat core clock tree check."""

import argparse
import sys
from pathlib import Path

SKEW_LIMIT = 0.7
INSERTION_LIMIT = 5.1
SRAM_LEAD_LIMIT = 0.5
SRAM_LEAD_MARGIN = 0.05
PARTITIONS = 4
REGISTER_KINDS = ("flop", "other")


class ReportError(Exception):
    pass


def read_report(path, level):
    """Read one level's arrival report into a dictionary."""
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    report = {"sinks": [], "reads": [], "captures": {}, "stage": None}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if ended:
            raise ReportError(f"{path}:{number}: text after the end line")
        if not words:
            continue
        try:
            if words[0] == "level" and len(words) == 2:
                if words[1] != level:
                    raise ReportError(f"{path}: level {words[1]}, expected {level}")
                report["level"] = words[1]
            elif words[0] in ("stage", "corner", "wires") and len(words) == 2:
                report[words[0]] = words[1]
            elif words[0] in ("flop", "sram", "partition", "other") and len(words) == 4:
                report["sinks"].append((words[0], words[1], words[2], float(words[3])))
            elif words[0] == "read" and len(words) == 3:
                report["reads"].append((words[1], float(words[2])))
            elif words[0] == "capture" and len(words) == 3:
                report["captures"].setdefault(words[1], []).append(words[2])
            elif words[0] == "end" and len(words) == 1:
                ended = True
            else:
                raise ValueError
        except ValueError:
            raise ReportError(f"{path}:{number}: cannot read '{line}'") from None
    if not ended:
        raise ReportError(f"{path}: no end line, the report was cut short")
    if report.get("level") != level:
        raise ReportError(f"{path}: no level line")
    for kind, name, _, arrival in report["sinks"]:
        if arrival != arrival or abs(arrival) > 1e3:
            raise ReportError(f"{path}: {name} has no clock arrival ({arrival})")
    return report


def instance_of(pin):
    return pin.rsplit("/", 1)[0]


def sram_leads(report, prefix):
    """Return (clock pin, earliest lead, latest lead, registers, problems) for each SRAM read port."""
    register_arrival = {instance_of(name): arrival for kind, name, _, arrival in report["sinks"] if kind in REGISTER_KINDS}
    results = []
    read_srams = {instance_of(pin) for pin, _ in report["reads"]}
    for kind, name, master, _ in report["sinks"]:
        if kind == "sram" and instance_of(name) not in read_srams:
            results.append((prefix + instance_of(name), None, None, 0, [f"{prefix}{instance_of(name)} has no read port that reaches a register"]))
            read_srams.add(instance_of(name))
    for pin, arrival in report["reads"]:
        problems = []
        arrivals = []
        for endpoint in report["captures"].get(pin, []):
            owner = instance_of(endpoint)
            if owner in register_arrival:
                arrivals.append(register_arrival[owner])
            else:
                problems.append(f"read data of {prefix}{pin} reaches {prefix}{endpoint}, which is not a core register")
        if not arrivals:
            problems.append(f"{prefix}{pin} has no capture register")
            results.append((prefix + pin, None, None, 0, problems))
            continue
        results.append((prefix + pin, min(arrivals) - arrival, max(arrivals) - arrival, len(arrivals), problems))
    return results


def judge_leads(leads, misses):
    """Print each SRAM read port's lead and note those outside the window."""
    for name, first, last, count, problems in leads:
        misses += problems
        if first is None:
            continue
        print(f"clock tree: {name} leads its {count} capture registers by {first:.3f} to {last:.3f} ns")
        if first < 0:
            misses.append(f"{name} lags a capture register by {-first:.3f} ns")
        elif first < SRAM_LEAD_MARGIN:
            misses.append(f"{name} leads a capture register by only {first:.3f} ns, under {SRAM_LEAD_MARGIN} ns")
        if last > SRAM_LEAD_LIMIT:
            misses.append(f"{name} leads a capture register by {last:.3f} ns, over {SRAM_LEAD_LIMIT} ns")


def finish(misses):
    for miss in misses:
        print(f"clock tree: MISS {miss}")
    print(f"clock tree: {'PASS' if not misses else 'FAIL'}")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, help="arrival report of scanout_partition")
    parser.add_argument("--top", required=True, help="arrival report of superion_fbc")
    args = parser.parse_args()
    misses = []

    # partition internal latency
    try:
        partition = read_report(args.partition, "scanout_partition")
    except ReportError as error:
        return finish([str(error)])
    print(f"clock tree: partition from {partition['stage']}, wires {partition.get('wires')}")
    inner = [arrival for kind, _, _, arrival in partition["sinks"] if kind in REGISTER_KINDS]
    if not inner:
        return finish(["the partition report has no core register"])
    print(f"clock tree: partition {len(inner)} registers, latency {min(inner):.3f} to {max(inner):.3f} ns from its core_clk pin")
    partition_leads = sram_leads(partition, "<partition>/")
    judge_leads(partition_leads, misses)

    # top registers and partition pins
    try:
        top = read_report(args.top, "superion_fbc")
    except ReportError as error:
        return finish(misses + [str(error)])
    print(f"clock tree: top from {top['stage']}, wires {top.get('wires')}")
    top_registers = [(name, arrival) for kind, name, _, arrival in top["sinks"] if kind in REGISTER_KINDS]
    pins = sorted((name, arrival) for kind, name, _, arrival in top["sinks"] if kind == "partition")
    for kind, name, master, _ in partition["sinks"] + top["sinks"]:
        if kind == "other":
            print(f"clock tree: {name} ({master}) taken as a register")
    if len(pins) != PARTITIONS:
        misses.append(f"the top clocks {len(pins)} partition pins, expected {PARTITIONS}")
    if not top_registers:
        misses.append("the top report has no core register")
    for name, arrival in pins:
        print(f"clock tree: {name} at {arrival:.3f} ns")
    top_leads = sram_leads(top, "")
    judge_leads(top_leads, misses)
    if not partition_leads + top_leads:
        misses.append("no SRAM read port in either report")

    # flat latency over every core register
    flat = list(top_registers)
    for pin, offset in pins:
        prefix = instance_of(pin)
        flat += [(f"{prefix}/{name}", offset + arrival) for kind, name, _, arrival in partition["sinks"] if kind in REGISTER_KINDS]
    if flat:
        earliest = min(flat, key=lambda item: item[1])
        latest = max(flat, key=lambda item: item[1])
        skew = latest[1] - earliest[1]
        print(f"clock tree: {len(flat)} core registers in the flat design")
        print(f"clock tree: earliest {earliest[1]:.3f} ns at {earliest[0]}")
        print(f"clock tree: latest {latest[1]:.3f} ns at {latest[0]}")
        print(f"clock tree: insertion {latest[1]:.3f} ns (limit {INSERTION_LIMIT}), skew {skew:.3f} ns (limit {SKEW_LIMIT})")
        if latest[1] > INSERTION_LIMIT:
            misses.append(f"insertion delay {latest[1]:.3f} ns is over {INSERTION_LIMIT} ns")
        if skew > SKEW_LIMIT:
            misses.append(f"skew {skew:.3f} ns is over {SKEW_LIMIT} ns")
    return finish(misses)


if __name__ == "__main__":
    sys.exit(main())
