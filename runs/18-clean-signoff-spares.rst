Clean sign-off with the spare record slots
==========================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
``a85d56e``, beside the lock folder and with an empty home folder, and took
65 minutes. It synthesized and laid out both levels from the RTL, ran
``signoff run`` on the partition and then on the top, ran the project's
checks (``make checks``) on the two final layouts, and renewed
``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1541 s
   SIGNOFF PASS scanout_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  slack        45 of 45 items passed, 380 s
   PASS  mutants      2 of 2 items passed, 1737 s
   PASS  rtl          7 of 7 items passed, 1993 s
   SIGNOFF OPEN superion_fbc (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
   clock tree: insertion 3.924 ns (limit 5.1), skew 0.546 ns (limit 0.7)
   flat timing: func   slow        0.291        0.000      0.134        0.000
   scan chains: longest top chain scan_in[9] 1760 flops, 0.985 times the longest partition chain (1787)
   signoff: every level passed

The partition is signed off, with the kit's extra DRC rules. The top's only
open item is still its outline, 7.77 mm² against 7 mm², listed in
``signoff/pending``. Every other check of the top passed, among them the
bench with the goals of the narrow windows, the RTL comparison, DRC without
the kit's extra rules, LVS, gate-level simulation, IR drop and both modes at
every corner. The yield-rule check (``flow/check_rules.py``), run on the
two final DEF files after the run, found no shape on a reserved track, no
clock-trunk wire below Metal4 beyond pin access and no padding violation at
either level. The partition's RTL did not change, and its layout and figures
are those of run record *Clean sign-off of both levels* except for power,
whose workload changed.

================================= ============== ============== ==============
Figure                            Partition      Top            Before (16)
================================= ============== ============== ==============
Verdict                           PASS           OPEN (outline) PASS, OPEN
Setup slack, every mode, corner   +0.533 ns      +0.267 ns      +0.533, +0.400
Hold slack, every mode, corner    +0.037 ns      +0.045 ns      +0.037, +0.042
Static IR drop                    0.189%         0.151%         0.188%, 0.161%
Power on the workload             40.5 mW        278.1 mW       39.7, 292.5
Die                               1.009 mm²      7.765 mm²      1.009, 7.765
Utilization                       62.2%          64.6%          62.2%, 61.3%
Placed cells                      26,385         107,859        26,385, 100,410
Logic cells, all levels           20,992         170,299        165,527
Line and branch coverage          99.2%, 98.3%   99.5%, 98.6%   top 99.5, 98.4
Mutants caught, general draw      28 of 30       26 of 30       28, 26 of 30
Mutants caught, control draw      17 of 20       20 of 20       17, 20 of 20
Flat insertion and skew                          3.924, 0.546   3.345, 0.297
Least SRAM lead                   0.228 ns       0.140 ns       0.228, 0.114
Scan chains, longest                             1,787 flops    1,787 flops
================================= ============== ============== ==============

The top's power includes its four partitions, and it fell because the
workload's windows now end sooner. The spare record slots added about 1,000
registers and 7% to the top's cell area, which its core takes at 64.6%
utilization (run record *Spare record slots for the narrow window*). The
top's clock tree came out 0.58 ns deeper than before and its skew 0.25 ns
wider, both within their limits. The nine top chains now hold 1,759 or 1,760
flops, still under the partition's 1,787.

The top's general mutant draw left four survivors: ``read_hazard`` stuck at
0, a bit of the unpacker's slot count stuck at 1, an inverted term of a lane
clock enable's idle count, and the launch condition of the underrun pulse
synchronizer stuck at 1. The partition's draw left the five that
*Verification* lists. None has a better test yet. The top's RTL comparison
rests 16 of 51,119 points on random cycles, all of them in the merge
buffer's port data.

Not covered by this run: the hand-off views, which ``make handoff`` writes
from these layouts afterwards, and ``.ci/run``, which was not tried on this
commit.
