Release 1.3: ECO of R-46 on the routed top
==========================================

Release 1.3 fixes design review row R-46 (a pixel taken in the last host
cycle before an APB reset could stay in the host FIFO and become the first
pixel of the next window) in the RTL, and brings the fix into release 1.2's
routed top as an ECO. The partition is not touched. This record gives the
failing run, the rebuilt start, the ECO and the release run.

The failing case
----------------

``reset_apb`` gained the case ``reset_last_pixel``: six times, an APB reset
falls 0.2, 0.6, 1.0, 1.3, 3.2 or 7.6 ns after a host edge that took a pixel,
each just before a core edge, and the next window's record is compared word
by word (*Verification*, section Pixel taken just before an APB reset). On
the release 1.2 RTL (``rtl/host_fifo.sv`` and ``rtl/recompress_engine.sv`` of
commit ``94470d5``) with the new bench, the run ends as follows; the offsets
0.2 to 1.3 ns fail and 3.2 and 7.6 ns pass:

.. code-block:: text

   [747202000] ERROR GRAM: slice (1, 3) word 111 written 6006d80000000000, expected 01b6000000000000 (version 29)
   [747663000] window 7 done after 967 cycles
   [748545000] APB reset 3.2 ns after the host edge that took pixel 1484, next core edge 0.10 ns later
   [757877000] APB reset 7.6 ns after the host edge that took pixel 1824, next core edge 0.19 ns later
   [766583000] host: 7604 pixels accepted
   32 errors
   BENCH FAIL

The flush took its target from the core's copy of the write pointer when the
window abort arrived, three to five core cycles after the reset, while the
pointer step of a pixel taken just before the reset reaches the core up to
about 27 ns after it. The fix (commit ``55d7be7``) registers the write side's
close one host cycle after the pointer's last step, crosses it like the
pointer, and starts the flush on its rising edge. With the fix the six
offsets pass and all twelve runs pass.

The start: release 1.2's routed top, rebuilt
--------------------------------------------

The top is laid out from ``flow/superion_fbc/release_1.2_synth.v.gz``, the
synthesized netlist of commit ``94470d5`` without the synthesis tool's
header line. Synthesis of that commit in a worktree gave a file equal to the
one synthesized from the same RTL in this checkout, byte for byte. The flow
then ran at 8 threads (``LAYOUT_CORES``, as in release 1.2). The database of
every stage carried the same hash as a build of the uncompressed netlist
with the header, and ``signoff run --only placement,routing,slack,record``
on the rebuilt start gave release 1.2's figures:

============================ ======================= =======================
Figure                       Release 1.2 run         Rebuilt start
============================ ======================= =======================
Cells as placed              82,713                  82,713
Cell area                    1.57265e+06 µm²         1,572,654.8 µm²
Wire length                  4.34295e+06 µm          4,342,954.3 µm
Setup slack                  0                       0
Hold slack                   0.065659 ns             0.065659 ns
============================ ======================= =======================

The ECO
-------

``make layout-eco-superion_fbc`` runs the stage described in *Floorplan,
power grid and clock plan*, section Functional ECO of the top. Three runs
came before the one that stands:

#. The patch matched nets by value in release 1.2's synthesized netlist and
   reused them in the database by name. The layout's repair had moved one
   inverter (``_59860_``) to the other side of an inverter pair, so the
   reused net carried the complement, and two queue index registers took a
   wrong next state. Sign-off's ``equiv`` failed on
   ``u_queue.read_index[0]`` and ``[1]``, and ``flow/eco_verify.py``, written
   then, failed on the same two on 64 of 8,192 patterns. The patch now
   matches against the netlist written from the routed start itself.
#. The new core registers found no clock leaf with room nearby, since every
   leaf of core registers near the FIFO drives eight. The first rule took an
   SRAM's clock net, the second a register leaf 900 µm away, and both runs
   were stopped. The stage now takes only a leaf whose loads are all
   registers, within 60 µm, and otherwise a copy of the nearest leaf buffer
   on the same parent net.
#. New cells were placed at the centre of every pin of every net they
   touch, which put them between far loads: the read-index cone missed
   setup by 0.067 ns at the slow corner (``merge_slice[1]`` to
   ``u_queue.read_index[1]``). Cells now go to the centre of the drivers of
   their inputs and the loads of their outputs, and gates that drive more
   than 60 µm of net take drive 2 (4 beyond 200 µm).

The stage that stands changed the routed start as follows (``frozen``
figures of sign-off and the stage's log in the release run):

=================================== ===============================================
Figure                              Value
=================================== ===============================================
Registers with new inputs           21 (``flushing``, ``flush_target[8:0]``,
                                    ``read_pending``, ``capture_valid``, the queue's
                                    count and indexes), the read clock gate and the
                                    FIFO SRAM's read enable pins
Registers added                     4 (``write_closed``, the two flops of
                                    ``u_closed_sync``, ``closed_core_delayed``)
Cells added by the fix              55: 4 registers, 49 gates, 2 clock leaf buffers;
                                    700.4 µm²
Cells removed                       45 gates of the old flush cone, 382.8 µm²
Start cells resized or moved        0 and 0
New gates given more drive          13
Spare field                         784 cells (576 gates, 16 flops, 192 ties),
                                    7,054.4 µm²
Cells added in all                  839
Nets routed by the stage            312, 22,701 µm in global routing
Nets rerouted (sign-off)            510, neighbours that the router touched included
Global route overflow               0 on every layer (the start's own global
                                    route had 6, as in release 1.2)
Detailed route                      202 violations after the first pass, 0 after the
                                    second
Antenna violations                  0
Yield rules                         0 shapes on reserved tracks, 0 clock-trunk wires
                                    below Metal4, 0 padding violations
Netlist comparison                  50,471 register inputs of 16,255 registers, 0
                                    differ (``flow/eco_verify.py``)
=================================== ===============================================

The global router's report of the ECO route in the release run:

.. code-block:: text

   [INFO GRT-0009] rerouting 312 nets.
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          154815           452            0.29%             0 /  0 /  0
   Metal3          314552          1194            0.38%             0 /  0 /  0
   Metal4          527826           198            0.04%             0 /  0 /  0
   Metal5          458131           350            0.08%             0 /  0 /  0
   Total          1455324          2194            0.15%             0 /  0 /  0

The changed paths
-----------------

``make eco-paths`` timed the paths into and out of each changed or added
register with the parasitics of sign-off runs: before the ECO on the
rebuilt start (``signoff run --only placement,routing,slack,record``), after
it on the ECO layout that stands (``--only slack,electrical,frozen,equiv``).
The worst of each column over the 25 registers and macros, in ns:

====== =============== ======== ======== ========= =========
Corner Layout          Setup in Hold in  Setup out Hold out
====== =============== ======== ======== ========= =========
slow   start           1.193    0.339    0.296     0.459
slow   ECO             1.050    0.346    0.295     0.138
fast   start           4.249    0.102    4.079     0.154
fast   ECO             4.201    0.104    4.079     0.028
====== =============== ======== ======== ========= =========

The worst hold after the ECO, 0.028 ns at the fast corner, lies between the
two flops of the new synchronizer, which sit on two new leaves; it is also
the top's worst hold in sign-off. No hold repair was needed. The tightest
setup paths run into and out of the FIFO SRAM, before and after; the read
clock gate's enable, whose cone the fix changed, lost 0.13 ns at the slow
corner and keeps 1.06 ns. The tables per register are written by ``make
eco-paths`` to ``build/superion_fbc/eco_paths/``.

Sign-off
--------

The release run, ``make signoff SIGNOFF_ARGS=--record``, ran in a fresh
clone of commit ``e6b53b3`` beside the lock folder, with an empty home folder
and a build folder that started empty, and took 96 minutes. It synthesized
both levels, laid out the partition and the top's start from the committed
netlist, ran the ECO stage, ran ``signoff run`` on the partition and then on
the top, ran the project's checks on the final layouts and renewed
``runs/signoff.csv``. Its ECO stage gave the same final DEF and netlist as
the runs above, byte for byte.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1628 s
   PASS  drc          3 of 3 items passed, 2243 s
   SIGNOFF PASS scanout_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  slack        45 of 45 items passed, 549 s
   PASS  equiv        6 of 6 items passed, 572 s
   PASS  frozen       7 of 7 items passed, 1138 s
   PASS  mutants      2 of 2 items passed, 2616 s
   PASS  rtl          7 of 7 items passed, 2722 s
           note: not a full proof: 24 of 48594 compare points rest on 20000 random cycles (u_recompress.copy_write_address[12], ...)
   PASS  drc          3 of 3 items passed, 2761 s
   SIGNOFF PASS superion_fbc: 31 passed; not applicable: rebuilt, faults, record
   clock tree: insertion 4.345 ns (limit 5.1), skew 0.542 ns (limit 0.7)
   flat timing: func   slow       -0.000        0.000      0.142        0.000
   flat timing: func   fast       -0.000        0.000      0.031        0.000
   scan chains: longest top chain scan_in[9] 1297 flops, 1.022 times the longest partition chain (1269)
   signoff: every level passed

The ``frozen`` items were ports, pins, pin order, outline, placement and
clock tree with 0 changes each beyond the names excepted, and no excepted
name that matches no change. Its figures: 839 cells added, 45 removed, 0
resized, 0 moved and 510 nets rerouted. ``rtl`` proved 16,103 of 16,127
registers' next states; the other 24 are the ones of release 1.2 and rest on
random runs.

``signoff run --release`` ran on the partition as soon as its part of the run
had ended, and on the top after the run, each in the same clone with its own
output folder, on the same layouts and against the renewed record:

.. code-block:: text

   SIGNOFF PASS scanout_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 834 s
   PASS  mutants      2 of 2 items passed, 2655 s
   PASS  drc          3 of 3 items passed, 2760 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS superion_fbc: 32 passed; not applicable: rebuilt, faults

Both levels are signed off, by ``make signoff`` and by their release runs.
The yield-rule check (``flow/check_rules.py``) found no shape on a reserved
track, no clock-trunk wire below Metal4 beyond pin access and no padding
violation on the top's final layout, and the partition's layout is release
1.2's. The partition's figures in the run equal release 1.2's record (cell
area 339,098.7 µm², wire length 1,049,136.5 µm, hold +0.053243 ns, power
23.656 mW). Its DEF, netlist, LEF and timing views from this run are the
same files, byte for byte, as those of a build of the same commit earlier in
the session, and its GDS holds the same geometry (KLayout's layout
comparison), differing only in the dates of its records.

The top's figures moved within the record's 2%: cell area 1.58003e+06 µm²
(+0.47%), wire length 4.35358e+06 µm (+0.25%), power 146.944 mW, hold slack
0.027571 ns (0.038 ns less, within 2% of the period).


Hand-off views
--------------

After the run, ``make handoff`` wrote the views of both levels from the
final layouts of the same clone, the top's LEF and timing views from the
ECO's variant, and ``make handoff-readback`` read them back: the LEF's 559
pins agree with the GDS, none of the 205,480 Metal5 shapes of the flattened
GDS lies on one of the 865 reserved tracks, every timed port meets its budget
in both modes, and both routed netlists load with their parasitics. The
figures are in *Integration notes*.

Mutants and bench time
----------------------

The release run's mutant draws gave the top 26 of 30 (general) and 20 of 20
(control logic), the partition 29 of 30 and 18 of 20, as in release 1.2 and
as the earlier run on commit ``e66d536`` (*Verification*, section Mutants of
release 1.3). The survivors are those of release 1.2 and stay on their rows
of ``signoff/pending``.

The twelve bench runs took, one after another on one core of an idle
machine, 36.4 s and 37.9 s with release 1.2's RTL and bench and 35.4 s and
36.2 s with release 1.3's (*Verification*, section Bench time in release
1.3). Inside the release run they took 56 s (partition) and 62 s (top),
beside the other checks.
