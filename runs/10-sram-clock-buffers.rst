SRAM clock buffers
==================

In the top of run record *Whole sign-off of the top* the second merge buffer bank led its earliest
capture flop by only 0.007 ns, where the estimate after the clock tree had
given 0.119 ns. The leads of every SRAM were read at each stage of that
layout, with wires estimated from the placement after the tree, from the
global routes after global routing, and extracted in the final layout.

================================ ========= ============= =============
SRAM                             4_cts     5_1_grt       6_final
================================ ========= ============= =============
recompress decoder line store    0.136     0.136         0.143
encoder previous line            0.143     0.153         0.154
host FIFO                        0.128     0.155         0.172
merge buffer bank 0              0.150     0.155         0.096
merge buffer bank 1              0.119     0.074         0.007
record buffer                    0.116     0.127         0.125
================================ ========= ============= =============

The SRAM's clock arrival moved, not its flops': bank 1 went from 3.141 ns to
3.198 ns and 3.256 ns, while its earliest flop stayed at 3.26 ns. The scripts
after the tree had hung its clock pin on a net two levels up the tree, and
that net's wire ran into the crowded field of SRAM pins, where the estimate
missed both its length and its layers. No single later stage caused it: the
loss came in two steps, at global routing and at detailed routing.

Each SRAM's read clock pin now gets a buffer of its own (``sg13g2_buf_4``)
in front of the pin, just outside the keep-out, and the scripts move that
buffer's input along the tree instead of the SRAM pin, with a margin of
0.1 ns. The SRAM's own net is then a few microns long, and the long wire
drives only the buffer's input. The flat clock check now also requires a lead
of at least 0.05 ns, and its own test shows it failing on 0.03 ns.

A trial took both levels from the clock tree to the final layout with the
buffers, on the netlists of the two signed-off layouts.

================================ ========= ============= =============
SRAM                             4_cts     5_1_grt       6_final
================================ ========= ============= =============
partition line store             0.132     0.141         0.143
partition input buffer           0.157     0.128         0.153
recompress decoder line store    0.132     0.119         0.122
encoder previous line            0.178     0.166         0.134
host FIFO                        0.099     0.100         0.102
merge buffer bank 0              0.115     0.112         0.100
merge buffer bank 1              0.197     0.205         0.251
record buffer                    0.229     0.217         0.239
================================ ========= ============= =============

Every lead stayed within 0.05 ns of its estimate after the tree, and the
least is 0.100 ns. The flow's own final report gave a worst setup slack of
+0.25 ns for the partition and +0.28 ns for the top (+0.19 ns before), the
router left no DRC violation at either level, and the yield-rule check
passed at both (0 shapes on reserved tracks, 0 low trunk wires, 0 padding
violations). Sign-off was not run on this trial, and hold was not read.

A second trial, with the floorplan of run record *Outline attempt 2: die
insets*, took the second merge buffer bank from 0.137 ns after the tree to
0.063 ns in the final layout, while the partition's SRAMs stayed at 0.164 ns
and more. The margin of the moves was therefore raised from 0.1 to 0.15 ns.

With the margin at 0.15 ns, the layout of the RTL with the smaller decoder
lane lost 0.146 ns at the partition's input buffer (0.152 ns after the tree,
0.006 ns final) and 0.177 ns at the second merge bank, and at 0.25 ns two
SRAMs then ended over 0.5 ns. The arrivals along the paths showed that the
whole upper tree moved between estimate and extraction, so an SRAM whose
clock left the tree high up, apart from its capture flops' branch, moved
against them. The buffer's input is now hung on a net up the tree from the
SRAM's earliest capture flop, chosen for the middle of a window from 0.15 ns
before the earliest capture flop to 0.4 ns before the latest.

================================ =============
SRAM                             final
================================ =============
partition line store             0.160 to 0.235
partition input buffer           0.111 to 0.300
recompress decoder line store    0.252 to 0.320
encoder previous line            0.281 to 0.287
host FIFO                        0.260 to 0.287
merge buffer bank 0              0.280 to 0.321
merge buffer bank 1              0.103 to 0.423
record buffer                    0.229 to 0.287
================================ =============

The flat clock check passed on that layout (insertion 3.453 ns, skew
0.427 ns, every lead from 0.103 to 0.423 ns). After the tree the flow
reported each SRAM from 0.033 to 0.104 ns inside the window that it aimed at.
