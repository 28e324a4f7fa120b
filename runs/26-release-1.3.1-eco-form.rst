Release 1.3.1: the R-46 ECO in the project's ECO form
=====================================================

Release 1.3 fixed design review row R-46 by an ECO on release 1.2's routed
top, but changed ``rtl/``, ``tb/`` and ``design.json`` in place, laid the top
out from a committed netlist of release 1.2, and put the ``[frozen]`` table
into the top's own configuration. The requirements (paragraphs
*Verification and sign-off* and *Out of scope*) ask instead that the frozen
design's RTL and scripts stay as they are, that the ECO be a script on the
database that make rebuilds from them, with its RTL and test changes as
patches in ``eco/`` and a sign-off configuration of its own, and that no
netlist be committed. This release changes that form and not the layout.
This record gives what was compared to show it, and the runs that decided
the release.

The frozen design
-----------------

``rtl/``, ``tb/``, ``design.json``, ``designs/scanout_partition.json``,
``flow/flow.mk`` and ``flow/superion_fbc/`` were taken back to commit
``94470d5`` (release 1.2); ``git diff 94470d5`` on them is empty, apart from
``flow/superion_fbc/spares.tcl``, which moved to ``eco/01-r46``. The
committed netlist ``flow/superion_fbc/release_1.2_synth.v.gz`` and the
``eco-base`` target are gone. The lines that still differ from release 1.2
in what builds the top, and why:

=============================== ==============================================
File                            What differs, and why
=============================== ==============================================
``tools/synth.tcl``             the flat netlist goes to ``SYNTH_NETLIST`` when
                                it is set, for an ECO's copy; unset, the script
                                writes ``build/<level>/synth.v`` as before
``tools/tools.mk``              the equivalence targets take
                                ``superion_fbc_eco``, the top after its last
                                ECO. ``make -n`` of ``synth-<level>``,
                                ``equiv-<level>``, ``equiv-final-<level>`` and
                                ``equiv-selftest`` prints the same commands as
                                at release 1.3, whose ``tools.mk`` is release
                                1.2's
``Makefile``                    includes ``flow/eco.mk``; ``make test`` also
                                runs the bench on the ECO's copy; ``make
                                signoff`` also runs the ECOs and the third
                                configuration, and signs off the three side by
                                side; ``make handoff`` takes the top's views
                                from the last ECO
``flow/eco.mk`` (new)           the ECO steps, which the base does not run
``checks/checks.mk``            the checks judge the top after its last ECO
                                (RTL, netlist and layout), and gained the
                                yield-rule check of the final layouts
=============================== ==============================================

The top synthesized from ``rtl/`` (``make synth-superion_fbc``) equals the
deleted file's netlist byte for byte once the tool's header line is taken
off (``tail -n +2 build/superion_fbc/synth.v | cmp - <(gunzip -c ...)``,
with the file from commit ``a5e63ce``).

The base layout is release 1.2's. The top laid out from that netlist at 8
threads gave a ``6_final.def``, ``6_final.v`` and ``6_final.odb`` byte for
byte equal to the start of a build of commit ``a5e63ce`` (release 1.3, laid
out from the committed netlist), and a GDS whose geometry ``strmcmp`` finds
equal. Release 1.3 had shown that start to equal release 1.2's record
(run record *Release 1.3: ECO of R-46 on the routed top*). The record check
of ``superion_fbc`` in the release run below compares it with release 1.2's
figures in ``runs/signoff.csv`` again.

The ECO as patches
------------------

``eco/01-r46`` holds ``rtl.patch`` (``git diff 94470d5 a5e63ce -- rtl/``),
``bench.patch`` (the same for ``tb/``: the case ``reset_last_pixel`` and its
dispatch lines), the ECO's ``design.json``, ``settings.mk`` (the spare
field's 16 x 4 grid), ``spares.tcl``, ``frozen.toml`` and a note.
``flow/eco.mk`` copies ``rtl/`` and ``tb/``, applies the patches with no fuzz
into ``build/eco/01-r46/src``, and checks that every file of the design file
is there. The copy equals release 1.3's ``rtl/`` and ``tb/`` byte for byte.
Its synthesis (``make eco-synth``) gave a flat netlist and a kept netlist
equal byte for byte to those that a build of ``a5e63ce`` synthesized from its
changed ``rtl/``.

A patch that no longer applies stops make. In a clone in which the line of
``rtl/host_fifo.sv`` that the first hunk changes had been edited (``flush``
renamed), ``make eco-src`` ended with exit 2:

.. code-block:: text

   patching file rtl/host_fifo.sv
   Hunk #1 FAILED at 9.
   1 out of 4 hunks FAILED
   patching file rtl/recompress_engine.sv
   eco: FAIL: eco/01-r46/rtl.patch no longer applies to rtl/ and tb/ (ECO 01-r46)
   make: *** [flow/eco.mk:160: eco-src-01-r46] Error 1

The ECO database against release 1.3's
--------------------------------------

``make eco`` ran release 1.3's ECO stage, unchanged in what it does, on the
rebuilt base in the flow variant ``01-r46``. Against the ECO variant of the
build of ``a5e63ce``:

=================================== ==========================================
File                                Comparison
=================================== ==========================================
``6_final.def``, ``6_final.v``,     byte for byte equal
``6_final.odb``, ``6_final.sdc``,
``eco_patch.tcl``
sign-off ``final.def`` and          byte for byte equal
``final.v``
``6_final.gds``, ``final.gds``      the same geometry (``strmcmp``, exit 0); the
                                    bytes differ in the library's dates
``frozen.toml``                     the generator's list equals release 1.3's
                                    but for the start's path, now
                                    ``build/eco/01-r46/start.def``, and the
                                    name of the make target in its header
=================================== ==========================================

So the ECO database is release 1.3's, and the figures of release 1.3's top
stand for ``superion_fbc_eco``.

Configurations and goals
------------------------

``signoff/superion_fbc.toml`` now signs off the frozen top with release 1.2's
bench and has no ``[frozen]`` table. ``signoff/superion_fbc_eco.toml``
includes the locked ``signoff/superion_fbc_eco.limits.toml``, the common
``signoff/superion_fbc_common.toml`` (modes, port settings, decks, macros,
allowances, inserted ports, crossings, the narrow-window goals and the
patience) and ``eco/01-r46/frozen.toml``, names the ECO's design file,
netlist and layout, adds the crossing of the write side's close, and sets
goals on the frozen figures:

=================== ====== ====================================================
Figure              Bound  Reason
=================== ====== ====================================================
``cells_moved``     0      the ECO places only new cells
``cells_resized``   0      no start cell changes size
``cells_added``     839    55 cells of the fix and the spare field's 784
``cells_removed``   45     the gates of the old flush cone
``nets_rerouted``   510    the 312 nets that the stage routes and the 198
                           neighbours that the detailed router moved
=================== ====== ====================================================

Mutants
-------

``signoff run ... --only lock,design,bench,coverage,mutants`` at both top
configurations, at ``-j 3`` and ``-j 4`` beside other runs, on the working tree of commit ``12eb471``:

=================== ============== ============== ==============================
Configuration       General draw   Control draw   Survivors
=================== ============== ============== ==============================
``superion_fbc``    26 of 30       20 of 20       2, 4, 7, 31 (``rtl/``, line
                                                  675 for number 4)
``superion_fbc_eco`` 26 of 30      20 of 20       2, 4, 7, 31 (the copy, line
                                                  673 for number 4)
=================== ============== ============== ==============================

The two draws hold the same mutants, those of release 1.2 and 1.3, and the
same four survive in each. ``signoff/pending`` lists them under each
configuration: release 1.2's rows under ``superion_fbc`` and release 1.3's
rows, with the copy's paths, under ``superion_fbc_eco``. No new survivor.

CI
--

``scripts/ci.py`` now runs each step once the steps that it waits for have
ended, side by side within a count of cores, the layout chain (partition,
top, ECO, the ECO's layout sign-off) first and at the normal priority. It
runs the function sign-off at all three configurations, the flow through
detailed routing at both levels, the ECO stage, the layout sign-off of the
partition, the frozen top and the top after its ECOs, early sign-off on each
level's netlist and placement and on the ECO's netlist, the three
equivalence checks of synthesized and routed netlists, and the bench on
``rtl/`` and on the ECO's copy: 42 steps, against 32 in release 1.3.

Trials of ``.ci/run`` in clean clones with an empty home folder:

=========== ================= ===========================================================
Commit      Result            Cause and fix
=========== ================= ===========================================================
``5aa5ff1`` 37 passed, 4      the early sign-off of both tops on their netlists started
            failed, 38 min    before the partition's timing views were written and found
                              252 unconstrained endpoints; the function sign-offs of the
                              tops waited for cores until 28 minutes in (two of them were
                              stopped, so two more failed). Fixed in ``1411fa6`` and
                              ``cce0a45``.
``cce0a45`` 42 passed, 32 min the ECO's function sign-off waited 11 minutes for the
                              patched copy's cores; fixed in ``b76d17d``
=========== ================= ===========================================================

The ECO's layout sign-off (15 minutes) after the ECO stage (13 minutes in)
set the second trial's length. ``b76d17d`` makes the patched copy before any
other step starts, and ``df83621`` gives that layout sign-off 8 cores so that
its eight checks run side by side. Neither has been timed in a trial: the
machine was taken by the release run below. The scheduler was run with each
command replaced by a short sleep (all 42 steps passed) and with one failing
step (the seven steps that wait on it were reported as not run, and the rest
passed).

The release run
---------------

One ``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit
``b76d17d``, 108 minutes in all. It built every level and the ECO, with the
checks above (base netlist, ECO database) giving the same results, and
signed off the three configurations side by side at ``-j 5``:

.. code-block:: text

   SIGNOFF PASS scanout_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL superion_fbc (not signed off): 27 passed; failed: drc, lvs, levels; not applicable: frozen, rebuilt, faults
   signoff: failed: superion_fbc_eco superion_fbc

``make checks`` passed after them: reset X on the ECO's RTL and netlists,
flat clock tree, flat timing, scan shift through all 19 chains and the yield
rules (``check_rules: all rules met`` on the partition's and the ECO's final
DEF). The two tops failed for one cause, the make target's, not the design:

- The tops' DRC and LVS take the partition as a black box only once its
  own run has passed, and that run, beside them, had not yet ended.
  ``superion_fbc``'s LVS said ``inside/scanout_partition: nothing shows that
  this macro is clean``, its ``levels`` ``scanout_partition: no run of its
  own has judged this GDS``, and its DRC, which then looked inside the
  partition, found
  4,096 ``metal1_pin_Offgrid`` markers along the partitions' north edges
  (y = 457.56 µm), shapes that the partition's own run judges. Its power
  figure left the partitions out for the same reason: 52.26 mW, which
  ``--record`` wrote to ``runs/signoff.csv``; that line was not kept, and
  the file's other 19 figures of ``superion_fbc`` came out equal to release
  1.2's record.
- ``superion_fbc_eco``'s run was stopped by the kernel for lack of memory
  (``Out of memory: Killed process ... (python3) ... anon-rss:10793436kB``)
  while the three runs' DRC, LVS and RTL comparison shared the machine's
  47 GB, about 40 minutes in; it wrote no verdict. 22 of its checks had passed by
  then.

Commit ``9706d74`` makes ``make signoff`` sign off the partition first and
the tops one after the other at ``-j 8``, as in release 1.3. That order has
not yet been run as one ``make signoff``. In the same checkout, with the
partition's report written:

.. code-block:: text

   signoff run signoff/scanout_partition.toml --release
   SIGNOFF PASS scanout_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/superion_fbc_eco.toml --release
   PASS  frozen       7 of 7 items passed, 802 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS superion_fbc_eco: 32 passed; not applicable: rebuilt, faults

   signoff run signoff/superion_fbc.toml --only drc,lvs,levels --out build/signoff_rerun/superion_fbc
   PASS  lvs          13 of 13 items passed, 2798 s
   PASS  drc          3 of 3 items passed, 3802 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail scanout_partition: no run of its own has judged this GDS; see 'signoff help levels'

   signoff run signoff/superion_fbc.toml --release
   (started 05:40; 26 checks had passed, mutants and RTL comparison among
   them, and DRC and LVS were still running at 06:48, when this record was
   written)

With the partition's passed report in place, the frozen top's DRC (0
markers, the partition a black box ``passed in
build/signoff/scanout_partition/report.json``) and LVS passed. Its
``levels`` failed again with the same message, although
``build/signoff/scanout_partition/report.json`` said PASS on the same GDS
(its recorded input hashes equal those of the partition's release run).
The cause was not found: this run differs from the ECO's release run, where
``levels`` passed, in being a partial run (``--only``) with its output folder
outside ``build/signoff`` and ``build/release``. The frozen top's own
``levels`` verdict rests on its release run below.

The ECO's release run gave 26 of 30 and 20 of 20 mutants caught, coverage
passed, hold +0.027571 ns, setup 0, a wire length of 4,353,580 µm and 146.94
mW, release 1.3's figures, and the frozen figures 839 added, 45 removed, 0
resized, 0 moved and 510 nets rerouted against the goals' bounds. The bench
took 45 s (partition), 49 s (ECO) and 51 s (frozen top) inside these runs.

``make handoff`` and ``make handoff-readback`` then ran on these layouts.
The top's parasitics came from the ECO's stopped run, whose extraction had
ended: its three SPEF files equal the release run's apart from the date
line. The LEF, netlists and timing views of both levels and both port tables
came out byte for byte equal to release 1.3's hand-off, and the top's GDS of
the same geometry (``strmcmp``); the readback passed.
