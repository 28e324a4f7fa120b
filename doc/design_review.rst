Design review
=============

The plan was reviewed against the requirements before design work. Each row
below is a fault that was shown with a concrete failing case, the fix that
the plan now carries, and the test or run that covers it. Rows R-1 to R-11
come from the review of the first plan, and rows R-12 to R-16 from a second
review of the plan and the requirements. Test names are runs of the
top-level testbench (see *Verification*) unless a run record is named.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R-1 Reset of one domain
     - A core reset alone clears the host FIFO's read pointer while the host side still sees room, so pixels are taken while the logic behind the port is in reset. An APB reset during an open handshake mixes fields, and a status read just after a start write shows idle.
     - critical
     - Each domain's reset state crosses into the other two as a synchronized level. Either side's reset clears both FIFO pointers and holds ``host_ready`` low. The core requests its configuration again after a reset, the window is reported aborted, handshake data holds still, and ``BUSY`` is set by the start write in the APB domain.
     - ``reset_core``, ``reset_host`` and ``reset_apb``: each reset alone in mid-traffic, then an access in the first cycle after it ends.
   * - R-2 Torn write-back
     - A write-back that starts late in line ``8 r - 2`` is overtaken by the prefetch of row ``r``, so one frame shows some lines new and the rest old.
     - major
     - The record is the unit of write-back. It starts only while the prefetch is outside lines ``8 r - 1`` to ``8 r + 7``, and the prefetch does not enter a row that is being written. A core reset during a write-back sets ``STATUS.TORN``.
     - ``straddle``: a window on the slice row that scanout is about to enter. The bench checks that each frame shows each slice entirely old or entirely new.
   * - R-3 Underrun
     - A bank that completes 144 cycles late is skipped, so the previous-line store holds the wrong line and six lines decode wrong. The first frame after a reset shows the same.
     - major
     - A late line is blanked but still decoded without output. Past the recovery limit the rest of the slice row is blanked and decoding resumes at the next slice row. ``line_first`` marks the first blanking line, and registers give the line counts.
     - ``gram_stall`` (stalls of 100 and 300 cycles during a prefetch) and ``first_frame``.
   * - R-4 Port starvation
     - Strict prefetch priority takes 224 cycles in a row, and the recompress path reaches about 455 pixels a kilocycle against 892.
     - critical
     - The prefetch gets two cycles in three, or every cycle once it is behind its deadline, and the recompress path the third. An eight-word flop FIFO feeds its decoder.
     - ``workload`` measures ``recompress_px_per_kcycle`` with scanout running.
   * - R-5 Prefetch rate
     - A partition's buffer takes 32 bits a cycle, so record-order fetching needs 480 cycles a line.
     - major
     - The prefetch interleaves word by word across the four partitions, and each partition stages one 64-bit word.
     - ``workload``: no line underruns with the GRAM accepting every request.
   * - R-6 Record size
     - 15-word slots give 10.67 bits a pixel and a frame that does not fit a memory sized for 10 bits a pixel.
     - critical
     - 14-word slots (896 bits), 112-word records and 716,800 words a frame. The fallback group mode guarantees the line budget.
     - ``worst_case`` (noise and full-range edges). The model tests check every line against 896 bits, and ``last_slice`` checks the last record's address.
   * - R-7 Encoder group loop
     - The encoder's step update follows its last quantizer within one cycle, about 5.5 to 6 ns against 5.4 ns.
     - major
     - Two-line wavefront, which gives each line's group loop six cycles.
     - Placed timing of the encoder's group loop in the run records. ``workload`` shows no lost cycles.
   * - R-8 Encoder pixel loop
     - Median, residual, rounding, shift, add and clamp take 7.8 to 8.8 ns.
     - major
     - Two cycles for each line's pixel loop in the wavefront.
     - Placed timing of the encoder's pixel loop in the run records.
   * - R-9 Grid and Metal5 reserve
     - A via stack from Metal1 to TopMetal1 fits only one rail in four, always of one net. The platform's 0.48 um Metal5 pitch misplaces the reserve.
     - critical
     - Rails are picked up on Metal4, with Metal5 straps of at most 1.0 um between reserved tracks and Metal5 tracks of the flow's own at 0.42 um from the die origin.
     - The yield-rule check reports no shape on a reserved track at both levels, and sign-off's grid check passes on both nets.
   * - R-10 SRAM read
     - Read data arrives 5.22 to 5.32 ns after the clock, which leaves no room for wire or skew.
     - major
     - Capture flops beside every macro. An SRAM's clock may lead its capture flops by up to 0.5 ns and never lags them.
     - Routed timing of every SRAM read path, and the skew script's report of each SRAM's clock against its capture flops.
   * - R-11 Scan shift
     - A zero shifted into a reset synchronizer resets the domain mid-shift, and a registered ``scan_en`` toggles during shift.
     - major
     - ``reset_sync`` bypass in test mode, and ``scan_en`` and ``scan_mode`` as plain wires across the partition boundary.
     - Scan shift simulation through every chain at both levels on the routed netlists.
   * - R-12 Narrow window behind scanout
     - A window 40 pixels wide and 3200 high in one slice column catches up with scanout in every slice row and then waits for it, so it runs at about 227 pixels a kilocycle.
     - major
     - A finished record waits in the single record buffer until scanout leaves its row, so the engine cannot pass scanout. In-order write-back cannot pass it either, because scanout enters row r + 1 as it leaves row r. The fix is specified in the plan (*Write-back and spare record slots*) and the interface, and is not yet in the RTL. A record finished while the prefetch is in its row goes to one of eight spare record slots in GRAM at ``SPARE_BASE`` and is copied home once the prefetch has left the row. Copies use only the recompress path's port cycles, and a window is done when its last record is home. The write-back model gives at least 999 pixels a kilocycle for one to three columns, and 908 for four, which stay in step with scanout.
     - ``narrow_window``: a 40-pixel window over every line of one slice column, checked like every run. It measures 235 pixels a kilocycle on the frozen RTL, which stands as a listed miss in ``signoff/pending``. ``narrow_window_1``, ``narrow_window_2`` and ``narrow_window_4`` run windows three slice rows high of one, two and four slice columns, each started before the prefetch reaches the window's first row, as it enters, inside the zone and just past it, and judged at 892 on the lowest of the four. Each also checks that no record waits for scanout while a spare is free. ``reset_copy`` cuts a write to a spare and a copy home with a core reset, and a copy with a host and an APB reset, each followed by an access in the first cycle after it. All four fail on the RTL without spares, where the narrow windows measure 234 to 636 pixels a kilocycle. The write-back model's own tests cover the same cases.
   * - R-13 Invalid record
     - A random or torn record asks for more than 896 bits, reads into the next slot and hangs the recompress decoder.
     - major
     - Every decoder ends each line after 90 pixels and 14 words whatever its bits hold, and reads zeros past bit 896.
     - ``random_record`` (scanout and recompress decode of records that are not valid code), and the model tests on random words.
   * - R-14 Encoder loops share the group
     - With serial pixel loops, the six cycles of the encoder's group loop leave no room for the mode choice and the step update.
     - major
     - The format keeps the mode choice on source pixels and takes the fallback flag from the state at the group start, so only the size, the length and the next step follow the third pixel.
     - Placed timing of the encoder's group loop in the run records.
   * - R-15 Host or APB reset in a window
     - A host reset during a window drops accepted pixels while the engine still waits for them, and an APB reset clears ``BUSY`` while the engine runs.
     - major
     - A host or APB reset aborts the running window like a core reset. A started write-back finishes, the unfinished slice is dropped and the abort is reported.
     - ``reset_host`` and ``reset_apb``.
   * - R-16 Bank just before its strobe
     - A bank that completes one cycle before its strobe cannot reach the formatter 16 cycles later, so the line starts late or stale.
     - major
     - A line is on time only if its input is complete 16 cycles before its strobe. Anything later is an underrun in every partition.
     - ``gram_stall``: a stall that ends so that a bank completes within 16 cycles of its strobe.
