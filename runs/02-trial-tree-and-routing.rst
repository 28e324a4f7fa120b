Trial of the clock tree and routing
===================================

Both levels were taken once through the clock tree and routing on commit
``2a096ff``, with the floorplans of ``a1e17bf``: the top's merge banks in a
second SRAM row facing north above partitions 0 and 1, the partition's line
SRAM flush with its west edge, and the top built against the partition's
placed views. The router ended clean at both levels (no DRC, antenna or
yield-rule violation), but the trial missed the clock targets and the top
overflowed in global routing.

Clock tree
----------

The flat clock tree check put the whole chip's core registers 1.95 ns apart:

.. code-block:: text

   clock tree: u_partition0/core_clk at 2.940 ns
   clock tree: earliest 3.251 ns at u_recompress.u_merge_buffer.g_reader[0].u_reader.final_line[1]$_DFFE_PP0P_/CLK
   clock tree: latest 5.199 ns at u_partition1/gen_lane[0].u_feed.fifo_data[1][7]$_DFFE_PP_/CLK
   clock tree: insertion 5.199 ns (limit 5.1), skew 1.948 ns (limit 0.7)

The partition's views had been written from its placed database, where the
clock is ideal, so they gave the top no delay from the ``core_clk`` pin to the
partition's registers. The top's tree therefore balanced the partition pins
against its own registers, and every partition register came about 1.9 ns
late. The same views gave the pin the input load of 3,713 unbuffered clock
sinks, which is the 0.95 ns clock slew that the trial saw at the top.

Both trees were also built with a skew limit of 0.7 ns, which the builder
spends on timing. The partition's registers alone spread over 0.54 ns as
built, and four SRAMs at the top led their capture registers by 0.53 to
0.71 ns.

Fix: the partition's views now come from its final layout with the extracted
wires and the clock propagated, so that they carry the clock insertion delay,
and both trees are built without skew on purpose.

Routing
-------

At the top, the last global route left 4,591 tracks over capacity, all in
the west half of the strip. The merge banks stood over the north pins of
partitions 0 and 1, so every wire from the strip to those pins was led round
the banks, along the 60 µm band under them (three quarters of the overflow,
in the band's horizontal direction) and up the 15 µm between bank 0 and the
west edge, the tightest area. The worst routed setup paths went through the
same detour.

The partition, reported clean before, also had 1,614 tracks over capacity
after its last global route. A third of it lay in the 15 µm between the line
SRAM and the west edge, which the wires from the lane logic to the north
pins above that SRAM took, and the rest in the feed band between the two
SRAMs.

Fix: all six SRAMs of the top now stand in one row along the north edge,
with the north pins in a gap between the merge banks, and the strip below is
free for logic. The partition's line SRAM moved in from the west edge to
open a channel there. The partition's chain ports moved to its south edge and the
top's to the south edge straight below, which takes ``scan_in`` for
partition 0 off its 6 mm path from the east edge.

Figures
-------

============================================ ============= =============
Figure                                       Partition     Top
============================================ ============= =============
Insertion delay of its own registers         1.49-2.03 ns  2.72-3.36 ns
Skew of its own registers, as built          0.54 ns       0.65 ns
Flat insertion and skew, whole chip          5.20 ns, 1.95 ns
Largest SRAM lead on its capture registers   0.45 ns       0.71 ns
Global-route overflow, last pass             1,614 tracks  4,591 tracks
Setup slack after routing, estimated wires   +0.28 ns      -1.22 ns
Router DRC and antenna violations            0             0
============================================ ============= =============

Timing was by wires estimated from the placement, not extracted, and no
sign-off was run on the trial.
