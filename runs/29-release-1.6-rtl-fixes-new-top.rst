Release 1.6: the fixes in the RTL and a new layout of the top
=============================================================

Releases 1.3 to 1.5 mended design review rows R-46 and R-48 to R-52 by
three ECOs on the routed top, while ``rtl/`` and ``tb/`` stayed release
1.2's. The top that make built from the checkout therefore still held the
faults. Release 1.6 applies the three RTL patches and the three bench
patches to ``rtl/`` and ``tb/``, lists the five cases in ``design.json``,
and lays the top out once from the mended RTL with the flow as it stood.
The partition's RTL and layout are release 1.2's.

The RTL and its tests
---------------------

``rtl/`` after the patches is equal to the copy that ``make eco-src`` wrote
for ECO 03 (``diff -r`` found no difference). The bench, with all three
bench patches, was run on release 1.2's ``rtl/`` in a separate work tree
and on the mended ``rtl/``:

================ ========================= ========================= ==========
Run              Case                      Release 1.2 RTL           Mended RTL
================ ========================= ========================= ==========
``reset_host``   ``reset_host_start``      fails, 64 errors          passes
``reset_apb``    ``reset_last_pixel``      fails, 32 errors          passes
``gram_stall``   ``read_latency``          fails, 40 errors          passes
``gram_stall``   ``record_switch``         fails, 35 errors          passes
``last_slice``   ``window_below_frame``    fails, 1125 errors        passes
the other eight                            pass                      pass
================ ========================= ========================= ==========

From ``gram_stall`` on release 1.2's RTL::

    [258350000] ERROR GRAM: spare 2 word 0 written 199a000080001c00, expected 195e100dd8239403 (slice (1, 8) version 28, the word of slice (1, 9) version 30)
    [276854000] case read_latency ends, 40 errors so far
    [364164000] ERROR GRAM: slice (1, 3) word 0 written 119ac7e000080000, expected 1999203f9bf02100 (version 30, the word of slice (1, 4) version 32)
    [394065000] ERROR SD: frame 6 line 8 partition 0 pixel 270 is 1b000000, expected 32018010 (slice version 30)

``make test-bench`` on the mended RTL passed all twelve runs in 35.5 s, with
the figures of release 1.5 (line 375 cycles, recompression 1131, narrow
windows 1045, 989 and 913 pixels a kilocycle). ``make check-reset-paths``
failed on the synthesized netlist of release 1.2's RTL with 128
``core_clk`` inputs that take the host reset as data, and passed on the
mended top's synthesized and routed netlists with 12 allowed inputs. Its
new selftest, which swaps the outputs of the two host reset ``sync_cell``
registers in a copy of the routed netlist, failed with 129 inputs, the
engine's ``state`` among them.

The APB register smoke bench (``make test-recompress``) had programmed 16
active lines and then started a window on lines 10 to 17, which only the
bound of 3200 lines let through. It failed on the mended RTL with 14 errors
in the first CI trial below. Its windows now start on line 8, and the
window on lines 10 to 17 is a fourth refused window, whose check fails on
release 1.2's ``apb_registers.sv`` (5 errors) and passes on the mended one.

The RTL was read again for the same causes in other places. Run with the
APB reset as its source, the reset path check passed on the mended
netlist. With the core reset it lists 45 inputs of the APB and host
domains. Most of them are transients that the next synchronized event
clears, but two cases were found by reading and are now design review rows
R-53 (a ``START`` at a core reset's edge can be lost with no report) and
R-54 (a ``START`` may survive two close core resets). Neither has been
shown by a run, and neither is fixed in this release.

The layout
----------

Synthesis gave 62,972 cells at the top (60,517 without buffers and ties).
The flow ran from the netlist to GDS in about five minutes on 8 threads,
with no setting changed:

===================================== ===================== =====================
Figure                                Release 1.5 (ECO 03)  Release 1.6
===================================== ===================== =====================
Utilization at placement              —                     58.1%
Global route overflow                 —                     10 tracks (Metal3),
                                                            no edge short
Detailed route violations             0                     0
Utilization, final DEF                61.8%                 61.0%
Cells as placed, top                  83,582 (784 spare     81,034
                                      cells and ties)
Cells as placed, block                162,394               159,846
Hold, fast corner                     +0.034 ns             +0.031 ns
Wire length, top                      4.373 m               4.315 m
Power on the workload (estimate)      146.98 mW             145.02 mW
Static IR drop, top                   0.121%                0.106%
Flat skew and insertion               0.542 and 4.345 ns    0.504 and 4.056 ns
SRAM clock lead over capture flops    0.133 to 0.445 ns     0.159 to 0.521 ns
Longest top scan chain                1,297 flops           1,298 flops
===================================== ===================== =====================

The release 1.5 column is the top after ECO 03 (run record *Release 1.5:
ECO 03, the record buffer after a write-back*); its placement figures were
those of release 1.2's layout and are not repeated. The new layout has no
spare field, which only ECO 01's stage placed.

The project checks passed on the final layouts but for one SRAM: the host
FIFO's read clock leads its latest capture register by 0.521 ns, 0.021 ns
over the plan's 0.5 ns::

    clock tree: u_recompress.u_host_fifo.u_storage.u_macro/B_CLK leads its 30 capture registers by 0.296 to 0.521 ns
    clock tree: MISS u_recompress.u_host_fifo.u_storage.u_macro/B_CLK leads a capture register by 0.521 ns, over 0.5 ns

Its capture registers lie on clock leaves 0.225 ns apart
(``capture_data[17]`` to ``[24]`` at 3.888 ns, most others from 3.668 ns),
and the flow's tap step logged the best tap 0.050 ns outside its window at
the clock tree. Since the top was to be laid out once with the flow as it
stood, the flow was not changed, and the miss stands in ``signoff/pending``
as ``clock_tree_sram_lead``.

Sign-off
--------

``make handoff`` ran first, since it merges the GDS files again. The
partition was then signed off with ``--release`` and the top with
``--record``, one at a time, in the work tree's build. After the record had
been committed (``0243c7a``), ``make signoff SIGNOFF_ARGS=--release`` ran in
a clean clone of that commit, rebuilding both levels. Its final DEF and
netlists were byte for byte those of the first build.

===================== ================================ ================================================
Configuration         Run                              Verdict
===================== ================================ ================================================
``scanout_partition`` ``--release``, work tree         SIGNOFF PASS, 30 passed; setup 0, hold +0.053 ns
``superion_fbc``      ``--record``, work tree          SIGNOFF OPEN, 29 passed, open: mutants (25 of 30,
                                                       under its ``tool:`` row); figures written to
                                                       ``runs/signoff.csv``
``scanout_partition`` ``--release``, clean clone       SIGNOFF PASS, 29 passed (``lock`` not applicable
                                                       outside the workspace)
``superion_fbc``      ``--release``, clean clone       SIGNOFF FAIL, 29 passed, failed: mutants (25 of
                                                       30, the row is open, which a release run
                                                       refuses); record 22 of 22
===================== ================================ ================================================

The clean run's ``make checks`` stopped at the clock tree check (the miss
above) before flat timing, the scan shift, the yield rules and the host
reset paths, which ``make -k checks`` had passed on the first build.
``make signoff`` now runs the checks with ``-k``.

From the ``--record`` run of ``superion_fbc``::

    PASS  bench        17 of 17 items passed, 149 s
    PASS  crossings    14 of 14 items passed, 197 s
    PASS  lvs          13 of 13 items passed, 1207 s
    PASS  drc          3 of 3 items passed, 1352 s
    PASS  rtl          7 of 7 items passed, 1557 s
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    figures: ... synth_cells=62962 ... cell_area_um2=1.552e+06 wire_length_um=4.3147e+06 power_mw=145.02 ... hold_slack_ns=0.031362

The survivors of the mutant draw are numbers 2, 4, 7, 14 and 31, the same
as in release 1.5's ``--record`` run of the ECO top. Their rows and the
``tool:`` row move from ``superion_fbc_eco`` to ``superion_fbc``.

``make handoff`` wrote the views of both levels from these layouts before
the sign-off runs, and ``make handoff-readback`` read them back; the tables
in *Integration notes* come from it. The pictures
``runs/superion_fbc_routed.png`` and ``runs/superion_fbc_placed.png`` were
drawn from the new top's final and placed DEF by
``scripts/layout_picture.py``.

CI
--

``.ci/run`` ran twice in a clean clone with an empty home folder. On
``26c35f6`` 33 steps passed and the recompress smoke testbench failed, with
the APB register smoke bench's 14 errors (above), in 16 minutes. On
``d23263d``, with that bench mended, 34 steps passed and none failed, in
17 minutes: the layout chain of both levels with the top's layout
sign-off, the function and early sign-offs, equivalence, the host reset
paths and their selftest, the benches and the checks' selftests.

Not run
-------

- No test shows R-53 or R-54, and the reset path check is not run with the
  core reset as its source in ``make checks``.
- The flow's tap of the host FIFO's SRAM clock was not changed, so the
  miss above stands.
- The ECO stages and the configuration ``superion_fbc_eco`` were not run;
  they run at commit ``e95340d``.
