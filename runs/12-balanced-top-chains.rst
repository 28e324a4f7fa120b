Nine core chains at the top
===========================

The top's ``core_clk`` flops were stitched into two chains of 7,497 and
7,498, so a load took four times as long as the partition chains of 1,855
needed. The top now has nine ``core_clk`` chains (``scan_in[16:8]``), and the
host and APB chains moved to bits 17 and 18. The count is derived in
*Floorplan, power grid and clock plan*, section Scan. The pin pairs stand in
nine equal stretches of the east side, and the stitch gives each chain the
stretch of flops level with its output pin.

The top was laid out from commit ``0f50e9d`` at four threads, on the
partition views of the run record *Partition with input diodes, signed off*,
to the final layout. The placed floorplan check
and the scan shift check passed:

.. code-block:: text

   chain: scan_in[8] -> scan_out[8] on core_clk, 1666 flops
   chain: scan_in[16] -> scan_out[16] on core_clk, 1667 flops
   scan_en: reaches 15345 scan flops, largest fanout 8
   check_floorplan: superion_fbc: all passed
   scan chains: longest top chain scan_in[16] 1667 flops, 0.899 times the longest partition chain (1855)
   scan chains: PASS

Each core chain ends within 35 µm (in y) of its output pin. Each still
starts at the west edge, so its input crosses the die from the east pin, as
the two chains did before.

The figures before come from the layout of the CI trial of commit
``6f90212``, which has the two chains (placed and final stage), and from the
run record *Whole sign-off of the top* (flat checks). Placed timing is the
func mode at the slow corner with placement parasitics. The shift figures at
placement were read from the same databases with the shift constraints.

======================================== ================= =================
Figure                                   Two chains        Nine chains
======================================== ================= =================
Longest top ``core_clk`` chain           7,498             1,667
Longest chain of the block               7,498             1,855 (partition)
Load at 20 MHz                           374.9 µs          92.75 µs
Placed setup WNS, func, slow             +0.215 ns         +0.197 ns
``scan_en`` tree at placement            2,589 buffers,    2,590 buffers,
                                         depth 20          depth 21
Shift hold at ``scan_out``, placed, fast +0.19 ns          +0.16 ns
Final setup WNS (flow report)            +0.19 ns          +0.33 ns
Flat timing, func slow setup and hold    +0.194, +0.150 ns +0.328, +0.150 ns
Flat timing, shift fast setup and hold   +36.598, +0.064   +36.513, +0.064
Flat clock insertion and skew            3.503, 0.305 ns   3.487, 0.349 ns
Router DRC                               0                 0
Yield-rule check                         0                 2 trunk wires
======================================== ================= =================

The yield-rule check failed on the routed top:

.. code-block:: text

   clknet_0__000341_ on Metal3 (2315.42, 1235.96, 2316.1, 1236.16)
   clknet_0__000341_ on Metal2 (2315.9, 1235.96, 2316.1, 1239.82)
   clock trunks: 1101 nets, 2 wires below Metal4 beyond pin access
   check_rules: 2 violations

The net leaves the root inverter of the recompress lanes' gated clock,
``clkbuf_0__000341_`` at (2314.08, 1239.84), which the new placement put among
the leaf nets of the core tree. Both of the inverter's nets carry the tree's
non-default rule, whose Metal4 spacing of 0.56 µm leaves the tracks beside
each wire empty. The input took the Metal4 track at x = 2315.52 µm and
core-clock leaf wires hold 2316.48 and 2316.96, so the output found no track
over its pin at 2316.00 and ran 3.8 µm down on Metal2, one row past the 3 µm
of pin access, before it reached Metal4. The run record *Frozen RTL through the CI flow* showed the same net
with one such wire in another place.
The violation follows the placement and not the chains, and it stands in
``signoff/pending`` until a fix for this net is found.

The other checks on this layout and its netlists passed:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 314 s
   PASS  slack        45 of 45 items passed, 316 s
   figures: period_ns=6.4549 setup_slack_ns=0.30972 hold_slack_ns=0.083796
   PASS  crossings    9 of 9 items passed, 76 s
   PASS  sdc          22 of 22 items passed, 136 s          (early, on the placed DEF)
   PASS  bench        17 of 17 items passed, 30 s
   == superion_fbc is equivalent to its RTL
   == the final superion_fbc is equivalent to its RTL
   == reset X check on the netlists passed
   == the scan check failed on the cut chain, as it should

Sign-off's setup and hold slack (+0.310 and +0.084 ns) compare with +0.097
and +0.064 ns in the run record *Whole sign-off of the top*. The whole
sign-off, with DRC, LVS, IR drop, gate-level simulation, mutants and the RTL
comparison, was not run on this layout.
