Clean sign-off of both levels
=============================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
``4a0e90f``, with an empty home folder, and took 57 minutes. It synthesized
and laid out both levels from the RTL, ran ``signoff run`` on the partition
and then on the top, and ran the project's checks (``make checks``) on the
two final layouts. It renewed ``runs/signoff.csv``. The lock check had no
lock folder beside the clone, so it was not applicable there.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1422 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS scanout_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS  slack        45 of 45 items passed, 441 s
   PASS  rtl          7 of 7 items passed, 1685 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN superion_fbc (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, faults, record
   clock tree: insertion 3.345 ns (limit 5.1), skew 0.297 ns (limit 0.7)
   flat timing: func   slow        0.391        0.000      0.125        0.000
   scan chains: longest top chain scan_in[9] 1651 flops, 0.924 times the longest partition chain (1787)
   signoff: every level passed

The partition is signed off. The top's only open item is its outline, 7.77
mm² against 7 mm², which stands in ``signoff/pending``. Every other check of
the top passed, among them the RTL comparison without any register listed as
moved, DRC without the kit's extra rules, LVS, gate-level simulation, IR drop
and both modes at every corner. The yield-rule check found 0 shapes on
reserved tracks, 0 clock-trunk wires below Metal4 beyond pin access and 0
padding violations at both levels.

A first clean run, at commit ``ec8df9c``, had the top's core two rows lower
(1606.50 µm), sized from the cells of the layout before it. Its clock tree
came out 1.2 ns deeper (insertion about 4.6 ns) and the top missed setup at
sign-off by 0.084 ns, on a path into the record buffer SRAM's address, which
the 5% variation on the deeper clock paths made late. The flow's own timing
had given +0.31 ns. The top's core was put back to 427 rows, where a trial
gave an insertion of 3.345 ns and +0.400 ns at sign-off, and the clean run
above was started on that. A run before that, at ``e016ccf``, stopped at the
partition's port-buffer item, because timing repair had taken out the buffer
of one chain input. Both were stopped before their ends.

================================= ============== ============== ==============
Figure                            Partition      Top            Before (08, 09)
================================= ============== ============== ==============
Verdict                           PASS           OPEN (outline) PASS, PASS
Setup slack, every mode, corner   +0.533 ns      +0.400 ns      +0.369, +0.097
Hold slack, every mode, corner    +0.037 ns      +0.042 ns      +0.051, +0.064
Static IR drop                    0.188%         0.161%         0.14%, 0.167%
Power on the workload             39.7 mW        292.5 mW       40.9, 298.5
Die                               1.009 mm²      7.765 mm²      1.080, 8.145
Utilization                       62.2%          61.3%          62.3%, 62.8%
Placed cells                      26,385         100,410        27,348, 103,424
Logic cells, all levels           20,992         165,527        169,023
Line and branch coverage          99.2%, 98.3%   99.5%, 98.4%   99.4%, 98.4%
Mutants caught, general draw      28 of 30       26 of 30       27 of 30
Mutants caught, control draw      17 of 20       20 of 20       20 of 20
Flat insertion and skew                          3.345, 0.297   3.503, 0.305
Least SRAM lead                   0.228 ns       0.114 ns       0.007 ns
Scan chains, longest                             1,787 flops    7,498 flops
================================= ============== ============== ==============

The top's power includes its four partitions. Its mutant draw left three
survivors: the known ``read_hazard`` case, an inverted term of a lane clock
enable's idle count, and a bit of the unpacker's slot count stuck at 1, which
came with the shorter unpacker ring. The partition's draw left the five that
*Verification* lists. None of them has a better test yet. The top's RTL
comparison still rests 16 of 48,010 points on random cycles, all of them in
the merge buffer's port data.

What this run did not cover: the narrow window of review row R-12 (235
pixels a kilocycle, listed in ``signoff/pending``), whose fix is specified
but not yet in the RTL, and the hand-off views, which were not written from
these layouts.

A trial of ``.ci/run`` in a clean clone of commit ``313154c``, which adds
only a fallback to the equivalence self-test and documents to ``4a0e90f``,
passed all 31 steps in 27 minutes, and its final DEF files of both levels
were byte for byte those of this run.
