#!/usr/bin/env python3
"""Scan chain judge: the flushed chains against the flow's chain report."""

import argparse
import re
import sys
from pathlib import Path

PARTITIONS = 4
PARTITION_CHAINS = 2
TOP_CHAINS = 19
# A top chain may be this much longer than the longest partition chain
BALANCE_LIMIT = 1.10

CHAIN_LINE = re.compile(r"^scan: chain scan_in\[(\d+)\] -> scan_out\[(\d+)\] on (\w+), (\d+) flops$")
SWAP_LINE = re.compile(r"^scan: (\d+) flops swapped for scan flops$")
LEFT_OUT_LINE = re.compile(r"^scan: (\d+) flops left out by pattern (\S+)$")
BENCH_LINE = re.compile(r"^CHAIN (\w+) scan_in\[(\d+)\] length (-?\d+) checked (\d+) errors (\d+)$")


class ReportError(Exception):
    pass


FLOW_LOGS = ("2_1_floorplan.log", "3_3_place_gp.log")


def read_exclusions(path):
    """Return the SCAN_EXCLUDE patterns of a level's flow settings"""
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    text = path.read_text().replace("\\\n", " ")
    match = re.search(r"^(?:export\s+)?SCAN_EXCLUDE\s*=(.*)$", text, re.M)
    return match.group(1).split() if match else []


def read_flow_report(path):
    """Return {chain: length} and {pattern: flops left out} from the flow's
    logs of the scan swap and the stitching."""
    path = Path(path)
    text = ""
    for name in FLOW_LOGS:
        if not (path / name).is_file():
            raise ReportError(f"{path / name} is missing")
        text += (path / name).read_text(errors="replace")
    chains = {}
    left_out = {}
    swapped = None
    for line in text.splitlines():
        line = line.strip()
        if not line.startswith("scan: "):
            continue
        match = CHAIN_LINE.match(line)
        if match:
            chain_in, chain_out, _, length = match.groups()
            if chain_in != chain_out:
                raise ReportError(f"{path}: chain scan_in[{chain_in}] ends at scan_out[{chain_out}]")
            chains[int(chain_in)] = int(length)
            continue
        match = SWAP_LINE.match(line)
        if match:
            swapped = int(match.group(1))
            continue
        match = LEFT_OUT_LINE.match(line)
        if match:
            left_out[match.group(2)] = int(match.group(1))
    if not chains or swapped is None:
        raise ReportError(f"{path} has no chain report")
    if sum(chains.values()) != swapped:
        raise ReportError(f"{path}: the chains hold {sum(chains.values())} flops, but {swapped} were swapped")
    return chains, left_out


def exclusion_misses(level, left_out, patterns):
    """Flops may stay off the chains only under the level's own patterns"""
    print(f"scan chains: {level} leaves {sum(left_out.values())} flops off its chains")
    for pattern, count in left_out.items():
        print(f"scan chains: {level} {count:>6} flops left out by {pattern}")
    misses = []
    for pattern in patterns:
        if pattern not in left_out:
            misses.append(f"{level}: the flow reports no count for the exclude pattern {pattern}")
        elif left_out[pattern] == 0:
            misses.append(f"{level}: the exclude pattern {pattern} left out no flop")
    for pattern in left_out:
        if pattern not in patterns:
            misses.append(f"{level}: {left_out[pattern]} flops were left out by {pattern}, "
                          f"which the level's SCAN_EXCLUDE does not list")
    return misses


def read_bench(path):
    """Return {(level, chain): (length, checked, errors)} from the bench log, and whether it ended cleanly."""
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    results = {}
    done = False
    for line in path.read_text(errors="replace").splitlines():
        line = line.strip()
        if line.startswith("CHAIN "):
            match = BENCH_LINE.match(line)
            if not match:
                raise ReportError(f"{path}: cannot read '{line}'")
            level, chain, length, checked, errors = match.groups()
            results[(level, int(chain))] = (int(length), int(checked), int(errors))
        elif line == "SCAN SHIFT DONE":
            done = True
    return results, done


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition-logs", required=True, help="flow log folder of scanout_partition")
    parser.add_argument("--top-logs", required=True, help="flow log folder of superion_fbc")
    parser.add_argument("--bench-log", required=True, help="log of the shift run")
    parser.add_argument("--partition-config", required=True, help="flow settings of scanout_partition")
    parser.add_argument("--top-config", required=True, help="flow settings of superion_fbc")
    args = parser.parse_args()

    try:
        partition, partition_left_out = read_flow_report(args.partition_logs)
        top, top_left_out = read_flow_report(args.top_logs)
        partition_patterns = read_exclusions(args.partition_config)
        top_patterns = read_exclusions(args.top_config)
        bench, done = read_bench(args.bench_log)
    except ReportError as error:
        print(f"scan chains: MISS {error}")
        print("scan chains: FAIL")
        return 1

    # Expected lengths: the top's own chains, and the partition chains behind scan_in[0] to [7]
    expected = {("scanout_partition", chain): length for chain, length in partition.items()}
    expected.update({("superion_fbc", chain): length for chain, length in top.items()})
    for index in range(PARTITIONS):
        for chain in range(PARTITION_CHAINS):
            expected[("superion_fbc", PARTITION_CHAINS * index + chain)] = partition[chain]
    if len(partition) != PARTITION_CHAINS or len([key for key in expected if key[0] == "superion_fbc"]) != TOP_CHAINS:
        print(f"scan chains: MISS the reports give {len(partition)} partition chains and "
              f"{len([key for key in expected if key[0] == 'superion_fbc'])} top chains")
        print("scan chains: FAIL")
        return 1

    misses = exclusion_misses("scanout_partition", partition_left_out, partition_patterns)
    misses += exclusion_misses("superion_fbc", top_left_out, top_patterns)
    if not done:
        misses.append(f"{args.bench_log}: the shift run did not finish cleanly")
    print(f"scan chains: {'level':<18} {'chain':<12} {'report':>7} {'flushed':>8} {'bits':>6} {'errors':>6}")
    for key in sorted(expected):
        level, chain = key
        if key not in bench:
            misses.append(f"{level} scan_in[{chain}] was not flushed")
            continue
        length, checked, errors = bench[key]
        print(f"scan chains: {level:<18} {f'scan_in[{chain}]':<12} {expected[key]:>7} {length:>8} {checked:>6} {errors:>6}")
        if length < 0:
            misses.append(f"{level} scan_in[{chain}] never showed its marker, the flow reports {expected[key]} flops")
        elif length != expected[key]:
            misses.append(f"{level} scan_in[{chain}] is {length} flops long, the flow reports {expected[key]}")
        if errors > 0:
            misses.append(f"{level} scan_in[{chain}] corrupted its pattern ({errors} errors)")
    for key in sorted(set(bench) - set(expected)):
        misses.append(f"{key[0]} scan_in[{key[1]}] is not in the flow's report")

    # The longest chain sets the shift time, so no chain of the top's own may
    # be far longer than a partition chain.
    longest_partition = max(partition.values())
    longest_top = max(top, key=top.get)
    ratio = top[longest_top] / longest_partition
    print(f"scan chains: longest top chain scan_in[{longest_top}] {top[longest_top]} flops, "
          f"{ratio:.3f} times the longest partition chain ({longest_partition})")
    if ratio > BALANCE_LIMIT:
        misses.append(f"superion_fbc scan_in[{longest_top}] is {ratio:.3f} times the longest partition chain, "
                      f"over {BALANCE_LIMIT:.2f}")

    for miss in misses:
        print(f"scan chains: MISS {miss}")
    print(f"scan chains: {'PASS' if not misses else 'FAIL'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
