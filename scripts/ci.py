#!/usr/bin/env python3
"""Continuous integration steps.

Each step names the steps that it waits for and the cores that it takes. A
step starts once those have ended and its cores are free, in the order of
the list: first the layout chain, which sets the run's length and keeps the
normal priority, then the long function sign-offs and benches, then the
rest, all of them at a lower priority. The counts add up to more than the
machine's 15 cores, since most steps use fewer than they name for much of
their time. Thread counts are pinned in each command, so results don't
depend on the order."""

import subprocess
import sys
import threading
import time
from pathlib import Path

FUNCTION_CHECKS = "lock,design,bench,coverage,mutants"
LAYOUT_CHECKS = "lock,sdc,constrained,placement,macros,grid,routing,slack"
CORES = 24


def signoff(config, what, out, jobs):
    return f"signoff run signoff/{config}.toml {what} -j {jobs} --out build/ci/{out}"


def make(target):
    return f"make --no-print-directory {target}"


class Step:
    def __init__(self, name, command, after=(), cores=1, chain=False, key=None):
        self.name = name
        self.command = command
        self.after = list(after)
        self.cores = cores
        self.chain = chain
        self.key = key


def steps():
    """Every step, the layout chain first."""
    s = []
    # the layout chain: partition, then top
    s.append(Step("synthesis of scanout_partition", make("synth-scanout_partition"), cores=4, chain=True))
    s.append(Step("placement of scanout_partition", make("layout-placed-scanout_partition"),
                  ["synthesis of scanout_partition"], cores=8, chain=True))
    s.append(Step("routing of scanout_partition", make("layout-routed-scanout_partition"),
                  ["placement of scanout_partition"], cores=8, chain=True,
                  key=("yield_rules_scanout_partition", "check_rules: ")))
    s.append(Step("final layout of scanout_partition", make("layout-results-scanout_partition layout-abstract-scanout_partition"),
                  ["routing of scanout_partition"], cores=8, chain=True))
    s.append(Step("synthesis of superion_fbc", make("synth-superion_fbc"), cores=4, chain=True))
    s.append(Step("placement of superion_fbc", make("layout-placed-superion_fbc"),
                  ["synthesis of superion_fbc", "final layout of scanout_partition"], cores=8, chain=True))
    s.append(Step("routing of superion_fbc", make("layout-routed-superion_fbc"),
                  ["placement of superion_fbc"], cores=8, chain=True,
                  key=("yield_rules_superion_fbc", "check_rules: ")))
    s.append(Step("finished layout of superion_fbc", make("layout-final-superion_fbc"),
                  ["routing of superion_fbc"], cores=8, chain=True))
    s.append(Step("final layout of superion_fbc", make("layout-results-superion_fbc"),
                  ["finished layout of superion_fbc"], cores=2, chain=True))
    # the chain's last step: its eight checks side by side
    s.append(Step("layout sign-off of superion_fbc", signoff("superion_fbc", f"--only {LAYOUT_CHECKS}", "superion_fbc_layout", 8),
                  ["final layout of superion_fbc"], cores=8, chain=True))

    # function sign-off at both levels
    for config in ("scanout_partition", "superion_fbc"):
        s.append(Step(f"function sign-off of {config}",
                      signoff(config, f"--only {FUNCTION_CHECKS}", f"{config}_function", 4), cores=4))

    # the top-level testbench
    s.append(Step("top-level testbench", make("test-bench"), cores=4))

    # the host reset's paths into the core domain on the top's routed
    # netlist, and on a copy with the synchronizer bypassed, where the check
    # must fail
    s.append(Step("host reset paths of the top", make("check-reset-paths"), ["final layout of superion_fbc"]))
    s.append(Step("host reset paths with the synchronizer bypassed", make("check-reset-paths-selftest"),
                  ["final layout of superion_fbc"]))

    # early sign-off on each netlist and placement; the top's read the
    # partition's timing views, which its final layout writes
    s.append(Step("early sign-off of scanout_partition on its netlist",
                  signoff("scanout_partition", "--early build/scanout_partition/synth.v", "scanout_partition_early_synth", 2),
                  ["synthesis of scanout_partition"], cores=2))
    s.append(Step("early sign-off of scanout_partition on its placement",
                  signoff("scanout_partition", "--early build/scanout_partition/placed.def", "scanout_partition_early_placed", 2),
                  ["placement of scanout_partition"], cores=2))
    s.append(Step("early sign-off of superion_fbc on its netlist",
                  signoff("superion_fbc", "--early build/superion_fbc/synth.v", "superion_fbc_early_synth", 2),
                  ["synthesis of superion_fbc", "final layout of scanout_partition"], cores=2))
    s.append(Step("early sign-off of superion_fbc on its placement",
                  signoff("superion_fbc", "--early build/superion_fbc/placed.def", "superion_fbc_early_placed", 2),
                  ["placement of superion_fbc"], cores=2))

    # layout sign-off and the netlist comparisons
    s.append(Step("layout sign-off of scanout_partition",
                  signoff("scanout_partition", f"--only {LAYOUT_CHECKS}", "scanout_partition_layout", 4),
                  ["final layout of scanout_partition"], cores=4))
    for level, synth, final in (("scanout_partition", "synthesis of scanout_partition", "final layout of scanout_partition"),
                                ("superion_fbc", "synthesis of superion_fbc", "final layout of superion_fbc")):
        s.append(Step(f"equivalence of {level}", make(f"equiv-{level}"), [synth], cores=2, key=f"equiv_{level}"))
        s.append(Step(f"equivalence of {level}'s routed netlist", make(f"equiv-final-{level}"),
                      [final, f"equivalence of {level}"], cores=2, key=f"equiv_final_{level}"))
    s.append(Step("equivalence on broken netlists", make("equiv-selftest"),
                  ["equivalence of scanout_partition", "equivalence of superion_fbc"], cores=2))

    # model, testbenches and the project checks' own tests
    s.append(Step("model tests", make("model-test"), cores=2))
    s.append(Step("decoder lane testbench", make("test-decoder"), cores=2))
    s.append(Step("encoder lane testbench", make("test-encoder"), cores=2))
    s.append(Step("scanout smoke testbench", make("test-scanout"), cores=2))
    s.append(Step("recompress smoke testbench", make("test-recompress"), cores=2))
    s.append(Step("yield-rule check on broken designs", "python3 flow/test_check_rules.py"))
    s.append(Step("floorplan check on broken scan designs", "python3 flow/test_check_floorplan.py"))
    s.append(Step("project checks on broken inputs", make("check-selftest"), cores=2))
    s.append(Step("reset X check on the RTL", make("check-reset-x"), cores=4))

    return s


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


class Runner:
    def __init__(self, all_steps):
        self.steps = all_steps
        self.names = {step.name for step in all_steps}
        for step in all_steps:
            for name in step.after:
                if name not in self.names:
                    raise SystemExit(f"ci: step '{step.name}' waits for '{name}', which is no step")
        self.listed = pending_keys()
        self.outcome = {}
        self.started = set()
        self.free = CORES
        self.lock = threading.Condition()
        self.start_time = time.time()

    def ready(self, step):
        return step.name not in self.started and all(name in self.outcome for name in step.after)

    def run_step(self, step):
        log = Path("build/ci") / (step.name.replace(" ", "_") + ".log")
        blocked = [name for name in step.after if self.outcome[name] == "failed"]
        start = time.time()
        if blocked:
            outcome, verdict = "failed", f"NOT RUN: {', '.join(blocked)} failed"
            tail = []
        else:
            command = step.command if step.chain else f"nice -n 10 bash -c {shlex_quote(step.command)}"
            with open(log, "w") as handle:
                result = subprocess.run(command, shell=True, executable="/bin/bash", stdout=handle, stderr=subprocess.STDOUT)
            seconds = time.time() - start
            tail = log.read_text(errors="replace").splitlines()[-6:]
            if result.returncode == 0:
                outcome, verdict = "passed", f"passed in {seconds:.0f} s"
            elif listed_miss(step.key, self.listed, log):
                outcome, verdict = "open", f"FAILED (exit {result.returncode}) in {seconds:.0f} s, a miss listed in signoff/pending"
            else:
                outcome, verdict = "failed", f"FAILED (exit {result.returncode}) in {seconds:.0f} s, log {log}"
        with self.lock:
            clock = time.time() - self.start_time
            print(f"== [{clock / 60:5.1f} min] {step.name}: done", flush=True)
            for line in tail:
                print(f"   {line}")
            print(f"   {verdict}", flush=True)
            self.outcome[step.name] = outcome
            self.free += 0 if blocked else step.cores
            self.lock.notify_all()

    def run(self):
        threads = []
        with self.lock:
            while len(self.outcome) < len(self.steps):
                started = False
                for step in self.steps:
                    if not self.ready(step):
                        continue
                    blocked = any(self.outcome[name] == "failed" for name in step.after)
                    # the chain may take cores beyond the count, the rest waits for them
                    if not blocked and not step.chain and step.cores > self.free:
                        continue
                    self.started.add(step.name)
                    if not blocked:
                        self.free -= step.cores
                        clock = time.time() - self.start_time
                        print(f"== [{clock / 60:5.1f} min] {step.name}: {step.command}", flush=True)
                    thread = threading.Thread(target=self.run_step, args=(step,))
                    thread.start()
                    threads.append(thread)
                    started = True
                if not started:
                    self.lock.wait()
        for thread in threads:
            thread.join()
        return self.outcome


def shlex_quote(text):
    return "'" + text.replace("'", "'\"'\"'") + "'"


def main():
    Path("build/ci").mkdir(parents=True, exist_ok=True)
    all_steps = steps()
    outcome = Runner(all_steps).run()
    passed = sum(1 for step in all_steps if outcome[step.name] == "passed")
    failed = [step.name for step in all_steps if outcome[step.name] == "failed"]
    for step in all_steps:
        if outcome[step.name] == "open":
            print(f"open (listed): {step.name}")
    for name in failed:
        print(f"failed: {name}")
    print(f"ci: {passed} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
