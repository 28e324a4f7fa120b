Whole sign-off of the top
=========================

The top was laid out from the frozen RTL on the partition of record 08, at
eight threads, from commit ``3acebfe``. Four changes since record 07 led to
this layout, each found on a layout of this session:

=========================================== ==========================================
Finding                                     Change
=========================================== ==========================================
Five nets into partition inputs over the    a diode beside each partition input
cumulative antenna ratio (record 05)        (record 08)
``scan_in[10]`` on a flop and a diode, no   the top's chain input buffers kept from
buffer (electrical check)                   timing repair
Hold in shift, −0.019 ns at the fast        hold removed between ``core_clk`` and the
corner, Gray pointer into its synchronizer  other two clocks in shift (see
                                            *Constraints*, Clocks)
One SRAM clock 0.011 ns behind its capture  a second SRAM clock check after the stub
flops (flat clock check); then 40 clock-    moves, with the first margin, and the
trunk wires below Metal4 with a wider       routing layers set again before the
margin                                      routed repair
=========================================== ==========================================

The layout passed the yield-rule check, the flat clock check (insertion
3.503 ns, skew 0.305 ns) and the flat timing check before sign-off:

.. code-block:: text

   clock trunks: 1023 nets, 0 wires below Metal4 beyond pin access
   clock tree: u_recompress.u_merge_buffer.g_bank[1].u_bank.u_macro/A_CLK leads its 60 capture registers by 0.007 to 0.208 ns
   flat timing: func   slow        0.194        0.000      0.150        0.000
   flat timing: shift  fast       36.598        0.000      0.064        0.000

``signoff run signoff/superion_fbc.toml -j 8 --record`` ran on that layout
without the kit's extra DRC rules (see the top's configuration). Every check
passed but ``rtl``:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 374 s
   PASS  ir           2 of 2 items passed, 1125 s
   PASS  mutants      2 of 2 items passed, 1297 s
   PASS  lvs          13 of 13 items passed, 1548 s
   PASS  drc          3 of 3 items passed, 1781 s
   FAIL  rtl          4 of 6 items passed, 1903 s
           fail registers: 1275 of 13572 registers' next states differ from the RTL: u_recompress.u_encoder.u_upper.next_top, ...
           fail macros: 16 of 1938 macro inputs differ from the RTL: u_recompress.u_merge_buffer.g_bank[1].u_bank.u_macro/A_ADDR[0], ...
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s

The check's list of unproved points showed the cause. Synthesis names each
bit of an unpacked register array by element and bit
(``u_recompress.u_encoder.above_queue[0][10]``), and the check reads the
array as one flat vector (``above_queue[70]``), so 2,631 RTL registers of the
encoder and the merge buffer had no partner, and the registers and SRAM
inputs that they feed differed. The equivalence check proves both units equal to the RTL in
the top's unit-by-unit proof, and the routed netlist equal to the synthesized
one, so the two units are listed under ``[[retimed]]`` in the top's
configuration, where the check rests them on its random runs.

The same layout then went through the whole run again, from commit
``07996e5`` with that entry, and passed:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1882 s
           note: not a full proof: 16 of 48623 compare points rest on 20000 random cycles (u_recompress.u_merge_buffer.port_data[0][30], ...)
           note: always X in the RTL's random cycles, so not compared there: u_recompress.u_merge_buffer.g_bank[1].u_bank.u_macro/A_DIN[0], ... and 123 more
   SIGNOFF PASS superion_fbc: 30 passed; not applicable: frozen, rebuilt, faults, record

The second note means that 128 data inputs of the merge buffer's second bank
were not compared in the random runs, because the RTL holds them at X there.
They rest on the equivalence proof of the unit alone. Every other check gave the
same figures as in the first run, but for the time of the RTL simulation.

The worst paths of the first run:

.. code-block:: text

   setup/func/slow_1p08V_125C 0.097478 ns, u_recompress.u_encoder.u_lower.size_early[0][1]$_DFFE_PP0P_/Q to u_recompress.u_encoder.u_lower.fallback$_DFFE_PP0P_/D
   hold/func/fast_1p32V_m40C 0.063848 ns, u_recompress.u_record_buffer.staged_data[59]$_DFFE_PP_/Q to u_recompress.u_encoder.u_lower.u_cost.block_least[8]$_DFFE_PP0P_/SCD

=============================== ================= =================
Figure                          Record 07 (CI)    This run
=============================== ================= =================
Setup slack, func slow          +0.143 ns         +0.097 ns
Hold slack, fast                +0.019 ns         +0.064 ns
Antenna                         not run           0 nets
Yield-rule check                1 trunk wire      0
IR drop                         not run           0.167%
Power (workload, typical)       not run           298.5 mW (163.8 in the partitions, 5.8 in the top SRAMs)
Utilization, final              not run           62.8%
Placed cells, top               not run           103,424
DRC, LVS                        not run           pass
=============================== ================= =================

The setup path is the encoder's group loop of design review rows DR-7 and
R-14, from the size of the group's first pixels to the fallback flag.

A trial of ``.ci/run`` in a clean clone of commit ``6f90212``, with an empty
home folder, passed all 30 steps in 38 minutes. The final DEF files that it
built for both levels were byte for byte those signed off here and in record
08.

.. image:: superion_fbc_routed.png
