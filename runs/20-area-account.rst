Area account of release 1.0
===========================

This record splits the standard-cell area of release 1.0 by unit and by
class at both levels, and traces the buffers that the layout adds to the nets
they buffer. The layouts are those of the release run of commit ``83997e7``
(run record *Release sign-off*). The netlists and DEF files were read from a
clean build of the same commit, whose final DEF files were byte for byte those
of the release run. Nothing was laid out again.

The account was made by ``scripts/area_account.py``, which reads a level's
final netlist and the kit's standard-cell LEF, with the LEF of every SRAM and
of the partition. SRAMs, the partitions, fillers and antenna diodes are
counted apart. For the top you run it as follows. The partition takes its
own netlist, DEF and synthesized netlist, and no ``--lane-module``::

   K=$PDK_ROOT/ihp-sg13g2/libs.ref
   python3 scripts/area_account.py build/superion_fbc/final.v \
       --lef $K/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
       --lef $K/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
       --lef $K/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
       --lef $K/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
       --lef build/scanout_partition/scanout_partition.lef \
       --def build/superion_fbc/final.def --synthesized build/superion_fbc/synth.v \
       --lane-module u_recompress.u_decoder

Both levels take about half a minute together.

Attribution
-----------

Flops and SRAMs are given to a unit by their hierarchical names, with the
first matching pattern in the script's table. No flop was left over at either
level. A logic cell is given the unit of the flops, SRAM pins and ports that
its output reaches through combinational cells, where they all belong to one
unit. Scan enable and reset pins count only where nothing else is reached.
Where the cone reaches several units, the cell takes the unit of the nearest
endpoints, and then the unit of its nearest sources, if either is one unit.
The two cells of an enable select take the unit of their flop. Buffers, and
inverters that the layout added, are traced back through buffers and
inverters to the net they buffer, and take the unit of its driver. Clock-tree
cells and clock gates go to clock and reset.

================== ====================== ======================
Rule               Partition              Top
================== ====================== ======================
Flop or clock name 236,463 um2 (55.4%)    1,074,903 um2 (58.3%)
Enable select      41,220 um2 (9.7%)      140,179 um2 (7.6%)
Whole cone         113,514 um2 (26.6%)    470,318 um2 (25.5%)
Nearest endpoints  1,617 um2 (0.4%)       25,429 um2 (1.4%)
Nearest sources    267 um2 (0.1%)         6,922 um2 (0.4%)
Buffered net       33,904 um2 (7.9%)      127,108 um2 (6.9%)
Unattributed       91 um2, 13 cells       428 um2, 43 cells
================== ====================== ======================

The top keeps the synthesis names of the recompress path's decoder lane
(``u_recompress.u_decoder._NNN_``), so the rules can be checked there. Of the
136,969 um2 of logic so named inside the lane, 99.3% was given to a decoder
unit, and 0.8% of the 495,560 um2 named outside it. Unit boundaries are
therefore good to about 1%. The partition's names are flat, and the same check
run on it stopped with an error because no logic cell is named inside the
lane.

Each bad input below was tried once, and each made the script exit with
status 1 and a message. A netlist with ``garbage !`` added to line 5000
stopped at that line (``cannot parse the text from '!;``), the partition
without the previous-line SRAM's LEF stopped at line 92337 (``no area for cell
RM_IHPSG13_1P_256x64_c2_bm_bist``), and a missing netlist and a missing LEF
both stopped with ``No such file or directory``.

Area by unit
------------

The decoder rows of the top are the recompress path's lane. At the top the
formatter row holds only the buffers and hold cells on the source-driver
buses between the partitions and the ports, and the scan row holds the
``scan_en`` tree and the scan port buffers.

================================ ====== ======= ====== ======= ========= ======
\                                Partition              Top
-------------------------------- --------------------- ------------------------
Unit                             Cells  um2     Share  Cells   um2       Share
================================ ====== ======= ====== ======= ========= ======
decoder: group parser            1,336  17,077  4.0%   1,336   17,308    0.9%
decoder: unpacker                4,898  74,454  17.4%  5,122   76,989    4.2%
decoder: residuals               3,171  38,264  9.0%   3,151   38,200    2.1%
decoder: reconstruct and history 9,576  171,963 40.3%  9,746   172,742   9.4%
decoder: line store              1,165  24,333  5.7%   1,131   24,117    1.3%
decoder: lane control            49     947     0.2%   75      1,156     0.1%
encoder line: history and search                       10,870  220,573   12.0%
encoder line: cost unit                                10,204  171,742   9.3%
encoder line: rest                                     20,610  361,087   19.6%
encoder: packers                                       4,122   65,785    3.6%
encoder: delay lines and queues                        3,563   68,604    3.7%
merge and record buffers                               8,950   173,232   9.4%
spare record slots                                     4,030   83,261    4.5%
host FIFO                                              1,467   28,238    1.5%
recompress control                                     5,303   102,015   5.5%
registers (APB)                                        2,395   46,418    2.5%
GRAM port and prefetch                                 4,259   77,048    4.2%
scanout control                                        1,105   23,150    1.3%
input buffer                     944    16,203  3.8%
lane feed                        1,198  28,147  6.6%
formatter                        1,802  34,053  8.0%   424     5,289     0.3%
clock and reset                  1,534  17,300  4.1%   5,934   67,684    3.7%
scan                             613    4,244   1.0%   2,897   20,221    1.1%
unattributed                     13     91      0.0%   43      428       0.0%
total                            26,299 427,075 100%   106,737 1,845,287 100%
================================ ====== ======= ====== ======= ========= ======

Area by class
-------------

Flops are more than half of each level, and 8,579 of the top's 16,244 flops
and 2,517 of the partition's 3,573 load under an enable select. Every flop is
a scan flop, which at 63.5 um2 is 14.5 um2 larger than the plain flop with
reset. Layout rows are the buffers and inverters that the layout added, by
the prefix of their names.

================================ ====== ======= ====== ======= ========= ======
\                                Partition              Top
-------------------------------- --------------------- ------------------------
Class                            Cells  um2     Share  Cells   um2       Share
================================ ====== ======= ====== ======= ========= ======
flops                            3,573  226,960 53.1%  16,244  1,031,831 55.9%
enable selects                   5,022  41,220  9.7%   17,110  140,179   7.6%
other logic                      10,521 104,045 24.4%  45,122  452,909   24.5%
inverters                        1,282  7,317   1.7%   6,669   37,389    2.0%
buffers from synthesis                                 2,068   15,236    0.8%
clock tree                       674    9,504   2.2%   3,020   43,072    2.3%
layout: rebuffer                 3,517  24,505  5.7%   6,733   44,986    2.4%
layout: load_slew                68     784     0.2%   3,338   26,661    1.4%
layout: fanout                   630    4,737   1.1%   2,786   20,955    1.1%
layout: hold                     262    2,616   0.6%   1,054   12,298    0.7%
layout: input and output         145    1,054   0.2%   520     4,826     0.3%
layout: scan port buffers        4      30      0.0%   11      80        0.0%
layout: max_cap                  1      9       0.0%   48      408       0.0%
layout: remap                    37     209     0.0%   255     1,691     0.1%
ties                             563    4,086   1.0%   1,759   12,766    0.7%
total                            26,299 427,075 100%   106,737 1,845,287 100%
================================ ====== ======= ====== ======= ========= ======

================================ ================== ==================
Counted apart                    Partition          Top
================================ ================== ==================
SRAMs                            2, 189,448 um2     6, 518,477 um2
partitions                                          4, 4,035,893 um2
fillers                          100,955, 343,602   321,065, 1,076,520
antenna diodes                   86, 468            19, 103
================================ ================== ==================

From synthesis to the final layout
----------------------------------

The same script on the synthesized netlists (``build/<level>/synth.v``)
gives the area before the layout. There the top's lane check gave 99.3% and
0.9%. Both levels grow by about a quarter. Synthesis maps the registers to
plain flops with reset and the layout puts scan flops in their place, which
accounts for most of the growth. The buffer rows hold every buffer, with the
synthesis buffers that stayed at the top.

====================== ======= ======= ========= ========= ==========
\                      Partition       Top                 Weighted
---------------------- --------------- ------------------- ----------
Class (um2)            Synth.  Final   Synth.    Final     growth
====================== ======= ======= ========= ========= ==========
flops                  175,061 226,960 795,952   1,031,831 447,108
enable selects         40,960  41,220  139,983   140,179   1,254
other logic            104,477 104,045 451,316   452,909   −165
inverters              10,193  7,317   46,372    37,389    −20,688
buffers                13,967  33,944  45,367    127,140   163,079
clock tree             31      9,504   31        43,072    81,596
ties                   15      4,086   29        12,766    29,306
total                  344,703 427,075 1,479,050 1,845,287 701,491
====================== ======= ======= ========= ========= ==========

The weighted growth is 0.70 mm2, more than the 0.56 mm2 that the outline
still needs, and 0.45 mm2 of it is the scan flops. The scan mode is required,
so that part stays. The inverter row falls because the layout removed some
synthesis inverters and its own inverters are counted with the buffers.

What the buffers are for
------------------------

The top's netlist holds 9,897 ``sg13g2_buf_1`` and the partition's 2,841,
against 615 and 176 after synthesis. At the top 7,931 were added by the
layout, 1,701 are synthesis buffers sized down from ``buf_2`` and 69 from
``buf_4``, and 196 are synthesis ``buf_1`` that stayed. The layout removed
412 of the 615. The partition's layout removed every synthesis buffer, and
all of its 2,841 were added by the layout. The layout's logs of the same
build show how much the repair moved at the top. The repair at placement
inserted 9,238 buffers in 5,188 nets, and its timing repair then removed
7,490 and inserted 5,583. After the clock tree 2,392 were removed, 2,162
inserted and 628 hold buffers added, and after global routing 531 buffers
and 421 hold buffers.

============================ ========= ===== ==================================
Name prefix of the ``buf_1`` Partition Top   Nets they buffer at the top
============================ ========= ===== ==================================
``load_slew``                32        2,798 scan enable 1,830, resets 674
``fanout``                   556       2,448 logic 1,409, load enables 633
synthesis names                        1,966 load enables 968, logic 930
``rebuffer``                 1,929     1,679 resets 647, logic 599
``hold``                     173       505   hold
``input`` and ``output``     144       386   ports
``max_cap``                            34    logic 17, resets 8
scan port buffers            4         11    ports
clock tree                   3         70    clock
total                        2,841     9,897
============================ ========= ===== ==================================

In the partition the ``rebuffer`` cells of size 1 buffer logic (668),
load enables (456), ``scan_en`` (456) and the reset (295).

Each buffer was given a cause from the net it buffers and the pins at the
end of its tree. A tree that mostly ends on scan-enable or reset pins is
counted as such, and so is one whose source is ``scan_en`` or a reset port.
A tree whose pins are mostly enable selects, where the net either drives the
select's hold term or loads bits of one register, is a load enable. A tree
with at most two pins is a long wire. The prefixes ``hold``, ``input`` and
``output`` set the cause alone. Every other tree is logic fanout.

=================== ===== ====== ====== ======= ===== ===== ========
\                   Partition    Top            ``buf_1``   Weighted
------------------- ------------ -------------- ----------- --------
Cause               Cells um2    Cells  um2     Part. Top   um2
=================== ===== ====== ====== ======= ===== ===== ========
logic fanout        1,848 12,216 6,578  46,260  1,012 3,203 95,979
resets              736   6,530  2,332  19,432  354   1,664 46,009
load enables        907   6,167  2,752  18,973  610   1,966 44,073
scan enable         610   4,220  2,785  18,579  456   1,837 35,754
hold                266   2,678  1,066  12,474  173   505   23,373
ports               169   1,217  618    6,292   157   407   11,245
long wires          81    588    308    2,455   37    57    4,848
register bank data  47    327    373    2,667   39    187   3,998
partition pins                   1      7             1     7
total               4,664 33,944 16,813 127,140 2,838 9,827 265,292
=================== ===== ====== ====== ======= ===== ===== ========

The weighted column counts a partition four times and adds the 1.07 of its
die over its core, as the outline budget does (4.07 times the partition plus
the top, *Floorplan, power grid and clock plan*, section Outline budget).
The sum of both levels is 3.58 mm2 against 3.02 mm2, and the repair, hold and
port buffers are 0.265 mm2 of it. The 70 ``buf_1`` of the top's clock tree
are counted with the clock tree, not here.

- Logic fanout is mostly the setup repair's rebuffering (3,379 cells at the
  top) of datapath nets with several hundred loads, such as the group
  parser's ``used`` bits, which select about 310 cells each in the lane's
  shifters. It goes only with the logic behind it.
- The reset trees start at multiplexers in the reset stages. The largest
  drives 8,099 reset pins at the top through 1,422 cells, and the
  partition's ``core_rst_n`` reaches 2,910 pins through 737. Every flop of
  the kit has a reset pin, so registers without reset would still need their
  pins tied. Whether that saves area was not estimated.
- Load enables drive the selects. The encoder line's history alone has two
  trees a line of 140 to 158 cells each, for the enable and its complement,
  over about 945 selects. A clock gate in place of a bank's selects removes
  both the selects and this tree. Together they are 0.352 mm2 weighted (0.308 of
  selects and 0.044 of trees), before the gates' own area at 30.8 um2 each.
  Run record *Outline attempt 3: encoder lane area* found that gates inferred
  by synthesis conflict with the kept registers, and measured six gates
  written into the RTL at 3.5% of the encoder lane.
- The ``scan_en`` tree reaches 16,244 scan-enable pins at the top through
  2,779 cells, and 3,573 in the partition through 610. At the top 1,830 of
  them are ``load_slew`` buffers of size 1 and 934 are inverters named
  ``rebuffer``, although ``scan_en`` is held constant in ``func``. A tree
  built of fewer, larger buffers might take less area, which was not tried.
- Hold buffers delay SRAM pins (373 at the top, 115 in the partition), ports
  (290 and 61), scan chains (392 at the top) and flop inputs (115 and 89).
  The layout repairs hold with a margin of 0.1 ns, and the ports have
  minimum delays of 0.0 ns. The hold buffers are 0.023 mm2 weighted.
- At the top 2,068 synthesis buffers (15,236 um2) stayed in the layout. The
  top's global placement is not timing-driven (``GPL_TIMING_DRIVEN = 0``), so
  the stock flow skips its ``remove_buffers``, and the placer reported 4,860
  synthesis buffers chosen before the cells had places. A ``remove_buffers``
  before the top's global placement would let the repair buffer those nets
  by place, as the partition's flow does. The gain is not measured.

Only the clock gates would take a large part of the 0.56 mm2 that the
outline still needs. The other causes are small or follow from the logic,
the scan mode or the reset style.

What is not checked
-------------------

The cause of a buffer rests on rules of thumb over the pins at the end of its
tree, and the split between load enables and register bank data on the names
of the flops behind the selects. The hold buffers' pins are taken from the
first cells after each of them. The unit check against synthesis names covers
only the top's decoder lane. The netlists were not compared with the release
run's own, only the DEF files. The script has no test in ``make test``, and
its failures on bad input were run once by hand. None of the remedies above
was laid out.
