Floorplan, power grid and clock plan
====================================

Superion-FBC is laid out in two levels. The scanout partition is hardened once
and placed four times in a row along the south edge of the top. The top keeps
its own logic and six SRAMs in a strip along the north edge. Both levels run
through the same flow, with their own floorplan, pin, grid and setting files
under ``flow/<level>/`` and shared scripts under ``flow/common/``. The
place-and-route tool is named in ``tools/layout.mk``.

Running the flow
----------------

The flow starts from the synthesized netlist ``build/<level>/synth.v`` and the
functional constraints ``flow/<level>/func.sdc``. Every stage leaves its
database in ``build/layout/<level>/results/ihp-sg13g2/<level>/base/``.

=============================== ====================================================
Target                          What it does
=============================== ====================================================
``layout-floorplan-<level>``    outline, pins, macros, keep-outs, grid, scan swap
``layout-place-<level>``        global placement, scan stitch, resizing, detailed
                                placement
``layout-placed-<level>``       slow-corner timing report, ``build/<level>/placed.def``
                                and the floorplan check
``layout-abstract-<level>``     LEF and slow and fast timing views of a partition,
                                copied to ``build/scanout_partition/``
``layout-cts-<level>``,         later stages
``layout-route-<level>``,
``layout-final-<level>``
``layout-routed-<level>``       timing report, ``build/<level>/routed.def`` and the
                                yield-rule check
``layout-results-<level>``      ``final.def``, ``final.gds`` and ``final.v`` in
                                ``build/<level>/``
``layout-clean-<level>``        removes the level's flow results
=============================== ====================================================

The top reads the partition's views, so you must run
``layout-abstract-scanout_partition`` before any top stage. The flow's stock
make rules do not see changes in the hook scripts, so run
``layout-clean-<level>`` after you edit them. Each run uses
``LAYOUT_CORES`` threads (8 by default). Set it to 4 when two levels run side
by side.

``placed.def`` is the input of ``signoff run --early``. The placed target runs
``flow/check_floorplan.py`` for the floorplan and scan targets, and the routed
target runs ``flow/check_rules.py`` for the yield rules.

Sizes
-----

Utilization is standard-cell and SRAM area over the free core area, which is
the core less the hardened partitions. The target is 62% at both levels. The
sizes below follow from the synthesis of the real RTL at ``LANES`` = 1.

============================================ ============== ==============
Item                                         Partition      Top
============================================ ============== ==============
Synthesized cells                            23,422         87,083
Registers                                    3,710          15,239
Standard-cell area as synthesized            0.357 mm²      1.398 mm²
Scan flops (+14.5 µm² a register)            +0.054 mm²     +0.221 mm²
Repair at placement (+5%)                    +0.021 mm²     +0.081 mm²
Standard-cell area as placed (estimate)      0.432 mm²      1.701 mm²
SRAM area                                    0.189 mm²      0.518 mm²
Free core area at 62%                        1.00 mm²       3.58 mm²
============================================ ============== ==============

The partition's die is 1170.72 x 922.32 µm. Its width is chosen so that the
partition pitch at the top, 1199.52 µm, is a whole number (17) of TopMetal1
strap pitches, which lines the partitions' supply pins up with the top's
straps, and so that the top comes out at about 3:1. The core is inset by
15.36 µm (32 sites) and 15.12 µm (4 rows), which gives a core 1140.00 µm
wide. Its height follows from the area, 1.00 mm² over 1.140 mm, rounded up to
a multiple of 15.12 µm (59 steps), so the core is 892.08 µm high.

The top's die is 4809.60 x 1693.44 µm (8.14 mm², 2.84:1). Four partitions at a
pitch of 1199.52 µm span 4769.28 µm, and 20.16 µm is left on each side. The
partitions' y origin is 45.36 µm, a multiple of 15.12 µm, so that their rows
and reserved Metal5 tracks line up with the top's. The core height follows
from the free area plus the partitions, (3.58 + 4.32) mm² over the core width
of 4.779 mm, rounded up to a multiple of 15.12 µm (110 steps).

The die sizes are set in ``flow/<level>/config.mk`` (``DIE_AREA``,
``CORE_AREA``). Derive them again from each new synthesis with the table
above. At two lanes a partition the same derivation gave a partition of
1523.52 x 1360.80 µm and a top of 6220.80 x 2010.96 µm (12.5 mm²).

Margins and channels
--------------------

================================ ============ ==============================================
Margin                           Size         Reason
================================ ============ ==============================================
Core inset, x and y              15.36, 15.12 room for pins and their buffers
Macro keep-out                   10 µm        pin access along the SRAM edge
Capture band beside an SRAM      30.24 µm     read-data flops, held in a placement region
Channel between partitions       28.80 µm     at most 40 µm, set by the strap pitch
South channel                    30.24 µm     output buffers of the ``sd_`` pins
Band under the partitions' pins  60.48 µm     prefetch data and line control
Gap between two SRAMs            20.16 µm     at most 40 µm
================================ ============ ==============================================

The row cutter drops row areas that are less than about 10 µm high, so the
south channel must stay at least 10 µm taller than the keep-out. A channel of
15.12 µm lost all its rows under the partitions.

Partition floorplan
-------------------

The input buffer (two-port 256x32) sits at the east end of the north edge, R0,
with its pins facing south. The partition's pins, other than ``sd_``, lie on the
north edge west of the input buffer. Lane 0's previous-line SRAM is flush with
the west edge under the input buffer's feed band and faces south (R0). With two
lanes, lane 1's is flush with the east edge above the formatter band and faces
north (MX). Each lane's logic fills the middle band and the column beside its
SRAM. The formatter band runs along the south edge, where the ``sd_`` pins
spread out.

The macro script finds the SRAMs by master name. It takes the previous-line
SRAMs in name order, lane 0 first, and it accepts one or two lanes.

Top floorplan
-------------

The partitions stand in a row along the south, all R0. In the strip, the
recompress front end is at the west end: the host FIFO and the decoder's
previous-line SRAM along the north edge facing south, and the two merge
buffers facing north, with one logic band between the rows. The back end is
at the east end: the encoder's previous-line SRAM and the record buffer along
the north edge, facing south. The macro script tells the four 256x64 SRAMs
apart by instance name (``merge``, ``encoder``, and the decoder's as the
rest).

============== ============================================================
Edge           Pins
============== ============================================================
North, centre  ``core_clk``, ``core_rst_n``, ``line_*``, ``gram_*``
West           ``host_*``, ``apb_*``
East           ``scan_*``
South          ``sd_*``, each straight below the partition pin that drives it
============== ============================================================

IHP SRAM pins all lie on the bottom edge of the unturned macro. Only R0 and MX
are used, because a turned macro would lay its Metal4 supply pins parallel to
the Metal5 straps that must cross them. Every SRAM's pin edge faces into the
core, and its read-data capture flops are held in a band beside that edge,
because the read takes 5.15 to 5.45 ns of the cycle.

Power grid
----------

Both levels build the same grid. The Metal1 rails are picked up by Metal4 stubs
under each TopMetal1 strap, Metal4 joins Metal5 straps, and Metal5 joins
TopMetal1. No via stack runs from Metal1 to TopMetal1 directly.

========== ========= ========= ================================================
Layer      Width     Pitch     Placement
========== ========= ========= ================================================
Metal1     0.44 µm   3.78 µm   rails along the rows
Metal4     1.2 µm    70.56 µm  under each TopMetal1 strap, VDD and VSS 35.28 apart
Metal5     1.0 µm    30.24 µm  centred at 0.84 µm + k x 1.68 µm from the die origin
TopMetal1  2.2 µm    70.56 µm  supply pins of the partition
TopMetal2  none                kept for chip power
========== ========= ========= ================================================

A Metal5 strap centred halfway between two reserved tracks keeps 0.34 µm to
each reserved track line. That is 0.24 µm to the blockage on the track, which
meets the Metal5 spacing of wide metal. Each SRAM has a grid of its own with
Metal5 straps on the same rule, computed from the macro's position, which
cross its Metal4 supply pins.

At the top, the partitions' TopMetal1 pins line up with the top's straps
because the partition pitch is a multiple of 70.56 µm. The grid generator
stops the top's straps a spacing short of each partition, so a post-grid
script closes each gap from the partition's edge, without entering it.

Yield rules
-----------

The rules are applied by scripts that read the kit as installed.

* Reserved tracks. The flow makes its own Metal5 tracks at the kit's 0.42 µm
  pitch from the die origin. A blockage one wire wide covers every fourth
  track, at each multiple of 1.68 µm, across the die. The blockages are made
  after the grid, because the grid generator drops SRAM straps next to them.
* Clock trunks. Clock nets that drive buffers, inverters or clock gates are
  routed on Metal4 and Metal5 only (``set_routing_layers -clock``). Nets that
  reach register or macro clock pins take the signal layers.
* Padding. Every cell whose kit LEF shows five or more signal pins, scan flops
  included, gets one site on each side. The padding is set before every
  placement and legalization step (global placement, resizing, detailed
  placement, clock tree, global and detailed routing).

``flow/check_rules.py`` reads a routed DEF and counts shapes on reserved
tracks, clock-trunk wires below Metal4 that leave the cells and ports of their net (pin access may reach 3 µm past a cell or port, less than a row) and
padding violations. It must report zero at both levels.
``flow/test_check_rules.py`` runs it on a small design that breaks each rule
once and expects it to fail.

Scan
----

The place-and-route tool has no scan commands, so two odb scripts do the work.
After the floorplan, every flop is replaced by its scan twin (the same name
with an ``s`` in front, such as ``sg13g2_sdfrbpq_1``), with ``SCE`` on
``scan_en``. After the first global placement, the flops of each clock are
shared out over that clock's chains by their position along the edge of the
chain ports, and each chain runs as a snake from the far side to that edge.
A chain never ends on a synchronizer's first stage (``*first_stage*``).

======================= ============================================================
Level                   Chains
======================= ============================================================
``scanout_partition``   ``scan_in[0]``, ``scan_in[1]``, both on ``core_clk``
``superion_fbc``        ``scan_in[8]`` and ``[9]`` on ``core_clk``, ``[10]`` on
                        ``host_clk``, ``[11]`` on ``apb_clk``; bits 0 to 7 are the
                        partitions' chains
======================= ============================================================

Resizing builds a buffer tree on ``scan_en`` with a fanout of 8 at most, which
the floorplan check traces.

Clock plan
----------

Each level builds its own tree. The partition's tree is balanced at its
``core_clk`` pin, and the top balances its own registers and SRAMs against the
four partition pins. The tree builder clusters at most 8 sinks, the fanout
limit of the IHP library, asks for buffers 100 µm apart (the builder takes
no less than 40 rows, 151 µm) and is held to 0.7 ns of skew. The insertion delay target is 5.1 ns. An SRAM's clock must
never arrive later than its capture flops' clock. After the tree, a script
moves a late SRAM's clock pin up the tree, onto the input of the buffer that
drove it, while that net stays within the fanout limit, and the stage stops
with an error if an SRAM is still late. A lead of more than 0.5 ns is reported. After the tree, the constraints are read again, because the
port budgets count from the mean clock arrival, and setup and hold are
repaired with a hold margin of 0.1 ns. These settings are in the level's
``config.mk`` and ``flow/common/post_cts.tcl``.

The first trial of the tree and the router on the partition is reported
under Results.

Results
-------

The first run stopped after detailed placement. Timing is at the slow corner
with ideal clocks and placement parasitics, after setup repair at placement.

==================== ================= ================= =====================
Figure               Partition         Top               Target
==================== ================= ================= =====================
Utilization          61.0%             61.0%             62%
Placed instances     26,119            97,768
Worst setup slack    +0.386 ns         −0.273 ns         0 ns
Total negative slack 0 ns              −5.93 ns
Padding violations   0 of 10,417       0 of 35,398       0
Reserved tracks hit  0                 0                 0
Floorplan check      pass              pass
Early sign-off       PARTIAL, 4 passed PARTIAL, 4 passed
==================== ================= ================= =====================

The partition's worst paths are input-buffer reads into their capture flops
(5.53 ns of arrival). At the top, the worst paths are reset recovery at the
encoder's registers, where the synchronized core reset passes a mux and a
gate and a buffer chain across the strip (6.27 ns of arrival). In the
``core_clk`` group, only the core reset into partition 2 misses, by 0.01 ns,
against the partition's 3.1 ns input budget.

A first top run let the placer fill the south channel and the channels
between the partitions with 1,900 cells of the top's logic, which pulled
wires round the partitions. The reset recovery then missed by 1.67 ns, and
global routing overflowed by 46,000 tracks. The floorplan now keeps those
channels as exclusive regions, with the source-driver output buffers alone in
the south channel.

The partition's views for the top come from its placed database, so figures
at the top that cross a partition boundary are estimates.

Trial of the later stages
~~~~~~~~~~~~~~~~~~~~~~~~~

Both levels were also taken once through the tree and routing, with the same
scripts. Timing is by placement parasitics, not extracted, and the top used
the partition's placed views.

============================== ================= =================
Figure                         Partition         Top
============================== ================= =================
Insertion delay                1.49 to 2.03 ns   2.72 to 3.36 ns
Skew, as built                 0.54 ns           0.65 ns
Skew by the timer, derated     0.72 ns           0.95 ns
SRAM clock lead on its flops   0.04 to 0.14 ns   0.11 to 0.54 ns
Setup slack after the tree     +0.28 ns          +0.08 ns
Setup slack after routing      +0.28 ns          −1.22 ns
Hold buffers (0.1 ns margin)   188               714
Global-route overflow          0                 1,936 tracks
Router DRC violations          0                 0
Antenna violations             0                 0
Yield-rule check               0 of each rule    0 of each rule
============================== ================= =================

At the top, one register of the ``core_clk`` tree sees a clock slew of
0.95 ns, and two SRAMs lead their capture flops by more than 0.5 ns. The
worst routed paths are the merge buffer's write queue and ``scan_in`` into
partition 0.

Before the per-net layer hook, 379 clock-trunk wires ran on Metal2 and Metal3
between tree buffers in the same routing cell, which the layer range of the
global router does not cover. The hook brought that to zero.
