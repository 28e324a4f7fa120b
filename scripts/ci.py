#!/usr/bin/env python3
"""Continuous integration steps."""

import subprocess
import sys
import threading
import time
from pathlib import Path

LEVELS = ["scanout_partition", "superion_fbc"]
FUNCTION_CHECKS = "lock,design,bench,coverage,mutants"
LAYOUT_CHECKS = "lock,sdc,constrained,placement,macros,grid,routing,slack"


def signoff(level, what, out):
    return f"signoff run signoff/{level}.toml {what} --out build/ci/{out}"


def function_steps():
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
    yield "ECO patch and netlist comparison on small netlists", "python3 flow/test_eco_patch.py", None
    yield "project checks on broken inputs", "make --no-print-directory check-selftest", None
    yield "reset X check on the RTL", "make --no-print-directory check-reset-x", None

    # function sign-off at both levels
    for level in LEVELS:
        yield f"function sign-off of {level}", signoff(level, f"--only {FUNCTION_CHECKS}", f"{level}_function"), None


def flow_steps(level):
    # one level through detailed routing to its final layout
    yield f"synthesis of {level}", f"make --no-print-directory synth-{level}", None
    yield f"early sign-off of {level} on its netlist", signoff(level, f"--early build/{level}/synth.v", f"{level}_early_synth"), None
    yield f"placement of {level}", f"make --no-print-directory layout-placed-{level}", None
    yield f"early sign-off of {level} on its placement", signoff(level, f"--early build/{level}/placed.def", f"{level}_early_placed"), None
    yield f"routing of {level}", f"make --no-print-directory layout-routed-{level}", (f"yield_rules_{level}", "check_rules: ")
    views = " layout-abstract-scanout_partition" if level == "scanout_partition" else ""
    yield f"final layout of {level}", f"make --no-print-directory layout-results-{level}{views}", None


def layout_check_steps(level):
    # sign-off's layout checks and the equivalence of both netlists
    yield f"layout sign-off of {level}", signoff(level, f"--only {LAYOUT_CHECKS}", f"{level}_layout"), None
    yield f"equivalence of {level}", f"make --no-print-directory equiv-{level}", f"equiv_{level}"
    yield f"equivalence of {level}'s routed netlist", f"make --no-print-directory equiv-final-{level}", f"equiv_final_{level}"


def layout_steps():
    # the partition first, since the top uses its views
    yield from flow_steps("scanout_partition")
    yield from flow_steps("superion_fbc")
    yield from layout_check_steps("superion_fbc")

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


def run_lane(lane, steps, listed, results, lock, after=None, done=None):
    """Run one lane's steps in order and file each result under the lane.

    A lane that has an event to wait for starts once it is set, and the event
    given as done is set when the step of that name has ended."""
    if after is not None:
        after.wait()
    for name, command, key in steps:
        start = time.time()
        log = Path("build/ci") / (name.replace(" ", "_") + ".log")
        with lock:
            print(f"== [{lane}] {name}: {command}", flush=True)
        with open(log, "w") as handle:
            result = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT)
        seconds = time.time() - start
        tail = log.read_text(errors="replace").splitlines()[-6:]
        if result.returncode == 0:
            outcome, verdict = "passed", f"passed in {seconds:.0f} s"
        elif listed_miss(key, listed, log):
            outcome, verdict = "open", f"FAILED (exit {result.returncode}) in {seconds:.0f} s, a miss listed in signoff/pending"
        else:
            outcome, verdict = "failed", f"FAILED (exit {result.returncode}) in {seconds:.0f} s, log {log}"
        with lock:
            print(f"== [{lane}] {name}: done", flush=True)
            for line in tail:
                print(f"   {line}")
            print(f"   {verdict}", flush=True)
            results.append((outcome, name))
        if done is not None and name == done[0]:
            done[1].set()
    if done is not None:
        done[1].set()


def main():
    # The function checks and the layout flow share no files, so they run
    # side by side. The partition's layout checks run beside the top's flow
    # once the partition's final layout is written. Each lane keeps its order.
    Path("build/ci").mkdir(parents=True, exist_ok=True)
    listed = pending_keys()
    results = []
    lock = threading.Lock()
    partition_final = threading.Event()
    lanes = [
        threading.Thread(target=run_lane, args=("function", list(function_steps()), listed, results, lock)),
        threading.Thread(target=run_lane, args=("layout", list(layout_steps()), listed, results, lock),
                         kwargs={"done": ("final layout of scanout_partition", partition_final)}),
        threading.Thread(target=run_lane, args=("partition", list(layout_check_steps("scanout_partition")), listed, results, lock),
                         kwargs={"after": partition_final}),
    ]
    for lane in lanes:
        lane.start()
    for lane in lanes:
        lane.join()
    passed = sum(1 for outcome, _ in results if outcome == "passed")
    failed = [name for outcome, name in results if outcome == "failed"]
    for outcome, name in results:
        if outcome == "open":
            print(f"open (listed): {name}")
    for name in failed:
        print(f"failed: {name}")
    print(f"ci: {passed} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
