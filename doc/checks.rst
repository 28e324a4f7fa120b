Project checks
==============

The sign-off command judges most of the design. The checks on this page
measure what it leaves out. Each one is a make target in
``checks/checks.mk``, prints its progress as it runs, writes its files under
``build/checks/`` and exits non-zero on a miss. A check that cannot run
(a missing input, tool or report section, a line it cannot parse, a crash or
a time-out) fails too.

=========================== =============================================
Target                      What it runs
=========================== =============================================
``make checks``             every check below
``make check-selftest``     every check on an input that it must refuse
=========================== =============================================

Reset X check
-------------

The bench ``tb/xcheck_tb.sv`` runs ``superion_fbc`` in the four-state
simulator, where every register starts unknown. It drives every input to a
known value, loads the records, windows and host pixels of a top-level case
(``tests/cases/reset_core`` unless ``XCHECK_CASE`` names another) and goes
through four resets in this order:

#. power-on, with all three resets asserted together;
#. ``core_rst_n`` while a request is on the GRAM port and host pixels flow;
#. ``apb_rst_n`` while a window runs;
#. ``host_rst_n`` while host pixels flow.

After each reset the bench starts a window and runs at least eight line
periods of 400 core cycles (``XCHECK_LINES``), reading ``STATUS`` once a
line. Its frame memory answers reads after three cycles and refuses one cycle
in eleven.

From the second ``apb_clk`` edge of the power-on reset to the end of the run,
these must be 0 or 1 at every rising edge of their clock:

================= ========== ================================================
Output            Clock      Judged
================= ========== ================================================
``gram_req``      core_clk   always
``gram_we``       core_clk   always
``sd_valid``      core_clk   always
``host_ready``    host_clk   always
``apb_pready``    apb_clk    always
``apb_pslverr``   apb_clk    always
``gram_addr``     core_clk   while ``gram_req`` is high
``gram_wdata``    core_clk   while ``gram_req`` and ``gram_we`` are high
``sd_data``       core_clk   the 60 bits of a partition while its
                             ``sd_valid`` bit is high
``apb_prdata``    apb_clk    at the edge that completes a read
================= ========== ================================================

The run also fails when a phase judged no GRAM read, no APB read or no
``sd_valid`` cycle of some partition, or when no GRAM write followed the
power-on, core or host reset, because the data outputs would then go
unjudged. The bench prints the first 20 misses as ``MISS`` lines, a count of
what it judged in each phase, and ``XCHECK PASS`` at the end.

==================================== ==========================================
Target                               Design
==================================== ==========================================
``make check-reset-x``               the RTL, with the kit's SRAM models and
                                     ``tb/sg13g2_slgcp_1.sv``
``make check-reset-x-netlist``       ``build/scanout_partition/synth.v`` and
                                     ``build/superion_fbc/synth.v``, with the
                                     kit's cell models and no timing
``make check-reset-x-selftest``      the RTL with the reset of ``gram_req``
                                     taken out, which must fail
==================================== ==========================================

``XCHECK_NETLISTS`` names other netlists, such as the routed ``final.v`` of
both levels. The RTL run takes a few seconds and the netlist run about ten.

Clock tree check
----------------

Each level is placed and routed on its own, and the top sees the partition
only through its timing view, so no single run shows the core clock tree of
the whole chip. This check puts it together from the two levels at the slow
corner, with nominal delays (no derating) and no source latency.

``checks/clock_arrivals.tcl`` runs in the place-and-route tool through the
layout flow's ``run`` target. It loads the latest database of a level that
has a clock tree (``6_final``, ``5_route`` or ``4_cts``, with the matching
SDC) from the flow's results folder. A routed database is extracted with the
platform's RCX rules and the SPEF is read back, and ``4_cts`` takes wires
estimated from the placement. The script writes ``build/checks/clock/LEVEL.txt``
with the arrival at every ``core_clk`` register and SRAM clock pin, the
arrival at each partition's ``core_clk`` pin in the top, and for each SRAM
read port the registers that its read data reaches. A routed level also
leaves ``LEVEL.spef`` there.

``checks/clock_tree.py`` then adds the top's arrival at each partition pin
to the partition's own arrivals and judges the flat design:

===================================== ==========================================
Figure                                Limit
===================================== ==========================================
insertion delay, latest register      at most 5.1 ns
skew, latest less earliest register   at most 0.7 ns
SRAM read clock against each register at least 0 ns and at most 0.5 ns
that captures its read data           before the register
===================================== ==========================================

Registers are the flip-flops and latches clocked by ``core_clk``. The read
clock is ``A_CLK`` or ``B_CLK``, whichever goes with the ``DOUT`` pins that
have loads. The skew is taken over all registers, not only over those that
share a path, which is the stricter reading. An SRAM whose read data reaches
something other than a register, or no register at all, is a miss too.

``make check-clock-tree`` runs both levels and the judge. A level with no
clock tree yet leaves no report, and the judge then fails after printing the
figures of the level that it has. ``make check-clock-tree-selftest`` runs the
judge on reports that the test writes itself: a good pair, and pairs with too
much skew, too much insertion, an SRAM that lags or leads too far, a report
cut short, an unreadable line, a missing arrival, a missing top report and a
missing partition pin.

Flat timing check
-----------------

Sign-off times each level on its own, and the top sees the partition through
its timing view. This check times the chip as one design, with the partition
netlist linked into the top as a module at all four instances.

For each level, ``checks/export_level.tcl`` takes the latest routed database
(``6_final`` or ``5_route``, set by ``FLAT_STAGES``), extracts it with the
platform's RCX rules and writes ``build/checks/flat/LEVEL.v``,
``LEVEL.spef`` and ``LEVEL.stage`` (the stage and whether the wires were
extracted). ``checks/flat_timing.tcl`` then runs once a mode in the top's
flow environment:

#. It reads the slow and fast cell and SRAM libraries, without the
   partition's own views, and links both netlists from Liberty alone.
#. It reads the top's SPEF, and the partition's SPEF with ``-path`` for
   ``u_partition0`` to ``u_partition3``.
#. It reads the top's ``func.sdc`` or ``shift.sdc`` as the flow does after
   the clock tree, and propagates the clocks.
#. It writes the worst and total slack for setup and hold at both corners to
   ``build/checks/flat/MODE.txt``, the five worst paths of every group to
   ``MODE.txt.paths`` and every failing endpoint to ``MODE.txt.violations``.

The judge ``checks/flat_timing.py`` passes when every worst slack is at least
zero in both modes and at both corners, and both levels have extracted wires.
It also fails for each driver with loads that has no parasitics, or only part
of them. Unused SRAM outputs and tie cells have no wire and are not counted.

``make check-flat-timing`` runs the exports, both modes and the judge in
about a minute. For a trial before the top is routed, add
``FLAT_STAGES="6_final 5_route 4_cts"``. The top's wires are then estimated
from its placement, which the judge reports as a miss.
``make check-flat-timing-selftest`` runs the judge on reports that the test
writes itself.

Scan shift check
----------------

The flow stitches the scan chains after the first global placement, so only
the placed and routed netlists hold them. This check shifts a pattern through
every chain of both levels on those netlists and compares what comes out with
the flow's own chain report.

``checks/export_level.tcl`` writes each level's netlist to
``build/checks/scan/LEVEL.v`` from the latest database at ``6_final``,
``5_route``, ``4_cts`` or ``3_place`` (``SCAN_STAGES``). The bench
``checks/scan_shift_tb.sv`` holds the top and, beside it, one partition of
its own, and runs both in the four-state simulator with the kit's cell and
SRAM models and no timing. It holds ``scan_mode`` and ``scan_en`` at 1 and
the resets inactive, and drives all three clocks from one 50 ns clock.

=================== ======= ==========================================
Chains              Count   Expected length
=================== ======= ==========================================
top ``scan_in[0]``  8       the partition chain behind it, two for each
to ``[7]``                  partition instance
top ``scan_in[8]``  4       the top's own chains in the top's report
to ``[11]``
partition           2       the partition's report
``scan_in[1:0]``
=================== ======= ==========================================

Every chain is first filled with 16,384 zeros (``SCAN_FLUSH``), which must
exceed the longest chain. A single 1 then goes in, followed by a
pseudo-random pattern that differs from chain to chain, for another 16,640
cycles. The bench samples each ``scan_out`` on the falling edge. The cycle at
which the 1 appears gives the chain length, and every later bit must match
the pattern. Anything other than 0 before the 1 counts as an error.

The judge ``checks/scan_chains.py`` reads the swap count from the flow's
``2_1_floorplan.log`` and the chain lengths from ``3_3_place_gp.log`` of each
level, and checks that the chains hold every swapped flop. It fails when a
chain is missing, has another length than reported, never shows its 1, or
changes its pattern.

``make check-scan-shift`` takes about 20 seconds.
``make check-scan-shift-selftest`` runs the judge on logs that the test
writes itself, then ties the scan input of one flop low in a copy of the
partition netlist (``checks/cut_scan_link.py``) and expects the check to fail
on the chains through it.
