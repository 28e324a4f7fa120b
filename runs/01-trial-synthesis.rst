Trial synthesis and the choice of LANES
=======================================

The first synthesis of the complete RTL, at ``LANES`` = 2, was run on commit
``c19c940`` with the slow-corner library and the technology LEF, partitions
synthesized alone and the top with all its units. Every unit was at its full
size. The counts include buffers and ties.

=================================== ========== ===========
Unit or level                       Cells      Registers
=================================== ========== ===========
``decoder_lane`` alone              21,897     3,356
``encoder_lane`` alone              53,504     9,268
``scanout_partition``, LANES = 2    52,426     7,928
``scanout_partition``, LANES = 1    27,373
top without partitions              97,561
whole block, LANES = 2              about 307,000
whole block, LANES = 1              about 207,000
=================================== ========== ===========

The plan expected about 137,000 cells, about 26,000 a partition at two lanes.
The decoder lane came out about twice the plan's estimate and the encoder
lane about four times. Registers are more than half of their area: the
32-entry history (960 flops a line in flight), the last twelve pixels kept
for block prediction, and the queues between the group and pixel stages.

``LANES`` = 1 comes nearest the planned total, so the package now sets it.
A line then takes 360 of its 396 cycles, which meets the line target, and a
late bank can be recovered only if its input completes within 20 cycles of
its strobe. The partition holds one previous-line SRAM instead of two, so the
block has 14 SRAMs instead of the plan's 18.

Both lanes are being cut down without changing their ports or rates. The
first rounds took the decoder lane to 18,236 cells (``7ff9d15``) and the
encoder lane to 47,011 (``705be48``), measured alone in the same way. The
encoder keeps two histories, two sets of block-prediction pixels and two
cost units, one for each line of its wavefront, so its state cannot shrink
much further without a slower schedule.

Still open: the block remains well over the planned cell count and area, so
the 7 mm2 outline of the plan is not reached at 62% utilization.
