Render core
===========

The render core turns vertex tokens into pixel codes. It holds the corner
tables in sixteen memories, runs two lane groups, the quad of four lanes
and the pair of two, and ends in one combiner that turns the sums of a
pixel into its 16-bit code. Each group takes one token per cycle from its
own stream and renders one layer unit at a time, the quad for pixels ``px``
to ``px + 3`` and the pair for ``px`` and ``px + 1`` of one line. A pixel
with figures of both layers of a tri-tone mask passes the lanes twice, once
for each layer, and the combiner puts the two sums together. The arithmetic
is the one of "Table lookup", "Accumulation" and "Pixel combiner" in the
format definition, bit for bit. Everything runs on the core clock and is
reset by the asynchronous, active-low ``rst_n``.

============  =====  ===========================================================
module        count  contents
============  =====  ===========================================================
render_core   1      table write mapping, memory port registers, credits, result
                     fetch, idle
lane_group    2      token register, memory requests, conflict check, lane
                     controls
lane_lookup   6      clamp, cell, slot addresses and colours
lane_interp   6      word select, differences, products, accumulators, result
                     queues
table_memory  16     one memory, 1024 x 144 bits on eight DP16KD
unit_queue    2      places, layers and counts of the finished layer units
                     of a group
combiner      1      unit order, amplitude of both layers, power, weighted sum
render_mult   103    MULT18X18D with input, pipeline and output registers
render_delay  many   delay lines for controls
============  =====  ===========================================================

Each module sits in a file of its own name under ``rtl/render``.

Ports
-----

================  =====  ===  ====================================================
port              width  dir  meaning
================  =====  ===  ====================================================
clk               1      in   core clock
rst_n             1      in   asynchronous reset, active low
vx_valid          2      in   token offered to group g (0 quad, 1 pair)
vx_ready          2      out  group g takes the token; low during reset
vx_data[2]        50     in   ``vertex_t`` per group
tw_valid          1      in   table write, one word per cycle, no ready
tw_type           2      in   0 for type 0, 1 for +1, 2 for -1
tw_iu             7      in   1..56 or 1..112
tw_iw             6      in   1..56
tw_data           144    in   table word
dc_re[4]          18     in   signed, D_k real part
dc_im[4]          18     in   signed, D_k imaginary part
tbg_re, tbg_im    18     in   signed, background transmission
tfig0_re          18     in   signed, layer 0 transmission, real part
tfig0_im          18     in   signed, layer 0 transmission, imaginary part
tfig1_re          18     in   signed, layer 1 transmission, real part
tfig1_im          18     in   signed, layer 1 transmission, imaginary part
weight[4]         18     in   unsigned kernel weights
px_valid          1      out  one pixel this cycle
px_x              10     out  pixel column
px_line           6      out  line in the band
px_code           16     out  pixel code
memory_conflict   1      out  pulse, counted in MEMORY_CONFLICTS
idle              1      out  no accepted token is still without its pixel
================  =====  ===  ====================================================

A token carries ``{last, empty, mask[3:0], px, line, layer, neg, vtype, dy,
dx}``, most significant first. Lane ``j`` of a group adds the token's lookup
when ``mask[j]`` is set, and the pair uses bits 1:0. A lane whose bit is
clear adds zero but still counts the token, so the first token after a
``last`` token replaces the sums in every lane of the group. An empty token
gives every lane zero sums. Pixels leave in any order, at most one per
cycle.

The tokens come in layer units. A layer unit is the run of tokens of one
layer for one unit of pixels, every token of it carries that layer, and it
ends with the token that has ``last`` set. A pixel unit is an optional
layer-1 unit followed by exactly one layer-0 unit of the same place, with no
other unit between them in the group's stream. The layer-0 unit always
comes and closes the pixel unit, as a single ``empty``, ``last`` token when
it keeps nothing. The lanes treat every layer unit alike and keep one
accumulator per part. The layer matters only to the unit queue, which
records it from the unit's last token, and to the combiner. A band without
layer-1 pieces gives the tokens of release 1.2 and renders as it did.

The settings are plain ports. They must not change while a pixel is in
flight, which the table load rules guarantee.

Lane groups
-----------

Each lane of a group does its own lookup of the same token, lane ``j`` with
``dx + 64 j``. A lookup clamps the offset as in "Table lookup" and finds the
cell ``(Iu, Iw)`` with its fractions. The four points of a cell have four
different parities ``{Iw[0], Iu[0]}``, so we name them by parity slot rather
than by ``P00`` to ``P11``. Slot ``q`` of a lane can only ever be held by a
memory ``4 c + q``, where ``c`` is the colour of that point (see "Table word
and memories" in the format definition). The lookup therefore hands the
group, for every slot, a read enable, a colour and a word address.

A slot is enabled when its point has a non-zero weight and neither index is
zero. No slot is enabled for an offset in the zero region, for an empty
token, for the illegal type code ``10`` or for a lane outside the token's
mask. The addresses come out
without a multiplier. The odd column of the cell is ``Iu | 1`` and the even
one ``Iu + Iu[0]``, so the slot's ``(iu - 1) >> 1`` is ``Iu >> 1`` or
``(Iu >> 1) + Iu[0] - 1``, and the same holds for rows with ``Iw``. The row
start ``base + ((iw - 1) >> 3) len`` takes one subtraction of two shifted
terms.

For every memory ``m = 4 c + q`` the group port gets the address of the
lowest lane whose slot ``q`` is enabled with colour ``c``. When two lanes
ask for memory ``m`` they must ask for the same address, and then both take
the word from the one read. Two different addresses on one memory break the
memory rule. In simulation an immediate assertion (``memory_rule`` in
``lane_group``) fails on them. In hardware the lowest lane wins and
``memory_conflict`` is high for one cycle, once per cycle in which either
group put two addresses on a memory. The memory map makes this impossible
for every offset, fraction and type, so a pulse means a fault in the lookup
or the map.

As an example, take a type 0 token at ``(dx, dy) = (100, -20)`` for the quad.
Lane 0 has ``Iu = 34, fu = 4, Iw = 26, fw = 12`` and reads points 34 and 35
of rows 26 and 27, in memories 0, 1, 6 and 7 at addresses 100, 101, 100 and
101. Lane 1 has ``Iu = 38`` and reads memories 4, 5, 10 and 11, lane 2
memories 8, 9, 14 and 15, and lane 3 memories 12, 13, 2 and 3. Each memory
sees one lane. At ``dx = 400`` lanes 1 to 3 all saturate at ``Iu = 56`` with
``fu = 0``, read the same two points and share those reads.

Interpolation
-------------

Once the words are back, a lane picks each slot's word from the memory of
its colour and forces slots that are not enabled to zero. With ``E`` the
even-column point of the even row, ``O`` the odd-column point of that row,
``E'`` and ``O'`` those of the odd row, and the weights

.. code-block:: text

   g = Iu[0] ? 16 - fu : fu        weight of the odd column
   h = Iw[0] ? 16 - fw : fw        weight of the odd row

the lane computes

.. code-block:: text

   R = 256 E + g (16 - h) (O - E) + 16 h (E' - E) + g h (O' - E')

Expanding the three differences gives the bilinear weights
``(16 - g)(16 - h)``, ``g (16 - h)``, ``(16 - g) h`` and ``g h`` of the four points,
which are those of the format's row-then-column lerps for either parity of
``Iu`` and ``Iw``. A point whose weight in the format is zero gets a
coefficient of exactly zero here, and all terms are integers, so ``R`` is
identical to the format's result for every input. Working from parity
slots saves reordering four 144-bit words per lane, and the three products
of a part run side by side instead of one after the other.

The weights ``g (16 - h)`` and ``g h`` run from 0 to 256 and are formed once
per lane and token. Each difference has 19 bits and is split for the 18-bit
multiplier input:

.. code-block:: text

   w d = 2 [w (d >>> 1)] + w d[0]

The bracketed products go to a MULT18X18D, signed 18 bits by unsigned 9
bits, and only their low 26 bits are used. The two small terms ``w d[0]``
and ``256 E`` are added beside the multipliers.

The middle product needs only ``h``, which has five bits, so it is built
from shifted adds in the fabric, in as many stages as a multiplier:

.. code-block:: text

   h d = (h[0] d + 2 h[1] d) + 4 (h[2] d + 2 h[3] d + 4 h[4] d)

Only ``h = 16`` sets ``h[4]``, and then ``h[3:0]`` is zero, so the second
bracket is a select of ``4 d`` or ``h[2] d`` plus ``2 h[3] d``. This costs
about 150 LUTs per part, 7,200 in the core, and it takes 48 multipliers out
of the three multiplier rows of the device, which were the most congested
part of the routing with 149 of 156 in use (see the out-of-context runs of
the render core). ``R`` fits 27 bits with its sign, and so does ``-R``, so
the sums are taken in 27 bits and extended.

The lane then adds ``R``, or ``~R`` with a carry for a vertex with ``neg``
set, into its eight 32-bit accumulators, wrapping. The first token after a
``last`` token replaces the sums instead of adding to them, so the next unit
starts in the cycle right after the last token of the previous one and no
cycle is lost between units. A lane that reads nothing has four zero points
and adds exactly zero.

Every part of a lane keeps its own copy of the lane's controls (selects,
weights, accumulator controls, read requests), so no register drives more
than one part. The parts of a lane sit far apart on the device, each beside
the block RAMs and multipliers that serve it, and a single control register
for all eight would have to reach every one of them. The copies carry the
``keep`` attribute, because synthesis merges identical registers.

Pipeline and latency
--------------------

Counting the clock edge that accepts a token as edge 0, the token passes
these registers.

=====  ===================================================================
edge   register
=====  ===================================================================
0      token register (``lane_group``)
1-5    U and W, cell and fractions, slot columns and row pairs with the
       weights, row starts and colours, slot addresses (``lane_lookup``)
6      memory requests, address comparison (``lane_group``)
7      memory port registers with the table-write multiplexer
       (``render_core``), conflict flag
8      half copies of the ports
9      column copies of the ports
10     port registers of each block (``table_memory``), half copies of
       the selects
11     DP16KD address register, column copies of the selects
12     DP16KD output register, part copies of the selects
13     slot words at the lane
14     differences and ``E``, part copies of the weights
15-17  MULT18X18D input, pipeline and output registers; beside them the
       low products, ``256 E`` and the three stages of ``h d``
18     two partial sums
19     ``R``, part copies of the accumulator controls
20     accumulators
21     ``sat18(S >>> 8)`` of the finished unit
22     result queues of the parts
=====  ===================================================================

With an idle combiner, ``px_valid`` of lane 0 is high in the cycle after
edge 61, and the other lanes of the unit follow eight cycles apart (the
unit bench's ``latency`` mode prints these figures). Release 1.2 took 59
edges. The registered head of the unit queue and the combiner's wait for
the second answer of a kernel add one edge each. A table word is
written into its memory at the eighth edge after the one that samples
``tw_valid``.

Distribution over the device
----------------------------

The eight blocks of a memory and the six lanes' copies of a part sit
together in one of eight regions of the device (see "Floorplan"), in four
columns of two parts. The signals that every part needs, the memory ports,
the lane controls and the group controls, therefore cross the device, and
each of them passes a register tree on the way (``render_spread``): one
copy for each half of the device, then one for each column, then the
block's or the part's own copy. A copy whose loads lie on two sides is
placed between them by the placer, so no hop is longer than about a
quarter of the device. A chain of single copies does not work this way:
a register whose only load is the next register of the chain may sit
anywhere between its source and that load, and the placer put the copies
next to the part, leaving the whole distance to the first hop. The table write data takes
the same path, each copy carrying only the parts of its half or column,
and the sixteen blocks of a part share one register of it.

The answers of the parts come back the same way in reverse. The six lanes
of a part are merged beside the part, then the two parts of a column (the
real and imaginary parts of one kernel), the two columns of a half and the
two halves, each in a register of its own.

Table memories
--------------

A memory is 1,024 words of 144 bits, built from eight DP16KD in 1024 x 18
true dual-port mode (``DATA_WIDTH_A`` and ``DATA_WIDTH_B`` 18) with
``REGMODE`` ``OUTREG`` on both ports, 128 blocks for the core. Port A serves
the quad and the table writes, port B the pair and never writes. A read
returns its word after the third edge following its address, the first
being the block's own copy of the port registers. In this mode
``ADA1`` and ``ADA0`` are the byte enables of a write and are tied high.
``WRITEMODE`` is ``NORMAL``. The core relies on no read-during-write
behaviour: a port A write never meets a quad read, because writes only come
while nothing renders (a simulation assertion, ``write_alone``, fails if
they do), and a pair read of the word being written cannot happen for the
same reason.

The write path maps ``(tw_type, tw_iu, tw_iw)`` with the formula of "Table
word and memories" as written, independently of the slot arithmetic of the
read path, so a mistake in either shows up as wrong data. The word to write
is one 144-bit register for all sixteen memories, copied on to the parts as
described in "Distribution over the device".

Results and flow control
------------------------

A finished layer unit stays in the lanes. Each part of a lane saturates its
sum to ``sat18(S >>> 8)`` in a register and writes it into a queue of 16
entries in distributed RAM in the cycle after, so a layer unit's sums occupy
one entry in each of the part queues of its group (32 for the quad, 16 for
the pair). The unit's place ``{px, line}`` and layer go into a small queue
per group (``unit_queue``) when its last token is accepted, and that queue
also counts the units that are done and not yet popped. Units finish in the
order they close, so all of these move in step. Entry ``i`` of a unit queue
and entry ``i`` of every part queue of the group belong to the same layer
unit, since all of them start at zero after reset and advance once per
unit.

A pixel unit with layer 1 therefore holds two consecutive entries, the
layer-1 entry at the head and the layer-0 entry behind it. The unit queue
offers a pixel unit to the combiner only when it is complete: a layer-0
entry at the head once it is done, a layer-1 entry at the head once the
entry behind it is done too. Until then the combiner serves the other
group. The queue's head (``valid``, the place, ``two`` for a layer-1 head
and the entry number) is registered, one cycle behind its pointers.

The combiner asks for one kernel of one entry at a time, naming the group,
the lane, the kernel and the entry. The part queues keep no read pointer of
their own. The entry named is the unit queue's head or the one behind it,
and a pop moves the unit queue's pointer on by one entry or by two, which
is all that a pop of the part queues would do. The request reaches the
parts through four registers (render core, half, column, part), the two
parts of that kernel answer from the named entry, and the answers are
merged in four more registers (part, column, half, core). Only the parts
that were asked put out anything but zero, so the merge is an OR. The 36
bits ``{s_i, s_r}`` reach the combiner nine edges after its request
register and stay for one cycle. We pay these cycles because the parts of a
lane sit far apart, each beside the block RAMs and multipliers that serve
it, and this way only a request of nine bits and an answer of 36 cross the
device. A read pointer in every part would need an adder for the pop of two
and a select between the head and the entry behind it in each of the 48
parts, where the device has the least room.

A unit is never refused, and a simulation assertion (``queue_room`` in
``unit_queue``) fails on a unit that closes with every entry in use.
Instead a group only takes a token while its queues have room for every
layer unit that it has closed and not yet popped:

.. code-block:: text

   vx_ready[g] = out of reset and (layer units waiting + in flight) < 16

The right-hand side is kept as a credit register per group, which a ``last``
token takes and a pop returns, one credit for a pixel unit of layer 0 alone
and two for one with layer 1. The next count is formed both with and without
a closing token from registers alone, so a closing token only selects
between the two. ``vx_ready`` itself is a register that is set when the next
count is not zero, so it leaves the core straight from a flip-flop. Only
``last`` tokens are counted, so a group running long units never sees
``vx_ready`` fall as long as the combiner keeps up. The credits cannot
deadlock. With 16 entries in use every one of them is closed, so a layer-1
entry at the head has its partner behind it, and with fewer in use there is
a credit for the layer-0 unit that the stream must send next.

The combiner pops a pixel unit at step 5 of its last lane, while two reads
of the unit are still to come. Those reads name their entries and are not
disturbed. The credit returned may let a new unit close in the next cycle,
but its sums reach the part queues 22 edges after its last token, and the
last read of the popped entries reaches the parts seven cycles after the
pop, so a reused entry is always read before it is written again.

``idle`` is high when no group has an open pixel unit and every pixel owed
for a closed pixel unit has left. A pixel unit is open from its first token
to the last token of its layer-0 unit, so a closed layer-1 unit whose
layer-0 unit has not come keeps the core busy. The pixels owed grow by four
or two when a layer-0 unit closes and fall by one with every ``px_valid``.

A simulation assertion (``layer_partner`` in ``unit_queue``) fires when the
head of a unit queue is a layer-1 entry and the entry behind it, once
closed, is not the layer-0 entry of the same place. The stream rules make
this impossible, aborts included, so a firing means a fault in the
scheduler. In hardware the combiner would take the two entries as one pixel
unit, and the credits and queues stay consistent.

Combiner
--------

The combiner works on one kernel of one pixel in two cycles, so a pixel
takes eight. It takes the finished pixel units of the two groups in turn
when both have one, and the pixels of a unit from lane 0 up. Step ``s`` of a
pixel asks for kernel ``s / 2``, the layer-1 entry (the head) on the even
step and the layer-0 entry (the head, or the one behind it for a pixel unit
with layer 1) on the odd step. A pixel unit without layer 1 makes no even
requests, no part answers them, and its ``s_1`` is zero. The next unit is
chosen at step 7 of the last lane, from the unit queues' registered heads,
so it follows without a gap.

For every kernel the amplitude is

.. code-block:: text

   A = t_bg D + d_0 s_0 + d_1 s_1,   d_l = sat18(t_l - t_bg)

with complex products. The products start one cycle after the layer-0
answer arrives, when both answers of the kernel are at hand. In the first
cycle four multipliers form the real products ``d0_r s0_r``, ``d0_i s0_i``,
``d1_r s1_r`` and ``d1_i s1_i``, and in the second the cross products
``d0_r s0_i``, ``d0_i s0_r``, ``d1_r s1_i`` and ``d1_i s1_r``. The parts
answer for one cycle only, so the layer-0 operands of the second cycle come
from a copy of the answer a cycle old, and the two layer-1 multipliers
swap the operands of their first cycle. Two answers per kernel take both
cycles of the fetch, and the products of a kernel therefore still fit into
its two cycles.

As an example, a quad pixel unit with layer 1 takes 32 requests. Lane 0 asks
for entries ``e``, ``e + 1``, ``e``, ``e + 1`` and so on for kernels 0 to 3,
with ``e`` the head's entry, then lane 1 does the same, and after the pop at
step 5 of lane 3 the unit queue shows the head ``e + 2``. A quad pixel unit
of layer 0 alone takes 16 requests, all of them for entry ``e``.

The combiner therefore takes one pixel every eight cycles, 14.1 Mpx/s at
the core clock of 112.5 MHz, whether the pixel has a layer-1 unit or not.
At the worst density the lanes render 6.68 Mpx/s (the slowest pattern of
the model's worst-density rate gate on release 1.2, about 101 tokens per
quad unit and 93 per pair unit), so the combiner has 2.1 times the rate it
needs. Where the lanes are faster, in sparse bins, the credits hold them
off, and a band of empty bins still renders at 14.1 Mpx/s, well above the
camera's 6 Mpx/s.

The pipeline, counted in edges after the cycle in which the products of a
kernel start:

=====  ==========================================================
stage  work
=====  ==========================================================
1      operands ``s_r`` or ``s_i`` of both layers
2-4    ``d_0 s_0`` and ``d_1 s_1`` in four multipliers
5      real or imaginary term of each layer, background term of the
       kernel
6      background and layer-0 term, layer-1 term and ``2^14``
7      the sum of the two, shifted by 15
8      ``sat18``
9-11   ``a^2`` in one multiplier, real then imaginary part
12     ``P``
13-14  rounding and saturation of ``Pq``
15-17  ``w_k Pq_k`` in one multiplier
18     sum over the four kernels
19-20  rounding and saturation of the code, ``px_valid``
=====  ==========================================================

The rounding constant of the amplitude rides on the layer-1 term, so each
stage from 5 to 7 has one adder of two inputs, as in release 1.2. The three
terms fit 38 bits with their sign. Each product is at most ``2^34`` in
magnitude, each term ``2^35`` and the amplitude about ``3 x 2^35``.

The background terms ``t_bg D_k`` do not depend on the pixel. The seventh
multiplier computes their sixteen products in an endless loop and keeps the
four complex sums in registers, and ``d_0`` and ``d_1`` are also held in
registers. Because these can lag a change of the settings by about 20
cycles, the combiner counts the cycles since any setting last changed, the
layer-1 transmission included, and starts no pixel until the count reaches
63. This also holds the first pixel after reset for 63 cycles.

Reset
-----

A reset of the core domain drops every token and pixel in flight, empties
the result queues and sets the accumulators' start flags, so the next token
starts a new unit. The parts clear their queues and flags with a synchronous
copy of the reset, which reaches them within four cycles of its release,
long before a unit can finish. The unit queues and the part queues restart
at entry zero together, so they stay in step. ``vx_ready`` is low while
``rst_n`` is low and in the first cycle after it rises, and table writes
during reset are ignored. The block RAMs keep their contents, so the tables
survive the reset, and the combiner recomputes its background terms before
it starts the next pixel.

Multipliers
-----------

===============  ======  ==================================================
where            count   products
===============  ======  ==================================================
each lane        16      8 parts x 2 (18 by 9 bits)
combiner         7       2 ``d_0 s_0``, 2 ``d_1 s_1``, 1 square, 1 weight,
                         1 background loop
total            103     of 156 MULT18X18D
===============  ======  ==================================================

Every multiplier is a ``render_mult``, a MULT18X18D with ``REG_INPUTA_CLK``,
``REG_INPUTB_CLK``, ``REG_PIPELINE_CLK`` and ``REG_OUTPUT_CLK`` on ``CLK0``,
so the path through the block is split in three and the fabric only drives
its input registers and takes its output register. The product of operands
presented before edge ``k`` is on its output after edge ``k + 2``. Yosys
would turn the 5 by 5-bit ``g h`` into a DSP too, so it is written as shifted
adds.

Floorplan
---------

Each lane part ``n`` (kernel ``n / 2``, real or imaginary part) reads only
block ``n`` of every memory and owns two multipliers in every lane. The 16
blocks and 12 multipliers of a part therefore form a natural cluster, but
the placer does not find it: left alone, it spreads the multipliers of one
part over the whole width of the device, and every word select, product and
sum then crosses it. ``flow/floorplan.py`` places them before the placer
starts (nextpnr ``--pre-place``), and the logic of each part follows.

The device has multipliers in rows y = 10, 34 and 58 and block RAMs in rows
y = 22, 46, 70 and 82, 52 sites to a row. The parts sit in four columns of
the device, two to a column, so that each part has 12 to 15 multipliers and
24 to 28 block RAMs within reach. Of a part's 16 blocks, those of the
memories of slots 0 and 1 take its first block RAM row and those of slots 2
and 3 the second, so each word select of a lane reads from one row.

=======  ============  ==================  ========================
parts    columns, x    multiplier row      block RAM rows
=======  ============  ==================  ========================
0, 1     0 to 31       34 (0), 58 (1)      22 and 46 (0), 70 and 82 (1)
2, 3     32 to 63      the same            the same
4, 5     64 to 94      the same            the same
6, 7     95 to 125     the same            the same
=======  ============  ==================  ========================

The five combiner multipliers of release 1.2 sit side by side in the middle
of row y = 10, which no part uses (x = 54 to 63), so that the combiner's
adders gather beside them. The two layer-1 multipliers are left to the
placer. Pinning them beside the other five was tried out of context and
routed lower on two of three seeds (see the render core's out-of-context run
records). All other logic of the core is left to the placer. Where the
placer puts the other units, and why region constraints are not used for
them, is in the floorplan document (``doc/floorplan.rst``).

Layers
------

A tri-tone mask has figures of two layers, and the combiner needs the sums
of each layer apart, ``S_k,0`` and ``S_k,1``. We render the layers in time
rather than side by side. The scheduler sends a pixel unit with layer-1
vertices as two layer units, and the lanes render each of them as an
ordinary unit with one accumulator per part, so the sums of the two layers
land in two consecutive entries of every part queue. The unit queue
records the layer of every unit, the combiner reads both entries for each
kernel and pops them together, and two more multipliers form ``d_1 s_1``
beside ``d_0 s_0``. A pixel unit without layer-1 vertices is one layer-0
unit, as in release 1.2.

The cost of this is time in the lanes, and it is small. Units follow each
other in the lanes without a gap, so a pixel unit with layer 1 costs its
tokens of both layers, plus the empty layer-0 token when it keeps no layer-0
vertex. What a pixel unit costs the scheduler is in the binning
specification. The combiner still takes eight cycles a pixel. The resources
of lanes and combiner stay as they were, apart from the two multipliers, the
layer-1 operands and terms of the combiner and the request's entry number in
place of the parts' read pointers.

The figures below come from yosys 0.69+post (``synth_ecp5 -abc9
-nowidelut``) on each module alone, ``lane_group`` with ``LANES`` 4 and 2,
for release 1.2 (commit ca8d14a) and for the tri-tone RTL (the working tree
on 2b0edf2). LUT positions count a LUT4, two per CCU2C and six per
distributed RAM (``TRELLIS_DPR16X4``).

==========  ================  ==============  ==========  ================  ======  ==========
block       LUT4              CCU2C           DPR16X4     flip-flops        DP16KD  MULT18X18D
==========  ================  ==============  ==========  ================  ======  ==========
quad lanes  13,724 -> 13,586  4,441 -> 4,441  160 -> 160  19,193 -> 19,150  0 -> 0  64 -> 64
pair lanes  6,709 -> 6,648    2,248 -> 2,248  80 -> 80    9,813 -> 9,786    0 -> 0  32 -> 32
combiner    754 -> 914        198 -> 275      24 -> 24    950 -> 1,164      0 -> 0  5 -> 7
total       21,187 -> 21,148  6,887 -> 6,964  264 -> 264  29,956 -> 30,100  0 -> 0  101 -> 103
growth      -0.2%             +1.1%           0.0%        +0.5%             none    +2.0%
==========  ================  ==============  ==========  ================  ======  ==========

In LUT positions lanes and combiner go from 36,545 to 36,660, 0.3% more.
The unit queues grow from 4 to 5 distributed RAMs each for the layer bit,
and the whole core from 272 to 274 distributed RAMs and from 36,984 to
37,176 flip-flops.

The specification of release 1.2 sketched a plan that renders the layers
side by side, and it was not built. Every lane part would get a second 32-bit accumulator,
selected by the layer bit of the token, and each part queue would hold both
layers, 36 bits per entry, and answer one layer per request. Its growth was
counted from yosys statistics of ``lane_group`` with a second accumulator
(``synth_ecp5 -abc9 -nowidelut``, commit 0ea0ac8), the combiner's from the
registers and adders it would need. LUTs there are LUT4 plus two per CCU2C.

==============  ======================  ======================  ===================
block           LUTs, 1 -> 2            flip-flops, 1 -> 2      distributed RAMs,
                                                                1 -> 2
==============  ======================  ======================  ===================
quad lanes      22,606 -> 24,148        19,193 -> 20,957        160 -> 288
pair lanes      11,205 -> 11,977        9,813 -> 10,697         80 -> 144
combiner        1,162 -> about 1,350    938 -> about 1,120      24 -> 24
total           34,973 -> 37,475        29,944 -> 32,774        264 -> 456
==============  ======================  ======================  ===================

Counted in LUT positions, that plan grows lanes and combiner by 3,654 of
36,557, 9.995%, at the limit of a tenth rather than inside it, with less
room than the uncertainty of the combiner's estimate. It also adds about
2,800 flip-flops and 1,150 LUT positions of distributed RAM inside the
part regions of the floorplan, where the chip has the least room, and a
layer select in front of every accumulator. Halving the queue depth would
not have helped, since a distributed RAM holds 16 words whatever the depth
used. Rendering in time costs nothing in the lanes, so we took it.
