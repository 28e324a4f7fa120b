# Superion-FBC

Superion-FBC is the compressed frame-memory scanout decoder and partial-update
recompressor of a phone OLED display driver, on IHP SG13G2 at 154.92 MHz. It
reads 90 x 8 pixel slices stored as fixed 10-bit-per-pixel records in the
driver's frame memory, decodes one panel line of 1440 pixels every 396 core
cycles onto four 60-bit source-driver buses, and re-encodes every slice that a
host write touches. The block is hardened in two levels: `scanout_partition`,
placed four times along the south edge, and the top `superion_fbc`.

![Placed top level: the four partitions (hatched) along the south, the top's SRAMs (hatched) and logic in the north strip](runs/superion_fbc_placed.png)

**Status: not signed off.** Nothing has passed a whole sign-off run yet. The
testbench figures below come from commit `fb20815` and the layout figures from
commit `a1e17bf`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 154.92 MHz (6.4549 ns) | see the run records | runs/ |
| Line time (`line_cycles`) | at most 396 cycles | 347 | top-level testbench, `workload` |
| Strobe to first pixel | at most 16 cycles, constant | 16 on every line | top-level testbench |
| Recompression | at least 892 pixels a kilocycle | 1022 | top-level testbench, `workload` |
| Cells as placed | about 137,000 | about 202,000 (4 x 26,119 + 97,768) | placement, runs/ |
| SRAMs | 18 | 14 (one lane a partition) | runs/01-trial-synthesis.rst |
| Outline | 3:1, within 7 mm2 | 4.81 x 1.69 mm, 8.14 mm2, 2.84:1 | doc/floorplan.rst |
| Utilization | 62% at both levels | 61.0% and 61.0% | floorplan check |
| Core skew and insertion | 0.7 ns and 5.1 ns | not met yet | checks/ |
| Static IR drop | 1.5% a level | not measured yet | |
| Yield-rule check | zero at both levels | zero on the trial routing | flow/check_rules.py |

## Closed and open

Closed:
- RTL of every unit at full size, passing its unit testbench and the
  top-level testbench (11 runs) in Verilator and the simulator, with line
  coverage of 99.4% and branch coverage of 98.4%.
- Sign-off's `design`, `bench` and `coverage` checks at both levels.
- Placement of both levels on their designed floorplans at the full clock.

Open:
- Mutants: 25 of 30 caught in the general draw, 26 needed (listed in
  `signoff/pending`).
- The design is larger than planned (see runs/01-trial-synthesis.rst), so
  the 7 mm2 outline and the 18 SRAMs of the plan are not met.
- A narrow, tall window runs behind scanout at a fraction of the target
  rate (design review row R-12).
- Clock tree, routing, sign-off in full, IR drop and the hand-off views.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | model tests, unit testbenches and the top-level testbench |
| `make ci` | what CI runs on every landing (the test command) |
| `make synth-<level>` | synthesis of `scanout_partition` or `superion_fbc` |
| `make layout-placed-<level>` | the layout flow to placement, with the floorplan check |
| `make checks` | the project's own checks on the layout databases |
| `signoff run signoff/<level>.toml` | the sign-off of a level |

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
| [runs/](runs/) | run records |
