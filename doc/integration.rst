Integration notes
=================

Superion-FBC is delivered as one hard block, ``superion_fbc``, that holds
four placed copies of the hard partition ``scanout_partition``. This page
tells you what the chip around it must provide and which views the build
hands over.

Hand-off views
--------------

``make handoff`` builds every level and copies the views into
``build/handoff/``. The parasitics come from the sign-off runs, so run
``make signoff`` first.

=========== ======================================================= =====================
View        File                                                    Made by
=========== ======================================================= =====================
Layout      ``superion_fbc.gds`` (partitions merged in)             layout flow
Abstract    ``superion_fbc.lef``                                    layout flow
Timing      ``superion_fbc_slow.lib``, ``_typ.lib``, ``_fast.lib``  one session a corner
Netlist     ``superion_fbc.v`` (routed, partitions as cells)        layout flow
Parasitics  ``superion_fbc_<corner>.spef`` for each corner          sign-off extraction
Constraints ``superion_fbc_func.sdc``, ``superion_fbc_shift.sdc``   ``flow/superion_fbc``
=========== ======================================================= =====================

The partition's own views (LEF, Liberty for each corner, GDS and netlist) are
in the same folder with the prefix ``scanout_partition``. Flat timing across
the hierarchy needs both levels' netlists and parasitics.

Clocks and resets
-----------------

The three clocks are asynchronous to each other, and the block makes no
assumption about their phase. Each reset may be asserted at any time without
a clock; its release is synchronized inside the block. A reset of one domain
alone is allowed and has the outcomes given in *Superion-FBC interface*.

Drive ``line_strobe`` from the panel timing generator in the ``core_clk``
domain, at least 396 cycles apart, and assert ``line_first`` with the strobe
of the first blanking line of each frame. The first pixels of a line appear
on the source-driver bus exactly 16 core cycles after the strobe is sampled.

Frame memory
------------

The GRAM port expects a memory that can accept a request in every cycle and
returns read data in order. The frame occupies 716,800 words from
``GRAM_BASE``. Scanout takes 57% of the port's cycles, and recompression at
its full rate about 28%.

Power
-----

Both supply nets enter on TopMetal1 straps, and TopMetal2 is left empty for
the chip's own power grid. The static IR-drop limit of 3% is shared as 1.5%
inside the partitions and 1.5% at the top level. Every fourth Metal5 track
(multiples of 1.68 um from the block's origin) is kept empty for the driver's
gate-timing lines, so a chip-level route over the block must use the
remaining tracks.

Test
----

Scan is mux-D with nineteen chains (``scan_in[18:0]`` to ``scan_out[18:0]``),
each inside one clock domain. Hold ``scan_mode`` at 1 for the whole test,
which opens the clock gates and makes every reset come straight from its pin.
Shift at 20 MHz with ``scan_en`` at 1.

============ ============ ============ ======================================
Chains       Clock        Flops        Registers
============ ============ ============ ======================================
0 to 7       ``core_clk`` 1,855 each   the partitions, two chains each
8 to 16      ``core_clk`` 1,666 or     the top's core logic
                          1,667 each
17           ``host_clk`` 72           the host-side registers
18           ``apb_clk``  278          the APB-side registers
============ ============ ============ ======================================

The longest chain holds 1,855 flops, so one load or unload takes 1,855 shift
cycles, 92.75 µs at 20 MHz. The lengths come from the current layout and
change with the RTL. The flow reports them in its placement log
(``scan: chain`` lines).
