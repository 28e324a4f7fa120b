Partition sign-off with its figures recorded
============================================

The partition was run through ``signoff run signoff/scanout_partition.toml
-j 8 --record`` on the partition's final layout from the netlist of record
04, as the flow had last written it. It took 50 minutes, and the DRC deck
ended last, 3105 s after the start, while the top's sign-off and a CI trial
ran beside it.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3105 s
   PASS  lvs          11 of 11 items passed, 800 s
   PASS  ir           2 of 2 items passed, 603 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row scanout_partition:record: remove the row
           note: 16 figures were written to runs/signoff.csv, not compared

Every design check passed again. The run wrote its figures to
``runs/signoff.csv``, and the pending row that had waited for them then had
nothing under it, which the command counts as a failure of its own. The row is
removed, so the next whole run of the partition can end in SIGNOFF PASS; that
run has not been made. The top's ``levels`` check needs it.

==================== ============== ==============
Figure               Record 04      This run
==================== ============== ==============
Setup slack, slow    +0.361 ns      +0.361 ns
Hold slack           +0.094 ns      +0.094 ns
Power                               39.95 mW
Synthesized cells                   23,441
Cell area                           0.444 mm²
==================== ============== ==============
