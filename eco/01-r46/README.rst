ECO 01: design review row R-46
==============================

What it changes
---------------

A pixel that the host FIFO took in the last host cycle before an APB reset
could stay in the FIFO: the flush took its target from the core's copy of the
write pointer when the window abort arrived, which can be earlier than that
pixel's step of the pointer. With this ECO the FIFO's write side registers
its close for the APB reset (``host_ready`` held low by the reset and no
pixel staged) one host cycle after the pointer's last step; the close crosses
to the core through a ``sync_cell``, and its rising edge starts the flush with
the pointer of that cycle as the target. The engine no longer starts the
flush. Four registers are added (*Superion-FBC design review*, rows R-46 and
R-47).

Files
-----

- ``rtl.patch``: ``rtl/host_fifo.sv`` and ``rtl/recompress_engine.sv``.
- ``bench.patch``: the case ``reset_last_pixel`` in the bench's ``reset_apb``
  run and its dispatch lines. The case's data lies in
  ``tests/cases/reset_last_pixel``, written by ``model/make_cases.py``.
- ``design.json``: the design file of the patched copy in
  ``build/eco/01-r46/src`` and its bench, with the case's data.
- ``settings.mk`` and ``spares.tcl``: the spare field, 64 groups on a grid of
  16 columns by 4 rows over the top's logic band, for the next fix in metal
  (*Superion-FBC floorplan*, section Spare cells).
- ``frozen.toml``: the ``[frozen]`` table against the top's routed layout
  as released in 1.2, written by ``flow/frozen_except.py`` from the ECO
  stage's list of changes (``make eco-frozen-01-r46``).

Why as an ECO
-------------

The fix touches the host FIFO's flush alone, so the top's routed layout as
released in 1.2 takes it without a new placement or clock tree: no start
cell moves or changes size, and only the changed nets are routed again.
