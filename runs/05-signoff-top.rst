Sign-off of the top
===================

The top of record 03 (``build/superion_fbc/final.def`` and ``final.gds``, with
the partition of record 04) went into ``signoff run signoff/superion_fbc.toml``
at eight cores. A first run on the same layout stopped after its antenna check
for a trial with diodes, and the layout was then made again from global
routing, byte for byte the same. This record holds the checks that had ended
when it was written, 17 minutes into the second run, before the DRC deck.

================ ======= ==================================================
Check            Result  Note
================ ======= ==================================================
lock, design     PASS
size, structure  PASS
placement, grid  PASS
bench, coverage  PASS
crossings        PASS
equiv            PASS
electrical       PASS
parasitics       PASS
corners          PASS
antenna          OPEN    five partition inputs over the cumulative ratio
slack            FAIL    44 of 46 items, see below
================ ======= ==================================================

.. code-block:: text

   fail hold/shift/fast_1p32V_m40C: -0.002226 ns (at least 0), u_recompress.u_host_fifo.write_gray[2]$_DFFE_PP0P_/Q to u_recompress.u_host_fifo.g_pointer_sync[2].u_write_sync.first_stage$_DFF_PP0_/D; 3 of 31393 endpoints miss, by 0.003023 ns in all
   fail pending/recovery/*: nothing fails under the pending row superion_fbc:slack:recovery/*: remove the row

Setup and hold pass in func at every corner, and so does the reset recovery
that was pending since placement, so its row is removed. In shift, three
paths from the host FIFO's Gray write pointer into its core synchronizers
miss hold by up to 2 ps at the fast corner. The host tree's root delay leaves
the host clock 0.03 ns ahead of the core clock at the slow corner, and the
repair on extracted wires runs in func alone, so nothing pads these paths.
The project's flat check, with the flow's nominal extraction, had them at
+0.028 ns. The fix is a hold repair in shift after routing, or a root delay
aligned at the fast corner too. The item stands in ``signoff/pending``.

The antenna item is described in ``doc/floorplan.rst`` (Antennas), and the
``levels`` item waits for the partition's record row. The DRC, LVS, power,
IR drop, gate-level and mutant checks had not ended, and the verdict is not
in this record.
