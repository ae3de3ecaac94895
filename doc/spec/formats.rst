Coordinates and data formats
============================

Coordinates
-----------

A stripe is 1,024 pixels wide and a band is 64 lines tall. The x axis runs
along a line and y counts lines, so y grows towards later lines. Pixel column
``i`` covers ``[i, i+1)`` and its sample point is its centre, ``i + 1/2``.
Positions are given in units of 1/64 pixel, written q below, so the sample
point of pixel ``(i, j)`` is ``(64i + 32, 64j + 32)`` q.

Figure x coordinates are relative to the left edge of the stripe and figure y
coordinates to the first line of the band that the figure message belongs to.
Both may lie outside the stripe or band, because a figure that crosses an edge
is sent whole.

A bin is 8 x 8 pixels. Bin ``(r, c)`` has ``r`` in 0..7 and ``c`` in 0..127
and its origin at ``(8c, 8r)`` pixels. Its clip region R is the bin grown by
7 pixels on every side, ``[8c-7, 8c+15] x [8r-7, 8r+15]`` pixels.

Wedges and vertices
-------------------

The wedge of type ``a`` (-1, 0 or +1) at vertex ``v`` is

.. code-block:: text

   W_a(v) = { (x, y) : y >= v_y  and  x - v_x >= a (y - v_y) }

A trapezoid has a bottom edge at ``y0``, a top edge at ``y1 > y0``, a left side
through ``(xl, y0)`` of type ``al`` and a right side through ``(xr, y0)`` of type
``ar``. With ``h = y1 - y0`` its indicator is

.. code-block:: text

   W_al(xl, y0) - W_ar(xr, y0) - W_al(xl + al h, y1) + W_ar(xr + ar h, y1)

so its four vertices carry signs +1, -1, -1 and +1 in that order.

Type codes are two bits wide and used everywhere below.

=====  ======
code   type
=====  ======
00     0 (vertical side)
01     +1 (x grows with y)
11     -1 (x falls as y grows)
10     illegal
=====  ======

Figure record
-------------

A figure record is 16 bytes, sent little-endian as one 128-bit word.

=========  =======  ==========================================================
bits       field    meaning
=========  =======  ==========================================================
19:0       xl       x of the left side at y0, signed, q
39:20      xr       x of the right side at y0, signed, q
59:40      y0       bottom edge, signed, q, band-relative
79:60      y1       top edge, signed, q, band-relative
81:80      al       type of the left side
83:82      ar       type of the right side
84         layer    pattern layer, 0 or 1 (see "Layers and transmission")
127:85     --       reserved, must be 0
=========  =======  ==========================================================

The decoder checks a record in this order and the first failing check decides
its counter. With ``xl1 = xl + al h`` and ``xr1 = xr + ar h``:

1. Malformed: a reserved bit set, an illegal type code, the layer bit set
   while CONTROL bit 1 (tri-tone mode) is clear, ``y1 < y0``, ``xl > xr`` or
   ``xl1 > xr1``.
2. Degenerate: ``y1 = y0``, or ``xl = xr`` and ``xl1 = xr1``.

A record that fails either check is dropped and counted. It never faults its
band. Sides that touch at one end only, such as a triangle, are legal.

Layers and transmission
-----------------------

A binary or attenuated phase-shift mask has one kind of figure on a
background. A tri-tone mask has two, for example an attenuating film and
chrome on clear quartz, and each figure record names its layer. Every layer
has its own complex transmission, ``t_0`` (TFIG0) and ``t_1`` (TFIG1), and
the background has ``t_bg`` (TBG). With ``S_k,l(p)`` the corner sum of
kernel ``k`` at pixel ``p`` over the vertices of layer ``l``, the amplitude
is

.. code-block:: text

   A_k(p) = t_bg D_k + d_0 S_k,0(p) + d_1 S_k,1(p)      d_l = sat18(t_l - t_bg)

so the transmission is ``t_bg`` outside every figure and ``t_l`` inside a
figure of layer ``l``. "Pixel combiner" gives the fixed-point form.

The layer-1 term exists only in tri-tone mode. While CONTROL bit 1 is clear,
the decoder drops every record with the layer bit set as malformed and
counts it, as release 1.2 does, so a band loaded with the bit clear has
``S_k,1 = 0`` at every pixel and renders exactly as in release 1.2. The bit
is read when a record is checked, not when its band renders (interface
specification, "Tri-tone masks").

Figures are not expected to overlap, within a layer or across the two
layers. If they do, each figure adds its own step ``d_l`` wherever it lies.
Two overlapping figures of layer 0 give ``t_bg + 2 d_0``, and a point inside
a figure of each layer sees ``t_bg + d_0 + d_1``. Take a clear background
(``t_bg = 1``), an attenuator of layer 0 with ``t_0 = -0.245`` and chrome of
layer 1 with ``t_1 = 0``, so ``d_0 = -1.245`` and ``d_1 = -1``. A host that
sends the attenuator whole and the chrome on top of it gets
``1 - 1.245 - 1 = -1.245`` where they overlap, not the 0 of chrome. A
tri-tone mask is therefore fractured without overlaps, and the renderer
neither checks nor counts them.

SRAM piece
----------

The binner stores each clipped piece as two 36-bit SRAM words. Coordinates
are relative to the origin of the bin, in q, 12 bits signed. Every vertex of
a stored piece lies in R, so each coordinate is in -448..960.

======  =======  =========================================
word    bits     field
======  =======  =========================================
0       11:0     xl
0       23:12    xr
0       35:24    y0
1       11:0     y1
1       13:12    al
1       15:14    ar
1       16       layer
1       35:17    zero
======  =======  =========================================

The SRAM address is ``{half, bin row, bin column, slot, word}``, 1 + 3 + 7 + 7
+ 1 = 19 bits. A bin therefore holds 128 pieces, and the fill counter of the
bin says how many slots are in use. A piece keeps the layer of its figure,
and the pieces of both layers share the bin's 128 slots in the order they
were stored.

Window culling
--------------

A pixel adds only the pieces of its bin that reach into its own window. The
pixel with centre ``(cx, cy)``, bin-relative in q (``cx = 64 px + 32``), has
the window ``X0 = cx - 448``, ``X1 = cx + 448``, ``Y0 = cy - 448`` and
``Y1 = cy + 448``. With the sides ``xl(y) = xl + al (y - y0)`` and
``xr(y) = xr + ar (y - y0)``, a piece meets the window when

.. code-block:: text

   ylo = max(y0, Y0)  <  yhi = min(y1, Y1)
   min(xl(ylo), xl(yhi))  <  X1
   max(xr(ylo), xr(yhi))  >  X0

that is when the piece and the open window share an area. The sides are
straight, so their ends at ``ylo`` and ``yhi`` decide, and a piece that only
touches the window's edge does not meet it.

The sums of a pixel are taken over the four vertices of every piece of its
bin that meets its window, and a piece that misses adds nothing. This is
part of the arithmetic, not of the schedule, so a pixel depends on its own
window alone and never on which lane or group rendered it. A Manhattan piece
outside the window sums to exactly zero for any table, because its lookups
there saturate in pairs or fall into the zero region, so culling changes
codes only near 45-degree figures, where the fitted tables leave a residue.

Vertex offsets
--------------

The lanes work in two groups, the quad of four lanes and the pair of two.
A group renders one pixel unit at a time, ``n`` adjacent pixels of one line
(``n = 4`` for the quad, 2 for the pair), and gives each vertex to all its
lanes as one token. The token carries the offset ``d = p - v`` of lane 0 in
q, 12 bits signed per axis, and lane ``j`` uses ``dx + 64 j``. Its mask has
bit ``j`` set when the piece of the vertex meets the window of lane ``j``. A
lane whose bit is clear adds nothing for that token, so every lane ends with
the sums that "Window culling" gives its pixel.

The two layers are rendered one after the other. The group sends a pixel
unit as layer units, each holding the tokens of one layer and ending with
``last``: a layer-1 unit first, only when the pixel unit keeps at least one
layer-1 vertex, and then always a layer-0 unit, which is a single empty
token when it keeps nothing. The lanes form ``S_k,1`` from the first and
``S_k,0`` from the second. Every rule below applies to a vertex whatever its
layer, except that coincident cancellation pairs vertices of one layer only.
A band without layer-1 pieces gives exactly the tokens of release 1.2. The
stream rules are in the unit interfaces ("Vertex streams"), and the
scheduler and lanes in the binning and render core specifications.

For every piece that meets at least one window of the group, the scheduler
sends the four vertices with that mask, except for sets of vertices whose
lookups cancel exactly in every lane of the group. The offsets below are
those of lane 0, and ``cx0`` is the centre of lane 0.

1. Drop: the wedge misses every window of the group. That is ``dy <= -448``,
   or ``dx + 64 (n - 1) <= -448`` for type 0, or
   ``dx + 64 (n - 1) - a dy <= -896`` for type ``a`` of +1 or -1.
2. Coincident cancellation: the load-time cancellation pairs a vertex with
   an opposite-signed vertex at the same point with the same type and layer,
   as abutting pieces produce. The two are skipped only if their point lies
   strictly inside every window of the group,
   ``cx0 + 64 (n - 1) - 448 < x < cx0 + 448`` and ``cy - 448 < y < cy + 448``.
   Both pieces then meet every window and the two lookups cancel in every
   lane. Otherwise both vertices are treated as not paired.
3. Side skip: both vertices of a side with ``dy >= 448``, when neither is
   skipped by rule 2.
4. Edge skip: both vertices of the bottom or the top edge of a piece whose
   two sides have one type, when both saturate in U at lane 0 (``U >= 448``
   for type 0, ``U >= 896`` for +1 and -1) and neither is skipped by rule 2
   or claimed by rule 3.

The skipped sets are disjoint, and each sums to exactly zero in every lane,
so the codes never depend on which skips were taken. With culling per lane,
rules 3 and 4 never remove a token. A side runs from the bottom to the top
of its piece, so when both its ends have ``dy >= 448`` the whole piece lies
below the windows. A piece whose edge saturates in U at lane 0 lies left of
every window. Neither piece meets a window, so neither sends a token
(Fixed-point model, "Group schedule"). The two rules stay in the schedule
because they are exact.

For example, take two pieces from ``y = 128`` to ``384`` that abut at
``x = -256``: piece A from ``x = -448`` (a square cut by R) and piece B to
``x = 0``. The load-time cancellation pairs their shared vertices at
``(-256, 128)`` and ``(-256, 384)``. Both groups render line 4
(``cy = 288``) from column 0.

* The windows of the quad start at ``x = -416, -352, -288`` and ``-224``.
  A meets lanes 0 to 2 (mask 0111) and B all four (mask 1111). The shared
  point lies left of -224, outside the window of lane 3, so the shared
  vertices are not skipped and the quad sends all eight. Lane 3 then adds
  the left side of B and nothing of A, as its own window requires. No
  vertex is dropped.
* The windows of the pair start at -416 and -352, both pieces meet both
  (mask 11), and the shared point lies inside both windows. The pair skips
  the four shared vertices and sends four tokens, the left side of A at
  ``d = (480, 160)`` and ``(480, -96)`` and the right side of B at
  ``(32, 160)`` and ``(32, -96)``.

Table lookup
------------

One lane evaluates the corner integral of all four kernels for one offset
``(dx, dy)`` and one type. For type 0 the table coordinates are ``U = dx``,
``W = dy`` and the limit is ``L = 448``. For the 45-degree types ``U = dx - a dy``
(called sigma) and ``W = dy``, with ``L = 896``. Sigma is always formed from the
unclamped ``dy``.

1. If ``W <= -448`` or ``U <= -L`` the contribution is zero and nothing is read.
2. If ``W >= 448`` then ``gw = 28, fw = 0``, else ``gw = W >>> 4, fw = W & 15``.
3. If ``U >= L`` then ``gu = L/16, fu = 0``, else ``gu = U >>> 4, fu = U & 15``.
4. The grid indices are ``Iu = gu + L/16`` (0..56 for type 0, 0..112 for the
   45-degree types) and ``Iw = gw + 28`` (0..56).
5. The four corner points are ``P00 = T(Iu, Iw)``, ``P10 = T(Iu+1, Iw)``,
   ``P01 = T(Iu, Iw+1)`` and ``P11 = T(Iu+1, Iw+1)``. A point with a zero
   weight is not read. A point with ``Iu = 0`` or ``Iw = 0`` is zero and is not
   stored, because F vanishes where the wedge touches the window edge.

Every part (four kernels, real and imaginary) is interpolated exactly, with
no rounding:

.. code-block:: text

   L0 = 16 P00 + fu (P10 - P00)
   L1 = 16 P01 + fu (P11 - P01)
   R  = 16 L0  + fw (L1 - L0)          (26 bits, 8 fractional bits)

Table word and memories
-----------------------

A table word holds one grid point: eight signed 18-bit parts. Part ``2k``
is the real and part ``2k+1`` the imaginary part of kernel ``k``, and bits
``18n+17:18n`` hold part ``n``, so the real part of kernel 0 is in bits 17:0
and the imaginary part of kernel 3 in bits 143:126. On the wire a word is 18 bytes, little-endian.

Stored points have ``Iu >= 1`` and ``Iw >= 1``: 56 x 56 for type 0 and 112 x 56
for each 45-degree type, 15,680 words. They are spread over sixteen
memories of 1,024 words x 144 bits, each built from eight DP16KD in
1024 x 18 true dual-port mode. Point ``(t, Iu, Iw)``, with ``t`` the table
(0 for type 0, 1 for +1, 2 for -1), is stored at

.. code-block:: text

   slot    = {Iw[0], Iu[0]}                         0..3
   h       = ((Iw - 1) >> 1) mod 4
   colour  = ((Iu >> 2) + h) mod 4
   memory  = 4 colour + slot                        0..15
   address = base + ((Iw - 1) >> 3) len + ((Iu - 1) >> 1)

=======  ======  =====  ==============
table    base    len    words per
                        memory
=======  ======  =====  ==============
0        0       28     196
1 (+1)   196     56     392
2 (-1)   588     56     392
=======  ======  =====  ==============

``len`` is 32 - 4 and 64 - 8, so the address needs shifts and adders only.
A row block of eight rows and a column pair give one address. Within it the
slot fixes the parities of ``Iu`` and ``Iw``, and the four rows of equal
parity have four different ``h``, so they land in four different colours.
The map is therefore one-to-one, and every memory holds exactly 980 words
(7 row blocks x (28 + 56 + 56) column pairs), addresses 0 to 979, against
15,680 / 16 = 980 on average.

For example, lane 0 of the quad with a type +1 vertex at ``dx = 300``,
``dy = 40`` has ``U = 260`` and ``W = 40``, so ``Iu = 72``, ``fu = 4``,
``Iw = 30``, ``fw = 8``, and it reads four points:

=========  ====  =======  ======  ======  ========
point      slot  ``h``    colour  memory  address
=========  ====  =======  ======  ======  ========
(72, 30)   0     2        0       0       399
(73, 30)   1     2        0       1       400
(72, 31)   2     3        1       6       399
(73, 31)   3     3        1       7       400
=========  ====  =======  ======  ======  ========

Lanes 1, 2 and 3 read columns 76, 80 and 84 and their neighbours, which
are stripes 19, 20 and 21, so they use memories 4, 5, 10, 11, then 8, 9,
14, 15, then 12, 13, 2, 3. The quad reads all sixteen memories once.

Lane ``j`` of a group sees ``dx + 64 j``, so its column is exactly ``4 j``
above that of lane 0 while it is not saturated, and all lanes share the row
and the fractions. The four points of a lookup have four slots, and the
lanes of one group read four different colours. The colour is taken from
the full index ``Iu``, not the stored ``Iu - 1``, so the saturation column
(``Iu = 56`` or ``112``) is alone in its stripe of four. A saturated lane
reads that column with ``fu = 0``, and any other lane of the group either
reads the same point at the same address or a point of another colour.
With the colour taken from ``Iu - 1`` the boundary column would share a
stripe with columns 53 to 55, and a type 0 quad at ``dx = 300``, whose
lanes 2 and 3 read column 54 and the clamped 56, would put two addresses
on one memory.

The rule that the RTL asserts is that, for every type and every lane-0
offset, each memory sees at most one distinct address from the lanes of a
group in one cycle. The model checks it over every offset in -1,024 to
1,024 q for the quad and the pair. The quad reads port A of every memory,
the pair port B, and table writes use port A while nothing renders.

Accumulation
------------

For each pixel, layer, kernel and part the sum is
``S = sum over vertices of s_v R_v``, taken over the vertices of that layer
in the pieces that meet the pixel's window, in 32 bits, wrapping. The true
final sum always fits, so intermediate wrap-around is harmless. A pixel
without a layer-1 vertex has ``S = 0`` for layer 1.

Pixel combiner
--------------

All transmissions are signed 18-bit values with 15 fractional bits. The
kernel integrals ``D_k`` are signed 18-bit table units, equal to the table's
saturated type-0 entry. For kernel ``k`` and each pixel, with ``S0`` and
``S1`` the sums of layers 0 and 1:

.. code-block:: text

   s0    = sat18(S0 >>> 8)                 each part
   s1    = sat18(S1 >>> 8)                 each part
   d0    = sat18(tfig0 - tbg)              each part
   d1    = sat18(tfig1 - tbg)              each part
   Ar    = (tbg_r Dr - tbg_i Di) + (d0_r s0_r - d0_i s0_i)
           + (d1_r s1_r - d1_i s1_i)
   Ai    = (tbg_r Di + tbg_i Dr) + (d0_r s0_i + d0_i s0_r)
           + (d1_r s1_i + d1_i s1_r)
   a     = sat18((A + 2^14) >>> 15)        each part
   P     = a_r^2 + a_i^2
   Pq    = min((P + 2^15) >> 16, 2^18 - 1)

and for the pixel

.. code-block:: text

   I     = sum over k of w_k Pq_k          (w_k unsigned 18 bits)
   code  = min((I + 2^13) >> 14, 65535)

``sat18`` saturates to -2^17..2^17-1. ``A`` is formed exactly, with no
rounding before ``a``. A pixel without a layer-1 vertex has ``s1 = 0``, so
its code is the one of release 1.2. The host folds the clear-field scaling
into the weights.

Table scale
-----------

Table entries and ``D_k`` share one scale, chosen by the table generator so
that the largest part magnitude in the tables is 2^16. The saturated corner
point of all three tables equals ``D_k`` exactly, so a wedge that covers the
whole window gives ``D_k`` whatever its type. The kernels carry the
square roots of their weights in the decomposition, so absolute errors are
comparable across kernels.

Link line frame
---------------

The link sends 16-bit words. Each word takes four link clocks. In clock
``t`` (0..3) of a word, data pair 0 sends bit ``15-4t`` on the rising edge and
bit ``14-4t`` on the falling edge, and data pair 1 sends bits ``13-4t`` and
``12-4t``. Between frames the pairs send idle words of 0xFFFF, at least one
between two frames.

=========  ===================================================
word       content
=========  ===================================================
0          0xD2DB, start of frame
1          band number
2          bit 15 fault flag, bits 5:0 line number, others 0
3..1026    pixels 0 to 1023
1027       CRC-16 (polynomial 0x1021, initial 0xFFFF, MSB first)
           over words 1 to 1026
=========  ===================================================

A faulted line carries the fault flag and zero pixels.

Return pairs
------------

Line sync and pause come from the comparator and are sampled on the link
clock through synchronizers. A narrow line sync is high for 4 to 7 link
clocks and requests the next line. A wide line sync is high for 16 to 23 link
clocks and requests line 0 of a band. It is followed by 4 low clocks and the
16-bit band number, most significant bit first, each bit held for 4 link
clocks. The link takes the expected band from this number, so a lost wide
sync costs only its own band.

Pause is a level. While it is high no new frame starts, and a frame that has
started is always finished.

Clipping
--------

Every figure is clipped against the region R of every bin whose R it may
touch, and the model and the RTL produce exactly the same pieces. Using the
quantities of the figure record and the bounds ``X0, X1, Y0, Y1`` of R in q:

1. ``ya = max(y0, Y0)`` and ``yb = min(y1, Y1)``. If ``yb <= ya`` there is no
   piece.
2. The left side is ``xL(y) = xl + al (y - y0)`` and the right side
   ``xR(y) = xr + ar (y - y0)``.
3. The break heights are the values of y strictly between ``ya`` and ``yb``
   where a slanted side crosses a clip line: ``xL(y) = X0``, ``xL(y) = X1``,
   ``xR(y) = X0`` and ``xR(y) = X1``. They are exact, because the slopes are
   -1, 0 or +1. Equal break heights count once. Note that ``xl + al h`` and
   ``xr + ar h`` need 22 bits.
4. The heights ``ya``, the sorted breaks and ``yb`` cut the figure into
   spans. In a span the left boundary is ``max(xL, X0)`` and the right boundary
   ``min(xR, X1)``, each a side of the figure (its own type) or a clip line
   (type 0).
5. A span whose left boundary is not left of its right boundary anywhere in
   the span gives no piece. A span whose width is zero at both ends gives no
   piece either.
6. The remaining spans are the pieces, in order of height. There are at most
   three. Their coordinates are made relative to the bin origin.

A slanted side that stays on a clip line never happens, so a span boundary
is always one of the two choices alone. The clipper visits the bins whose R
meets the bounding box of the figure, bin rows from bottom to top and columns
from left to right inside each row. Bins outside the stripe or band do not
exist, but R of an edge bin reaches 7 pixels beyond the edge, so the parts of
figures just outside the stripe still reach the pixels near the edge.
