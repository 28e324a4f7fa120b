#!/usr/bin/env python3
"""Flat timing judge over both modes and corners."""

import argparse
import sys
from pathlib import Path

LEVELS = ("scanout_partition", "superion_fbc")
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
CHECKS = ("setup", "hold")


class ReportError(Exception):
    pass


def read_stage(folder, level):
    """Return the stage and wire source that the export of a level recorded."""
    path = folder / f"{level}.stage"
    if not path.is_file() or not (folder / f"{level}.v").is_file():
        raise ReportError(f"{level} has no export in {folder}, so no routed database was found")
    fields = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 2 or words[0] not in ("level", "stage", "wires"):
            raise ReportError(f"{path}: cannot read '{line}'")
        fields[words[0]] = words[1]
    if fields.get("level") != level or "stage" not in fields or "wires" not in fields:
        raise ReportError(f"{path} is incomplete")
    return fields


def read_mode(folder, mode):
    """Return the slacks and the parasitic gaps of one mode's report."""
    path = folder / f"{mode}.txt"
    if not path.is_file():
        raise ReportError(f"{path} is missing, so the {mode} run did not finish")
    slacks = {}
    gaps = []
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if ended:
            raise ReportError(f"{path}:{number}: text after the end line")
        if not words:
            continue
        try:
            if words[0] == "mode" and len(words) == 2:
                if words[1] != mode:
                    raise ReportError(f"{path}: mode {words[1]}, expected {mode}")
            elif words[0] == "slack" and len(words) == 5 and words[1] in CORNERS and words[2] in CHECKS:
                slacks[(words[1], words[2])] = (float(words[3]), float(words[4]))
            elif words[0] == "unannotated" and len(words) == 3:
                gaps.append(f"{mode}: {words[1]} drives {int(words[2])} loads without parasitics")
            elif words[0] == "partial" and len(words) == 2:
                if int(words[1]) > 0:
                    gaps.append(f"{mode}: {int(words[1])} drivers have parasitics in part")
            elif words[0] == "partial_driver" and len(words) == 2:
                gaps.append(f"{mode}: {words[1]} has parasitics in part")
            elif words[0] == "unknown" and len(words) == 2:
                gaps.append(f"{mode}: {words[1]} is listed without parasitics and is not in the design")
            elif words[0] == "end" and len(words) == 1:
                ended = True
            else:
                raise ValueError
        except ValueError:
            raise ReportError(f"{path}:{number}: cannot read '{line}'") from None
    if not ended:
        raise ReportError(f"{path}: no end line, the run was cut short")
    for corner in CORNERS:
        for check in CHECKS:
            if (corner, check) not in slacks:
                raise ReportError(f"{path}: no {check} slack at the {corner} corner")
            slack = slacks[(corner, check)][0]
            if slack != slack or abs(slack) > 1e6:
                raise ReportError(f"{path}: {check} at {corner} has no real slack ({slack})")
    return slacks, gaps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, type=Path, help="folder of the exports and the mode reports")
    args = parser.parse_args()
    misses = []

    # levels and the source of their parasitics
    for level in LEVELS:
        try:
            stage = read_stage(args.folder, level)
        except ReportError as error:
            misses.append(str(error))
            continue
        print(f"flat timing: {level} from {stage['stage']}, wires {stage['wires']}")
        if stage["wires"] != "extracted":
            misses.append(f"{level} has estimated wires only, as it is not routed yet")

    # slacks of each mode and corner
    rows = []
    gap_count = 0
    for mode in MODES:
        try:
            slacks, gaps = read_mode(args.folder, mode)
        except ReportError as error:
            misses.append(str(error))
            continue
        gap_count += len(gaps)
        misses += gaps[:10]
        if len(gaps) > 10:
            misses.append(f"{mode}: {len(gaps) - 10} more parasitic gaps")
        for corner in CORNERS:
            row = [mode, corner]
            for check in CHECKS:
                worst, total = slacks[(corner, check)]
                row += [worst, total]
                if worst < 0:
                    misses.append(f"{mode} {check} at {corner}: worst slack {worst:.3f} ns, total {total:.3f} ns")
            rows.append(row)

    if rows:
        print(f"flat timing: {'mode':<6} {'corner':<6} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>10} {'hold TNS':>12}")
        for mode, corner, setup, setup_total, hold, hold_total in rows:
            print(f"flat timing: {mode:<6} {corner:<6} {setup:>10.3f} {setup_total:>12.3f} {hold:>10.3f} {hold_total:>12.3f}")
    print(f"flat timing: {gap_count} parasitic gaps")
    for miss in misses:
        print(f"flat timing: MISS {miss}")
    print(f"flat timing: {'PASS' if not misses else 'FAIL'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
