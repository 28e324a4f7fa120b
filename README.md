# Superion-FBC

Superion-FBC is the compressed frame-memory scanout decoder and partial-update
recompressor of a phone OLED display driver, on IHP SG13G2 at 154.92 MHz. It
reads 90 x 8 pixel slices stored as fixed 10-bit-per-pixel records in the
driver's frame memory, decodes one panel line of 1440 pixels every 396 core
cycles onto four 60-bit source-driver buses, and re-encodes every slice that a
host write touches. The block is hardened in two levels: `scanout_partition`,
placed four times along the south edge, and the top `superion_fbc`.

![Routed top level: the four partitions (hatched) along the south, the top's six SRAMs (hatched) along the north and the top's logic between them, coloured by unit](runs/superion_fbc_routed.png)

**Status: release 1.1 is not signed off. The outline is met; the partition
is signed off, and the top is open on its mutant score alone.** The release
run, one `make signoff` in a clean checkout of commit `968d796`, ended in
SIGNOFF PASS for `scanout_partition` and SIGNOFF OPEN for `superion_fbc`.
The top's general mutant draw catches 23 of 30 against 26: the top-level
testbench is held fixed for this release, so the survivors stand in
`signoff/pending` until it opens again. The project's checks passed on the
same layouts. The figures below come from that run (run record *Release 1.1
sign-off*) unless the last column names another. Later commits change
documents, run records and the decoder lane's unit-bench vectors only. The
release notes are in [doc/release.rst](doc/release.rst).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup | 6.4549 ns, slack at least 0 | 0 at both levels: a write into the history latches borrows time and shows a slack of zero, and no path misses | sign-off |
| Hold, every mode and corner | at least 0 | partition +0.084 ns, top +0.081 ns | sign-off |
| Line time (`line_cycles`) | at most 396 cycles | 375 (the fetch takes 347) | testbench, `workload` |
| Strobe to first pixel | at most 16 cycles, constant | 16 on every line | testbench |
| Recompression | at least 892 pixels a kilocycle | 1131 on the workload; 1045, 989 and 913 at the lowest on tall windows of one, two and four slice columns (R-12) | testbench, `workload`, `narrow_window` |
| Core skew and insertion, flat | 0.7 ns and 5.1 ns | 0.630 ns and 3.978 ns | `make checks` |
| SRAM clock against its capture flops | 0.05 to 0.5 ns earlier | 0.108 to 0.438 ns earlier | `make checks` |
| Static IR drop | 1.5% a level | partition 0.162%, top 0.106% | sign-off |
| Yield-rule check | zero at both levels | zero at both levels | `flow/check_rules.py` on the final layouts |
| Utilization | 62% at both levels, within one point | 61.6% and 61.2% | sign-off, `flow/check_floorplan.py` |
| Outline | 3:1, within 7 mm2 | 4.79 x 1.45 mm, 6.95 mm2, 3.30:1 (7.77 mm2 in release 1.0) | sign-off |
| Cells as placed | about 137,000 | 161,684 (4 x 20,117 + 81,216); 120,306 without buffers, ties and physical cells (212,296 in release 1.0) | sign-off |
| SRAMs | 18 | 14 (one lane a partition) | run record *Trial synthesis and the choice of LANES* |
| Scan shift, longest chain | within 10% of a partition chain | 1,297 flops at the top against 1,269 in a partition (1.022). The decoder history's latches and 3,000 flops of the encoder's pixel storage are not scanned | `make checks`, *Floorplan, power grid and clock plan*, section Scan |
| Power on the workload (estimate) | | 144.4 mW (277.5 mW in release 1.0) | sign-off, typical corner |

## Closed and open

Closed:
- The 7 mm2 outline at 62% utilization at both levels. Clock gates written
  in the RTL, the decoder lane's history in latches, pixel storage left out
  of scan and a few registers that the function does not need took 20.4% off
  the partition's cells and 15.6% off the top's (run records *Area account of
  release 1.0* and *Area levers of release 1.1*). The die is 6.95 mm2, and
  its height is a whole number of reserved Metal5 track periods, so a chip
  may place the block in any orientation.
- The partition's whole sign-off: SIGNOFF PASS, with the kit's extra DRC
  rules.
- Every check of the top's sign-off but its mutant score, in `func` and
  `shift` at every corner, with DRC, LVS, IR drop, power, gate-level
  simulation and the RTL comparison.
- The project's checks on both final layouts (`make checks`): reset X, flat
  clock tree, flat timing and scan shift through all 19 chains. The
  yield-rule check reports zero at both levels.
- The RTL of every unit at full size, with the spare record slots of R-12.
  The top-level testbench, held fixed for this release, passes its 12 runs
  in Verilator with the figures of release 1.0, and `workload`,
  `reset_core`, `reset_apb` and `back_to_back` pass in the four-state
  simulator. Coverage is 99.5% of lines and 98.7% of branches at the top.
- Equivalence of the synthesized and routed netlists of both levels to the
  RTL, the latches included.
- Hand-off views of both levels, with timing views of the scan shift mode,
  written from the release run's layouts and read back with the open tools
  (*Integration notes*).
- A trial of `.ci/run` in a clean clone of commit `968d796` with an empty
  home folder passed all 31 steps in 22 minutes, and its final DEF files of
  both levels were byte for byte those of the release run. A second trial,
  of commit `7c8322e` with the new decoder unit-bench vectors, passed all 31
  steps in 24 minutes.

Open (each stands in `signoff/pending` with its figure, where it has a key):
- The top's general mutant draw catches 23 of 30 against 26, which keeps the
  top at SIGNOFF OPEN and release 1.1 unsigned. The testbench is held fixed
  for this release, so the seven survivors (three of them from release 1.0)
  and the partition's four wait for better tests (*Verification*).
- The 137,000 cells and 18 SRAMs of the plan are not met; one lane a
  partition is the count that comes nearest.
- Where the interface leaves an outcome open, the testbench accepts either
  reading, and three rules of the spare slots are exercised by no run
  (*Verification*).
- The top's DRC ran without the kit's extra rules, as a release run does
  over 10,000 cells. The partition's ran with them.
- Part of the top's RTL comparison rests on random cycles rather than a
  proof (*Verification*).

## Using the repository

| Command | What it does |
|---|---|
| `make test` | model tests, unit testbenches and the top-level testbench |
| `make ci` | what CI runs on every landing (the test command) |
| `make synth-<level>` | synthesis of `scanout_partition` or `superion_fbc` |
| `make layout-routed-<level>` | the layout flow through detailed routing, with the rule checks |
| `make equiv-<level>`, `make equiv-final-<level>` | equivalence of the synthesized and routed netlists |
| `make checks` | the project's own checks on the layout databases |
| `make signoff` | every level from its netlist to GDS, then sign-off and the checks (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels |
| `make handoff-readback` | reads the hand-off views back with the open tools |
| `make handoff-readback-shift` | reads back only the top's shift-mode timing views, which needs no parasitics |

Required tools: the `signoff` command (the project's sign-off; only its
SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with the IHP SG13G2
PDK, Verilator, KLayout and Python 3 with pytest. The tools for synthesis,
place and route, simulation and equivalence are named, with their versions,
in [tools/README.rst](tools/README.rst).

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the specification: data flow, units, clocks, floorplan and budgets |
| [doc/interface.rst](doc/interface.rst) | ports, registers and behaviour at the ports |
| [doc/format.rst](doc/format.rst) | the bit-exact record format |
| [doc/design_review.rst](doc/design_review.rst) | the review findings, their fixes and tests |
| [doc/verification.rst](doc/verification.rst) | the testbench, its runs and results |
| [doc/model.rst](doc/model.rst) | the reference model, the test cases and the codec's quality |
| [doc/constraints.rst](doc/constraints.rst) | budgets and exceptions by mode |
| [doc/floorplan.rst](doc/floorplan.rst) | floorplan, outline budget, power grid, yield rules and clock plan |
| [doc/checks.rst](doc/checks.rst) | the project's own checks |
| [doc/integration.rst](doc/integration.rst) | integration notes and hand-off views |
| [doc/release.rst](doc/release.rst) | release notes of releases 1.1 and 1.0 |
| [runs/index.rst](runs/index.rst) | the table of runs and their records |
