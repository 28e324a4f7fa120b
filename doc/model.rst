Reference model
===============

The reference model is a Python 3.11 package in ``model/`` that follows the
page *Compressed record format* bit for bit and plays the recompression of
windows on a small frame memory. The testbenches compare the design with it
through the case files in ``tests/cases/``, and you can call it directly when
you debug a decoder or encoder lane.

Modules
-------

=================== ============================================================
Module              Contents
=================== ============================================================
``codec.py``        line and record encoder and decoder, group trace
``scenario.py``     frame memory, slice records, windows, host pixel order,
                    slice versions
``images.py``       test content (text, gradients, photo-like ramps, flat
                    color, noise, full-range edges)
``make_cases.py``   the case table and the case file writer
``decode_dump.py``  command-line group trace of a record line
``writeback.py``    cycle model of the recompress path's GRAM traffic against
                    scanout, with spare record slots
``test_*.py``       tests of the codec, the scenario and the committed cases
=================== ============================================================

Run the modules from the repository root as a package (``python3 -m
model.make_cases``), because they import each other as ``model.*``.

Codec
-----

Pixels are 30-bit integers with red in bits 29:20. Words are 64-bit
integers, and a line slot is a list of 14 of them.

========================================================== ====================================
Function                                                   Result
========================================================== ====================================
``decode_line(words, above)``                              90 pixels of the line
``encode_line(source, above_source, above_recon)``         14 words and 90 reconstructed pixels
``decode_record(words112)``                                8 lines of 90 pixels
``encode_record(source_lines, first_line, old_words112)``  112 words and 8 reconstructed lines
``line_trace(words, above)``                               one dictionary per group
========================================================== ====================================

``above`` is the reconstructed line above in the slice, or ``None`` for line
0. ``decode_line`` accepts any bits. Past bit 896 it reads zeros, it takes size
fields above ``SMAX(q)``, and it decodes the reserved mode as MAP, so a random
record still gives 720 pixels.

``encode_record`` copies the slots of lines above ``first_line`` from
``old_words112`` unchanged. Their decoded pixels become both the source and
the reconstruction above ``first_line``. Each later line is then predicted
from the reconstruction of the line before it, while the mode choice uses the
previous merged source line. ``first_line`` can be 0 to 8, and
``old_words112`` can be ``None`` when it is 0.

A trace entry holds these keys:

=========== ===================================================================
Key         Value
=========== ===================================================================
``g``       group, 0 to 29
``U``       bits used before the group
``q``       quantization step
``F``       fallback flag (0 or 1)
``mode``    ``MAP``, ``BP``, ``ICH`` or ``FB``
``code``    the two mode bits, or ``None`` for a fallback group (3 is the
            reserved code, decoded as MAP)
``v``       block prediction vector, or ``None``
``sizes``   the three size fields of MAP and BP, else ``None``
``indices`` the three history indices of ICH, else ``None``
``L``       group length in bits
``pixels``  the three reconstructed pixels
=========== ===================================================================

To print the trace of a stored line, pass a hex word file to the dump tool.
The lines above the chosen one are decoded first to give the prediction::

    python3 -m model.decode_dump tests/cases/workload/records.hex --record 5 --line 3

The pixel columns are printed as red, green and blue in hex.

Scenario
--------

A ``Scenario`` holds a frame memory as a dictionary from word address to
word. The record of slice ``(r, c)`` starts at ``GRAM_BASE + (16 r + c) x
112``. ``load_image`` encodes a panel image of ``ACTIVE_LINES`` lines of
1440 pixels into the initial records, and ``load_words`` replaces one record
by arbitrary words.

``run_window(x1, y1, width, height, content)`` recompresses a window in the
order of the host port. It visits the touched slice rows from the top and
the slices of a row from the left. For each slice it takes the window's
pixels in raster order from ``content`` (``height`` lists of ``width``
pixels) and appends them to the host pixel list. It decodes the stored
record, overlays the host pixels and calls ``encode_record`` with the first
window line inside that slice as ``first_line``. The window start address is
``1440 y1 + x1`` with a page width of 1440.

Every record written by a window becomes a new version of its slice.
Version 0 is the initial record, so a slice that two windows touch has
versions 0, 1 and 2. The model applies every window in full. When a testbench
aborts a window with a reset, it must accept either the old or the new
version of the slices that the window touches.

Write-back timing
-----------------

``writeback.py`` follows the recompress path cycle by cycle for the rate
figures of *Superion-FBC design plan*. It models the line strobes and the
prefetch of 224 words a line, the port frames of three cycles with the
prefetch's urgency, the eight-word read credit and the four-word copy
credit, a decoder and an encoder of one pixel a cycle with the 1024-pixel
merge buffer between them, the single record buffer, the zone rule, the
spares and the copies with their port order. GRAM words carry a tag of the record that wrote them instead of data.
Read data returns four cycles after the grant. The host port is not
modelled, and host pixels are taken to be always there. Nor is the rule that
puts a write home first when the prefetch is in the zone of its row,
because a home write never meets the prefetch of its row in these runs,
which the model checks.

``tall_window(columns, start)`` runs a window of one to four slice columns
and returns the write-back ends, the ``narrow_window_px_per_kcycle`` figure
(``rate()``), the most spares in use, the records sent through spares, the
cycles that a finished record waited for a spare, and two checks: home
writes that met the prefetch of a line of their row, and late lines. To
print the table of the plan, run::

    python3 -m model.writeback --rows 400 --top-row 0 --step 99 --spares 8
    python3 -m model.writeback --rows 400 --top-row 0 --step 396 --spares 0

The first takes about half an hour and the second about ten minutes. A run
can also stop at a core reset (``reset_at``), and then gives the torn and
lost records, or take a host or APB abort (``abort_at``). An abort drops the
records that are not decided and those in spares whose copy has not
started, marks them ``dropped``, and runs on until the write and the copy
under way end. Each record also keeps the cycle at which its copy started
(``copy_start``).

With the engine alone the model gives 1020 pixels a kilocycle, against 1022
from the ``workload`` run, and one column without spares 228 (235 from the
``narrow_window`` run on 24 lines).

Case files
----------

``make cases`` runs ``model/make_cases.py``, which writes one folder a case
into ``tests/cases/``. The case table at the top of that script sets the
image, the windows and the line counts of each case. Every file is plain hex
for ``$readmemh`` with one value a line, lower case, no prefix and no address
lines. 32-bit values have 8 digits and 64-bit words 16.

=========================== ========================================================
File                        Contents
=========================== ========================================================
``params.hex``              16 words, listed below
``gram.hex``                the initial records of all slices from ``GRAM_BASE``,
                            ``ACTIVE_LINES / 8 x 16 x 112`` words
``windows.hex``             8 words a window: start address, page width, width,
                            height, ``x1``, ``y1``, index of its first pixel in
                            ``host.hex``, number of host pixels
``host.hex``                host pixels of all windows in send order
``version_index.hex``       one word a slice ``s = 16 r + c``: first version index in
                            bits 31:8, version count in bits 7:0
``records.hex``             112 words for each version, in version index order
``first_line.hex``          first rewritten line of each version (8 for version 0)
``pixels.hex``              720 decoded pixels for each version, line by line, which
                            scanout must show while that version is stored
``last_record.hex``         ``last_slice`` only: the word address of the last word of
                            a full 1440 x 3200 frame (``GRAM_BASE + 716,799``)
=========================== ========================================================

======= ============================================
Word    ``params.hex``
======= ============================================
0       ``GRAM_BASE``
1       ``BLANK_LINES``
2       ``ACTIVE_LINES``
3       frames to run
4       number of windows
5       slices in the case (``ACTIVE_LINES / 8 x 16``)
6       total versions
7       host pixel count
8       seed
9-15    reserved, 0
======= ============================================

The cases are listed below. ``GRAM_BASE`` is 0x10000 and ``BLANK_LINES`` is
2 unless the table says otherwise. Windows are given as ``width x height``
at ``(x1, y1)``.

=================== ====== ====== ============================================ ========
Case                Active Frames Windows                                      Versions
=================== ====== ====== ============================================ ========
``workload``        24     3      40x24 at (115, 0), (475, 0) and (835, 0),    60
                                  44x24 at (1195, 0)
``reset_core``      16     2      40x16 at (100, 0), 40x8 at (600, 8)          36
``reset_host``      16     2      as ``reset_core``                            36
``reset_apb``       16     2      as ``reset_core``                            36
``gram_stall``      24     2      none                                         48
``straddle``        24     2      80x8 at (320, 8), slice columns 3 and 4      50
``back_to_back``    16     2      30x4 at (190, 9), then 30x6 at (230, 10),    34
                                  both in slice (1, 2)
``worst_case``      16     2      90x8 of noise at (630, 8)                    33
``first_frame``     16     2      none, ``BLANK_LINES`` 3                      32
``random_record``   16     2      40x4 at (470, 10) on a random record         33
``last_slice``      16     2      90x8 at (1350, 8), ``GRAM_BASE`` 0           33
``narrow_window``   24     3      40x24 at (500, 0)                            51
``narrow_window_1`` 32     6      40x24 at (500, 8), four times                76
``narrow_window_2`` 32     6      80x24 at (500, 8), four times                88
``narrow_window_4`` 32     6      260x24 at (500, 8), four times               112
``reset_copy``      32     8      40x16 at (140, 8), 40x12 at (500, 12),       79
                                  80x24 at (860, 8), 80x16 at (1220, 8),
                                  40x8 at (320, 16)
=================== ====== ====== ============================================ ========

The workload windows touch 12 slices, or 8,640 recompressed slice pixels,
with host pixels covering 320 or 352 of each slice's 720. The initial images
mix one kind of content a slice, so every case but ``worst_case`` holds all
four group kinds. ``worst_case`` is made of noise and of slices in which
black and full white alternate pixel by pixel. In ``random_record`` the
records of slices (1, 2), (1, 5), (1, 9) and (1, 14) are random words, and
their versions come from decoding those bits.

Note that the encoder falls back often on busy content. The rate control
aims at 29 bits a group, but a normal group is only allowed while the line
can still end in fallback groups after a worst-case ``MAXL(q)``, so lines
that spend their budget turn to fallback in their second half. About 60% of
the groups in the workload images are fallback groups.

Quality
-------

The codec is lossy at a fixed 896 bits a slice line. Its quality on the
testbench images is measured on the initial panel image of every case, which
the model rebuilds from the case table and the case's seed. Each slice is
encoded as a whole record (``first_line`` 0) and decoded again. PSNR is taken
over the three 10-bit components with a peak of 1023, the worst error is the
largest difference in one component, and the fallback share counts the groups
of every line. You can run the measurement with ``make model-quality``, which
prints the tables below and writes them to ``build/model/quality.rst``.

=================== ====== ======= =========== ===============
Image               Slices PSNR    Worst error Fallback groups
=================== ====== ======= =========== ===============
``workload``        48     29.3 dB 64          59.1%
``reset_core``      32     29.3 dB 64          57.2%
``reset_host``      32     29.2 dB 64          58.1%
``reset_apb``       32     29.6 dB 64          57.5%
``gram_stall``      48     29.4 dB 64          57.0%
``straddle``        48     29.1 dB 64          61.6%
``back_to_back``    32     29.4 dB 64          57.6%
``worst_case``      32     26.1 dB 64          95.0%
``first_frame``     32     29.6 dB 64          56.4%
``random_record``   32     29.5 dB 64          57.8%
``last_slice``      32     29.0 dB 64          62.3%
``narrow_window``   48     29.3 dB 64          60.4%
``narrow_window_1`` 64     29.3 dB 64          59.6%
``narrow_window_2`` 64     29.4 dB 64          58.0%
``narrow_window_4`` 64     29.2 dB 64          59.6%
``reset_copy``      64     29.4 dB 64          58.9%
all                 704    29.1 dB 64          60.5%
=================== ====== ======= =========== ===============

``worst_case`` holds only noise and alternating black and white, and
``random_record`` is measured on its image before the four random records
replace their slices. By kind of content, over the same 704 slices:

======== ====== ======= =========== ===============
Content  Slices PSNR    Worst error Fallback groups
======== ====== ======= =========== ===============
flat     84     41.8 dB 63          4.7%
gradient 168    33.3 dB 64          26.9%
photo    84     29.2 dB 64          61.1%
noise    100    29.1 dB 64          93.4%
edges    100    24.3 dB 64          96.7%
text     168    29.6 dB 64          80.6%
======== ====== ======= =========== ===============

A fallback group keeps the three most significant bits of each component
(``R = 128 t + 64``), so any slice with fallback groups reaches the worst
error of 64. Flat slices lose little, but they are not coded exactly either:
every line starts at quantization step 4, and on some colors a flat line
spends its budget before the end and finishes in fallback groups. Noise and
text fall back in most groups and come out near 28.9 dB, the PSNR of uniform
values cut to 3 bits. Pixel-wide black and white edges lose more (24.3 dB),
because a fallback group gives 64 for black and 960 for white.

Tests
-----

``make model-test`` runs the model tests. They cover round trips on flat,
gradient, noise, text-like and full-range content, the 896-bit budget and the
zero fill of every encoded line, the error bound of each group, hand-worked
bit patterns of every group kind, partial records for every first line,
random records, and all mode codes. The write-back tests check that one
column without spares misses 892 pixels a kilocycle, that one, two and three
columns meet it at every start with no wait for a spare on windows of 160
lines, that four columns meet it in step with scanout on full-height windows
started at three points, that a spare area over the frame or a frame past
the 20-bit address space is refused, that no copy starts before its spare
has been written, and what a core reset during a copy or a write to a spare,
and an abort during a copy or with spares in use, leave in the frame
memory. They
also rebuild every case and compare
it with the committed files, so you must run ``make cases`` and commit its
output after you change the codec or the case table. The tests need pytest.
