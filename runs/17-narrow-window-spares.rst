Spare record slots for the narrow window
========================================

Design review row R-12 found that a tall window of one slice column ran at
235 pixels a kilocycle, because each finished record waited in the record
buffer until scanout left its row. The fix, eight spare record slots in GRAM
with a copy home, was specified in the plan and the interface and reviewed
(rows R-17 to R-29). This record covers its RTL and the bench runs that judge
it, up to commit ``a85d56e``.

The first RTL with the spares followed the specification as it stood before
the review. Against the independent bench cases it gave these results:

.. code-block:: text

   window 0 from -1287 cycles after the prefetch entered the zone of row 1: 3 write-backs, 857 pixels a kilocycle
   FIGURE narrow_window_1_px_per_kcycle 845
   FIGURE narrow_window_4_px_per_kcycle 864
   ERROR watchdog: the run did not end within 1964358 ns

Traces of the engine's stages showed three causes:

- The decoder of the second record stopped for about 260 cycles while the
  first record's write home had the port ahead of the engine's reads. The
  RTL gave a write home that priority one line before the zone of its row,
  where the plan's port order gives it only inside the zone, and at that
  point the prefetch was not yet waiting for the write.
- The host FIFO held ``host_ready`` low with the FIFO half empty. Its fill
  level was the difference of two nine-bit pointers taken at ten bits, so
  from the write pointer's wrap to the read pointer's it read over 255. The
  inner slices of a four-column window drained the FIFO and then waited for
  the host. The same fault was in the RTL before the spares, where it cost
  the workload a little rate.
- After an APB reset during a copy, the engine emptied the host FIFO only
  once its drain ended, after the copies, and so dropped the pixels that the
  host had sent for the next window meanwhile. That window never ended.

The fixes were a write-priority window equal to the zone, the fill level at
nine bits, and the host FIFO emptied at the APB reset itself. The rest of the
amended rules went in with them: ``STATUS.BUSY`` also follows the engine's
active level and so refuses ``SPARE_BASE``, ``START`` and the guarded
registers while writes or copies run, a host or APB reset drops every spare
whose copy has not read it, a start waits until scanout takes a new
``GRAM_BASE``, ``TORN`` comes from the home-write level, and the copy FIFO
holds eight words. The write-back model was given the eight-word FIFO too,
and its full-height sweep gave the plan's table unchanged.

======================================== ============= ============
Figure (testbench)                       Before        After
======================================== ============= ============
``narrow_window_1_px_per_kcycle``        845           1045
``narrow_window_2_px_per_kcycle``        900           989
``narrow_window_4_px_per_kcycle``        864           913
``narrow_window_px_per_kcycle`` (24 lines) 1139        1141
``recompress_px_per_kcycle`` (workload)  1113          1131
Bench runs passing                       10 of 12      12 of 12
Top cells in the placed layout           1.734 mm²     1.857 mm²
Top utilization                          61.3%         64.6%
======================================== ============= ============

The bench's checks of the amended rules were written from the interface by
an author other than the RTL's, and failed on the RTL before these changes as
*Verification* lists. A sign-off run of the design, bench, coverage and
mutant checks passed on the new RTL, with 99.5% of lines and 98.6% of
branches covered, and 26 of 30 mutants of the general draw and 20 of 20 of
the control draw caught. A trial layout of the top routed with
+0.267 ns setup and +0.045 ns hold slack at sign-off (``--only
slack,electrical``), and its crossing check passed.

The spares added about 1,000 flops to the top, 512 of them in the copy FIFO,
and 7% to its cells. The top's core was not enlarged, so its utilization rose
to 64.6%, inside the floorplan check's 3-point margin around 62%. Keeping 62%
would have taken the outline from 7.77 to about 7.92 mm².
