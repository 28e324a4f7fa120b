# Superion-FBC

Superion-FBC is the compressed frame-memory scanout decoder and partial-update
recompressor of a phone OLED display driver, on IHP SG13G2 at 154.92 MHz. It
reads 90 x 8 pixel slices stored as fixed 10-bit-per-pixel records in the
driver's frame memory, decodes one panel line of 1440 pixels every 396 core
cycles onto four 60-bit source-driver buses, and re-encodes every slice that a
host write touches. The block is hardened in two levels: `scanout_partition`,
placed four times along the south edge, and the top `superion_fbc`.

![Routed top level: the four partitions (hatched) along the south, the top's six SRAMs (hatched) along the north and the top's logic between them, coloured by unit](runs/superion_fbc_routed.png)

**Status: both levels signed off.** `signoff run` ends in SIGNOFF PASS for
`scanout_partition` (runs/08) and for `superion_fbc` (runs/09). The block still
misses the plan's size and one recompression case (see Open below). RTL freeze is declared at commit `6b3ce2c`. The
figures come from the runs named in the last column, on the layouts of run
records 08 (partition) and 09 (top), made from commit `3acebfe`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup | 6.4549 ns, slack at least 0 | partition +0.369 ns, top +0.097 ns | sign-off, runs/08 and runs/09 |
| Hold, every mode and corner | at least 0 | partition +0.051 ns, top +0.064 ns | as above |
| Line time (`line_cycles`) | at most 396 cycles | 375 (the fetch takes 347) | testbench, `workload` |
| Strobe to first pixel | at most 16 cycles, constant | 16 on every line | testbench |
| Recompression | at least 892 pixels a kilocycle | 1022 (235 on a narrow window, R-12) | testbench, `workload`, `narrow_window` |
| Core skew and insertion, flat | 0.7 ns and 5.1 ns | 0.305 ns and 3.503 ns | `make check-clock-tree`, runs/09 |
| SRAM clock against its capture flops | never later, at most 0.5 ns earlier | 0.007 to 0.218 ns earlier | `make check-clock-tree`, runs/09 |
| Static IR drop | 1.5% a level | partition 0.14%, top 0.167% | sign-off, runs/08 and runs/09 |
| Yield-rule check | zero at both levels | zero at both levels | `flow/check_rules.py`, runs/09 |
| Utilization | 62% at both levels | 62.3% and 62.8% (final) | `flow/check_floorplan.py`, runs/09 |
| Outline | 3:1, within 7 mm2 | 4.81 x 1.69 mm, 8.14 mm2, 2.84:1 | doc/floorplan.rst |
| Cells as placed | about 137,000 | 212,816 (4 x 27,348 + 103,424); 169,023 without buffers, ties and physical cells | sign-off, runs/08 and runs/09 |
| SRAMs | 18 | 14 (one lane a partition) | runs/01 |

## Closed and open

Closed:
- RTL of every unit at full size. The twelve runs of the top-level testbench
  for this RTL pass in Verilator and the simulator, with 99.4% line and 98.4% branch coverage and
  27 of 30 mutants caught (20 of 20 in control logic).
- The partition's whole sign-off: SIGNOFF PASS (runs/08), with the kit's
  extra DRC rules.
- The top's whole sign-off: SIGNOFF PASS (runs/09), in `func` and `shift`
  at every corner, with DRC, LVS, IR drop, power, gate-level simulation,
  mutants and the RTL comparison. The encoder's and merge buffer's registers
  are listed under `[[retimed]]`, because the RTL comparison reads their
  unpacked arrays under other names. The equivalence check proves both units.
- Both levels through scan, clock tree, routing and GDS, with no router DRC,
  antenna or yield-rule violation, the flat clock tree within its targets and
  flat setup and hold met in both modes (`make checks`, runs/09).
- Equivalence of the synthesized and routed netlists of both levels to the
  RTL.
- A trial of `.ci/run` in a clean clone of commit `6f90212` with an empty
  home folder passed all 30 steps in 38 minutes, and its final DEF files of
  both levels were byte for byte those that were signed off.

Open (each stands in `signoff/pending` with its figure, where it has a key):
- The top's `core_clk` flops now form nine scan chains of 1,666 or 1,667
  flops in place of two of 7,498 (runs/10), which widens `scan_in` and
  `scan_out` to 19 bits after the sign-off above. That layout passes the
  floorplan, scan shift, flat timing and clock tree checks, but the
  yield-rule check finds two clock-trunk wires below Metal4, and the top has
  not been through sign-off again.
- The narrow, tall window of design review row R-12 runs at 235 pixels a
  kilocycle, because each record waits in the single record buffer until
  scanout leaves its row. The fix, spare record slots in GRAM with a copy
  home, is specified in the plan and the interface, and the write-back model
  gives at least 908 pixels a kilocycle with it. It is not in the RTL. The
  testbench's runs for it (`narrow_window_1`, `narrow_window_2`,
  `narrow_window_4` and `reset_copy`) fail on this RTL, and sign-off's design
  check allows twelve runs, not sixteen (doc/verification.rst).
- The block is larger than planned (runs/01), so the 7 mm2 outline, the
  137,000 cells and the 18 SRAMs of the plan are not met. One lane a
  partition (14 SRAMs) is the count that comes nearest.
- The top's DRC ran without the kit's extra rules, as a release run does
  over 10,000 cells. The partition's ran with them.
- The merge buffer's second SRAM clock leads its earliest capture register by
  only 0.007 ns in the final layout, where the flow's estimate after the tree
  gave 0.136 ns. The flat clock check judges every layout, and a later layout
  can fail it.
- In the top's RTL comparison (runs/09), 16 points rest on random cycles
  rather than a proof, and 128 data inputs of that merge buffer bank were
  not compared in the random runs, because the RTL holds them at X there.
  They rest on the equivalence proof of the unit.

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
