Outline attempt 3: encoder lane area
=====================================

The 7 mm2 outline at 62% utilization needs about a fifth less cell area
across the block, and ``encoder_lane`` is its largest unit. The lane was
synthesized alone at commits ``d00ead5`` and ``5f7aa8c``, which declares its
arrays packed and changes no logic, with the slow-corner library, the
technology LEF and registers kept by name, as the level synthesis does. Each
part was then measured by taking it out. The counts include buffers and
ties.

Where the area goes
-------------------

====================================== ======== ========= ===========
Part                                   Cells    Registers Area (um2)
====================================== ======== ========= ===========
``encoder_lane``                       46,766   8,100     843,635
previous-line SRAM                     1                  93,181
register cells                         8,100    8,100     396,844
``encoder_line``, each                 18,375   3,424     309,227
its cost unit                          4,281    718       70,068
its history, update and search         5,016    960       88,039
of which the 32 comparators            529                13,164
``encoder_packer``, each               1,918    273       27,930
====================================== ======== ========= ===========

Registers take 53% of the lane's standard-cell area, and the two-cell load
multiplexers in front of 4,807 of them another 10%. Most registers hold what
the format and the two-line schedule need: two 32-entry histories (1,920
flops), two sets of block-prediction pixels (720), the last twelve source
pixels of each cost unit (720), the pixel queues (732), the delay line and
the store buffers.
Synthesis would merge 78 registers if it were allowed to, 60 of them the
copy of ``recon_left`` that drives ``recon_pixel``.

Sharing does not pay here:

- The history search already uses one bank of 32 comparators for the three
  pixels of a group. Spreading it over six cycles halves the comparators, but
  the history must then pass a select, which costs about as much as the
  13,164 um2 saved.
- One cost unit for both lines would have to take two pixels in the same
  cycle, since both lines take pixels independently. At 720 pixels in 754
  cycles a shared unit is busy 95% of the time, so its queue would delay the
  mode choices and the slice.
- Interleaving both lines through one pixel and group datapath keeps every
  register and adds a select in front of each shared operand, including the
  left neighbour in the pixel loop. It could save at most the datapath
  logic, about 70,000 um2 a line before those selects.

Trials
------

None of these was kept. The first passed the unit testbench with the same
cycle count for every slice, and the others were judged by synthesis
alone.

=========================================== ============ ============================================
Change                                      Lane area    Result
=========================================== ============ ============================================
Block and MAP distances summed before their −8,083 um2   the top's latest path moved into the cost
stage registers, and ``recon_pixel`` driven              unit, and its estimate fell from −0.69 to
by ``recon_left`` (240 fewer registers)                  −0.96 ns with ideal clocks
The same without the block sums                          the latest path ran into the MAP sum
                                                         (−0.90 ns)
``recon_pixel`` driven by ``recon_left``    60 fewer     the group loop was worse at each of three
alone                                       registers    synthesis seeds (−0.28, −0.67, −0.42 ns
                                                         against −0.05, −0.17, −0.18 ns)
Distances kept as sign and ones' complement −2,131 um2   too small to carry the change
=========================================== ============ ============================================

Clock gates in place of the load multiplexers would remove about a quarter
of the lane's cells. Synthesis with inferred gates and free registers gave
35,388 cells and 774,559 um2 against 46,201 cells and 839,021 um2, with
1,195 gates. The kept registers that the RTL comparison needs rule that out.
Six gates written into the RTL, one for each history, set of
block-prediction pixels and cost-unit history, keep the registers and gave
43,409 cells and 817,425 um2, 3.5% less area. They would need a test enable
at the lane's ports and a layout run, so they are left for a later change.

Result
------

The arrays of the lane are now declared packed, so that the RTL comparison
finds their bits under the names that synthesis writes. The structure and
the schedule are unchanged. The lane synthesized alone after the change was
proved equivalent to the RTL of ``d00ead5`` in 64 s, and the same netlist
with one NAND gate changed into a NOR was refused. The top was synthesized at the flow's seed
and at two more, since its estimate moves between units from seed to seed.
The group loop is the worst path into ``step_mask``.

===================================== ================= =================
Figure                                Before            After
===================================== ================= =================
``encoder_lane`` cells, registers     46,809, 8,100     46,766, 8,100
``encoder_lane`` area                 844,783 um2       843,635 um2
top cells                             87,635            87,379
top area                              1,930,440 um2     1,924,153 um2
top estimate, ideal clocks,           −0.69, −0.94,     −1.22, −0.87,
seeds 0, 1, 2                         −1.04 ns          −0.91 ns
top estimate, with clock trees        +0.25, +0.21,     +0.25, +0.08,
                                      +0.21 ns          +0.25 ns
group loop, seeds 0, 1, 2             −0.07, −0.07,     −0.05, −0.17,
                                      −0.23 ns          −0.18 ns
encoder cycles, 8-line slice          754               754
===================================== ================= =================

At the flow's seed the top's worst path after the change runs from
``gram_ready`` into the prefetch address, outside the lane. At seed 1 it runs
from ``step_mask`` into a residual size of the upper line, in the pixel loop.

The unit testbench gives the same cycle count for every slice at its three
seeds. The recompress benches and the top-level testbench (12 runs) pass with
the figures of before, as do coverage (99.4% of lines, 98.4% of branches) and
the mutants (27 of 30, 20 of 20 in control logic).

Unchecked: the lane is still listed as moved in the top's sign-off
configuration. Whether the RTL comparison now passes without that entry
needs a new top layout and sign-off.
