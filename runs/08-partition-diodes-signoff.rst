Partition with input diodes, signed off
=======================================

The top's sign-off of record 05 found five nets into partition inputs over
the cumulative antenna ratio, counted through the partition's own metal. The
partition now carries an ``sg13g2_antennanp`` beside each input pin but
``core_clk`` (86 diodes), and a buffer beside each chain input. Its LEF gives
the diode's area with each input pin:

.. code-block:: text

   PIN pf_bank
     ANTENNAPARTIALMETALAREA 20.386000 LAYER Metal4 ;
     ANTENNADIFFAREA 2.015400 LAYER Metal3 ;
     ANTENNAGATEAREA 0.180700 LAYER Metal4 ;

A first layout with the diodes failed sign-off's electrical check, because
the diode joined the chain input's flop with no buffer at the port. The
buffer was added in the chain stitch. That layout then passed its whole
sign-off, but the partition was laid out twice more for changes to the shared
flow scripts (the routing layers before the routed repair, and the second
SRAM clock check after the stub moves, whose first margin of 0.15 ns moved
both of the partition's SRAMs up the tree). The last layout, made at eight
threads from commit ``3acebfe``, went through ``signoff run
signoff/scanout_partition.toml -j 6 --record`` with the kit's extra DRC rules:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 97 s
   PASS  slack        42 of 42 items passed, 148 s
   PASS  mutants      2 of 2 items passed, 960 s
   PASS  drc          3 of 3 items passed, 1465 s
   SIGNOFF PASS scanout_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The worst paths:

.. code-block:: text

   setup/func/slow_1p08V_125C 0.36922 ns, u_input_buffer.u_sram.u_macro/B_DOUT[4] to u_input_buffer.read_data[4]$_DFF_P_/D
   hold/func/fast_1p32V_m40C 0.050776 ns, gen_lane[0].u_decoder.u_reconstruct.recent[0][22]$_DFFE_PN0P_/Q to gen_lane[0].u_decoder.u_line_store.u_sram.u_macro/A_DIN[52]

====================== ================= ================= =================
Figure                 Record 06         First diode run   Last layout
====================== ================= ================= =================
Setup slack            +0.361 ns         +0.453 ns         +0.369 ns
Hold slack             +0.094 ns         +0.041 ns         +0.051 ns
Power (workload)       39.95 mW          40.96 mW          40.94 mW
IR drop                0.17%             0.14%             0.14%
Cell area (sign-off)   0.444 mm²         0.447 mm²         0.445 mm²
``line_cycles``        347               375               375
Verdict                FAIL (stale row)  PASS              PASS
====================== ================= ================= =================

``line_cycles`` rose because the bench now counts the output span of each
line as well as its fetch (see *Verification*). The row
``superion_fbc:levels`` waited for this pass.

.. image:: scanout_partition_routed.png
