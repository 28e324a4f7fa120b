Outline attempt 1: synthesis for area
=====================================

The top is 8.14 mm² against the 7 mm² outline of the specification, at 62%
utilization at both levels. At that utilization the outline needs about a
fifth less standard-cell area over the block (see *Floorplan, power grid and
clock plan*, section Outline budget). The first attempt asked synthesis for
less area on the unchanged RTL.

Synthesis already trades every path's spare time for area, and its own
estimate for the top said the clock was missed by 0.69 ns with ideal clocks
(0.25 ns met with clock trees), so it was not spending area on paths with
slack. Two settings were tried on the top, each in a synthesis of its own:
the goal ``area`` in place of the balanced default, and the high effort,
which builds the netlist twice and keeps the better one. The better of the
two, the high effort, was then placed with the flow of run record *SRAM clock buffers*.

=================================== ============= ============= =============
Figure (top)                        Default       Goal area     High effort
=================================== ============= ============= =============
Cells after synthesis               87,635        87,038        86,427
Area after synthesis, with SRAMs    1,930,440 µm² 1,920,731 µm² 1,914,692 µm²
Change of standard-cell area        —             −0.7%         −1.1%
Estimated slack with clock trees    +0.25 ns      +0.20 ns      +0.00 ns
Standard cells at placement         1.699 mm²     —             1.690 mm²
Utilization at placement            61.1%         —             60.9%
Worst setup slack at placement      +0.215 ns     —             +0.213 ns
=================================== ============= ============= =============

The gain is 0.5% of the top's standard-cell area at placement, which moves
the die by about 0.03 mm², for a synthesis that takes five times as long and
leaves no slack in its own estimate. The registers set the area: 15,345 of
them, kept one for one as the RTL comparison needs, take about 0.98 mm² with
their scan multiplexers, over half of the top's standard cells. The setting
was therefore not kept. The cells must come out of the RTL (run records *Outline attempt 3: encoder lane area* and *Outline attempt 4: decoder lane area*).
