Render core
===========

The render core turns vertex tokens into pixel codes. It holds the corner
tables in sixteen memories, runs two lane groups, the quad of four lanes
and the pair of two, and ends in one combiner that turns the sums of a
pixel into its 16-bit code. Each group takes one token per cycle from its
own stream and renders one pixel unit at a time, the quad pixels ``px`` to
``px + 3`` and the pair ``px`` and ``px + 1`` of one line. The arithmetic is
the one of "Table lookup", "Accumulation" and "Pixel combiner" in the format
definition, bit for bit. Everything runs on the core clock and is reset by
the asynchronous, active-low ``rst_n``.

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
unit_queue    2      places and counts of the finished units of a group
combiner      1      unit order, amplitude, power, weighted sum
render_mult   101    MULT18X18D with input, pipeline and output registers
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
token, for the illegal type code ``10``, for a layer that has no sums (see
"Layers") or for a lane outside the token's mask. The addresses come out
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
edge 59, and the other lanes of the unit follow eight cycles apart (the
unit bench's ``latency`` mode prints these figures). A table word is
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

A finished unit stays in the lanes. Each part of a lane saturates its sum
to ``sat18(S >>> 8)`` in a register and writes it into a queue of 16
entries in distributed RAM in the cycle after, so a unit's sums occupy one
entry in each of the 48 part queues. The unit's place ``{px, line}`` goes
into a small queue per group (``unit_queue``) when its last token is
accepted, and that queue also counts the units that are done and not yet
popped. Units finish in the order they close, so all of these move in step.

The combiner asks for one kernel of one pixel at a time, naming the group,
the lane and the kernel. The request reaches the parts through four
registers (render core, half, column, part), the two parts of that kernel
answer from the head of their queues, and the answers are merged in four
more registers (part, column, half, core). Only the parts that were asked
put out anything but zero, so the merge is an OR. The 36 bits
``{s_i, s_r}`` reach the combiner nine edges after its request register
and stay for one cycle. The pop of a unit follows its last
request through the same registers, so the parts move on only after that
read. We pay these cycles because the parts of a lane sit far apart, each
beside the block RAMs and multipliers that serve it, and this way only a
request of six bits and an answer of 36 cross the device.

A unit is never refused, and a simulation assertion (``queue_room`` in
``unit_queue``) fails on a unit that closes with every entry in use.
Instead a group only takes a token while its queues have room for every unit
that it has closed and not yet popped:

.. code-block:: text

   vx_ready[g] = out of reset and (units waiting + units in flight) < 16

The right-hand side is kept as a credit register per group, which a
``last`` token takes and a pop returns. ``vx_ready`` itself is a register
that is set when the next count is not zero, so it leaves the core straight
from a flip-flop. Only ``last`` tokens are counted, so
a group running long units never sees ``vx_ready`` fall as long as the
combiner keeps up. ``idle`` is high when no group has an open unit and every
pixel owed for a closed unit has left.

Combiner
--------

The combiner works on one kernel of one pixel in two cycles, real products
``d_r s_r`` and ``d_i s_i`` in the first and cross products ``d_r s_i`` and
``d_i s_r`` in the second, so a pixel takes eight cycles. It takes the
finished units of the two groups in turn when both have one, and the pixels
of a unit from lane 0 up. A pixel's kernels are requested on its even steps
and arrive in that rhythm, the odd step working from a copy of the kernel a
cycle old. The last request of a unit pops it, so the next unit follows
without a gap.

The combiner therefore takes one pixel every eight cycles, 14.1 Mpx/s at
the core clock of 112.5 MHz. At the worst density the lanes render 6.68
Mpx/s (the slowest pattern of the model's worst-density rate gate, about 101
tokens per quad unit and 93 per pair unit), so the combiner has 2.1 times
the rate it needs. Where the lanes are faster, in sparse bins, the credits
hold them off, and a band of empty bins still renders at 14.1 Mpx/s, well
above the camera's 6 Mpx/s.

The pipeline, counted in edges after the cycle in which a kernel arrives:

=====  ==========================================================
stage  work
=====  ==========================================================
1      operands ``s_r`` or ``s_i`` of the kernel
2-4    ``d s`` in two multipliers
5      real or imaginary term, background term of the kernel
6      amplitude
7-8    rounding and ``sat18``
9-11   ``a^2`` in one multiplier, real then imaginary part
12     ``P``
13-14  rounding and saturation of ``Pq``
15-17  ``w_k Pq_k`` in one multiplier
18     sum over the four kernels
19-20  rounding and saturation of the code, ``px_valid``
=====  ==========================================================

The background terms ``t_bg D_k`` do not depend on the pixel. A fifth
multiplier computes their sixteen products in an endless loop and keeps the
four complex sums in registers, and ``d = sat18(t_fig - t_bg)`` is also held
in a register. Because these can lag a change of the settings by about 20
cycles, the combiner counts the cycles since any setting last changed and
starts no pixel until the count reaches 63. This also holds the first pixel
after reset for 63 cycles.

Reset
-----

A reset of the core domain drops every token and pixel in flight, empties
the result queues and sets the accumulators' start flags, so the next token
starts a new unit. The parts clear their queues and flags with a
synchronous copy of the reset, which reaches them within four cycles of its
release, long before a unit can finish. ``vx_ready`` is low while ``rst_n``
is low and in the first cycle after it rises, and table writes during reset
are ignored. The block RAMs keep their contents, so the tables survive the
reset, and the combiner recomputes its background terms before it starts the
next pixel.

Multipliers
-----------

===============  ======  ==================================================
where            count   products
===============  ======  ==================================================
each lane        16      8 parts x 2 (18 by 9 bits)
combiner         5       2 ``d s``, 1 square, 1 weight, 1 background loop
total            101     of 156 MULT18X18D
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

The combiner's five multipliers sit side by side in the middle of row
y = 10, which no part uses (x = 54 to 63), so that the combiner's adders
gather beside them. All other logic of the core is left to the placer.
Where the placer puts the other units, and why region constraints are not
used for them, is in the floorplan document (``doc/floorplan.rst``).

Layers
------

This release keeps the sums of layer 0 only (``LAYERS = 1`` in
``render_core``). A token with the layer bit set reads nothing and adds zero,
which matches an amplitude without the layer-1 term. The decoder refuses
such figures while tri-tone is disabled, so none should arrive.

For tri-tone, ``LAYERS = 2`` in ``render_core`` builds the lanes' part of
the upgrade, and the rest is left to the change that enables it:

* Every lane part gets a second 32-bit accumulator, selected by the layer
  bit. A token adds to one layer only, so both share the part's adder behind
  a 2:1 select, and a start clears the layer that the token does not add
  to. Each part queue holds both layers (36 bits per entry) and answers one
  layer per request, so the fetch stays 36 bits wide.
* The combiner asks for layer 0 on the even step of a kernel and for layer 1
  on the odd step, keeps a copy of each, and forms the four more products
  per kernel, ``d1_r s1_r``, ``d1_i s1_i``, ``d1_r s1_i`` and ``d1_i s1_r``,
  in two more MULT18X18D over the kernel's two cycles, beside ``d s``. It
  needs ``d1 = sat18(t_fig1 - t_bg)`` in a register and one more adder in
  the amplitude. The core then uses 103 multipliers, two of the 55 this
  release leaves free, and the chip 103 of 156.

The lanes' growth comes from yosys statistics of ``lane_group`` alone with
``LAYERS`` 1 and 2 (``synth_ecp5 -abc9 -nowidelut``, commit 0ea0ac8), the
combiner's is counted from the registers and adders above. LUTs are LUT4
plus two per CCU2C. A 16 x 4 distributed RAM (``TRELLIS_DPR16X4``) takes six
LUT positions of the device.

==============  ======================  ======================  ===================
block           LUTs, 1 -> 2            flip-flops, 1 -> 2      distributed RAMs,
                                                                1 -> 2
==============  ======================  ======================  ===================
quad lanes      22,606 -> 24,148        19,193 -> 20,957        160 -> 288
pair lanes      11,205 -> 11,977        9,813 -> 10,697         80 -> 144
combiner        1,162 -> about 1,350    938 -> about 1,120      24 -> 24
total           34,973 -> 37,475        29,944 -> 32,774        264 -> 456
==============  ======================  ======================  ===================

Lanes and combiner grow by 7.2% in LUTs and 9.5% in flip-flops, the latter
mostly the second accumulator and the layer-1 half of each part's
saturation register. The part queues need 192 more distributed RAMs, and
counted at six LUT positions each they bring the growth of the logic to
3,654 of 36,557 LUT positions, 9.995%. That is within the tenth that the
upgrade may take by two LUT positions, less than the uncertainty of the
combiner's estimate, so the upgrade is at the limit rather than shown to
fit. Halving the queue depth would not help, since a distributed RAM holds
16 words whatever the depth used.
