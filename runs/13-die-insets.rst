Outline attempt 2: die insets
=============================

At 62% utilization every standard cell and SRAM is already counted in the
core, so the floorplan's share of the outline is what lies outside the
cores: the insets between die and core at both levels, the rounding of the
core heights and the south channel. The die sizes of run record *Whole
sign-off of the top* had a core inset of 15.36 µm (32 sites) and 15.12 µm
(4 rows) at both levels, and the four partitions alone lost 0.063 mm² each
to them.

The insets were cut to 4.80 µm (10 sites) and 3.78 µm (one row) at both
levels. The pins still sit on the die edge, and their buffers stand in the
core, in the south channel or beside the pins, as before. The partition's
core height was derived again from its cells as placed at 62% (58 steps of
15.12 µm). The top's south channel went from 30.24 to 26.46 µm, so that the
partitions keep a y origin on the 15.12 µm grid (30.24 µm), and the top's
core height was derived again at 62%, rounded to a whole row. The netlists
are those of the frozen RTL, and the flow is that of run record *SRAM clock
buffers* with the clock-cell hold and the spacing rule taken off the clock
nets.

=============================== ================= =================
Figure                          Before            After
=============================== ================= =================
Partition die                   1170.72 x 922.32  1170.72 x 884.52
Partition die area              1.080 mm²         1.036 mm²
Partition utilization, final    62.3%             62.1%
Partition setup, placed         +0.388 ns         +0.387 ns
Partition setup, final (flow)   +0.25 ns          +0.50 ns
Top die                         4809.60 x 1693.44 4788.48 x 1644.30
Top die area                    8.145 mm²         7.874 mm²
Top utilization, final          62.8%             61.7%
Top setup, placed               +0.215 ns         +0.194 ns
Top setup, final (flow)         +0.28 ns          +0.34 ns
Router DRC, both levels         0                 0
Yield-rule check, both levels   0                 0
Floorplan check, placed         pass              pass
=============================== ================= =================

The "before" figures of the final layouts are those of run record *SRAM
clock buffers*, on the same netlists. The top's final utilization came out
at 61.7%, under 62%, because its core height was derived from the cells of
the layout signed off before, which had 0.02 mm² more repair buffers.

The attempt takes 0.27 mm² (3.3%) off the top, which leaves it 0.87 mm² over
the outline. It is kept, because it costs no timing and no routing, and the
flat clock check passed on the trial (insertion 3.595 ns, skew 0.386 ns, SRAM
leads 0.063 ns and more). Sign-off was not run on this trial.
