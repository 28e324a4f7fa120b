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
through a register of its own, all in the same cycle. A
reset of one domain alone has these outcomes:

======================= =======================================================
Reset                   Outcome
======================= =======================================================
``core_rst_n``          Scanout stops and ``sd_valid`` is low. The host FIFO is
                        emptied (both pointers). A running window ends as
                        aborted (``STATUS.ABORTED``), and ``STATUS.TORN`` is
                        set if a write-back had started and not finished.
                        After the reset the core requests the configuration
                        again, and scanout restarts at the next strobe with
                        ``line_first``.
``host_rst_n``          The host FIFO is emptied (both pointers). A running
                        window is aborted as for a core reset; a write-back
                        that has started is finished first.
``apb_rst_n``           The registers return to their reset values. A running
                        window is aborted as above, and scanout goes on with
                        the configuration that the core holds.
======================= =======================================================

``host_ready`` is low while either side of the host FIFO is in reset, and for
the synchronizer delay after both are out. ``apb_pready`` is low during the
APB reset. GRAM requests and ``sd_valid`` are low during the core reset. A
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
in every cycle. At most 24 reads are outstanding.

The port is shared by the prefetch and the recompress path in frames of three
cycles. Two cycles of each frame belong to the prefetch and the third to the
recompress path. A cycle that its owner does not use goes to the other. Once
the prefetch of a line is 300 cycles past the strobe that started it and not
yet issued in full, it takes every cycle until it is.

Scanout
-------

Line timing
~~~~~~~~~~~

``line_strobe`` starts each line. The strobe with ``line_first`` high starts
line 0 of a frame, which is the first blanking line. The frame has
``BLANK_LINES`` blanking lines followed by ``ACTIVE_LINES`` active lines,
which are panel lines 0 onwards. Line strobes need to be at least 396 cycles
apart for scanout to keep up. A strobe with ``line_first`` low after the last
active line is ignored until the next ``line_first``.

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

Recompression
-------------

Window
~~~~~~

Software programs a window in pixels of the panel and starts it. The window
is given as in a page-mode frame memory: a start address
``WIN_START = WIN_PAGE_WIDTH x y1 + x1``, the page width, the window width
and the window height. The window holds pixels ``x1 .. x1 + WIN_WIDTH - 1``
of panel lines ``y1 .. y1 + WIN_HEIGHT - 1``. A window that does not fit the
panel (``x1 + WIN_WIDTH > 1440``, ``y1 + WIN_HEIGHT > 3200``, a zero size or
a page width other than 1440) is refused: ``STATUS.WIN_ERROR`` is set and
nothing starts.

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
``L - BLANK_LINES + 1`` of line ``L``). The prefetch does not start a line of
row ``r`` while a write-back to row ``r`` is under way. Each frame therefore
shows each slice either entirely old or entirely new.

A record is not read while a write-back of the same record is pending or
under way.

Window registers during a window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write to ``WIN_START``, ``WIN_PAGE_WIDTH``, ``WIN_WIDTH``, ``WIN_HEIGHT``,
``GRAM_BASE``, ``BLANK_LINES`` or ``ACTIVE_LINES`` while ``STATUS.BUSY`` is
1 is not performed and ends with ``apb_pslverr`` high. A write of
``WIN_CMD.START`` while busy is ignored with ``apb_pslverr`` high.

Registers
---------

All registers are 32 bits at word addresses. Reserved bits read as 0.
Unmapped addresses read as 0 and end with ``apb_pslverr`` high. Transfers take
one wait state (``apb_pready`` high in the second cycle of the access phase).

======= ================== ====== ========== ===========================================
Offset  Name               Access Reset      Fields
======= ================== ====== ========== ===========================================
0x000   ``ID``             RO     0x5FBC0100 bits 11:8 ``LANES`` (1 as built)
0x004   ``CTRL``           RW     0x0        bit 0 ``SCAN_ENABLE``: scanout runs
0x008   ``GRAM_BASE``      RW     0x0        bits 19:0 word address of record (0, 0)
0x00C   ``BLANK_LINES``    RW     60         bits 11:0, at least 1
0x010   ``ACTIVE_LINES``   RW     3200       bits 11:0, multiple of 8, at most 3200
0x020   ``WIN_START``      RW     0x0        bits 22:0
0x024   ``WIN_PAGE_WIDTH`` RW     1440       bits 10:0
0x028   ``WIN_WIDTH``      RW     0x0        bits 10:0
0x02C   ``WIN_HEIGHT``     RW     0x0        bits 11:0
0x030   ``WIN_CMD``        WO     0x0        bit 0 ``START``
0x034   ``STATUS``         RO/W1C 0x0        bit 0 ``BUSY`` (RO), bit 1 ``DONE``,
                                             bit 2 ``ABORTED``, bit 3 ``TORN``,
                                             bit 4 ``UNDERRUN``, bit 5 ``WIN_ERROR``
0x038   ``UNDERRUN_COUNT`` RO     0x0        bits 15:0, saturating; cleared by a
                                             write of 1 to ``STATUS.UNDERRUN``
======= ================== ====== ========== ===========================================

``STATUS.BUSY`` is set by the write that starts a window, in the APB clock
domain, and cleared once the core reports the window done or aborted.
``DONE`` is set when the last record of a window has been written back. The
sticky bits 1 to 5 are cleared by writing 1.

Configuration (``CTRL``, ``GRAM_BASE``, line counts and the window) reaches
the core domain through a request and acknowledge handshake, and the
registers that it carries hold still while a request is open. A change of
``CTRL``, ``GRAM_BASE`` or the line counts takes effect at the next strobe
with ``line_first``.
