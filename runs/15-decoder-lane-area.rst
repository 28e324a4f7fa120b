Outline attempt 4: decoder lane area
=====================================

The block is 8.14 mm2 at 62% utilization, against an outline of 7 mm2, and
the decoder lane stands five times in it (one lane in each partition and one
in the recompress path). Two changes take standard-cell area off the lane
without changing its ports, its pixels or its rate:

- the residual stage cuts one 45-bit run for each component, which moves on
  by one field after each pixel, instead of nine 15-bit fields with nine
  shifters and a wide select in the pixel stage (commit ``76e81c3``);
- the unpacker holds six words of the slot in a ring instead of eight. A
  group starts on its header words, its window is loaded again in the next two
  cycles, and it ends only once the words under the longest group are in.
  The group length is summed in the header cycle, so that the last cycle of
  the group loop only adds it to the pointer and the buffer model (commit
  ``5681b0a``).

Both levels were synthesized with ``make synth-<level>`` at the default
seed. The lane's figures are those of the top, which keeps the lane as a
module. Its area includes the previous-line SRAM (93,181 um2).

=================================== ============ ============
Quantity                            Before       After
=================================== ============ ============
Lane cells                          20,401       19,482
Lane registers                      2,889        2,752
Lane area (um2)                     392,108      376,979
Lane standard-cell area (um2)       298,927      283,798
Partition cells                     23,443       22,557
Partition registers                 3,710        3,573
Partition area (um2)                546,570      533,945
Top cells (partitions as boxes)     87,635       86,334
Top area (um2)                      1,930,440    1,908,450
Partition estimate, spare (ns)      0.04         0.009
Top estimate with trees, slack (ns) 0.25         0.26
=================================== ============ ============

The lane's standard-cell area falls by 5.1%, about 75,600 um2 over the five
lanes. The block holds about 2,840,000 um2 of standard cells, and the outline
needs about a fifth of that to go, so this is about an eighth of the cut and
the 7 mm2 outline is still not met.

The group loop was timed in the partition before repair, at the default seed
and at three more seeds, because a single run moves by up to 0.4 ns on paths
whose logic did not change. Its worst path was -0.341 ns before and -0.342 ns
after at the default seed, and -0.367 ns before and -0.295 ns after on the
mean of the four seeds. The stage into the buffer model went from -0.345 to
+0.499 ns on the mean. The partition's estimate was met in all eight runs,
and its latest path never lay in the group loop after the change (once in
four before). The cut into the residual runs, which is outside the loop,
went from +0.346 to -0.245 ns on the mean before repair.

The lane testbench keeps every pixel and its rate, with the first pixel after
8 cycles instead of 10 and 20,176 cycles instead of 20,178 for its streaming
pass. The scanout, recompress and top-level testbenches pass with the same
figures as before (line time 375 cycles, strobe to pixel 16 cycles,
recompression 1022 and 235 pixels a kilocycle).

Sign-off's design, bench, coverage and mutant checks of the partition pass.
Line coverage is 99.17% (99.12% before) and branch coverage 98.31% (98.56%),
and 28 of 30 mutants are caught (17 of 20 in control logic), with the same
five survivors as before. The branch that is no longer covered is the
formatter's drop of an owed pixel while its queue is empty, which the top-level
runs no longer reach now that the lane starts two cycles earlier. The
equivalence check proves the synthesized partition, the top and the lane
equal to the RTL.

What did not work:

- five words in the ring kept the lane's rate on the test records, but a
  line of 30 empty groups (420 bits) took one cycle more a line than with
  six or eight, and four words lost the rate on encoded records;
- a queue of two line-above words in the previous-line store instead of three
  left 3,839 pixels of encoded records late in the lane testbench, whose
  streaming pass took 26,889 cycles instead of 20,178;
- a feed FIFO of two words instead of four in the partition passed the
  top-level testbench, but the formatter's queue fell to 2 pixels ahead of the
  bus on random records, against 6 with four words, so it was left at four.

The rest of the lane is hard to shrink under the record format. The history
of 32 pixels that ICH indices reach, with its read select and shift
enables, is about 77,000 um2, a quarter of the lane's standard cells, and
block prediction needs the last twelve pixels. Neither level was laid out
from these netlists, so sign-off's layout checks were not run.
