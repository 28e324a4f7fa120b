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
``layout-abstract-<level>``     LEF and slow, typical and fast timing views of
                                the functional and shift modes from the level's
                                final layout, copied to ``build/<level>/``
``layout-cts-<level>``,         later stages
``layout-route-<level>``,
``layout-final-<level>``
``layout-routed-<level>``       timing report, ``build/<level>/routed.def`` and the
                                yield-rule check
``layout-results-<level>``      ``final.def``, ``final.gds`` and ``final.v`` in
                                ``build/<level>/``
``layout-clean-<level>``        removes the level's flow results
=============================== ====================================================

The top reads the partition's views and GDS. Every top stage first takes the
partition to its final layout and writes the views again whenever that layout
is newer than them, so a top run can start from a clean tree. New partition
views start the top again from its floorplan. The flow's stock make rules see
changes in some hook scripts (the global-route ones) and not in others, so
run ``layout-clean-<level>`` after you edit one, or, for a hook that acts
from a later stage on, delete the results of that stage and every later one
(``4_*``, ``5_*`` and ``6_*`` for the clock tree hooks) and the flow starts
again there. Each run uses
``LAYOUT_CORES`` threads (8 by default). Set it to 4 when two levels run side
by side.

``placed.def`` is the input of ``signoff run --early``. The placed target runs
``flow/check_floorplan.py`` for the floorplan and scan targets, and the routed
target runs ``flow/check_rules.py`` for the yield rules.

Sizes
-----

Utilization is standard-cell and SRAM area over the free core area, which is
the core less the hardened partitions. The target is 62% at both levels,
within one point. The sizes below follow from the synthesis of the RTL of
release 1.1 and from its final layouts (run record *Release 1.1 sign-off*).

============================================ ============== ==============
Item                                         Partition      Top
============================================ ============== ==============
Synthesized cells                            16,004         62,937
Registers, latches among them                3,497, 960     16,037, 960
Standard-cell area as synthesized            0.268 mm²      1.214 mm²
Standard-cell area as placed, final          0.340 mm²      1.558 mm²
SRAM area                                    0.189 mm²      0.518 mm²
Free core area at 62%                        0.854 mm²      3.349 mm²
============================================ ============== ==============

The layout adds about 27% to the partition's cells and 30% to the top's:
scan flops in place of plain flops (14.5 µm² a register on the chains),
the clock trees behind the clock gates, and repair, hold and port buffers
(run records *Area account of release 1.0* and *Area levers of release
1.1*).

The partition's die is 1170.72 x 748.44 µm. Its width is chosen so that the
partition pitch at the top, 1199.52 µm, is a whole number (17) of TopMetal1
strap pitches, which lines the partitions' supply pins up with the top's
straps. The core is inset by 4.80 µm (10 sites) and 3.78 µm (one row), which
gives a core 1161.12 µm wide. Its height follows from the cells and SRAMs as
placed, 0.530 mm² at 62%, over 1.161 mm, 735.6 µm, rounded up to a whole
row (196 rows, 740.88 µm), which gives 61.6%.

The top's die is 4788.48 x 1451.52 µm (6.95 mm², 3.30:1). Four partitions at
a pitch of 1199.52 µm span 4769.28 µm, and the core leaves 4.80 µm beside
them on each side. The partitions' y origin is 30.24 µm, a multiple of
15.12 µm, so that their rows and reserved Metal5 tracks line up with the
top's. The core height follows from the free area at 62%, 3.349 mm², plus
the four partitions, 3.505 mm², over the core width of 4.779 mm, 1434.2 µm. The die
height, the core and one row above and below it, is then rounded to a
multiple of 15.12 µm, the least common multiple of the row (3.78 µm) and the
reserved track period (four Metal5 pitches, 1.68 µm). The reserved tracks
then lie at the same heights from the die's north and south edges, so that
a chip may place the block in any orientation. The die is 96 such steps
(1451.52 µm) with a core of 382 rows, which gives 61.2%. One step less gave
63.2%, over the target's point.

The width was kept, and with it the ratio of 3.30:1. A partition narrower
by one strap pitch would bring the top to about 2.9:1, but the top's six
SRAMs in one row along the north edge span 4.26 mm and would no longer fit
beside the north pins.

The die sizes are set in ``flow/<level>/config.mk`` (``DIE_AREA``,
``CORE_AREA``). Derive them again from each new synthesis with the table
above.

Margins and channels
--------------------

================================ ============ ==============================================
Margin                           Size         Reason
================================ ============ ==============================================
Core inset, x and y              4.80, 3.78   room for the pin shapes; buffers stand in the core
Macro keep-out                   10 µm        pin access along the SRAM edge
Capture band beside an SRAM      30.24 µm     read-data flops, held in a placement region
Channel between partitions       28.80 µm     at most 40 µm, set by the strap pitch
South channel                    26.46 µm     buffers of the ``sd_`` and partition scan pins
Gap between two SRAMs            20.16 µm     at most 40 µm
Partition, west of the line SRAM 90.72 µm     wires from the lane logic to the north pins
Top, north pins to an SRAM       20 µm        room for the pins' wires to turn
================================ ============ ==============================================

Outline budget
--------------

The specification's outline is 7 mm² at 62% utilization at both levels. With
the insets above and the partition pitch of 1199.52 µm, the top's die is
4788.48 µm wide, so 7 mm² leaves a die 1461.8 µm high and a core of
4778.88 x 1454.2 µm, 6.950 mm². That core holds the four partitions and the
top's free area:

.. math::

   4 A_p + F \le 6.950\ \text{mm}^2, \qquad
   A_p = 1.017\,\frac{C_p + 0.189}{0.62}, \qquad
   F = \frac{C_t + 0.518}{0.62}

where :math:`C_p` and :math:`C_t` are the standard-cell areas of a partition
and of the top as placed, with the clock tree and repair, 0.189 and 0.518 mm²
are their SRAMs, and 1.017 is the partition's die over its core. The budget
is therefore

.. math::

   4.07\, C_p + C_t \le 3.02\ \text{mm}^2

================================= ============ ============ ==============
Figure                            Partition    Top          Budget
================================= ============ ============ ==============
Standard cells as placed, final   0.340 mm²    1.558 mm²
Weighted sum 4.07 C_p + C_t       1.384 mm²    1.558 mm²    3.02 mm² in all
Die                               0.876 mm²    6.95 mm²     7 mm²
================================= ============ ============ ==============

The sum is 2.942 mm², within the budget. Release 1.0 had 3.58 mm² (0.427 and
1.845 mm² as placed). A partition counts four times, and the decoder lane
stands once in each partition and once at the top, so a cell saved in the
lane counts 5.07 times. Run records *Outline attempt 1* to *4* give what was
tried for release 1.0, and *Area levers of release 1.1* what took the 17%
off: clock gates written in the RTL, the decoder lane's history in latches,
pixel storage left out of the top's scan chains, registers that the function
does not need, and the removal of synthesis buffers before the top's
placement.

The row cutter drops row areas that are less than about 10 µm high, so the
south channel must stay at least 10 µm taller than the keep-out. A channel of
15.12 µm lost all its rows under the partitions.

Partition floorplan
-------------------

The input buffer (two-port 256x32) sits at the east end of the north edge, R0,
with its pins facing south. The partition's functional pins, other than
``sd_``, lie on the north edge west of the input buffer. Lane 0's
previous-line SRAM lies under the input buffer's feed band, 90.72 µm in from
the west edge, and faces south (R0). The north pins stand over this SRAM, so
the wires from the lane logic below it to the pins need the channel on its
west side. With the SRAM flush west, that channel was the 15 µm between SRAM
and die edge, and global routing overflowed there by 452 tracks.

With two lanes, lane 1's SRAM is flush with the east edge above the formatter
band and faces north (MX). Each lane's logic fills the middle band and the
column beside its SRAM. The formatter band runs along the south edge, where
the ``sd_`` pins spread out. The scan ports are on the south edge too, each
chain's pair in the middle of the stretch of flops that the chain takes, so
that the top can put its own scan ports straight below them.

The macro script finds the SRAMs by master name. It takes the previous-line
SRAMs in name order, lane 0 first, and it accepts one or two lanes.

Top floorplan
-------------

The partitions stand in a row along the south, all R0. All six SRAMs of the
top stand in one row along the north edge, R0 with their pins facing south,
in the order of the data flow: host FIFO, the decoder's previous line and
merge bank 0 from the west, merge bank 1, the encoder's previous line and the
record buffer from the east. The gap between the two merge banks takes the
north pins. It is what the core width leaves after the six SRAMs (4257.39 µm
together) and four gaps of 20.16 µm: 4778.88 − 4257.39 − 80.64 = 440.85 µm. The whole band between the SRAM row and the partitions
is free for logic, so every wire reaches the partitions' north pins straight
down. The macro script tells the four 256x64 SRAMs apart by instance name
(``merge``, ``encoder``, and the decoder's as the rest).

An earlier floorplan put the merge banks in a second row facing north, above
partitions 0 and 1. The banks then covered those partitions' pins, every
wire to them ran along the 60 µm band under the banks, and global routing
was left 4,591 tracks over capacity there and beside the bank at the west
edge.

============== ==================================================================
Edge           Pins
============== ==================================================================
North          ``core_clk``, ``core_rst_n``, ``line_*``, ``gram_*``, spread
               evenly over the gap between the merge banks
West           ``host_*``, ``apb_*``, and the chains of ``host_clk`` and
               ``apb_clk`` (``scan_in[17]``, ``[18]`` and their outputs)
East           the chains of ``core_clk`` (``scan_in[16:8]`` and their
               outputs), each pair in its own ninth of the side, and
               ``scan_en``, ``scan_mode``
South          ``sd_*`` and the partitions' chains (``scan_in[7:0]``,
               ``scan_out[7:0]``), each straight below the partition pin that it
               joins
============== ==================================================================

The side pins stay below the SRAM row, because the corner SRAMs are 15 µm
from the die edge. Packed at the least pitch, the north pins bunched at the
west end of the gap and overflowed the turn round merge bank 0, so they are
given a region 20 µm clear of each bank and a least pitch that would fill
it: 400.85 µm over 156 pins, rounded down to the 0.48 µm track pitch, gives
2.40 µm. The pin placer keeps to the region but not to that pitch. In the
layout of run record *Whole sign-off of the top* the north pins span 2347.68 to 2716.32 µm, and 105
of the 155 gaps between them are 0.96 µm, so about 370 µm of the gap are used.
That layout routed without DRC violations.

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
* Clock trunks. Clock nets that drive buffers, inverters, delay cells or
  clock gates are routed on Metal4 and Metal5 only (``set_routing_layers
  -clock``, and the router's per-net setting in ``tools/layout/``). Nets that
  reach register or macro clock pins take the signal layers.
* Padding. Every cell whose kit LEF shows five or more signal pins, scan flops
  included, gets one site on each side. The padding is set before every
  placement and legalization step (global placement, resizing, detailed
  placement, clock tree, global and detailed routing).

``flow/check_rules.py`` reads a routed DEF and counts shapes on reserved
tracks, clock-trunk wires below Metal4 that leave the cells and ports of their
net (pin access may reach 3 µm past a cell or port, less than a row) and
padding violations. It must report zero at both levels.
``flow/test_check_rules.py`` runs it on a small design that breaks each rule
once and expects it to fail.

Functional ECO of the top
-------------------------

Releases 1.3 to 1.5 changed the top by three ECOs, each a scripted placement
and metal change on the routed layout of the one before, starting from
release 1.2's layout: ``eco/01-r46`` (design review row R-46),
``eco/02-recompress`` (rows R-48 to R-51) and ``eco/03-record-buffer`` (row
R-52). Since release 1.6 their fixes are part of ``rtl/`` and ``tb/``, and
the top is laid out from ``rtl/`` by the flow above, from synthesis through
routing, with the flow's scripts and settings as they were.

The ECO folders stay in ``eco/``, together with the stage's make fragment
``flow/eco.mk``, its scripts (``flow/common/eco.tcl``,
``flow/common/eco_paths.tcl``, ``flow/eco_patch.py``, ``flow/eco_verify.py``,
``flow/frozen_except.py`` and ``flow/test_eco_patch.py``) and the
configuration ``signoff/superion_fbc_eco.toml``. Make does not load them and
CI does not run them. They run at commit ``e95340d`` (release 1.5), where
this section describes the stage in full. The run records *Release 1.3: ECO
of R-46 on the routed top* to *Release 1.5: ECO 03, the record buffer after
a write-back* give their runs.

The first ECO placed a field of 64 groups of spare cells, which the flow
never places, so the top's layout has no spare cells. A later fix therefore
starts from a new layout of the changed RTL. A fix in metal alone would need
a spare field added to the flow first.

The DEF for sign-off
--------------------

Sign-off reads each level's final DEF with OpenROAD. On the top of release
1.2 that reader joined one net's wires only in part at a Metal2 junction by
its driver (``net11370``), so the extraction found its driver cut off, while
the segments touch, LVS passes and the router's own extraction has the net
whole. Routing the net again gave the same junction. ``flow/order_def_wires.py``
therefore copies each final DEF to ``build/<level>/final.def``: it extracts
the DEF with OpenROAD, and for each net that comes out open it writes the
plain segments in ascending order, which the reader joins. The shapes do not
change. The copy is extracted again, and the flow stops if a net is still
open. Writing every net in that order broke one partition net that the
router's order keeps whole, so only open nets are touched. ``make
check-selftest`` runs the open-net finder on made-up files.

Antennas
--------

The router repairs antenna violations after detailed routing, by its own
check. At the partitions' inputs that check leaves out the metal inside the
partition, while sign-off's check adds it from the partition's LEF to the
top's wire. The first top sign-off found five such nets over the ratio (up to
878 against 200), where the router saw none. A diode of 0.16 um2 or more on
such a net raises the kit's cumulative ratio from 200 to 3,200.

Each partition therefore carries an ``sg13g2_antennanp`` on every input but
``core_clk``, placed beside the pin after the ports are buffered and before
legalization (86 diodes a partition). The diode joins the pin's net inside the
partition, so the top's wire meets it wherever it is routed, and the
partition's LEF gives its area with the pin. The clock input is left out, so
that the tree builder sees no extra load at the root. A first trial that put
the diodes at the top, beside the 344 partition inputs, packed the rows at the
pins and overflowed global routing by 12,851 tracks.

Scan
----

The place-and-route tool has no scan commands, so two odb scripts do the work.
After the floorplan, every flop is replaced by its scan twin (the same name
with an ``s`` in front, such as ``sg13g2_sdfrbpq_1``), with ``SCE`` on
``scan_en``, unless the level's ``SCAN_EXCLUDE`` names it (see Pixel storage
without scan below). After the first global placement, the scan flops of each
clock are shared out evenly over that clock's chains by their position along the edge
of the chain ports. Each stretch goes to the chain whose output pin stands
beside it, and each chain runs as a snake from the far side to that edge.
A chain never ends on a synchronizer's first stage (``*first_stage*``). The
chain lengths thus follow from the flop count, and only the number of chains
is fixed, by the ports in the RTL.

======================= ============================================================
Level                   Chains
======================= ============================================================
``scanout_partition``   ``scan_in[0]``, ``scan_in[1]``, both on ``core_clk``, ending
                        at the south edge
``superion_fbc``        ``scan_in[8]`` to ``[16]`` on ``core_clk``, ending at the
                        east edge, ``[17]`` on ``host_clk`` and ``[18]`` on
                        ``apb_clk``, ending at the west edge. Bits 0 to 7 are the
                        partitions' chains, with their ports on the south edge.
======================= ============================================================

The longest chain sets the shift time, so the top's ``core_clk`` flops are
cut into enough chains that none is longer than a partition chain. The
partition holds 3,710 flops on two chains of 1,855. The top holds 14,995
flops on ``core_clk``, so it needs 14,995 / 1,855 = 8.1, rounded up to nine
chains of 1,666 or 1,667 flops. The longest chain of the block is then a
partition chain, and a load at 20 MHz takes 1,855 x 50 ns = 92.75 µs, where
two top chains of 7,498 took 374.9 µs. After the decoder lane's area cut the
partition holds 3,573 flops on chains of 1,786 and 1,787, so a load takes
1,787 x 50 ns = 89.35 µs. The top's nine chains held 1,759 or 1,760 flops
with the spare record slots, and hold 1,426 or 1,427 (0.799 times a
partition chain) now that pixel storage of the encoder lane is left out of
scan (run record *Partial scan at the top*). In release 1.1 the decoder
lane's history is stored in latches, which are not scanned, so a partition
holds 2,537 scan flops on chains of 1,268 and 1,269, and the top's nine
chains hold 1,296 or 1,297 (1.022 times a partition chain). A load takes
1,297 x 50 ns = 64.85 µs.

The margin to the plan's limit of 10% (2,040 flops against today's
partition chain) covers the expected changes to the lanes:

============================================== ========== ========== =======
Change                                         Top chain  Partition  Ratio
                                                          chain
============================================== ========== ========== =======
None                                           1,667      1,855      0.90
3,000 fewer flops in the encoder               1,333      1,855      0.72
3,000 more flops at the top                    2,000      1,855      1.08
800 fewer flops in the decoder lane            1,578      1,455      1.08
============================================== ========== ========== =======

The decoder lane (2,889 flops at the top) is present in both levels, so a cut
there shortens a partition chain by half of it and a top chain by a ninth.
A cut of more than 853 flops there, with nothing else changed, would take
the top over the limit. The scan shift check reports the ratio on every
layout (see *Project checks*, section Scan shift check). If you change the
number of chains, change the port width in the RTL and the benches,
``SCAN_CHAINS`` in the top's flow settings, the chain lists of both top
SDC files and the chain count of the scan shift check. The pins and the
stitch follow ``SCAN_CHAINS``.

Pixel storage without scan
~~~~~~~~~~~~~~~~~~~~~~~~~~

A scan flop (``sg13g2_sdfrbpq_1``, 63.5 µm²) is 14.5 µm² larger than the
plain flop with reset (``sg13g2_dfrbpq_1``), and its six signal pins give it
one site of padding on each side. The block must lose about 16% of its
standard-cell area to fit its outline (section Outline budget), so pixel
storage that the function already tests through its own outputs stays plain
and is left off the chains. The top's flow settings list it in
``SCAN_EXCLUDE`` as instance names of the synthesized netlist, in which only
``*`` is a wildcard:

===================================================== ================================== =====
Pattern                                               Storage                            Flops
===================================================== ================================== =====
``u_recompress.u_encoder.u_upper.history[*``          32-entry history, upper line       960
``u_recompress.u_encoder.u_lower.history[*``          32-entry history, lower line       960
``u_recompress.u_encoder.u_upper.recon_block[*``      block-prediction pixels, upper     360
``u_recompress.u_encoder.u_lower.recon_block[*``      block-prediction pixels, lower     360
``u_recompress.u_encoder.u_upper.u_cost.history[*``   cost unit's source history, upper  360
===================================================== ================================== =====

The storage was taken in the order of the table and only as far as the top's
chains needed. The nine ``core_clk`` chains must stay within 10% of a
partition chain once the decoder lane's history becomes latches (1,307 flops
a partition chain, so at most 1,437 at the top). That limit is held already,
before the latches land, so the 15,839 ``core_clk`` flops of the top need
2,906 of them left out. The histories and the block
pixels of both lines give 2,640, and the upper cost unit's history brings
the total to 3,000. The lower cost unit's history is scanned. Leaving the
3,000 flops out took 0.051 mm² (2.9%) off the top's placed standard cells
(run record *Partial scan at the top*).

============================================== ========= ========= =====
Case                                           Partition Top core  Ratio
                                               chain     chain
============================================== ========= ========= =====
Every flop scanned                             1,787     1,760     0.985
Encoder storage left out                       1,787     1,427     0.799
Encoder storage left out, decoder latches      1,269     1,297     1.022
Every top flop scanned, decoder latches        1,307     1,654     1.266
============================================== ========= ========= =====

Note that once the decoder history is in latches, the first four patterns
alone give 1,360 flops a top chain (1.041), within the limit, so the cost
unit's history could then go back on the chains.

The swap prints the number of flops left out under each pattern into the
floorplan log, and a pattern that names no flop stops the flow, so a
renamed register cannot drop out of the list unseen. The partition lists no
pattern.

For a chip's test these bits are not loaded or unloaded by shifting. Their
flops keep the functional reset, and during a scan load they capture
whatever the shifting logic presents, so a test generator must treat them as
non-scan cells whose outputs are unknown in a scan pattern. Their faults,
and those of the logic that only they observe, are covered by functional
patterns instead: the encoder lane writes the decoded pixels into these
registers and predicts from them, so a wrong bit changes the records that
the lane writes to GRAM, where a functional test compares them.

Resizing builds a buffer tree on ``scan_en`` with a fanout of 8 at most, which
the floorplan check traces. That check also follows every chain from its
input to its output and fails when a pin is on another edge than the table
of pins gives, when a chain mixes clocks or ends on a first stage, and when
the chains of one clock differ by more than one flop. It fails as well on a
plain flop that no ``SCAN_EXCLUDE`` pattern names, on a scan flop that one
names, and on a pattern that names no plain flop.
``flow/test_check_floorplan.py`` runs these parts on small top-level designs
with one fault each and expects each to fail.

Clock plan
----------

Each level builds its own tree. The partition's tree is balanced at its
``core_clk`` pin. Its timing views carry the delay from that pin to its
registers (``max_clock_tree_path``), and the top's tree builder balances the
four partition pins against its own registers and SRAMs with that delay
counted in. The tree builder clusters at most 8 sinks, the fanout limit of
the IHP library, and asks for buffers 100 µm apart (it takes no less than 40
rows, 151 µm). It builds no skew on purpose (the router's option for that is
in ``tools/layout.mk``). Allowed 0.7 ns, it spent most of that on timing, and
the partition's registers alone spread over 0.54 ns as built.

The limits are judged on the whole chip by ``checks/clock_tree.py``: at most
0.7 ns of skew and 5.1 ns of insertion over every ``core_clk`` register. An
SRAM's clock must arrive 0.05 to 0.5 ns before its capture flops' clock.
The tree builder ends the SRAMs' branches apart from the registers' and
misses both ways, so after the tree each SRAM's read clock pin gets a buffer
of its own (``sg13g2_buf_4``), placed in front of the pin just outside the
keep-out. A script then hangs that buffer's input on one of the nets up the
tree from the SRAM's earliest capture flop, the one with room under the
fanout limit of 8 that puts the SRAM's clock nearest the middle of a window
from 0.15 ns before its earliest capture flop to 0.4 ns before its latest.
The SRAM then shares most of its clock path with its capture flops, and the
change from estimated to extracted wires moves both alike.

Two earlier methods lost the lead after the tree. A tree net taken straight
to the SRAM's pin, through the crowded field of SRAM pins, came out later
than its estimate at every stage after the tree, and one merge buffer's lead
fell from 0.119 ns after the tree to 0.074 ns at global routing and 0.007 ns
in the final layout. With the buffer, but with its input moved up the tree
from wherever the tree builder had hung the SRAM until the SRAM led by a
margin, the leads still moved by up to 0.18 ns either way, because the SRAM's
path and its flops' paths parted high up the tree. Run record *SRAM clock
buffers* gives the figures.

Clock cells are then moved clear of the Metal4 stubs, which once took 0.11 ns
off an SRAM's lead, so the script runs again after the moves. The
stage stops with an error if an SRAM is still late, and reports a lead of
more than 0.5 ns. The constraints are then read again, because the
port budgets count from the mean clock arrival, and setup and hold are
repaired with a hold margin of 0.1 ns. These settings
are in the level's ``config.mk`` and ``flow/common/post_cts.tcl``.

In shift the tester drives all three clocks in phase. The host and APB trees
are far shorter than the core tree (about 0.6 and 0.9 ns against 3.2 ns), and
the difference came out as 2.3 ns of hold skew on the paths into the core
domain's synchronizers and configuration registers. After the tree, delay
cells (``sg13g2_dlygate4sd3_1``) are therefore put one by one at the root of
``host_clk`` and ``apb_clk`` while each brings the mean arrival at that
clock's flops nearer to the core's (``ALIGNED_CLOCKS`` in the top's
``config.mk``, ``flow/common/clock_align.tcl``). In func the delay costs
nothing, because the domains cross only through synchronizers that are timed
without clock latency, and the port budgets count from the mean arrival.

Results
-------

The layouts of the release run of release 1.1, at commit ``968d796`` (run
record *Release 1.1 sign-off*), reached GDS with these figures. Setup
and hold are sign-off's, and the flat figures come from the project checks
(*Project checks*). The run records in ``runs/`` give the history.

==================================== ================= ================= ===============
Figure                               Partition         Top               Target
==================================== ================= ================= ===============
Die                                  0.876 mm²         6.951 mm²         7 mm² in all
Utilization, final                   61.6%             61.2%             62%, within 1
Placed instances without fill        20,117            81,216
Setup WNS, every corner              0 ns              0 ns              0 ns
Hold WNS, every corner               +0.084 ns         +0.081 ns         0 ns
SRAM lead on its capture registers   0.108 to 0.397 ns 0.137 to 0.438 ns 0.05 to 0.5 ns
Router DRC and antenna violations    0                 0                 0
Yield-rule check                     0 of each rule    0 of each rule    0
==================================== ================= ================= ===============

The setup WNS is zero at both levels because a write into the decoder
history's latches borrows time from the latch's open phase, and sign-off
reports the borrowed path with a slack of zero. No other path misses. Over
the whole chip, the core clock's insertion is 3.978 ns and its skew
0.630 ns. The flat setup WNS in func at the slow corner is zero for the same
reason, and the flat hold WNS is +0.238 ns at the slow corner and +0.087 ns
at the fast corner, in func and in shift. The global-route overflow of these
layouts was not read. In the layouts signed off before (run records
*Partition with input diodes, signed off* and *Whole sign-off of the top*)
the last pass left 2 and 32 tracks.

The overflow that is left lies on gcell edges at SRAM corners, against the
router's derated capacity, with free tracks on each. A first top run let the
placer fill the south channel and the channels between the partitions with
1,900 cells of the top's logic, which pulled wires round the partitions, so
those channels are exclusive regions.
