Release sign-off
================

This is the release run of release 1.0. ``make signoff
SIGNOFF_ARGS=--record`` ran in a fresh clone of commit ``83997e7``, beside
the lock folder and with an empty home folder, and took 69 minutes. It
synthesized and laid out both levels from the RTL, ran ``signoff run`` on the
partition and then on the top, ran the project's checks (``make checks``) on
the two final layouts, and renewed ``runs/signoff.csv``. ``make handoff`` and
``make handoff-readback`` then wrote and read back the views of these
layouts (*Integration notes*).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS scanout_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  rtl          7 of 7 items passed, 1980 s
   PASS  drc          3 of 3 items passed, 2109 s
   SIGNOFF OPEN superion_fbc (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
   clock tree: insertion 3.416 ns (limit 5.1), skew 0.330 ns (limit 0.7)
   flat timing: func   slow        0.271        0.000      0.134        0.000
   flat timing: func   fast        2.142        0.000      0.044        0.000
   scan chains: longest top chain scan_in[9] 1760 flops, 0.985 times the longest partition chain (1787)
   signoff: every level passed

The partition is signed off, with the kit's extra DRC rules. The top's only
open item is its outline, 7.77 mm² against 7 mm², listed in
``signoff/pending``, so the release is not signed off and ``signoff run
--release`` was not run. The yield-rule check (``flow/check_rules.py``), run
on the two final DEF files after the run, found no shape on a reserved track,
no clock-trunk wire below Metal4 beyond pin access and no padding violation
at either level.

Commit ``83997e7`` differs in its RTL from ``a85d56e`` (run record *Clean
sign-off with the spare record slots*) only in the APB registers, which now
refuse a ``START`` while they see the core in reset, and in a check of that in
``reset_core``. The partition's final DEF is byte for byte that of the run
before. The top's layout moved with its netlist, and its clock tree came out
0.5 ns shallower and 0.2 ns tighter, while its worst setup path lost 0.12 ns.

================================= ============== ============== ==============
Figure                            Partition      Top            Before (18)
================================= ============== ============== ==============
Verdict                           PASS           OPEN (outline) PASS, OPEN
Setup slack, every mode, corner   +0.533 ns      +0.144 ns      +0.533, +0.267
Hold slack, every mode, corner    +0.037 ns      +0.051 ns      +0.037, +0.045
Static IR drop                    0.189%         0.161%         0.189%, 0.151%
Power on the workload             40.5 mW        277.5 mW       40.5, 278.1
Die                               1.009 mm²      7.765 mm²      1.009, 7.765
Utilization                       62.2%          64.3%          62.2%, 64.6%
Placed cells                      26,385         106,756        26,385, 107,859
Logic cells, all levels           20,992         170,604        170,299
Line and branch coverage          99.2%, 98.3%   99.5%, 98.6%   top 99.5, 98.6
Mutants caught, general draw      28 of 30       26 of 30       28, 26 of 30
Mutants caught, control draw      17 of 20       20 of 20       17, 20 of 20
Flat insertion and skew                          3.416, 0.330   3.924, 0.546
Flat setup, func, slow                           +0.271 ns      +0.291 ns
Least SRAM lead                   0.228 ns       0.134 ns       0.228, 0.140
Scan chains, longest                             1,787 flops    1,787 flops
================================= ============== ============== ==============

The survivors of the mutant draws are those of run 18: four at the top and
five in the partition, listed in *Verification*. The top's RTL comparison
rests 16 of 51,119 points on random cycles, all in the merge buffer's port
data. The top's DRC ran without the kit's extra rules.

A trial of ``.ci/run`` in a clean clone of commit ``83997e7`` with an empty
home folder, made after this run, passed all 31 steps in 30 minutes, and its
final DEF files of both levels were byte for byte those of this run.
