# Superion-FBC

Superion-FBC is the compressed frame-memory scanout decoder and partial-update
recompressor of a phone OLED display driver, on IHP SG13G2 at 154.92 MHz. It
reads 90 x 8 pixel slices stored as fixed 10-bit-per-pixel records in the
driver's frame memory, decodes one panel line of 1440 pixels every 396 core
cycles onto four 60-bit source-driver buses, and re-encodes every slice that a
host write touches. The block is hardened in two levels: `scanout_partition`,
placed four times along the south edge, and the top `superion_fbc`.

![Routed top level: the four partitions (hatched) along the south, the top's six SRAMs (hatched) along the north and the top's logic between them, coloured by unit](runs/superion_fbc_routed.png)

**Status: release 1.6. `scanout_partition` passes `signoff run --release`. The top `superion_fbc`, laid out from `rtl/`, passes every check of its release run but the mutant draw (25 of 30 against a bar of 26), which a `tool:` row holds open, so it is not signed off. One project check misses by 0.021 ns (below).**
Release 1.6 carries the fixes of design review rows R-46 and R-48 to R-52,
which releases 1.3 to 1.5 made as ECOs on the routed top, into `rtl/` and
the top's testbench, and lays the top out once from that RTL with the flow
as it stood. The partition's RTL and layout are release 1.2's. The released
block is `scanout_partition` and `superion_fbc`. The figures below come from
the sign-off runs and project checks of commit `0243c7a` (run record
*Release 1.6: the fixes in the RTL and a new layout of the top*), unless the
last column names another source. The commits after it change documents,
`runs/`, `make signoff`'s call of the checks (now with `-k`) and the APB
register smoke bench only. The release notes are in
[doc/release.rst](doc/release.rst).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup | 6.4549 ns, slack at least 0 | 0 at both levels: a write into the history latches borrows time and shows a slack of zero, and no path misses | sign-off |
| Hold, every mode and corner | at least 0 | partition +0.053 ns, top +0.031 ns (fast corner) | sign-off |
| Line time (`line_cycles`) | at most 396 cycles | 375 (the fetch takes 347) | testbench, `workload` |
| Strobe to first pixel | at most 16 cycles, constant | 16 on every line | testbench |
| Recompression | at least 892 pixels a kilocycle | 1131 on the workload; 1045, 989 and 913 at the lowest on windows three slice rows high of one, two and four slice columns (R-12) | testbench, `workload`, `narrow_window` |
| Core skew and insertion, flat | 0.7 ns and 5.1 ns | 0.504 ns and 4.056 ns | `make checks` |
| SRAM clock against its capture flops | 0.05 to 0.5 ns earlier | 0.159 to 0.521 ns earlier: the host FIFO's SRAM leads its latest capture register by 0.521 ns, the other thirteen lie within 0.159 to 0.445 ns | `make checks` (a listed miss) |
| Static IR drop | 1.5% a level | partition 0.163%, top 0.106% | sign-off |
| Yield-rule check | zero at every level | zero on both levels | `make checks` (`flow/check_rules.py` on the final layouts) |
| Utilization | 62% at both levels, within one point | 61.4% and 61.0% (60.97%, 1.03 points under 62%, on release 1.1's die without the spare field) | `flow/check_floorplan.py` on the final layouts |
| Outline | 3:1, within 7 mm2 | 4.79 x 1.45 mm, 6.95 mm2, 3.30:1, as in release 1.1 | sign-off |
| Cells as placed | about 137,000 | 159,846 (4 x 19,703 + 81,034) | sign-off |
| SRAMs | 18 | 14 (one lane a partition) | run record *Trial synthesis and the choice of LANES* |
| Scan shift, longest chain | within 10% of a partition chain | 1,298 flops at the top against 1,269 in a partition (1.023). The decoder history's latches and 3,000 flops of the encoder's pixel storage are not scanned | `make checks`, *Floorplan, power grid and clock plan*, section Scan |
| Power on the workload (estimate) | | 145.0 mW | sign-off, typical corner |

## Closed and open

Closed:
- The faults of design review rows R-46 and R-48 to R-52 are mended in
  `rtl/`. Each bench case fails on the release 1.2 RTL and passes on
  `rtl/`: `reset_last_pixel` in `reset_apb` (32 errors), `reset_host_start`
  in `reset_host` (64), `read_latency` and `record_switch` in `gram_stall`
  (40 and 35), and `window_below_frame` in `last_slice` (1125). `make
  check-reset-paths` finds 128 `core_clk` inputs that take the host reset
  as data on the release 1.2 RTL's netlist and none on the top's routed
  netlist.
- The top is laid out once from `rtl/` by the flow, from synthesis through
  routing, with no spare field.
- `make signoff SIGNOFF_ARGS=--release` in a clean clone of commit
  `0243c7a` rebuilt both levels, with the final DEF and netlists byte for
  byte equal to those of the `--record` run's build. `scanout_partition`:
  SIGNOFF PASS (29 checks, `lock` not applicable outside the project's
  workspace; 30 with it in the workspace). `superion_fbc`: 29 checks
  passed, DRC, LVS, IR drop, power, gate-level simulation, equivalence,
  crossings and the RTL comparison in `func` and `shift` at every corner
  among them, and the mutant draw failed (below). The partition's DRC ran
  with the kit's extra rules.
- `make checks` on the final layouts: reset X checks, flat timing (setup 0,
  hold +0.055 ns at the fast corner), scan shift, yield rules and host reset
  paths pass. The flat clock tree check fails on one SRAM (below).
- `make handoff` wrote the views of both levels from these layouts, and
  `make handoff-readback` read them back (*Integration notes*).
- CI (`.ci/run`) passed on commit `d23263d` in a clean clone with an empty
  home folder: 34 steps, 0 failed, in 17 minutes. On `26c35f6` the APB
  register smoke bench had failed, because it started a window below its
  16 active lines; `d23263d` moves that window up and expects the one below
  to be refused.

Open (each stands in `signoff/pending` with its figure, where it has a key):
- The host FIFO's SRAM is clocked 0.521 ns ahead of its latest capture
  register, 0.021 ns over the plan's 0.5 ns: its capture registers sit on
  clock leaves 0.225 ns apart, and the flow's tap step found no tap inside
  its window. The flow was not changed for the new layout
  (`clock_tree_sram_lead`).
- The mutant draw of the top is one below its bar: 25 of 30 in this build's
  function sign-off, `--record` run and `--release` run alike (26 in
  release 1.5's release run of the same RTL), so the top's release run
  ends with SIGNOFF FAIL. Mutants 2 and 14 change only what sign-off sets aside, but its
  analysis of them ends within its time limit in some runs and not in
  others. The row `superion_fbc:mutants:all` (a `tool:` row) holds the bar
  open for runs in which both count as survivors. The control draw catches
  20 of 20.
- Design review rows R-53 and R-54, found by reading the RTL for the causes
  of the mended faults: the core reset's levels in the APB registers feed
  `apb_pslverr`, `BUSY` and the start handshake as data, so a `START` at a
  core reset's edge can be lost with no report, and a `START` may survive
  two close core resets. Neither has a test or a fix.
- The clean `make signoff` failed on the two items above. Its project
  checks stopped at the clock tree check, so flat timing, scan shift, yield
  rules and host reset paths were run with `make -k checks` on the
  recorded build, whose layouts are the same; `make signoff` now runs the
  checks with `-k`.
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
  not show, with and without the fixes alike; these reports have not been
  traced.
- The top's layout has no spare cells, so a later fix starts from a new
  layout of the changed RTL. Without them, and with fewer cells than
  release 1.1's on the same die, the top's utilization is 60.97%, 0.03
  points below the one-point band around 62%.
- The top's DRC ran without the kit's extra rules, as a release run does
  over 10,000 cells.
- Part of the top's RTL comparison rests on random cycles rather than a
  proof (*Verification*).

## Using the repository

| Command | What it does |
|---|---|
| `make test` | model tests, unit testbenches and the top-level testbench |
| `make ci` | what CI runs on every landing (the test command) |
| `make synth-<level>` | synthesis of `scanout_partition` or `superion_fbc` |
| `make layout-routed-<level>` | the layout flow through detailed routing, with the rule checks |
| `make layout-results-<level>` | the final layout's DEF, GDS and netlist for sign-off |
| `make equiv-<level>`, `make equiv-final-<level>` | equivalence of the synthesized and routed netlists |
| `make checks` | the project's own checks on both levels, the yield rules and the host reset paths included |
| `make signoff` | both levels from a clean checkout to GDS, sign-off of `scanout_partition` and `superion_fbc` one after the other, then the checks (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels |
| `make handoff-readback` | reads the hand-off views back with the open tools |
| `make handoff-readback-shift` | reads back only the top's shift-mode timing views, which needs no parasitics |

The ECOs of releases 1.3 to 1.5 stay in `eco/`, with their stage scripts in
`flow/` (`flow/eco.mk` and the scripts that it names) and the configuration
`signoff/superion_fbc_eco.toml`. Make does not load them, CI does not run
them, and their patches no longer apply to `rtl/`. They run at commit
`e95340d` (release 1.5), whose README describes them.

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
| [doc/release.rst](doc/release.rst) | release notes of releases 1.0 to 1.6 |
| [runs/index.rst](runs/index.rst) | the table of runs and their records |
