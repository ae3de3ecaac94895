Fixed-point model
=================

The model is a C++17 library that computes what the renderer computes, bit
for bit. It takes the figure records of a band and produces the 64 x 1,024
pixel codes by the same steps as the hardware: record checks, clipping to R,
binning into 128 slots per bin, vertex expansion, window culling, lane
lookups, 32-bit accumulation and the combiner. It also builds link line
frames and the two CRCs. Tri-tone bands keep one sum per layer, and the
combiner weights each by its own transmission. The testbench compares every
pixel of the design with ``render_band``, so every rounding, saturation and
ordering rule follows the formats specification. Where the specification
leaves a choice open, the model's choice is listed below and must be
matched by the RTL.

Sources
-------

The library, its tool and its tests live in ``model/cpp``.

==========================  =====================================================
file                        contents
==========================  =====================================================
include/d2db/model.hpp      the interface used by the testbench and the tool
include/d2db/patterns.hpp   binary and tri-tone worst-density bands, box-kernel
                            tables, polygon areas
src/records.cpp             record fields and checks
src/clip.cpp                R, visited bins, clipping, binning, piece words
src/tables.cpp              table file order, lane lookup, memory map, port check
src/render.cpp              vertices, window test, group schedule, lanes, combiner
src/rate.cpp                cycle model of the quad and pair for the rate gate
src/link.cpp                line frames, link bit order, CRC-16 and CRC-32
src/files.cpp               ``.case``, ``.tab``, ``.set`` and ``.img`` files
src/patterns.cpp            synthetic inputs for tests and the rate gate
tools/d2db_model.cpp        command-line tool
tests/                      the unit tests
==========================  =====================================================

Building and running
--------------------

Everything is built with g++ at -O2 into ``build/model``:

.. code-block:: text

   make -C model/cpp          # libd2db_model.a, d2db_model, d2db_model_tests
   make -C model/cpp test     # runs the tests, about 35 s
   make -C model/cpp gate     # worst-density rate gate, about 10 s on 4 cores
   make -C model/cpp mutants  # planted faults, about 7 minutes

The test executable prints one line per test and ends with ``N passed, N
failed``. It exits with a non-zero code on any failure, and also when a name
filter given on its command line selects no test.

Testbench interface
-------------------

A testbench includes ``d2db/model.hpp`` and links ``libd2db_model.a``. The
calls it needs are these.

==============================================  ===================================
call                                            result
==============================================  ===================================
``load_tables(path)``, ``load_settings(path)``  tables and render registers
``check_record(record, tritone)``               ok, malformed or degenerate
``clip_to_bin(figure, row, col)``               up to three pieces, in height order
``bin_band(records, tritone)``                  slots of every bin, counters, overflow
``render_band(tables, settings, records)``      codes, fault flag, record and piece counters
``link_frame(band, line, fault, pixels)``       the 1,028 words of a line frame
``link_word_bits(word, t, bits)``               the four bits of link clock ``t``
``crc16_words``, ``crc32``                      the link and host checksums
``memory_address(table, iu, iw)``               memory and address of a table point
``lookup(tables, type, dx, dy)``                one lane's interpolated parts and points read
``schedule_group``, ``render_group``            tokens of a quad or pair unit, and its lane sums
``schedule_layer_units``                        the same tokens as the unit's layer units
``worst_density_band(pattern, x, y)``           records of a worst-density band
``parse_pattern``, ``pattern_tritone``          a pattern by name, and whether it has layer 1
==============================================  ===================================

``render_band`` returns zero codes with the fault flag set when a bin
overflowed, because a faulted band is sent with zero pixels. With
``keep_sums`` it also returns the 32-bit sums of every pixel, which helps to
find where a mismatch starts.

Command-line tool
-----------------

=========================================================  ========================================
command                                                    does
=========================================================  ========================================
``render --tables T --settings S --case C --out O.img``    renders every band, prints the counters
``pieces --case C``                                        pieces of every bin with their SRAM words
``rate --case C`` or ``rate --pattern P``                  tokens per unit and pixel rate
``gate [--bar MPX]``                                       the worst-density rate gate
``sweep --pattern P [--step S]``                           rate of one pattern at every offset
``gen --pattern P --out C.case [--offset X,Y]``            writes a worst-density case
``frames --img I [--band B] [--line L]``                   line frames of an image, in hex
``ports [--broken]``                                       exhaustive memory-port check
``box-tables --tables T --settings S``                     box-kernel tables for smoke tests
=========================================================  ========================================

``rate`` and ``gate`` take ``--no-quad``, ``--no-pair`` and ``--no-skips``
to leave out a group or the skips of the schedule. ``rate``, ``sweep`` and
``gate`` enable tri-tone by themselves for a tri-tone pattern, and
``rate --case`` and ``pieces`` need ``--tritone`` for a tri-tone case.
``rate`` and ``sweep`` also take ``--layer-one``, which moves every figure of
the band into layer 1.

A case file holds records only, so the tri-tone mode travels with the
settings (CONTROL bit 1, TFIG1_RE and TFIG1_IM in the ``.set`` file or the
register writes of the testbench). For a tri-tone pattern ``gen`` prints
the number of layer-1 records and this reminder. Rendered with tri-tone
off, every layer-1 record of such a case is malformed and counted.

Window culling
--------------

A pixel adds the four vertices of a piece of its bin only if the piece
meets its own window, that is if the piece and the open 14 x 14 px square
around the pixel centre share an area. ``piece_meets_window`` decides this
from the piece alone. With ``ylo`` and ``yhi`` the piece's height range cut
to the window, the piece meets the window when ``ylo < yhi``, the leftmost
of its left side at ``ylo`` and ``yhi`` is left of the window's right edge,
and the rightmost of its right side at the same heights is right of the
window's left edge. The sides are straight, so the two ends suffice. A piece
that only touches the window edge does not meet it.

Take pixel (0, 0) of a bin, centre (32, 32) q, window ``-416 < x < 480``
and ``-416 < y < 480``, and the type +1 parallelogram ``xl = 532``,
``xr = 660``, ``y0 = -268``, ``y1 = -12``. Its left side runs from x = 532
to 788, all right of 480, so the piece misses the window and the pixel adds
nothing. Under the old rule of every piece of the bin, the pixel read two
of its wedges (sigma = -800 at ``W = 300`` and ``W = 44``), whose true value
is zero but whose fitted table entries are not, and the sum picked up that
residue. A Manhattan piece outside the window sums to exactly zero for any
table, because its lookups there saturate in pairs or fall into the zero
region, so culling changes codes only near 45-degree figures. On the
acceptance cases it changed no pixel of line-space and contacts and at most
5,900 pixels of a case by at most 3 codes, the most on the 45-degree jogs.

``render_band`` applies this rule pixel by pixel, with every vertex of
every meeting piece and no skips, and is the reference that the testbench
compares with.

Layers
------

With CONTROL bit 1 set, a figure record of layer 1 is stored like one of
layer 0, its pieces carry the layer bit, and every lane sum is kept per
layer. ``combine_pixel`` forms for each kernel

.. code-block:: text

   A = t_bg D + d0 s0 + d1 s1,   d_l = sat18(t_l - t_bg),   s_l = sat18(S_l >>> 8)

in 64 bits with no rounding before the sum, and then rounds, squares and
weighs ``A`` as for a binary mask. This is the formula of the architecture
and of the formats specification (Pixel combiner). A pixel that gets no
layer-1 unit has ``S_1 = 0``, and the reference sums agree, because every
layer-1 vertex the schedule leaves out cancels exactly. While CONTROL
bit 1 is clear, a layer-1 record is malformed and counted before any other
check, and ``combine_pixel`` leaves the layer-1 sums out.

Overlapping figures simply add. Inside a figure of each layer the
transmission is ``t0 + t1 - t_bg``, and inside two figures of one layer it
is ``2 t0 - t_bg``. For example, with a clear background (``t_bg`` = 1), a
chrome layer 0 and an attenuating layer 1 of ``t1 = -0.245``, a pixel under
both figures sees ``-1.245``. A tri-tone mask has no such overlaps, but the
model and the RTL must agree on them all the same.

Memory map
----------

``memory_address`` gives the memory (0 to 15) and address (0 to 979) of a
stored table point by the map of the formats specification (Coordinates
and data formats, Table word and memories), and ``memory_address_broken``
takes the colour from ``Iu - 1`` instead. ``check_memory_ports`` runs every
lane-0 offset of a square range and every type, looks up the points of all
lanes of a group, and counts the offsets where a memory would see two
different addresses. Over -1,024 to 1,024 q the map gives no such offset
for the quad or the pair (12,595,203 offsets each), and the broken map
gives 315,549 for the quad, the first at type 0, ``dx = 273``,
``dy = -447`` (``d2db_model ports`` and ``ports --broken``, working tree on
75294d2).

Group schedule
--------------

``schedule_group`` produces the tokens of one pixel unit: four pixels of a
line for the quad, two for the pair. Every piece that meets at least one
lane window sends its four vertices with a mask of the lanes whose windows
it meets, except for four sets of vertices whose lookups cancel exactly in
every lane:

1. Drop: the wedge misses every window of the group (``dy <= -448``, or
   ``dx + 64 (n - 1) <= -448`` for type 0, or
   ``dx + 64 (n - 1) - a dy <= -896`` for the 45-degree types, with the
   offset of lane 0 and ``n`` lanes).
2. Coincident: a vertex that the load-time cancellation paired with an
   opposite vertex of the same point, type and layer, if the point lies
   strictly inside every lane window. Both pieces then meet every window,
   and the two lookups cancel in every lane.
3. Side: both vertices of a side with ``dy >= 448``.
4. Edge: both vertices of a bottom or top edge of a piece whose sides have
   one type, when both saturate in U at lane 0.

As specified, rules 3 and 4 skip a pair only while neither vertex was
removed by rule 2, and rule 4 only while neither was taken by rule 3.

``render_group`` adds a token's lookup at ``dx + 64 j`` into lane ``j``
when mask bit ``j`` is set. Its sums equal those of ``render_band`` for
every lane of every unit, with or without the skips, and that is what the
tests compare.

``schedule_layer_units`` splits the tokens of a pixel unit by layer, each
in arrival order, which is the order of the layer regions in the bin
buffer. The stream sends the layer-1 unit only when it holds a token, and
then the layer-0 unit, as one empty token when it holds none. Each layer
unit is an ordinary unit to the lanes, so a lane that renders both with a
single accumulator gets exactly the per-layer sums of ``render_group``.

Once pieces are culled per lane, rules 3 and 4 remove nothing. A side with
both ``dy >= 448`` ends at the top of its piece, so the whole piece lies
below every window. An edge whose right vertex saturates in U at lane 0
has ``cx - x >= 448`` all along the piece's right side within the window's
height, so the piece lies left of every window. Either piece sends no
token at all. The rules stay in the model because the specification lists
them, and the token counts are identical with them taken out (five
patterns at three offsets each, ``d2db_model rate`` on a copy with both
rules removed). For the same reason the three rules 2 to 4 never compete
for a vertex: rule 2 needs the point strictly inside every window, and
rules 3 and 4 need it outside the window of lane 0.

Coincident cancellation is restricted to points inside every window,
because outside the two pieces can have different masks. For example, take
two 4 x 4 px squares abutting at ``x = -5`` px and a quad at column 0. The
window of lane 3 starts at ``x = -3.5`` px, so the left square misses the
windows of lanes 2 and 3 while the right one meets all four, and the shared
vertices must still add in lanes 2 and 3 from the right square.

Worst-density patterns
----------------------

``worst_density_band`` fills the band and 7 px around it at one vertex per
4 px^2 over both layers, shifted against the bin grid by an offset
in q. The nine binary patterns are those of the release. Each tri-tone
pattern either takes the figures of a binary pattern ``P`` and moves some
of them into layer 1, or places layer-1 figures around layer-0 pads.

====================  ======================================================
pattern               layer 1
====================  ======================================================
``P-tt-fig``          alternate figures, a checkerboard in the pattern's own
                      lattice (``i + j`` odd, or ``i`` odd for the slant45
                      patterns, whose rows stack along the slant), so no
                      figure shares an edge with a figure of its own layer
``P-tt-line``         alternate rows of figures (``j`` odd)
``P-tt-bin``          the figures whose lower left corner lies in a bin of
                      odd row plus column
``tt-contacts-pads``  2 x 2 px contacts in every 4 px cell around 10 x 10 px
                      pads of layer 0 on a 32 px period
``tt-lines-pads``     2 x 3 px line ends, alternate columns raised by 2 px,
                      around the same pads, kept at least 1 px from them
====================  ======================================================

In the pad patterns every 4 px cell away from a pad holds one figure, and
a pad takes 3 x 3 cells with its spacing. Pads and layer-1 figures sit 1 px
below and left of the 4 px grid, so at offset 0 both layers cross the
stripe edges, the band edges and bin edges. The tests check the layers,
the geometry against the binary patterns, the edge crossings, the figure
count and the spacing between the layers.

Under the figure split the abutting patterns (squares, slant45, slant45n)
keep no coincident pair within a layer, so they cost what the gap
patterns cost. The row split keeps them all, because every shared point of
an abutting pattern pairs along the row as well as across it.

Rate model
----------

``measure_rate`` runs the claim order of the render specification on one
band: the quad takes two pixel pairs from the front of a bin, the pair one
from the back, the quad first on a tie. Two bins are held, a group that
finds nothing left moves on to the next loaded bin, and a bin loads in 8
cycles per piece plus 8 once both groups have left the bin two places
before it. The result is the band's cycles, the tokens and waits of each
group, and per group the pixel units with a layer-1 unit and those whose
layer-0 unit is the single empty token.

A pixel unit costs the larger of its tokens and its scanned words:

.. code-block:: text

   cost = max(t1 + max(t0, 1), ceil(n1 / 2) + ceil(n0 / 2))

with ``t_l`` the tokens of its layer-l unit and ``n_l`` the bin's pieces of
layer l. The scanner reads each layer region in whole words and runs on
from one into the other while the issuer empties its queue. A band without
layer-1 pieces has ``t1 = n1 = 0`` and costs exactly what it did in release
1.2. Take a bin with one layer-1 and one layer-0 piece. A pixel unit that
keeps four layer-1 tokens and nothing of layer 0 costs 4 + 1 = 5 cycles,
and one that keeps nothing costs the two words, against 4 and 1 cycles
with both pieces in layer 0 (``rate_layer_unit_costing``).

The gate runs all 38 patterns at eight offsets each. The binary figures
are exactly those of the release, and no tri-tone pattern is worse than
its binary one.

=======  ====================  ========  =========  =========  =========
family   worst pattern         offset    Mpx/s at   Mpx/s at   over
                               q         112.5 MHz  125 MHz    6 Mpx/s
=======  ====================  ========  =========  =========  =========
binary   slant45n-gap          128,0     6.675      7.417      11.2%
tt-fig   slant45n-gap-tt-fig   128,0     6.675      7.417      11.2%
tt-line  slant45n-gap-tt-line  128,0     6.675      7.417      11.2%
tt-bin   slant45n-gap-tt-bin   128,0     6.675      7.417      11.2%
pads     tt-lines-pads         64,0      10.575     11.749     76.2%
=======  ====================  ========  =========  =========  =========

The gate passes at 112.5 MHz with every pattern at 6.6 Mpx/s or more. It
fails, and ``d2db_model gate`` exits with 1, as soon as one pattern is
under the bar, because the core clock is that of release 1.2 and is not
raised for tri-tone. A sweep of ``slant45n-gap-tt-fig`` over every offset of
the pattern period on an 8 q grid finds 6.609 Mpx/s, exactly the binary
sweep. Moving every figure of ``slant45n-gap`` into layer 1 costs each
pixel unit one more cycle for its empty layer-0 unit. That band gives
6.609 Mpx/s at the gate's worst offset and 6.544 Mpx/s at the worst offset
of the sweep, 0.8% under the bar. It is not one of the gate's patterns
(``d2db_model gate``, ``sweep`` and ``sweep --layer-one``, the working tree
on top of 2b0edf2). The figures of every pattern, the failing runs and
this band are in the run record Worst-density rate gate.

Choices the model makes
-----------------------

These points are not fixed by the formats specification, or only
implicitly, and the RTL must do the same.

* Break heights that coincide are one break. Otherwise a zero-height span
  would become a piece.
* ``xl1`` and ``xr1`` of a record need 22 bits, because ``h`` can reach
  2^20 - 1.
* ``PIECES`` counts stored pieces. A piece that finds its bin full is not
  stored, and the model reports separately the lost pieces and the bins that
  refused at least one.
* Coincident vertices cancel only within one layer, because the two layers
  are summed apart and weighted by different transmissions.
* The tokens of a layer unit keep the arrival order of their pieces, the
  order of the layer's region in the bin buffer.
* ``combine_pixel`` leaves the layer-1 sums out while CONTROL bit 1 is
  clear. No layer-1 piece reaches a lane then, so the RTL sees zero there.
* The load-time cancellation pairs the k-th positive with the k-th negative
  vertex of a group of equal point, type and layer, in slot order. Which
  vertices are paired never changes a sum, only the token count.
* Skipped sets are disjoint. A side or edge pair is skipped only while
  neither vertex is removed by the coincident rule for the group, and a
  vertex claimed by its side is not offered to its edge. With culling per
  lane these conditions never decide anything (see Group schedule), and the
  planted faults that drop them (``skip_overlapping_pairs``,
  ``edge_mixed_types`` of the earlier list) survive as equivalent changes.
* Settings values must fit their field (18 bits signed, weights 18 bits
  unsigned), or the settings file is refused.

Tests
-----

Every check has been seen to fail. Some tests run their check on a broken
input as part of the test. For the others, ``make -C model/cpp mutants``
builds 38 copies of the model with one planted fault each (listed in
``tests/mutants.sh``) and fails unless the tests catch every one. The last
run is in ``runs/model/mutants.txt``.

=====================================  ===========================================  =============================================
test                                   checks                                       fails on
=====================================  ===========================================  =============================================
record_checks                          every malformed and degenerate condition,    planted fault ``check_order``
                                       their order, 22-bit extremes
clip_45_degree_splits                  hand-worked pieces at X0 and X1, a shared    ``no_break_merge``, ``right_breaks_only``
                                       break height, three pieces
clip_property_random                   3,800 random figures, every bin: pieces      ``clip_property_catches_bad_pieces``: a piece
                                       tile the figure inside R, reproduce it       one q wide, a lost span, overlapping spans,
                                       inside the bin's own 8 x 8 area, sum to      a wrong side type; ``bins_short``,
                                       the figure inside the band, at most three,   ``left_side_low_end``
                                       vertices in R
memory_map_is_one_to_one_and_full      every stored point at a unique address       ``colour_without_row``, ``row_block_of_four``
                                       below 980, 980 words per memory, the
                                       worked example
memory_ports_exhaustive                every offset in -1,024..1,024 q, every       the broken map (315,549 failing offsets)
                                       fraction and type, quad and pair: one        and ``colour_stored_index``
                                       address per memory
group_clamp_at_the_boundary            lane 0 at 7.125 px, and every lane 0         the broken map (410,688 of 1,130,496)
                                       within 4 px of the saturation boundary
window_test_against_polygon_clip       400,000 random pieces, 45-degree sides,      the closed-window variant in the test
                                       windows touching corners and sides, one q    (28,312 disagreements), ``window_closed``,
                                       either way: the rule agrees with the area    ``window_low_end_only``
                                       of the clipped polygon
groups_match_the_reference             every quad and pair unit of every pattern    ``group_check_catches_wrong_masks``:
                                       and of 400 random two-layer figures,         per-group culling; ``drop_lane_zero_only``,
                                       random tables, with and without skips:       ``drop_right_of_windows``, ``mask_per_group``,
                                       lane sums equal ``render_band``              ``cancel_one_pixel_wide``,
                                                                                    ``cancel_across_layers``, ``side_half_below``
cancellation_inside_every_window_only  abutting squares cancel inside every         ``cancel_one_pixel_wide``
                                       window and not outside, hand-counted
                                       tokens and masks
review_type_minus_one_wedge            the vertex at (15, -3) px reaches lane 1     the old rule that drops vertices right of
                                       of the pair at column 6, and the pixel       every window
                                       matches the exact coverage
box_render_manhattan_exact             every part of every pixel equals the exact   ``subtract_as_add``
                                       box-kernel sum
rate_counts                            empty band, one square and 49 small          ``load_without_header``, ``no_scan_floor``,
                                       squares: cycles against hand sums of the     ``pair_first_on_tie``
                                       units, loads and the scan floor
combiner_arithmetic                    hand-computed codes, each rounding and       one planted fault per rounding and saturation
                                       saturation on its own
combiner_tritone_pixels,               hand-computed tri-tone codes, one kernel     ``layer1_ignores_mode``,
combiner_tritone_saturation            and four, sat18 of d1 at both ends and of    ``layer1_step_unsaturated``,
                                       s1                                           ``layer1_sum_unsaturated``
tritone_layer_one_malformed_when_off   layer-1 records counted as malformed ahead   ``layer1_ignores_mode``
                                       of the degenerate check, codes as without
                                       them
tritone_overlapping_layers             box-kernel sums of overlapping layers        ``layers_summed_together``
                                       against exact areas per layer, the overlap
                                       against one figure of t0 + t1 - t_bg
tritone_patterns_layers_and_edges,     names, layers, geometry of the split         ``figures_split_upright``,
tritone_pads_patterns                  patterns, coincident pairs, bin colours,     ``bins_split_by_column``,
                                       edge crossings, figure count, spacing        ``pads_line_end_on_pad``
groups_tritone_patterns                six tri-tone bands, layer units rendered     ``layer_units_by_sign``; per-group culling
                                       with one accumulator, all tilings: codes     on the slanted bands
                                       equal ``render_band``
rate_layer_unit_costing                a hand-worked bin: tokens per layer, the     ``empty_layer0_free``, ``scan_words_joint``
                                       empty layer-0 unit, the scan of two
                                       regions, the binary cost of the same bin
rate_binary_release_figures            band cycles of three binary bands equal the  ``no_scan_floor``, ``load_without_header``
                                       release gate
=====================================  ===========================================  =============================================

The remaining tests cover field positions of records, pieces and table
words, the lookup regions, bilinear exactness against an independent
formula, accumulation wrap, frames, checksums, files and bin slot order.
``test_memory_map.cpp`` and ``test_schedule.cpp`` check the memory map and
the group schedule once more, written from the specification alone,
including units taken in random mixes of quad and pair. The schedule test
renders every unit as its layer units, each with a single accumulator per
lane, and charges the claim order with the layer-unit cost.

The tests of the sub-bank map (``subbank_map_is_one_to_one_and_full``,
``table_ports_exhaustive``, ``review_pair_clamp``) and of the two-lane-pair
schedule (``skips_leave_every_code_identical``,
``exactness_check_catches_inexact_skips``) were retired with the map and the
schedule they tested. The tests above replace them, except the check of the
tight type +1 drop, a candidate rule that no longer exists.

Box-kernel tables
-----------------

Real tables come from the optics tools. For tests we build tables of a box
kernel over the 14 x 14 px window, where each entry is 256 times the area in
px^2 of the wedge inside the window, times a small integer per part. Every
entry is exact on the 1/4 px grid. Type 0 is bilinear between grid lines,
so a Manhattan figure renders to exactly 16 times the area in q^2 of the
figure inside the window, and any error in clipping, binning, scheduling or
lookup shows as a mismatch. In 100,000 random 45-degree lookups the error
stayed within 1,024 R units, 0.008% of the full window, and the tests allow
2,048 per lookup.
