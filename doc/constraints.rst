Timing constraints
==================

Superion-FBC has three asynchronous clocks and two modes. Each level has one
SDC file for each mode, and every other timing figure of the project counts
from these files:

==================================== ================================================
File                                 Used for
==================================== ================================================
``flow/superion_fbc/func.sdc``       top level, functional mode, synthesis and layout
``flow/superion_fbc/shift.sdc``      top level, scan shift
``flow/scanout_partition/func.sdc``  partition, functional mode, synthesis and layout
``flow/scanout_partition/shift.sdc`` partition, scan shift
==================================== ================================================

The files are arranged by clock and then by interface. Every exception (case
analysis, false path, maximum delay) has its reason in a comment right above
it. Sign-off reads the layout flat, so the files name ports and leaf pins only.

Clocks
------

In ``func`` each clock has its own period and setup uncertainty. Hold
uncertainty is 0.05 ns everywhere.

============ ========= ================= ========================================
Clock        Period    Setup uncertainty Logic
============ ========= ================= ========================================
``core_clk`` 6.4549 ns 0.20 ns           everything but the two below
``host_clk`` 8.0 ns    0.25 ns           write side of the host FIFO
``apb_clk``  40.0 ns   0.80 ns           APB registers and handshake
============ ========= ================= ========================================

In ``shift`` all three clocks run at 50 ns with 0.80 ns of setup uncertainty.
The tester drives them in phase from one source, so the shift files time them
against each other. Hold is removed between ``core_clk`` and each of the other
two, because every chain stays within one clock and ``scan_en`` holds each
flop on its scan input, so a path between two clocks ends on a functional
``D`` input that captures nothing while shifting. The first layout of the top
with partition diodes missed such a hold by 0.019 ns at the fast corner, from
the host FIFO's Gray pointer into its synchronizer.

The derates are 5% early and late on cells and on nets. The SRAMs have slow,
typical and fast views and the partition gets all three from its own layout,
so no instance needs the 10% derate for a typical-only view.

Core cycle budget
~~~~~~~~~~~~~~~~~

At the slow corner (1.08 V, 125 C) a core cycle leaves this much for logic:

=================================== ===============
Item                                Time
=================================== ===============
Period                              6.4549 ns
Setup uncertainty                   0.20 ns
Left for clock-to-Q, logic, setup   6.25 ns
SRAM clock to read data             5.15 to 5.45 ns
=================================== ===============

With the 5% late derate an SRAM read takes 5.4 to 5.7 ns, which leaves about
half a nanosecond of the usable time. Every SRAM's read data therefore goes
into flops beside the macro before any logic.

Modes
-----

The two test inputs are fixed by case analysis in both modes:

========= ============= ============== ======================================
Mode      ``scan_en``   ``scan_mode``  Effect
========= ============= ============== ======================================
``func``  0             0              clock gates follow their enables,
                                       resets pass through ``reset_sync``
``shift`` 1             1              mux-D flops take their scan inputs,
                                       clock gates open, resets bypass
                                       ``reset_sync``
========= ============= ============== ======================================

Capture has no mode of its own. It runs at the shift period with ``scan_en``
low, so ``func`` covers its paths inside each domain at a much shorter
period. Paths between domains are not timed for capture, and test patterns
must not rely on a capture across a crossing.

Top-level ports
---------------

Every input is driven by ``sg13g2_buf_4`` and every output drives 10 fF. Port
delays count from the mean clock arrival at the registers, through
``at_mean_arrival`` of ``/opt/signoff/sdc.tcl``. Before the clock tree is
built that is the clock itself, and afterwards a reference register near the
mean. All ``-min`` delays are 0.

============================================== ========== ============ ============
Ports                                          Clock      ``func``     ``shift``
============================================== ========== ============ ============
``line_*``, ``gram_*`` (in and out)            core_clk   2.9 ns       10 ns
``sd_data``, ``sd_valid``                      core_clk   2.6 ns       10 ns
``host_valid``, ``host_pixel``, ``host_ready`` host_clk   4.4 ns       10 ns
``apb_*`` but ``apb_clk`` and ``apb_rst_n``    apb_clk    16 ns        10 ns
``scan_in``, ``scan_out`` bits 0 to 16         core_clk   2.9 ns       10 ns
``scan_in``, ``scan_out`` bit 17               host_clk   2.9 ns       10 ns
``scan_in``, ``scan_out`` bit 18               apb_clk    2.9 ns       10 ns
============================================== ========== ============ ============

The shift budget is 20% of the 50 ns period. The scan ports carry nothing in
``func``, but they get the GRAM budget against their chain's clock there, so
that no port needs an exception. The top configuration adds that budget as a
port limit of its own. Chains 0 to 7 run through the partitions (two each)
and chains 8 to 16 through the top's core logic, chain 17 is the host domain
and chain 18 the APB domain. If you move a chain to another domain, change
both files.

Partition ports
---------------

Every functional signal between the top and a partition is registered on both
sides of the boundary, so a boundary path is one flop's clock-to-Q, the wires
and buffers on both sides, and the other flop's setup. Each side gets about
half of the usable 6.25 ns:

=============================================== ========= ========= =========
Ports                                           Direction ``func``  ``shift``
=============================================== ========= ========= =========
``core_rst_n``, ``pf_*``, ``line_*``, ``cfg_*`` in        3.1 ns    10 ns
``stat_*``                                      out       3.1 ns    10 ns
``sd_data``, ``sd_valid``                       out       3.5 ns    10 ns
``scan_in``, ``scan_out``                       both      3.1 ns    10 ns
=============================================== ========= ========= =========

The ``sd_`` outputs are the exception. They go straight to the chip's pins
through one buffer in the south channel, where the board takes 2.6 ns. The
partition therefore keeps 2.6 ns for the board plus 0.9 ns for the channel
buffer and wire, and the formatter along the south edge has 2.75 ns from its
clock to the pin. The partition's ``core_rst_n`` is the top's synchronized
core reset, so at this level it is an ordinary timed input and its release is
checked for recovery and removal.

``signoff/scanout_partition.toml`` holds these budgets as port limits, so the
sign-off run checks the partition's files against them.

Crossings and resets
--------------------

The clocks are never grouped and no path is cut in full. Every crossing keeps
a maximum delay with ``-ignore_clock_latency`` and loses only its hold check.
The bound is the shorter period of the two clocks, 6.4549 ns in every case
the design has:

============================== ========================================== =========
Crossing                       Signals                                    Bound
============================== ========================================== =========
``host_clk`` to ``core_clk``   host FIFO write pointer (Gray), write      6.4549 ns
                               side's close for an APB reset, host reset
                               level
``core_clk`` to ``host_clk``   host FIFO read pointer (Gray),             6.4549 ns
                               core reset level
``apb_clk`` to ``core_clk``    handshake request, carried configuration,  6.4549 ns
                               APB reset level
``core_clk`` to ``apb_clk``    handshake acknowledge, configuration call, 6.4549 ns
                               status pulse requests, engine-active,
                               home-write and copy levels, spare count
                               (Gray), core reset level
============================== ========================================== =========

For the Gray pointers the bound keeps the bits within one capture edge of
each other. For the handshake it is far shorter than needed, because the
carried fields hold still from the request until the acknowledge returns.
There is no crossing between ``host_clk`` and ``apb_clk``, so the files have
no exception for that pair. An exception that matches no path fails sign-off,
so add one only together with such a crossing.

Each raw reset pin is bounded from the port and loses its removal check:

=============== ============= ============= =====================================
Reset           ``func``      ``shift``     Reaches
=============== ============= ============= =====================================
``core_rst_n``  6.4549 ns     40 ns         in ``func`` its ``reset_sync`` only,
``host_rst_n``  8.0 ns        40 ns         in ``shift`` every flop of its domain
``apb_rst_n``   40.0 ns       40 ns         through the bypass
=============== ============= ============= =====================================

The shift bound is the period less the 20% port budget. The tester keeps the
resets inactive while it shifts.

Synchronizer schemes
~~~~~~~~~~~~~~~~~~~~

``signoff/superion_fbc_common.toml`` lists the top's crossings with their
schemes, which the sign-off crossing check verifies in the final netlist.
Each reset entry names the synchronizers that it reaches.
``signoff/superion_fbc.toml`` includes it and adds two crossings of the
host FIFO, the write side's close for an APB reset (``write_closed``) and
the host reset into ``u_host_reset_catch``. The kept ECO configuration of
release 1.5, ``signoff/superion_fbc_eco.toml``, includes the same common
file and names the same two.

======================= ============== ==================================================
Scheme                  Mode           Sources
======================= ============== ==================================================
reset                   ``func``       the three reset pins, into their own ``reset_sync``
other                   ``shift``      the same pins, which the bypass takes to every flop
synchroniser            both           host FIFO Gray pointers and the write side's close
                                       (``write_closed``)
reset                   ``func``       the APB reset pin into the host FIFO's
                                       ``u_apb_reset_sync``, which holds ``host_ready``
                                       low
reset                   ``func``       ``u_core_reset`` into the host FIFO write side's
                                       ``u_core_reset_sync``
reset                   ``func``       ``u_host_reset`` into the host FIFO read side's
                                       ``u_host_reset_catch``, whose output
                                       ``u_host_reset_sync`` takes to ``core_clk``
reset                   ``func``       ``u_core_reset`` into the APB side's
                                       engine-active, copy, spare-count and core-up
                                       ``sync_cell``
synchroniser            both           handshake request, acknowledge, configuration call
                                       and APB reset level
qualified               both           the handshake's carried fields (``held_*``)
synchroniser            both           request and acknowledge of the three status pulses
synchroniser            both           spare count (Gray), copy, engine-active and
                                       home-write levels
======================= ============== ==================================================

Scan is added by the layout, so the configurations hold ``scan_en`` at 0 and
name ``scan_in`` and ``scan_out`` under ``[[inserted]]``.

The nine APB write data bits above bit 22 are never read, because the widest
register field is ``WIN_START`` at bits 22:0. The top configuration lists them
as allowed unread inputs.

Synthesis and checks
--------------------

Synthesis reads ``flow/<level>/func.sdc`` at the slow corner. The top takes
the partition as a black box. The netlists go to ``build/<level>/synth.v``,
and ``tools/README.rst`` tells how to run synthesis and the equivalence check.

The top is too large to be proved equal to its RTL in one piece. Synthesis
therefore keeps the decoder lane as a module with the ports of the RTL, and
the check proves the lane and the rest of the top on their own before it
proves the flat netlist equal to the kept one. The routed netlist of each
level is proved as well, with ``scan_en`` and ``scan_mode`` at 0 and the scan
outputs left out. The partition's is compared with its RTL and the top's
with its synthesized netlist. You must run ``make equiv-<level>`` after every
synthesis and ``make equiv-final-<level>`` after every layout, and only a
proof that ends in a pass counts.

You can check a changed file long before the layout is routed. The early
sign-off reads the constraints in every mode and corner on a netlist or a
placed DEF:

.. code-block:: sh

   signoff run signoff/scanout_partition.toml --early build/scanout_partition/synth.v --out build/signoff/partition_early
   signoff run signoff/superion_fbc.toml --early build/superion_fbc/synth.v --out build/signoff/top_early

Both must end in ``SIGNOFF PARTIAL`` with no failed check. The top needs the
partition's LEF and its slow, typical and fast views in
``build/scanout_partition/``, which the partition's layout writes. Items that
are known to fail in a whole run stand in ``signoff/pending`` with their
reason.
