# Superion-FBC

Superion-FBC is the compressed frame-memory scanout decoder and partial-update
recompressor of a phone OLED display driver, on IHP SG13G2 at 154.92 MHz. It
reads 90 x 8 pixel slices stored as fixed 10-bit-per-pixel records in the
driver's frame memory, decodes one panel line of 1440 pixels every 396 core
cycles onto four 60-bit source-driver buses, and re-encodes every slice that a
host write touches. The block is hardened in two levels: `scanout_partition`,
placed four times along the south edge, and the top `superion_fbc`.

![Routed top level: the four partitions (hatched) along the south, the top's six SRAMs (hatched) along the north and the top's logic between them, coloured by unit](runs/superion_fbc_routed.png)

**Status: not signed off.** The partition passes every check of its last
whole sign-off run. The top's last whole run is open (see below). RTL freeze
is declared at commit `6b3ce2c`. Figures come from the runs named in the
last column, on the layouts of run record 05 unless said otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup | 6.4549 ns, slack at least 0 | partition +0.361 ns, top +0.143 ns | sign-off: runs/06, and CI's layout checks on the frozen RTL |
| Hold, every mode and corner | at least 0 | partition +0.094 ns, top +0.019 ns (-0.002 ns in shift on the earlier layout of runs/05) | as above |
| Line time (`line_cycles`) | at most 396 cycles | 347 | testbench, `workload` |
| Strobe to first pixel | at most 16 cycles, constant | 16 on every line | testbench |
| Recompression | at least 892 pixels a kilocycle | 1022 (235 on a narrow window, R-12) | testbench, `workload`, `narrow_window` |
| Core skew and insertion, flat | 0.7 ns and 5.1 ns | 0.24 ns and 3.26 ns | `make check-clock-tree`, runs/03 |
| Static IR drop | 1.5% a level | partition 0.17% | sign-off, runs/04 |
| Yield-rule check | zero at both levels | zero at both levels | `flow/check_rules.py`, runs/03 |
| Utilization | 62% at both levels | 61.0% and 61.0% (placed) | `flow/check_floorplan.py` |
| Outline | 3:1, within 7 mm2 | 4.81 x 1.69 mm, 8.14 mm2, 2.84:1 | doc/floorplan.rst |
| Cells as placed | about 137,000 | about 212,000 (4 x 27,469 + 101,928) | runs/03 |
| SRAMs | 18 | 14 (one lane a partition) | runs/01 |

## Closed and open

Closed:
- RTL of every unit at full size. The top-level testbench (12 runs) passes in
  Verilator and the simulator, with 99.4% line and 98.4% branch coverage and
  27 of 30 mutants caught (20 of 20 in control logic).
- Both levels through clock tree, routing and GDS, with no router DRC,
  antenna or yield-rule violation, the flat clock tree within its targets and
  flat setup and hold met in both modes.
- The partition's whole sign-off: every design check passes.
- Equivalence of the synthesized and routed netlists of both levels to the
  RTL.

Open (each stands in `signoff/pending` with its figure):
- The top's antenna check: five nets into partition inputs exceed the
  cumulative ratio that sign-off counts through the partition's own metal.
- One clock-trunk wire of 2.6 um on Metal3 at the top, in the layout made
  from the frozen RTL, which the yield-rule check counts.
- The narrow, tall window of design review row R-12 runs at 235 pixels a
  kilocycle, because each record waits in the single record buffer until
  scanout leaves its row.
- The block is larger than planned (runs/01), so the 7 mm2 outline, the
  137,000 cells and the 18 SRAMs of the plan are not met. One lane a
  partition (14 SRAMs) is the count that comes nearest.
- The top's whole sign-off ran on a layout from the netlist of commit
  `389c49c`. The RTL changed in four commits after it (merge and record
  buffer timing), so that run does not judge the frozen RTL, and its verdict
  had not come when these figures were taken. CI takes the frozen RTL through
  routing and sign-off's layout and timing checks at both levels.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | model tests, unit testbenches and the top-level testbench |
| `make ci` | what CI runs on every landing (the test command) |
| `make synth-<level>` | synthesis of `scanout_partition` or `superion_fbc` |
| `make layout-routed-<level>` | the layout flow through detailed routing, with the rule checks |
| `make equiv-<level>`, `make equiv-final-<level>` | equivalence of the synthesized and routed netlists |
| `make checks` | the project's own checks on the layout databases |
| `make signoff` | every level from its netlist to GDS, then sign-off and the checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels |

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
| [doc/model.rst](doc/model.rst) | the reference model and the test cases |
| [doc/constraints.rst](doc/constraints.rst) | budgets and exceptions by mode |
| [doc/floorplan.rst](doc/floorplan.rst) | floorplan, power grid, yield rules and clock plan |
| [doc/checks.rst](doc/checks.rst) | the project's own checks |
| [doc/integration.rst](doc/integration.rst) | integration notes and hand-off views |
| [runs/index.rst](runs/index.rst) | the table of runs and their records |
