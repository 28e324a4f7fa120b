Design review
=============

The plan was reviewed against the requirements before design work. Each of
rows R-1 to R-29 is a fault that was shown with a concrete failing case, the
fix that the plan now carries, and the test or run that covers it. Rows R-1
to R-11 come from the review of the first plan, rows R-12 to R-16 from a
second review of the plan and the requirements, and rows R-17 to R-29, under
*Spare record slots*, from a review of the slots' specification. Rows R-30 to
R-43, under *History storage of release 1.1*, come from a review of the RTL
and also record the cases that held. Test names are runs of the top-level
testbench (see *Verification*) unless a run record or a unit bench is named.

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

History storage of release 1.1
------------------------------

Two 32-entry pixel histories changed structure in release 1.1 to save
standard-cell area. Before they were adopted, a second review of their RTL
worked concrete cases through both, cycle by cycle. Rows R-30 to R-43 are its
findings. The decoder lane's history no longer shifts. Its 32
slots are latches written in place, and a 5-bit pointer that moves on each
load gives position ``p`` (0 the newest) as slot ``(pointer - 1 - p) mod 32``.
The encoder line core's history still shifts, but a fill count now replaces
its clear at the line end. Each row states what the release 1.0 RTL (commit
``83997e7``) did in the same case. A row of severity none is a case that held.

The decoder rows assume that every slot gate also opens while the reset is
asserted (``slot_load || !rst_n``), as the other gates of the design do. That
change is planned, and R-35 and R-36 say what it changes. Figures are from the
decoder lane bench at ``SLICES`` = 2 and the encoder lane bench, both at seed
1, and counts of cases are from a monitor that the review added to a copy of
each bench. A mutant is a copy of the RTL with one change, run on the
unchanged bench.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R-30 Decoder line start
     - The last pixel of a line (MAP, ``0C0D0240``) is taken with the pointer at 16 and the fill count at 32. At that edge slot 16 takes it, the pointer moves to 17 and the count returns to 0. Pixels 0 to 2 of the next line load slots 17 to 19, so the count is 3 and the pointer 20. An ICH group with indices 0, 2 and 3 then reads slot 19 (pixel 2), slot 17 (pixel 0) and slot 16. Slot 16 still holds ``0C0D0240``, but index 3 is not below the count, so the pixel is zero. Release 1.0 had the same count and read H[3], which also still held the previous line's last pixel, so the ports see the same pixels. The case held.
     - none
     - None needed.
     - ``make test-decoder`` passes (three ``SLICES`` values, two seeds). At seed 1, 204 index reads land on slots that an earlier line wrote and that the count masks, all of them nonzero, and every pixel is checked at the port. None of them reads exactly at the count, which is R-38.
   * - R-31 Position 0 just after its write
     - A MAP pixel with result ``130840D0`` is taken with the pointer at 5. The load of slot 5 is sampled at edge E, where ``recent[0]`` also takes ``130840D0``. Slot 5 is open from E to E + T/2 and closes on that value, and the pointer is 6. The next pixel is ICH with index 0, so it reads slot 6 - 1 - 0 = 5 while the slot is still open, and ``recent[0]`` takes ``130840D0`` at E + T, after slot 5 has closed on the same value. Release 1.0 loaded H[0] at E and read it in the next cycle, with the same result. The case held.
     - none
     - None needed.
     - The bench's history check compares every read below the count with a shifted model. It saw 32 reads of position 0 in the cycle after its load. A mutant whose slots take ``result`` instead of ``recent[0]`` fails it with 7,491 errors.
   * - R-32 Position 31 and the pointer wrap
     - With the count at 32 and the pointer at 3, index 31 reads slot 3 - 1 - 31 = 3 (mod 32). That is the slot that the next load overwrites, written 32 loads ago, which is H[31] of release 1.0. When slot 31 is written the pointer wraps to 0, and index 0 then reads slot 31 and index 5 slot 26. The subtraction is 5 bits wide, so the wrap needs no other logic. The slot read for index 31 is never the open one, because only index 0 can be. The case held.
     - none
     - None needed.
     - 56 reads of position 31 with the count at 32, and 1,787 reads whose slot lies across the wrap, all checked against the model. A mutant that drops the ``- 1`` from the slot number fails with 11,387 errors.
   * - R-33 Load while another slot is read
     - A MAP pixel is taken with the pointer at 9 while slot 8 is open for the pixel before it. Its result comes from the median of ``recent[0]`` and the line above, and the history selector, which points at slot 9 - 1 - v for the pixel's vector field, is not used. At the next edge slot 9 takes the result and the pointer moves to 10. An ICH pixel with index 2 in the following cycle reads slot 7, which stays closed while slot 9 is open. Release 1.0 shifted its history on the same loads and read H[2], the same pixel. The case held.
     - none
     - None needed.
     - 48 reads of a closed slot in a cycle in which another slot is open, all checked against the model.
   * - R-34 ICH pixel
     - Three ICH pixels with indices 4, 4 and 0 are taken with the pointer at 12. They read slots 7, 7 and 11. ``history_load`` is low for each of them, so no slot gate opens, and the pointer and the count stay where they are. The three reads therefore use one pointer, as release 1.0's reads used one unshifted history. The case held.
     - none
     - None needed.
     - The monitor saw no ICH pixel move the pointer. A mutant that loads on ICH pixels too fails with 3,134 errors, and a mutant that keeps the count over the line end fails with 418.
   * - R-35 Reset and scan of the slots
     - The latches have no reset. With the planned change every slot gate is open during reset, and the lane clock runs then, because the partition's lane gate enable and the recompress engine's ``lane_enable`` both reset to 1. Each slot therefore takes ``recent[0]`` in every high phase of the reset, and that register is held at zero by its own reset. The gate enable was latched high before the edge that releases the reset, so the slots open once more at that edge, with ``recent[0]`` still zero. After a reset every slot reads zero, as release 1.0's history did. The pointer and the count reset to 0, so every read is masked until a load, and the ports see the same pixels with or without the change. An aborted recompress window resets its lane through the regional reset while ``lane_enable`` is still 1, which clears the slots the same way. In scan mode ``test_enable`` opens every slot each cycle, and the slots follow ``recent[0]``. They are on no scan chain, and functional use has scan mode off. The case held.
     - none
     - None for the ports. When the change lands, the comment above the slots should say that they take zero during reset instead of saying only that they have no reset.
     - The decoder lane bench in the four-state simulator shows 32 of 32 slots unknown after reset without the change and none with it, and it passes with 46,080 pixels both ways. With the change the unit bench passes at every ``SLICES`` value and seed, and the 12 top-level bench runs pass with the figures of before (375 line cycles, 1131 pixels a kilocycle).
   * - R-36 Slots after a reset that starts low
     - A simulator whose reset is low from time 0 sees no reset edge. ``recent[0]`` sits behind a gate that opens only on ``pixel_done``, so it keeps its start value through the reset. Built with random start values (Verilator, seed 1), ``recent[0]`` is ``273B352A`` after the reset, and with the planned change all 32 slots take ``273B352A`` instead of zero. The count masks them, so no pixel changes, but the slots do not start at zero as intended.
     - minor
     - Open the ``recent`` gate during reset as well (``pixel_done || !rst_n``), in the same change as the slot gates.
     - With both gates changed, the slots read zero after reset from six random starts. The same bench from random starts fails at seed 2 with and without both changes, with wrong first pixels of a line before any index read, which is outside the history.
   * - R-37 Timing of the slot write and read
     - Slot s opens at edge E, the edge at which ``recent[0]`` takes the new pixel, so the latch passes the old value and then the new one. It must hold the new one a setup time before it closes at E + T/2. Static timing pairs the launch at E with the window that E opens, lets the path borrow up to the close, and checks hold of the next launch at E + T against that close. That is the intended zero-cycle transfer, and no exception is needed. The read in the next cycle passes the open latch, but ``recent[0]`` captures at E + T, after the slot has closed on the same value, so the read path is ``recent[0]``, the latch and the 32-way selector back into ``recent[0]`` within one cycle. The only new hold path runs from the slot that opens at E into ``recent[0]`` at E. Like every other path launched at E, it is padded by the hold repair if the clock tree makes it short. The argument held.
     - none
     - None needed.
     - The synthesized partition, timed by OpenSTA at the slow corner with ideal clocks and 0.2 ns uncertainty: the new value reaches the last slot 0.852 ns after E (1.052 ns of the 3.035 ns that may be borrowed), the read path into ``recent[0]`` has +3.506 ns, hold of the next launch +3.536 ns, the new hold path +0.427 ns, and the slot gate enables +4.436 ns. With the planned change the enable from ``core_rst_n`` (3.1 ns input delay) has +2.587 ns, and synthesis adds 36 cells (16,021 to 16,057). The skew between the ``recent`` clock and the 32 slot clocks after the clock tree is unchecked until a layout.
   * - R-38 Index at the fill count
     - The decoder lane bench never decodes an ICH index equal to the fill count (0 of 6,251 index reads at seed 1). That is the index that the encoder writes for a zero pixel that only unfilled entries match, such as an all-zero group at the start of a line (indices 0, count 0) or index 3 in R-30. A mutant whose fill compare is ``<=`` instead of ``<`` reads slot ``pointer - 1 - count`` there, which holds the previous line's pixel, yet it passes the bench with 46,080 pixels checked.
     - minor
     - Add decoder vectors with an all-zero first group and with a zero pixel that only unfilled entries match after one to ten written groups, so that this mutant fails the unit bench. The RTL needs no change.
     - ``make test-decoder``, with four records added after the release run of release 1.1: 660 index reads at the fill count a run, each on a slot that holds an earlier line's nonzero pixel, and the run fails if there are none. The mutant fails all six runs (690 to 696 errors). Of the 12 top-level bench runs only ``random_record`` fails on it.
   * - R-39 Encoder line end
     - Group 29 of a line ends with the count at 32. Its phase 5 returns the count to 0 and writes nothing, because the history gate is closed at group 29. Release 1.0 cleared the 32 entries in the same cycle. The search during group 29 is for the next line's group 0, whose indices are not used, because group 0 is ICH exactly when its three pixels are zero, with index 0 for each. During group 0, group 1's pixels are compared with the count at 0, so each of the 32 entries matches exactly when the pixel is zero, as a cleared entry did. Group 0's phase 5 then writes its pixels and sets the count to 3, unless group 0 is ICH. The case held.
     - none
     - None needed.
     - ``make test-encoder`` passes at seeds 1 to 3, and its history check compares every search row of both cores with a history cleared at every line end (51,570 and 42,660 rows). 573 and 474 line ends, and 5,901 and 5,019 rows at a count of 0 with stale nonzero entries. A mutant that keeps the count over the line end fails with 17,816 errors.
   * - R-40 Zero pixel against a partly filled history
     - After groups 0 and 1 of a line, neither ICH, the count is 6, and entries 6 to 31 still hold the previous line's pixels (entry 6 is ``340F01C0``). A zero pixel of group 3 is searched in phase 1 of group 2. Entries 0 to 5 do not match, and entries 6 to 31 give the zero flag, so the row is set from bit 6. If group 2 is not ICH, the row moves three places for group 2's own pixels, and the zero pixel's index is 9. Release 1.0 had zeros in entries 6 to 31 and gave the same row. A nonzero pixel equal to ``340F01C0`` gets no match from entry 6 in either structure. The decoder's count is 9 for that group, so index 9 reads zero. The case held.
     - none
     - None needed.
     - 6,120 and 5,174 zero-pixel rows with a stale nonzero entry at or above the count, and 2,205 and 1,876 rows whose nonzero pixel equals a stale entry. A mutant whose fill compare is ``<=`` fails with 11,717 errors, and one whose count jumps to 32 after 27 with 395.
   * - R-41 Hit at positions 0 to 2
     - Group 4, not ICH, writes its pixels 2, 1 and 0 (``3C0F0340``, ``3C0D03C0`` and ``3C0B0340``) into entries 0, 1 and 2 at the edge that ends its phase 5, and the count rises by 3 at the same edge. Group 5 starts at the earliest in the next cycle, and its phase 1 searches group 6's first pixel against these entries. A pixel equal to ``3C0D03C0`` sets bit 1, and at the end of group 5 the row moves three places for group 5's pixels, which gives index 4, or stays at 1 if group 5 is ICH. Release 1.0 had the same entries and the same row. The case held.
     - none
     - None needed.
     - 4,916 and 4,331 rows with a hit in entries 0 to 2, checked against the cleared history.
   * - R-42 Miss
     - A nonzero pixel that equals no entry below the count gives a row of zeros, since entries below the count compare unequal and entries at or above it give the zero flag, which is 0. The group cannot be ICH, as in release 1.0. The case held.
     - none
     - None needed.
     - 37,723 and 30,559 rows with a nonzero pixel and no hit, checked against the cleared history.
   * - R-43 ICH group in the encoder
     - Group 7 is ICH. Its phase 5 leaves the history gate closed (``!indexed``) and the count unchanged, and the rows found during group 7 for group 8 are taken without the shift of three. Release 1.0 held its history in the same cycle, so the rows are the same. The case held.
     - none
     - None needed.
     - 2,892 and 2,568 ICH groups. A mutant that also writes on ICH groups fails with 6,608 errors.

Faults found by the tests of release 1.2
----------------------------------------

Release 1.2 added runs to the top-level testbench for the mutant survivors
and for cases that no run had reached. Two of the new runs failed on the
release 1.1 RTL (commit ``968d796``). Rows R-44 and R-45 are those faults,
each fixed at its cause with the run that found it kept. Row R-46 is a case
found by reasoning while the second fault was fixed. Release 1.3 fixes it,
with a run that fails on the release 1.2 RTL. Row R-47 is a limit of that fix
found by reasoning.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R-44 Command to a stopped lane
     - With ``SCAN_ENABLE`` clear, a lane's clock runs only while its feed is active or for 15 cycles after. A fetch of panel line 0 that the frame memory holds across two ``line_first`` strobes ends in a dark frame whose frame count has the fetch's parity, so the line is started. The feed offers the line's first command in the cycle after the line start, but the lane's registered gate enable follows the feed's activity a cycle later, so the stopped lane misses the command while the feed counts it as taken. The lane and its feed are then out of step, and the next lit frame shows zeros on every line, with seven underruns.
     - major
     - The line start also opens the lane's gate, so the gate is open in the cycle in which the feed first offers the command.
     - ``first_frame`` (its ``scan_off`` case) fails on the release 1.1 RTL with 17 errors and passes with the fix.
   * - R-45 ``host_ready`` in an APB reset
     - The interface holds ``host_ready`` low while the APB domain is in reset, but the host FIFO took no APB reset, so it went on taking pixels for the window that the reset aborts.
     - major
     - The APB reset input passes a two-flop synchronizer on ``host_clk`` and resets ``host_ready`` alone. The FIFO keeps its pointers, and the abort's flush empties it as before.
     - ``reset_apb`` (its ``reset_flush`` case) fails on the release 1.1 RTL and passes with the fix.
   * - R-46 Pixel taken just before an APB reset
     - The flush that an APB reset starts takes its target from the write pointer as the core sees it, about two core cycles after the reset is asserted. A pixel taken in the last host cycle before the reset reaches that pointer up to three core cycles later, so it can stay in the FIFO and be taken as the first pixel of the next window.
     - minor
     - Release 1.3. The write side registers its close for the APB reset (``host_ready`` held low by the reset and no pixel staged) one host cycle after the write pointer's last step. The close crosses to the core through a ``sync_cell`` like the pointer, and its rising edge starts the flush with the pointer of that cycle as the target, so the target holds every pixel taken before the reset and none taken after ``host_ready`` returns. The engine does not start the flush. Core and host resets clear both pointers at once and take no target, and no window ends by abort without a reset, so neither has the race.
     - ``reset_apb`` (its ``reset_last_pixel`` case) fails on the release 1.2 RTL with 32 word errors, at four of its six offsets, and passes with the fix.
   * - R-47 ``host_clk`` stopped in an APB reset
     - Since release 1.3 the flush of an APB reset runs once the write side has closed on ``host_clk``. If ``host_clk`` stops before the APB reset and a window is started before it runs again, that window can take pixels of the aborted window from the FIFO. Release 1.2 flushed on ``core_clk`` alone. ``host_ready`` already needs ``host_clk`` to return after any reset.
     - minor
     - None. *Interface*, section Clocks and resets, asks for ``host_clk`` to run during an APB reset until ``host_ready`` is high again.
     - No run stops a clock.

Faults of the recompress path in release 1.3.1
----------------------------------------------

Simulations of release 1.3.1 showed three faults of the recompress path, and
a reading of its RTL a fourth. Each has a case of the top-level testbench or
a check that fails on the release 1.2 RTL and passes with the fix.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R-48 Record after next in the record buffer
     - The record buffer let the encoder store a word below the read-out of the record at the head of the write-back. With that record still being written and the next one stored whole, the words of the record after next were judged against the first record's read-out and overwrote the next record before it was sent. It needs a slow write home followed by a record that starts at line 0.
     - critical
     - The encoder stores a word below the read-out only while the record being written is the one unsent record; with a second complete record behind it, the encoder waits.
     - ``gram_stall`` (its ``read_latency`` case) fails on the release 1.2 RTL with 40 errors, words 0 to 5 and 14 to 27 of record (1, 8) equal to record (1, 9)'s in its spare and at home, and passes with the fix.
   * - R-49 Window below ``ACTIVE_LINES``
     - The fit check compared the window's bottom with 3200 rather than ``ACTIVE_LINES``, so a window below the frame started and read and wrote records outside it, in the spare area when that followed the frame.
     - critical
     - A ``START`` with ``y1 + WIN_HEIGHT > ACTIVE_LINES`` is refused with ``WIN_ERROR``.
     - ``last_slice`` (its ``window_below_frame`` case) fails on the release 1.2 RTL with 1125 errors (``BUSY`` set, 48 reads after the ``START``) and passes with the fix.
   * - R-50 Host reset and a waiting ``START``
     - A ``START`` that waited in the core for a new ``GRAM_BASE``, or that came while an earlier abort drained, survived a host reset and ran later with the next window's pixels; ``BUSY`` stayed 1 with the strobes stopped.
     - major
     - A host reset clears a waiting ``START``, or one that reaches the core during the reset, and reports it aborted.
     - ``reset_host`` (its ``reset_host_start`` case) fails on the release 1.2 RTL with 64 errors (``BUSY`` still 1 27.8 ``apb_clk`` cycles after the reset, then the aborted window's slice written) and passes with the fix, ``ABORTED`` after 7.8 cycles.
   * - R-51 Host reset into the engine's state
     - The host FIFO's ``writer_up`` fell at the host reset's assertion, unrelated to ``core_clk``, and the engine took it, and the FIFO's read side that the same reset cleared, as data of its state register, abort flags and merge counters. A clock edge between the arrivals of two state bits could drop the window with no report or skip its drain. A zero-delay simulation cannot show it.
     - major
     - The host reset clears a new ``sync_cell`` (``u_host_reset_catch``), and ``u_host_reset_sync``, which the core reset clears, takes its output to ``core_clk``, so the read side and the engine see the reset start and end on ``core_clk`` edges.
     - The sign-off crossing check does not follow a reset through a register's clear, and passes with and without the fix. ``make check-reset-paths`` does: on the synthesized netlist of the release 1.2 RTL it finds 128 ``core_clk`` inputs that take the host reset as data, the engine's ``state`` among them, and on the top's routed netlist none.

Fault of the record buffer in release 1.4
-----------------------------------------

Simulations of release 1.4 showed that the fix of row R-48 left one cycle
of the same fault. Its case fails on the release 1.2 RTL and passes with the
fix.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R-52 Record buffer bound after a write-back
     - The read-out against which the record buffer judges the encoder's words is a register. When the write-back of a record ends, the next record becomes the held one at that edge, but the register keeps the finished record's value (``14 x first_line``) for one more cycle. In that cycle the held record is the one unsent record, so a word of the record after it at a position below that value, and at or above the held record's first position, was stored into a slot that the held record had not sent. It needs a write-back of a record whose first line is above 0, followed by a whole record that starts lower and cannot start at once, because every spare is in use and the prefetch is in its zone.
     - critical
     - The read-out falls to zero in the cycle in which the held record's write-back ends, so the encoder's word waits for that cycle.
     - ``gram_stall`` (its ``record_switch`` case) fails on the release 1.2 RTL with 35 errors: word 0 of record (1, 3) at home equals record (1, 4)'s, and scanout shows wrong pixels from line 8 of frame 6. It passes with the fix.

Core reset into the APB domain
------------------------------

A reading of the RTL for the causes of rows R-46 to R-52 in other places
found the two cases below. Neither has been shown by a run, and neither is
fixed. ``make check-reset-paths`` with the core reset as its source (not
part of ``make checks``) lists 45 inputs of the APB and host domains that
take it as data, these among them. The host and APB resets reach no other
domain's data.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R-53 ``START`` at a core reset's edge
     - ``u_core_up_sync``, ``u_active_sync``, ``u_copy_sync`` and the spare count's ``sync_cell`` in the APB registers are cleared by the core reset, and their outputs feed ``apb_pslverr``, ``BUSY``, the start handshake and ``WIN_ERROR`` as data. If the core reset is asserted just before the ``apb_clk`` edge that ends a ``WIN_CMD`` write with ``START``, ``apb_pslverr`` can see the core up while ``BUSY`` and the handshake see it in reset. The write then ends without an error, ``BUSY`` stays 0 and no abort is reported, so the host's pixels for that window go to the next one.
     - major
     - None yet. Registering the four levels once on ``apb_clk`` before any logic reads them would give every register the same view.
     - None. A zero-delay simulation cannot show it.
   * - R-54 ``START`` across two close core resets
     - The APB side acts on a core reset only at the rising edge of the core's synchronized request level. A second core reset that comes before the core has taken the handshake's answer may leave ``BUSY`` and a waiting ``START`` in place, so the start can run after a reset that emptied the host FIFO. This case rests on a reading alone and has not been checked further.
     - major
     - None yet.
     - None.
