# Superion-FBC

Superion-FBC is the compressed frame-memory scanout decoder and partial-update
recompressor of a phone OLED display driver, on IHP SG13G2 at 154.92 MHz. It
reads 90 x 8 pixel slices stored as fixed 10-bit-per-pixel records in the
driver's frame memory, decodes one panel line of 1440 pixels every 396 core
cycles onto four 60-bit source-driver buses, and re-encodes every slice that a
host write touches. The block is hardened in two levels: `scanout_partition`,
placed four times along the south edge, and the top `superion_fbc`.

![Routed top level: the four partitions (hatched) along the south, the top's six SRAMs (hatched) along the north and the top's logic between them, coloured by unit](runs/superion_fbc_routed.png)

The ECOs on that top, with their new cells drawn enlarged: ECO 03's in blue,
ECO 02's in red, ECO 01's in white and the 64 groups of the spare field in
black:

![The ECOs on the routed top: ECO 03's new cells in blue along the north of the logic band in the west, ECO 02's in red in the west and along the north of the logic band, ECO 01's in white near the host FIFO in the north-west, spare groups in black over the logic band](runs/superion_fbc_eco.png)

**Status: release 1.5. All three configurations pass `signoff run --release`: `scanout_partition`, the frozen top `superion_fbc` and the top after its ECOs `superion_fbc_eco`, the released block being the first and the last.**
Release 1.5 mends the record buffer's bound after a write-back (design
review row R-52) by a third ECO on release 1.4's routed top: in the cycle
after a write-back ends, a word of the record after next no longer goes
into a slot of the next record before that record is sent. The top as
released in 1.2 stays the frozen design: `rtl/`, `tb/`, `design.json` and
the scripts that build the top are release 1.2's, and make builds it from
them. Each fix since lives in `eco/` as an RTL patch and a bench patch with
the ECO's design file and frozen table: `eco/01-r46` (release 1.3),
`eco/02-recompress` (release 1.4) and `eco/03-record-buffer` (release 1.5),
each on the routed layout of the one before. Make applies the patches to a
copy under `build/`, synthesizes the copy and runs each ECO stage in turn.
Three sign-off configurations stand: `scanout_partition`, `superion_fbc`
(the frozen top, with release 1.2's bench) and `superion_fbc_eco` (the top
after its ECOs, with its own `[frozen]` table and goals). The released block
is `scanout_partition` and `superion_fbc_eco`. The figures below come from
the sign-off runs and project checks of commit `e8a76fb` and its
successors up to the release commit, which change documents,
`signoff/pending` and `runs/` only (run
record *Release 1.5: ECO 03, the record buffer after a write-back*),
unless the last column names another source. The release notes are in
[doc/release.rst](doc/release.rst).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup | 6.4549 ns, slack at least 0 | 0 at every level: a write into the history latches borrows time and shows a slack of zero, and no path misses | sign-off |
| Hold, every mode and corner | at least 0 | partition +0.053 ns, top after its ECOs +0.034 ns (fast corner), frozen top +0.066 ns | sign-off |
| Line time (`line_cycles`) | at most 396 cycles | 375 (the fetch takes 347) | testbench, `workload` |
| Strobe to first pixel | at most 16 cycles, constant | 16 on every line | testbench |
| Recompression | at least 892 pixels a kilocycle | 1131 on the workload; 1045, 989 and 913 at the lowest on windows three slice rows high of one, two and four slice columns (R-12) | testbench, `workload`, `narrow_window` |
| Core skew and insertion, flat | 0.7 ns and 5.1 ns | 0.542 ns and 4.345 ns | `make checks` |
| SRAM clock against its capture flops | 0.05 to 0.5 ns earlier | 0.133 to 0.445 ns earlier | `make checks` |
| Static IR drop | 1.5% a level | partition 0.163%, top 0.121% | sign-off |
| Yield-rule check | zero at every level | zero on the partition and on the top after its ECOs | `make checks` (`flow/check_rules.py` on the final layouts) |
| Utilization | 62% at both levels, within one point | 61.4% and 61.8% (spare field and ECOs included) | sign-off, `flow/check_floorplan.py` |
| Outline | 3:1, within 7 mm2 | 4.79 x 1.45 mm, 6.95 mm2, 3.30:1, as in release 1.1 | sign-off |
| Cells as placed | about 137,000 | 162,394 (4 x 19,703 + 83,582, of which 784 spare cells and ties); 161,525 for the frozen top | sign-off |
| SRAMs | 18 | 14 (one lane a partition) | run record *Trial synthesis and the choice of LANES* |
| Scan shift, longest chain | within 10% of a partition chain | 1,297 flops at the top against 1,269 in a partition (1.022). The decoder history's latches and 3,000 flops of the encoder's pixel storage are not scanned | `make checks`, *Floorplan, power grid and clock plan*, section Scan |
| Power on the workload (estimate) | | 147.0 mW (146.9 mW for the frozen top) | sign-off, typical corner |

The goals of the last ECO (`eco/03-record-buffer`) on its frozen figures
against ECO 02's routed layout, in `signoff/superion_fbc_eco.toml`:

| Figure | Goal | Measured | Reason of the bound |
|---|---|---|---|
| `cells_moved` | at most 0 | 0 | the ECO places only new cells |
| `cells_resized` | at most 0 | 0 | no start cell changes size |
| `cells_added` | at most 46 | 46 | 34 gates of the patch for the seven read-out registers' new inputs, 6 buffers on the new gates' longest nets, 5 buffers for new pins more than 300 um from their kept nets, and one copy of a gate whose net is full |
| `cells_removed` | at most 32 | 32 | the gates of the old read-out cones that the patch leaves without loads |
| `nets_rerouted` | at most 129 | 129 | the 88 nets that the stage routes and 41 neighbours that the detailed router moved |

## Closed and open

Closed:
- The record buffer's bound after a write-back (design review row R-52),
  with `record_switch` in `gram_stall`, which fails on release 1.4 (word 0
  of record (1, 3) at home equal to record (1, 4)'s: 33 errors) and passes
  with `eco/03-record-buffer`. All twelve runs pass on the patched copy with
  release 1.4's figures.
- The four faults of the recompress path of release 1.3.1 (rows R-48 to
  R-51), each with its test in `eco/02-recompress`, and the reset crossing
  waivers, each naming the synchronizers that it reaches.
- `signoff run --release`: SIGNOFF PASS for `scanout_partition` (30 checks),
  the frozen top `superion_fbc` (31) and `superion_fbc_eco` (32), with DRC,
  LVS, IR drop, power, gate-level simulation and the RTL comparison in
  `func` and `shift` at every corner, and for the ECO top `equiv` of the
  final netlist against the patched copy's, the frozen-layout check against
  ECO 02's layout and the goals above. The partition's DRC ran with the
  kit's extra rules.
- The routed databases of ECO 01 and ECO 02 are rebuilt byte for byte (DEF
  and netlist) with the ECO stage of this release, which ECO 03 runs on.
- The top-level testbench's twelve runs took 27.2 s inside the release
  sign-off of the top after its ECOs, within the bench's 40 s.
- CI (`.ci/run`) passed on commit `6c352f2` in a clean clone with an empty
  home folder: 44 steps, 0 failed, in 20 minutes, ECO 03's stage included.

Open (each stands in `signoff/pending` with its figure, where it has a key):
- The mutant draw of the top after its ECOs sits at its bar: 26 of 30 in
  the release run, 25 in the `--record` run of the same build. Mutants 2
  and 14 change only what sign-off sets aside, but its analysis of them
  ends within its time limit in some runs and not in others (mutant 14,
  `staged_address` of the record buffer without its reset, in none of this
  release's runs). The row `superion_fbc_eco:mutants:all` (a `tool:` row)
  holds the bar open for runs in which both count as survivors; in the
  release run sign-off noted that nothing failed under it. The control draw
  catches 20 of 20.
- No clean `make signoff` has been run for this release; the three
  configurations were signed off one after another with `signoff run`.
- The 137,000 cells and 18 SRAMs of the plan are not met; one lane a
  partition is the count that comes nearest.
- The fix of R-46 flushes on `host_clk`'s edges, so `host_clk` must run
  during an APB reset (design review row R-47); no run stops a clock. A fetch
  held across two `line_first` strobes is taken as a line of the newest
  frame, as in release 1.2.
- The bench reaches each record buffer fault only at one start and seed.
  `record_switch` checks at the port that its switch came about, but not
  that the waiting record was complete then, so a change of timing can move
  it off the fault. A variant of `read_latency` (reads 1 to 8 cycles late
  with stalls) trips the bench's own check of `SPARES` and `COPY`, which
  allows 16 cycles from a decision to its first transfer, on the correct RTL
  (*Verification*, sections Cases of the recompress path faults and Case of
  the record buffer after a write-back).
- With reads up to 40 cycles late while scanout runs, the bench reports
  write-backs in the prefetch's zone and a `STATUS.COPY` that the port does
  not show, on the RTL of release 1.4 and 1.5 alike; these reports have not
  been traced.
- The ECO stage's patch writer matches logic on random patterns and misses a
  change that they cannot see; ECO 02 names the three registers of such a
  change, ECO 03 takes kept nets only where they read the same registers
  (`--match-support`), and the sign-off `equiv` check proves every ECO's
  result.
- The top's DRC ran without the kit's extra rules, as a release run does
  over 10,000 cells.
- Part of the top's RTL comparison rests on random cycles rather than a
  proof (*Verification*).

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
| `make checks` | the project's own checks on the partition and the top after its ECOs, the yield rules and the host reset paths included |
| `make signoff` | every level and ECO from a clean checkout to GDS, sign-off of `scanout_partition`, `superion_fbc` and `superion_fbc_eco` one after another, then the checks (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
| `make eco-paths` | slack of the paths through the registers that the last ECO changed, at the slow and fast corners; it finds only registers of the host FIFO and lists the others as absent |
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
3. `settings.mk` with `FROZEN_REASON` (the reason of the frozen table's
   exceptions, without apostrophes), and as needed `PATCH_OPTIONS` for
   `flow/eco_patch.py` (`--cut-points`, `--rebuild`, `--match-support`),
   `BUFFER_SPAN`, `TAP_SPAN` and a
   spare field's `SPARE_COLUMNS` and `SPARE_ROWS` with its `spares.tcl`;
   and a `README.rst` of what it changes and why.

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
| [doc/release.rst](doc/release.rst) | release notes of releases 1.0 to 1.5 |
| [runs/index.rst](runs/index.rst) | the table of runs and their records |
