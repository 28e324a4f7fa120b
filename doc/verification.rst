Verification
============

The top-level testbench ``superion_fbc_tb`` checks ``superion_fbc`` against
the pages *Superion-FBC interface* and *Compressed record format*. It holds
the design once, as ``dut``, and drives only its ports. Every expected value
comes from the case files that the reference model writes into
``tests/cases/`` (see *Reference model*), or from rules of the two pages that
the bench computes itself. The same bench tests the four ``scanout_partition``
instances where they stand, so the partition has no bench of its own.

Bench structure
---------------

=========================== ===================================================
File                        Contents
=========================== ===================================================
``tb/superion_fbc_tb.sv``   clocks, resets, line strobes, the runs
``tb/tb_case_pkg.sv``       case data, the state that the checkers share, the
                            line-budget parser
``tb/tb_gram_model.sv``     frame memory: acceptance, read latency, write and
                            read checks, slice versions
``tb/tb_sd_checker.sv``     ``sd_valid`` timing and every source-driver pixel
``tb/tb_apb_driver.sv``     APB3 transfers with wait-state and reset checks
``tb/tb_host_driver.sv``    host pixel stream with reset checks
=========================== ===================================================

The clocks run at their specified periods (``core_clk`` 6.4549 ns,
``host_clk`` 8.0 ns, ``apb_clk`` 40.0 ns) with offset phases. A run reads its
case from ``tests/cases/NAME/``, where ``NAME`` is the ``+test`` plusarg, and
takes ``+period_ns`` as the core period. Each run ends with ``BENCH PASS`` or
``BENCH FAIL`` and stops with a failure when its watchdog expires. The runs
write no files.

Running the bench
-----------------

``make test-bench`` builds the bench in Verilator from the file lists in
``design.json`` and runs every run, printing each run's errors and figures
and a closing count. Logs go to ``build/bench/``. To repeat one run, call
the binary directly::

    build/bench/verilator/Vsuperion_fbc_tb +test=gram_stall +period_ns=6.4549

``make sim-bench BENCH_RUN=NAME`` runs one run in the team simulator, in four
states (see ``tools/README.rst``). The sign-off command runs the same runs in
Verilator from ``design.json``::

    signoff run signoff/superion_fbc.toml --only design,bench

Checks in every run
-------------------

Frame memory
~~~~~~~~~~~~

The GRAM model accepts a request at every rising edge of ``core_clk`` unless a
run stalls it, and returns reads in order after 1 to 6 cycles (1 to 4 in
``gram_stall``), with random data on ``gram_rdata`` while ``gram_rvalid`` is
low. It checks:

- ``gram_req`` is low during the core reset and never unknown;
- a request that is not accepted stays, with the same address, direction and
  write data, until it is;
- at most 24 reads are outstanding;
- every access lies in the records of the case or in the spare area;
- no record is read while its write-back is under way;
- the records of a window are written in the order of the window's walk,
  each either home or to a free spare, and none after a reset has dropped
  the rest of the window;
- the writes to a record, home or to a spare, are the words ``14 x
  first_line`` to 111 of its next version, in order, with the model's data,
  and every started write-back ends;
- a copy reads the oldest spare in use, from word ``14 x first_line`` in
  order and only words already written, and writes each word home after
  reading it, one copy at a time;
- no copy starts after a host or APB reset from a spare whose copy had not
  started;
- a write-back or a copy of slice row ``r`` does not start while the
  prefetch fetches panel lines ``8 r - 1`` to ``8 r + 7``;
- the engine does not read the old record of a slice whose new record is in
  a spare, and a window started while spares are in use reads nothing until
  they are free;
- every line that the block writes codes in at most 896 bits and holds zeros
  after its code.

The model keeps the version that the frame memory holds for each slice, and
the spares in use. A spare is in use from its first word written until the
last word of its copy home, and a core reset drops every spare. A host or APB
reset drops every spare whose copy has not started, and the model frees those
spares once the write and the copy under way have ended. A write to a
spare counts as the write-back of its record in the rate figures, while the
copy does not. The line-budget check walks the groups of each written line
with the rate control of the format page, reading only the mode and size
fields.

The narrow-window runs and ``reset_copy`` also check that no finished record
waits for scanout while a spare is free. The bench cannot see a finished
record, but the engine issues no transfer of its own while one waits: the
decoder fills the merge buffer and stops reading. The bench therefore counts
the cycles since the engine's last read of an old record or write, in which
a spare was free and the prefetch was in the zone of a row. A record that
then goes home after more than 100 such cycles has waited, or after more
than 1,200 for the last record of a window, which is encoded with no read
behind it.

Scanout
~~~~~~~

The checker follows the line strobes as the block samples them. When a strobe
starts panel line ``n``, it takes for each slice of the line the version that
the frame memory holds at that strobe. Because no write-back of row
``n / 8`` can start in the line periods around it, that is the version the
prefetch read. It then checks, in every cycle:

- ``sd_valid`` of all four partitions against the line timing: rising at the
  16th edge after the edge that samples the strobe and high for 180 cycles,
  or in every other cycle for 360 cycles when ``LANES`` is 1, low in
  blanking, outside a frame and during the core reset;
- each of the two pixels on every partition against the model's decoded
  pixels of that version;
- that the eight lines of a slice in one frame come from one version.

A slice torn by a core reset during a copy must still show its lines above
the first rewritten line, which the copy does not write. The bench reads
``LANES`` from ``ID`` (bits 11:8) after reset and places the pixels as the
interface page gives them. With one lane, the even pixel is
taken on bits 29:0 and the odd one on bits 59:30.

Registers and host port
~~~~~~~~~~~~~~~~~~~~~~~

Every APB transfer must end with exactly one wait state, except the first one
after an APB reset, and ``apb_pready`` must be low during the APB reset.
``STATUS.BUSY`` must read 1 in the transfer right after a start. At the end
of each window the bench expects ``DONE`` alone, checks that every touched
slice holds its next version at home with no spare in use, and clears
``DONE``. Runs without a GRAM stall end with ``STATUS.UNDERRUN`` and
``UNDERRUN_COUNT`` at 0.

``BUSY``, ``SPARES`` and ``COPY`` show levels of the core. Each read of
``STATUS`` that the bench makes while it waits is therefore compared with
what the GRAM port shows from 48 core cycles before the end of the transfer
to 16 after. The 48 cycles cover the four APB cycles of the synchronizers and
the transfer, and the 16 let the core count a spare a little before its
first word reaches the port. In that span:

- ``BUSY`` must read 1 if the port shows a write, a copy or a spare in use
  throughout;
- ``BUSY`` must read 0 if no window has been started since an APB reset or
  since ``BUSY`` last read 0, and the port shows no write, copy or spare in
  use at any cycle;
- ``SPARES`` must lie within the count of spares in use, and ``COPY`` must
  match a copy under way or none, at some cycle.

A spare that a host or APB reset drops counts as in use or free until the
model frees it, and the first 64 core cycles after such a reset count as
possibly active. Because the synchronizers restart with the APB side, a read
that ends less than 48 core cycles after the release of an APB reset may
still give 0 for all three levels. Writes that ``BUSY`` guards are judged
over the same span, and a write made while the port shows the engine active
throughout must end with ``apb_pslverr`` and leave its register unchanged.

A ``START`` written while the APB side sees the core in reset must also end
with ``apb_pslverr``. The core reset reaches the APB side through a two-flop
synchronizer, which can take up to three ``apb_clk`` periods, the shortest
core reset that the interface allows. The bench therefore lets four rising
``apb_clk`` edges pass after it asserts ``core_rst_n`` before it begins the
transfer, and holds the reset until the transfer and a ``STATUS`` read have
ended. The RTL clears its synchronizer at once, but the interface allows the
delay. The reset is then released before the strobe of frame line 1.
Scanout reads nothing until the next ``line_first``, which is more than 16
lines later, so every read of that stretch would be the engine's.

``ID.SPARE_SLOTS`` must read 0 or 8. The runs written before the spare slots
take both, so that they pass on the RTL without spares, and treat
``SPARE_BASE`` as unmapped when ``SPARE_SLOTS`` reads 0. The narrow-window
runs and ``reset_copy`` require 8.

``host_ready`` must be low during the host reset and, after four host cycles,
during the core reset. Counting the host edges at which both reset ports are
sampled high, it must still be low at the first three and must have risen by
the eighth. The first two edges are the host side's own two-flop release, and
the third allows one flop of the synchronizer that follows. The eighth edge
leaves room for the core side's two-flop release, a two-flop synchronizer into
the host domain and the ready register. Every reset of either side empties
the FIFO, so ``host_ready`` has no other reason to stay low.

Outputs in reset are judged from the second clock edge of the power-on reset
and from the first edge of every later reset. A reset that is low from the
start of a simulation reaches some flops only at their first clock edge, so
that edge still shows their start state.

Runs
----

All runs use the case of their own name. The line period is 396 cycles in
every run.

=================== ================================================================
Run                 What it does and what it checks in addition
=================== ================================================================
``workload``        Three frames of 24 active lines while four windows of three
                    slices each are recompressed with the host at full rate. The
                    writes that a running window refuses (window registers,
                    ``GRAM_BASE``, line counts, ``WIN_CMD.START``) must end with
                    ``apb_pslverr`` and leave the registers unchanged. Prints the
                    three figures.
``reset_core``      A core reset while a write home is half done, the host sends
                    (at a twentieth of its rate) and scanout runs. The reset is
                    released one cycle before a plain strobe, which the block
                    must ignore. Expects ``ABORTED`` and ``TORN``, a whole frame
                    from the next ``line_first`` without new configuration
                    writes, and the second window right. ``TORN`` is cleared,
                    and a second core reset that cuts the write home of the
                    third window must set it again. The second core reset comes
                    together with a host reset, which is released inside it.
                    Before it, a core reset with no window running takes a
                    ``START`` for the programmed third window, which must end
                    with ``apb_pslverr``. Until the end of the next whole frame
                    no old record may be read and no write-back started, and
                    ``STATUS`` must then read 0.
``reset_host``      A host reset at the same point. A pixel of the next window
                    is offered in the first host cycle after the reset. Expects
                    ``ABORTED`` alone, the write under way finished whole, each
                    slice of the window old or new as *Resets during copies*
                    gives for a host reset, and the next window right, so that
                    no pixel was lost.
``reset_apb``       Reset values, both patterns in every writable bit, writes of
                    1 and 0x1000 to ``BLANK_LINES``, which must be refused,
                    read-only registers and unmapped addresses first. Then an APB reset at
                    the same point, with a read of ``ID`` offered in the first
                    APB cycle after it. Expects the reset values, with ``BUSY``
                    judged against the port because the write under way goes
                    on, no new write-back, each slice of the window old or new
                    as for a host reset, and scanout going on through the next
                    frame with the configuration that the core holds.
``gram_stall``      Stalls ``gram_ready`` for 100 cycles in the fetch of panel
                    line 2 (the line stays on time), for 300 cycles ending 200
                    cycles into the fetch of line 9 (an underrun, past the
                    recovery limit with one lane),
                    for 520 cycles in line 3 of the next frame (the rest of the
                    slice row is blank), and for just long enough that line 13
                    completes 6 cycles before its strobe (an underrun that
                    recovers).
                    ``UNDERRUN_COUNT`` must count the late lines, and writing 1
                    to ``STATUS.UNDERRUN`` must clear both.
``straddle``        Starts each window 1000 cycles (``+lead``) before the
                    prefetch enters the window's slice row, so that its records
                    are ready while scanout is in that row. At least one
                    write-back must wait for the prefetch to leave.
``back_to_back``    Two windows on slice (1, 2). The first is started before the
                    first strobe, right after ``GRAM_BASE`` is written, and must
                    read nothing before the ``line_first`` that brings the new
                    ``GRAM_BASE`` in. The second is started as soon as the first
                    is done.
``worst_case``      A noise window on a worst-case image: every line near the
                    budget.
``first_frame``     Three blanking lines. Frame 1 is the first after power-on;
                    a core reset in frame 2 is followed by a frame that must be
                    whole, line 0 included. A host reset is released inside
                    that core reset, so ``host_ready`` must wait for the core.
                    ``CTRL.SCAN_ENABLE`` is cleared
                    early in that frame, which must still end whole, and the
                    fourth frame must stay dark. The fifth frame has 1026
                    blanking lines and must stay dark until a ``line_first``
                    after six of them starts a sixth, whole frame.
``random_record``   Four records of random words. Scanout must show the model's
                    decode of them, and a window over one of them recompresses
                    it.
``last_slice``      Refused windows (``x1 + WIN_WIDTH`` of 1441, ``y1 +
                    WIN_HEIGHT`` of 3201, zero width, zero height, page width
                    1439, and a frame one word past the 20-bit address space
                    with ``SPARE_BASE`` 0) must set ``WIN_ERROR`` and write
                    nothing. Then a window
                    at the last slice column with ``GRAM_BASE`` 0. The bench
                    computes the last word of slice (399, 15) as ``GRAM_BASE`` +
                    716,799 and compares it with the model's.
``narrow_window``   A window 40 pixels wide over all 24 active lines of slice
                    column 5, started while the prefetch fetches slice row 0, so
                    that each record is ready before scanout has left its row.
                    Prints ``narrow_window_px_per_kcycle`` and does not judge it.
``narrow_window_1`` A window 40 pixels wide in slice column 5 over slice rows 1
                    to 3 of 32 active lines, run four times from four phases of
                    scanout (see *Narrow windows* below).
``narrow_window_2`` The same, 80 pixels wide over columns 5 and 6.
``narrow_window_4`` The same, 260 pixels wide over columns 5 to 8, with 40 pixels
                    of each edge column and the inner columns whole.
``reset_copy``      Five windows of their own slices, on 32 active lines, with
                    the resets of *Resets during copies* below.
=================== ================================================================

Sign-off's design check accepts twelve runs at most, so six runs go on with
further cases in turn:

=================== ================================================================
Run                 Further cases, in order
=================== ================================================================
``reset_host``      ``reset_host_start``
``reset_apb``       ``reset_copy``, ``reset_apb_start``, ``reset_flush``,
                    ``reset_last_pixel``
``gram_stall``      ``read_latency``, ``record_switch``
``first_frame``     ``scan_off``
``last_slice``      ``window_below_frame``
``narrow_window``   ``narrow_window_1``, ``narrow_window_2``, ``narrow_window_4``
=================== ================================================================

Before each further case the bench lets the strobes stop after a whole
frame, makes the end-of-run checks of the case that ran, and asserts all
three resets while it loads the next case. A case can still be run alone
under its own name (``+test=narrow_window_2``), for example to debug it.

Narrow windows
~~~~~~~~~~~~~~

Each narrow-window run starts its window 1,287 and 198 cycles before the
prefetch enters the zone of row 1 (the strobe of frame line ``BLANK_LINES +
6``), 1,683 cycles after it, inside the zone, and 3,663 after it, just past
the zone. The four starts fall in four quarters of a line. Every window
writes the next version of the same slices, and the next start waits for the
right point of a later frame. ``SPARE_BASE`` is set to the first word after
the frame's records, the lowest base allowed, and a write to it while the
first window runs must be refused. At least one record of the run
must go through a spare, and the lowest rate of the four windows is printed
and must reach 892.

The panel is cut to 32 active lines to keep each run to a few seconds, so a
window is three slice rows high. On that panel the write-back model gives
these rates for the four starts, with the engine starting 0, 50 or 100
cycles after the start write:

======= ============== ============== ============== ==============
Columns -1,287         -198           +1,683         +3,663
======= ============== ============== ============== ==============
1       1132 to 1233   950 to 1137    935 to 996     949 to 996
2       1020 to 1029   984 to 1025    992 to 1012    992 to 1014
4       1006 to 1013   916 to 940     1006 to 1015   1007 to 1008
======= ============== ============== ============== ==============

The model also shows that the panel height matters for four columns. A
window four slice rows high on 40 active lines falls to 867 pixels a
kilocycle for starts from half a line before the zone entry to a line and a
quarter after it, and on the full panel a window 20 rows high falls to 885
for starts between a line and a half and half a line before it. Only full-height windows hold 908 at every start. On the three-row window
of the run, four columns started just before the entry fill all eight
spares, and one record waits 540 cycles for a copy, which the model's 916
includes.

Resets during copies
~~~~~~~~~~~~~~~~~~~~

``reset_copy`` starts each window 300 cycles before the prefetch enters the
zone of row 1, or 1,500 cycles after it where records of two rows must go
through spares. It then waits for the point to reset into and fails if that
point never comes.

============================ ================================================
Reset                        What the run expects
============================ ================================================
Core, during the first write ``ABORTED`` without ``TORN``, ``SPARES`` and
to a spare (40x16 at         ``COPY`` at 0 during the reset and after it,
(140, 8))                    the old record at home for every slice of the
                             window, and no read of the dropped spare.
Core, during a copy home     ``ABORTED`` and ``TORN``, ``SPARES`` and ``COPY``
(40x12 at (500, 12), first   at 0. The torn slice shows its old lines 0 to 3
rewritten line 4)            until the end of the run, and nothing writes it
                             again. Slices in spares keep their old record.
Host, during a copy while    The write and the copy under way finish, and no
records are still to write   write or copy starts later. A record that went
(80x24 at (860, 8))          home whole, directly or by a copy that had
                             started, is new at home. A record in a spare
                             whose copy had not started is dropped and stays
                             old at home, as does one whose write had not
                             started. ``ABORTED`` alone, and never while the
                             port shows a write, a copy or a spare in use. A
                             pixel of the next window is offered in the first
                             host cycle after the reset, and that window must
                             run right.
APB, in the first 16 words   The first read of ``STATUS`` after the reset
home of a copy after the     shows ``DONE``, ``TORN``, ``UNDERRUN`` and
window's last write (80x16   ``WIN_ERROR`` at 0, and ``SPARE_BASE`` reads
at (1220, 8))                0xAF000. Writes of ``SPARE_BASE``, ``WIN_WIDTH``
                             and ``WIN_CMD.START`` while the copy runs must
                             end with ``apb_pslverr``, leave the registers
                             unchanged and set no ``WIN_ERROR``. ``BUSY``
                             reads 1 until the copy has ended and 0 after
                             it. The copied record is new at home and the
                             other records in spares stay old. A window
                             started once ``BUSY`` reads 0 (40x8 at (320,
                             16)) ends with ``DONE`` alone.
============================ ================================================

Each core reset is released one cycle before a plain strobe, and the frame
from the next ``line_first`` must be whole. The checks of every run hold
throughout, so no port accepts a transfer while its domain is in reset.

``TORN`` follows the home-write level, so the run places its core resets
where that level is known. The reset during the copy comes more than four
APB cycles after the copy's first read, and ``TORN`` must be set. The reset
during the write to a spare comes while that spare is the only one in use
and no write home has run for 96 core cycles, so no write home can be
decided and ``TORN`` must stay 0. The run fails if a reset misses its
condition. ``reset_core`` requires the same of both resets that cut a write
home, which must come more than four APB cycles into a write home or a copy.

Underrun classes
~~~~~~~~~~~~~~~~

In ``gram_stall`` the bench cannot see the input buffers, so it dates a
line's input by the last of its 224 words that the GRAM model returns. A line
whose last word returns in the last 16 cycles before its strobe, or later, is
late for sure and must be blank. A line whose last word returns 40 cycles or more before
its strobe (16 cycles plus a margin of 24 for the block's pipeline) must be
shown right. Lines in between may be either, but never a mixture. The same
margin decides whether an underrun line completes within the recovery limit
after its strobe (150 cycles with two lanes, 20 with one), so that the next
line of the slice row must be right, or after it, so that the rest of the
row must be blank. ``UNDERRUN_COUNT`` must lie between
the number of lines that are late for sure and the number of blank lines.

In the last frame of ``gram_stall``, ``gram_ready`` stays low from the fetch
of panel line 15 to the strobe of line 23, so nine lines in a row are late.
Around each of their strobes the bench writes 1 to ``STATUS.UNDERRUN`` and
then reads ``STATUS`` and ``UNDERRUN_COUNT``, five times over in groups of
nine APB cycles, and it starts each line's groups one APB cycle later than
those of the line before. One of the nine underruns therefore reaches the APB
side in the cycle of a clear. After every clear the count must be 0 or 1,
and ``UNDERRUN`` must not read 1 with a count of 0. Changing the
count's restart to 0 in that cycle fails the run, and so does a clear that
is lost. The final count read after the last clear must be 0.

Lane timing margins
~~~~~~~~~~~~~~~~~~~

Two branches of the scanout path stay unreached in every run, and the
partition's mutant of ``above_valid`` stuck at 1 (``decoder_line_store`` line
136) survives. Each of them needs a lane that falls behind its input or its
output, and with ``LANES`` = 1 the line timing leaves no legal input that
makes it fall behind, so no run was added for them. The cycle counts were
read from the RTL and measured with probes in a copy of the RTL over the
twelve runs, and over ``gram_stall`` with its stretches moved to the limits.
``S`` is the cycle in which ``scanout_control`` holds the registered strobe,
and the formatter needs the line's first two pixels at ``S + 15``.

The lane decodes one pixel in every cycle. A line decoded without output
takes 359 cycles from its first pixel to its last, and the first pixel
reaches the formatter 15 cycles after the line start reaches the lane's feed.
The line start reaches the feed 3 cycles after the bank's last word is in,
and 2 cycles after a late line is decided.

The formatter's miss with no drop pending (``sd_formatter`` line 122, the
final ``else``) needs a shown line whose pixel is not in the FIFO when the
bus needs it. An on-time line is complete by ``S - 20``, so its first pixel
is in the FIFO by ``S - 2``. A late line that is still decoded is decided at
``S + 17`` at the latest (``LATE_LIMIT``), so its last pixel comes at ``S +
393`` and the next line's first pixel at ``S + 394``, before that line needs
it at ``S + 411``. After its first pixel the lane keeps pace with the bus, and
in the runs the FIFO held 8 pixels at every bus cycle in the first 340
cycles of a shown line. One cycle past either limit makes the line an
underrun or breaks the slice row.

The feed's second command slot (``lane_feed`` line 122, the ``else``) needs
the next line's start to reach the feed before the lane has taken the last
slice command of the line before. The lane holds two slices at most, so it
takes the command of slice 3 when pixel 179 leaves it. A shown line runs at
most 12 pixels ahead of the bus (the formatter's 8 and the lane's output
queue of 4), which puts that command at ``S + 185``. A late line that is
still decoded takes it 194 cycles after its start, so by ``S + 213``. The
next line's fetch waits for the strobe and starts at ``S + 2`` at the
earliest, and its 224 words take at least 228 cycles to return, so its start
reaches the feed at ``S + 233`` at the earliest.

The line store's wait (``pick_load && group_valid && !above_valid`` in
``decoder_reconstruct``) needs a pixel pair whose word of the line above is
not yet in the store's queue. A slice command reaches the store and the
parser in the same cycle. The store reads the first word in the next cycle,
or one later behind a pair write, and has it in its queue three cycles
after the read. The parser needs the slice's first record words, which the
feed reads in halves from the input buffer only from the line start on. The
command of a later slice is taken while the store still reads the slice
before, so its reads follow without a gap. Within a slice the store's single
port takes one pair write and one read for every two pixels, and a stalled
reconstruct stops its picks and its writes together while the reads go on.
The mutant therefore takes the same words in the same cycles as the RTL.

The table gives the smallest margins. The first pixel's lead counts from its
arrival in the formatter to the bus cycle that needs it, and the line start's
from the last slice command of the line before.

============================ ============================================ ==========
Margin                       Where it is smallest                         Cycles
============================ ============================================ ==========
First pixel of a shown line  on-time line complete at ``S - 20``, or the  17
                             line after a late line decided at ``S + 17``
\                            line 21 of ``gram_stall``, after line 20     20
                             was decided at ``S + 14``
\                            steady scanout                               44
Next line start              after a late line decided at any time up to  30
                             ``S + 17``
\                            steady scanout                               51
Word above at a slice start  line 23 of ``gram_stall``, whose command     6
                             comes in the cycle of the last read above
                             for the line before
\                            other runs                                   7
\                            the recompress engine's decoder              8
============================ ============================================ ==========

The queue of words above held at least one word at every pick of every run
(21,600 picks a partition in ``gram_stall``).

If you change ``RECOVERY_CYCLES``, ``LATE_LIMIT``, the formatter's depth or the
lane's output queue, measure these margins again, because each of them sets
one of the leads above.

Figures
-------

The ``workload`` run prints three figures that sign-off judges, the
narrow-window runs with spares print three more, and ``narrow_window`` prints
one that is recorded only.

=================================== =====================================================
Figure                              Measured as
=================================== =====================================================
``line_cycles``                     the longer of two spans, over every line: from the
                                    strobe that starts a line's fetch to the return of
                                    its last word, plus the 16-cycle margin that the
                                    input needs before the line's own strobe, and from
                                    the line's own strobe to the edge that carries its
                                    last pixel on ``sd_data``
``strobe_latency_cycles``           cycles from the edge that samples a strobe to the
                                    edge at which ``sd_valid`` rises, the same for
                                    every line
``recompress_px_per_kcycle``        720 pixels for each write-back in a window over the
                                    cycles since the window's previous write-back ended
``narrow_window_px_per_kcycle``     the same, printed by ``narrow_window``, with every
                                    write-back counted
``narrow_window_<n>_px_per_kcycle`` the same for each window of the run, a write to a
                                    spare counted as the write-back of its record, and
                                    the lowest of the four windows printed
=================================== =====================================================

The recompress rate leaves out pairs of write-backs in which one waited for
the prefetch to leave its slice row. In the 26-line frames of the case that
wait covers a third of the frame, while on the panel it happens at most once
in 3260 lines, so it would hide the engine's own rate. The narrow window
figure keeps those pairs, because the wait for scanout is what it measures.

Design review coverage
----------------------

The rows of *Design review* that the bench covers:

=================================== =========================================================
Row                                 Runs
=================================== =========================================================
R-1 Reset of one domain             ``reset_core``, ``reset_host``, ``reset_apb``,
                                    ``first_frame``
R-2 Torn write-back                 ``straddle``, and the row and version checks in every
                                    run with windows
R-3 Underrun                        ``gram_stall``, ``first_frame``
R-4 Port starvation                 ``workload`` (``recompress_px_per_kcycle``)
R-5 Prefetch rate                   ``workload`` (no underrun, ``line_cycles``), and every
                                    run without a stall
R-6 Record size                     ``worst_case``, the line-budget check of every
                                    written record, ``last_slice``
R-12 Narrow window behind scanout   ``narrow_window`` (``narrow_window_px_per_kcycle``),
                                    ``narrow_window_1``, ``narrow_window_2``,
                                    ``narrow_window_4``, ``reset_copy``
R-13 Invalid record                 ``random_record``
R-15 Host or APB reset in a window  ``reset_host``, ``reset_apb``
R-16 Bank just before its strobe    ``gram_stall`` (line 13)
R-46 Pixel before an APB reset      ``reset_apb`` (``reset_last_pixel``)
R-48 Record after next              ``gram_stall`` (``read_latency``)
R-49 Window below ``ACTIVE_LINES``  ``last_slice`` (``window_below_frame``)
R-50 Host reset and a waiting start ``reset_host`` (``reset_host_start``)
R-52 Record buffer bound            ``gram_stall`` (``record_switch``)
=================================== =========================================================

Pixel taken just before an APB reset
------------------------------------

In the case ``reset_last_pixel``, the last that ``reset_apb`` walks, an APB
reset falls just after the host has had a pixel of the running window
accepted (design review row R-46). The case runs six pairs of one-slice
windows with scanout off. For each pair the bench starts the first window,
lets the host send without gaps and asserts ``apb_rst_n`` 0.2, 0.6, 1.0,
1.3, 3.2 or 7.6 ns after a host edge that took a pixel. It uses the first
such edge whose next core edge comes 0.1 to 0.5 ns after the reset, so the
core sees the reset as early as it can and the phase of the two clocks
differs at each offset. Once
the reset is over, the bench starts the second window with its first pixel
offered as soon as ``host_ready`` rises, and the frame memory model compares
every word of its record with the model, so a pixel of the aborted window
that is taken as the first pixel fails the word check. The slice of the
aborted window must keep its old record.

On the RTL of release 1.2 and with the fix it measured:

- A repetition fails on the release 1.2 RTL when the offset plus the gap to
  the next core edge is below 1.55 ns, the amount by which a host cycle
  exceeds a core cycle.
- On the release 1.2 RTL the repetitions at 0.2, 0.6, 1.0 and 1.3 ns (sums
  0.31, 1.09, 1.13 and 1.44 ns) fail, those at 3.2 and 7.6 ns pass, and
  ``reset_apb`` ends with 32 word errors, which start at word 101 of slice
  (1, 0).
- With the fix all six pass. In ``reset_apb`` the gaps are 0.11 to 0.29 ns,
  so the sums of the first four (0.31, 0.89, 1.21 and 1.52 ns) lie in the
  failing range, and each second window is done after 966 to 985 core
  cycles.
- The case adds 59 µs of simulated time to ``reset_apb``, about 0.65 s.

Cases of the recompress path faults
-----------------------------------

Three cases cover design review rows R-48 to R-50, each a further case of a
run. On the release 1.2 RTL they fail with the errors below, while the other
cases of their runs end with none, and with the fixes they pass.

==================== ================= =========================================================
Case                 Run               What it does and what it checks
==================== ================= =========================================================
``read_latency``     ``gram_stall``    The window of slices (0, 8) to (1, 10) on 2 + 16 lines,
                                       started 3,018 cycles before the prefetch enters row 1's
                                       zone, with reads returned 1 to 40 cycles after their
                                       transfer from a latency stream of the case's own seed
                                       and ``gram_ready`` high. Slice (0, 10) must go home and
                                       (1, 8) to a spare right after it, with a word of (1, 9)
                                       read before (0, 10)'s write ends. Every word written,
                                       to a spare or home, is compared with its own slice's
                                       record. The release 1.2 RTL fails with 40 errors,
                                       words 0 to 5 and 14 to 27 of record (1, 8) equal to
                                       record (1, 9)'s, at spare 2 and at home.
``window_below_``    ``last_slice``    ``SPARE_BASE`` right after a frame of 16 lines and the
``frame``                              strobes stopped after frame line 12. Three ``START``
                                       while the host sends: rows 1 and 2, one line over the
                                       frame, and wholly below it. Each must read
                                       ``WIN_ERROR`` alone, ``BUSY`` must stay 0, the frame
                                       memory must see no access, and every record must keep
                                       its first version. The release 1.2 RTL fails with 1125
                                       errors.
``reset_host_start`` ``reset_host``    A ``START`` that waits for a new ``GRAM_BASE`` with the
                                       strobes stopped, then a host reset of two host cycles.
                                       ``BUSY`` must read 0 with ``ABORTED`` alone within 24
                                       ``apb_clk`` cycles of the reset, the window's slices
                                       must never be read or written, and a second window
                                       with its own pixels must end with ``DONE`` alone and
                                       the right records. The release 1.2 RTL fails with 64
                                       errors. ``BUSY`` still reads 1 at 27.8 ``apb_clk``
                                       cycles after the host reset, and the APB writes after
                                       it are refused. With the fix ``ABORTED`` reads 1 after
                                       7.8 cycles.
==================== ================= =========================================================

The bound of 24 ``apb_clk`` cycles is twice the time that the reset, the
core's synchronizer, the drain and the abort report's crossing take, with
the read of ``STATUS`` every four cycles. The checks of the waiting phase
and of ``ABORTED`` alone also pass without the fix, so they were seen to
fail on three altered copies of the RTL with the fix (a start that ignores
``GRAM_BASE``, a start cancelled without a reset, and a cancel reported as
done). The three cases add about 1 s to the twelve runs.

These cases have limits that no run covers:

- Whether ``read_latency`` reaches the hazard depends on the latencies drawn
  and on the ``START``'s ``apb_clk`` cycle; one cycle earlier misses it. Its
  checks that the slow write and the record after next came about catch only
  the plain misses, so a change of timing before the ``START`` can move the
  case off the hazard.
- With reads 1 to 40 cycles late every line is late, so ``read_latency`` runs
  with the scanout checker's tolerance of late lines, and it reads
  ``STATUS`` only once the port shows the window home. The bench's check of
  ``SPARES`` and ``COPY`` against the port allows 16 cycles from a decision
  to its first transfer, which such latencies exceed on the correct RTL. A
  second variant with reads 1 to 8 cycles late and ``gram_ready`` low in 40%
  of cycles fails that check on the RTL with the fix for this reason and is
  not in the bench.
- The bench prints the first 50 errors of a run, which hides later failing
  lines of these runs on the release 1.2 RTL.

Case of the record buffer after a write-back
--------------------------------------------

The case ``record_switch`` covers design review row R-52. It is walked in
``gram_stall`` after ``read_latency`` and runs alone with
``+test=record_switch``.

The window of slices (0, 3) to (1, 12), from line 2 and 900 pixels wide on
2 + 16 lines, starts with the strobes stopped after frame line 5 (the
prefetch at panel line 3) and reads returned 1 to 40 cycles after their
transfer, from a latency stream of the case's own seed. Records (0, 3) to
(0, 10) must fill all eight spares. The strobes then run on from the same
line 25 cycles later, so that records (0, 11) and (0, 12) go home while
record (1, 3) waits complete behind them with every spare in use and the
prefetch in row 1's zone. Every word written, to a spare or home, is
compared with its own slice's record, the window must end with ``DONE``
alone, and scanout checks every pixel of the frames after it. The case
prints the cycle of the switch from the write home of (0, 12) to the
waiting record, and, once that record is written, how many of its words
below line 2 are its own and how many are the next record's. After the
switch, reads return within 6 cycles again. The release 1.2 RTL fails with
35 errors. Word 0 of record (1, 3) at home equals record (1, 4)'s, and
scanout is wrong from line 8 of frame 6. The case adds about 1.2 s to the
twelve runs.
``+switch_stop`` and ``+switch_wait`` set the stop line and the wait.

The case has limits that no run covers:

- Whether the waiting record is complete when the write home ends is
  decided in one cycle of the record buffer, by the latencies drawn, and the
  port cannot show that cycle. The case fails when the port shows no switch
  (a write home of a record whose first line is not 0 ends, while the next
  record has a lower first line, has been sent all its host pixels, and is
  held back by the spares and the zone), but not when the switch
  comes with the record incomplete. On a grid of stop lines 2 to 6 and
  waits of 0 to 450 cycles the port showed a switch in 20 of 20 runs, the
  record was complete in 7 (seen with a probe of the record buffer that is
  not in the bench), and the RTL of release 1.4, without the fix, failed
  in 3. The case hits the fault at stop line 5 with waits of 0 to 50 and
  200 cycles, so a change of timing before the switch can move it off the
  fault.
- With reads 1 to 40 cycles late while scanout runs, longer than the
  window of this case, the bench reports a write-back that starts while the
  prefetch fetches the line before the record's row, a write-back at the
  strobe of the record's row, and ``STATUS.COPY`` read as 1 while the port
  shows no copy, on the RTL with the fix and without it alike. These
  reports have not been traced to the RTL or to the bench's checks, and the
  case avoids them by returning to short latencies after the switch.

Results
-------

On the RTL of release 1.6 every run passes, and sign-off's ``bench`` check
at the top passes 17 of 17 items. On the release 1.2 RTL four runs fail,
each only in the cases of the faults above, and the other eight pass:

================ ============================================ =============== ==========
Run              Failing cases                                Release 1.2 RTL With the
                                                                              fixes
================ ============================================ =============== ==========
``reset_apb``    ``reset_last_pixel``                         32 errors       pass
``reset_host``   ``reset_host_start``                         64 errors       pass
``gram_stall``   ``read_latency`` (40), ``record_switch``     75 errors       pass
                 (35)
``last_slice``   ``window_below_frame``                       1125 errors     pass
================ ============================================ =============== ==========

The figures below are those of the release 1.6 RTL and of its sign-off runs
(run record *Release 1.6: the fixes in the RTL and a new layout of the
top*). They equal those of release 1.1 (commit ``968d796``, ``LANES`` = 1,
with the spare record slots, the amended rules of review rows R-17 to R-29,
the clock gates and the latch history), where the twelve runs took about
10 s together. With the cases added since, ``make test-bench`` ran them in
35.5 s on a machine that other runs shared. ``reset_apb`` (with
its case ``reset_copy``), ``back_to_back`` and ``reset_core`` also pass in
the team simulator.

=================================== ============================================
Check                               Result
=================================== ============================================
``line_cycles``                     375 (limit 396), set by the output span;
                                    the fetch takes 347 with its margin
``strobe_latency_cycles``           16, the same on every line (limit 16)
``recompress_px_per_kcycle``        1131 (limit 892)
``narrow_window_px_per_kcycle``     1141 on the 24-line window
``narrow_window_1_px_per_kcycle``   1045 (goal 892), the lowest of four starts
``narrow_window_2_px_per_kcycle``   989 (goal 892)
``narrow_window_4_px_per_kcycle``   913 (goal 892)
Sign-off ``design`` and ``bench``   pass at the top
Sign-off ``coverage``               99.7% of lines, 99.1% of branches at the
                                    top
Sign-off ``mutants``                25 of 30 caught in the general draw at the
                                    top (the bar is 26, held open by a
                                    ``tool:`` row) and 20 of 20 in its
                                    control draw; 29 of 30 and 18 of 20 in
                                    the partition
=================================== ============================================

The narrow cases print the rate of each of their four starts (1,287 and 198
cycles before the prefetch enters the zone of row 1, and 1,683 and 3,663
after it). The figures below are those of the release 1.6 RTL, the same as
release 1.1's:

======= ====== ====== ====== ====== ================= =============
Columns -1,287 -198   +1,683 +3,663 Records through   Spares in use
                                    spares            (most)
======= ====== ====== ====== ====== ================= =============
1       1071   1125   1045   1106   5                 2
2       1020   999    989    990    16                4
4       969    913    916    984    43                8
======= ====== ====== ====== ====== ================= =============

In every case the longest time in which the engine issued nothing while a
spare was free is 0 cycles, so no finished record waited for scanout while a
spare was free.

Five mutants of the top's general draw survive in release 1.6's sign-off:
number 2 (the reset term of the parser's offset gate enable inverted), 4
(``read_hazard`` stuck at 0), 7 (a bit of the unpacker's slot count stuck at
1), 14 (``staged_address`` of the record buffer without its reset) and 31
(the write clock of a partition's input-buffer SRAM inverted).
``signoff/pending`` gives for each why no input shows it. Numbers 2 and 14
change only what sign-off sets aside, and its analysis of them ends within
its time limit in some runs and not in others, so the draw reads 25 or 26
of 30. In release 1.1 the survivors were ``read_hazard`` stuck at 0, the
slot count bit, an inverted term of a partition lane's idle count and the
launch condition of the underrun pulse synchronizer stuck at 1
(``u_registers.u_underrun_sync``).

Before the spares, the narrow window ran at 235 pixels a kilocycle. Each of
its three records was ready while scanout was still in its slice row and
waited in the record buffer until the prefetch left the row, so the
write-backs came about eight lines apart (720 pixels in 3168 cycles is 227
per 1000).

The first RTL with the spares followed the specification as it stood before
the review. Its narrow cases gave 845, 900 and 864, and ``reset_copy`` ran
into the watchdog. Run record *Spare record slots for the narrow window*
gives the causes (a write priority one line too early, a host FIFO fill level
that wrapped at the wrong width, and a host FIFO emptied after the drain
rather than at the APB reset) and the fixes. Before ``STATUS.COPY`` was taken
from the first read of the spare, it read 1 from the decision of a copy,
which can wait a few hundred cycles behind the engine's writes, and the three
narrow cases gave 15, 16 and 19 errors.

Checks for the amended interface
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The review rows R-17 to R-29 changed what a host or APB reset does to the
records in spares, what ``STATUS.BUSY`` and ``STATUS.TORN`` follow, and when
a ``START`` waits in the core. The checks below follow the amended pages
(*Superion-FBC design plan*, section Write-back and spare record slots, and
*Superion-FBC interface*, sections Clocks and resets, Window, Requests that
meet, Resets during a write to a spare or a copy, Window registers during a
window and Registers). Each of them passes on the RTL of ``83997e7``. On
the RTL with the spares before the amended rules (commit ``6d08c46``),
``reset_core``, ``reset_apb`` (in its case ``reset_copy`` as well) and
``back_to_back`` failed them:

=================================== ================== ==================================
Check                               Runs               On the RTL of ``6d08c46``
=================================== ================== ==================================
A host or APB reset drops every     ``reset_host``,    fails in ``reset_copy``, where
record in a spare whose copy has    ``reset_apb``,     the two dropped spares are copied
not started, and its home keeps     ``reset_copy``     home (3 errors); no spare is in
the old record                                         use at the resets of the other
                                                       two runs
``BUSY`` reads 1 while the port     every run          fails after each APB reset
shows a write, a copy or a spare                       (``STATUS`` 00000140 in
in use                                                 ``reset_apb``, 00000360 in
                                                       ``reset_copy``)
``BUSY`` reads 0 with no window     every run          passes
open and the port idle
Writes of ``SPARE_BASE``,           ``reset_copy``     fails for ``WIN_WIDTH`` and
``WIN_WIDTH`` and ``START`` are                        ``START``, which are performed
refused while the copy of an APB                       (2 errors)
reset runs
``TORN`` follows the home-write     ``reset_core``,    fails in ``reset_core``: the
level, also for a core reset that   ``reset_copy``     core reset that comes with a host
comes with a host reset                                reset sets no ``TORN``
A ``START`` after a write to        ``back_to_back``   fails: the window makes 103
``GRAM_BASE`` reads nothing before                     reads before the ``line_first``
the next ``line_first``
=================================== ================== ==================================

The ``TORN`` expectations that ``reset_copy`` and the first reset of
``reset_core`` place passed on that RTL too, because its flags give the same
answer well inside a write home or a copy and far from one. The cases in
which the two differ (a reset in the first cycles of a decided write home,
or within four APB cycles after one ends) are accepted either way.

A ``START`` written while the APB side sees the core in reset is checked in
``reset_core`` and passes on the RTL of ``ea4e724``. On the RTL before it,
whose registers took such a ``START`` and carried it to the core once the
core was back, the run fails with 11 errors: the write ends without
``apb_pslverr``, ``STATUS`` reads 00000001 with the port idle, and the
window makes 16 reads of old records in the frame after the reset. Its
``WIN_ERROR`` part has not been seen to fail, because that RTL sets no
``WIN_ERROR`` for a window that fits.

Three rules of the spare slots that no run of release 1.1 exercised have
runs in release 1.2 (*Mutants of release 1.2*): a ``START`` written in the
first APB cycles after an APB reset that cut a copy (``reset_apb_start``), a
new ``SPARE_BASE`` that waits in the core while the engine is busy
(``reset_copy``), and ``host_ready`` during an APB reset (``reset_flush``).
On the RTL of release 1.2 each of the three writes of ``reset_apb_start``
ends 22 to 59 core cycles after the release and is refused, because
``BUSY`` shows the core at once, so the path of a ``START`` taken in the
synchronizer gap is not reached. The drop of unstarted
copies is exercised only in ``reset_copy``, because no spare is in use at
the resets of ``reset_host`` and ``reset_apb``. Some end-of-case checks (a
write to a spare that never finished, spares still in use at the end,
``BUSY`` while a start waits in ``back_to_back``) have not been seen to fail
on a faulty design.

On the RTL without spares the same runs failed as follows, with the
``SPARE_SLOTS`` and ``SPARE_BASE`` checks, no record through a spare and no
write or copy to reset into. ``narrow_window_1`` measured 234 (15 errors),
``narrow_window_2`` 327 (17 errors), ``narrow_window_4`` 636 (11 errors),
and ``reset_copy`` ended with ``DONE`` in place of ``ABORTED`` (20 errors).

Before ``TORN`` followed the home-write level, it crossed through a pulse
synchronizer, whose mutant with a one-cycle request was caught by
``reset_core`` only once the run had a second torn event. The mutant on the test pin of a clock gate
is set aside, because ``scan_mode`` is held at 0. The three survivors of the
draw before the decoder lane's area cut show nothing at the ports:

==================================== ===========================================
Survivor                             Why no run catches it
==================================== ===========================================
``read_hazard`` stuck at 0           A read of a record whose write-back is
(``recompress_engine``)              pending needs two slices of one window at
                                     one address, or a window that starts
                                     before the previous one has written its
                                     last record. The records of a frame fill
                                     716,800 words, fewer than the 2^20 of the
                                     address space, and ``BUSY`` falls only
                                     after ``DONE``, which follows the last
                                     write-back. ``back_to_back`` starts its
                                     second window on the same slice once
                                     ``BUSY`` reads 0 and the window is
                                     programmed, with the host already
                                     streaming.
Inverted hold condition of a lane    The lane clock gate is open whenever
clock gate (``scanout_partition``)   ``CTRL.SCAN_ENABLE`` is set, and with it
                                     clear the mutant only keeps the clock
                                     running.
Inverted write clock of an input     The buffer word is written half a cycle
buffer SRAM (``sram_2p_256x32``)     early with the same address and data. No
                                     line reads a word of its input buffer in
                                     the cycle it is written.
==================================== ===========================================

These figures come from the release run at commit ``83997e7`` (run record
*Release sign-off*), and were the same in the clean sign-off of ``a85d56e``. In that run the top's draw
left three more survivors: an inverted term (``cfg_scan_enable_q ||
feed_active``) in the idle count of a partition's lane clock enable, bit 0 of
the unpacker's slot count after ``sum - 5`` stuck at 1, which came with the
shorter unpacker ring, and the launch condition of the underrun pulse
synchronizer (``!request && !acknowledge_source``) stuck at 1. No run catches
any of them yet. The partition's own draw leaves five survivors, in the
general draw and the control draw, which its runs pass. They were seen in
the partition's sign-off runs of commits ``ec8df9c``, ``4a0e90f``,
``a85d56e`` and ``83997e7`` and on the commit before the decoder lane lost
its area. No better test has been written for them yet, so they stand here as
open weaknesses of the testbench. The right column gives the likely reason,
read from the RTL and not shown by a run:

==================================== ===========================================
Survivor                             Likely reason
==================================== ===========================================
``clock_enable`` of the lane clock   the reset value of the lane clock gate's
gate never reset (general)           enable, which the next edge sets again
History bit 12 of entry 282 of the   a history value that no run's records
decoder stuck at 1 (general)         hold in that entry
``above_valid`` of the decoder line  the wait for the line above, which no
store stuck at 1 (control)           run leaves empty when it is read
``pf_valid_q`` never reset (control) the prefetch valid flag after a core
                                     reset, which no run reads before the
                                     first prefetch writes it
``cfg_scan_enable_q || feed_active`` the lane clock's enable terms, which the
stuck at 0 in the lane clock enable  busy flag and the idle hold cover in
(control)                            every run
==================================== ===========================================

Mutants of release 1.1
----------------------

The RTL of release 1.1 changed the draws. The top-level testbench is held
fixed for this release, so no survivor got a better test, and each stands
on a row of ``signoff/pending``. The top's general draw catches 23 of 30,
below the bar of 26, which keeps the top at SIGNOFF OPEN. These figures come
from sign-off runs of the mutants check on the RTL of the release run
(``signoff run ... --only mutants``):

================================================ =========================================
Survivor                                         Likely reason, read from the RTL
================================================ =========================================
Reset term of the parser's offset gate inverted  the gate then stays open outside reset,
(top, ``decoder_group_parser`` line 237)         and the offsets load values that no
                                                 group uses before its own load
``read_hazard`` stuck at 0 (top,                 as in release 1.0, above
``recompress_engine`` line 673)
Bit 0 of the unpacker's slot sum stuck at 1      as in release 1.0
(top, ``decoder_unpacker`` line 47)
Reset term of the APB read data gate inverted    ``apb_prdata`` then loads in every
(top, ``apb_registers`` line 533)                cycle and changes outside transfers,
                                                 where the bench does not read it
``staged_address`` of the record buffer never    the staged address is written before
reset (top, ``record_buffer`` line 139)          every use
Launch term of the underrun pulse synchronizer   as in release 1.0
stuck at 1 (top, ``pulse_sync`` line 19)
Write clock of an input-buffer SRAM inverted     as in release 1.0 (the table above)
(top, ``sram_2p_256x32`` line 13)
``clock_enable`` of the lane clock gate never    as in release 1.0
reset (partition, ``scanout_partition`` line
164)
``above_valid`` stuck at 1 (partition,           as in release 1.0
``decoder_line_store`` line 136)
``pf_valid_q`` never reset (partition,           as in release 1.0
``scanout_partition`` line 47)
A term of the lane gate's enable stuck at 0      as in release 1.0
(partition, ``scanout_partition`` line 176)
================================================ =========================================

The gates of release 1.1 open while their reset is asserted, and two of the
new survivors sit on that term. Note that the bench checks ``apb_prdata``
only in the cycle that completes a read, which the APB protocol allows, so a
mutant that changes it at other times survives.

The unit testbenches gained checks with the new structures. The encoder
lane's bench compares every row of the history search of both lines with a
model of the history that is cleared at each line end, over 51,570 and
42,660 rows a seed, more than 7,400 of them for a zero pixel. The decoder
lane's bench compares every index read with a shifting copy of the history
and fails on a read of a slot not written since reset. Four records added
after the release run read an index equal to the fill count 660 times a run,
the case of a zero pixel that only unfilled entries match (design review row
R-38), and the bench fails a run without such a read. A mutant that compares
the index with ``<=`` instead of ``<`` fails all six runs, where it passed
the vectors of the release run. At the top only ``random_record`` catches
it.

Mutants of release 1.2
----------------------

Release 1.2 opened the top-level testbench again and gave the survivors of
release 1.1 new checks and cases. Two of the new cases failed on the release
1.1 RTL, and the faults are fixed (design review rows R-44 and R-45). The
draws change only where an expression's text changed, so the fix of R-44
moved one partition mutant. The figures come from ``signoff run ... --only
mutants`` at both levels on commit ``21c876a``, which holds both fixes and
the new runs, and the release run of commit ``ee4b341`` gave the same
survivors (run record *Release 1.2 sign-off*):

=========================== ====================== ======================
Draw                        Release 1.1            Release 1.2
=========================== ====================== ======================
Top, general                23 of 30               26 of 30
Top, control logic          20 of 20               20 of 20
Partition, general          29 of 30               29 of 30
Partition, control logic    17 of 20               18 of 20
=========================== ====================== ======================

Each survivor of release 1.1 now stands as follows. A row that says "no
input" gives the reason read from the RTL, and the survivor stays on its row
of ``signoff/pending`` with it:

================================================ =========================================
Survivor of release 1.1                          Release 1.2
================================================ =========================================
Reset term of the APB read data gate inverted    Caught by every run. The interface now
(top, ``apb_registers`` line 533)                says that ``apb_prdata`` holds between
                                                 transfers, which saves power in the bus
                                                 fabric, and the APB driver fails a
                                                 change outside an access phase at the
                                                 first transfer of each run.
Launch term of the underrun pulse synchronizer   Caught by ``gram_stall``, which makes two
stuck at 1 (top, ``pulse_sync`` line 19)         underruns inside an APB reset and
                                                 expects ``UNDERRUN_COUNT`` 2 after it.
                                                 The mutant drops the second and reads 1.
``staged_address`` of the record buffer never    Set aside by the draw's rule (it changes
reset (top, ``record_buffer`` line 139)          only a RAM's idle pins), without a new
                                                 test.
A term of the lane gate's enable stuck at 0      The enable gained the line start (R-44),
(partition, ``scanout_partition`` line 176)      so the draw now places mutant 109 in the
                                                 unpacker, where the proof shows it
                                                 equivalent. The new ``scan_off`` case
                                                 starts a line with the lane's clock
                                                 stopped, which the old enable failed.
Reset term of the parser's offset gate inverted  No input. The offsets depend only on the
(top, ``decoder_group_parser`` line 237)         header fields, which load in phase 1,
                                                 and phase 1 is always followed by phase
                                                 2, where the offsets load too. A load in
                                                 any other cycle writes the value already
                                                 held.
``read_hazard`` stuck at 0 (top,                 No input. The compare meets two slices of
``recompress_engine`` line 675)                  one window, whose home addresses differ.
                                                 The engine clears its slice table
                                                 between windows, and a window ends only
                                                 after its last write-back.
Bit 0 of the unpacker's slot sum stuck at 1      No input. The mutated value feeds the
(top, ``decoder_unpacker`` line 47)              third subtraction of the word gather,
                                                 which is taken only for a word 14 or more
                                                 past the line's first slot. The gather
                                                 masks such a word to zero, because the
                                                 first slot steps by 14 mod 6 and stays
                                                 even.
Write clock of an input-buffer SRAM inverted     No input. A lane reads a bank only after
(top, ``sram_2p_256x32`` line 13)                every word of its line has arrived, and
                                                 the bank is written again only after the
                                                 lanes have released it.
``clock_enable`` of the lane clock gate never    No input. Every lane register that needs
reset (partition, ``scanout_partition`` line     a value after reset takes it
168)                                             asynchronously. ``scan_off`` resets the
                                                 core with the lane's clock stopped, and
                                                 the next frame is whole. Only a
                                                 simulation whose reset is low from time
                                                 zero could show the mutant.
``pf_valid_q`` never reset (partition,           No input. ``scan_off`` resets the core
``scanout_partition`` line 47)                   with a word at partition 0's boundary.
                                                 The mutant writes it during the reset
                                                 into bank 0, slot 0, word 0 of the input
                                                 buffer, which every fetch into bank 0
                                                 writes again before a lane reads it.
``above_valid`` stuck at 1 (partition,           No input. The line store's first word
``decoder_line_store`` line 136)                 above is queued at least 6 cycles before
                                                 the slice's first group, and its reads
                                                 keep pace within a slice, so the
                                                 reconstruct never waits for it (*Lane
                                                 timing margins*).
================================================ =========================================

The runs that release 1.2 added, and what each reaches:

- ``first_frame`` cuts a frame with a ``line_first`` after panel line 9,
  while the frame memory holds the fetch of line 10, and shows the next frame
  whole. It then walks the ``scan_off`` case: a core reset in a dark frame, a
  core reset with a word at partition 0's boundary, and a fetch of panel
  line 0 that the frame memory holds across two ``line_first`` strobes of
  dark frames (R-44).
- ``reset_apb`` walks two more cases. ``reset_apb_start`` asserts the APB
  reset early in a copy home and writes ``WIN_WIDTH``, ``WIN_HEIGHT`` and
  ``WIN_CMD.START`` from the first APB cycle after the release. A ``START``
  that is taken must wait for the copies and end with ``DONE`` alone, and
  one that is refused must leave no ``WIN_ERROR``. ``reset_flush`` asserts
  the APB reset while the host FIFO holds 150 pixels of the running window,
  checks that ``host_ready`` is low during the reset (R-45), and runs the
  next window without a host reset.
- ``reset_apb``'s ``reset_copy`` case moves its spares to the first word
  after the frame and writes ``CTRL`` during the copy after the APB reset,
  so that the reset value of ``SPARE_BASE`` reaches the core while the
  engine is busy. The frame memory model fails any access of the new spare
  area before ``BUSY`` reads 0, and of the old one after it.
- ``gram_stall`` makes two underruns inside an APB reset, and stretches more
  fetches so that a late line is decoded without output, and so that a lane
  takes a command in the cycle of its last read of the line above.
- The APB driver compares ``apb_prdata`` at every falling APB edge with its
  value a cycle earlier.

Each new check was seen to fail once. The ``apb_prdata`` check fails on
mutant 9 of release 1.1, the underrun count on mutant 29, and ``scan_off``
and the ``host_ready`` check on the release 1.1 RTL. The spare placement
check of ``reset_copy`` ends with 196 errors when the frame memory model
moves to the new base at the write of ``CTRL``. In ``gram_stall``, swapping
the line store's queue index fails the run at line 19.

Bench time in release 1.3
-------------------------

The twelve runs were timed one after another on one core of an otherwise
idle machine (``taskset``), twice with the release 1.2 RTL and bench (commit
``94470d5``) and twice with those of release 1.3, in alternation:

=================== ============ ============ ============ ============
Run                 1.2, first   1.2, second  1.3, first   1.3, second
=================== ============ ============ ============ ============
``workload``        1.75 s       1.78 s       1.76 s       1.85 s
``reset_core``      3.61 s       2.80 s       3.36 s       3.14 s
``reset_host``      1.53 s       1.74 s       1.14 s       1.36 s
``reset_apb``       5.50 s       6.47 s       5.67 s       6.27 s
``gram_stall``      1.60 s       2.25 s       1.48 s       1.47 s
``straddle``        1.00 s       0.65 s       0.78 s       0.63 s
``back_to_back``    1.01 s       0.93 s       0.99 s       1.08 s
``worst_case``      0.97 s       1.27 s       1.13 s       0.85 s
``first_frame``     4.91 s       5.09 s       4.00 s       4.55 s
``random_record``   0.87 s       0.82 s       0.78 s       1.26 s
``last_slice``      1.05 s       1.19 s       0.91 s       1.26 s
``narrow_window``   12.59 s      12.97 s      13.36 s      12.52 s
Total               36.4 s       37.9 s       35.4 s       36.2 s
=================== ============ ============ ============ ============

The 0.65 s that ``reset_last_pixel`` adds to ``reset_apb`` is hidden by the
spread between two runs of the same binary. Alone on an idle machine both benches stay under the bench's 40 s.
Inside sign-off, beside its other checks, the top's bench took 68 s.

Mutants of release 1.3
----------------------

Release 1.3 changes the host FIFO's flush (design review row R-46) and adds
the case ``reset_last_pixel``. The draw of the top keeps its mutants, since
the draw changes only where an expression's text changed, and only line
numbers moved. The top's figures come from ``signoff run ... --only
bench,coverage,mutants`` on commit ``e66d536``, which holds the fix and the
new case. The partition's RTL and bench runs did not change, so its draw was
not run again before the release run.

=========================== ====================== ======================
Draw                        Release 1.2            Release 1.3
=========================== ====================== ======================
Top, general                26 of 30               26 of 30
Top, control logic          20 of 20               20 of 20
=========================== ====================== ======================

The four survivors of the top's general draw are those of release 1.2
(numbers 2, 4, 7 and 31), each on its row of ``signoff/pending`` with the
reason that no input can show it (*Mutants of release 1.2*). The fix adds no
survivor. The draw's two mutants in the host FIFO are caught: number 19
holds the new flush at 1, and number 97 the FIFO's non-empty term. No mutant
of the draw falls on the new close logic itself. Mutant 91 of the control
draw (the record buffer's read issue) now ends with the run hung rather than
failed, which counts as caught. Coverage at the top is 99.7% of lines and
99.1% of branches, and the new lines of the host FIFO are all reached; the
points left are those of *Coverage of release 1.2*.

The draws of releases 1.3.1 to 1.5, which ran on the top after its ECOs as
well, are given in the run records *Release 1.3.1: the R-46 ECO in the
project's ECO form* to *Release 1.5: ECO 03, the record buffer after a
write-back*.

Coverage of release 1.2
-----------------------

Sign-off's coverage check on commit ``21c876a`` counts 99.7% of lines and
99.0% of branches at the top, and 99.5% and 99.0% in the partition. Each
point that no run reaches is listed below, with its test or the reason that
no input reaches it:

======================================== ==============================================
Point (line, branch)                     Test or reason
======================================== ==============================================
``apb_registers`` line 491, the count's  ``gram_stall`` since release 1.2: a clear of
restart at 1 when a clear meets an       ``STATUS.UNDERRUN`` meets an underrun (see
underrun                                 *Underrun* above). The run of commit
                                         ``21c876a`` was made before this stimulus.
``host_fifo`` lines 54, 55 and 73,       No input in function. ``scan_mode`` is 0
``reset_stage`` line 21, ``reset_sync``  in function, and the bench holds it there.
line 24: the reset bypass of scan mode   The bypass is exercised by the project's scan
                                         shift simulation on the routed netlists.
``window_walker`` line 103 and           No input. These are the default branches of
``recompress_engine`` line 1091          the state machines, for codes that no
                                         transition gives.
``recompress_engine`` line 470, the      No input. The merge buffer's ready falls two
encode command taken before its slice    edges after the encoder takes a slice's last
stream                                   pixel, and the encoder's ready only once the
                                         slice's last output word has been popped, so
                                         the stream is always sent first or together.
                                         A probe over all 12 runs found 39 slices sent
                                         together, 102 with the stream first and none
                                         with the command first.
``decoder_unpacker`` line 56, the clamp  No input. The parser forces a fallback group
of a bit pointer past the slot           whenever the bits left would not hold the
                                         rest of the line, so the pointer stays inside
                                         the slot's 896 bits for any record.
``lane_feed`` line 122, a line start      No input with ``LANES`` = 1. The next line's
while the feed still holds a command of  start comes at least 30 cycles after the
the line before                          last slice command of the line before
                                         (*Lane timing margins*).
``sd_formatter`` line 122, a miss of a   No input with ``LANES`` = 1. A shown line's
shown line with no drop pending          first pixel leads the bus by at least 17
                                         cycles, and the lane keeps pace after it
                                         (*Lane timing margins*).
======================================== ==============================================

Readings of the specification
-----------------------------

Where the interface page leaves a choice open, the bench takes the simplest
reading and accepts nothing else:

- "16 cycles after the rising edge at which the strobe was sampled" means
  that ``sd_valid`` changes at the 16th edge after that one.
- After a core reset the block may need the configuration handshake before it
  scans out, so the bench releases the core reset at least two lines before a
  ``line_first`` strobe and expects that frame to be whole.
- After an APB reset the core keeps its configuration until software writes
  it again.
- ``STATUS.ABORTED`` after an APB reset may read 0 or 1, because the abort
  can reach the registers while they are still in reset.
- ``reset_apb`` pulses the host reset before its next window, to drop any
  pixels that the aborted window left behind. ``reset_flush`` runs the next
  window after an APB reset without that pulse, and so checks that the APB
  reset empties the host FIFO, as the interface page says.
- A frame memory read that was accepted before a core reset returns during
  the reset, which lasts longer than the read latency.
- ``STATUS.TORN`` is set by the time ``BUSY`` reads 0 after the core reset
  that tore a write-back, and a later torn write-back sets it again once it
  has been cleared.
- The page leaves open what scanout shows of a torn record, so the bench
  checks no pixel of a torn slice until the slice is written again.
- A host reset alone tears nothing, since the started write-back finishes.
- A write to a spare covers the same words as a write home, ``14 x
  first_line`` to 111 in order, at the same offsets in the spare.
- The records of a window are written, home or to a spare, in the order of
  its walk, because the record buffer holds one record.
- A copy starts with its first read of the spare, so the zone rule is
  checked there. Its writes home may then go on into the first line period
  of the zone, in which the prefetch fetches a line of the row above.
- A copy is the oldest one when its spare was the first of those in use to
  be written.
- The home-write level of a copy rises at its first read of the spare.
  ``TORN`` must be set after a core reset that came while the port had shown
  a write home or a copy for the four APB cycles before it, with a margin of
  8 core cycles. It must stay 0 after a core reset with no write home or
  copy in the 96 core cycles before it, when the block cannot have decided
  a write home either. The bench knows the latter only when no record of a
  window is left and no spare is in use, or when the one spare in use is
  being written. Either value is accepted otherwise.
- After a host reset, ``ABORTED`` is set only once the last write and copy
  have ended, so a read that shows it while the port still shows a write, a
  copy or a spare that is not being dropped fails.
- A write whose first word, or a copy whose first read, reaches the port up
  to 64 core cycles after a host or APB reset is taken as started before it.
- A spare that a host or APB reset drops may be freed at once or once the
  write and the copy under way have ended.
- After the release of an APB reset, the synchronizers of ``BUSY``,
  ``SPARES`` and ``COPY`` may restart from 0, so a read that ends in the
  first 48 core cycles may give 0 for all three, although the interface page
  says that ``BUSY`` reads 1 until the last write and copy have ended. Later
  reads must show the core. The RTL keeps these synchronizers on the core
  reset, so they show the core at once.
- A ``START`` after a write to ``GRAM_BASE`` waits for the next
  ``line_first`` whatever value was written. ``back_to_back`` checks this
  with a value that differs from the one in the core. Where the bench writes
  the value that the core already holds, after an APB reset, it accepts a
  start at once or at the next ``line_first``.

Limits of the bench
-------------------

- The straddle timing rests on one assumed start-to-write-back delay, and the
  run fails when no write-back meets the prefetch.
- The bench allows a write-back to start up to 4 cycles after the strobe that
  moves the prefetch into its row, since the block registers the strobe.
- ``host_ready`` may lag a core reset by four host cycles before it must be
  low, since the reset reaches the host side through a synchronizer.
- ``narrow_window`` covers 24 lines, not the 3200 of R-12, and its figure
  rests on two intervals between write-backs.
- The narrow runs with spares cover three slice rows and four starts, and
  each rate rests on two intervals for one column and eleven for four. The
  four-column rate of a full-height window in step with scanout is not
  reached on this panel.
- A record that waits for scanout shows only once the engine stops
  reading, which is up to about 1,000 cycles into the wait, so a shorter
  wait passes the check and shows only in the rate.
- The bench cannot tell an engine read from the prefetch's read of the same
  word. A read of the line being fetched, or of the one before, is taken as
  the prefetch's.
- The ``TORN`` checks cover a core reset well inside a write home or a copy
  and one far from any. A reset in the first cycles of a write home, or
  within four APB cycles after one ends, is accepted with ``TORN`` at either
  value.
- The refusal of a ``START`` while ``BUSY`` is 1 is checked after an APB
  reset in ``reset_copy`` and ``reset_apb_start`` and with a running window
  in ``workload``. ``reset_apb_start`` writes from the first APB cycle after
  the release, and every write is refused, so a ``START`` that the core takes
  while the copies of an APB reset still run is not reached.
- ``reset_last_pixel`` puts the APB reset at six offsets after a host edge
  that took a pixel, each just before a core edge. It does not sweep the
  phase of the two clocks, and no run stops ``host_clk`` during an APB reset
  (design review row R-47).
- The simulation has no delays, so no run can show the host reset reaching
  the engine as data (design review row R-51). The host reset path check
  covers it (*Project checks*, section Host reset paths).
- No run writes a ``START`` at a core reset's edge or between two core
  resets close together. Design review rows R-53 and R-54 hold these cases
  open.
- A fetch that the frame memory holds across two ``line_first`` strobes ends
  in a frame whose count has the fetch's parity, and the line is then started
  as the line of the same number of that frame. ``scan_off`` makes this only
  in dark frames, where nothing is shown.
