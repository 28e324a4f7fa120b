Project checks
==============

The sign-off command judges most of the design. The checks on this page
measure what it leaves out: unknown outputs after reset, the core clock tree
of the whole chip, timing across the partition boundary, and the scan chains
as stitched. Each check is a make target in ``checks/checks.mk``. It prints
its progress as it runs, writes its files under ``build/checks/`` and exits
non-zero on a miss. A check that cannot run also fails, whether an input,
tool or report section is missing, a line cannot be parsed, or the run
crashes or times out.

============================= ===================================================
Target                        What it runs
============================= ===================================================
``make checks``               every check below, in about two minutes
``make check-selftest``       each check on inputs that it must refuse, which
                              needs no layout and suits CI
``make check-scan-shift-cut`` the scan check on a cut chain, which needs the
                              placed netlists of both levels
``make check-reset-paths-``   the host reset path check with the host reset
``selftest``                  synchronizer bypassed, which must fail and needs
                              the top's routed netlist
============================= ===================================================

The checks judge the released block, the partition and the top, both built
from ``rtl/`` with the files of ``design.json``. ``make checks`` also runs
``make check-yield-rules``, the yield-rule check of ``flow/check_rules.py``
on ``build/scanout_partition/final.def`` and ``build/superion_fbc/final.def``.
The checks of the ECO stage of releases 1.3 to 1.5 belong to that stage and
are kept with it outside the build (*Floorplan, power grid and clock plan*,
section Functional ECO of the top).

The clock tree, flat timing and scan checks read the layout flow's databases
in ``build/layout/`` and run the place-and-route tool through the flow's
``run`` target at four threads, as do the simulations. On a shared machine
you can set fewer with ``CHECKS_THREADS``. You do not need to start a
layout run for them, but a check fails while a level has no database at the
stages it needs.

Reset X check
-------------

The bench ``tb/xcheck_tb.sv`` runs ``superion_fbc`` in the four-state
simulator, where every register starts unknown. It drives every input to a
known value, loads the records, windows and host pixels of a top-level case
(``tests/cases/reset_core`` unless you set ``XCHECK_CASE``) and goes through
four resets in this order:

#. power-on, with all three resets asserted together;
#. ``core_rst_n`` while a request is on the GRAM port and host pixels flow;
#. ``apb_rst_n`` while a window runs;
#. ``host_rst_n`` while host pixels flow.

After each reset the bench runs at least eight line periods of 400 core
cycles (``XCHECK_LINES``) and reads ``STATUS`` once a line. After the
power-on, core and host resets it also starts a window and waits for it to
end. The APB reset starts none, because the aborted window can leave pixels
in the host FIFO that only the host reset drops. The frame memory model
answers reads after three cycles and refuses one cycle in eleven.

From the second ``apb_clk`` edge of the power-on reset to the end of the run,
these outputs must be 0 or 1 at every rising edge of their clock:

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

The run also fails when a phase saw no GRAM read, no APB read or no
``sd_valid`` cycle of some partition, or when the power-on, core or host reset
phase saw no GRAM write or host pixel, because some data outputs would then
go unjudged. The bench prints the first 20 misses as ``MISS`` lines, a count
of what it judged in each phase, and ``XCHECK PASS`` at the end.

==================================== ==========================================
Target                               Design
==================================== ==========================================
``make check-reset-x``               the RTL of ``design.json``, with the
                                     kit's SRAM models and
                                     ``tb/sg13g2_slgcp_1.sv``
``make check-reset-x-netlist``       ``build/scanout_partition/synth.v`` and
                                     ``build/superion_fbc/synth.v``
``make check-reset-x-layout``        the netlists of both levels' latest
                                     layout stage, with scan flops and fill
``make check-reset-x-selftest``      the RTL with the reset of ``gram_req``
                                     taken out, which must fail
==================================== ==========================================

The netlist runs use the kit's cell models without timing, and the
partition's netlist provides the module that the top instantiates four times.
You can name other netlists with ``XCHECK_NETLISTS``. Each run takes 2 to 12
seconds.

Clock tree check
----------------

Each level is placed and routed on its own, and the top sees the partition
only through its timing view, so no single run shows the core clock tree of
the whole chip. This check puts it together from the two levels at the slow
corner, with nominal delays (no derating) and no source latency.

``checks/clock_arrivals.tcl`` loads the latest database of a level that has a
clock tree (``6_final``, ``5_route`` or ``4_cts``, with the matching SDC). A
routed database is extracted with the platform's RCX rules and the SPEF is
read back, while ``4_cts`` takes wires estimated from the placement. The
script writes ``build/checks/clock/LEVEL.txt`` with the arrival at every
``core_clk`` register and SRAM clock pin, the arrival at each partition's
``core_clk`` pin in the top, and, for each SRAM read port, the registers that
its read data reaches.

``checks/clock_tree.py`` then adds the top's arrival at each partition pin to
the partition's own arrivals and judges the flat design:

====================================== ==========================================
Figure                                 Limit
====================================== ==========================================
insertion delay, latest register       at most 5.1 ns
skew, latest less earliest register    at most 0.7 ns
SRAM read clock against each register  at least 0.05 ns and at most 0.5 ns
that captures its read data            before the register
====================================== ==========================================

Registers are the flip-flops and latches clocked by ``core_clk``. The read
clock is ``A_CLK`` or ``B_CLK``, whichever goes with the ``DOUT`` pins that
have loads. The skew is taken over all registers, not only over pairs that
share a path, which is the stricter reading. An SRAM whose read data reaches
something other than a register, or no register at all, also counts as a
miss.

``make check-clock-tree`` runs both levels and the judge in about 15
seconds. A level with no clock tree yet leaves no report, and the judge then
fails after printing the figures of the level that it has.
``make check-clock-tree-selftest`` runs the judge on reports that the test
writes itself, among them reports with too much skew or insertion, an SRAM
that lags or leads too far, a report cut short and a missing partition pin.

Flat timing check
-----------------

Sign-off times each level on its own, with the partition seen from the top
through its timing view. This check times the chip as one design, with the
partition netlist linked into the top as a module at all four instances.

For each level, ``checks/export_level.tcl`` takes the latest routed database
(``6_final`` or ``5_route``, set by ``FLAT_STAGES``), extracts it with the
platform's RCX rules and writes ``LEVEL.v``, ``LEVEL.spef`` and
``LEVEL.stage`` (the stage and how the wires were found) to
``build/checks/flat/``. ``checks/flat_timing.tcl`` then runs once per mode in
the top's flow environment:

#. It reads the slow and fast cell and SRAM libraries, without the
   partition's own views, and links both netlists from Liberty alone.
#. It reads the top's SPEF, and the partition's SPEF with ``-path`` for
   ``u_partition0`` to ``u_partition3``.
#. It reads the top's ``func.sdc`` or ``shift.sdc`` as the flow does after
   the clock tree, and propagates the clocks.
#. It writes the worst and total slack for setup and hold at both corners to
   ``MODE.txt``, the five worst paths of every group to ``MODE.txt.paths``
   and every failing endpoint to ``MODE.txt.violations``.

The judge ``checks/flat_timing.py`` passes when every worst slack is at least
zero in both modes and at both corners, and both levels have extracted wires.
It fails for each driver with loads that has no parasitics, or only part of
them. Unused SRAM outputs and tie cells have no wire and are not counted.

``make check-flat-timing`` runs the exports, both modes and the judge in
about a minute. For a trial before the top is routed, you can add
``FLAT_STAGES="6_final 5_route 4_cts"``. The top's wires are then estimated
from its placement, which the judge reports as a miss.
``make check-flat-timing-selftest`` runs the judge on reports that the test
writes itself.

Scan shift check
----------------

The flow stitches the scan chains after the first global placement, so only
the placed and routed netlists hold them. This check shifts a pattern through
every chain of both levels and compares what comes out with the flow's own
chain report.

``checks/export_level.tcl`` writes each level's netlist to
``build/checks/scan/LEVEL.v`` from the latest database at ``6_final``,
``5_route``, ``4_cts`` or ``3_place`` (``SCAN_STAGES``). The bench
``checks/scan_shift_tb.sv`` holds the top and, beside it, a partition of its
own, and runs both in the four-state simulator with the kit's cell and SRAM
models and no timing. It holds ``scan_mode`` and ``scan_en`` at 1 and the
resets inactive, and drives all three clocks from one 50 ns clock.

====================== ======= ==============================================
Chains                 Count   Expected length
====================== ======= ==============================================
top ``scan_in[7:0]``   8       the partition chain behind it, two for each
                               partition instance
top ``scan_in[18:8]``  11      the top's own chains in the top's report
partition              2       the partition's report
``scan_in[1:0]``
====================== ======= ==============================================

Every chain is first filled with 4,096 zeros (``SCAN_FLUSH``), which must
exceed the longest chain. A single 1 then goes in, followed by a
pseudo-random pattern that differs from chain to chain, for another 4,352
cycles. The bench samples each ``scan_out`` on the falling edge. The cycle at
which the 1 appears gives the chain length, and every later bit must match
the pattern. Anything other than 0 before the 1 counts as an error.

The judge ``checks/scan_chains.py`` reads the swap count from the flow's
``2_1_floorplan.log`` and the chain lengths from ``3_3_place_gp.log`` of each
level, and checks that the chains hold every swapped flop. It also reads
each level's ``SCAN_EXCLUDE`` from its flow settings and the count of flops
that the swap left out under each pattern, prints them, and fails when a
pattern has no count or a count of 0, or when flops were left out under a
pattern that the settings do not list. It fails when a
chain is missing, has another length than reported, never shows its 1, or
changes its pattern. It also fails when the longest of the top's own chains
is more than 1.10 times the longest partition chain, the balance that the
plan asks for, and it prints that ratio on every run.

``make check-scan-shift`` takes about 10 seconds.
``make check-scan-shift-selftest`` runs the judge on logs that the test
writes itself. ``make check-scan-shift-cut`` ties the scan input of one flop
low in a copy of the partition netlist (``checks/cut_scan_link.py``) and
expects the check to fail on the chains through it.

Host reset paths
----------------

The sign-off crossing check follows a reset only to the registers whose
clear it drives, and does not judge reset-domain crossings. A register that
the host reset clears can still hand that reset to ``core_clk`` logic as
data, where its asynchronous edge can meet a clock edge.
``make check-reset-paths`` runs ``checks/reset_paths.py`` on the top's routed
netlist, ``build/superion_fbc/final.v``, or on the netlist that
``RESET_PATHS_NETLIST`` names. It follows ``u_host_reset`` through logic and
through every asynchronous clear or set, and fails on each data or enable
input of a register, clock gate or macro port of another clock domain that
it reaches. Only two are allowed: the data input of a synchronizer's first
stage, and that of a register which the same reset also clears. Scan data
and scan enable inputs are left out, because the tester holds the resets
inactive while it shifts. The script reads the netlist with the netlist
reader of ``flow/eco_patch.py``.

================================================ =====================================
Netlist                                          Result
================================================ =====================================
Top's routed netlist, release 1.6                pass, 12 allowed inputs reached
Top's synthesized netlist, release 1.6           pass
Synthesized netlist of the release 1.2 RTL       fail, 128 inputs, the engine's
                                                 ``state`` among them
Routed netlist with the synchronizer bypassed    fail, 129 inputs
================================================ =====================================

``make check-reset-paths-selftest`` copies the routed netlist with the Q
nets of ``u_recompress.u_host_fifo.u_host_reset_catch.q`` and
``u_recompress.u_host_fifo.u_host_reset_sync.q`` swapped
(``checks/swap_outputs.py``). In the copy the catching ``sync_cell`` drives
the read side and the engine directly, as in release 1.2, and the check must
fail on the engine's ``state`` register. The selftest needs the top's layout,
so CI runs it after the top's final layout and not in ``make
check-selftest``.

Limits
------

The simulations have no timing, so they show neither hold races in the shift
path nor glitches between clock edges. The reset X check judges outputs only
at the rising edges of their clocks. The clock tree check reads the slow
corner alone. The flat timing and clock tree checks use the flow's own
extraction, which can differ from the sign-off extraction. The scan check
trusts the flow's logs for the expected lengths, and the logs must come from
the same layout run as the databases.

The reset path check follows the host reset alone. Run with ``--source
u_core_reset.second_stage``, the script also reports inputs of the APB and
host domains that take the core reset as data. Design review rows R-53 and
R-54 leave these open, so ``make checks`` does not run that source.
