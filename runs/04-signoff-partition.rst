Whole sign-off of the partition
===============================

The partition of record 03 (``build/scanout_partition/final.def`` and
``final.gds``, synthesized from commit ``389c49c``) went through
``signoff run signoff/scanout_partition.toml`` at four cores in 55 minutes,
most of it in the kit's DRC deck.

.. code-block:: text

   SIGNOFF FAIL scanout_partition (not signed off): 28 passed; failed: record; not applicable: frozen, rebuilt, levels, goals, faults
           error run: runs/signoff.csv has no row for scanout_partition: run once with --record, and commit it

Every check of the design passed. The one failure is the ``record`` check,
which wants the run's figures in ``runs/signoff.csv``. That row is written by
a run with ``--record``, which this run left out, so the item stands in
``signoff/pending`` until such a run. The top's ``levels`` check reads this
verdict, so the top cannot pass before it.

============================== ============== ==============================
Figure                         Value          Limit or note
============================== ============== ==============================
Setup slack, func, slow        +0.361 ns      0
Setup slack, func, typical     +1.424 ns      0
Hold slack, func, fast         +0.094 ns      0
Hold slack, shift, fast        +0.094 ns      0
Clock skew                     0.176 ns       registers of the partition
Clock latency, slow            1.795 ns
Clock-pin slew                 57.9 ps        150 ps at typical
Port skew                      0.126 ns
DRC and router violations      0 and 0
Static IR drop                 0.17%          1.5%
Power                          39.95 mW       the top's workload
Utilization                    62.3%
============================== ============== ==============================

Sign-off's setup slack matches the flow's own (+0.36 ns), and its hold slack
lies 0.011 ns under the +0.105 ns that the repair after routing reported.
