Release 1.1 sign-off
====================

This is the release run of release 1.1. ``make signoff
SIGNOFF_ARGS=--record`` ran in a fresh clone of commit ``968d796``, beside
the lock folder and with an empty home folder, and took 60 minutes. It
synthesized and laid out both levels from the RTL, ran ``signoff run`` on the
partition and then on the top, ran the project's checks (``make checks``) on
the two final layouts, and renewed ``runs/signoff.csv``. ``make handoff`` and
``make handoff-readback`` then wrote and read back the views of these
layouts (*Integration notes*).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  drc          3 of 3 items passed, 1524 s
   SIGNOFF PASS scanout_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 1530 s
   PASS  rtl          7 of 7 items passed, 1626 s
           note: not a full proof: 24 of 48576 compare points rest on 20000 random cycles (u_recompress.copy_write_address[12], ...)
   OPEN  mutants      1 of 2 items passed, 1733 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent, 1 set aside)
   SIGNOFF OPEN superion_fbc (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
   clock tree: insertion 3.978 ns (limit 5.1), skew 0.630 ns (limit 0.7)
   flat timing: func   slow       -0.000        0.000      0.238        0.000
   flat timing: func   fast       -0.000        0.000      0.087        0.000
   scan chains: longest top chain scan_in[9] 1297 flops, 1.022 times the longest partition chain (1269)
   signoff: every level passed

The partition is signed off, with the kit's extra DRC rules. The top's only
open item is its mutant score: the general draw catches 23 of 30 against
26, and ``signoff/pending`` lists the score with each survivor. The
top-level testbench is held fixed for this release, so no survivor got a
better test, the release is not signed off, and ``signoff run --release``
was not run. The yield-rule check (``flow/check_rules.py``), run on the two
final DEF files after the run, found no shape on a reserved track, no
clock-trunk wire below Metal4 beyond pin access and no padding violation at
either level.

The final DEF files of both levels are byte for byte those of the layouts
on which the dies were chosen (run record *Area levers of release 1.1*).

Before and after
----------------

=================================== ====================== ======================
Figure                              Release 1.0            Release 1.1
=================================== ====================== ======================
Partition die                       1170.72 x 861.84 µm    1170.72 x 748.44 µm
Top die                             4788.48 x 1621.62 µm,  4788.48 x 1451.52 µm,
                                    7.77 mm²               6.95 mm²
Standard cells as placed            0.427 and 1.845 mm²    0.340 and 1.558 mm²
Cells as placed                     212,296                161,684
                                    (4 x 26,385 + 106,756) (4 x 20,117 + 81,216)
Utilization                         62.2% and 64.3%        61.6% and 61.2%
Setup slack                         +0.533 and +0.144 ns   0 and 0 ns (latch
                                                           writes borrow time)
Hold slack                          +0.037 and +0.051 ns   +0.084 and +0.081 ns
Flat skew and insertion             0.330 and 3.416 ns     0.630 and 3.978 ns
Static IR drop                      0.189% and 0.161%      0.162% and 0.106%
Power, a partition (estimate)       40.55 mW               23.48 mW
Power, whole block (estimate)       277.5 mW               144.4 mW
Coverage at the top                 99.5% and 98.6%        99.5% and 98.7%
Mutants, top                        26 of 30, 20 of 20     23 of 30, 20 of 20
Mutants, partition                  28 of 30, 17 of 20     29 of 30, 17 of 20
Longest scan chain                  1,787 flops            1,297 flops
RTL comparison on random cycles     16 of 51,119 points    24 of 48,576 points
=================================== ====================== ======================

The first figure of a pair is the partition's and the second the top's.

Power fell by 48%. The clock gates stop the clock pins of every bank that
holds its value, which is the likely cause, but the runs did not split the
power of release 1.0 by kind, so the share of the gates was not measured.
The figures are estimates from the typical corner with activity from the
workload run and no cell delays, and the top counts each partition with the
figure of its own run.

What was not checked
--------------------

The top's DRC ran without the kit's extra rules, as in release 1.0. The
power figures are estimates, as above. No better test was written for the
mutant survivors.
