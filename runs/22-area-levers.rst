Area levers of release 1.1
==========================

Run record *Area account of release 1.0* found that the block could reach
its 7 mm² outline only if the standard cells of both levels shrank by about
16%, and that most of the area went to flops, to the load selects in front
of registers that hold their value, and to the buffer trees of those
selects' enables. This record gives each change that was tried for the
outline, its figures at synthesis and at placement, and whether it was kept.

How the figures were made
-------------------------

Each lever was measured on top of the ones before it, in the order of the
table, at the release dies (partition 1170.72 x 861.84 µm, top 4788.48 x
1621.62 µm), so that only the netlist changed. Each step ran synthesis of
both levels, the partition's layout to its views and the top through
placement, with three or four threads. Synthesis areas are standard cells
alone (the level's area less its SRAMs). Placed areas are counted from the
placed DEF files by ``scripts/placed_area.py``, fill left out. The weighted
sum is the outline budget's 4.07 C_p + C_t (*Floorplan, power grid and clock
plan*, section Outline budget), which must come to 3.02 mm² or less. Worst
setup is the placed stage report's, slow corner, placement parasitics and
ideal clocks. Once the history latches were in, the stage report's worst
slack showed the latches' borrowed time as zero, and the flops' worst slack
is given instead (the stage report now prints it apart).

Power on the workload was measured only on the final layouts (run record
*Release 1.1 sign-off*), not lever by lever.

Levers kept
-----------

================================== ========== ========== ======== ======== ======== ============
Step                               Partition  Top        C_p      C_t      Weighted Worst setup
                                   synthesis  synthesis  placed   placed   sum      placed
================================== ========== ========== ======== ======== ======== ============
Release 1.0 RTL and flow           344,497    1,478,423  0.4139   1.7923   3.477    +0.387,
                                                                                    +0.239 ns
Synthesis buffers removed before              same                1.7853   3.470    +0.239 ns
the top's global placement
Encoder pixel storage left out of             same                1.7394   3.424    +0.234 ns
the top's scan (3,000 flops)
Encoder lane: 57 gates, one                   1,359,837           1.6136   3.298    +0.207 ns
comparator row, history fill count,
recon_pixel copy and counter bits
Rest of the top: 93 gates, spare              1,279,279           1.5331   3.218    +0.211 ns
slots keep a column, FIFO entries
Decoder lane and partition units:  283,796    1,234,107  0.3511   1.4849   2.914    +0.387,
37 gates, register trims                                                            +0.212 ns
Decoder history in latches         267,672    1,214,467  0.3219   1.4567   2.767    +0.392,
                                                                                    +0.314 ns
================================== ========== ========== ======== ======== ======== ============

Synthesis areas are in µm² and placed areas in mm². The last row's worst
setup comes from an earlier integration of the same levers placed at the
release 1.1 dies.

Clock gates written in the RTL
  Every bank of registers that loads under one enable now has its own
  ``clock_gate``, whose test input is ``scan_mode``, in place of an
  ``a22oi_1`` and an ``inv_1`` before each flop. The partition has 69 gates
  and the top 202 (with its decoder lane's). Each gate in front of registers
  with a reset also opens while that reset is asserted: a simulator whose
  reset starts low sees no reset edge, and without this the gated registers
  kept their random start values in the netlist simulation from random
  starts (20 of 24 runs failed on the partition). Gates were left out of
  enables on the latest paths (the partition's prefetch address, the GRAM
  grant, the merge readers' position) and from banks of fewer than three
  bits. With their enable trees and the register trims below, the gates
  took 15.2% off the partition's placed standard cells and 14.6% off the
  top's.

Decoder history in latches
  The decoder lane's 32-entry history shifted every entry on each pixel. It
  is now written in place: a write pointer names the slot, each slot is 30
  latches (``sg13g2_dlhrq_1``) behind its own gate, and a read takes slot
  (pointer − 1 − position) mod 32. The lane stands once in each partition
  and once at the top, so the 960 latches saved 0.029 mm² a lane as placed,
  0.147 mm² of the weighted sum. Design review rows R-30 to R-37 work the
  line start, hits, misses and reset through the new structure. The latch
  write borrows up to 1.15 ns of the high phase at the slow corner. The
  latches are not on the scan chains, which shortens a partition chain to
  1,269 flops.

Encoder pixel storage out of scan
  The encoder lane's two histories, both lines' block-prediction pixels and
  one cost unit's source history stay plain flops (run record *Partial scan
  at the top*), 14.5 µm² less a flop. With the partition's chains shortened
  by the latches, this keeps the top's chains within 10% of a partition
  chain.

Encoder history fill count
  The encoder line cleared its 960-bit history at each line end, which put
  a clear term in front of every bit. A fill count now marks the entries
  written since the line started, and an entry at or above it compares as
  zero, as a cleared entry did. Rows R-39 to R-43 work this through.

Registers the function does not need
  The encoder's copy of ``recon_left`` that drove ``recon_pixel`` (60
  flops), counters wider than their range in the encoder lane (10 flops)
  and the decoder lane (81 flops, from narrowed median terms, the unpacker's
  window need and the parser's copies of the line flags).

Spare record slots
  Each spare now keeps its slice column instead of its 20-bit home address,
  and the copy forms the address when it starts, since ``GRAM_BASE`` can't
  change while a spare is in use: 144 flops and 7,668 µm² at synthesis. No
  leaner structure with the same behaviour at the ports was found for the
  rest. Moving the spare and copy tables into an SRAM that is already there
  would change the record buffer's cycle timing, whose single port is busy.

Synthesis buffers
  The top's placement is not timing-driven, so the flow skipped the removal
  of synthesis buffers before it, and 2,068 of them stayed in the release
  layout. A top hook now removes them before global placement, which took
  0.007 mm² off the placed top at the same worst setup.

Tried and dropped, or not tried
-------------------------------

=============================================== ====================================================
Change                                          Result
=============================================== ====================================================
Comparators a row for each searched pixel in    +2,000 µm² at the top; one row with a two-bit index
the encoder history search                      kept
Slice address table worked out from row and     +1,121 µm², and the write-back base became the
column                                          worst path
``slice_left`` worked out from the column       +413 µm²
Merging the scanout control's four copies of    not done: each boundary path has 3.1 ns across
its line and prefetch registers                 4.8 mm
Thirteen more registers that synthesis could    not done: about 800 µm² together
merge (bit 0 of six line counters, a step bit,
three constants)
Encoder histories written in place or in        not tried: the search compares all 32 entries in
latches                                         order, so a rotated match vector would be needed;
                                                the histories left scan instead
Registers without reset for datapath storage    not tried: every flop of the kit has a reset pin,
                                                which would then be tied
=============================================== ====================================================

Hold and the clock tree
-----------------------

The gates moved area into the clock tree and into hold repair. At the
release 1.1 dies the top's final layout has 4,180 clock-tree cells against
3,001 in release 1.0, and 4,929 hold cells against 1,054. Of these, 2,524
delay the D inputs of the encoder's plain flops, the gated shift registers
of its histories, block-prediction pixels and cost-unit history, where a
flop feeds the next directly and the layout keeps 0.1 ns of hold margin
(``HOLD_SLACK_MARGIN``), and 964 delay scan inputs between flops under
different gates. The hold cells are about 0.036 mm² of the top. Writing the
encoder's histories in place would remove their shift paths. It was not
done in this release, since the outline was met without it. The partition
has 1,205 clock-tree cells (671 before) and 609 hold cells.

Result
------

At the release 1.1 dies the final layouts hold 0.340 mm² of standard cells
in the partition and 1.558 mm² at the top, a weighted sum of 2.942 mm²
against the budget of 3.02 mm² (run record *Release 1.1 sign-off*). From
release 1.0's final layouts (0.427 and 1.845 mm²) that is 20.4% and 15.6%
less, 17.8% of the weighted sum.
