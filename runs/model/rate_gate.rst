Worst-density rate gate
=======================

The gate runs a cycle model of the quad and the pair over whole bands at
the worst density of the requirements, one vertex per 4 px^2 over both
layers, and turns the cycles of a band into a pixel rate. The bar is the
line rate of 6 Mpx/s with a margin of 10%, so 6.6 Mpx/s at 112.5 MHz. The
core clock of release 1.2 is 112.5 MHz, and the tri-tone upgrade keeps it,
so the gate fails as soon as one pattern is under the bar there.

The model follows the group schedule of the render specification. Each bin
has 32 pixel pairs in claim order (``k = 4 line + px / 2``). The quad claims
two pairs from the front while ``f + 2 <= b``, the pair claims one from the
back while ``b - 1 >= f``, and the quad is served first when both claim in
one cycle. A pixel unit of a tri-tone band is a layer-1 unit, sent only when
it keeps a layer-1 vertex, followed by a layer-0 unit, which is one empty
token when it keeps nothing. The unit costs

.. code-block:: text

   max(t1 + max(t0, 1), ceil(n1 / 2) + ceil(n0 / 2))

cycles, with ``t_l`` its tokens of layer l and ``n_l`` the bin's pieces of
layer l, because the scanner reads each layer region of the bin buffer in
whole words of two pieces. A band without layer-1 pieces has ``t1 = n1 = 0``
and costs what it did in release 1.2. A switch of unit, group or bin costs
nothing. Two bins are held. A group with nothing left to claim moves to the
next bin at once if it is loaded. A bin buffer is freed when both groups
have left it, and the next bin then loads into it in 8 cycles per piece
plus 8, which is the rate of the load-time cancellation (one vertex every
other cycle). Loads go one at a time in bin order. We assume the SRAM keeps
up with the loader and the band buffer never holds the renderer back. The
tokens of every unit come from ``schedule_layer_units`` with all four skips,
so the counts are those of the specified scheduler, and the load-time
cancellation is taken to find every coincident pair.

.. code-block:: text

   make -C model/cpp gate                                   # d2db_model gate
   build/model/d2db_model rate --pattern slant45n-gap-tt-fig --offset 128,0
   build/model/d2db_model sweep --pattern slant45n-gap --step 8 --layer-one

The figures below were produced with ``d2db_model gate``, ``gate --bar 6.7``,
``gate --no-quad`` and ``sweep``, built from the working tree on top of
commit 2b0edf2. The full output is in ``rate_gate.txt``.

Patterns
--------

=====================  ==========================================================
pattern                figures, all on a 4 px pitch
=====================  ==========================================================
contacts               2 x 2 px squares
squares                abutting 4 x 4 px squares
slant45(n)             abutting parallelograms, base 4 px, height 4 px, sides +1 (-1)
dots45(n)              separate parallelograms, base 2 px, height 2 px
squares-gap            4 x 4 px squares 1 q short of abutting
slant45(n)-gap         the parallelograms of slant45(n) 1 q short of abutting
P-tt-fig               pattern P with layer 1 on alternate figures, so that no
                       figure shares an edge with one of its own layer
P-tt-line              pattern P with layer 1 on alternate rows of figures
P-tt-bin               pattern P with layer 1 in alternate bins, a checkerboard
tt-contacts-pads       10 x 10 px pads of layer 0 on a 32 px period, 2 x 2 px
                       contacts of layer 1 in every 4 px cell beside them
tt-lines-pads          the same pads, 2 x 3 px line ends of layer 1
=====================  ==========================================================

The model document gives the exact rules (Worst-density patterns). Every
pattern fills the band and 7 px around it and runs at eight offsets
against the bin grid.

Results
-------

The binary patterns give exactly the figures of the release gate, cycle for
cycle. The table gives the worst offset of each tri-tone pattern, with the
mean tokens of a quad unit (4 px) and of a pair unit (2 px) over both
layers, the pixel units whose layer-0 unit is empty, and the cycles of the
band, bin tails and loads included. Every pixel unit of every tri-tone
pattern sends a layer-1 unit.

=====================  ======  ======  ======  =====  =========  =========  =========
pattern                offset  quad    pair    empty  band       Mpx/s at   Mpx/s at
                       q       tokens  tokens  0      cycles     112.5 MHz  125 MHz
=====================  ======  ======  ======  =====  =========  =========  =========
contacts-tt-fig        0,0     75.98   62.39   0        774,034  9.525      10.584
squares-tt-fig         128,0   86.01   74.83   0        895,271  8.235      9.150
slant45-tt-fig         128,0   103.17  93.76   0      1,090,900  6.758      7.509
slant45n-tt-fig        128,0   103.48  94.74   0      1,097,039  6.721      7.467
dots45-tt-fig          0,128   84.45   75.43   0        887,400  8.308      9.231
dots45n-tt-fig         128,0   85.75   73.36   0        887,196  8.310      9.234
squares-gap-tt-fig     128,0   86.01   74.83   0        895,271  8.235      9.150
slant45-gap-tt-fig     128,0   103.79  94.84   0      1,099,608  6.705      7.450
slant45n-gap-tt-fig    128,0   104.24  95.28   0      1,104,564  6.675      7.417
contacts-tt-line       0,0     75.98   62.39   0        774,034  9.525      10.584
squares-tt-line        128,0   45.36   30.52   0        426,686  17.279     19.199
slant45-tt-line        17,43   63.95   49.56   0        637,312  11.569     12.854
slant45n-tt-line       17,43   63.82   50.42   0        640,778  11.506     12.784
dots45-tt-line         0,128   84.45   75.43   0        887,400  8.308      9.231
dots45n-tt-line        128,0   85.75   73.36   0        887,196  8.310      9.234
squares-gap-tt-line    128,0   86.01   74.83   0        895,271  8.235      9.150
slant45-gap-tt-line    128,0   103.79  94.84   0      1,099,608  6.705      7.450
slant45n-gap-tt-line   128,0   104.24  95.28   0      1,104,564  6.675      7.417
contacts-tt-bin        0,0     75.98   62.39   0        774,034  9.525      10.584
squares-tt-bin         128,0   55.74   41.14   0        544,830  13.532     15.036
slant45-tt-bin         128,0   82.42   72.12   0        859,808  8.575      9.528
slant45n-tt-bin        128,0   82.75   73.05   0        866,012  8.514      9.459
dots45-tt-bin          0,128   84.45   75.43   0        887,400  8.308      9.231
dots45n-tt-bin         128,0   85.75   73.36   0        887,196  8.310      9.234
squares-gap-tt-bin     128,0   86.01   74.83   0        895,271  8.235      9.150
slant45-gap-tt-bin     128,0   103.79  94.84   0      1,099,608  6.705      7.450
slant45n-gap-tt-bin    128,0   104.24  95.28   0      1,104,564  6.675      7.417
tt-contacts-pads       64,0    65.37   57.60   8,233    687,505  10.724     11.916
tt-lines-pads          64,0    67.71   56.35   8,295    697,222  10.575     11.749
=====================  ======  ======  ======  =====  =========  =========  =========

=======  ====================  ======  =========  =========  ===========
family   worst pattern         offset  Mpx/s at   Mpx/s at   over
                               q       112.5 MHz  125 MHz    6 Mpx/s
=======  ====================  ======  =========  =========  ===========
binary   slant45n-gap          128,0   6.675      7.417      11.2%
tt-fig   slant45n-gap-tt-fig   128,0   6.675      7.417      11.2%
tt-line  slant45n-gap-tt-line  128,0   6.675      7.417      11.2%
tt-bin   slant45n-gap-tt-bin   128,0   6.675      7.417      11.2%
pads     tt-lines-pads         64,0    10.575     11.749     76.2%
=======  ====================  ======  =========  =========  ===========

.. code-block:: text

   worst pattern slant45n-gap at 128,0 q
     6.675 Mpx/s at 112.5 MHz, +11.2% over the line rate of 6 Mpx/s, +1.1% against 6.600 Mpx/s
     7.417 Mpx/s at 125.0 MHz, +23.6% over the line rate of 6 Mpx/s, +12.4% against 6.600 Mpx/s
   patterns under 6.600 Mpx/s at 112.5 MHz: 0 of 38
   gate at 112.5 MHz: PASS, worst 6.675 Mpx/s, margin +1.1% against 6.600 Mpx/s

No tri-tone pattern is under the bar, and none is worse than its binary
pattern. The patterns with gaps have no coincident vertices, and every
window sees figures of both layers, so each of their units keeps tokens of
both layers and costs exactly its binary tokens. The abutting patterns lose
coincident pairs. Under the figure split they keep none within a layer and
cost what the gap patterns cost (squares-tt-fig is squares-gap to the
cycle, slant45-tt-fig is slightly faster than slant45-gap). The row split
keeps every pair, because each shared point of an abutting pattern pairs
along the row as well. In the pad patterns 37% of the units at the worst
offset have an empty layer-0 unit and pay one cycle for it, but contacts
and line ends carry fewer tokens than the slanted figures, and they keep
10.6 Mpx/s. The scan of the two regions sets the cost of some units only on
fast bands (squares-tt-line and squares-tt-bin at three offsets,
tt-contacts-pads at 96,160), never at the worst offset of a pattern.

The gate must fail when a pattern is under the bar. With the bar set above
the worst figure (``gate --bar 6.7``) it lists the four slant45n-gap
patterns and exits with 1, and with the quad left out (``gate --no-quad``)
36 of 38 patterns are under 6.6 Mpx/s:

.. code-block:: text

   patterns under 6.700 Mpx/s at 112.5 MHz: 4 of 38 slant45n-gap slant45n-gap-tt-fig slant45n-gap-tt-line slant45n-gap-tt-bin
   gate at 112.5 MHz: FAIL, worst 6.675 Mpx/s, margin -0.4% against 6.700 Mpx/s

   gate at 112.5 MHz: FAIL, worst 2.429 Mpx/s, margin -63.2% against 6.600 Mpx/s

A band of 65,536 pixels at the worst pattern takes 1,104,564 cycles, 9.82 ms
of its 10.92 ms.

Sweeps and a band in one layer
------------------------------

The eight offsets of the gate are not the worst. A sweep over one whole
pattern period (256 x 256 q) on an 8 q grid finds these:

====================  =======  ==================  =========  =========
pattern               layers   worst offsets       112.5 MHz  125 MHz
====================  =======  ==================  =========  =========
slant45n-gap          0        104,168  112,168    6.609      7.343
slant45-gap           0        104,112  104,120    6.634      7.371
slant45n-tt-fig       0 and 1  104,168  112,168    6.609      7.343
slant45-tt-fig        0 and 1  104,112  104,120    6.634      7.371
slant45n-gap          1 only   104,168  112,168    6.544      7.272
slant45-gap           1 only   104,112  104,120    6.569      7.299
====================  =======  ==================  =========  =========

The last two rows come from ``sweep --layer-one``, which moves every figure
of the band into layer 1. That band is a legal tri-tone band at the worst
density, and it is not one of the gate's patterns. Each of its pixel units
keeps only layer-1 tokens and closes with the empty layer-0 token, which
costs one cycle more than the same unit in layer 0. On units of about 104
tokens that is 1%, and it takes slant45n-gap from 6.609 to 6.544 Mpx/s at
its worst offset, 0.8% under the bar. At the gate's worst offset (128,0)
the same band gives 6.609 Mpx/s, 0.1% over it. The cause is the rule that
every pixel unit ends with a layer-0 unit, so a region drawn in layer 1
alone pays for a layer-0 unit that adds nothing. The binary sweep already
left only 0.14% above the bar at 112.5 MHz, and a whole region in layer 1
uses up that margin and 0.8% more. The gate itself is unchanged by this
finding.

The pad patterns repeat every 32 px, so a sweep over 256 q covers only part
of their positions against the bins. On a 32 q grid they keep 10.72 and
10.57 Mpx/s at worst.

Before and after
----------------

All 72 binary rows of ``rate_gate.txt`` equal those of the release record
except for four new columns (layer-1 units and empty layer-0 units of each
group), and ``rate_binary_release_figures`` holds three of them as a test.
The gate itself changed in two ways:

==================  ===================================  ======================================
                    release 1.2                          tri-tone upgrade
==================  ===================================  ======================================
patterns            9 binary                             9 binary and 29 tri-tone
unit cost           max(max(t, 1), ceil(n / 2))          max(t1 + max(t0, 1), ceil(n1 / 2) + ceil(n0 / 2))
verdict             clock 125 MHz if 112.5 MHz misses    fails if a pattern misses at 112.5 MHz
worst, 112.5 MHz    slant45n-gap, 6.675 Mpx/s            slant45n-gap and its three tri-tone
                                                         forms, 6.675 Mpx/s
==================  ===================================  ======================================

Not checked
-----------

* The SRAM, the band buffer and the link are not modelled. The loader is
  assumed to get its pieces at the rate of the cancellation.
* The load-time cancellation is modelled as finding every coincident pair.
  The hardware's hash table may miss some, which adds tokens only on the
  abutting patterns, where the margin is large.
* The gate runs single bands. The cycles between two bands are not counted.
* The gate holds the bar at the eight offsets only. The sweeps above show
  worse offsets, and one of them is under the bar for a band in layer 1
  alone.
* The RTL's layer units are compared with ``schedule_layer_units`` by the
  binning benches, not here.
