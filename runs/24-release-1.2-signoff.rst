Release 1.2 sign-off
====================

This is the release run of release 1.2. ``make signoff
SIGNOFF_ARGS=--record`` ran in a fresh clone of commit ``ee4b341``, beside
the lock folder and with an empty home folder, and took 98 minutes, the last 50 of them beside the partition's release run. It
synthesized and laid out both levels from the RTL, ran ``signoff run`` on the
partition and then on the top, ran the project's checks (``make checks``) on
the two final layouts, and renewed ``runs/signoff.csv``. ``signoff run
--release`` ran on the partition as soon as its part of the run had ended,
and on the top after the run, each in the same clone with its own output
folder, on the same layouts and against the renewed record.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  parasitics   3 of 3 items passed, 78 s
   PASS  mutants      2 of 2 items passed, 1806 s
   PASS  drc          3 of 3 items passed, 2585 s
   SIGNOFF PASS scanout_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  parasitics   3 of 3 items passed, 479 s
   PASS  drc          3 of 3 items passed, 2440 s
   PASS  mutants      2 of 2 items passed, 2498 s
   PASS  rtl          7 of 7 items passed, 2516 s
           note: not a full proof: 24 of 48582 compare points rest on 20000 random cycles (u_recompress.copy_write_address[12], ...)
   SIGNOFF PASS superion_fbc: 30 passed; not applicable: frozen, rebuilt, faults, record
   clock tree: insertion 4.345 ns (limit 5.1), skew 0.542 ns (limit 0.7)
   flat timing: func   slow       -0.000        0.000      0.224        0.000
   flat timing: func   fast       -0.000        0.000      0.080        0.000
   scan chains: longest top chain scan_in[9] 1297 flops, 1.022 times the longest partition chain (1269)
   signoff: every level passed

The release runs ended as follows:

.. code-block:: text

   SIGNOFF PASS scanout_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 2245 s
   PASS  drc          3 of 3 items passed, 2289 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS superion_fbc: 31 passed; not applicable: frozen, rebuilt, faults

Both levels are signed off, by ``make signoff`` and by their release runs. The yield-rule check
(``flow/check_rules.py``), run on the two final DEF files after the run,
found no shape on a reserved track, no clock-trunk wire below Metal4 beyond
pin access and no padding violation at either level.

Two runs came before it
-----------------------

A first ``make signoff``, without ``--record``, ran on commit ``5662a80``,
whose RTL and flow are those of the release. The partition passed every
check but ``record``: the RTL change of design review row R-44 moved its
layout, and the wire length came to 1.0491e+06 µm against the recorded
1.0862e+06. The top failed ``parasitics``, and ``levels`` and ``record``
with it:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 606 s
           fail slow_1p08V_125C: 1 of 83419 loaded nets have no or partial parasitics (unrouted or open?): net11370
   SIGNOFF FAIL superion_fbc (not signed off): 28 passed; failed: parasitics, levels, record; not applicable: frozen, rebuilt, faults

``net11370`` carries ``header_offset[1]`` of the recompress decoder's parser
from a max-capacitance buffer to eight loads. In sign-off's SPEF the driver
reaches one node and the loads hang together without it. The router's own
extraction of the same layout (``6_final.spef``) has the net whole, and LVS
of the GDS passed, so the wires touch. The DEF lists the net's Metal2
segments in an order in which OpenROAD's DEF reader joins the one from the
driver's via to the rest only in part. Swapping two of its lines was enough
for the reader to join it.

A clean run of the fix commit ``09bf904`` was stopped once the same layout
was known. Routing the net again after the routed repair gave the same
junction under four router seeds. The fix that stands is in the copy of each
final DEF for sign-off (``flow/order_def_wires.py``, *Floorplan, power grid
and clock plan*, section The DEF for sign-off): it extracts the DEF with
OpenROAD and writes the plain segments of each net that comes out open in
ascending order. On the top that leaves no open net of 83,419. Writing every
net of the partition in that order broke one net that the router's order
keeps whole, so only open nets are touched.

Mutants and coverage
--------------------

=================================== ====================== ======================
Figure                              Release 1.1            Release 1.2
=================================== ====================== ======================
Mutants, top, general draw          23 of 30               26 of 30
Mutants, top, control logic         20 of 20               20 of 20
Mutants, partition, general draw    29 of 30               29 of 30
Mutants, partition, control logic   17 of 20               18 of 20
Coverage at the top, lines          99.5%                  99.7%
Coverage at the top, branches       98.7%                  99.1%
=================================== ====================== ======================

Each survivor of release 1.2 changes nothing that an input can show, for the
reason on its row of ``signoff/pending`` and in the verification guide
(*Mutants of release 1.2*).

Global routing
--------------

The release 1.1 record did not read the global router's overflow. The final
congestion report of each level's global route (``5_1_grt.log``) gives:

============= ============================================= ===========================================
Level         Final congestion report (``5_1_grt.log``)     Over the router's derated capacity
============= ============================================= ===========================================
Partition     overflow 279 (Metal2 217, Metal3 33, Metal4   168 gcell edges by 194 tracks, all with
              23, Metal5 6), usage 28.3%                    free tracks
Top           overflow 6 (Metal2 1, Metal3 5), usage 29.8%  4 gcell edges by 5 tracks, all with free
                                                            tracks
============= ============================================= ===========================================

The overflow counts tracks over the capacity that the global router keeps
for detailed routing, and no gcell edge is short of tracks. Detailed routing
ended with no violation at either level.

Before and after
----------------

=================================== ====================== ======================
Figure                              Release 1.1            Release 1.2
=================================== ====================== ======================
Cells as placed                     161,684                161,525
                                    (4 x 20,117 + 81,216)  (4 x 19,703 + 82,713)
Utilization                         61.6% and 61.2%        61.4% and 61.6%
Setup slack                         0 and 0 ns (latch      0 and 0 ns (latch
                                    writes borrow time)    writes borrow time)
Hold slack                          +0.084 and +0.081 ns   +0.053 and +0.066 ns
Flat skew and insertion             0.630 and 3.978 ns     0.542 and 4.345 ns
Static IR drop                      0.162% and 0.106%      0.163% and 0.121%
Power, a partition (estimate)       23.48 mW               23.66 mW
Power, whole block (estimate)       144.4 mW               146.9 mW
Wire length                         1.086 and 4.313 m      1.049 and 4.343 m
Longest scan chain                  1,297 flops            1,297 flops
RTL comparison on random cycles     24 of 48,576 points    24 of 48,582 points
Bench runs, in sign-off             not recorded           70 s and 60 s
=================================== ====================== ======================

The first figure of a pair is the partition's and the second the top's. The
RTL changes of rows R-44 and R-45 add a gate term and a synchronizer, and
the layouts moved with them. The power figures are estimates from the
typical corner with activity from the workload run and no cell delays.

What was not checked
--------------------

The top's DRC ran without the kit's extra rules, as in release 1.1, and the
partition's release run also left them out, as a release run does over
10,000 cells; the partition's ``make signoff`` ran them. The power figures
are estimates. The bench runs took 60 and 70 seconds in the two sign-offs,
beside the other checks, over the bench's 40 seconds. The hand-off views
were not written again from these layouts. No CI trial of the release commit
was run before it landed.
