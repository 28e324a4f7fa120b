Release 1.4: ECO 02, four faults of the recompress path
=======================================================

Simulations of release 1.3.1 (the top after ``eco/01-r46``) showed three
faults of the recompress path, and a reading of its RTL a fourth (design
review rows R-48 to R-51). All four are in the top's RTL. Release 1.4 mends
them as a second ECO, ``eco/02-recompress``, on release 1.3.1's routed top,
and narrows the reset crossing waivers of the two top configurations to the
synchronizers that their reasons cover. This record gives the tests and what
they showed, the ECO stage's runs, and the sign-off runs.

The faults and their tests
--------------------------

The three bench cases were written from the specification and the failing
inputs of design review rows R-48 to R-50, without the RTL change, and run on release 1.3.1's RTL and on the
patched copy, each with all twelve runs of the bench:

================================ ================= ================================= ===========================
Fault (row)                      Test              Release 1.3.1                     With ECO 02
================================ ================= ================================= ===========================
Record after next overwrites the ``read_latency``  ``gram_stall`` fails, 40 errors:  passes; (0, 10) written
record before it (R-48)          (``gram_stall``)  words 0 to 5 and 14 to 27 of      home over cycles 38,049 to
                                                   record (1, 8) equal record        39,963 with 30 words of
                                                   (1, 9)'s, in spare 2 and at home  (1, 9) read by then
Window below ``ACTIVE_LINES``    ``window_below_`` ``last_slice`` fails, 1125        passes; ``STATUS`` reads
started (R-49)                   ``frame``         errors: ``BUSY`` after the        0x20 after each ``START``,
                                 (``last_slice``)  ``START``, 48 reads, later 288    no access, all 32 records
                                                   reads and 224 writes and slice    unchanged
                                                   (1, 0) changed
Host reset leaves a waiting      ``reset_host_``   ``reset_host`` fails, 64 errors:  passes; ``ABORTED`` after
``START`` (R-50)                 ``start``         ``BUSY`` still 1 after 27.8       7.8 ``apb_clk`` cycles,
                                 (``reset_host``)  ``apb_clk`` cycles, the next      slice (1, 1) never read or
                                                   ``WIN_CMD`` refused, the aborted  written, second window
                                                   window's slice read and written   ``DONE``
Host reset into the engine's     ``make check-``   128 inputs of ``core_clk``        none: the host reset
state unsynchronized (R-51)      ``reset-paths``   registers, clock gates and the    reaches only 12 inputs,
                                                   FIFO SRAM's read port take the    each a synchronizer's
                                                   host reset as data, the engine's  first stage or a register
                                                   ``state`` among them (the same    that it also clears
                                                   on the frozen top)
================================ ================= ================================= ===========================

The other cases of the three runs end with no error on release 1.3.1, and
the figures of the twelve runs on the patched copy are release 1.3.1's
(recompression 1131, narrow windows 1045, 989 and 913 pixels a kilocycle).
The checks of ``reset_host_start``'s waiting phase, which pass on release
1.3.1, were seen to fail on three altered copies of the patched RTL. The
limits of the cases are in *Verification*, section Cases of the recompress
path faults.

For R-51 the natural test is the sign-off crossing check failing on the
engine's registers once the host reset's waiver was narrowed to the
FIFO's read-side reset. It does not: with the waiver narrowed to
``u_host_reset_sync`` the crossing check passed on release 1.3.1's netlist
(``crossings.tsv`` lists the host reset reaching that synchronizer's two
flops and nothing else), because the check follows a reset only to the
registers whose clear it drives and does not judge reset-domain crossings.
``checks/reset_paths.py`` follows the reset through the clears as well, and
stands in as the test.

The mend
--------

=================== ============================================================
File                Change
=================== ============================================================
``record_buffer``   ``word_free`` also needs ``!held_next``: a word may pass the
                    read-out of the held record only while no second complete
                    record is held
``recompress_``     ``record_held_next`` when two records are unsent; a host
``engine``          reset (``!writer_up``) clears a waiting or arriving
                    ``START`` that does not begin in that cycle and reports it
                    aborted
``apb_registers``   the window's bottom is compared with ``active_lines``
``host_fifo``       ``u_host_reset_catch`` (cleared by the host reset, ``d`` 1)
                    feeds ``u_host_reset_sync``, which the core reset clears, so
                    ``writer_up`` and the read side's reset fall on a
                    ``core_clk`` edge
=================== ============================================================

Holding the encoder's words while two records are unsent keeps the
narrow-window rates of release 1.3.1 (913 at the lowest against 892).

The ECO stage
-------------

The first run of the stage copied the input logic of every register whose
input changed, as for ECO 01: 197 registers and 482 new gates, with taps up
to 794 µm away. It routed cleanly but missed setup by 3.69 ns on 137
endpoints, through new gates placed far from the nets that they read. It also
left the window check out: that check holds only on a page width of exactly
1440, one random pattern in 2,048, so none of the 8,192 patterns told the new
bound from the old, and no register of ``u_registers`` was listed as
changed. The sign-off ``equiv`` check would have failed it.

The stage then learned what a second ECO needs (commit ``4ff4e5c``):

- New cell and net names carry the ECO's number (``eco02_``), since the
  start holds ECO 01's ``eco_`` names (the second run stopped on a net name
  that ECO 01 had taken), and the spare field's flops stay out of the
  register comparison.
- Cut points: the record buffer's change alters the encoder's ready, which
  156 register inputs read. The patch writer finds the base net that
  carries the old ready (``_23050_``), simulates its fanout with it forced to
  0 and to 1, takes the new netlist's ready (12 gates) and moves the net's
  two loads to it.
- ``--rebuild`` gives new input gates to the three registers that read the
  window check (``busy``, ``start_waiting``, ``window_error``).
- The host FIFO's new synchronizer is placed ahead of ``u_host_reset_sync``
  in the RTL, so that ``writer_up`` keeps its register and all of its cones;
  the patch changes only the two flops' data and reset pins.
- A full net whose driver is a gate gets a copy of that gate; one driven by
  a register (``u_registers.active_lines[7]``) gets a buffer that takes the
  start's nearest load, here a scan data pin. An input port keeps its hold
  delay cell in front of the new gate.
- Gates that read the cut's old value are placed beside the cut's driver,
  and a new gate whose net spans more than 200 µm drives it through a
  ``sg13g2_buf_8`` (five such buffers).

Each step was judged by sign-off's ``slack`` and ``frozen`` checks on the
routed result:

=================================== ============ ========= ======== ============
Run                                 Added cells  Worst     Failing  Endpoints
                                                 setup     total
=================================== ============ ========= ======== ============
cone copy of every changed register 487          -3.69 ns  -117 ns  137
cut point                           129          -0.91 ns  -53 ns   100
cut point, gates beside the cut     129          -0.37 ns  -8.6 ns  62
and long-net buffers (release)      134          0         0        0
=================================== ============ ========= ======== ============

The released run adds 134 cells (126 gates of the patch, the two
registers, five drive buffers and one split buffer) and removes 73, moves
and resizes none, routes 261 nets (385 rerouted with the neighbours that the
detailed router moved), with no routing violation, no antenna and the yield
rules met. ``flow/eco_verify.py`` found 0 of 50,477 register inputs
different. ECO 01's stage, run again with every change of the stage, gave
a ``6_final.def`` and ``6_final.v`` byte for byte equal to its run before
them.

Crossing waivers
----------------

The waiver of ``u_core_reset`` and ``u_host_reset`` had no ``to`` list, and
the pin entry reached the host FIFO's ``u_apb_reset_sync``, which its reason
did not name. Each reset entry now names the flops it reaches: the pins into
their own ``reset_sync``, the APB pin into ``u_apb_reset_sync``, the core
reset into the write side's ``u_core_reset_sync`` and the APB side's
spare-count, engine-active, copy and core-up synchronizers, and the host
reset into ``u_host_reset_sync`` (frozen top) or ``u_host_reset_catch``
(after ECO 02). Leaving five of the eighteen flops out of a trial entry
failed the check with 13 unlisted crossings. The check passes at both tops,
13 items at ``superion_fbc`` and 14 at ``superion_fbc_eco``.

Sign-off
--------

Each configuration was signed off alone with ``signoff run``, the partition
first, so that the tops' DRC, LVS and ``levels`` checks read its passed
report:

===================== ============== ================================================
Configuration         Run            Verdict
===================== ============== ================================================
``scanout_partition`` ``--release``  SIGNOFF PASS, 30 passed; setup 0, hold +0.053 ns
``superion_fbc``      ``--release``  SIGNOFF PASS, 31 passed (crossings 13 of 13,
                                     mutants 26 of 30 and 20 of 20, record 22 of 22)
``superion_fbc_eco``  ``--record``   SIGNOFF FAIL, 30 passed, failed: mutants (before
                                     its pending row); figures written to
                                     ``runs/signoff.csv``
``superion_fbc_eco``  plain          SIGNOFF PASS, 32 passed (mutants 26 of 30 and
                                     20 of 20)
``superion_fbc_eco``  ``--release``  SIGNOFF PASS, 32 passed (mutants 26 of 30 and
                                     20 of 20, record 22 of 22)
``scanout_partition`` ``--release``  SIGNOFF PASS, 30 passed, again on its newly
                                     merged GDS (below), before the two runs above
``superion_fbc``      ``--release``  SIGNOFF PASS, 31 passed, again after the
                                     partition's second run
===================== ============== ================================================

From the ``--record`` run of ``superion_fbc_eco``::

    PASS  bench        17 of 17 items passed, 188 s
    PASS  crossings    14 of 14 items passed, 230 s
    PASS  slack        45 of 45 items passed, 256 s
    PASS  equiv        6 of 6 items passed, 257 s
    PASS  frozen       7 of 7 items passed, 398 s
    PASS  lvs          13 of 13 items passed, 1230 s
    PASS  rtl          7 of 7 items passed, 1272 s
    PASS  drc          3 of 3 items passed, 1290 s
    FAIL  mutants      1 of 2 items passed, 1453 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  goals        12 of 12 items passed, 0 s
    figures: ... power_mw=146.97 period_ns=6.4549 setup_slack_ns=0 hold_slack_ns=0.034487 ...

The twelve bench runs took 36.0 s of simulation inside that run, under the
bench's 40 s. Hold is least at the fast corner (+0.034 ns). The control draw
caught 20 of 20.

In the ``--record`` run the mutant draw's survivors are 2, 4, 7 and 31,
those of release 1.3.1 at their new places, and 14, ``staged_address`` of the record buffer without
its reset. That register addresses only the record buffer's SRAM and is
loaded before every write, so the mutant changes the SRAM's address pins
while it is idle, which sign-off sets aside, and it did set the same mutant
aside on release 1.3.1. On the ECO 02 netlist its analysis (a model check
with a limit of 57 CPU seconds) stopped at the limit, and the same problem
run alone with a limit of 900 CPU seconds had not ended at that limit. A run with the
configuration's ``patience`` raised to 4 gave the analysis the same 57
seconds, so patience does not reach it. In the plain and release runs of the
same build mutant 2 was set aside by the same rule ("Each changes only a
RAM's idle pins, unused reads or order of words, or scan mode"), so 26 of 30
were caught and the bar was met. No test can show mutant 14, and the design
and the draw stay as they are, so the row ``superion_fbc_eco:mutants:all``
stands in ``signoff/pending`` as a ``tool:`` row for runs in which both
count as survivors, and ``survivor:superion_fbc_eco:14`` gives its reason.
In the plain and release runs sign-off noted that nothing failed under the
row.

``make checks`` on the release layouts passed: the reset X checks, the flat
clock tree (insertion 4.345 ns, skew 0.542 ns, SRAM clocks 0.133 to 0.445 ns
ahead of their capture flops), flat timing, the scan shift, the yield rules
and the host reset paths. ``make handoff`` and ``make handoff-readback``
wrote and read back the release views; the port tables in *Integration
notes* are renewed from them.

``make handoff`` runs the levels' ``layout-results`` targets, and the flow
merged the partition's GDS again there: same DEF, new dates in the GDS,
so a new hash. The top's LVS then found no passed sign-off of the
partition's GDS and stopped with an error in the first plain run of
``superion_fbc_eco``. The partition was signed off again on that GDS,
and the top after it.


Not run
-------

- No clean ``make signoff`` of these commits: the configurations were signed
  off one at a time with ``signoff run`` on one build.
- No CI trial of these commits before landing.
- The bench at a fixed read latency of 24 cycles, behind the interface's
  figure for read latencies, was not run; the figure rests on the 24 reads
  that may be outstanding.

