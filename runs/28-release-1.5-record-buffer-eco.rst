Release 1.5: ECO 03, the record buffer after a write-back
=========================================================

Simulations of release 1.4 (the top after ``eco/02-recompress``) showed that
the fix of design review row R-48 left one cycle of the same fault: in the
cycle after a write-back ends, a word of the record after next could still
overwrite a whole record that had not been sent (row R-52). The fault is in
the top's RTL. Release 1.5 mends it as a third ECO, ``eco/03-record-buffer``,
on release 1.4's routed top. This record gives the test and what it showed,
the ECO stage's runs, and the sign-off runs of the three configurations.

Cause and mend
--------------

The record buffer lets the encoder store a word at a position below the
read-out of the held record while that record is the one unsent record.
The read-out is the register ``passed``. When the write-back of record A
ends, the held record becomes B at that edge, but ``passed`` keeps A's
value (``14 x first_line``) for one more cycle. In that cycle only B is
unsent, so a word of the record after B at a position between B's first
position and A's bound went into a slot of B that had not been read. It
needs a write-back of a record whose first line is not 0, followed by a
whole record with a lower first line that cannot start at once, because
every spare is in use and the prefetch is in its zone.

The mend gives the record buffer the engine's ``writeback_done`` as
``held_written``, and ``passed`` falls to zero in that cycle. The encoder's
word waits for one cycle at the end of such a write-back, and the
narrow-window rates of release 1.4 stay as they were (1045, 989 and 913
pixels a kilocycle).

A first form of the mend compared the word with the held record's own
first position while it is not being sent (``sending ? passed : 14 x
held_first_line``). Its ECO stage routed cleanly but missed setup by
3.83 ns on 156 endpoints, through the slice table's first-line mux, the
compare and the encoder's ready into the read address, and it was dropped.

The test
--------

The case ``record_switch`` was written from the specification and the
failing input, without the RTL change, and is walked in ``gram_stall``
after ``read_latency``. It was run with all twelve runs of the bench on the
patched copy with ECO 03's RTL patch taken out again (release 1.4's RTL,
checked equal to ECO 01 and ECO 02's patches on ``rtl/``) and on the patched
copy:

================== =========================================== ==========================================
Run                Release 1.4's RTL                           With ECO 03
================== =========================================== ==========================================
``gram_stall``     fails, 33 errors: word 0 of record (1, 3)   passes: switch at cycle 55,912, all 28
                   at home equals record (1, 4)'s, lines 8 to  words of (1, 3) below line 2 its own
                   15 of frames 6 and 7 wrong; window ``DONE``
``record_switch``  fails, 33 errors (switch at cycle 13,012)   passes (switch at cycle 13,012)
alone
the other 11 runs  pass                                        pass, with release 1.4's figures
================== =========================================== ==========================================

From ``gram_stall`` on release 1.4's RTL::

    record switch at cycle 55906: slice (0, 12) written home from line 2, slice (1, 3) from line 0 waits with 8 spares in use and the prefetch at panel line 14, slice (1, 4) next, host pixel 6703 sent
    ERROR GRAM: slice (1, 3) word 0 written 119ac7e000080000, expected 1999203f9bf02100 (version 30, the word of slice (1, 4) version 32)
    slice (1, 3) written home by cycle 56733: of its words 0 to 27, 27 are its own and 1 are the words of slice (1, 4), the first at word 0
    ERROR SD: frame 6 line 8 partition 0 pixel 270 is 1b000000, expected 32018010 (slice version 30)

The case adds about 1.2 s of simulation to ``gram_stall``. A probe of the
record buffer, used only while the case was written, showed at that switch
the next record complete, word 0 of (1, 4) offered in the cycle after the
write ended, and release 1.4 taking it (``passed`` 28) while ECO 03 held
it back (``passed`` 0). The port cannot show that cycle, so the case's own
check of the scenario sees only the switch at the port. On a grid of stop
lines 2 to 6 and waits of 0 to 450 cycles the port showed a switch in 20 of
20 runs, the waiting record was complete in 7, and release 1.4 failed in 3.
The case hits the fault at its stop line 5 and wait of 25 cycles, also
with the simulator's other seed.

While the case was written, a variant with four windows that kept reads 1
to 40 cycles late while scanout ran reported, on release 1.4's RTL and on
ECO 03's alike, a write-back that starts while the prefetch fetches the
line before the record's row, a write-back at the strobe of its row, and
``STATUS.COPY`` at 1 with no copy at the port. These reports were not
traced, and the case returns to reads within 6 cycles after the switch.

The ECO stage
-------------

The patch writer gives the seven ``passed`` registers new input logic (34
gates). Each step was judged by sign-off's ``timing``, ``equiv``,
``frozen``, ``structure``, ``routing`` and ``antenna`` checks on the routed
result:

================================ ============ ====================== =======================
Run                              Added cells  ``equiv``              Setup
================================ ============ ====================== =======================
``held_written``, as the stage   41           FAIL: the next states  -0.0005 ns, 1 endpoint
was                                           of ``passed[0..6]``    (``sending`` to the
                                              differ                 record buffer SRAM's
                                                                     ``A_MEN``)
with ``--match-support`` and     46           PASS                   0 (hold +0.034 ns)
``TAP_SPAN`` 300
================================ ============ ====================== =======================

The ``equiv`` failure is the patch writer's known weakness. The ``passed``
cone reads the engine's start of a write-back, ``running && held &&
!write_active && (!prefetch_in_row || spare_free)``. Random register values
almost never put the prefetch in a slice row, so the kept gate
``_59463_``, a NAND3 of the first three terms alone, had the same values on
all 8,192 patterns and was taken for it. The flow's equivalence check of
the final netlist named that net as the suspect. ``--match-support`` lets a
kept net stand for a new one only where both also read the same registers
and ports, and it took ``_64890_``, the layout's full start signal. No
other reference of the patch changed.

The setup miss came from a new gate's input 338 µm from the record
buffer's ``sending``, which drives the SRAM's enable with no margin. With
``TAP_SPAN`` 300, each of the five new pins that lie farther than 300 µm
from their kept nets takes the signal through a ``sg13g2_buf_4`` beside the
net's nearest pin.

The released run adds 46 cells (34 gates, six drive buffers on new nets
over 200 µm, five tap buffers and one copy of a gate whose net was full)
and removes 32, moves and resizes none, routes 88 nets (129 rerouted with
the neighbours that the detailed router moved), with no routing violation,
no antenna and the yield rules met. ``flow/eco_verify.py`` found 0 of
50,477 register inputs different. Both options are off unless an ECO's
settings ask for them, and the stages of ECO 01 and ECO 02, run again with
them, gave ``eco_patch.tcl``, ``6_final.def`` and ``6_final.v`` byte for
byte equal to their runs before.

Sign-off
--------

Every stage was built again from the checkout: both levels' synthesis and
layout, ECO 01, ECO 02 and ECO 03. The frozen tables of ECO 02 and ECO 03
came out equal to the committed ones. ``make handoff`` ran before the
sign-off runs, since it merges the partition's GDS again (new dates, so a
new hash), and nothing touched the layouts after it. Each configuration
was then signed off alone with ``signoff run``, the partition first, so
that the tops' DRC, LVS and ``levels`` checks read its passed report:

===================== ============== ================================================
Configuration         Run            Verdict
===================== ============== ================================================
``scanout_partition`` ``--release``  SIGNOFF PASS, 30 passed; setup 0, hold +0.053 ns
                                     (10 minutes)
``superion_fbc``      ``--release``  SIGNOFF PASS, 31 passed (crossings 13 of 13,
                                     mutants 26 of 30 and 20 of 20, record 22 of 22);
                                     hold +0.066 ns (24 minutes)
``superion_fbc_eco``  ``--record``   SIGNOFF OPEN, 30 passed, open: mutants (25 of
                                     30, under its ``tool:`` row); figures written to
                                     ``runs/signoff.csv`` (23 minutes)
``superion_fbc_eco``  ``--release``  SIGNOFF PASS, 32 passed (mutants 26 of 30 and
                                     20 of 20, record 22 of 22); hold +0.034 ns
                                     (20 minutes)
===================== ============== ================================================

From the ``--record`` run of ``superion_fbc_eco``::

    PASS  bench        17 of 17 items passed, 126 s
    PASS  slack        45 of 45 items passed, 253 s
    PASS  frozen       7 of 7 items passed, 382 s
    PASS  lvs          13 of 13 items passed, 1136 s
    PASS  drc          3 of 3 items passed, 1237 s
    OPEN  mutants      1 of 2 items passed, 1393 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  goals        12 of 12 items passed, 0 s
    figures: ... power_mw=146.98 period_ns=6.4549 setup_slack_ns=0 hold_slack_ns=0.034487 ...

In the ``--record`` run the mutant draw's survivors are 2, 4, 7, 14 and
31, those of release 1.4 at their places in ECO 03's copy, so 25 of 30 were
caught and the bar of 85% was missed, under the ``tool:`` row
``superion_fbc_eco:mutants:all``, which was tried again as it stood. In
the release run sign-off set mutant 2 aside ("Each changes only a RAM's
idle pins, unused reads or order of words, or scan mode"), so 26 of 30
were caught, and noted that nothing failed under the row. Mutant 14
(``staged_address`` of the record buffer without its reset) was set aside
in neither run. The row stays, with its text brought to these runs. The
control draw caught 20 of 20 in both runs.

============================ ==================== ====================
Figure                       Release 1.4          Release 1.5
============================ ==================== ====================
ECO goals (last ECO)         added 134, removed   added 46, removed 32,
                             73, rerouted 385     rerouted 129; moved
                                                  and resized 0
Hold, top after its ECOs     +0.034 ns            +0.034 ns
Cells placed at the top      83,568               83,582
Wire length, top             4.365 m              4.373 m
Power on the workload        146.97 mW            146.98 mW
Bench in sign-off            36.0 s               27.2 s
============================ ==================== ====================

The bench figures are the twelve runs' simulation time inside the
``--record`` run of release 1.4 and the ``--release`` run of release 1.5.

``make checks`` on the release layouts passed: the reset X checks, the flat
clock tree (insertion 4.345 ns, skew 0.542 ns, SRAM clocks 0.133 to 0.445 ns
ahead of their capture flops), flat timing (setup 0, hold +0.038 ns at the
fast corner), the scan shift (longest top chain 1,297 flops, 1.022 times
the partition's), the yield rules and the host reset paths, with the GDS
files' hashes the same before and after, and ``flow/check_floorplan.py``
on the final DEF files gave utilizations of 61.4% (partition) and 61.8%
(top). ``make handoff-readback`` read the
release views back after the release runs; the tables in *Integration
notes* are renewed from it.

The picture ``runs/superion_fbc_eco.png`` was drawn from ECO 03's final DEF
by ``scripts/layout_picture.py`` with the kit's cell LEF, the partition's
and the SRAMs' LEF files and the marks ``^eco_=#ffffff``,
``^spare_=#000000``, ``^eco02_=#ff0000`` and ``^eco03_=#0000ff``, in that
order.

CI
--

``.ci/run`` ran in a clean clone of commit ``6c352f2`` with an empty home
folder and passed: 44 steps, 0 failed, in 20 minutes, with ECO 03's stage
in the layout chain and the bench on the ECOs' copy (12 runs passed).

Not run
-------

- No clean ``make signoff`` of these commits: the configurations were signed
  off one at a time with ``signoff run`` on one build.
- The reports of the four-window variant above were not traced to the RTL
  or to the bench.
- ``make eco-paths`` listed all seven ``passed`` registers as absent, since
  it looks up registers of the host FIFO only, so the paths through them
  were timed only by sign-off's ``slack`` check and the flat timing check.
- The first form of the mend and the stage's run without the two options
  were judged in the sign-off's partial runs named above, not in full.
