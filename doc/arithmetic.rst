TQR slice arithmetic
====================

The slice turns each unit's original and prediction samples into quantized
levels and reconstructed samples with integer arithmetic only. Every result
at the ports is bit-exact to the reference model in ``model/tqr_model.py``,
which follows this page pass by pass. The kernel tables and every scale and
shift table named here are typed into ``model/tables.py``, and the RTL takes
its figures from there.

The arithmetic is that of the AVS3 video standard (Information technology -
Intelligent media coding - Part 2: Video) for 10-bit luma. The normative parts
are its inverse quantization (scaling) process, its inverse transform process
with the implicit selected transform and the sub-block transform, and its
reconstruction process. The standard leaves the forward transform, the
quantizer and the choice of levels to the encoder, and the rules for those
below are the slice's own. The standard's text was not at hand when this page
was written, so no clause numbers are given. The figures and normative rules
were read from the AVS reference software for the standard (HPM, the phase-2
releases that carry the implicit selected transform and the sub-block
transform). The kernels and the inverse transform were also compared with an
independent decoder of the standard, which agrees.

Notation
--------

All values are two's complement integers. ``a >> s`` is an arithmetic shift,
so it rounds toward minus infinity. ``rnd(s)`` is ``1 << (s - 1)``.
``clip16(x)`` limits ``x`` to -32768..32767 and ``clip11(x)`` to -1024..1023.
``N`` is the length of a one-dimensional transform, and a kernel table
``K[N][k][n]`` has output frequency ``k`` in its rows and sample ``n`` in its
columns.

Residual and region
-------------------

The residual is ``r[y][x] = orig[y][x] - pred[y][x]``, which lies in
-1023..1023 and is held as an 11-bit signed value. The descriptor's split
selects a region of ``w`` x ``h`` samples at ``(x0, y0)``, as the interface
description gives. Only ``r[y0 + i][x0 + j]`` for ``0 <= i < h`` and
``0 <= j < w`` enters the transform. The residual outside the region is
ignored, and the reconstruction there equals the prediction.

Kernel selection
----------------

Each direction has its own kernel. The horizontal kernel ``KH`` has length
``w`` and the vertical kernel ``KV`` has length ``h``. An implicit-selection
unit is described under *Implicit selection*.

.. list-table::
   :header-rows: 1

   * - unit
     - ``KH``
     - ``KV``
   * - no split, implicit selection with ``desc_implicit`` = 1
     - DST-VII
     - DST-VII
   * - no split, every other case
     - DCT-II
     - DCT-II
   * - vertical split (column band), position 0 (left)
     - DCT-VIII
     - DST-VII
   * - vertical split (column band), position 1 (right)
     - DST-VII
     - DST-VII
   * - horizontal split (row band), position 0 (top)
     - DST-VII
     - DCT-VIII
   * - horizontal split (row band), position 1 (bottom)
     - DST-VII
     - DST-VII

For a split unit the standard then replaces the kernel of every direction in
which the unit side is 32 by DCT-II. ``KH`` becomes DCT-II when ``W`` = 32,
and ``KV`` becomes DCT-II when ``H`` = 32. The test is on the unit side, not
on the region side. A half split of a 32 x 32 unit therefore uses a 16-point
DCT-II across the split and a 32-point DCT-II along it. As a result the slice
uses DCT-VIII at 4 and 8 points and DST-VII at 4, 8 and 16 points only. The
32-point DST-VII table is kept for completeness.

DCT-VIII from DST-VII
~~~~~~~~~~~~~~~~~~~~~

The slice holds no DCT-VIII table. It derives the kernel from DST-VII as
``DCT8[N][k][n] = (-1)^k * DST7[N][k][N-1-n]``, which equals the standard's
DCT-VIII table at every size (a model test checks 4, 8, 16 and 32 points).

The sign must be applied to each product before accumulation and rounding.
A forward DCT-VIII output is

``y[k] = (sum_n (-1)^k * DST7[N][k][N-1-n] * x[n] + rnd(s)) >> s``

and an inverse DCT-VIII output is

``x[n] = (sum_k (-1)^k * DST7[N][k][N-1-n] * y[k] + rnd(s)) >> s``.

Negating a rounded output is wrong, because ``-((a + rnd) >> s)`` differs from
``(-a + rnd) >> s`` whenever ``a`` is an odd multiple of ``2^(s-1)``. In the
forward engine the inputs are taken in reverse order and the odd rows
subtract their products. In the inverse engine each lane reads column
``N-1-n`` and the odd inputs subtract their products. Do not negate an input
value before the multiplier, because -32768 has no 16-bit negation.

Forward transform
-----------------

The row pass runs along each region row with ``KH`` and the column pass runs
down each column of its result with ``KV``.

``t[i][k] = clip16((sum_j KH[w][k][j] * r[y0+i][x0+j] + rnd(s1)) >> s1)``

``c[m][k] = clip16((sum_i KV[h][m][i] * t[i][k] + rnd(s2)) >> s2)``

Here ``k`` is the horizontal and ``m`` the vertical frequency of coefficient
``c[m][k]``.

.. list-table::
   :header-rows: 1

   * - length
     - 4
     - 8
     - 16
     - 32
   * - ``s1`` (row pass, by ``w``)
     - 2
     - 3
     - 4
     - 5
   * - ``s2`` (column pass, by ``h``)
     - 7
     - 8
     - 9
     - 10

So ``s1 = log2(w) + bitdepth - 10`` and ``s2 = log2(h) + 5``. The standard
does not fix these, and the values are those of the reference encoder. Both
clips are part of the model. With an 11-bit residual neither clip can change a
value, because no kernel row has an absolute sum above ``32 * N``, so each
pass output stays within -32736..32736.

Quantization
------------

Each coefficient becomes a level

``level = sign(c) * ((|c| * M + (D << (S - 9))) >> S)``

where ``sign(0)`` gives a level of 0. ``D`` is the dead-zone offset in units
of 1/512, the intra field of ``DEADZONE`` (reset value 171) for an intra unit
and the inter field (reset value 85) for an inter unit. ``M`` and ``S``
depend on the QP and the region size. Let ``L = (log2(w) + log2(h)) >> 1``.

.. list-table::
   :header-rows: 1

   * - ``log2(w) + log2(h)``
     - ``M``
     - ``S``
   * - even
     - ``QUANT_SCALE[qp]``
     - ``14 + (15 - bitdepth - L)``, which is ``19 - L``
   * - odd
     - ``QUANT_SCALE[qp] * 181``
     - ``14 + (15 - bitdepth - L) + 7``, which is ``26 - L``

``QUANT_SCALE`` holds the 80 scales for QP 0 to 79, from 16302 at QP 0 to 18
at QP 79. The factor 181/128 restores the gain of a region whose area is an
odd power of two. ``S`` lies between 14 (32 x 32) and 24 (4 x 8 and 8 x 4).
The largest level magnitude is 32604 (32 x 32, QP 0, ``|c|`` = 32768), so a
level always fits in 16 bits and no clip is needed. The product ``|c| * M``
needs up to 37 bits in the odd case and 29 bits in the even case.

The quantizer also counts the nonzero levels of the region.

Implicit selection
------------------

A decoder of the standard does not read the kernel of an intra unit without a
split. It counts the nonzero levels of the block and takes DST-VII in both
directions when the count is odd and DCT-II when it is even. For a block with
a side of 32 it takes DCT-II whenever a nonzero level lies outside the
top-left 16 x 16 levels, whatever the count.

An implicit-selection unit is an intra unit without a split, of any size, with
``CONTROL.IMPLICIT_EN`` = 1 in the settings that it was accepted with. Its
``desc_implicit`` flag asks for DST-VII (1) or DCT-II (0). DST-VII can be asked
for only when both ``W`` and ``H`` are at most 16. On a unit with a side of 32
the flag is rejected with code 5, because the adjustment below places a level
outside the top-left 16 x 16 levels and the decoder would then take DCT-II.

Parity adjustment
~~~~~~~~~~~~~~~~~

The slice adjusts every implicit-selection unit, whatever its
``desc_implicit`` flag, and no other unit. The required parity is odd when
``desc_implicit`` = 1 and even when it is 0. If the count has the wrong parity,
the level ``v`` at the last position of the block (``m = h - 1``,
``k = w - 1``) is replaced. A level of 0 becomes +1, and any other level
becomes 0. The count then changes by one and has the required parity. Both the
``coef_`` output and the dequantizer see the adjusted level.

For a unit with a side of 32 and ``desc_implicit`` = 0 this also gives what the
decoder takes. Either the count becomes even, or the new level +1 lies outside
the top-left 16 x 16 levels. The rule of where and how to adjust is the
slice's own, because the standard leaves the choice of levels to the encoder.

Dequantization
--------------

Each level becomes a coefficient for the inverse transform, as the standard
specifies.

``d = clip16((level * DEQUANT_SCALE[qp] + rnd(T)) >> T)``

``T = DEQUANT_SHIFT[qp] - (15 - bitdepth - L) + 1``, which is
``DEQUANT_SHIFT[qp] + L - 4``

When ``log2(w) + log2(h)`` is odd the result is scaled once more, after the
clip, as ``d = (d * 181 + 128) >> 8``, so it lies within -23168..23167. ``DEQUANT_SCALE`` and ``DEQUANT_SHIFT``
hold 80 entries each. ``T`` lies between 3 (QP 72 to 79 at 4 x 4) and 15
(QP 0 to 7 at 32 x 32), so the rounding term is always present. The product
``level * DEQUANT_SCALE[qp]`` needs up to 32 bits with sign.

Inverse transform
-----------------

The first pass runs down each column with ``KV`` transposed, and the second
pass along each row with ``KH`` transposed, as the standard specifies.

``u[i][k] = clip16((sum_m KV[h][m][i] * d[m][k] + 16) >> 5)``

``e[i][j] = clip11((sum_k KH[w][k][j] * u[i][k] + 512) >> 10)``

The shifts are 5 and ``20 - bitdepth`` = 10. The first clip is to 16 bits and
the second to -1024..1023, as in the standard. A 16-bit clip in the second pass
gives the same reconstructed samples, because the reconstruction clips to
0..1023 and the prediction lies in 0..1023.

Reconstruction
--------------

``rec[y][x] = clip(pred[y][x] + e[y - y0][x - x0], 0, 1023)`` inside the
region, and ``rec[y][x] = pred[y][x]`` outside it.

Scope
-----

The slice covers what the interface describes and assumes that the sequence
and picture turn off the other tools that act on these passes. These are the
secondary transforms (including the alternative 4 x 4 intra transform),
weighted quantization, implicit transform skip and the position-based
transform of the first phase. Chroma, rate-distortion optimized quantization
and the entropy coder lie outside the slice.
