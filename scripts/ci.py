#!/usr/bin/env python3
"""Continuous integration steps."""

import subprocess
import sys
import time
from pathlib import Path

LEVELS = ["scanout_partition", "superion_fbc"]


def signoff(level, what, out):
    return f"signoff run signoff/{level}.toml {what} --out build/ci/{out}"


def steps():
    # model and unit testbenches
    yield "model tests", "make --no-print-directory model-test"
    yield "decoder lane testbench", "make --no-print-directory test-decoder"
    yield "encoder lane testbench", "make --no-print-directory test-encoder"
    yield "scanout smoke testbench", "make --no-print-directory test-scanout"
    yield "recompress smoke testbench", "make --no-print-directory test-recompress"
    yield "top-level testbench", "make --no-print-directory test-bench"
    yield "yield-rule check on broken designs", "python3 flow/test_check_rules.py"
    yield "project checks on broken inputs", "make --no-print-directory check-selftest"
    yield "reset X check on the RTL", "make --no-print-directory check-reset-x"

    # function checks at both levels
    for level in LEVELS:
        yield f"function sign-off of {level}", signoff(level, f"--only {FUNCTION_CHECKS}", f"{level}_function")

    # synthesis, equivalence and early sign-off
    for level in LEVELS:
        yield f"synthesis of {level}", f"make --no-print-directory synth-{level}"
    for level in LEVELS:
        yield f"early sign-off of {level} on its netlist", signoff(level, f"--early build/{level}/synth.v", f"{level}_early_synth")

    # layout at full size, as far as it goes
    for level in LEVELS:
        yield f"placement of {level}", f"make --no-print-directory layout-placed-{level}"
        yield f"early sign-off of {level} on its placement", signoff(level, f"--early build/{level}/placed.def", f"{level}_early_placed")

    # equivalence of the last netlist
    for level in LEVELS:
        yield f"equivalence of {level}", f"make --no-print-directory equiv-{level}"


FUNCTION_CHECKS = "lock,design,bench,coverage,mutants"


def main():
    Path("build/ci").mkdir(parents=True, exist_ok=True)
    passed = 0
    failed = []
    for name, command in steps():
        print(f"== {name}: {command}", flush=True)
        start = time.time()
        log = Path("build/ci") / (name.replace(" ", "_") + ".log")
        with open(log, "w") as handle:
            result = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT)
        tail = log.read_text(errors="replace").splitlines()[-6:]
        for line in tail:
            print(f"   {line}")
        seconds = time.time() - start
        if result.returncode == 0:
            passed += 1
            print(f"   passed in {seconds:.0f} s", flush=True)
        else:
            failed.append(name)
            print(f"   FAILED (exit {result.returncode}) in {seconds:.0f} s, log {log}", flush=True)
    for name in failed:
        print(f"failed: {name}")
    print(f"ci: {passed} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
