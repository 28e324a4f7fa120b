Release notes
=============

Release 1.6
-----------

Release 1.6 of Superion-FBC carries the fixes of design review rows R-46 and
R-48 to R-52, which releases 1.3 to 1.5 made as ECOs on the routed top, into
``rtl/`` and the top-level testbench, and lays the top out once from that
RTL with the flow as it stood. The released block is ``scanout_partition``
and ``superion_fbc``. ``make signoff SIGNOFF_ARGS=--release`` from a clean
clone gave SIGNOFF PASS for ``scanout_partition`` (29 checks) and SIGNOFF
FAIL for ``superion_fbc``, whose 29 other checks passed and whose mutant
draw caught 25 of 30 against a bar of 26, under a ``tool:`` row. The top is
therefore not signed off (run record *Release 1.6: the fixes in the RTL and
a new layout of the top*).

Changes from release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~

- ``rtl/`` holds the fixes of the host FIFO's flush at an APB reset (R-46),
  the record buffer (R-48, R-52), the window check against
  ``ACTIVE_LINES`` (R-49), the host reset's cancel of a waiting ``START``
  (R-50) and the host reset synchronizer (R-51). The partition's RTL is
  unchanged.
- The bench in ``tb/`` holds the cases ``reset_last_pixel``,
  ``read_latency``, ``window_below_frame``, ``reset_host_start`` and
  ``record_switch``. Each fails on the release 1.2 RTL and passes on
  ``rtl/``.
- The top is laid out by the flow from ``rtl/``. It has no spare field.
- ``signoff/superion_fbc.toml`` signs off the released top, with the
  crossings of the write side's close and the caught host reset.
- ``make signoff``, ``make checks``, ``make handoff`` and CI work on the two
  levels. ``make check-reset-paths-selftest`` swaps the outputs of the two
  host reset ``sync_cell`` registers in a copy of the routed netlist.
- ``eco/``, ``flow/eco.mk`` with its scripts and
  ``signoff/superion_fbc_eco.toml`` stay in the tree outside the build and
  CI, and run at commit ``e95340d``.

================================== ========================== ==========================
Item                               Release 1.5                Release 1.6
================================== ========================== ==========================
Top level                          release 1.2's layout after the top laid out from
                                   ``eco/01-r46`` to          ``rtl/``
                                   ``eco/03-record-buffer``
Hold, top                          +0.034 ns                  +0.031 ns
Cells as placed                    162,394                    159,846
Utilization, top                   61.8%                      61.0%
Power on the workload (estimate)   147.0 mW                   145.0 mW
Flat skew and insertion            0.542 and 4.345 ns         0.504 and 4.056 ns
SRAM clock lead                    0.133 to 0.445 ns          0.159 to 0.521 ns
Mutants, top                       26 of 30, 20 of 20 (25 of  25 of 30, 20 of 20 in
                                   30 in the ``--record``     every run
                                   run)
Top-level sign-off                 SIGNOFF PASS               SIGNOFF FAIL (mutants)
================================== ========================== ==========================

Open
~~~~

- The host FIFO's SRAM leads its latest capture register by 0.521 ns, over
  the plan's 0.5 ns (``clock_tree_sram_lead`` in ``signoff/pending``).
- Design review rows R-53 and R-54 (a ``START`` at a core reset's edge, and
  across two close core resets) have no fix and no test.
- The mutant draw of the top reads 25 of 30 in every run of this release,
  one below its bar, so the top's release run fails. The ``tool:`` row
  ``superion_fbc:mutants:all`` holds it open: mutants 2 and 14 change only
  what sign-off sets aside, but its analysis of them does not end in time.
- The clean ``make signoff`` failed on the mutant draw and on the clock
  tree check. CI passed on commit ``d23263d`` in a clean clone.
- The items of release 1.5 below that are not named here stay open, except
  those of the ECO top and its stage, which the release no longer builds.

Release 1.5
-----------

Release 1.5 of Superion-FBC mends the record buffer's bound after a
write-back (design review row R-52) by a third ECO,
``eco/03-record-buffer``, on release 1.4's routed top. All three
configurations passed ``signoff run --release`` (SIGNOFF PASS:
``scanout_partition`` 30 checks, ``superion_fbc`` 31, ``superion_fbc_eco``
32), in the run record *Release 1.5: ECO 03, the record buffer after a
write-back*.

Changes from release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~

- Record buffer (R-52): the read-out against which the encoder's words are
  judged falls to zero in the cycle in which the held record's write-back
  ends, so a word of the record after next no longer goes into a slot of
  the record held next before that record is sent.
- The bench case ``record_switch`` (run ``gram_stall``), which fails on
  release 1.4 and passes with the fix.
- The ECO stage's patch writer takes ``--match-support``, which keeps a net
  of the layout for a new net only where both read the same registers and
  ports, and the stage takes ``TAP_SPAN``, which puts a new pin far from
  its kept net behind a buffer beside that net. Both are off unless an
  ECO's settings ask for them, and the databases of ECO 01 and ECO 02 are
  rebuilt byte for byte.

================================== ========================== ==========================
Item                               Release 1.4                Release 1.5
================================== ========================== ==========================
ECOs                               ``eco/01-r46``,            ``eco/01-r46``,
                                   ``eco/02-recompress``      ``eco/02-recompress``,
                                                              ``eco/03-record-buffer``
ECO goals (last ECO)               added 134, removed 73,     added 46, removed 32,
                                   nets rerouted 385          nets rerouted 129; moved
                                                              and resized 0 in both
Hold, top after its ECOs           +0.034 ns                  +0.034 ns
Cells as placed                    162,380                    162,394
Power on the workload (estimate)   147.0 mW                   147.0 mW
Mutants, top after its ECOs        26 of 30, 20 of 20 (25 of  26 of 30, 20 of 20 (25 of
                                   30 in the ``--record``     30 in the ``--record``
                                   run)                       run)
Bench inside sign-off              36.0 s                     27.2 s
================================== ========================== ==========================

Open
~~~~

- The mutant draw of the top after its ECOs sits at its bar, 26 of 30 in
  the release run and 25 in the ``--record`` run; the ``tool:`` row of
  release 1.4 in ``signoff/pending`` still holds the bar open for such runs.
- The case ``record_switch`` checks at the port that the switch came about,
  but not that the waiting record was complete at it, and it hits the fault
  at one start and seed (*Verification*, section Case of the record buffer
  after a write-back).
- With reads up to 40 cycles late while scanout runs, the bench reports
  write-backs in the prefetch's zone and a ``STATUS.COPY`` that the port
  does not show, on the RTL of release 1.4 and 1.5 alike. These reports
  have not been traced.
- No clean ``make signoff`` was run for this release. CI passed on its
  record commit (``6c352f2``) in a clean clone.
- The items of release 1.4 below that are not named here stay open.

Release 1.4
-----------

Release 1.4 of Superion-FBC mends four faults of the recompress path by a
second ECO, ``eco/02-recompress``, on release 1.3.1's routed top, and
narrows the reset crossing waivers to the synchronizers that their reasons
cover. All three configurations passed ``signoff run --release``
(SIGNOFF PASS: ``scanout_partition`` 30 checks, ``superion_fbc`` 31,
``superion_fbc_eco`` 32), in the run record *Release 1.4: ECO 02, four
faults of the recompress path*.

Changes from release 1.3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

- Record buffer (design review row R-48): the encoder stores a word below
  the read-out of the record being written only while that record is the
  one unsent record, so the record after next no longer overwrites the
  record before it.
- Window check (R-49): a ``START`` with ``y1 + WIN_HEIGHT > ACTIVE_LINES`` is
  refused with ``WIN_ERROR``, in place of the bound of 3200 lines.
- Host reset (R-50): a ``START`` that waits in the core, or reaches it
  during the reset, is aborted and reported with ``ABORTED``.
- Host reset synchronizer (R-51): the host reset reaches the host FIFO's
  read side and the engine through two ``sync_cell`` in series, so both see
  it start and end on ``core_clk`` edges.
- Three bench cases, ``read_latency``, ``window_below_frame`` and
  ``reset_host_start``, each failing on release 1.3.1, and the project
  check ``make check-reset-paths``, which fails on release 1.3.1 and on the
  frozen top.
- The ECO stage takes a later ECO on an earlier one's layout (name prefixes,
  cut points, named rebuilds, gate copies and split buffers on full nets,
  placement beside a cut and buffers on long new nets); ECO 01's database is
  rebuilt byte for byte as before.
- Each reset crossing entry names the flops that it reaches, with its own
  reason.
- The interface closes a list of gaps at the ports and registers, and the
  README and these notes name the narrow-window runs as windows three slice
  rows high.

================================== ========================== ==========================
Item                               Release 1.3.1              Release 1.4
================================== ========================== ==========================
ECOs                               ``eco/01-r46``             ``eco/01-r46``,
                                                              ``eco/02-recompress``
ECO goals (last ECO)               added 839, removed 45,     added 134, removed 73,
                                   nets rerouted 510          nets rerouted 385; moved
                                                              and resized 0 in both
Hold, top after its ECOs           +0.028 ns                  +0.034 ns
Cells as placed                    162,319                    162,380
Power on the workload (estimate)   146.9 mW                   147.0 mW
Mutants, top after its ECOs        26 of 30, 20 of 20         26 of 30, 20 of 20 (25 of
                                                              30 in the ``--record`` run)
Bench inside sign-off              45 s to 52 s               36.0 s
================================== ========================== ==========================

Open
~~~~

- The mutant draw of the top after its ECOs sits at its bar, 26 of 30 in
  the release run and 25 in the ``--record`` run, because sign-off's
  set-aside analysis of mutants 2 and 14 does not always end within its
  limit; a ``tool:`` row in ``signoff/pending`` holds the bar open for such
  runs.
- No clean ``make signoff`` was run for this release, and CI was not run on
  its commits before landing.
- The items of release 1.3.1 below that are not named here stay open.

Release 1.3.1
-------------

Release 1.3.1 of Superion-FBC is the commit that records its release runs in run record *Release 1.3.1:
the R-46 ECO in the project's ECO form*. It keeps release 1.3's
layouts and changes the form in which its ECO is held, as the requirements'
paragraph *Verification and sign-off* asks of a change made as an ECO.
The released block, ``scanout_partition`` and ``superion_fbc_eco``, passed
``signoff run --release`` (SIGNOFF PASS, 30 and 32 checks) in a clean
checkout of commit ``b76d17d``, while the frozen top ``superion_fbc``'s release run had not ended when this was written; its DRC and LVS passed in a rerun on the same build. The one ``make signoff`` of that
commit gave SIGNOFF PASS for the partition and passed the project's checks,
but signed off the three configurations side by side: the tops' DRC and
LVS then found no passed partition report, their ``levels`` check failed,
and the ECO's run was
stopped for lack of memory. ``make signoff`` now signs them off in turn; a
clean run of it with SIGNOFF PASS at all three configurations is still to
be made.

Changes from release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~

- ``rtl/``, ``tb/``, ``design.json``, the partition's design file and the
  layout flow are release 1.2's again (``git diff 94470d5`` on them is
  empty): the top as released in 1.2 is the frozen design, built by make
  from ``rtl/`` like every level. The committed start netlist and ``make
  eco-base`` are gone; the top synthesized from ``rtl/`` equals the deleted
  netlist apart from the tool's header line.
- The fix of design review row R-46 is ``eco/01-r46``: the RTL change and the
  bench's case ``reset_last_pixel`` as patches, the ECO's design file, its
  spare field and its ``[frozen]`` table. ``flow/eco.mk`` applies the
  patches to a copy under ``build/eco/01-r46/src``, synthesizes the copy and
  runs release 1.3's ECO stage on the rebuilt routed top, and stops with the
  patch's name when a patch no longer applies. Further ECOs follow as
  ``eco/02-...`` on the routed database of the one before.
- Three sign-off configurations: ``scanout_partition``, ``superion_fbc`` (the
  frozen top with release 1.2's bench) and ``superion_fbc_eco`` (the top after
  its ECOs, with the locked limits of that name, the ECO's ``[frozen]`` table
  and goals on its frozen figures). What the two tops share is in
  ``signoff/superion_fbc_common.toml``. The released block is
  ``scanout_partition`` and ``superion_fbc_eco``.
- ``make signoff`` builds and signs off all three, side by side, and the
  project's checks (now with the yield-rule check) judge the partition and
  the top after its ECOs. ``make handoff`` writes that block's views.
- CI runs its steps by their dependencies, side by side, and covers the
  three configurations and the ECO.

The layouts are release 1.3's: the ECO's final DEF, netlist and database are
byte for byte those of a build of release 1.3 (commit ``a5e63ce``), and its
GDS has the same geometry. The figures of release 1.3 below stand for the
top after its ECOs, and release 1.2's for the frozen top.

================================== ========================== ==========================
Item                               Release 1.3                Release 1.3.1
================================== ========================== ==========================
Top's layout                       release 1.2's routed top   the same, byte for byte
                                   with the ECO               (DEF, netlist, database)
Sign-off configurations            two                        three
Frozen table                       in the top's configuration in ``eco/01-r46``, read by
                                                              ``superion_fbc_eco``
ECO goals                                                     cells moved 0, resized 0,
                                                              added 839, removed 45,
                                                              nets rerouted 510: each at
                                                              its bound
Mutants, top                       26 of 30, 20 of 20         26 of 30, 20 of 20 at each
                                                              top configuration
CI                                 32 steps, 40 minutes       42 steps, 32 minutes (trial
                                                              of ``cce0a45``)
================================== ========================== ==========================

Open
~~~~

- One ``make signoff`` with SIGNOFF PASS at all three configurations, in the
  order that ``make signoff`` now takes, has not been run.
- CI's latest two changes of step order and core counts are untimed, and its
  last trial took 32 minutes, over the aim of about 30.
- The items of release 1.3 that stay open, below, apply to the top after its
  ECOs.

Release 1.3
-----------

Release 1.3 of Superion-FBC is the commit that records both release runs in
run record *Release 1.3: ECO of R-46 on the routed top*. It fixes design
review row R-46 in the RTL and brings the fix into release 1.2's routed top
as a functional ECO, with a spare-cell field for the next fix in metal. The
partition is release 1.2's layout, rebuilt unchanged. Its figures come from
the release run, one ``make signoff`` in a clean checkout of commit
``e6b53b3``, which the release commit follows with the renewed
``runs/signoff.csv`` and documents only. **The release is signed off at both
levels**: ``make signoff`` gave SIGNOFF PASS for the partition and the top,
the top's frozen-layout check included, the project's checks passed, and
``signoff run --release`` passed at both levels on the same layouts.

Changes from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

- The host FIFO's flush at an APB reset starts when the core sees the write
  side close (``host_ready`` low for the reset and no pixel staged), and
  takes the write pointer of that cycle as its target, so a pixel taken in
  the last host cycle before the reset is flushed (design review row R-46).
  The engine no longer starts the flush. The close crosses through a new
  ``sync_cell``: four registers in all.
- ``host_clk`` must run during an APB reset until ``host_ready`` is high
  again (*Superion-FBC interface*, section Clocks and resets; row R-47).
- ``reset_apb`` walks the new case ``reset_last_pixel``. The bench still has
  12 runs.
- The top is laid out from release 1.2's netlist and changed by the ECO stage
  ``layout-eco-superion_fbc``: 55 cells added and 45 removed, no start cell
  moved or resized, 312 nets routed again. The stage also places 64 groups of
  spare cells (576 gates and 16 flops, 7,054 µm² with their ties).
- The top's sign-off configuration freezes ports, pins, pin order, outline,
  placement and clock tree against release 1.2's routed top.
- The project's layout checks and the top's hand-off views read the ECO's
  layout.

Results
~~~~~~~

================================== ======================= ==========================
Figure                             Limit                   Release 1.3
================================== ======================= ==========================
Setup slack, every mode and corner at least 0              0 at both levels: the history
                                                           latches' writes borrow time
Hold slack, every mode and corner  at least 0              partition +0.053 ns, top
                                                           +0.028 ns (+0.066 in 1.2)
Line time                          at most 396 cycles      375 cycles
Strobe to first pixel              16 cycles, constant     16 on every line
Recompression                      at least 892 pixels a   1131 on the workload; 1045,
                                   kilocycle               989 and 913 on windows three
                                                           slice rows high, of one, two
                                                           and four columns
Core skew and insertion, flat      0.7 ns and 5.1 ns       0.542 ns and 4.345 ns
SRAM clock against capture flops   0.05 to 0.5 ns earlier  0.133 to 0.445 ns earlier
Static IR drop                     1.5% a level            0.163% and 0.121%
Power on the workload (estimate)                           146.9 mW (146.9 in 1.2)
Yield-rule check                   zero at both levels     zero at both levels
Utilization                        62% at both levels,     61.4% and 61.8%
                                   within one point
Outline                            within 7 mm², about 3:1 6.95 mm² (4.79 x 1.45 mm),
                                                           3.30:1
Cells as placed                    about 137,000           162,319, 784 of them spare
                                                           cells and ties
SRAMs                              18                      14
Longest scan chain                 within 10% of a         1,297 flops against 1,269
                                   partition chain
Mutants, top, general draw         26 of 30                26 of 30
Mutants, top, control draw         14 of 20                20 of 20
ECO on the routed top                                      55 cells added, 45 removed,
                                                           none moved or resized, 312
                                                           nets routed, no overflow
================================== ======================= ==========================

Open
~~~~

- The block holds 162,319 cells as placed and 14 SRAMs, against about
  137,000 and 18 in the requirements, at one decoder lane a partition.
- Seven mutant survivors remain, those of release 1.2, each within its
  draw's bar and each with the reason that no input can show it.
- The 12 bench runs take 35 to 36 s one after another on an idle machine,
  but 62 s inside the top's sign-off and 56 s inside the partition's.
- The flush of an APB reset needs ``host_clk`` running (row R-47), and a
  fetch held across two ``line_first`` strobes is taken as a line of the
  newest frame.
- The top's worst hold slack is 0.028 ns, on the new synchronizer.
- The top's DRC ran without the kit's extra rules, and part of its RTL
  comparison rests on random cycles rather than a proof (*Verification*).

Release 1.2
-----------

Release 1.2 of Superion-FBC is the commit that records both release runs in
run record *Release 1.2 sign-off*. It gives every
mutant survivor of release 1.1 a better test or the reason that no input can
show it, and fixes the two faults that the new tests found. Its figures come
from the release run, one ``make signoff`` in a clean checkout of commit
``ee4b341`` (run record *Release 1.2 sign-off*), which the release commit
follows with the renewed ``runs/signoff.csv`` and documents only.
**The release is signed off at both levels**: ``make signoff`` gave SIGNOFF
PASS for the partition and the top, the project's checks passed, and
``signoff run --release`` passed at both levels on the same layouts.

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

- A lane's clock gate also opens with the line start, so a lane whose clock
  was stopped takes the first command of a line that starts in a dark frame
  (design review row R-44).
- ``host_ready`` is low during an APB reset and for the synchronizer delay
  after it, as the interface requires. The APB reset input passes a
  two-flop synchronizer on ``host_clk`` and resets ``host_ready`` alone
  (row R-45).
- The interface page says that ``apb_prdata`` holds between transfers, how
  underruns cross to the APB side and what a clear that meets an underrun
  gives, and what an early ``line_first`` does to the frame and to the line
  fetched for it.
- The top-level testbench gained the cases ``scan_off``, ``reset_apb_start``
  and ``reset_flush``, a check of ``apb_prdata`` at every APB edge, underruns
  inside an APB reset and clears across late lines in ``gram_stall``, and a
  new ``SPARE_BASE`` that waits in the core in ``reset_copy``. It still has
  12 runs.
- The copy of each final DEF for sign-off writes in order the wires of any
  net that OpenROAD's DEF reader would take as open (one net of the top).
- The verification guide gives each mutant survivor and each point that
  coverage leaves unreached its test or the reason that no input reaches it.

Results
~~~~~~~

================================== ======================= ==========================
Figure                             Limit                   Release 1.2
================================== ======================= ==========================
Setup slack, every mode and corner at least 0              0 at both levels: the history
                                                           latches' writes borrow time
Hold slack, every mode and corner  at least 0              partition +0.053 ns, top
                                                           +0.066 ns
Line time                          at most 396 cycles      375 cycles
Strobe to first pixel              16 cycles, constant     16 on every line
Recompression                      at least 892 pixels a   1131 on the workload; 1045,
                                   kilocycle               989 and 913 on windows three
                                                           slice rows high, of one, two
                                                           and four columns
Core skew and insertion, flat      0.7 ns and 5.1 ns       0.542 ns and 4.345 ns
SRAM clock against capture flops   0.05 to 0.5 ns earlier  0.133 to 0.445 ns earlier
Static IR drop                     1.5% a level            0.163% and 0.121%
Power on the workload (estimate)                           146.9 mW (144.4 in 1.1)
Yield-rule check                   zero at both levels     zero at both levels
Utilization                        62% at both levels,     61.4% and 61.6%
                                   within one point
Outline                            within 7 mm², about 3:1 6.95 mm² (4.79 x 1.45 mm),
                                                           3.30:1
Cells as placed                    about 137,000           161,525
SRAMs                              18                      14
Longest scan chain                 within 10% of a         1,297 flops against 1,269
                                   partition chain
Mutants, top, general draw         26 of 30                26 of 30 (23 in 1.1)
Mutants, partition, control draw   14 of 20                18 of 20 (17 in 1.1)
================================== ======================= ==========================

Open
~~~~

- The block holds 161,525 cells as placed and 14 SRAMs, against about
  137,000 and 18 in the requirements, at one decoder lane a partition.
- Seven mutant survivors remain, four at the top and three in the
  partition, each within its draw's bar and each with the reason that no
  input can show it (*Verification*, section Mutants of release 1.2).
- The 12 bench runs take longer than the bench's 40 seconds together (60 and
  70 seconds in the sign-offs, 41 seconds alone on a nearly idle machine).
- A pixel taken in the last host cycle before an APB reset can stay in the
  host FIFO (design review row R-46), and a fetch that the frame memory
  holds across two ``line_first`` strobes is taken as a line of the newest
  frame (*Superion-FBC interface*, section Line timing).
- The top's DRC ran without the kit's extra rules, and part of its RTL
  comparison rests on random cycles rather than a proof (*Verification*).
- The hand-off views were not written again from the release 1.2 layouts.

Release 1.1
-----------

Release 1.1 of Superion-FBC is commit ``968d796``. It recovers standard-cell
area so that the block fits its 7 mm² outline at 62% utilization at both
levels, with the top-level testbench held fixed. Its figures come from the
release run, one ``make signoff`` in a clean checkout of that commit (run
record *Release 1.1 sign-off*). **The release is not signed off**: the
partition's verdict is SIGNOFF PASS, and the top's is SIGNOFF OPEN, open on its mutant
score alone (see below), so ``signoff run --release`` was not run. The
commits after it change only documents, run records and the decoder lane's
unit-bench vectors.

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

- Clock gates written in the RTL in front of every bank of registers that
  loads under one enable, 69 in a partition and 202 at the top, in place of
  a load select before each flop. Each gate in front of registers with a
  reset also opens while the reset is asserted.
- The decoder lane's 32-entry pixel history is written in place, in 32 slots
  of 30 latches, each behind its own gate (design review rows R-30 to R-37).
  The encoder line's history keeps a fill count in place of its clear at the
  line end (rows R-39 to R-43).
- The encoder lane's pixel storage (3,000 flops) and the decoder history's
  latches are left out of the scan chains.
- Registers that the function does not need are gone (the encoder's copy of
  ``recon_left``, counters wider than their range, the parser's copies of the
  line flags), and each spare record slot keeps a slice column in place of a
  20-bit home address.
- The flow removes synthesis buffers before the top's placement, names the
  top's clock-tree cells, keeps a buffer at every top port, and taps each
  SRAM's clock only under its own clock gate.
- The dies are 1170.72 x 748.44 µm and 4788.48 x 1451.52 µm. The top's height
  is a whole number of reserved Metal5 track periods, so a chip may place
  the block in any orientation.
- Timing views of the scan shift mode at three corners join the hand-off
  views, with their readback.
- The synthesis warnings that reads of ``above_entries``, ``queue_source``,
  ``sizes`` and ``fields`` can pass the end of their arrays are fixed at
  their cause.

Results
~~~~~~~

================================== ======================= ==========================
Figure                             Limit                   Release 1.1
================================== ======================= ==========================
Setup slack, every mode and corner at least 0              0 at both levels: the history
                                                           latches' writes borrow time
Hold slack, every mode and corner  at least 0              partition +0.084 ns, top
                                                           +0.081 ns
Line time                          at most 396 cycles      375 cycles
Strobe to first pixel              16 cycles, constant     16 on every line
Recompression                      at least 892 pixels a   1131 on the workload; 1045,
                                   kilocycle               989 and 913 on windows three
                                                           slice rows high, of one, two
                                                           and four columns
Core skew and insertion, flat      0.7 ns and 5.1 ns       0.630 ns and 3.978 ns
SRAM clock against capture flops   0.05 to 0.5 ns earlier  0.108 to 0.438 ns earlier
Static IR drop                     1.5% a level            0.162% and 0.106%
Power on the workload (estimate)                           144.4 mW (277.5 in 1.0)
Yield-rule check                   zero at both levels     zero at both levels
Utilization                        62% at both levels,     61.6% and 61.2%
                                   within one point
Outline                            within 7 mm², about 3:1 6.95 mm² (4.79 x 1.45 mm),
                                                           3.30:1
Cells as placed                    about 137,000           161,684
SRAMs                              18                      14
Longest scan chain                 within 10% of a         1,297 flops against 1,269
                                   partition chain         (64.85 µs at 20 MHz)
Mutants, top, general draw         26 of 30                23 of 30 (open)
================================== ======================= ==========================

Open
~~~~

- The top's general mutant draw catches 23 of 30 against a bar of 26. The
  gates and the latch history changed the draw, and the top-level testbench
  is held fixed for this release, so the seven survivors, three of them from
  release 1.0, have no better test yet. ``signoff/pending`` lists the score
  and each survivor, and the partition's four survivors (its draws pass).
- The block holds 161,684 cells as placed and 14 SRAMs, against about
  137,000 and 18 in the requirements, at one decoder lane a partition.
- The top's DRC ran without the kit's extra rules, and part of its RTL
  comparison rests on random cycles rather than a proof (*Verification*).
- The decoder lane's unit testbench of the release commit never reads a
  history index equal to the fill count (design review row R-38). Four
  records added after the release close that gap in the unit bench.
- Where the interface leaves an outcome open, the testbench accepts either
  reading, and three rules of the spare record slots are exercised by no run
  (*Verification*).

Release 1.0
-----------

Release 1.0 of Superion-FBC is commit ``83997e7``: the RTL, the testbench,
the constraints, the layout flow of both levels and the sign-off
configuration. Its figures come from the release run, one ``make signoff``
in a clean checkout of that commit (run record *Release sign-off*). **The
release is not signed off**, because the top's outline is open (see below),
so ``signoff run --release`` was not run. The commits after it change only
documents and run records.

Contents
~~~~~~~~

- ``scanout_partition``, hardened once and placed four times, each with one
  decoder lane (``LANES`` = 1), its previous-line SRAM, the two-port input
  buffer and the source-driver formatter.
- The top ``superion_fbc``: the GRAM port with prefetch and record
  addressing, the recompress path with its decoder and encoder lanes, merge
  and record buffers and eight spare record slots in GRAM, the host FIFO and
  the APB registers.
- The hand-off views of both levels (``make handoff``) and their readback
  with the open tools (``make handoff-readback``), described in
  *Integration notes*.

Results
~~~~~~~

================================== ======================= ==========================
Figure                             Limit                   Release 1.0
================================== ======================= ==========================
Setup slack, every mode and corner at least 0              partition +0.533 ns,
                                                           top +0.144 ns
Hold slack, every mode and corner  at least 0              +0.037 ns, +0.051 ns
Line time                          at most 396 cycles      375 cycles
Strobe to first pixel              16 cycles, constant     16 on every line
Recompression                      at least 892 pixels a   1131 on the workload; 1045,
                                   kilocycle               989 and 913 on windows three
                                                           slice rows high, of one, two
                                                           and four columns
Core skew and insertion, flat      0.7 ns and 5.1 ns       0.330 ns and 3.416 ns
Static IR drop                     1.5% a level            0.189% and 0.161%
Power on the workload (estimate)                           277.5 mW
Yield-rule check                   zero at both levels     zero at both levels
Utilization                        62% at both levels      62.2% and 64.3%
Outline                            within 7 mm²            7.77 mm² (4.79 x 1.62 mm)
Cells as placed                    about 137,000           212,296
SRAMs                              18                      14
Longest scan chain                                         1,787 flops (89.4 µs at
                                                           20 MHz)
================================== ======================= ==========================

The partition's verdict is SIGNOFF PASS and the top's SIGNOFF OPEN, on its
outline goal alone. The project's checks (reset X, flat clock tree, flat
timing and scan shift) passed on the same layouts.

Closed
~~~~~~

- Every unit's RTL at full size, with the spare record slots of design
  review row R-12 and the amended rules of rows R-17 to R-29.
- The top-level testbench: twelve runs pass in Verilator, among them
  windows three slice rows high of one, two and four slice columns at 1045, 989 and 913 pixels a
  kilocycle against 892, and resets during writes to spares and copies.
- Sign-off of ``scanout_partition``: SIGNOFF PASS, with the kit's extra DRC
  rules.
- Every check of the top's sign-off except its outline goal, in ``func`` and
  ``shift`` at every corner, with DRC, LVS, IR drop, gate-level simulation,
  mutants and the RTL comparison.
- The project's checks on both final layouts: reset X, flat clock tree,
  flat timing and scan shift through all 19 chains. The yield-rule check
  reports zero at both levels.
- The hand-off views of both levels, written from the release run's layouts
  and read back with the open tools (*Integration notes*).

Open
~~~~

- The top's outline is 7.77 mm² against 7 mm². Four attempts took it from
  8.14 mm², and at 62% utilization at both levels the block would need 16%
  less standard-cell area. The spare record slots added 6% to the top's
  cells, which fill 64.3% of its core. This item stands in
  ``signoff/pending`` and keeps the top at SIGNOFF OPEN.
- The block holds 212,296 cells as placed and 14 SRAMs, against about
  137,000 and 18 in the requirements, at one decoder lane a partition.
- Four mutants of the top's draw and five of the partition's survive, with
  no better test yet (*Verification*).
- The top's DRC ran without the kit's extra rules, and 16 of 51,119 points
  of its RTL comparison rest on random cycles rather than a proof.
- The block is 1621.62 µm high, not a multiple of the 1.68 µm pitch of the
  reserved Metal5 tracks, so a chip must place it R0 or MY.
- The timing views cover the functional mode only.
- Where the interface leaves an outcome open, the testbench accepts either
  reading, and three rules of the spare record slots are exercised by no run
  (*Verification*).

Rebuilding
~~~~~~~~~~

``make signoff`` rebuilds both levels from a clean checkout and runs
sign-off and the project's checks. ``make handoff`` then writes the views.
The tools and their versions are listed in *Team tools*.
