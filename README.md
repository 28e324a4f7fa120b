# Superion-FBC

Superion-FBC is the compressed frame-memory scanout decoder and partial-update
recompressor of a phone OLED display driver, on IHP SG13G2 at 154.92 MHz. It
reads 90 x 8 pixel slices stored as fixed 10-bit-per-pixel records in the
driver's frame memory, decodes one panel line of 1440 pixels every 396 core
cycles onto four 60-bit source-driver buses, and re-encodes every slice that a
host write touches. The block is hardened in two levels: `scanout_partition`,
placed four times along the south edge, and the top `superion_fbc`.

![Routed top level: the four partitions (hatched) along the south, the top's six SRAMs (hatched) along the north and the top's logic between them, coloured by unit](runs/superion_fbc_routed.png)

The ECO of release 1.3 on that top, with its new cells in red and the 64
groups of the spare field in black, drawn enlarged:

![The release 1.3 ECO on the routed top: new cells in red near the host FIFO in the north-west, spare groups in black over the logic band](runs/superion_fbc_eco.png)

**Status: release 1.3 is signed off at both levels.** Release 1.3 fixes
design review row R-46 (a pixel taken by the host FIFO in the last host
cycle before an APB reset could come out as the first pixel of the next
window) in the RTL, and brings the fix into release 1.2's routed top by a
scripted functional ECO, with a field of 592 spare gates and flops for the
next fix in metal. The partition is release 1.2's layout, rebuilt unchanged.
The release run, one `make signoff SIGNOFF_ARGS=--record` in a clean checkout
of commit `e6b53b3`, ended in SIGNOFF PASS for `scanout_partition` and
`superion_fbc`, the top's frozen-layout check included, and the project's
checks passed on the same layouts. `signoff run --release` then passed at
both levels on the same layouts. The figures below come from that run (run
record *Release 1.3: ECO of R-46 on the routed top*) unless the last column
names another. Later commits change documents, run records, the renewed
`runs/signoff.csv`, the layout pictures and the picture script's marking
option, a comment in `signoff/superion_fbc.toml`, and the line number in one
survivor's reason in `signoff/pending`. The release notes are in
[doc/release.rst](doc/release.rst).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup | 6.4549 ns, slack at least 0 | 0 at both levels: a write into the history latches borrows time and shows a slack of zero, and no path misses | sign-off |
| Hold, every mode and corner | at least 0 | partition +0.053 ns, top +0.028 ns (the new synchronizer, fast corner; +0.066 ns in release 1.2) | sign-off |
| Line time (`line_cycles`) | at most 396 cycles | 375 (the fetch takes 347) | testbench, `workload` |
| Strobe to first pixel | at most 16 cycles, constant | 16 on every line | testbench |
| Recompression | at least 892 pixels a kilocycle | 1131 on the workload; 1045, 989 and 913 at the lowest on tall windows of one, two and four slice columns (R-12) | testbench, `workload`, `narrow_window` |
| Core skew and insertion, flat | 0.7 ns and 5.1 ns | 0.542 ns and 4.345 ns | `make checks` |
| SRAM clock against its capture flops | 0.05 to 0.5 ns earlier | 0.133 to 0.445 ns earlier | `make checks` |
| Static IR drop | 1.5% a level | partition 0.163%, top 0.121% | sign-off |
| Yield-rule check | zero at both levels | zero at both levels | `flow/check_rules.py` on the final layouts |
| Utilization | 62% at both levels, within one point | 61.4% and 61.8% (spare field and ECO included) | sign-off, `flow/check_floorplan.py` |
| Outline | 3:1, within 7 mm2 | 4.79 x 1.45 mm, 6.95 mm2, 3.30:1, as in release 1.1 | sign-off |
| Cells as placed | about 137,000 | 162,319 (4 x 19,703 + 83,507, of which 784 spare cells and ties); 120,351 without buffers, ties and physical cells (161,525 and 120,776 in release 1.2) | sign-off |
| SRAMs | 18 | 14 (one lane a partition) | run record *Trial synthesis and the choice of LANES* |
| Scan shift, longest chain | within 10% of a partition chain | 1,297 flops at the top against 1,269 in a partition (1.022). The decoder history's latches and 3,000 flops of the encoder's pixel storage are not scanned | `make checks`, *Floorplan, power grid and clock plan*, section Scan |
| Power on the workload (estimate) | | 146.9 mW (146.9 mW in release 1.2) | sign-off, typical corner |

## Closed and open

Closed:
- Sign-off of both levels: SIGNOFF PASS from `make signoff` and from
  `signoff run --release` at both levels, in `func` and `shift` at every corner,
  with DRC, LVS, IR drop, power, gate-level simulation, the RTL comparison
  and, at the top, the frozen-layout check against release 1.2's routed top.
  The partition's DRC ran with the kit's extra rules.
- Design review row R-46: the host FIFO's flush now starts when the core
  sees the write side close for the APB reset, so its target holds every
  pixel taken before the reset. `reset_apb` gained the case
  `reset_last_pixel`, which fails on the release 1.2 RTL with 32 word
  errors and passes with the fix.
- The fix is an ECO on release 1.2's routed top (`make
  layout-eco-superion_fbc`): 55 cells added (4 registers, 49 gates, 2 clock
  leaf buffers) and 45 removed, no start cell moved or resized, 312 nets
  routed again with no global-route overflow, the yield rules at zero, and
  the ECO netlist proved equal to the new synthesized netlist. The stage
  also placed 64 groups of spare cells over the top's logic band
  (*Floorplan, power grid and clock plan*, sections Functional ECO of the top
  and Spare cells). The partition has no spare cells.
- The rebuilt start is release 1.2's routed top: 82,713 cells, a wire length
  of 4,342,954 µm and a hold slack of 0.065659 ns, as in release 1.2's
  record. The partition's rebuilt layout gives release 1.2's figures too;
  its DEF, netlist, LEF and timing views came out byte for byte the same in
  two builds of this release, and its GDS with the same geometry.
- The mutant draws pass their bars: the top catches 26 of 30 in its general
  draw and 20 of 20 in control logic, the partition 29 of 30 and 18 of 20,
  as in release 1.2. The seven survivors are those of release 1.2, each on
  its row of `signoff/pending` with the reason that no input can show it.
- Coverage is 99.7% of lines and 99.1% of branches at the top, and every
  point left unreached has its test or reason (*Verification*).
- The project's checks on both final layouts (`make checks`): reset X, flat
  clock tree, flat timing and scan shift through all 19 chains.
- The hand-off views of both levels were written from the release 1.3
  layouts and read back (*Integration notes*).

Open (each stands in `signoff/pending` with its figure, where it has a key):
- The 137,000 cells and 18 SRAMs of the plan are not met; one lane a
  partition is the count that comes nearest.
- The 12 runs of the top-level testbench take 35.4 s and 36.2 s one after
  another on one core of an idle machine (release 1.2: 36.4 s and 37.9 s),
  within the bench's 40 s, but 62 s and 56 s inside the top's and the
  partition's sign-off beside their other checks, which sign-off notes as
  over 40 s. The row stays
  open for that figure.
- The fix of R-46 flushes on `host_clk`'s edges, so `host_clk` must run
  during an APB reset (design review row R-47); no run stops a clock. A fetch
  held across two `line_first` strobes is taken as a line of the newest
  frame, as in release 1.2.
- The worst hold slack of the top fell from 0.066 ns to 0.028 ns, on the
  new synchronizer between two new clock leaves; it meets the limit, and no
  hold repair was made.
- The top's DRC ran without the kit's extra rules, as a release run does
  over 10,000 cells.
- Part of the top's RTL comparison rests on random cycles rather than a
  proof (*Verification*).
- CI now also runs the ECO stage: a trial of `.ci/run` in a clean clone of
  commit `e887f06`, with an empty home folder, passed all 32 steps in 40
  minutes, against 31 minutes for release 1.2, over the aim of about 30.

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
| `make layout-eco-superion_fbc` | the top's functional ECO on release 1.2's routed top, with the spare field |
| `make eco-paths` | slack of the paths through the registers that the ECO changed, at the slow and fast corners |
| `make eco-base`, `make eco-frozen` | write the ECO's start netlist again from release 1.2, and take a reviewed list of frozen exceptions |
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
| [doc/release.rst](doc/release.rst) | release notes of releases 1.3, 1.2, 1.1 and 1.0 |
| [runs/index.rst](runs/index.rst) | the table of runs and their records |
