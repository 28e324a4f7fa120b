Superion-FBC design plan
========================

Superion-FBC is the frame-memory side of a phone OLED display driver. It
reads compressed slices of the panel image from the driver's frame memory
(GRAM), decodes them one panel line at a time for the source drivers, and
recompresses every slice that a host write touches. It is built on IHP SG13G2
for a core clock of 154.92 MHz. This page is the specification of the
implementation: the data flow, the units, the clocking, the floorplan and the
budgets that follow from them. The ports and registers are specified in
*Superion-FBC interface*, and the bit-exact record format in *Compressed
record format*.

Panel and line timing
---------------------

The panel is 1440 x 3200 pixels at 120 Hz with 60 blanking lines, so a frame
has 3260 lines. At 154.92 MHz a line is 396 core cycles (2.556 us) and a
frame 1,290,960 cycles (8.333 ms).

A slice is 90 x 8 pixels of 30 bits, so a panel line crosses 16 slices and a
frame holds 400 slice rows. Each slice line has a slot of 14 words of 64 bits
(896 bits, 9.96 bits a pixel), so a record is 112 words and a frame 716,800
words, which a 20-bit word address covers.

=============================== ============== =========================================
Quantity                        Value          Derivation
=============================== ============== =========================================
Core period                     6.4549 ns      1 / 154.92 MHz
Cycles a line                   396            8.333 ms / 3260 lines / 6.4549 ns
Decode time of a line           360 cycles     1440 pixels / (4 partitions x 1 lane)
Strobe to first pixel           16 cycles      fixed release, longer than the lane start-up
GRAM words a line (scanout)     224            16 slices x 14 words, 57% of 396
Prefetch time of a line         336 cycles     224 words at two cycles in three
Recompress words a slice        224 at most    112 reads and 112 writes
Words a slice through a spare   448 at most    the copy adds 112 reads and 112 writes
Zone of a slice row             3,564 cycles   9 line periods, prefetch of lines 8r - 1 to 8r + 7
Recompress port share at target 0.28 a cycle   892 / 720 slices a kilocycle x 224 words
=============================== ============== =========================================

Data flow
---------

Scanout
~~~~~~~

During each line the prefetch in ``scanout_control`` fetches the next panel
line, one 14-word slot from each of the 16 records in the slice row, and
writes them into bank ``n + 1 mod 2`` of every partition's input buffer. A
partition's write port takes 32 bits a cycle, half a GRAM word, so the
prefetch interleaves word by word across the four partitions (slices ``c``,
``c + 4``, ``c + 8`` and ``c + 12`` in turn) and each partition stages one
64-bit word.

Each partition serves four slice columns (360 pixels) with ``LANES`` decoder
lanes, which decode their slices of each line in turn at one pixel a cycle.
The trial synthesis set ``LANES`` to 1 (see the run record *Trial synthesis
and the choice of LANES*), so one lane decodes all four slices of its
partition in 360 of the line's 396 cycles. With two lanes, lane 0 would take
the first two slices and lane 1 the last two, 180 pixels each. A lane may
decode the start of the next line into its output queue as soon as it has
finished the current one and the next bank is complete. The formatter
releases the first pixels exactly 16 cycles after the sampled strobe, so the
latency is constant by construction and does not depend on the lane's depth.

Recompression
~~~~~~~~~~~~~

The recompress engine walks the window slice by slice. It reads the old
record through an eight-word flop FIFO into its own decoder lane, replaces
the window's pixels by host pixels as the decoded pixels are written into the
merge buffer, encodes the merged slice from the first touched line down with
``encoder_lane`` and stores the new lines in the record buffer, from which
they are written back as one record. The merge buffer holds 1024 pixels, so
the decode of the next slice overlaps the encode of the current one.

Write-back and spare record slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The prefetch reads the records of slice row ``r`` while it fetches panel
lines ``8 r`` to ``8 r + 7``, and a write-back that starts one line period
earlier must not run into them. The nine line periods in which the prefetch
fetches lines ``8 r - 1`` to ``8 r + 7`` (3,564 cycles) are therefore the
zone of row ``r``. The prefetch is in the zone of row ``r`` while the panel
line that it fetches, or waits to start, is one of these nine. A record that
went home during the zone could reach the display half old and half new, so
a record of row ``r`` is written home only while the prefetch is outside that
zone, and always whole.

A record is decided in the first cycle in which it is finished, the write of
the record before it has ended, and it has a place to go. The way is chosen
from the prefetch's line in that cycle and is not changed afterwards:

- If the prefetch is outside the zone of its row, it is written home, as
  before.
- If the prefetch is inside that zone, it is written to a free spare record
  slot. The spares are eight record slots of 112 words in the frame memory,
  at ``SPARE_BASE + 112 s`` for ``s`` = 0 to 7, outside the records of the
  frame. The engine keeps the home address, the slice row and the first
  rewritten line of each spare that is in use. It takes the spares in turn
  (``s`` = 0 to 7, then 0 again), and since copies run oldest first they
  are freed in the same order.

A record that finds the prefetch in its zone and no spare free is not
decided and waits in the record buffer. It is tried again in every cycle,
so it goes home as soon as the zone ends, or to the first spare that becomes
free. A record therefore never waits for scanout while a spare is free.

A decided record counts as under way from the cycle in which it is decided.
It takes the port order of a write under way, the prefetch does not start a
line of its row while it goes home, and a host or APB reset lets it finish.
The encoder can fill the record buffer with the next record while a record
is written out, but it stores a word only after the word at the same place
of the record before has been transferred.

A spare holds words ``14 x first_line`` to 111 of its record, at the same
offsets as at home. Its words above the first rewritten line are not
written. A spare is in use from the cycle in which a record is decided for
it until the last word of its copy home is written.

A record in a spare is copied home once the prefetch has left its row. The
copy of spare ``s`` starts only after the last word of the write to ``s``
has been transferred. A record finished at cycle 394 of the last line of
its zone goes to a spare two cycles before the zone ends, and its write can
still wait behind the engine's reads when the copy would otherwise start.
The copy reads words ``14 x first_line`` to 111 of the spare through an
eight-word flop FIFO and writes them to the same words of the home slot, in
order. A copy read, like a read of an old record, is issued only while its
FIFO has a place for the word, counting the reads still outstanding, because
``gram_rvalid`` cannot be held off. The spare is free again after the last
word is written. Copies are made one at a time, oldest first. A copy to row
``r`` starts only while the prefetch is outside the zone of row ``r`` and
then runs whole, and the prefetch does not start a line of row ``r`` while a
copy to that row is under way, exactly as for a write-back. No SRAM is added.

The engine is active while a window runs, a record is decided or being
written, or a spare is in use. This level enables the recompress engine's
clock gate, so that copies left after an abort still run to their end. It
is also synchronized to ``apb_clk`` and ORed into ``STATUS.BUSY``, which
therefore stays 1 after an APB reset until the last write and copy have
ended. A second level, set while a write home or a copy is decided or under
way, crosses in the same way for ``STATUS.TORN``.

A window is done when every record of the window is home, that is when its
last write has ended and no spare is in use. ``STATUS.BUSY`` therefore
covers the copies, and the engine starts a new window only when every spare
is free. This is the choice to wait for the copy home rather than read the
newest record from its spare, for three reasons. The decoder always reads a
record from its home, so a read address needs no search of the spares and a
spare can never be freed and written again while it is being read. A home
slot receives its versions in order, because no newer record of the slice
can go home before the copy of an older one. A window that reported
``DONE`` has nothing left in a spare for a later core reset to lose. The
cost is a later ``DONE`` for a window whose last records were finished
inside scanout's row. That delay is at most one zone plus eight copies,
about 7,700 cycles.

A host or APB reset aborts the running window. The write under way, home or
to a spare, finishes, and so does a copy that has started. Every record in
a spare whose copy has not started is then dropped and its spare freed. Its
home keeps the old record, so each slice stays entirely old or entirely new,
and ``STATUS.ABORTED`` reports the abort as for any dropped slice. Dropping
them matters when the strobes stop inside a zone, because the copies of that
row could not start and the reset would never complete.

Number of spares
^^^^^^^^^^^^^^^^

The engine finishes a record every 720 cycles at best, since its decoder
and its encoder each take one pixel a cycle, and scanout moves one slice row
every 3,168 cycles (8 lines of 396 cycles). A window of ``w`` slice columns
takes ``720 w`` cycles a slice row, so for ``w`` up to 4 (2,880 cycles) the
engine catches up with scanout, and without spares it is then held to
scanout's pace. A wider window is slower than scanout, which passes it once
a frame. The widest window that scanout can hold in step therefore has four
slice columns.

A record goes through a spare only if it is finished while the prefetch is
in the zone of its row. A window that passes scanout therefore sends records
through spares only while it gains one slice row on the prefetch. In the
worst case every record of that stretch goes through a spare, and the port
then holds the engine to 1,031 cycles a record (see below). A window of
``w`` columns then gains ``1 - 1031 w / 3168`` of a row for each row that it
covers, which is 0.67 for one column and 0.35 for two. It covers 1.5 or 2.9
rows while it gains one, and one more row of ``w`` records can fall at the
edge of the stretch. That gives at most 2.5 records through spares for one
column and 7.7 for two, so eight spares hold every record of one pass even
if no copy ends before the last. The model finds at most two and four in
use. These are the windows in which host pixels can cover under half of
each touched slice.

Four columns run at scanout's pace whatever the number of spares. Through
spares a row takes 4,124 cycles, longer than scanout's 3,168, so the window
cannot pass scanout, and more spares only delay the point at which it falls
back in step. Three columns (3,093 cycles a row through spares) pass
scanout slowly, and the model finds at most seven spares in use. The record
buffer holds a ninth record, the one being encoded.

GRAM port share
^^^^^^^^^^^^^^^

Scanout always wins the port. The prefetch keeps two cycles in every three,
and every cycle once it is urgent (300 cycles after the strobe, or behind
its line), as before. The copies use only the recompress path's cycles: the
third cycle of each frame and every cycle that the prefetch leaves. Within
those cycles the order is:

1. the write home or the copy under way, when the prefetch is in the zone
   of its row, and the write under way, home or to a spare, when the encoder
   is held by it;
2. the engine's reads of old records;
3. the engine's write of a finished record, home or to a spare;
4. the copy under way.

A decided record is under way for this order. While scanout runs, the
recompress path gets 172 of the 396 cycles of a line (396 - 224), or 0.434
a cycle. A record that goes home costs 224 transfers (112 reads and 112
writes), and a record that goes through a spare costs 448, since the copy
adds 112 reads and 112 writes. In the worst case for the copies, the engine
runs at its full rate and takes 224 transfers every 720 cycles, 0.311 a
cycle, so a whole copy gets about 0.123 a cycle and takes about 1,820
cycles. In the worst case for scanout nothing changes, because the copies
never take a cycle that the prefetch owns. The prefetch of a line still
takes at most 336 cycles, and the model shows no late line.

The port also bounds a window whose records all go through spares: 448
transfers at 0.434 a cycle take 1,031 cycles a record. Up to three slice
columns (3,093 cycles a row) the engine still gains on scanout, runs
through the zone on spares and leaves it behind. Four columns (4,124
cycles a row) cannot pass scanout on spares, so such a window stays in step
with scanout. Its rate is then scanout's pace, 4 x 720 pixels every 3,168
cycles, or 909 pixels a kilocycle.

Narrow-window rate
^^^^^^^^^^^^^^^^^^

``narrow_window_px_per_kcycle`` is 720 pixels for every record of a window
after the first, over the cycles from the end of the window's first
write-back to the end of its last. A write to a spare counts as the
write-back of its record, and every write-back counts, the ones that found
scanout in their row included. The figure therefore ends with the window's
last write, home or to a spare, and not at ``DONE``. Without spares, a
window of ``w`` columns waits once a slice row and runs at
``w x 720 / 3168``, or 227 ``w`` pixels a kilocycle. The figures below come
from the write-back model (see *Reference model*) for windows 3200 lines
high. Each window was started at 96 points a quarter of a line apart with
spares, and at 24 points a line apart without, from one slice row before
the prefetch enters the window's first row to two rows after it. The window
takes 40 pixels of each of its two edge slice columns and the columns
between them whole.

======= =========== ============ ========== ============ ===============
Columns No spares   Eight spares Spares in  Records      Cycles spent
        (lowest)    (lowest)     use (most) through a    waiting for a
                                            spare (most) spare (most)
======= =========== ============ ========== ============ ===============
1       227         999          2          2            0
2       453         1000         4          5            0
3       680         1000         7          12           0
4       905         908          8          863          115,099
======= =========== ============ ========== ============ ===============

Up to three columns no record ever waits for a spare, and the window runs at
the engine's own rate. At four columns the spares fill because the copies
are bound by the port, and the window runs at scanout's pace. That is above
the 892 pixels a kilocycle of the specification by 1.9%, a margin that comes
from the line time and not from the design.

A window rectangle of three or four slice columns covers its inner columns
whole, so the condition of the specification that host pixels cover under
half of each touched slice can only hold for one and two columns. The model
does not model the host port and assumes that it keeps up. For four columns
the host must deliver 2,080 pixels in the 2,880 cycles of a slice row, 0.72 a
core cycle, and the host clock delivers 0.81. The two inner slices take 720
host pixels each in 720 cycles, and the 256-pixel host FIFO, which fills
during an edge slice, covers the first of them and all but about 20 pixels
of the second. A row then takes about 2,910 cycles, still less than
scanout's 3,168.

Units
-----

===================== ========= ==================================================
Unit                  Level     Function
===================== ========= ==================================================
``decoder_lane``      partition bit unpacker, group parser with rate control, history,
                                prediction, reconstruction, previous-line SRAM and
                                output queue; one more in the recompress path
``input_buffer``      partition two-port 256x32 SRAM, two banks of four 32-word slots
``sd_formatter``      partition packs the lanes' pixels into the 60-bit bus
``scanout_control``   top       strobe capture, line and slice-row counts, prefetch
                                sequence, bank deadlines and release
``gram_port``         top       GRAM pin registers, record addressing, arbitration
``recompress_engine`` top       window walk, decoder FIFO, merge and record buffers,
                                write-back rule, spare slots and copies
``encoder_lane``      top       two-line wavefront encoder, previous-line SRAM
``host_fifo``         top       asynchronous FIFO on a two-port 256x32 SRAM
``apb_registers``     top       registers, window start, configuration handshake
wrappers              both      ``sram_*``, ``clock_gate``, ``sync_cell``, ``reset_sync``
===================== ========= ==================================================

Loops that set the clock
~~~~~~~~~~~~~~~~~~~~~~~~

The decoder lane has two loops that take no multicycle exception.

The group loop runs once every three cycles. The quantization step ``q`` and
the fallback flag ``F`` of group ``g`` set the widths of its size fields, its
length advances the bit pointer ``U``, and ``U`` gives ``q`` and ``F`` of group
``g + 1``. The loop holds a register in each of its three cycles: the field
window at the bit pointer, then the three size fields and the group length,
then the residual starts with the new pointer, step and fallback flag. The
length is summed for each of the four header layouts at once and the layout
is chosen at the end, so the last cycle only adds the length to the pointer
and the buffer model. The three components are parsed in parallel, their
starts found by adders from the size fields. The three residuals of a component lie side by side, so each
component is cut from the window as one run of 45 bits, which moves on by
one field after each pixel.

The unpacker holds six words of the slot in a ring. A group starts as soon as
the words under its header are in, because the window is loaded again in the
two cycles after the start, and the group ends only when the words under
the longest group (151 bits) are in. Only the last group of a line needs its
whole window at the start, since it frees the slot for the next line's
words. Six words keep the cycle counts that eight gave in the lane
testbench. With five, a line of 30 empty groups (420 bits) takes about one
cycle more, and with four the lane misses its rate on encoded records.

The pixel loop runs every cycle. The reconstruction of pixel ``x`` is the left
neighbour in the median prediction of pixel ``x + 1``, so median selection,
residual add and clamp close in one cycle. Terms that use only the previous
line are computed a cycle ahead.

The encoder also quantizes inside its pixel loop, so ``encoder_lane`` works on
two lines of the slice in alternate cycles. Line ``y + 1`` trails line ``y`` and
reads its reconstruction from a short delay line, so each line's pixel loop
has two cycles and its group loop six, while the lane still takes one pixel a
cycle. The format keeps the mode decision off these loops: the choice between
MAP, BP and ICH is made on source pixels, and the fallback flag is known at
the start of the group. What follows the third pixel of a group inside the
group loop is only the residual size, the length, the pointer and the next
step, which fit one of the six cycles.

SRAM reads
~~~~~~~~~~

An SRAM read takes 5.15 to 5.45 ns from the clock at the slow corner, which
leaves 0.3 to 0.6 ns of the 6.45 ns cycle. Every SRAM's read data is therefore
captured in flops beside the macro before any logic, and the previous-line
reads are issued two cycles ahead of use. The previous-line SRAM holds two
pixels a word, so at one pixel a cycle its port alternates between a read
ahead and a write behind. A stall freezes both.

Memories
--------

=============================== ===== ================================== ============
Memory                          Count Use                                Size (um)
=============================== ===== ================================== ============
1P 256x64 (previous line)       4     one for each lane (45 words a      784.48 x
                                      slice line, four slices a lane)    118.78
1P 256x64 (previous line, top)  2     recompress decoder and encoder     784.48 x
                                                                         118.78
1P 256x64 (merge buffer)        2     1024 pixels, one slice and spare   784.48 x
                                                                         118.78
2P 256x32 (input buffer)        4     two banks of four 32-word slots    702.83 x
                                                                         136.97
2P 256x32 (host FIFO)           1     256 pixels                         702.83 x
                                                                         136.97
1P 256x32 (record buffer)       1     eight line slots of 32 words       416.64 x
                                                                         118.78
=============================== ===== ================================== ============

With one lane a partition the 14 macros take 1.28 mm2. The plan's 18 macros
(two lanes a partition) would take 1.65 mm2.

Clocks, resets and modes
------------------------

``core_clk`` clocks everything but the write side of the host FIFO
(``host_clk``) and the registers (``apb_clk``). The three clocks are
asynchronous. The crossings are the host FIFO's Gray pointers and, since
the ECO of design review row R-46, its write side's close for an APB reset,
a request and
acknowledge handshake that carries the configuration and the window from
``apb_clk`` to ``core_clk``, synchronized status pulses and levels back, and
each domain's reset state as a synchronized level into the others. The
spare count crosses in Gray code, which is safe because it changes by at
most one a core cycle and a core reset forces it to 0.

Each domain has its own reset, asserted asynchronously and released through
``reset_sync``. The host reset reaches the host FIFO's read side and the
recompress engine through two ``sync_cell`` in series: the reset clears the
first, so that a reset of any length is caught, and the second passes it on
at a ``core_clk`` edge, so that the engine's decisions take the host reset,
and the read side's emptying, only as synchronous levels. In test mode ``reset_sync`` passes the pin's reset straight
through, so a zero shifted into a synchronizer never resets a domain. Clock
gates (``sg13g2_slgcp_1``) stop the lanes while scanout is disabled and the
recompress engine while it is not active, and are transparent when
``scan_mode`` is 1. Inside the units, every bank of three or more registers
that loads under one enable has a gate of its own in place of a load select
in front of each flop: 69 gates in a partition and 202 at the top, with its
decoder lane. A gate in front of registers with a reset also opens while
that reset is asserted, so that a simulation whose reset starts low still
applies the reset values. The decoder lane's 32-entry pixel history is
written in place, 30 latches a slot behind a gate of its own, and is read
through a write pointer (*Design review*, rows R-30 to R-37).

The synchronized core reset is registered again for each region by a
``reset_stage``: the recompress engine, its decoder lane, its encoder lane,
scanout control with the GRAM port, and each partition at its boundary. Every
reset register is cleared by the synchronizer's output and released on the
next edge, so all regions leave reset in the same cycle and each drives only
its own local tree. The crossing logic in the host FIFO and the registers
keeps the synchronizer's output, and in test mode ``reset_stage`` passes the
pin's reset through like ``reset_sync``.

Scan is mux-D. The history latches are not scanned. Each partition has two
chains with ports in its RTL. The top has nine chains of its own on
``core_clk``, so that none is more than 10% longer than a partition chain, and
one each on ``host_clk`` and ``apb_clk``. The count is derived in *Floorplan,
power grid and clock plan*, section Scan, which also lists the encoder lane's
pixel storage that the top leaves out of scan and gives the reason. No chain
ends on a synchronizer's first stage. In the ``shift`` mode all clocks run at
20 MHz with ``scan_en`` and ``scan_mode`` at 1. ``scan_en`` and ``scan_mode``
cross the partition boundary as plain buffered wires.

The core clock tree is built per level. The partition's tree is balanced at
its ``core_clk`` pin, and the top balances its own registers and SRAMs against
the four partition pins. The targets over every core register of the flat
design are 0.7 ns of skew and 5.1 ns of insertion delay. An SRAM's clock
arrives 0.05 to 0.5 ns before its capture flops' clock, so that the routed
wires cannot turn a small lead into a lag.

Floorplan
---------

The outline is about 3:1. The four partitions stand in a row along the
south edge with channels of at most 40 um, all in R0, and the top strip runs
along the north edge. The GRAM pins, ``core_clk`` and the line strobe are at
the centre of the north edge, the host and APB ports on the west edge, and
the source-driver buses along the south edge. Each scan port stands where its
chain ends: the partitions' chains on the south edge below their partitions,
the host and APB chains on the west edge and the top's core chains with
``scan_en`` and ``scan_mode`` on the east edge.

In a partition the input buffer sits on the north edge beside the
partition's pins, with its pins facing south. The lane's previous-line SRAM
stands below it, 90.72 um in from the west edge, so that the lane's wires to
the north pins pass it on the west side, and faces the lane's logic. The
formatter runs along the south edge.

All six SRAMs of the top stand in one row along the north edge, pins facing
south, in the order of the data flow: host FIFO, decoder previous line and
merge bank 0 from the west, merge bank 1, encoder previous line and record
buffer from the east. The north pins take the gap between the two merge
banks. The band between the SRAM row and the partitions holds all the top's
logic, so every wire reaches the partitions' north pins straight down. The
partitions' y origins lie on a multiple of 15.12 um, so that their rows and
reserved tracks line up with the top's.

Utilization is 62% at both levels. The sizes that follow from the first
synthesis, and the floorplans that were tried before these, are in
*Floorplan, power grid and clock plan*.

Yield rules
-----------

The fab's yield rules for this product are applied by script from the
installed PDK at build time:

- Every fourth Metal5 track, across the whole outline, is kept empty for the
  driver's gate-timing lines. The flow makes its own Metal5 tracks at the
  technology's 0.42 um pitch from the die origin, and the reserved ones are at
  multiples of 1.68 um.
- Clock nets that drive buffers, inverters or clock gates route on Metal4 and
  Metal5 only, with lower layers for pin access.
- Every cell with five or more signal pins, scan flops included, carries one
  site of padding on each side.

Metal1 rails repeat every 3.78 um and reserved tracks every 1.68 um, so in
each 15.12 um only one rail in four leaves room for a via stack through
Metal5, and always a rail of the same net. The grid therefore picks the rails
up on Metal4, joins Metal4 to Metal5 straps of at most 1.0 um centred between
reserved tracks, and Metal5 to TopMetal1. TopMetal2 is kept for chip power.
The static IR-drop limit of 3% is shared as 1.5% in each partition and 1.5% at
the top, because the two drops add.

Budgets
-------

================================ =====================================================
Item                             Budget
================================ =====================================================
Cells as placed                  about 137,000 in the requirements. At one lane a
                                 partition the block holds about 213,000 (about
                                 26,000 a partition and 108,000 at the top, with
                                 14 SRAMs), because the encoder lane alone
                                 synthesizes to 46,800 cells and the spare record
                                 slots add about 1,000 registers (see *Floorplan,
                                 power grid and clock plan*, section Outline budget)
Line                             at most 396 cycles; strobe latency 16 cycles, constant
Recompression                    at least 892 slice pixels a kilocycle with scanout
                                 running, host pixels under half of each touched slice
GRAM port                        57% scanout, 28% recompression at target, copies
                                 from spares within the recompression share
Core cycle                       6.4549 ns, 0.20 ns setup and 0.05 ns hold
                                 uncertainty, 5% OCV
Port delays                      GRAM and line 2.9 ns, source drivers 2.6 ns,
                                 host 4.4 ns, APB 16 ns, from the mean clock arrival
Skew and insertion (core)        0.7 ns and 5.1 ns
Static IR drop                   1.5% a level
================================ =====================================================
