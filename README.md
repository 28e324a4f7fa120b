# Superion-FBC

Superion-FBC is the compressed frame-memory scanout decoder and partial-update
recompressor of a phone OLED display driver, on IHP SG13G2 at 154.92 MHz. It
reads 90 x 8 pixel slices stored as fixed 10-bit-per-pixel records in the
driver's frame memory, decodes one panel line of 1440 pixels every 396 core
cycles onto four 60-bit source-driver buses, and re-encodes every slice that a
host write touches. The block is hardened in two levels: `scanout_partition`,
placed four times along the south edge, and the top `superion_fbc`.

![Routed top level: the four partitions (hatched) along the south, the top's six SRAMs (hatched) along the north and the top's logic between them, coloured by unit](runs/superion_fbc_routed.png)

**Status: release 1.0 is not signed off. The partition is signed off, and the
top is open on its outline only.** The release run, one `make signoff` in a
clean checkout of commit `83997e7`, ended in SIGNOFF PASS for
`scanout_partition` and SIGNOFF OPEN for `superion_fbc`, whose one open item
is the 7 mm2 outline (7.77 mm2), listed in `signoff/pending`. The project's
checks passed on the same layouts. The figures below come from that run (run
record *Release sign-off*) unless the last column names another. Later
commits leave pixel storage of the encoder lane out of the top's scan chains,
which no whole sign-off run has seen yet, add the shift-mode timing views and
their readback, and change documents and records. The release notes are in
[doc/release.rst](doc/release.rst).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup | 6.4549 ns, slack at least 0 | partition +0.533 ns, top +0.144 ns | sign-off |
| Hold, every mode and corner | at least 0 | partition +0.037 ns, top +0.051 ns | sign-off |
| Line time (`line_cycles`) | at most 396 cycles | 375 (the fetch takes 347) | testbench, `workload` |
| Strobe to first pixel | at most 16 cycles, constant | 16 on every line | testbench |
| Recompression | at least 892 pixels a kilocycle | 1131 on the workload; 1045, 989 and 913 at the lowest on tall windows of one, two and four slice columns (R-12) | testbench, `workload`, `narrow_window` |
| Core skew and insertion, flat | 0.7 ns and 5.1 ns | 0.330 ns and 3.416 ns | `make checks` |
| SRAM clock against its capture flops | 0.05 to 0.5 ns earlier | 0.134 to 0.347 ns earlier | `make checks` |
| Static IR drop | 1.5% a level | partition 0.189%, top 0.161% | sign-off |
| Yield-rule check | zero at both levels | zero at both levels | `flow/check_rules.py` on the final layouts |
| Utilization | 62% at both levels | 62.2% and 64.3% (final; the top's cells grew 6% with the spare record slots) | `flow/check_floorplan.py` |
| Outline | 3:1, within 7 mm2 | 4.79 x 1.62 mm, 7.77 mm2, 2.95:1 (was 8.14) | sign-off |
| Cells as placed | about 137,000 | 212,296 (4 x 26,385 + 106,756); 170,604 without buffers, ties and physical cells | sign-off |
| SRAMs | 18 | 14 (one lane a partition) | run record *Trial synthesis and the choice of LANES* |
| Scan shift, longest chain | within 10% of a partition chain | 1,787 flops (top chains 1,426 or 1,427). To save area for the outline, 3,000 flops of the encoder lane's pixel storage are not scanned and are tested through the functional paths instead | `make checks`, run record *Partial scan at the top* |

## Closed and open

Closed:
- Design review row R-12, the narrow window: eight spare record slots in
  GRAM with a copy home, specified in the plan and the interface, reviewed
  by working cases through them (rows R-17 to R-29) and built in the RTL. A
  record that finds scanout in its row goes to a spare, so tall windows of
  one, two and four slice columns, each started at four points of scanout's
  frame, run at 1045, 989 and 913 pixels a kilocycle at their lowest (bench
  run `narrow_window`, held at 892 by goals). Resets during a write to a
  spare and during a copy are tested in `reset_apb`, which walks the case
  `reset_copy`.
- RTL of every unit at full size. The top-level testbench (12 runs) passes in
  Verilator, and the runs with resets pass in the simulator too. Coverage is
  99.5% of lines and 98.6% of branches at the top. The top's mutant draws
  caught 26 of 30 and 20 of 20 (control), the partition's 28 of 30 and 17
  of 20.
- The partition's whole sign-off: SIGNOFF PASS, with the kit's extra DRC
  rules.
- The top's whole sign-off: every check passes, in `func` and `shift` at
  every corner, with DRC, LVS, IR drop, power, gate-level simulation,
  mutants and the RTL comparison, which pairs every register without a list
  of moved ones. Only the outline goal is open.
- The project's checks on both final layouts (`make checks`): reset X, flat
  clock tree, flat timing and scan shift through all 19 chains. The
  yield-rule check reports zero at both levels.
- Every SRAM's read clock comes from a buffer of its own, tapped from the
  tree branch of its capture flops, so its lead held from the tree to the
  final layout (run record *SRAM clock buffers*).
- The top's `core_clk` scan flops form nine chains of 1,426 or 1,427 flops,
  so a load takes 1,787 shift cycles (89.4 us at 20 MHz), set by the
  partition's chains (run records *Nine core chains at the top* and
  *Partial scan at the top*). The encoder lane's histories, block-prediction
  pixels and one cost unit's source history (3,000 flops) are left out of
  scan, as *Floorplan, power grid and clock plan* explains in its section
  Scan.
- Equivalence of the synthesized and routed netlists of both levels to the
  RTL.
- The hand-off views of both levels (`make handoff`), written from the
  release run's layouts and read back with the open tools (*Integration
  notes*).
- A trial of `.ci/run` in a clean clone of commit `83997e7` with an empty
  home folder passed all 31 steps in 30 minutes, and its final DEF files of
  both levels were byte for byte those of the release run.

Open (each stands in `signoff/pending` with its figure, where it has a key):
- The top's outline is 7.77 mm2 against 7 mm2. Four attempts took it from
  8.14 mm2: synthesis for area (0.5% of the top's cells, not kept), smaller die
  insets, a study of the encoder lane, whose registers are what the format
  and the two-line schedule need, and 5.1% off the decoder lane (run records
  *Outline attempt 1* to *4*). Leaving 3,000 flops of pixel storage out of
  scan then took 2.9% off the top's placed standard cells (1.792 to
  1.741 mm2, run record *Partial scan at the top*), with the die unchanged.
  The outline needs 16% less standard-cell area still, since the spare record slots of R-12 added 6% to the top's
  cells (*Floorplan, power grid and clock plan*, section Outline budget). The
  137,000 cells and 18 SRAMs of the plan are not met either; one lane a
  partition is the count that comes nearest. The top's core was kept at its
  size, so its utilization is 64.3% against 62%.
- Nine mutants survive the draws of the release run, four at the top and five
  in the partition (*Verification*). None has a better test yet.
- Where the interface leaves an outcome open, the testbench accepts either
  reading, and three rules of the spare slots are exercised by no run
  (*Verification*).
- The top's DRC ran without the kit's extra rules, as a release run does
  over 10,000 cells. The partition's ran with them.
- In the top's RTL comparison, 16 of 51,119 points rest on random cycles
  rather than a proof, all in the merge buffer's port data.
- The block is 1621.62 um high, not a multiple of the 1.68 um reserved-track
  pitch, so a chip must place it R0 or MY to keep the Metal5 reserve in line
  (*Integration notes*).
- The shift-mode timing views of both levels are written by the flow and read
  back at the top, but only from layouts rebuilt outside a sign-off run. No
  `make handoff` from a sign-off has included them yet (*Integration notes*).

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
| [doc/release.rst](doc/release.rst) | release notes of release 1.0 |
| [runs/index.rst](runs/index.rst) | the table of runs and their records |
