Integration notes
=================

Superion-FBC is delivered as one hard block, ``superion_fbc``, of 4788.48 x
1451.52 um. It holds four placed copies of the hard partition
``scanout_partition`` in a row along its south edge, and its own logic and six
SRAMs along the north. This page gives what you need to place the block in a
chip and connect it. The behaviour at the ports and the registers are
specified in *Superion-FBC interface*.

Unless a figure names another source, it was read by ``make
handoff-readback`` from the hand-off views of release 1.6: the top laid out
from ``rtl/`` and the partition as released in 1.2, whose RTL release 1.6
does not change (run record *Release 1.6: the fixes in the RTL and a new
layout of the top*). Rerun that target on the release views to renew the
tables.

Hand-off views
--------------

The block is handed off as the partition and the top of release 1.6, the
top laid out from ``rtl/`` by the flow. ``make handoff`` copies the views of
both levels from their final layouts and sign-off runs into
``build/handoff/`` and fails if one is missing. The partition's come from
``build/scanout_partition/`` and the sign-off run of ``scanout_partition``,
the top's from ``build/superion_fbc/`` and the sign-off run of
``superion_fbc``. The parasitics come from the sign-off runs, so those two
must have run first.

=========== ======================================================= ===================================
View        Files                                                   Contents
=========== ======================================================= ===================================
Layout      ``superion_fbc.gds``                                    the whole block, partitions merged
Abstract    ``superion_fbc.lef``                                    outline, pins, obstructions
Timing      ``superion_fbc_slow.lib``, ``_typ.lib``, ``_fast.lib``  functional mode, one view a corner
Timing      ``superion_fbc_shift_slow.lib``, ``_shift_typ.lib``,    scan shift mode, one view a corner
            ``_shift_fast.lib``
Netlist     ``superion_fbc.v``                                      routed, partitions as cells
Parasitics  ``superion_fbc_<corner>.spef``                          sign-off extraction, three corners
Constraints ``superion_fbc_func.sdc``, ``superion_fbc_shift.sdc``   the block's own constraints
=========== ======================================================= ===================================

The timing views are written from the final layout of each level with its
extracted wires, one corner at a time (slow 1.08 V 125 C, typical 1.20 V 25 C,
fast 1.32 V -40 C). The functional views use the level's functional
constraints, and the shift views use its shift constraints (see *Test*). The
top's shift views are made with the partition's shift views, so every path
through a partition is timed in the same mode.

The partition's views carry the prefix ``scanout_partition`` in the same
folder. You need them only for flat timing across the hierarchy, which takes
both netlists and both sets of parasitics. The block's own SDC files take a
reference register from ``at_mean_arrival`` in the sign-off tool's SDC
library, so use them as a record of the block's budgets and write the chip's
constraints from the tables below.

Placement and pins
------------------

Place the block unrotated (R0, MX, MY or R180), because a turned block would
lay its reserved Metal5 tracks across the chip's (see *Metal5 reserve*). Its
height is a whole number of track periods, so each of the four keeps the
reserve in line. Its
LEF obstructs Metal1 to TopMetal1 over the whole outline, so a chip route may
cross the block on TopMetal2 only. Every signal pin lies on an edge. The span
gives the pin centres along the edge, from the west or south corner:

====== ====== ==== ================== ==========================================================
Edge   Layer  Pins Span (um)          Ports
====== ====== ==== ================== ==========================================================
North  Metal2 156  2337.12 to 2485.92 ``core_clk``, ``core_rst_n``, ``line_strobe``,
                                      ``line_first``, ``gram_*``
East   Metal3 20   814.80 to 1274.70  ``scan_en``, ``scan_mode``, ``scan_in[16:8]``,
                                      ``scan_out[16:8]``
South  Metal2 260  44.64 to 4486.08   ``sd_data[239:0]``, ``sd_valid[3:0]``, ``scan_in[7:0]``,
                                      ``scan_out[7:0]``
West   Metal3 121  789.18 to 1300.74  ``host_*``, ``apb_*``, ``scan_in[18:17]``,
                                      ``scan_out[18:17]``
====== ====== ==== ================== ==========================================================

The north pins stand in the gap between the two merge-buffer SRAMs. The 60
``sd_data`` bits and the ``sd_valid`` bit of each partition stand below that
partition, partition 0 at the west end.

Port budgets
~~~~~~~~~~~~

The block was closed against these budgets. Each counts from the mean
arrival of the port's clock at the block's registers. Inputs were driven by
``sg13g2_buf_4`` and outputs loaded with 10 fF. All ``-min`` delays are 0, so
hold at each port was closed for a chip register clocked at that same mean
arrival.

============================================== ========== =========== ========
Ports                                          Clock      Functional  Shift
============================================== ========== =========== ========
``line_*``, ``gram_*``                         core_clk   2.9 ns      10 ns
``sd_data``, ``sd_valid``                      core_clk   2.6 ns      10 ns
``host_valid``, ``host_pixel``, ``host_ready`` host_clk   4.4 ns      10 ns
``apb_*`` but ``apb_clk`` and ``apb_rst_n``    apb_clk    16 ns       10 ns
``scan_in``, ``scan_out`` bits 0 to 16         core_clk   2.9 ns      10 ns
``scan_in``, ``scan_out`` bit 17               host_clk   2.9 ns      10 ns
``scan_in``, ``scan_out`` bit 18               apb_clk    2.9 ns      10 ns
============================================== ========== =========== ========

The Liberty views carry the clock tree from each clock pin to the registers
(``min_clock_tree_path`` and ``max_clock_tree_path``), so propagate the
block's clocks and balance the chip's port registers against that insertion.

The mean insertion is 3.572 ns for ``core_clk``, 3.673 ns for ``host_clk``
and 3.739 ns for ``apb_clk`` at the slow corner, and 1.573, 1.583 and
1.604 ns at the fast corner. ``scripts/handoff_chip.sdc`` applies the budgets this way, with the chip's
port registers on clocks of their own at that latency. The shift views carry
the same clock trees, with the same means at both corners, and
``scripts/handoff_chip_shift.sdc`` applies the shift budgets in the same way.

Clocks and resets
-----------------

============ ========= =================== ==============================================
Clock        Period    Reset (active low)  Logic
============ ========= =================== ==============================================
``core_clk`` 6.4549 ns ``core_rst_n``      scanout, GRAM port, recompression, FIFO read
``host_clk`` 8.0 ns    ``host_rst_n``      host FIFO write side
``apb_clk``  40.0 ns   ``apb_rst_n``       APB registers
============ ========= =================== ==============================================

The three clocks are asynchronous, and every crossing is synchronized inside
the block. No phase relation is needed between them in functional mode. Each
reset may be asserted at any time without a clock, and its release is
synchronized on its own clock. You can reset one domain alone:

=============== ===================================================================
Reset alone     Outcome
=============== ===================================================================
``core_rst_n``  Scanout stops with ``sd_valid`` low and the host FIFO is emptied.
                A running window ends as aborted, records in spare slots are
                dropped, and ``STATUS.TORN`` is set if a write home or a copy home
                may have been under way. The core then fetches the configuration
                again, and scanout restarts at the next strobe with ``line_first``.
``host_rst_n``  The host FIFO is emptied and a running window is aborted, as is
                a ``START`` that waits in the core. The
                write and the copy under way are finished first, and every record
                in a spare whose copy has not started is dropped, so its slice
                keeps the old record.
``apb_rst_n``   The registers return to their reset values, the host FIFO is
                emptied and a running window is aborted as for a host reset.
                ``STATUS.BUSY`` reads 1 until the last write and copy have ended.
                Scanout goes on with the configuration that the core holds.
=============== ===================================================================

``host_ready`` stays low while either side of the host FIFO is in reset,
``apb_pready`` during the APB reset, and ``gram_req`` and ``sd_valid`` during
the core reset. No port accepts a transfer while the logic behind it is in
reset.

Drive ``line_strobe`` from the panel timing generator in the ``core_clk``
domain, at least 396 cycles apart, with ``line_first`` high on the strobe of
the first blanking line of each frame. The first pixels of a line appear on
``sd_data`` exactly 16 core cycles after the strobe is sampled.

Frame memory
------------

The GRAM port expects a memory that accepts a request in every cycle and
returns read data in request order, at least one cycle after the request. At
most 24 reads are outstanding. Scanout takes 57% of the port's cycles and
recompression at its target rate about 28%.

Address map
~~~~~~~~~~~

The frame is stored as 400 slice rows of 16 slice records, each record 112
words of 64 bits. The record of slice row ``r`` and slice column ``c`` starts
at word ``GRAM_BASE + 112 (16 r + c)``, and holds one slot of 14 words for each
of its eight lines. A full frame of 3200 lines takes 716,800 words, and the
word address is 20 bits wide, so choose ``GRAM_BASE`` at most 331,776 to keep
the frame below word 2^20. The layout of a record, bit by bit, is in
*Compressed record format*.

Start-up contents
~~~~~~~~~~~~~~~~~

The block accepts any contents in the frame memory. Every record decodes to
720 pixels whatever its bits, so a memory that powers up with random words
shows noise until the image is written, and scanout never stalls on it. The
testbench case ``random_record`` runs scanout and a window over records of
random words. Write the first image through the host port as windows, or load
records that the reference model encoded. A line whose words arrive late is
sent as zeros and counted in ``UNDERRUN_COUNT``.

Spare record slots
~~~~~~~~~~~~~~~~~~

A record that is finished while scanout is in its slice row is written to
one of eight spare record slots and copied home once scanout has left the
row. The slots take 896 words, 112 for each, from ``SPARE_BASE`` (reset value
716,800, the first word after a full frame at ``GRAM_BASE`` 0). Place them
outside the frame and below word 2^20: a ``START`` is refused with
``STATUS.WIN_ERROR`` when they overlap the frame or leave the address space.
The block writes the spare area only while ``STATUS.BUSY`` is 1. Do not write
it yourself then, because a copy would carry your words home, and you can use
it for anything else while ``BUSY`` reads 0. ``SPARE_BASE`` can be written
only while ``BUSY`` is 0.

The copies use only the recompression share of the port, never a cycle that
scanout needs. A record that goes through a spare costs 224 more transfers
than one that goes home directly (112 reads and 112 writes), so the
recompression share can reach about 43% of the port's cycles while a window
of one to four slice columns runs beside scanout. ``STATUS.DONE`` means that
every record of the window is home.

Power
-----

The supply nets ``VDD`` and ``VSS`` are pins on vertical TopMetal1 straps,
2.2 um wide at a pitch of 70.56 um, with VDD and VSS 35.28 um apart.
TopMetal2 is left free over the whole block for the chip's grid, which must
reach every strap. The block's static IR-drop limit is 3%, shared as 1.5%
inside the partitions and 1.5% at the top level. Sign-off computes the drop
with ideal supplies at the TopMetal1 pins, so the drop of the chip's own grid
comes on top of the figures below.

================================= ============ ================================
Figure                            Value        Source
================================= ============ ================================
Static IR drop, partition         0.163%       sign-off, release 1.6 runs
Static IR drop, top level         0.106%       as above
Power on the workload, whole      145.0 mW     as above, typical corner
block (estimate)
of which the four partitions      94.6 mW      4 x 23.66 mW, each partition's
(estimate)                                     own run
of which the six top SRAMs        5.3 mW       top-level sign-off of release
(estimate)                                     1.1, per instance
================================= ============ ================================

The power figures are estimates. They come from the typical corner alone,
from activity without cell delays (so glitch power is left out), and the top
counts each partition with the figure of the partition's own run rather than
from its cells.

Metal5 reserve
--------------

Every fourth Metal5 track is kept empty across the whole block for the
driver's gate-timing lines. Metal5 runs horizontally at a pitch of 0.42 um,
and the reserved tracks are the horizontal lines at multiples of 1.68 um from
the block's origin, 865 of them from y = 0 to y = 1451.52 um. The block's
height is exactly 864 such periods, so the tracks also lie at multiples of
1.68 um from its north edge, and the block may be placed in any orientation
(R0, MY, MX or R180) with its lower edge on a multiple of 1.68 um in y. Its
reserved tracks then continue the chip's.

Note that the LEF obstructs all of Metal5 over the block, and a chip router
will not use the reserved tracks there. Draw the gate-timing lines over the
block as pre-routes on those tracks.

Test
----

Scan is mux-D with nineteen chains (``scan_in[18:0]`` to ``scan_out[18:0]``),
each inside one clock domain. Hold ``scan_mode`` at 1 for the whole test,
which opens the clock gates and takes every reset straight from its pin.
Shift at 20 MHz with ``scan_en`` at 1, all three clocks in phase from one
source, and the resets inactive. Capture runs at the shift period with
``scan_en`` low, and test patterns must not rely on a capture across a clock
crossing.

============ ============ ============ ======================================
Chains       Clock        Flops        Registers
============ ============ ============ ======================================
0 to 7       ``core_clk`` 1,268 or     the partitions, two chains each
                          1,269 each
8 to 16      ``core_clk`` 1,297 or     the top's core logic
                          1,298 each
17           ``host_clk`` 75           the host-side registers
18           ``apb_clk``  333          the APB-side registers
============ ============ ============ ======================================

Time the shift with the shift views. They were written with ``scan_en`` and
``scan_mode`` tied high and the three clocks at 50 ns in phase, so the chains
and the bypassed resets are timed as the tester runs them. The chip's shift
constraints give every port but the clocks the shift budget of 10 ns
(*Port budgets*), the resets included. In the top's views each reset has a
setup arc to all three clocks, because the bypass takes it to every flop of
its domain, and no hold arc, since the resets stay inactive while shifting.
``scan_en`` and ``scan_mode`` have no arc, because they are held constant.
Note that the kit's scan flops check their D input whatever ``scan_en`` is,
so the shift views also time the functional inputs and outputs against the
shift clock. These checks are pessimistic, because a flop takes its scan input
while ``scan_en`` is high, and they pass all the same.

The longest chain holds 1,298 flops, so one load or unload takes 1,298 shift
cycles, 64.9 µs at 20 MHz. Two kinds of storage are not on the chains, and
your test generator must treat them as non-scan cells: the 960 latches of
the decoder lane's pixel history, in each partition and in the top's
recompression lane, and 3,000 flops of the encoder lane's pixel storage at
the top (*Floorplan, power grid and clock plan*, section Scan). In test mode
the history's slot gates are open, so its latches follow the lane's last
pixel register while the clock is high. The lengths come from the scan shift
check of release 1.3's run (run record *Release 1.3: ECO of R-46 on the
routed top*). They change with the RTL, so take the figures from ``make
check-scan-shift`` on the release layouts. The flow also reports them in its
placement log (``scan: chain`` lines).

Readback of the views
---------------------

``make handoff-readback`` loads the views with the open tools as an
integrator would. It is a readback of the views and no sign-off check. It
compares the top's LEF pins with the labels and pin shapes of its GDS, looks
for Metal5 on the reserved tracks of the GDS, times the top's slow and fast
Liberty views in a chip netlist with ``scripts/handoff_chip.sdc``, and reads
both routed netlists with their slow parasitics. It takes about a minute.
``make handoff-readback-selftest`` then shows the comparison and the track
readback failing on a doctored copy of the GDS.

The readback ends by timing the top's shift views at the slow and fast
corners in the same chip netlist, with ``scripts/handoff_chip_shift.sdc``.
You can run that part alone with ``make handoff-readback-shift``, which needs
the LEF and the shift views but no parasitics. It fails when a shift view is
missing, when a port is left unconstrained, when a group of ports has no
slack, or when a slack is negative. ``make handoff-readback-shift-selftest``
shows each of these failures on a copy of the views.

The sign-off runs and project checks of release 1.6 gave these figures:

========================================== ===================== ==================
Figure                                     Value                 Source
========================================== ===================== ==================
Setup slack, every mode and corner         0 ns at both levels   sign-off
Hold slack, every mode and corner          +0.053 ns, +0.031 ns  sign-off
(partition, top)
Setup slack of both levels as one design   0 ns                  flat timing check
Core clock skew and insertion, flat        0.504 ns, 4.056 ns    clock tree check
========================================== ===================== ==================

The setup slacks are zero because a write into the decoder history's latches
borrows time from the latch's open phase, which timing reports as a slack of
zero. No path misses.

The 559 pins of the LEF (557 signal pins, ``VDD`` and
``VSS``) agree with the GDS in name, layer and shape, and none of the 191,102
Metal5 shapes of the flattened GDS lies on one of the 865 reserved tracks.
The worst port slacks by interface are below, beside the sign-off slacks of
the same run for the same ports. The readback figures are estimates from
the block's timing views.

============== ====== ========== ======= ======================= ======== ======================= ========
Interface      Ports  Timed      Budget  Setup, slow             Sign-off Hold, fast              Sign-off
============== ====== ========== ======= ======================= ======== ======================= ========
GRAM           input  66 of 66   2.9 ns  +0.775 (gram_ready)     +0.249   +0.176 (gram_rdata[54]) +0.214
GRAM           output 86 of 86   2.9 ns  +1.234 (gram_addr[10])  +1.514   +0.276 (gram_wdata[39]) +0.239
line strobe    input  2 of 2     2.9 ns  +1.781 (line_first)     +1.193   +0.281 (line_strobe)    +0.310
source drivers output 244 of 244 2.6 ns  +1.327 (sd_data[114])   +1.793   +0.315 (sd_valid[0])    +0.280
host           input  31 of 31   4.4 ns  +1.976 (host_pixel[16]) +1.754   +0.179 (host_valid)     +0.111
host           output 1 of 1     4.4 ns  +2.578 (host_ready)     +2.784   +0.085 (host_ready)     +0.150
APB            input  38 of 47   16.0 ns +18.561 (apb_paddr[1])  +18.251  +0.176 (apb_pwrite)     +0.098
APB            output 34 of 34   16.0 ns +22.460 (apb_pslverr)   +22.659  +0.056 (apb_prdata[31]) +0.130
============== ====== ========== ======= ======================= ======== ======================= ========

The nine APB write-data bits above bit 22 have no timing arc, because the
block never reads them. The Liberty views carry no on-chip variation inside
the block, so the readback's input setup slacks can be several tenths of a
nanosecond more optimistic than sign-off's, and its output setup slacks
smaller, because the chip's port registers sit at the mean insertion of the
Liberty view. Keep a margin of that size when you time the chip from these
views.

Note that ``gram_ready`` meets its 2.9 ns budget by 0.249 ns at
sign-off, the smallest setup margin of any port.

The shift readback below comes from the shift views of the same layouts. The
scan ports are ``scan_in``, ``scan_out``, ``scan_en`` and ``scan_mode``. The
untimed inputs are ``scan_en`` and ``scan_mode`` (held high), the nine
unread APB write-data bits, and for hold the three resets.

============ ===== ======= =========== ====================== =========== =======================
Ports        Count Budget  Timed, slow Setup, slow            Timed, fast Hold, fast
============ ===== ======= =========== ====================== =========== =======================
scan input   21    10.0 ns 19          +37.264 (scan_in[4])   19          +0.153 (scan_in[17])
scan output  19    10.0 ns 19          +37.078 (scan_out[7])  19          +0.058 (scan_out[18])
other input  149   10.0 ns 140         +34.561 (apb_paddr[1]) 137         +0.176 (apb_pwrite)
other output 365   10.0 ns 365         +36.872 (sd_data[114]) 365         +0.056 (apb_prdata[31])
============ ===== ======= =========== ====================== =========== =======================

The worst hold slacks of the other ports equal those of the functional
readback above, because hold is timed against the same insertion and a zero
``-min`` delay in both modes.

Both routed netlists and their parasitics load without error. The netlists
leave out the antenna diodes, which the parasitics name (87 in each
partition and 8 at the top), so the reader warns on their pins and nets
(361 and 24 warnings) and drops the diodes' small load. Use the GDS for
LVS. The readback found 38 drivers without parasitics in the partition and
70 at the top, whose nets have no wire, such as unread APB inputs, tie cells
and unused SRAM outputs.

Open items
----------

=================================================== ======================================================
Item                                                Figure
=================================================== ======================================================
Block larger than the plan's cell count             159,846 cells against about 137,000, 14 SRAMs against
                                                    18
Top-level DRC without the kit's extra rules         the partition's ran with them
RTL comparison of the top                           24 of 48,600 points on random cycles
Reserved Metal5 tracks not shown in the LEF         865 tracks under a whole-layer obstruction
Antenna diodes missing from the routed netlists     87 a partition, 8 at the top
``host_clk`` must run during an APB reset           design review row R-47
A ``START`` near a core reset can be lost or kept   design review rows R-53 and R-54, open, with no test
=================================================== ======================================================
