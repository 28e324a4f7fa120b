Balanced trees, one SRAM row and repair on extracted wires
==========================================================

Both levels were taken to GDS with the fixes from the trial (record 02), on
the netlists synthesized from commit ``389c49c`` and the flow of commit
``c7795f1``. Each fix below was found on the way, by the flow's own logs or
the project checks, and the level was run again from the stage that it
changed. The partition was last run again from detailed routing, so it has
every step but the one that moves clock cells off the supply stubs.

What failed on the way
----------------------

*Late SRAM at the partition.* With no skew built on purpose, the line SRAM's
clock came 32 ps after its capture flops. The script that moves a late SRAM
up the tree stopped at the first stage, an inverter, because a move across
one inverter turns the clock over. It now moves across a buffer or across a
pair of inverters.

*Overflow beside the partition's line SRAM.* The first rerun left 452 tracks
over capacity in the 15 µm between that SRAM and the west edge. A channel of
60.48 µm took it to 4 tracks and one of 90.72 µm to 1, at the SRAM's corner.

*Early SRAMs at the top.* With the new netlists, three of the top's SRAMs led
their capture flops by 0.52 to 0.62 ns. The tree builder ends the SRAMs'
branches apart from the registers', so an SRAM that leads by over 0.5 ns now
moves down the tree to just before its earliest capture flop. An SRAM that
leads by less than 0.05 ns moves up, to keep a margin for the extracted wires.

*Hold in shift across the domains.* The flat timing check failed in shift:

.. code-block:: text

   flat timing: shift  slow       25.901        0.000     -2.258     -189.000
   flat timing: shift  fast       36.848        0.000     -1.000      -85.870

In shift the three clocks come in phase from the tester, but the host and APB
trees were 0.6 and 0.9 ns long against 3.2 ns for the core tree. Delay cells at
the root of each short tree now bring its mean flop arrival to within 0.03 ns
of the core's.

*Hold after routing.* Repair before routing works on estimated wires, and the
extracted top still missed hold by up to 0.066 ns, into merge bank 1's data
inputs at the slow corner and into the synchronizers at the fast corner. A
repair on extracted wires after detailed routing now aims at 0.05 ns at both
levels.

*A clock trunk on Metal3.* The yield-rule check found one trunk wire at the
top running 3.7 µm along Metal3:

.. code-block:: text

   clknet_24_33_0__000411_ on Metal3 (4556.54, 1375.4, 4560.22, 1375.6)
   clock trunks: 1222 nets, 1 wires below Metal4 beyond pin access

Its inverter sat under a Metal4 supply stub, so the trunk could not rise to
Metal4 over the cell. Clock cells are now moved sideways off the stubs after
the tree, in three rounds with legalization, which leaves 71 of 519 under a
stub at the top and no trunk wire below Metal4.

Results
-------

Timing is by the flow's own extraction. The flat figures come from
``make check-clock-tree`` and ``make check-flat-timing``.

==================================== ================ ================ ================
Figure                               Trial (02)       Partition        Top
==================================== ================ ================ ================
Insertion, own registers             1.49-2.03 ns,    1.66-1.83 ns     3.02-3.26 ns
                                     2.72-3.36 ns
SRAM lead on its capture registers   up to 0.71 ns    0.11-0.29 ns     0.10-0.30 ns
Global-route overflow, last pass     1,614, 4,591     1 track          17 tracks
Router DRC, antenna violations       0, 0             0, 0             0, 0
Yield-rule check                     0                0                0
Setup WNS after routing, slow        +0.28, −1.22 ns  +0.36 ns         +0.32 ns
Hold WNS after routing               —                +0.10 ns         +0.09 ns
Design area (cells and macros)       —                0.634 mm², 62%   6.587 mm², 83%
Instances without fill               —                27,469           101,928
==================================== ================ ================ ================

The whole chip, from the project checks:

==================================== ================ ================
Figure                               Trial (02)       This run
==================================== ================ ================
Core clock insertion, latest         5.20 ns          3.26 ns
Core clock skew                      1.95 ns          0.24 ns
Setup WNS, func, slow                —                +0.324 ns
Hold WNS, func, fast                 —                +0.087 ns
Hold WNS, shift, fast                —                +0.028 ns
Scan shift check, 14 chains          pass             pass
==================================== ================ ================

The top's utilization counts the four partitions as macros. The last global
route leaves its overflow on edges whose real tracks are free (it is counted
against the derated capacity), and the router ends without a DRC marker at
either level. At the top all 17 tracks lie in 12 gcell edges round the
south-east corner of merge bank 0, where the GRAM pins' wires turn west; at
the partition the one track is at the line SRAM's corner.

Not checked here
----------------

The partition's yield-rule check passed without the stub step. Repair after routing runs
in func only; shift relies on the aligned clock roots, and its flat hold at
the fast corner keeps 0.028 ns. The flow's extraction is nominal. Sign-off,
with its own extraction at both RC corners, is recorded separately.
