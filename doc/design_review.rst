Design review
=============

The plan was reviewed against the requirements before design work. Each row
below is a fault that was shown with a concrete failing case, the fix that
the plan now carries, and the test or run that covers it. Rows R-1 to R-11
come from the review of the first plan, rows R-12 to R-16 from a second
review of the plan and the requirements, and rows R-17 to R-29, under *Spare
record slots*, from a review of the slots' specification. Test names are
runs of the top-level testbench (see *Verification*) unless a run record is
named.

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
     - A finished record waits in the single record buffer until scanout leaves its row, so the engine cannot pass scanout. In-order write-back cannot pass it either, because scanout enters row r + 1 as it leaves row r. The fix is specified in the plan (*Write-back and spare record slots*) and the interface. It is in the RTL, with rows R-17 to R-29. A record finished while the prefetch is in its row goes to one of eight spare record slots in GRAM at ``SPARE_BASE`` and is copied home once the prefetch has left the row. Copies use only the recompress path's port cycles, and a window is done when its last record is home. The write-back model gives at least 999 pixels a kilocycle for one to three columns, and 908 for four, which stay in step with scanout.
     - ``narrow_window``: a 40-pixel window over every line of one slice column, checked like every run. It measured 235 pixels a kilocycle on the frozen RTL and measures 1141 with the spares. ``narrow_window_1``, ``narrow_window_2`` and ``narrow_window_4`` run windows three slice rows high of one, two and four slice columns, each started before the prefetch reaches the window's first row, as it enters, inside the zone and just past it, and judged at 892 on the lowest of the four by goals in the top's sign-off configuration. They measure 1045, 989 and 913. Each also checks that no record waits for scanout while a spare is free. ``reset_copy`` cuts a write to a spare and a copy home with a core reset, and a copy with a host and an APB reset, each followed by an access in the first cycle after it. On the RTL without spares all four failed, and the narrow windows measured 234 to 636 pixels a kilocycle. All pass on commit ``83997e7``, the release. The write-back model's own tests cover the same cases.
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

Spare record slots
------------------

A third review worked concrete cases through the spare record slots of row
R-12, given only the requirements and the plan. Rows R-17 to R-29 are its
findings. The fixes are in the plan (*Write-back and spare record slots*)
and the interface, and in the RTL of commit ``83997e7``, where the runs named in the last column pass.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R-17 Copy before the spare is written
     - A record finished at cycle 394 of the last line of its zone goes to a spare two cycles before the zone ends. Its copy can then start while the write to the spare still waits behind the engine's reads, and carry undefined words home.
     - major
     - A copy of spare ``s`` starts only after the last word of the write to ``s`` has been transferred.
     - The write-back model's tests, at starts a quarter of a line apart (a model that queues the copy at the first word fails them). ``narrow_window_1``, ``narrow_window_2`` and ``narrow_window_4``, whose frame checks would show a slice copied from a half-written spare.
   * - R-18 Idle status after an APB reset
     - After an APB reset ``STATUS`` reads idle while the core still writes a record home or is about to write a spare, so software can read a half-written record or reuse the spare area.
     - major
     - One core level, engine active (a window running, a record decided or being written, or a spare in use), is synchronized to ``apb_clk`` and ORed into ``STATUS.BUSY``. ``SPARE_BASE`` writes are refused with ``apb_pslverr`` while ``BUSY`` is 1.
     - ``reset_copy``, with its APB reset during a copy. ``BUSY`` must read 1 until the copy ends, and a ``SPARE_BASE`` write must be refused until then.
   * - R-19 Spare count across clocks
     - ``STATUS.SPARES`` is a 4-bit binary count through plain synchronizers, so a sample taken as it goes from 8 to 7 or from 4 to 3 can read 0.
     - major
     - The count crosses in Gray code. It changes by at most one a core cycle, and a core reset forces it to 0, so a read in the four APB cycles after the reset is asserted is not reliable.
     - None yet.
   * - R-20 Short core reset
     - A core reset pulse shorter than an APB period can be missed by the APB domain, which then never sets ``ABORTED`` or ``TORN`` and keeps ``BUSY`` at 1.
     - major
     - ``core_rst_n`` must stay low for at least three ``apb_clk`` periods. ``TORN`` is set whenever the APB side sees a core reset while the home-write level, held for four APB cycles, is 1, so it can be set when no slot was torn.
     - ``reset_copy``, with its core reset during a copy home (``TORN`` set) and during a write to a spare. None yet for a pulse of the shortest width.
   * - R-21 Read data after a core reset
     - GRAM read data can return while the core is in reset, or after it, and be taken as the answer to a new read.
     - major
     - The frame memory's controller is reset with ``core_rst_n`` and drops its outstanding reads, so no ``gram_rvalid`` follows a core reset for a read issued before it. ``gram_req`` may fall at a core reset without a transfer.
     - None yet. It is a rule for the frame memory, which the bench's frame memory must follow in ``reset_core`` and ``reset_copy``.
   * - R-22 One blanking line
     - With ``BLANK_LINES`` at 1, slice row 0 has no guard line period, and a write home to row 0 can delay the prefetch of panel line 0 into an underrun.
     - major
     - ``BLANK_LINES`` must be at least 2. A write of a lower value is not performed and ends with ``apb_pslverr`` high, and the register keeps its value.
     - None yet.
   * - R-23 Reset with the strobes stopped
     - If the strobes stop with records in spares of the row that scanout is in, a host or APB reset never completes, because no copy can start.
     - major
     - A host or APB reset drops every record in a spare whose copy home has not started. Their homes keep the old record, every slice stays old or new, and ``STATUS.ABORTED`` reports the abort. A copy already started finishes.
     - The write-back model's tests of an abort during a copy and with spares in use (records dropped, no copy after the abort). ``reset_copy`` for the host and APB resets. None yet with the strobes stopped.
   * - R-24 Clock gate after an abort
     - The recompress clock gate, enabled only while a window runs, can stop the copies after an abort, and the next ``START`` then waits for ever.
     - major
     - The gate's enable is the engine-active level of R-18.
     - ``reset_copy``, with a new ``START`` after its APB reset during a copy.
   * - R-25 Meaning of DONE
     - "Done when its last record is home" can be read as the last record finished, which can go home before older records leave their spares.
     - minor
     - ``DONE`` is set when every record of the window is home, that is when its last write has ended and no spare is in use.
     - ``narrow_window_1``, ``narrow_window_2`` and ``narrow_window_4``, in which the last records go through spares.
   * - R-26 Frame past the address space
     - The ``SPARE_BASE`` overlap check ignores a frame that wraps round the 20-bit address onto the spare area.
     - minor
     - ``START`` is refused when ``GRAM_BASE + 224 x ACTIVE_LINES`` exceeds 2^20, and both checks are computed at 21 bits.
     - The write-back model's test of the spare area's placement. None yet on the bench.
   * - R-27 START against a new GRAM_BASE
     - ``START`` is checked against a new ``GRAM_BASE`` while scanout still shows the frame at the old one.
     - minor
     - A window starts only once the new ``GRAM_BASE`` is in effect in the core, at the next ``line_first``. Until then the ``START`` waits in the core.
     - None yet.
   * - R-28 Engine rate in the derivation
     - The rate derivation takes 704 cycles a tall slice, but one pixel a cycle needs at least 720 to decode and to encode.
     - minor
     - The derivation uses 720 cycles, which gives 2,880 cycles a row at four columns, about 0.311 of the port for the engine and about 1,820 cycles a copy. Four columns remain the widest window that scanout holds in step.
     - The write-back model's tests, whose decoder and encoder take one pixel a cycle.
   * - R-29 Derivation of eight spares
     - The spare count assumes that copies keep pace at four columns, which the model's table contradicts.
     - minor
     - Eight is derived from the one- and two-column worst cases with the port bound (at most 2.5 and 7.7 records through spares in one pass). Four columns run at scanout's pace whatever the number of spares.
     - The write-back model's tests (no wait for a spare at one to three columns, four columns in step), and ``narrow_window_1``, ``narrow_window_2`` and ``narrow_window_4``.
