Partial scan at the top
=======================

Every flop of both levels was a scan flop, and a scan flop is 14.5 µm² larger
than the plain flop with reset. The block still needs about 16% less
standard-cell area for its outline, and the decoder lane's history is being
tried as latch storage, which would shorten a partition chain to about 1,307
flops. The top's nine ``core_clk`` chains held 1,759 or 1,760 flops, over
the 1,437 that 10% above such a partition chain allows.

The scan swap now leaves the flops that ``SCAN_EXCLUDE`` names as plain
flops, and the stitch, which takes scan flops only, leaves them off the
chains. The top lists the encoder lane's two histories, the block-prediction
pixels of both lines and the upper cost unit's source history, 3,000 flops
(*Floorplan, power grid and clock plan*, section Scan). The partition lists
none.

Both levels were synthesized and laid out at two threads from this branch
to the final layout. The partition's floorplan log still reports 3,573
swapped flops on chains of 1,786 and 1,787. The top's logs give:

.. code-block:: text

   scan: 960 flops left out by pattern u_recompress.u_encoder.u_upper.history[*
   scan: 960 flops left out by pattern u_recompress.u_encoder.u_lower.history[*
   scan: 360 flops left out by pattern u_recompress.u_encoder.u_upper.recon_block[*
   scan: 360 flops left out by pattern u_recompress.u_encoder.u_lower.recon_block[*
   scan: 360 flops left out by pattern u_recompress.u_encoder.u_upper.u_cost.history[*
   scan: 13244 flops swapped for scan flops
   scan: 12839 flops on clock 'core_clk'
   scan: chain scan_in[16] -> scan_out[16] on core_clk, 1427 flops
   check_floorplan: superion_fbc: all passed
   scan chains: longest top chain scan_in[9] 1427 flops, 0.799 times the longest partition chain (1787)
   scan chains: PASS

The figures before come from a second run of the top through placement on
the same netlist with ``SCAN_EXCLUDE`` set empty on the make command line.
Areas are counted from the placed DEF files with the kit's LEF sizes, fill
left out. Placed timing is the func mode at the slow corner with placement
parasitics and ideal clocks.

======================================== ============== ==============
Figure                                   Every flop     Storage left
                                         scanned        out
======================================== ============== ==============
Scan flops at the top                    16,244         13,244
Longest top ``core_clk`` chain           1,760          1,427
Ratio to a partition chain (1,787)       0.985          0.799
Placed standard-cell area                1.792 mm²      1.741 mm²
Flops (scan and plain)                   1.032 mm²      0.988 mm²
Buffers and delay cells, placed          10,914         10,267
Placed utilization                       62.8%          61.4%
Placed setup slack, ``core_clk``         +0.24 ns       +0.22 ns
Placed recovery slack                    +0.52 ns       −0.29 ns
======================================== ============== ==============

The placed area fell by 0.051 mm² (2.9%), of which 0.0435 mm² is the
difference in flop size and 0.0065 mm² the 647 fewer buffers, in part of
the smaller ``scan_en`` tree.
The final layout holds 1.797 mm² of standard cells, against 1.845 mm² in
the release run, which puts the outline budget's weighted sum at about
3.53 mm² against 3.02 mm², so about 14% of the block's cell area must still
go.

The placed recovery path that misses runs from the engine's reset stage
(``u_recompress.u_engine_reset.released``) to
``u_recompress.u_record_buffer.staged_half``. It is met at the
final stage, where the flow reports a worst slack of +0.30 ns and the router
no DRC violation. The project's checks (``make checks``) passed on the final
layouts of both levels:

.. code-block:: text

   clock tree: insertion 3.555 ns (limit 5.1), skew 0.371 ns (limit 0.7)
   flat timing: func   slow        0.297        0.000      0.134        0.000
   flat timing: shift  fast       36.798        0.000      0.053        0.000
   == reset X check on the netlists passed

The floorplan check refused the fully scanned placement against the top's
patterns (``3000 excluded flops were swapped for scan flops``), and the judge
refused the real logs against settings without the cost unit's pattern (``360
flops were left out by u_recompress.u_encoder.u_upper.u_cost.history[*,
which the level's SCAN_EXCLUDE does not list``). A trial of the swap on a
two-flop netlist with a pattern that names nothing stopped with an error.

With the decoder history in latches, the chains will be 1,306 or 1,307 in
the partition and 1,319 or 1,320 at the top (1.010). The first four patterns
would then be enough (1,360, 1.041).

Sign-off's slack, electrical and equivalence checks passed on the final
layout, each in a run of its own. The final netlist, with its 3,000 plain
flops, was proved equal to the synthesized one (16,244 of 16,244 registers'
clocks and resets). Setup and hold had
slack of +0.155 and +0.062 ns against +0.144 and +0.051 ns in the release
run:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 471 s
   PASS  slack        45 of 45 items passed, 472 s
   figures: period_ns=6.4549 setup_slack_ns=0.15473 hold_slack_ns=0.062142
   PASS  equiv        6 of 6 items passed, 58 s

The rest of the sign-off was not run on this layout. The RTL comparison and
the gate-level simulation have not seen the plain flops yet, and no test
generator has been run on the netlist, so the coverage of the flops left out
by functional patterns is not measured.
