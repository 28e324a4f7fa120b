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
buffer was added in the chain stitch, and the layout was made again from the
floorplan at eight threads. Then ``signoff run signoff/scanout_partition.toml
-j 6 --record`` ran on commit ``a0533a8``, with the kit's extra DRC rules:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 56 s
   PASS  slack        42 of 42 items passed, 246 s
   PASS  mutants      2 of 2 items passed, 1000 s
   PASS  drc          3 of 3 items passed, 1557 s
   figures: bench_line_cycles=375 ... power_mw=40.964 period_ns=6.4549 setup_slack_ns=0.45264 hold_slack_ns=0.041482
   SIGNOFF PASS scanout_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The worst paths:

.. code-block:: text

   setup/func/slow_1p08V_125C 0.45264 ns, gen_lane[0].u_decoder.u_parser.used[8]$_DFFE_PN0P_/Q to gen_lane[0].u_decoder.u_unpacker.window[110]$_DFFE_PN0P_/D
   hold/func/fast_1p32V_m40C 0.041482 ns, pf_data_q[57]$_DFFE_PP_/Q to u_input_buffer.u_sram.u_macro/A_DIN[25]

====================== ================= =================
Figure                 Record 06         This run
====================== ================= =================
Setup slack            +0.361 ns         +0.453 ns
Hold slack             +0.094 ns         +0.041 ns
Power (workload)       39.95 mW          40.96 mW
IR drop                0.17%             0.14%
Cell area (sign-off)   0.444 mm²         0.447 mm²
``line_cycles``        347               375
Verdict                FAIL (stale row)  PASS
====================== ================= =================

``line_cycles`` rose because the bench now counts the output span of each
line as well as its fetch (see *Verification*). The row
``superion_fbc:levels`` waited for this pass.

.. image:: scanout_partition_routed.png
