ECO 03: record buffer bound after a write-back
==============================================

What it changes
---------------

The record buffer lets the encoder store a word below the read-out of the
held record, the one at the head of the write-back, while that record is the
one unsent record (*Superion-FBC design review*, row R-52). The read-out
(``passed``) now falls to zero in the cycle in which the held record's
write-back ends (``held_written``, the engine's ``writeback_done``), since no
word of the record held next has been read by then. The encoder's words
wait for one cycle more after each write-back, and from the next cycle on the
read-out is the next record's first position, as before.

Files
-----

- ``rtl.patch``: ``rtl/record_buffer.sv`` and ``rtl/recompress_engine.sv``,
  on top of ECO 02.
- ``bench.patch``: the case ``record_switch`` (run ``gram_stall``). Its data
  lie in ``tests/cases/``, written by ``model/make_cases.py``.
- ``design.json``: the design file of the patched copy in
  ``build/eco/03-record-buffer/src`` and its bench, with the cases' data.
- ``settings.mk``: the reason of the ``[frozen]`` exceptions, the options of
  the patch writer and the spans of the stage's buffers. The ECO places no
  spare field of its own.
- ``frozen.toml``: the ``[frozen]`` table against ECO 02's routed layout,
  written by ``flow/frozen_except.py`` (``make eco-frozen-03-record-buffer``).

How the patch is made
---------------------

Only the seven ``passed`` registers take new input logic. Their cone reads
the engine's start of a write-back, which waits while the prefetch is in the
record's slice row and no spare is free. The random patterns never set that
term, so a net of ECO 02's layout that leaves it out has the same values.
``flow/eco_patch.py --match-support`` therefore takes a kept net for a new
one only where both read the same registers and ports, which finds the full
start signal of the layout. ``TAP_SPAN`` gives each new pin more than 300 µm
from its kept net a buffer beside the nearest pin of that net, so that the
new wires do not load nets whose timing is closed, such as the record
buffer's ``sending``, which drives its SRAM's enable.

Why as an ECO
-------------

The fix changes the input logic of seven registers and adds no register, so
ECO 02's routed layout takes it without a new placement or clock tree: no
start cell moves or changes size, and only the changed nets are routed
again.
