ECO 02: four faults of the recompress path
==========================================

What it changes
---------------

The ECO mends four faults of the recompress path (*Superion-FBC design
review*, rows R-48 to R-51):

- Record buffer: the encoder may store a word below the read-out of the
  record being written back only while that record is the one unsent record.
  With a second complete record behind it, the encoder waits until the first
  has gone out, so that the record after next no longer overwrites the
  record before it.
- Window check: a ``START`` whose window reaches below ``ACTIVE_LINES`` is
  refused with ``STATUS.WIN_ERROR``, in place of the bound of 3200 lines.
- Host reset and a waiting ``START``: a host reset clears a ``START`` that
  waits in the core, or that reaches it during the reset, and reports it
  aborted.
- Host reset synchronizer: the host reset clears a new ``sync_cell``
  (``u_host_reset_catch``), and ``u_host_reset_sync``, now cleared by the
  core reset, takes its output to ``core_clk``. The host FIFO's read side and
  the engine see the host reset start and end on ``core_clk`` edges, so no
  multi-bit decision of the engine takes it asynchronously.

Files
-----

- ``rtl.patch``: ``rtl/record_buffer.sv``, ``rtl/recompress_engine.sv``,
  ``rtl/apb_registers.sv`` and ``rtl/host_fifo.sv``, on top of ECO 01.
- ``bench.patch``: the cases ``read_latency`` (run ``gram_stall``),
  ``window_below_frame`` (run ``last_slice``) and ``reset_host_start`` (run
  ``reset_host``), and in the frame memory model a latency stream of a
  case's own seed, a count of the engine's reads by slice and the record
  that a wrong word equals. Their data lie in ``tests/cases/``, written by
  ``model/make_cases.py``.
- ``design.json``: the design file of the patched copy in
  ``build/eco/02-recompress/src`` and its bench, with the cases' data.
- ``settings.mk``: the reason of the ``[frozen]`` exceptions and the options
  of the patch writer. The ECO places no spare field of its own.
- ``frozen.toml``: the ``[frozen]`` table against ECO 01's routed layout,
  written by ``flow/frozen_except.py`` (``make eco-frozen-02-recompress``).

How the patch is made
---------------------

The record buffer's change alters the encoder's ready, which 156 register
inputs read. ``flow/eco_patch.py --cut-points`` finds the net of the
start that carries the old ready, builds the new ready beside it and moves
that net's loads to it, in place of copying the input logic of every
register that reads it. The window check holds only on a page width of
exactly 1440, one random pattern in 2,048, so the patch writer's patterns
cannot tell the new bound from the old, and the three registers that read
the check take new input gates by name (``--rebuild``). The sign-off ``equiv``
check proves the result against the patched copy's netlist.

Why as an ECO
-------------

Each fix changes a few gates and adds two registers, so ECO 01's routed
layout takes them without a new placement or clock tree: no start cell moves
or changes size, and only the changed nets are routed again.
