Compressed record format
========================

The frame memory holds the panel as slices of 90 x 8 pixels. Each slice is
stored as a record of 112 words of 64 bits, and every line of the slice has a
slot of 14 words (896 bits) of its own. A line is decoded from its slot and
from the reconstructed pixels of the line above it in the same slice, so any
line can be fetched, decoded or rewritten alone. The decoder and the encoder
in this block, and the reference model, follow this page bit for bit.

Pixels and components
---------------------

A pixel is 30 bits with three components of 10 bits.

=========== ========= ===============
Component   Bits      Index ``k``
=========== ========= ===============
red         29:20     0
green       19:10     1
blue        9:0       2
=========== ========= ===============

Record layout
-------------

=========================== ==================================================
Item                        Value
=========================== ==================================================
Record of slice (r, c)      word ``GRAM_BASE + (16 r + c) x 112``
Slot of line y (0 to 7)     words ``14 y`` to ``14 y + 13`` of the record
Bit ``n`` of a line         bit ``63 - (n mod 64)`` of slot word ``n / 64``
Line budget                 896 bits; the encoder writes zeros after the code
Frame                       400 slice rows x 16 slice columns, 716,800 words
=========================== ==================================================

Bits are read most significant first. A decoder that reaches bit 896 of a
line reads zeros from there on, and never reads the next line's slot. Every
line decodes to exactly 90 pixels and consumes exactly 14 words, whatever its
bits hold, so a damaged or random record still decodes to 720 pixels.

Groups
------

A line is coded as 30 groups of three pixels, groups ``g = 0`` to ``29``
from the left. Pixel ``x`` of the line belongs to group ``x / 3``.

Before each group the decoder and the encoder hold the same state:

- ``U``, the bits used by the groups before it (``U = 0`` at group 0);
- ``q``, the quantization step (0 to 6), derived from ``U`` and ``g``;
- ``F``, the fallback flag, derived from ``U``, ``g`` and ``q``;
- ``H[0..31]``, the indexed-color history of 30-bit pixels, all zero at group 0.

Rate control
~~~~~~~~~~~~

The buffer model compares the bits used with a budget of 29 bits a group::

    D = U - 29 g                      (signed)
    q = 0 if D < -60
        1 if D < -40
        2 if D < -20
        3 if D < 0
        4 if D < 16
        5 if D < 32
        6 otherwise

At the start of a line ``D = 0``, so the first group uses ``q = 4``.

The largest residual that step ``q`` can produce has ``SMAX(q)`` bits, and
the size fields are ``W(q)`` bits wide. ``MAXL(q)`` is the longest normal
group at that step::

    q        0    1    2    3    4    5    6
    SMAX    11   11   10    9    8    7    6
    W        4    4    4    4    4    3    3
    MAXL   115  115  106   97   88   76   67

    MAXL(q) = 2 + 2 + 3 W(q) + 9 SMAX(q)

The group is a fallback group exactly when::

    F = U + MAXL(q) + 27 (29 - g) > 896

A fallback group is 27 bits and has no header. Since every line can be coded
as 30 fallback groups in 810 bits, ``U + 27 (30 - g) <= 896`` holds before
every group of a line that the encoder wrote, so the 896-bit budget holds
for any input.

Group codes
~~~~~~~~~~~

When ``F`` is 0, the group starts with a two-bit mode.

====== ========================== =====================================
Mode   Name                       Fields after the mode
====== ========================== =====================================
00     median-adaptive (MAP)      three size fields, then residuals
01     block prediction (BP)      two-bit vector ``v``, three size
                                  fields, then residuals
10     indexed color (ICH)        three five-bit history indices
11     reserved                   decoded as MAP
====== ========================== =====================================

Size and residual fields (MAP and BP):

- size fields ``S0``, ``S1``, ``S2`` of ``W(q)`` bits each, one a component;
- then, for component 0, the residuals of pixels 0, 1 and 2 of the group,
  ``S0`` bits each; then component 1 with ``S1`` bits each, then
  component 2 with ``S2`` bits each;
- a residual of ``S`` bits is two's complement. ``S = 0`` means that the
  three residuals of that component are zero and take no bits.

The group length is ``L = 2 + (2 if BP) + 3 W(q) + 3 (S0 + S1 + S2)``, or
``L = 17`` for ICH and ``L = 27`` for a fallback group. A decoder accepts any
size value that the field can hold, also above ``SMAX(q)``.

ICH fields: indices ``I0``, ``I1``, ``I2`` for pixels 0, 1 and 2, each a
position in ``H`` as it stood at the start of the group.

Fallback fields: for component 0, the three most significant bits of pixels
0, 1 and 2, then component 1, then component 2 (27 bits).

After the group, ``U = U + L``.

Reconstruction
--------------

``R(x, y)`` is the reconstructed value of one component at pixel ``x`` of
line ``y`` of the slice. Every component is reconstructed alone by the same
rules.

Median-adaptive prediction uses the left, upper and upper-left neighbours::

    y > 0, x > 0:  a = R(x-1, y)    b = R(x, y-1)    c = R(x-1, y-1)
    y > 0, x = 0:  a = b = c = R(0, y-1)
    y = 0, x > 0:  a = b = c = R(x-1, 0)
    y = 0, x = 0:  a = b = c = 512

    P = min(a, b)  if c >= max(a, b)
        max(a, b)  if c <= min(a, b)
        a + b - c  otherwise

Block prediction with vector code ``v`` (0 to 3) takes the pixel ``3 (v + 1)``
places to the left on the same line::

    P = R(x - 3 (v + 1), y)  if x >= 3 (v + 1)
        512                  otherwise

For MAP and BP the residual ``e`` read from the group is dequantized and
added::

    d = e x 2^q, limited to -1024 .. 1023
    R = P + d, limited to 0 .. 1023

For ICH the three components of pixel ``i`` of the group are those of
``H[Ii]``. For a fallback group the component with stored bits ``t`` is
``R = 128 t + 64``.

History update
~~~~~~~~~~~~~~

After every group that is not ICH, its three reconstructed pixels enter the
history in order, so that ``H[0]`` is pixel 2, ``H[1]`` pixel 1, ``H[2]``
pixel 0, and the older entries move three places on (``H[j+3]`` takes the
old ``H[j]``, and the last three fall out). An ICH group leaves the history
as it was.

Encoder decisions
-----------------

The decoder follows any legal choice. The encoder of this block, and the
reference model that checks it, choose as follows, so that a record written by
the recompress path is predictable bit for bit.

For each group, with ``O(x)`` the source pixel:

1. If ``F`` is 1, the group is a fallback group, with ``t = O >> 7`` for every
   component.
2. Otherwise, if every one of the three source pixels equals some entry of
   ``H``, the group is ICH, and each index is the lowest one whose entry
   equals the pixel.
3. Otherwise the choice between MAP and BP is made on source pixels alone,
   without reconstructed values, so that it stays off the pixel loop:

   - ``CM`` is the sum over the group's nine components of
     ``|O - MED|``, where ``MED`` is the median-adaptive prediction computed
     from source pixels (``O`` in place of ``R`` in the neighbour rules,
     with line ``y - 1`` of the merged slice above);
   - ``CB(v)``, for ``v`` = 0 to 3, is the sum of ``|O(x) - O(x - 3 (v + 1))|``,
     with 512 where ``x < 3 (v + 1)``;
   - the group is MAP if ``CM <= CB(v)`` for every ``v``, else BP with the
     lowest ``v`` of least ``CB``.

Quantization of a residual ``r = O - P`` (``P`` from reconstructed values)::

    h  = 2^q / 2 (rounded down)
    e  = (r + h) >> q            if r >= 0
       = -((-r + h) >> q)        if r < 0

The size field of a component is the least ``S`` such that all three of its
residuals lie in ``-2^(S-1) .. 2^(S-1) - 1``, or 0 when all three are zero.
The reconstruction then follows the decoder's rules, so the encoder's
``R`` equals what any decoder will produce. ``|e|`` never needs more than
``SMAX(q)`` bits, so a normal group is never longer than ``MAXL(q)``.

The encoder writes zeros into the rest of each slot.
