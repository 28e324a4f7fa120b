#!/usr/bin/env python3
"""Continuous integration steps."""

import subprocess
import sys
import time
from pathlib import Path

LEVELS = ["scanout_partition", "superion_fbc"]
FUNCTION_CHECKS = "lock,design,bench,coverage,mutants"
LAYOUT_CHECKS = "lock,sdc,constrained,placement,macros,grid,routing,slack"


def signoff(level, what, out):
    return f"signoff run signoff/{level}.toml {what} --out build/ci/{out}"


def steps():
    # model and testbenches
    yield "model tests", "make --no-print-directory model-test", None
    yield "decoder lane testbench", "make --no-print-directory test-decoder", None
    yield "encoder lane testbench", "make --no-print-directory test-encoder", None
    yield "scanout smoke testbench", "make --no-print-directory test-scanout", None
    yield "recompress smoke testbench", "make --no-print-directory test-recompress", None
    yield "top-level testbench", "make --no-print-directory test-bench", None

    # the project checks' own tests
    yield "yield-rule check on broken designs", "python3 flow/test_check_rules.py", None
    yield "floorplan check on broken scan designs", "python3 flow/test_check_floorplan.py", None
    yield "project checks on broken inputs", "make --no-print-directory check-selftest", None
    yield "reset X check on the RTL", "make --no-print-directory check-reset-x", None

    # function sign-off at both levels
    for level in LEVELS:
        yield f"function sign-off of {level}", signoff(level, f"--only {FUNCTION_CHECKS}", f"{level}_function"), None

    # each level through detailed routing, the partition first since the top uses its views
    for level in LEVELS:
        yield f"synthesis of {level}", f"make --no-print-directory synth-{level}", None
        yield f"early sign-off of {level} on its netlist", signoff(level, f"--early build/{level}/synth.v", f"{level}_early_synth"), None
        yield f"placement of {level}", f"make --no-print-directory layout-placed-{level}", None
        yield f"early sign-off of {level} on its placement", signoff(level, f"--early build/{level}/placed.def", f"{level}_early_placed"), None
        yield f"routing of {level}", f"make --no-print-directory layout-routed-{level}", (f"yield_rules_{level}", "check_rules: ")
        views = " layout-abstract-scanout_partition" if level == "scanout_partition" else ""
        yield f"final layout of {level}", f"make --no-print-directory layout-results-{level}{views}", None
        yield f"layout sign-off of {level}", signoff(level, f"--only {LAYOUT_CHECKS}", f"{level}_layout"), None
        yield f"equivalence of {level}", f"make --no-print-directory equiv-{level}", f"equiv_{level}"
        yield f"equivalence of {level}'s routed netlist", f"make --no-print-directory equiv-final-{level}", f"equiv_final_{level}"

    # the equivalence checker on broken netlists
    yield "equivalence on broken netlists", "make --no-print-directory equiv-selftest", None


def pending_keys():
    keys = set()
    path = Path("signoff/pending")
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split()
            if words and not line.startswith("#"):
                keys.add(words[0])
    return keys


def listed_miss(key, listed, log):
    """A failure is a listed miss if its key is pending and, where a pattern is given, the log ends with it."""
    if key is None:
        return False
    if isinstance(key, tuple):
        key, pattern = key
        tail = "\n".join(log.read_text(errors="replace").splitlines()[-3:])
        if pattern not in tail:
            return False
    return key in listed


def main():
    Path("build/ci").mkdir(parents=True, exist_ok=True)
    listed = pending_keys()
    passed = 0
    failed = []
    open_items = []
    for name, command, key in steps():
        print(f"== {name}: {command}", flush=True)
        start = time.time()
        log = Path("build/ci") / (name.replace(" ", "_") + ".log")
        with open(log, "w") as handle:
            result = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT)
        for line in log.read_text(errors="replace").splitlines()[-6:]:
            print(f"   {line}")
        seconds = time.time() - start
        if result.returncode == 0:
            passed += 1
            print(f"   passed in {seconds:.0f} s", flush=True)
        elif listed_miss(key, listed, log):
            open_items.append(name)
            print(f"   FAILED (exit {result.returncode}) in {seconds:.0f} s, a miss listed in signoff/pending", flush=True)
        else:
            failed.append(name)
            print(f"   FAILED (exit {result.returncode}) in {seconds:.0f} s, log {log}", flush=True)
    for name in open_items:
        print(f"open (listed): {name}")
    for name in failed:
        print(f"failed: {name}")
    print(f"ci: {passed} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
