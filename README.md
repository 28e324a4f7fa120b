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

**Status: release 1.3.1's released block passes `signoff run --release`; one clean `make signoff` with SIGNOFF PASS at all three configurations is still open.** Release 1.3.1 keeps release 1.3's
layout and gives its ECO the project's ECO form. Release 1.3 fixed design
review row R-46 (a pixel taken by the host FIFO in the last host cycle
before an APB reset could come out as the first pixel of the next window)
and brought the fix into release 1.2's routed top by a scripted functional
ECO, with a field of 592 spare gates and flops for the next fix in metal.
Now the top as released in 1.2 is the frozen design: `rtl/`, `tb/`,
`design.json` and the scripts that build the top are release 1.2's, and
make builds it from them. The fix lives in `eco/01-r46` as an RTL patch and
a bench patch with the ECO's design file, spare field and frozen table; make
applies the patches to a copy under `build/`, synthesizes the copy and runs
the ECO stage on the rebuilt routed top. Three sign-off configurations
stand: `scanout_partition`, `superion_fbc` (the frozen top, with release
1.2's bench) and `superion_fbc_eco` (that top after its ECOs, with its own
`[frozen]` table and goals). The released block is `scanout_partition` and
`superion_fbc_eco`. In a clean checkout of commit `b76d17d`, `signoff run --release` gave SIGNOFF
PASS for `scanout_partition` (30 passed) and `superion_fbc_eco` (32 passed,
its frozen table and goals included), while the frozen top `superion_fbc`'s release run had not ended when this was written; its DRC and LVS passed in a rerun on the same build. The one `make signoff
SIGNOFF_ARGS=--record` of that commit gave SIGNOFF PASS for the partition
and passed the project's checks, but it signed off the three configurations
side by side: the tops' DRC and LVS found no passed partition report yet
and their `levels` check failed, and the ECO's run was stopped for lack of memory. Commit
`9706d74` signs them off in turn, as release 1.3 did; that `make signoff` has
not been run. The figures below come from those runs (run record *Release
1.3.1: the R-46 ECO in the project's ECO form*) unless the last column names
another; they equal release 1.3's, since the layouts are the same. Commits
after `b76d17d` change the order of the sign-off runs in `make signoff`,
CI's step order and core counts, documents and run records. The release notes are in
[doc/release.rst](doc/release.rst).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup | 6.4549 ns, slack at least 0 | 0 at every level: a write into the history latches borrows time and shows a slack of zero, and no path misses | sign-off |
| Hold, every mode and corner | at least 0 | partition +0.053 ns, top after its ECOs +0.028 ns (the new synchronizer, fast corner), frozen top +0.066 ns | sign-off |
| Line time (`line_cycles`) | at most 396 cycles | 375 (the fetch takes 347) | testbench, `workload` |
| Strobe to first pixel | at most 16 cycles, constant | 16 on every line | testbench |
| Recompression | at least 892 pixels a kilocycle | 1131 on the workload; 1045, 989 and 913 at the lowest on windows three slice rows high of one, two and four slice columns (R-12) | testbench, `workload`, `narrow_window` |
| Core skew and insertion, flat | 0.7 ns and 5.1 ns | 0.542 ns and 4.345 ns | `make checks` |
| SRAM clock against its capture flops | 0.05 to 0.5 ns earlier | 0.133 to 0.445 ns earlier | `make checks` |
| Static IR drop | 1.5% a level | partition 0.163%, top 0.121% | sign-off |
| Yield-rule check | zero at every level | zero on the partition and on the top after its ECOs | `make checks` (`flow/check_rules.py` on the final layouts) |
| Utilization | 62% at both levels, within one point | 61.4% and 61.8% (spare field and ECO included) | sign-off, `flow/check_floorplan.py` |
| Outline | 3:1, within 7 mm2 | 4.79 x 1.45 mm, 6.95 mm2, 3.30:1, as in release 1.1 | sign-off |
| Cells as placed | about 137,000 | 162,319 (4 x 19,703 + 83,507, of which 784 spare cells and ties); 120,351 without buffers, ties and physical cells (161,525 and 120,776 for the frozen top) | sign-off |
| SRAMs | 18 | 14 (one lane a partition) | run record *Trial synthesis and the choice of LANES* |
| Scan shift, longest chain | within 10% of a partition chain | 1,297 flops at the top against 1,269 in a partition (1.022). The decoder history's latches and 3,000 flops of the encoder's pixel storage are not scanned | `make checks`, *Floorplan, power grid and clock plan*, section Scan |
| Power on the workload (estimate) | | 146.9 mW (146.9 mW for the frozen top) | sign-off, typical corner |

The ECO's goals on its frozen figures, in `signoff/superion_fbc_eco.toml`:

| Figure | Goal | Measured | Reason of the bound |
|---|---|---|---|
| `cells_moved` | at most 0 | 0 | the ECO places only new cells |
| `cells_resized` | at most 0 | 0 | no start cell changes size |
| `cells_added` | at most 839 | 839 | 55 cells of the fix (4 registers, 49 gates, 2 clock leaf buffers) and the spare field's 784 (576 gates, 16 flops, 192 ties) |
| `cells_removed` | at most 45 | 45 | the gates of the old flush cone that the patch leaves without loads |
| `nets_rerouted` | at most 510 | 510 | the 312 nets that the stage routes (the fix's and the spare field's tie nets) and 198 neighbours that the detailed router moved |

## Closed and open

Closed:
- The ECO form: the top as released in 1.2 is frozen and rebuilt by make
  from `rtl/` (its netlist equals the deleted committed netlist, header
  aside, and its routed DEF, netlist and database equal release 1.3's start
  byte for byte); the R-46 fix is `eco/01-r46`, applied by make to a copy;
  a patch that no longer applies stops make with its name (seen on a doctored
  clone). The ECO's final DEF, netlist and database are byte for byte those
  of a build of release 1.3 (`a5e63ce`), and its GDS has the same geometry
  (run record *Release 1.3.1: the R-46 ECO in the project's ECO form*).
- `signoff run --release`: SIGNOFF PASS for `scanout_partition` and
  `superion_fbc_eco`, the released block, in `func` and `shift` at every
  corner, with DRC, LVS, IR drop, power, gate-level simulation, the RTL
  comparison and, for the ECO, the frozen-layout check against the rebuilt
  release 1.2 top and the goals on its frozen figures. The partition's DRC
  ran with the kit's extra rules. The frozen top `superion_fbc` has no passing full run yet: its DRC and LVS passed in a rerun on the same build, and its release run had not ended when this was written.
- The ECO's goals on its frozen figures: 0 cells moved, 0 resized, 839
  added, 45 removed, 510 nets rerouted, each at its bound.
- Design review row R-46: the host FIFO's flush starts when the core sees
  the write side close for the APB reset. The bench patch's case
  `reset_last_pixel` fails on the release 1.2 RTL with 32 word errors and
  passes on the ECO's copy.
- The mutant draws pass their bars at every configuration: 26 of 30 and 20
  of 20 at both tops, 29 of 30 and 18 of 20 in the partition. The survivors
  are those of release 1.2 and 1.3, each on its row of `signoff/pending`
  under the configuration whose draw it came from.
- The project's checks on the partition and the top after its ECOs (`make
  checks` in the run of `b76d17d`): reset X, flat clock tree, flat timing,
  scan shift through all 19 chains, and the yield rules, zero on both final
  layouts.
- CI: a trial of `.ci/run` in a clean clone of `cce0a45` with an empty home
  folder passed all 42 steps in 32 minutes (40 in release 1.3, with 32
  steps).

Open (each stands in `signoff/pending` with its figure, where it has a key):
- One `make signoff` with SIGNOFF PASS at all three configurations. The run
  of `b76d17d` signed off the configurations side by side, so the tops'
  DRC and LVS found no passed partition report, their `levels` check
  failed, and the ECO's run ran out of memory; `make signoff` now runs them in turn, but has not been
  run since.
- The 137,000 cells and 18 SRAMs of the plan are not met; one lane a
  partition is the count that comes nearest.
- The 12 runs of the top-level testbench take 35.4 s and 36.2 s one after
  another on one core of an idle machine (release 1.3's figure, on the
  patched copy; the frozen top's bench took 36.4 s and 37.9 s in release
  1.2), within the bench's 40 s, but 45 s to 52 s inside sign-off beside its
  other checks, which sign-off notes as over 40 s. The row stays open for
  that figure.
- The fix of R-46 flushes on `host_clk`'s edges, so `host_clk` must run
  during an APB reset (design review row R-47); no run stops a clock. A fetch
  held across two `line_first` strobes is taken as a line of the newest
  frame, as in release 1.2.
- The worst hold slack of the top after its ECOs is 0.028 ns, on the new
  synchronizer between two new clock leaves; it meets the limit, and no hold
  repair was made.
- The top's DRC ran without the kit's extra rules, as a release run does
  over 10,000 cells.
- Part of the top's RTL comparison rests on random cycles rather than a
  proof (*Verification*).
- The ECO chain has been run with one ECO. A second ECO's start on the first
  ECO's routed database is written into `flow/eco.mk` but has not been run.
- CI's trial time, 32 minutes, is still over the aim of about 30. Commits
  `b76d17d` and `df83621` change only the order and core counts of CI's
  steps to shorten it further; CI has not been timed since (a run of the
  scheduler with each step's command replaced by a short sleep passed all
  42 steps, and one with a failing step reported the seven that wait on it
  as not run).

## Using the repository

| Command | What it does |
|---|---|
| `make test` | model tests, unit testbenches and the top-level testbench, on `rtl/` and on the last ECO's patched copy |
| `make ci` | what CI runs on every landing (the test command) |
| `make synth-<level>` | synthesis of `scanout_partition` or `superion_fbc` (the frozen top) |
| `make layout-routed-<level>` | the layout flow through detailed routing, with the rule checks |
| `make eco` | the top's ECOs in `eco/`, each on the routed layout before it, through the last one's final layout |
| `make eco-src`, `make eco-synth`, `make test-bench-eco` | the last ECO's patched copy, its netlist, and the bench on it |
| `make equiv-<level>`, `make equiv-final-<level>` | equivalence of the synthesized and routed netlists; `<level>` may also be `superion_fbc_eco` |
| `make checks` | the project's own checks on the partition and the top after its ECOs, the yield rules included |
| `make signoff` | every level and ECO from a clean checkout to GDS, sign-off of `scanout_partition`, `superion_fbc` and `superion_fbc_eco` side by side, then the checks (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
| `make eco-paths` | slack of the paths through the registers that the last ECO changed, at the slow and fast corners |
| `make eco-frozen-<eco>` | take a reviewed list of frozen exceptions into `eco/<eco>/frozen.toml` |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of the released block: the partition and the top after its last ECO |
| `make handoff-readback` | reads the hand-off views back with the open tools |
| `make handoff-readback-shift` | reads back only the top's shift-mode timing views, which needs no parasitics |

### Adding the next ECO

The top as released in 1.2 stays frozen: `rtl/`, `tb/`, `design.json` and
the flow are not edited for a change made as an ECO. A new ECO goes into a
folder of its own, `eco/NN-name`, numbered after the last, with:

1. `rtl.patch` and `bench.patch`, each for `patch -p1` on `rtl/` and `tb/`
   with every earlier ECO's patches applied (write them with `git diff`
   between a copy of `build/eco/<last>/src` and its edited copy, paths
   starting `a/rtl/`, `a/tb/`); test data that the bench reads goes into
   `tests/cases/` with its generator;
2. `design.json`, the last ECO's design file with its paths moved to
   `build/eco/NN-name/src/` and any new case data listed;
3. `settings.mk` (`SPARE_COLUMNS`, `SPARE_ROWS`) and `spares.tcl` for any
   spare cells that it adds, and a `README.rst` of what it changes and why.

`make eco` then applies every patch in order to a new copy, synthesizes it
and runs the ECO stage on the previous ECO's routed database; the stage stops
until `make eco-frozen-NN-name` has written the ECO's `frozen.toml` and that
list has been read. Finally `signoff/superion_fbc_eco.toml` is pointed at the
new folder (design file, `files`, the included `frozen.toml`), its goals are
set to what the new fix and its spares need with their reasons, and the
survivors of its mutant draw get rows of their own in `signoff/pending`.

Required tools: the `signoff` command (the project's sign-off; only its
SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with the IHP SG13G2
PDK, Verilator, KLayout, GNU patch and Python 3 with pytest. The tools for synthesis,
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
