Superion-FBC interface
======================

Superion-FBC reads compressed slices from the display driver's frame memory
(GRAM), decodes one panel line at a time for the source drivers, and
recompresses every slice that a host write touches. This page gives what is
seen at the ports and in the registers. The record format is in the page
*Compressed record format*.

Clocks and resets
-----------------

================ ========= ================================================
Clock            Period    Logic
================ ========= ================================================
``core_clk``     6.4549 ns scanout, GRAM port, recompress path, read side of
                           the host FIFO
``host_clk``     8.0 ns    write side of the host FIFO
``apb_clk``      40.0 ns   APB registers
================ ========= ================================================

The three clocks are asynchronous. Each has an active-low reset
(``core_rst_n``, ``host_rst_n``, ``apb_rst_n``) that is asserted
asynchronously and released on the domain's own clock through a two-flop
synchronizer. The core domain's regions leave reset one cycle later, each
through a register of its own, all in the same cycle. ``core_rst_n`` must
stay low for at least three ``apb_clk`` periods (120 ns), so that the APB
side sees every core reset. A reset of one domain alone has these outcomes:

======================= =======================================================
Reset                   Outcome
======================= =======================================================
``core_rst_n``          Scanout stops and ``sd_valid`` is low. The host FIFO is
                        emptied (both pointers). A running window ends as
                        aborted (``STATUS.ABORTED``), and ``STATUS.TORN`` is
                        set if a write home (a write-back or a copy) may have
                        been under way. Records in spares are dropped. After
                        the reset the core requests the configuration again,
                        and scanout restarts at the next strobe with
                        ``line_first``.
``host_rst_n``          The host FIFO is emptied (both pointers). A running
                        window is aborted, and so is a ``START`` that waits
                        in the core. The write under way and a copy
                        that has started finish, and every record in a spare
                        whose copy has not started is dropped, so its home
                        keeps the old record.
``apb_rst_n``           The registers return to their reset values and the
                        host FIFO is emptied (both pointers). A running
                        window is aborted as for a host reset, and scanout
                        goes on with the configuration that the core holds.
======================= =======================================================

``host_ready`` is low while the host, core or APB domain is in reset, and
for the synchronizer delay after all three are out. The host FIFO holds up
to 260 pixels (256 in its SRAM and four in the core's read queue), and
``host_ready`` falls only when it is full. Keep ``host_clk`` running
during an APB reset until ``host_ready`` is high again, since the FIFO
empties itself on its edges. After a reset that
aborts a window, the host must stop sending that window's pixels. The first
pixel accepted after ``host_ready`` returns high is taken as the first pixel
of the next window. ``apb_pready`` is low during the APB reset. GRAM
requests and ``sd_valid`` are low during the core reset. A
transfer offered in the first cycle after a reset ends is either accepted
normally or held off by its ready signal; it is never lost once accepted.

Ports
-----

===================== ====== ====== ==================================================
Port                  Dir    Width  Function
===================== ====== ====== ==================================================
``core_clk``          in     1      core clock
``core_rst_n``        in     1      core reset, active low
``line_strobe``       in     1      one-cycle pulse at the start of each line
``line_first``        in     1      with ``line_strobe``: first blanking line of a frame
``gram_req``          out    1      request valid
``gram_we``           out    1      1 write, 0 read
``gram_addr``         out    20     word address
``gram_wdata``        out    64     write data
``gram_ready``        in     1      frame memory accepts the request in this cycle
``gram_rvalid``       in     1      read data valid
``gram_rdata``        in     64     read data
``sd_data``           out    240    60 bits for each partition, partition 0 at bits 59:0
``sd_valid``          out    4      one bit for each partition
``host_clk``          in     1      host pixel clock
``host_rst_n``        in     1      host reset, active low
``host_valid``        in     1      pixel valid
``host_ready``        out    1      pixel accepted when valid and ready
``host_pixel``        in     30     pixel, red at bits 29:20
``apb_clk``           in     1      APB clock
``apb_rst_n``         in     1      APB reset, active low
``apb_psel``          in     1      APB3
``apb_penable``       in     1      APB3
``apb_pwrite``        in     1      APB3
``apb_paddr``         in     12     byte address
``apb_pwdata``        in     32     APB3
``apb_prdata``        out    32     APB3
``apb_pready``        out    1      APB3
``apb_pslverr``       out    1      APB3
``scan_en``           in     1      scan shift enable
``scan_mode``         in     1      test mode: clock gates open, reset bypass
``scan_in``           in     19     scan chain inputs
``scan_out``          out    19     scan chain outputs
===================== ====== ====== ==================================================

All ports are sampled or driven on the rising edge of their clock.

GRAM port
---------

A request is transferred at each rising edge of ``core_clk`` at which
``gram_req`` and ``gram_ready`` are both high. The block holds ``gram_we``,
``gram_addr`` and ``gram_wdata`` stable while ``gram_req`` is high and the
request has not been transferred. Read data returns in request order, one
word for each cycle with ``gram_rvalid`` high, any number of cycles (at least
one) after the transfer. The frame memory must be able to accept one request
in every cycle. At most 24 reads are outstanding. With ``gram_ready`` high,
every line is on time for read latencies of up to 24 cycles. A read must return the
data of the last write to its address that was transferred before it,
because a copy can read a spare in the cycles right after the spare was
written.

A core reset is the one exception to the hold rule. ``gram_req`` falls as
soon as ``core_rst_n`` is asserted, whether or not the request has been
transferred. The frame memory's controller must be reset with
``core_rst_n``, so that it drops a request that was not transferred and
every read still outstanding. No ``gram_rvalid`` may follow a core reset for
a read transferred before it, because the block would take the word as the
answer to a new read.

The block accesses only the records of the frame (``GRAM_BASE`` onwards,
``224 x ACTIVE_LINES`` words) and the spare area (``SPARE_BASE`` onwards,
896 words).

The port is shared by the prefetch and the recompress path in frames of three
cycles. Two cycles of each frame belong to the prefetch and the third to the
recompress path. A cycle that its owner does not use goes to the other. Once
the prefetch of a line is 300 cycles past the strobe that started it and not
yet issued in full, it takes every cycle until it is. The recompress path
spends its cycles on its own reads, its write-backs and the copies from
spares, in the order given in *Superion-FBC design plan*, and a copy never
takes a cycle of the prefetch.

Scanout
-------

Line timing
~~~~~~~~~~~

``line_strobe`` starts each line. The strobe with ``line_first`` high starts
line 0 of a frame, which is the first blanking line. The frame has
``BLANK_LINES`` blanking lines followed by ``ACTIVE_LINES`` active lines,
which are panel lines 0 onwards. ``BLANK_LINES`` must be at least 2. Panel
line 0 is fetched during the last blanking line, and the zone of slice row 0
(see *Write-back and scanout*) needs the line period before it as a guard,
in which no write home to row 0 can start. Line strobes need to be at least
396 cycles apart for scanout to keep up. A strobe with ``line_first`` low
after the last active line is ignored until the next ``line_first``.
A strobe with ``line_first`` high that comes earlier, during the blanking
or the active lines, ends the frame there and starts a new one. The line that was fetched
for the frame it ends is dropped and never shown, and the new frame is shown
whole. A fetch that the frame memory still holds at a second ``line_first``
is the exception: the block tells frames apart by the parity of their count,
so it takes that line as the line of the same number in the newest frame.

During each line the prefetch fetches the next panel line: the 16 slots of
14 words of that panel line, one from each slice record, into the
partitions' input buffers. Panel line 0 is fetched during the last blanking
line.

Source-driver output
~~~~~~~~~~~~~~~~~~~~

For the strobe of panel line ``n``, ``sd_valid`` of every partition goes high
exactly 16 cycles after the rising edge at which the strobe was sampled, and
stays high for 180 cycles. Partition ``p`` serves panel pixels ``360 p`` to
``360 p + 359``. In cycle ``k`` (0 to 179) of the line, partition ``p`` sends
pixel ``360 p + k`` on bits 29:0 of its 60 bits and pixel ``360 p + 180 + k``
on bits 59:30 (``LANES`` of 2 or 4). With ``LANES`` = 1, ``sd_valid`` is high
in every other cycle for 360 cycles and carries pixels ``360 p + 2 j`` and
``360 p + 2 j + 1`` in its ``j``-th valid cycle. ``sd_valid`` is low during
blanking lines.

Underrun
~~~~~~~~

A line's input is on time when its last word has been written into every
partition's input buffer at least 16 cycles before the line's strobe. A line
that is not on time is an underrun. It is sent with the usual ``sd_valid``
timing and all data bits zero, ``STATUS.UNDERRUN`` is set and
``UNDERRUN_COUNT`` counts it. The lanes still decode the late line, without
output, as soon as its input is complete, so that the next line of the
slice row predicts from the right pixels. If that decode cannot finish in
time for the next line, the rest of the slice row is sent as zeros and
decoding starts again with the first line of the next slice row, which needs
no line above. The decode can finish in time when the late line's input
completes at most 150 cycles after its strobe with ``LANES`` = 2, or 20
cycles with ``LANES`` = 1, because one lane needs 360 of the 396 cycles.
The limit counts cycles from the strobe and does not change with a longer
line period. After a late line the prefetch fetches the following lines in
order, each as soon as a bank is free, until it is back in step.

Each underrun crosses to ``apb_clk`` through a request and acknowledge
handshake, which holds one more underrun while a request is open. A round
trip takes about eight APB cycles, far less than a line, so every underrun
is counted. The handshake stands still while the APB side is in reset. Of
the underruns during an APB reset, the first two set ``STATUS.UNDERRUN`` and
are counted once the reset has ended, and any later ones are lost. An
underrun that is still crossing when the APB reset is asserted can also be
counted after the reset.

Recompression
-------------

Window
~~~~~~

Software programs a window in pixels of the panel and starts it. The window
is given as in a page-mode frame memory: a start address
``WIN_START = WIN_PAGE_WIDTH x y1 + x1``, the page width, the window width
and the window height. The window holds pixels ``x1 .. x1 + WIN_WIDTH - 1``
of panel lines ``y1 .. y1 + WIN_HEIGHT - 1``. A window that does not fit the
frame (``x1 + WIN_WIDTH > 1440``, ``y1 + WIN_HEIGHT > ACTIVE_LINES``, a zero
size or a page width other than 1440) is refused: ``STATUS.WIN_ERROR`` is set,
nothing starts, and the write ends without ``apb_pslverr``.

A window uses the ``GRAM_BASE`` that is in effect in the core when it
starts. After a write to ``GRAM_BASE`` the new value takes effect at the
next strobe with ``line_first``, and a ``START`` that reaches the core before
then waits there, with ``STATUS.BUSY`` at 1, so the window always works on
the frame that scanout shows. A ``START`` waits only while the new
``GRAM_BASE`` differs from the one that scanout uses, so a write of the value
in effect lets it go at once. If the strobes have stopped, the window waits
until they resume.

The host sends the window's pixels on the host port slice by slice: slice
rows from the top, the slices of a row from the left, and the window's
pixels inside each slice in raster order. Pixels that the host sends after
the last pixel of a window are taken as the first pixels of the next window.

For each slice that the window touches, the block reads the old record,
decodes it, replaces the window's pixels by the host's, encodes the lines from
the first touched line to line 7 as the page *Compressed record format* says,
and writes those lines back. The lines above the first touched line keep
their stored bits.

Write-back and scanout
~~~~~~~~~~~~~~~~~~~~~~

A record is written back as a whole: once its first word is written, the rest
follows without being held for the prefetch. A record of slice row ``r``
starts its write-back only while the prefetch is outside panel lines
``8 r - 1`` to ``8 r + 7`` (the line period in which the prefetch fetches
panel line ``8 r - 1`` is included, since line ``8 r`` would be fetched in the
next one; during blanking the prefetch counts as fetching panel line
``L - BLANK_LINES + 1`` of line ``L``). These nine line periods are the
zone of row ``r``. The prefetch does not start a line of row ``r`` while a
write-back or a copy to row ``r`` is under way. Each frame therefore shows
each slice either entirely old or entirely new.

A record that is finished while the prefetch is in the zone of its row is
written to a free spare instead, with no wait for the prefetch, and is copied
home once the prefetch has left that zone. The copy of a spare starts only
after the last word of the write to that spare has been transferred. It
writes words ``14 x first_line`` to 111 of the home slot, in order, from the
same words of the spare, and follows the rule above for a write-back. A
finished record waits for scanout only while all eight spares are in use.

The way a record goes is chosen once, in the cycle in which it is decided.
That is the first cycle in which the record is finished, the write of the
record before it has ended, and either the prefetch is outside the zone of
its row (home) or a spare is free (spare). A record that waits for a spare
therefore goes home as soon as the zone ends. From the cycle in which it is
decided, a record counts as under way for every rule on this page.

While scanout is stopped (``CTRL.SCAN_ENABLE`` at 0, or after the last active
line until the next ``line_first``), no row is in a zone, so every record
goes home directly and every copy can start. If the line strobes stop in the
middle of a frame, the zone stays where it is. Records of that row then fill
the spares and wait in the block until the strobes resume, or until a host
or APB reset drops them.

A record is not read while a write-back of the same record is pending or
under way.

Spare record slots
~~~~~~~~~~~~~~~~~~

Spare ``s`` (0 to 7) occupies words ``SPARE_BASE + 112 s`` to ``SPARE_BASE +
112 s + 111``. A spare holds words ``14 x first_line`` to 111 of its record
at the same offsets, and its words above are not written. Spares are taken
in turn, and a core reset starts the turn again at spare 0. A spare is in use
from the cycle in which a record is decided for it until the last word of its
copy home is written. You must not write the spare area while a spare is in
use, because the copy would carry your words home. Its contents are
undefined at other times, and you can use those 896 words for anything else
while ``STATUS.BUSY`` is 0.

A window is done when every record of the window is home, that is when its
last write has ended and no spare is in use. ``STATUS.DONE`` therefore means
that every slice of the window holds its new record at home. After ``DONE``,
or when ``STATUS.BUSY`` reads 0, you can read the frame memory and find the
newest record of every slice at its home. While a spare is in use, the home
of its slice still holds the previous record.

``WIN_CMD.START`` is refused like a window that does not fit the panel
(``STATUS.WIN_ERROR``) when the frame or the spare area does not lie within
the 20-bit address space, or when they overlap. That is the case when
``GRAM_BASE + 224 x ACTIVE_LINES`` exceeds 2^20, when ``SPARE_BASE + 896``
exceeds 2^20, or when ``SPARE_BASE + 896 > GRAM_BASE`` and ``SPARE_BASE <
GRAM_BASE + 224 x ACTIVE_LINES``. The sums are computed at 21 bits, so that
none of them wraps.

Requests that meet
~~~~~~~~~~~~~~~~~~

=============================================== ===========================================
Case                                            Outcome
=============================================== ===========================================
A second window touches a slice whose record    Cannot happen. The core starts a window
is still in a spare                             only when every spare is free, and a start
                                                that reaches it earlier waits in the core.
                                                The window then reads the record from its
                                                home, where the copy has put it.
Write-back or copy to row ``r`` and the         The write starts only outside the zone of
prefetch of a line of row ``r``                 row ``r``. A line of row ``r`` does not start
                                                while it is decided or under way.
Write to a spare and a copy from another spare  Both go ahead. The port takes them in turn,
                                                in the order of the plan, and the order is
                                                free.
Write to a spare and the copy of the same       The copy starts only after the last word of
spare                                           the write has been transferred.
A spare that is being copied and a new record   The new record takes another spare. A spare
                                                is written again only after its copy ends.
Two records of one slice in spares              Cannot happen. A window touches each slice
                                                once.
The prefetch and the recompress path in one     The prefetch is granted. The copies use only
cycle                                           the recompress path's cycles.
``START`` after a write to ``GRAM_BASE``,       The start waits in the core until the new
before the next ``line_first``                  ``GRAM_BASE`` takes effect.
``START`` while the APB side sees the core in   Ignored with ``apb_pslverr`` high, as a
reset                                           ``START`` while busy.
``START`` that the core has not taken when the  The window does not run and ends as aborted,
APB side sees a core reset                      as one that had started. The configuration
                                                that the core requests after its reset
                                                carries no ``START``.
A request that carries a new ``SPARE_BASE``     The new ``SPARE_BASE`` waits in the core
while the engine is active (after an APB        until the engine is idle. The rest of the
reset)                                          request takes effect as usual, and neither
                                                the handshake nor the bus waits.
Core, host or APB reset during a write to a     See the table below.
spare or a copy
Host or APB reset that meets the window's last  A window whose last record is home before
write                                           the core sees the reset ends as done. After
                                                an APB reset, ``DONE`` is set once the
                                                reset has ended.
A write to ``SPARE_BASE`` while                 Refused with ``apb_pslverr``, and the
``STATUS.BUSY`` is 1                            register keeps its value.
=============================================== ===========================================

Resets during a write to a spare or a copy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset:
``gram_req`` is low during the core reset, ``host_ready`` during the host,
core or APB reset, and ``apb_pready`` during the APB reset. A copy that a
core reset cuts is not resumed.

=============== ========================= ========================= =========================
Reset           Frame memory afterwards   Scanout                   ``STATUS`` after the reset
=============== ========================= ========================= =========================
Core, during a  The slice being written    The old record of each    ``ABORTED``. ``TORN`` if
write to a      and every slice in a      slice whose record was    a write home or a copy
spare           spare hold their old      in a spare, from the next may have been under way
                record at home. The       frame with                as well. ``BUSY``,
                spares hold parts of new  ``line_first``.           ``COPY`` and ``SPARES``
                records that nothing                                read 0.
                refers to.
Core, during a  The home slot of the      For the torn slice, the   ``ABORTED`` and ``TORN``.
copy            copied slice is torn: the lines above its first     ``BUSY``, ``COPY`` and
                words before the cut are  rewritten line are old    ``SPARES`` read 0.
                new, the rest old. Other  and right, the lines from
                slices in spares keep     it on are undefined until
                their old record at home. the slice is written
                                          again. Other slices as
                                          above.
Host, during    The write and the copy    Each slice of the window  ``ABORTED`` once the last
either          under way finish. Every   old or new, never mixed.  write and copy have
                record in a spare whose                             ended, with ``BUSY``
                copy has not started is                             cleared then. ``TORN`` is
                dropped, and its home                               not set.
                keeps the old record, as
                do slices whose write had
                not started.
APB, during     As for a host reset.      As for a host reset.      The reset values, but
either                                                              ``BUSY`` reads 1 until
                                                                    the last write and copy
                                                                    have ended. ``COPY`` and
                                                                    ``SPARES`` show the core.
                                                                    ``ABORTED`` may read 0
                                                                    or 1.
=============== ========================= ========================= =========================

A write home counts as started when the block decides it, before its first
word, and a copy from its first read of the spare. A core reset in those
first cycles therefore sets ``TORN`` although the home slot is still whole.

After a host or APB reset, the abort also waits for the reads still
outstanding and, after an APB reset, for the host FIFO to empty, one pixel a
cycle. When no write or copy is under way, the abort ends at most 300 core
cycles after the reset, plus the time that the frame memory takes to return
the reads outstanding, and ``BUSY`` follows within four ``apb_clk`` cycles.

The core does not report a window that an APB reset aborted, so that the
report cannot end a window that you start after the reset while the copies
still run. Such a start waits in the core until they have ended.

After any of these resets, rewrite a window that ended as aborted, since
some of its slices may still hold their old record. After an APB reset, wait
for ``STATUS.BUSY`` to read 0 before you write ``SPARE_BASE`` or use the
spare area.

Window registers during a window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write to ``WIN_START``, ``WIN_PAGE_WIDTH``, ``WIN_WIDTH``, ``WIN_HEIGHT``,
``GRAM_BASE``, ``BLANK_LINES``, ``ACTIVE_LINES`` or ``SPARE_BASE`` while
``STATUS.BUSY`` is 1 is not performed and ends with ``apb_pslverr`` high.
The same holds for a write of a value below 2 to ``BLANK_LINES`` at any
time, and the register keeps its value. A write of ``WIN_CMD.START`` while
busy is ignored with ``apb_pslverr`` high.

Registers
---------

All registers are 32 bits at word addresses. Reserved bits read as 0.
Unmapped addresses read as 0 and end with ``apb_pslverr`` high. An address
whose bits 1:0 are not zero is unmapped. Writes to read-only registers and
bits, and writes of ``WIN_CMD`` with ``START`` at 0, are ignored without
``apb_pslverr``. Transfers take
one wait state (``apb_pready`` high in the second cycle of the access phase).

``apb_prdata`` is loaded once in each transfer, at the rising edge that ends
the first cycle of the access phase. A read loads the register's value of
that cycle and a write loads 0. At every other edge ``apb_prdata`` keeps its
value, and it reads 0 from an APB reset until the first transfer after it.
The read data therefore does not toggle between transfers, which saves power
in the bus fabric's read multiplexer, and a bus monitor can sample it in any
cycle.

======= ================== ====== ========== ===========================================
Offset  Name               Access Reset      Fields
======= ================== ====== ========== ===========================================
0x000   ``ID``             RO     0x5FBC8100 bits 11:8 ``LANES`` (1 as built),
                                             bits 15:12 ``SPARE_SLOTS`` (8)
0x004   ``CTRL``           RW     0x0        bit 0 ``SCAN_ENABLE``: scanout runs
0x008   ``GRAM_BASE``      RW     0x0        bits 19:0 word address of record (0, 0)
0x00C   ``BLANK_LINES``    RW     60         bits 11:0, at least 2
0x010   ``ACTIVE_LINES``   RW     3200       bits 11:0, multiple of 8, at most 3200;
                                             other values are stored without
                                             ``apb_pslverr``, and scanout and
                                             windows are then undefined
0x014   ``SPARE_BASE``     RW     0xAF000    bits 19:0 word address of spare 0
0x020   ``WIN_START``      RW     0x0        bits 22:0
0x024   ``WIN_PAGE_WIDTH`` RW     1440       bits 10:0
0x028   ``WIN_WIDTH``      RW     0x0        bits 10:0
0x02C   ``WIN_HEIGHT``     RW     0x0        bits 11:0
0x030   ``WIN_CMD``        WO     0x0        bit 0 ``START``; reads 0
0x034   ``STATUS``         RO/W1C 0x0        bit 0 ``BUSY`` (RO), bit 1 ``DONE``,
                                             bit 2 ``ABORTED``, bit 3 ``TORN``,
                                             bit 4 ``UNDERRUN``, bit 5 ``WIN_ERROR``,
                                             bit 6 ``COPY`` (RO), bits 11:8
                                             ``SPARES`` (RO)
0x038   ``UNDERRUN_COUNT`` RO     0x0        bits 15:0, saturating; cleared by a
                                             write of 1 to ``STATUS.UNDERRUN``
======= ================== ====== ========== ===========================================

An underrun that reaches the APB side in the cycle of a write that clears
``STATUS.UNDERRUN`` is not lost: ``UNDERRUN`` stays set and
``UNDERRUN_COUNT`` restarts at 1.

The bits of ``STATUS`` are set as follows. The sticky bits 1 to 5 are
cleared by writing 1.

===== ============= ===================================================================
Bit   Field         Set
===== ============= ===================================================================
0     ``BUSY``      by the write that starts a window, in the APB clock domain, until
                    the core reports the window done or aborted, and also while the
                    engine-active level reads 1 (a window running, a record decided or
                    being written, or a spare in use)
1     ``DONE``      when every record of the window is home, that is when its last
                    write has ended and no spare is in use
2     ``ABORTED``   when a reset aborts a window, a ``START`` that the core had not
                    taken included
3     ``TORN``      when the APB side sees a core reset while the home-write level is 1
4     ``UNDERRUN``  at every underrun
5     ``WIN_ERROR`` when a ``START`` is refused
6     ``COPY``      while a copy home is under way
11:8  ``SPARES``    to the number of spares in use (0 to 8)
===== ============= ===================================================================

The engine-active level, the home-write level and ``COPY`` cross through
two-flop synchronizers, and ``SPARES`` crosses in Gray code, which holds
because the count changes by at most one a core cycle. All of them show the
core's state of at most four APB cycles earlier. A core reset forces them to
0 at once, so a read of ``SPARES`` in the four APB cycles after
``core_rst_n`` is asserted can show any count. Later reads during and after
the reset show 0.

The home-write level is 1 while a write home or a copy home is decided or
under way, and the APB side holds it for four ``apb_clk`` cycles after it
falls. ``TORN`` is therefore set whenever a home slot may have been cut,
and it can be set when none was. It does not say which slice is torn. The
slice belongs to the last window started, and it is the one whose write
home the reset cut, the one whose copy it cut, or both. After ``TORN``,
rewrite the whole window.

The reset value of ``SPARE_BASE`` is 716,800, the first word after a full
frame at ``GRAM_BASE`` 0.

Configuration (``CTRL``, ``GRAM_BASE``, ``SPARE_BASE``, the line counts and
the window) reaches the core domain through a request and acknowledge
handshake, and the registers that it carries hold still while a request is
open. Every request carries all of them as the registers stand. A change of
``CTRL``, ``GRAM_BASE`` or the line counts takes effect at the next strobe
with ``line_first``. A new ``SPARE_BASE`` waits in the core until the engine
is not active.

An APB reset sends nothing to the core, which keeps its configuration. A
request that is open when the APB reset is asserted is taken by the core
whole or not at all. The first request after an APB reset carries the reset
values of every register that you have not written since. Wait for
``STATUS.BUSY`` to read 0, and write ``GRAM_BASE``, ``SPARE_BASE`` and the
line counts again before ``CTRL`` or a window.
