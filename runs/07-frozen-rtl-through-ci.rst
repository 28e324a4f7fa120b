Frozen RTL through the CI flow
==============================

A clean clone of commit ``cf047e7`` (RTL frozen at ``6b3ce2c``) ran
``.ci/run`` with an empty home folder, as CI does, and took both levels from
synthesis through detailed routing and the final layout, with sign-off's
layout and timing checks on each. It was the first layout of the top made from
the frozen RTL. The steps before layout passed: the testbenches, the function
sign-off of both levels with coverage and mutants, synthesis, early sign-off
and the partition's equivalence proofs.

.. code-block:: text

   check_rules: reading build/superion_fbc/routed.def
   reserved tracks: 0 shapes
         clknet_0__000341_ on Metal3 (2504.06, 1238.9, 2506.66, 1239.1)
   clock trunks: 1258 nets, 1 wires below Metal4 beyond pin access
   padding: 35009 padded cells, 0 violations

   FAIL  slack        45 of 46 items passed, 509 s
           fail pending/recovery/*: nothing fails under the pending row superion_fbc:slack:recovery/*: remove the row
   figures: setup_slack_ns=0.14274 hold_slack_ns=0.018918 timed_endpoints=88496

Two results changed the pending list. The top's yield-rule check found one
clock-trunk wire on Metal3, which the earlier layouts did not have, and it now
stands in ``signoff/pending`` with its cause still to be found. The top met
setup and hold in every mode and corner, also the shift hold that the layout
of record 05 missed by 2 ps, so neither that row nor the older recovery row
belongs in the list any more.

=============================== ============= =============
Figure                          Partition     Top
=============================== ============= =============
Setup slack                     met           +0.143 ns
Hold slack                      met           +0.019 ns
Router DRC                      0             0
Yield-rule check                0             1 trunk wire
Time of the step in CI          1 to 5 min    16 min
=============================== ============= =============

The partition's layout checks passed in 297 s. The whole trial took about 70
minutes on a machine shared with two sign-off runs.
