Binning, bin fetch and group scheduling
=======================================

Two chains of units sit between band control and the lanes. The figure path
(``fig_decode``, ``clipper``, ``binner``) checks every figure record, clips it
against the region R of each bin it reaches and stores the pieces in the SRAM
half that is loading. The render path (``bin_fetch``, ``group_sched``) reads the
half that is rendering, bin by bin, and turns the pieces into vertex tokens
for the two lane groups. Every unit runs on the core clock and is reset by the
asynchronous, active-low ``rst_n``. Streams follow the rules of the unit
interfaces, and the arithmetic is the one of the data formats.

================  ================  ==============================================
module            file              contents
================  ================  ==============================================
fig_decode        fig_decode.sv     record checks, top corners, counter pulses
clipper           clipper.sv        figure setup, bin iterator, clip pipeline
binner            binner.sv         fill counters, SRAM write queue, bin_done
bin_fetch         bin_fetch.sv      row claims, fill counts, SRAM reads, pieces
group_sched       group_sched.sv    bin buffers, claims, scanners, token issue
vertex_cancel     vertex_cancel.sv  coincident vertex pairing, in group_sched
================  ================  ==============================================

Figure decoder
--------------

==============  =====  ===  ================================================
port            width  dir  meaning
==============  =====  ===  ================================================
tritone_en      1      in   setting, CONTROL bit 1
fs_*                   in   figure stream from band_ctrl
dec_valid       1      out  stream to the clipper
dec_ready       1      in
dec_kind        2      out  ``fs_kind_t``
dec_half        1      out  OPEN: the half to fill
dec_xl, dec_xr  20     out  signed, q
dec_y0, dec_y1  20     out  signed, q
dec_xl1         22     out  ``xl + al h``, signed
dec_xr1         22     out  ``xr + ar h``, signed
dec_al, dec_ar  2      out  type codes
dec_layer       1      out
cnt_figure      1      out  pulse per FIG token (FIGURES)
cnt_malformed   1      out  pulse with cnt_figure (FIG_MALFORMED)
cnt_degenerate  1      out  pulse with cnt_figure (FIG_DEGENERATE)
==============  =====  ===  ================================================

A token passes an input register, a stage that forms ``h = y1 - y0`` with the
checks that need no corner, a stage that forms the top corners, and the
output register, where the verdict is taken in the order of "Figure record".
A record leaves four cycles after it was accepted, and one record per cycle
is taken. Markers pass unchanged and in order. A malformed or degenerate
record only produces its counter pulses. ``cnt_figure`` counts every FIG
token, good or bad, as the model does.

Clipper
-------

==============  =====  ===  ================================================
port            width  dir  meaning
==============  =====  ===  ================================================
dec_*                  in   from fig_decode
clip_valid      1      out  stream to the binner
clip_ready      1      in
clip_kind       2      out  FIG for a piece, otherwise the marker
clip_half       1      out  OPEN: the half to fill
clip_row        3      out  bin of the piece
clip_col        7      out
clip_piece      53     out  ``piece_t``, relative to the bin origin
idle            1      out  nothing in flight
==============  =====  ===  ================================================

Pieces leave in the order of "Clipping": figure by figure, bin rows bottom to
top, columns left to right, and inside a bin by height. Markers keep their
place between the figures.

The figure setup takes four stages that never stall: the bounding box and
the intercepts ``xl - al y0`` and ``xr - ar y0``, the bin range, its clamp to
the band, and the intercepts relative to the first bin. A figure enters only
with an entry of the four-entry figure queue reserved for it, and a figure
that meets no bin is dropped at the queue. The iterator then issues one bin
per cycle. For each bin it moves the intercepts by 512 q per column and by
``a 512`` q per row, so no multiplier is needed.

Relative to the bin origin R is the fixed square -448..960 q on both axes.
The first stage of the bin pipeline saturates the intercepts to 13 bits.
This changes no piece, because an intercept beyond 4,095 q in magnitude puts
the side outside R at every height of R. From there every value fits 14
bits.

=====  ================================================================
stage  work
=====  ================================================================
1      ``ya``, ``yb`` and the saturated intercepts
2      the four heights where a slanted side meets x = -448 or x = 960,
       the lower one of each side first
3      compare each height with ``ya`` and ``yb``
4      clamp each height into ``ya..yb``
5, 6   merge the two sorted pairs into four sorted heights
7      both sides at the six heights
8      boundaries clipped to R, side or clip line, and the width test
9      span mask: height above zero and width above zero at one end
=====  ================================================================

A height outside the span is clamped to ``ya`` or ``yb``, so the span it
would bound has zero height and gives no piece. This replaces the sort and
removal of break heights with a fixed network. A type 0 side gets no break.
Take a right side of type +1 that runs from (700, -100) up to (1100, 300) in
bin coordinates, with its left side far outside R. It meets x = 960 at
y = 160, which cuts the span at that height. Below 160 the right boundary is
the side itself (type +1), above it is the clip line x = 960 (type 0), and the
bin gets two pieces.

A bin leaves the pipeline with its six heights, the left and right boundary
at the bottom of each of its five spans, their types and the span mask. Bins
with no span and without a marker are dropped there, and the rest go into a
16-entry FIFO in distributed RAM. The iterator issues a bin only with a FIFO
entry reserved for it, so the pipeline itself never stalls. The output
stage sends one piece per cycle, the lowest span of the mask first, into a
two-entry queue whose room is a register.

A figure reaches the output 18 cycles after it was accepted from the
decoder, if the clipper was idle. A band of random figures measured 166,455
cycles for 163,421 bins, so figure switches cost almost nothing.

Binner
------

================  =====  ===  ==============================================
port              width  dir  meaning
================  =====  ===  ==============================================
clip_*                   in   from the clipper
wr_valid          1      out  SRAM write requests
wr_ready          1      in
wr_addr           19     out  ``{half, row, col, slot, word}``
wr_data           36     out
fill_half         1      in   fill count read port for bin_fetch
fill_bin          10     in   ``{row, col}``
fill_count        8      out  one cycle after fill_half and fill_bin
bin_done          1      out  pulse after CLOSE or ABORT
bin_overflow      1      out  with bin_done
cnt_piece         1      out  pulse per stored piece (PIECES)
cnt_overflow      1      out  pulse per dropped piece (BIN_OVERFLOWS)
idle              1      out  nothing in flight
================  =====  ===  ==============================================

Every piece needs two SRAM words and the write port takes one word per
cycle, so the binner takes one piece every other cycle. The fill counters of
both halves live in one block RAM of 2,048 entries. A second copy with the
same writes serves the read port of bin_fetch, so that port never stalls the
binner.

=====  ==================================================================
stage  work
=====  ==================================================================
0      the piece is taken and its counter read at ``{half, row, col}``
1      the count is registered behind the block RAM
2      the slot is the count, or the bypass value (below). A slot of 128
       drops the piece, any other writes count + 1 back and queues the
       two words.
=====  ==================================================================

The write of one piece falls in the cycle in which the next piece reads its
counter, so the next piece may read the old count. Stage 2 therefore keeps
the bin and count of the last write and uses them when the bin matches.
Older writes are already in the block RAM, because pieces are two cycles
apart. The words wait in an eight-word queue, and a piece is taken only
with two words reserved. The first word is offered four cycles after the
piece was taken.

A piece dropped on a full bin pulses ``cnt_overflow`` and sets the band's
overflow flag. The 128 pieces already in the bin stay.

OPEN reaches stage 2, takes the half and writes zero to its 1,024 counters,
one per cycle, before the next piece is taken. CLOSE and ABORT both wait at
stage 2 until the write queue is empty and ``wr_valid`` is low, that is until
the SRAM controller has taken every word before them. ``bin_done`` then pulses
with ``bin_overflow``, four cycles after the marker when nothing was waiting.
An ABORT stores nothing differently, because its pieces are already ahead of
it. Counters are not reset by ``rst_n``, so a half holds valid counts only
after an OPEN.

The Murphi model ``formal/murphi/fill_pipeline.m`` checks a fill pipeline with
the same bypass rule, in which a piece takes the count of the last counter
write when the bin matches. That model decides the slot in the cycle after
the read and shares one read port with bin_fetch. This binner registers the
read data first, which needs the pieces two cycles apart, and serves
bin_fetch from the second copy. Two pieces are then at most two cycles apart
and the single bypass entry is still exact.

Bin fetch
---------

================  =====  ===  ==============================================
port              width  dir  meaning
================  =====  ===  ==============================================
rend_start        1      in   pulse: fetch band ``rend_band`` from
                              ``rend_half``
rend_half         1      in
rend_band         16     in
rend_abort        1      in   pulse: drop the band
rend_fetched      1      out  pulse: every bin has been read
rend_idle         1      out  nothing in flight in the render path
sched_idle        1      in   ``idle`` of group_sched
core_idle         1      in   ``idle`` of render_core
fill_half         1      out  to the binner
fill_bin          10     out
fill_count        8      in
rd_valid          1      out  SRAM read requests
rd_ready          1      in
rd_addr           19     out
rsp_valid         1      in   SRAM read data
rsp_ready         1      out
rsp_data          36     in
bb_claim          1      out  pulse: claim the slot of row ``bb_row``
bb_row            3      out
bb_band           16     out
bb_free           2      in
pc_*                     out  piece stream to group_sched, see below
================  =====  ===  ==============================================

Parameter ``MAX_READS`` (default 32) limits the reads that are accepted and
not yet answered.

Three engines share a ring of eight bin descriptors. The walker goes through
the band, rows 0 to 7 and columns 0 to 127. Before column 0 of every row it
waits for ``bb_free`` of the row's slot and pulses ``bb_claim``. It then looks
up one fill count per cycle and writes ``{row, col, count}`` into the ring. The
reader takes the descriptors in turn and issues the reads of words 0 to
2 count - 1 of the bin, one per cycle, without a gap between bins. The
assembler takes the same descriptors, sends the bin's header on the piece
stream and pairs the returned words into pieces. A descriptor leaves the
ring when its last piece has been sent, so the walker stays at most eight
bins ahead.

The piece stream carries a header token for every bin, followed by exactly
``pc_count`` piece tokens.

==============  =====  ================================================
signal          width  meaning
==============  =====  ================================================
pc_valid/ready  1      stream
pc_head         1      header token
pc_row, pc_col  3, 7   header: the bin
pc_count        8      header: its pieces, 0..128
pc_piece        53     piece token: ``piece_t``
==============  =====  ================================================

``rend_fetched`` pulses when the last piece of bin (7, 127) has been taken from
the SRAM. The half is then free for the binner. ``rend_start`` is taken only
while no band is being fetched, that is after ``rend_fetched`` of the band
before, or after ``rend_abort`` once ``rend_idle`` is high. A pulse at any other
time is ignored. ``rend_idle`` is high when the engines are empty, no read is
outstanding, no piece is on offer, and ``sched_idle`` and ``core_idle`` are both
high.

Every output of bin fetch that band control or the band buffer reads
(``rend_fetched``, ``rend_idle``, ``bb_claim``, ``bb_row``, ``bb_band``) is a
register, and so is ``sched_idle``, so no combinational path runs from the
render path into band control. Band control and the band buffer sit across
the die, so bin fetch also registers ``rend_start``, ``rend_half``,
``rend_band``, ``rend_abort`` and ``bb_free`` as they enter, and the band
buffer registers the claim. ``rend_idle`` falls in the second cycle after
``rend_start`` or ``rend_abort`` and rises one cycle after the unit empties,
which only delays the next start by that cycle. The walker takes a start if
the unit was idle in the cycle before, from a register, which is the same as
idle in the start cycle: band control starts only after it has seen
``rend_idle``, and nothing but a start or an abort makes the unit busy.

The SRAM read data enter, and the piece stream leaves, through register
slices of two entries (``skid_buffer``), so ``rsp_ready``, ``pc_valid`` and
the ``pc_*`` fields are registers too and no output of bin fetch depends on an
input in the same cycle. The SRAM queue and the scheduler both sit away from
bin fetch, and before the slices ``pc_ready`` reached the response FIFO's
read enable through the assembler within one cycle. Each slice passes a word
per cycle and adds one cycle of latency. ``MAX_READS`` counts a read until
the assembler takes its word from the slice, and an SRAM reset empties the
read data slice with the queue.

On ``rend_abort`` the walker, the ring, the assembler and the piece slice are
cleared at once and ``pc_valid`` falls without a transfer, which group_sched expects because it
takes the same pulse through registers of its own in the same cycle, one for
the unit and one for each lane group. A read request already on offer stays
until the controller takes it. The reads still owed, with the words held in
the read data slice, are then taken and discarded, and
the drain lasts until group_sched and the lanes are idle as well. A pixel of
the dropped row that is still in flight would otherwise be stored if the slot
of that row were claimed again by the next band.

Group scheduler
---------------

==============  =====  ===  ================================================
port            width  dir  meaning
==============  =====  ===  ================================================
rend_abort      1      in   pulse: drop the band
pc_*                   in   piece stream from bin_fetch
vx_valid        2      out  token for group g, 0 the quad, 1 the pair
vx_ready        2      in
vx_data[2]      51     out  ``vertex_t``
idle            1      out  no bin held and no unit open, a register
==============  =====  ===  ================================================

The scheduler holds two bins and feeds the two lane groups of the render
core. The quad renders pixel units of four pixels, ``px`` to ``px + 3`` of
one line, and the pair pixel units of two, ``px`` and ``px + 1``. Each group
has its own scanner, word queue and issuer, and its own token stream. A
token carries the offset of lane 0 and the mask of the lanes that add its
lookup, and lane ``j`` of a group uses ``dx + 64 j``.

Layer units
~~~~~~~~~~~

A pixel unit leaves its stream as one or two layer units. A layer unit is a
run of tokens of one layer, each with that layer in ``layer``, and its last
token has ``last`` set. The layer-1 unit comes first and is sent only when
the pixel unit keeps at least one layer-1 vertex. The layer-0 unit follows
it at once in the same stream and closes the pixel unit. It is always sent,
as a single token with ``empty``, ``last`` and layer 0 when it keeps
nothing. The lanes take a layer unit as an ordinary unit, whose first token
replaces their sums and whose last token closes them.

Take a quad unit in a bin of three layer-0 pieces and two layer-1 pieces,
which keeps two vertices of layer 1 and none of layer 0. Its stream carries
the two layer-1 vertices, the second with ``last``, and then one empty last
token of layer 0, all three at the same ``px`` and ``line``. Had it kept no
layer-1 vertex either, only the empty layer-0 token would have gone out, as
in a binary band.

A band without layer-1 pieces has no layer-1 region in any bin, so its
tokens, their order and their cycles are exactly those of release 1.2,
which the bench checks cycle for cycle ("Rate").

Claims
~~~~~~

The 32 pixel pairs of a bin are numbered ``k = 4 line + px / 2``. The quad
claims the pairs ``f`` and ``f + 1`` from the front (``f = 0, 2, 4, ...``, so
``px`` is 0 or 4), as long as ``f + 2 <= b``. The pair claims pair ``b - 1``
from the back, as long as ``b - 1 >= f``. ``b`` starts at 32. A group claims
when its scanner starts, or in the cycle in which it reads the last word of
its pixel unit, so that the next pixel unit follows without a gap. When both groups
claim in the same bin in the same cycle, the quad is served first, and if it
leaves no pair behind, the pair decides again in the next cycle.

A group that finds nothing left for it in its bin claims in the next bin at
once, if that bin is loaded. Bins load in fetch order, bin ``n`` into buffer
``n mod 2``. A buffer is freed when every pair of its bin is claimed, both
groups claim beyond it and neither scanner still reads it, and the next bin
starts loading into it at once. Suppose every quad unit of a bin costs 100
cycles and every pair unit 90. The quad then takes pairs 0 to 19 and the pair
pairs 20 to 31. The quad runs dry at cycle 1,000 and starts on the next bin,
while the pair finishes at cycle 1,080. Without the second buffer the quad
would idle for those 80 cycles.

Every value that the claims read is a register: whether each group's bin and
the bin after it are loaded, and per buffer whether at least one, two or
three pairs are left. The counts after a claim are chosen from values
prepared from the registers, so no adder follows a claim. The claims sit
between the two groups and their result goes back into both in the same
cycle, so they read copies of each group's scan state (scanning, credit
left, last word) that are kept beside them.

Each group's held word, word queue and head are about 190 bits wide and
are placed over a wide area. They are cut into four slices of about 45
bits, and each slice keeps its own copy of the control state (held and
head flags, queue pointers and level, the output queue's room) and forms
its own enables. The copies start equal and see the same inputs, so they
stay equal, and slice 0's copy drives the rest of the group. The keep mask
of the head, which changes on every send, lives once, beside the token
multiplexer.

Loading and cancellation
~~~~~~~~~~~~~~~~~~~~~~~~

A buffer word holds two pieces, and each group has its own copy of both
buffers, because the two groups scan at their own pace. A buffer has 128
words. The layer-0 pieces of a bin fill it from word 0 upward and its
layer-1 pieces from word 127 downward, each region in arrival order, slot 0
and then slot 1 of a word. Bit 6 of the word address is therefore the
layer, and each region has room for the 64 words of a bin whose 128 pieces
are all of one layer. Both regions together need at most 65 words, when
both counts are odd. The 256 words of 106 bits of a copy take three block
RAMs in 512 x 36 mode, as the 128 words of release 1.2 did.

Every piece is written in the cycle after it is taken, a slot-0 piece with
a copy of itself in slot 1 and a slot-1 piece together with the slot-0
piece of its own layer, which waits in a register per layer. The last word
of a region with an odd count then needs no write of its own, and the
scanner ignores its slot 1. The address and the data both depend on the
piece's layer, so the write goes through a register. While the bin loads
we count the pieces of each layer and the words that a pixel unit will
read, and the region sizes that the claims and scanners use are copied
from these counters once the bin is loaded, so no adder lies behind them.

While a bin loads, ``vertex_cancel`` pairs coincident vertices of opposite
sign. It handles one vertex every other cycle. Each vertex looks up a
bucket of a four-way hash table of 512 buckets, keyed by position, type and
layer. The bucket of a vertex at ``(x, y)`` with type code ``t`` and layer
``l`` is

.. code-block:: text

   rot4(y[8:0]) ^ rot2(x[8:0]) ^ x[11:6] ^ (y[11:9] << 5) ^ (t << 7) ^ (l << 6)

where ``rotK`` rotates the 9-bit value left by ``K``. Because the ``y[8:0]``
term is a rotation, an entry stores only ``x``, ``y[11:9]``, the type and the
layer, with the sign, the vertex number and the bin load number, 36 bits.
Type and layer are part of the bucket because the two corners at the apex
of a triangle share a point but not a type, and would otherwise share a
bucket for the whole bin. The layer is part of the key as well, so a
vertex never pairs with one of the other layer. Clipping at ``x = -448`` makes such apexes in
every bin of a 45-degree pattern.

The lowest way that holds the same key with the other sign is freed, and
both vertices are marked as paired. Otherwise the vertex is entered into
the lowest free way above every way of its own key, or kept without an
entry when there is none. Of one key the lower way then always holds the
older vertex, so the k-th positive vertex of a point pairs with the k-th
negative one in slot order, as the model pairs them. A vertex kept without
an entry only costs a skip and never makes one wrong. The table must pair
exactly as the model on every pattern and offset of the rate gate, which
its 2,048 entries for at most 512 vertices a bin do.

Each way is a block RAM of 512 x 36 bits, and a decision writes only the way
that changes, the new entry or, for a paired way, load number 0. Vertices
issue on alternate cycles of a free-running phase, so any two are an even
number of cycles apart. A way is written three cycles after its bucket was
read, when the next vertex, two cycles behind, has already read its own
bucket. When that vertex hits the same bucket, the written entry replaces
the read of its way in the compare stage. Every later vertex reads the
table after the write. No vertex is issued at the edge of a write, either
of stage 3 or of the sweep, so a read and a write of one bucket at one edge
are never used, and the ways are marked ``no_rw_check`` so that synthesis
leaves such a read undefined instead of building read-first logic behind
the block RAM. The assertion ``issue_phase`` checks the stage 3 case in
every simulation, and ``issue_even`` checks that every vertex issues on an
even cycle counted from reset or the last abort, which is what keeps the
stage 3 case away. Entries carry the number of the bin load, and
entries of an older load count as free. The table is cleared after reset
and before the load number comes round again, 512 cycles each time. That
sweep starts as soon as the 255th bin is done, while the next buffer is
usually still busy, and only after an abort can it fall at the start of a
bin.

The pair bits of a word are gathered one stage after the decision. The two
pieces of a word may arrive far apart, with any number of pieces of the
other layer between them, so each layer collects its open word in a
register of its own, and the whole word is written in the free cycle after
each of its pieces. A piece carries its word in its region and its slot, as
the bin buffer stores it, so the pair bits land beside the piece. A partner
in an older word of the same layer is set there by read-modify-write, and
that word is complete because the pieces of one layer arrive in order. The
canceller keeps the pair bits of each layer in a RAM of 64 words with write
data of its own, so the read-modify-write is no deeper than in release 1.2.
The copies in the scanners, one distributed RAM of 128 words per buffer,
are written one cycle later. A bin counts as loaded, and may be claimed in,
only after its last pair bit is written. Loading takes at most 8 cycles
per piece and 8 more, and a bin without pieces takes three cycles.

Scanning
~~~~~~~~

A scanner reads the words of its pixel unit's bin in one run, the layer-1
region from word 127 downward and then the layer-0 region from word 0
upward, with no gap between them. The read address is a register of its
own that counts down or up. A second counter runs over the words of both
regions, so the last word of the pixel unit is found with one compare, as
in release 1.2, and the claims see no more logic than before. A bin without
layer-0 pieces still gets one read in its layer-0 region, whose pieces are
ignored, because the end of the layer-0 unit travels down the scan pipeline
with a word. Every word carries its layer and whether it ends a layer unit,
and the tokens take their layer from the word rather than from the piece.
In simulation the assertion ``region_layer`` checks that every piece read
from a region has that region's layer.

Each scanner reads one buffer word, two pieces, per cycle. Behind the
block RAM's output and one more register, four stages handle every piece of
the unit's bin. The first forms the offsets from the lane-0 centre
``(cx, cy)`` of the unit, the second the top corners, ``U`` of both sides and
the tests in ``W``, the third tests each lane window, and the fourth keeps
the vertices. The window test of the data formats asks whether the piece
meets the window within the window's rows. Within those rows the left
boundary of a type +1 piece is leftmost at the lower end, which is either
its bottom corner or the window's bottom row, and a type -1 boundary at the
upper end, so the left boundary passes lane ``j`` when

* the corner passes: ``dx > -448 - 64 j`` (bottom corner for types 0 and +1,
  top corner for type -1), and
* for a 45-degree side, the side passes at the window's bottom row
  (type +1) or top row (type -1): ``U > -896 - 64 j``.

The right boundary passes when ``dx < 448 - 64 j`` at its corner (top for
type +1, bottom otherwise) and, for a 45-degree side, ``U < 896 - 64 j``. The
piece meets lane ``j`` when both boundaries and the rows pass
(``dy > -448`` at the bottom, ``dy < 448`` at the top). A piece that meets no
lane is not sent.

Of a piece that meets a lane, each vertex is sent with the piece's mask
unless

1. the drop rule of the group removes it: the top vertices when
   ``dy <= -448``, the right vertices when ``dx + 64 (n - 1) <= -448`` (type 0)
   or ``U + 64 (n - 1) <= -896`` (45-degree types), for ``n`` lanes. The left
   vertices and the bottom row fail these only where the piece already
   misses every window;
2. it is paired and lies strictly inside every lane window of the group,
   ``-448 < dx < 448 - 64 (n - 1)`` and ``-448 < dy < 448``. Both of its
   pieces then meet every window, so the two lookups cancel in every lane.
   A paired vertex elsewhere is sent, because its two pieces may meet
   different lanes.

The side and edge skips of the data formats need no logic here. Both
vertices of a side with ``dy >= 448`` belong to a piece whose top is 7 px
below the unit, and an edge whose two sides saturate in ``U`` belongs to a
piece that lies left of every window. Neither piece meets a window, so its
vertices are never sent.

Words that keep a vertex enter a 16-entry queue. The newest such word is
held back until the next one, or the end of its layer unit, is known, so
that it can carry the ``last`` flag. A layer-0 unit that keeps nothing
enters as an empty word, which becomes one token with ``empty`` and ``last``,
and a layer-1 unit that keeps nothing enters nothing. The issuer sends one
vertex per cycle, pieces in slot order and corners in the order bl, br, tl,
tr, and the index of the next vertex of a word is kept in a register. Each
word read holds a queue entry from the read until it is dropped or leaves
the queue, so the scan pipeline never stalls. A switch of layer unit, pixel
unit or bin costs no issue cycle while the queue holds work.

A pixel unit therefore costs the larger of its tokens and its scanned
words. The tokens are those of both layer units, with one for an empty
layer-0 unit. For a bin with ``n_l`` pieces of layer ``l`` the scanned words
are ``ceil(n1 / 2) + max(1, ceil(n0 / 2))``. In a binary band this is the
larger of the token count and half the bin's piece count, one cycle at
least, as in release 1.2. The rate of the plan and of the model counts
``ceil(n0 / 2)`` for the layer-0 region. It is one cycle short for a pixel
unit in a bin with layer-1 pieces and no layer-0 piece, but only where that
unit has fewer tokens than scanned words, because the scanner needs the
extra word to end the layer-0 unit.

Tokens leave through a two-entry queue per group, whose room is a register,
and then through a register slice of two entries (``skid_buffer``), so
``vx_valid`` and ``vx_data`` are registers and ``vx_ready`` reaches no
further than the slice. The queue is written by the lead slice of the
scheduler, and without the slice the placer put it beside the render core
it feeds, which left its write enable crossing the device. The slice adds
one cycle between the scheduler and the lanes and passes a token per
cycle.

Rate
~~~~

The render bench of the binning units (``tb/unit/binning/run.sh``, on the
working tree on top of commit 22ff402) ran each worst-density band of
``d2db_model gen`` through bin fetch and the scheduler, with an SRAM latency
of 20 cycles and no stalls. The table gives the tokens and cycles per unit
of each group, the band's cycles from start to ``rend_idle`` and the pixel
rate they give. The model column is ``d2db_model rate`` on the same band.
The offset (17, 43) is the bench's own, and the other offsets are the worst
of the model's rate gate for each pattern.

============  ======  ===========  ===========  ===========  ===========  ===========  ============  ===========  =========
pattern       offset  quad tokens  quad cycles  pair tokens  pair cycles  band cycles  model cycles  Mpx/s 112.5  Mpx/s 125
============  ======  ===========  ===========  ===========  ===========  ===========  ============  ===========  =========
dots45        17, 43  85.26        85.35        73.53        73.61        885,182      884,648       8.33         9.25
dots45n       17, 43  84.49        84.58        70.42        70.49        866,229      865,696       8.51         9.46
slant45-gap   17, 43  90.83        90.92        95.12        95.21        1,008,308    1,007,778     7.31         8.12
slant45n-gap  17, 43  90.97        91.06        95.45        95.54        1,010,483    1,009,952     7.30         8.11
squares       17, 43  43.27        43.47        30.62        30.77        417,370      415,730       17.66        19.63
squares-gap   17, 43  69.52        69.59        77.54        77.62        787,268      786,743       9.37         10.41
contacts      17, 43  75.98        76.06        62.39        62.45        774,532      774,000       9.52         10.58
slant45       17, 43  63.95        64.09        49.56        49.67        638,295      637,312       11.55        12.83
contacts      0, 0    75.98        76.06        62.39        62.45        774,532      774,034       9.52         10.58
squares       128, 0  45.36        45.60        30.52        30.69        428,681      426,686       17.20        19.11
dots45        0, 128  84.45        84.53        75.43        75.50        887,934      887,400       8.30         9.23
dots45n       128, 0  85.75        85.84        73.36        73.44        887,674      887,196       8.31         9.23
squares-gap   128, 0  86.01        86.09        74.83        74.91        895,796      895,271       8.23         9.14
slant45-gap   128, 0  103.79       103.88       94.84        94.92        1,100,144    1,099,608     6.70         7.45
slant45n-gap  128, 0  104.24       104.33       95.28        95.37        1,105,099    1,104,564     6.67         7.41
============  ======  ===========  ===========  ===========  ===========  ===========  ============  ===========  =========

A unit costs its token count and about 0.1 cycles more, so neither the
scan floor nor a switch of unit or bin shows. Loading limits no pattern.
Every band ends within 0.5% of the model, and ``vertex_cancel`` pairs every
band of the bench exactly as the model does. The worst band, slant45n-gap at
offset (128, 0), runs at 6.67 Mpx/s at the core clock of 112.5 MHz, 1.1%
above the 6.6 Mpx/s of the rate gate.

An earlier canceller with two ways per bucket missed pairs there. Two
vertices of the clip line ``x = -448`` that never pair filled the bucket of
a coincident pair at (-193, 320) in every bin, and slant45n-gap fell to
6.59 Mpx/s. Four ways, with the type and layer in the bucket index, remove
those misses.

Abort and reset
~~~~~~~~~~~~~~~

The scheduler acts on ``rend_abort`` one cycle late, from a register of its
own, because the pulse comes from band control across the device and
clears registers all over the unit. Band control waits three cycles after
the abort before it trusts ``rend_idle``, which bin fetch registers and
holds low while it drains until the scheduler is idle, so this costs
nothing. A piece taken from bin fetch or a token pushed in that cycle
belongs to the dropped band and is cleared or closed like the others.

On the abort everything is cleared except the two output queues and their
slices. Tokens in them are still delivered, because the lanes have no abort
of their own. Each group then closes the pixel unit it has open, never only
its layer unit, so that the next band does not add to its sums and no part
queue of the render core keeps a layer-1 entry without its layer-0 partner.
A group keeps two flags for this, one for a layer unit that has sent tokens
without ``last`` and one for a layer-1 unit that was sent while the layer-0
unit of its pixel unit has not begun. An open layer unit gets one token with
``empty`` and ``last``, a zero mask and its own layer. A pixel unit whose
layer-1 unit was sent, closed now or before, then gets an empty layer-0 unit.
The closing tokens repeat the place of the newest entry of the output queue
and go out as soon as it has room.

=============================================  =============================
state of the group when it takes the abort     tokens it sends then
=============================================  =============================
between pixel units                            none
layer-0 unit open, no layer-1 unit before it   empty last, layer 0
layer-1 unit open                              empty last, layer 1, then
                                               empty last, layer 0
layer-1 unit closed, layer-0 unit not begun    empty last, layer 0
layer-0 unit open after its layer-1 unit       empty last, layer 0
=============================================  =============================

The pixels of a closed unit belong to the dropped row, whose band buffer
slot was flushed, and are discarded there. A binary band only ever meets the
first two rows, with the tokens of release 1.2. ``rst_n`` clears the same
state, the output queues and their slices, and ``idle`` is high from reset.
The render core takes the same core reset, so after a reset neither side
holds part of a pixel unit.

``idle`` is a register. It is high when no bin is held or loading, no unit
is open or waiting to be closed in either group and every queue is empty,
and it counts a header taken in the same cycle as work, so it never shows
idle while a bin is arriving.

Adding skips
~~~~~~~~~~~~

A further exact skip fits into the keep logic of the scanner as long as it
depends on the vertices of one piece and cancels in every lane the piece
meets. A skip across pieces belongs in ``vertex_cancel``, whose bits already
reach every vertex of a word, and must be limited to vertices inside every
lane window, as the coincident pairs are.
