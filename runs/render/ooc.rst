Render core out of context
==========================

The render core alone was synthesized with the project's synthesis settings
and placed and routed out of context at 150 MHz, a third above the core
clock, to check that it leaves room for a well-filled device. It does not
reach 150 MHz. The current inferred build reaches 111 MHz, and what limits
it is the inferred DSP and block RAM, which yosys leaves without their
internal registers. With those registers in use, an experiment reaches
136 to 140 MHz.

.. code-block:: text

   yosys -p "read_slang rtl/common/d2db_pkg.sv rtl/render/*.sv --top render_core;
             hierarchy -check -top render_core;
             synth_ecp5 -abc9 -nowidelut -top render_core; stat; write_json render_core.json"
   nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json render_core.json \
     --out-of-context --freq 150 --seed 1 --threads 4 --detailed-timing-report --report report.json

Yosys 0.69 and nextpnr-ecp5 0.11.1 were used. Every run is seed 1 with the
default placer. On the netlist of run 2, ``--placer static`` gave 97 MHz
against 113 MHz for the default and was not tried again.

Runs
----

=====  ===========================================================  ========  ===========================================
run    RTL                                                          Fmax      critical path
=====  ===========================================================  ========  ===========================================
1      first complete core                                          82.4 MHz  4-by-5-bit low product, five chained adders
2      balanced low product, lane offset folded into constants,     113 MHz   FIFO level into the pair choice of the
       word register at the lanes, two-step kernel fetch                      combiner
3      registers after every DSP, combiner head and work            103 MHz   FIFO level and credit sum into
       registers                                                              ``vx_ready``; DSP paths at 7.1 ns median
4      credit register, own FIFO, per-half RAM registers,           77.1 MHz  DSP paths, 4.7 ns routing into and out of
       pair choice one cycle ahead                                            the DSP
5      ``render_mult`` and ``table_ram`` wrappers, sign by carry    103 MHz   DSP path, 3.3 ns in and 3.0 ns out
6      register in front of each lane multiplier, idle by two       111 MHz   DSP path, weight register 3.6 ns in,
       counters (current RTL)                                                 2.0 ns out
=====  ===========================================================  ========  ===========================================

A run between 3 and 4 was stopped unfinished after 38 minutes of routing,
because the RTL had moved on. The spread between runs 3 to 6 comes from
placement. In each of them the failing endpoints are almost all on paths
through a DSP or out of a block RAM. In run 6, 2,618 of 50,252 endpoints arrive later than 6.3 ns, the
largest groups being:

.. code-block:: text

   1193  8.98 ns  lane u lerp, operand register -> MULT18X18D -> product
    622  8.41 ns  lane w lerp, operand and weight registers -> MULT18X18D
    226  7.30 ns  DP16KD read data (NOREG) -> fabric register
    129  7.41 ns  combiner multipliers
    156  6.99 ns  lane point select, slot enable used as synchronous reset
    119  7.71 ns  lane sign, one control bit into 208 XOR gates

Cause
-----

A MULT18X18D without registers takes 3.07 ns from input to product at speed
grade 8, and a DP16KD without its output register is slow from clock to data
as well. Yosys maps neither register into the block, so every multiplier and
every table read is a fabric-to-fabric path through the primitive. With 104
DSPs and 128 EBRs spread over the device, the routing to and from them is 1.5
to 5 ns per side, and 6.67 ns leaves about 3 ns for both. Pipelining in the
fabric cannot shorten these paths. Yosys also merges identical registers, so
a weight that feeds 16 DSPs cannot be copied per DSP without writing the
copies in different forms.

Experiment with registered primitives
-------------------------------------

To see what the primitives allow, ``render_mult`` was replaced by a
MULT18X18D with ``REG_INPUTA_CLK``, ``REG_INPUTB_CLK`` and ``REG_OUTPUT_CLK``
on ``CLK0``, and ``table_ram`` by eight DP16KD with ``REGMODE`` ``OUTREG``. Both
have the same latency as the inferred wrappers. These builds used black-box
declarations outside the repository and were not simulated.

=====  =====================================================  ============  ======================================
run    RTL                                                    Fmax          critical path
=====  =====================================================  ============  ======================================
E1     as run 3, primitives in place                          118.9 MHz     FIFO write enable through the full flag
E2     own FIFO                                               114.6 MHz     combiner load enable, 304 loads
E3     pair choice one cycle ahead                            121.4 MHz     negation of R, FIFO pop into credits
E4     as run 5                                               139.6 MHz     row difference into the DSP input
                                                                            register
E5     as run 6                                               136.4 MHz     slot enable as synchronous reset of
                                                                            the point registers, fanout 144
=====  =====================================================  ============  ======================================

In E5 only 62 of 46,148 endpoints arrive later than 6.4 ns: 36 on the point
select (slot enable driving the LSR of 144 registers, 7.3 ns), 20 on the
sign (6.5 ns) and 6 on the token valid into the credits (6.8 ns). The DSP
and block RAM paths are gone from the list.

Utilization
-----------

Run 6, from the yosys statistics and the nextpnr packer.

==============  ======  ==========
resource        used    of device
==============  ======  ==========
LUT4 in logic   7,797
carry (CCU2C)   4,451   8,902 LUTs
LUT RAM         172     688 LUTs
LUT4 in total   17,731  21%
TRELLIS_FF      36,242  43%
DP16KD          128     61%
MULT18X18D      104     66%
==============  ======  ==========

All 128 DP16KD are in 2048 x 9 mode on both ports (``DATA_WIDTH_A`` and
``DATA_WIDTH_B`` 9, 16 per sub-bank), checked in the synthesized netlist of
run 6. The sub-bank check survives synthesis there too: ``subbank_conflict``
comes from the two conflict registers of the lane pairs, each fed by 42 and
47 LUTs from the 104 slot registers of its two lookups.
The plan gives the render core about 27,700 LUTs (two banks of 600, four
lanes of 6,000, a combiner of 2,500), 128 EBRs for the tables and 104
multipliers. It has no figure for registers. The pipelining above costs
many of them, and 43% of the device is a lot for one unit.

What is not met or not checked
------------------------------

The 150 MHz target is not met. The best inferred figure is 113 MHz (run 2)
and the current one 111 MHz, close to the 112.5 MHz core clock with no
margin, and the figure moves by 30 MHz with placement. Only seed 1 was run
for each netlist, and hold was not looked at separately. The figures are
for the core alone without I/O timing.

The fix proposed is to build ``render_mult`` on a MULT18X18D with its input
and output registers and ``table_ram`` on eight DP16KD with ``OUTREG``. That
needs black-box declarations of both cells for synthesis and simulation
models for the testbenches, and then the three fabric paths listed for E5.

Six-lane core
-------------

The six-lane core (quad and pair lane groups, sixteen memories of eight
DP16KD with ``OUTREG``, every lerp product in a MULT18X18D with input,
pipeline and output registers) was synthesized alone as in the chip flow and
placed and routed out of context at 167 MHz, three seeds side by side.

.. code-block:: text

   BUILD=build/r flow/ooc/render/ooc.sh 1 2 3
   # synth_ecp5 -abc9 -nowidelut -top render_core, then per seed N
   nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
     --router router2 --freq 167 --seed N --json render_core.json

It does not route. No run of the core, at any of the eight stages below,
finished routing within 40 minutes to two and a half hours per seed, with
router2 or with router1. The figures that exist are those after placement,
which nextpnr estimates from the placed distances, and they stand at 107 to
115 MHz for the final RTL. So the core has no routed Fmax and no critical path report.
What follows is what the runs showed, what was changed for each, and where
the core stands.

The runs used the render files as they stood at each step (run 8 is the
final RTL of this record) in a working tree on top of commits 75294d2 to
549b9cd, with yosys 0.69 and nextpnr-ecp5 0.11.1.

Before and after
~~~~~~~~~~~~~~~~

The before column is the four-lane core of this record above (run 6 with
inferred blocks, and experiment E5 with registered primitives). LUT4 in
total counts logic LUTs, two per CCU2C and four per distributed RAM, as
above. The packer of run 8 reports 34,043 ``TRELLIS_COMB`` (40%).

===================  =====================  ==================  ==================
                     four-lane, run 6       four-lane, E5       six-lane, run 8
===================  =====================  ==================  ==================
lanes                4 (two pairs)          4                   6 (quad and pair)
LUT4 in logic        7,797                  7,781               18,531
CCU2C                4,451                  4,473               5,691
TRELLIS_DPR16X4      172                    172                 272
LUT4 in total        17,731                 not recorded        31,001 (37%)
TRELLIS_FF           36,242 (43%)           29,696              24,583 (29%)
DP16KD               128                    128                 128 (61%)
MULT18X18D           104 (66%)              104                 149 (95%)
target               150 MHz                150 MHz             167 MHz
Fmax, routed         111 MHz (seed 1)       136.4 MHz (seed 1)  not routed
Fmax placed, seeds   not recorded           not recorded        114.7, 107.1,
                                                                114.0
===================  =====================  ==================  ==================

Runs of the six-lane core
~~~~~~~~~~~~~~~~~~~~~~~~~

Each row is one netlist. "Placed" is nextpnr's estimate after placement for
seeds 1, 2 and 3, and "routing" the state when the runs were stopped.

=====  =========================================  ================  ===========================
run    change                                     placed, MHz       routing
=====  =========================================  ================  ===========================
1      first complete core                        92.5, 93.7, 80.6  router1: 128,000 of
                                                                    145,000 arcs left after
                                                                    11 minutes of routing;
                                                                    router2: cannot reach the
                                                                    tied cascade inputs
                                                                    ``SRIA``/``SRIB``
2      cascade inputs and port C left open        85.4, 82.8, 84.9  router2: 13,300 wires
                                                                    overused after 10
                                                                    iterations (seed 2)
3      conflict check over two cycles, weight     91.1, 96.0        29,000 overused after 3
       and low-product sums split, rounding of                      iterations
       ``Pq`` split
4      part copies of the lane controls           77.9, 59.5, 96.8  24,000 to 25,000 after 5
                                                                    to 7 iterations
5      result queues in the parts and a kernel    110.8, 104.7,     22,500 to 25,700 after 4
       fetch instead of the unit FIFOs            113.3             or 5 iterations
6      unsigned weights (9-bit multiplier         105.7, 111.7,     15,900 after 10
       input), sign at the accumulator,           116.4             iterations (seed 1), no
       synchronous clear of the parts                               longer falling
7      the combiner's kernel copy without an      113.3, 101.7,     router1: 116,600 and
       enable                                     108.2             108,500 arcs left after 41
                                                                    minutes (seeds 1, 2)
8      the queues answer one layer at a time      114.7, 107.1,     router2: 18,300, 15,900
       (final RTL)                                114.0             and 22,900 overused after
                                                                    6, 7 and 6 iterations
                                                                    (80 minutes)
=====  =========================================  ================  ===========================

Cause of the congestion
~~~~~~~~~~~~~~~~~~~~~~~

We wrote the placement of runs 4 and 5 (seed 1) and run 6 (seed 2) out of
nextpnr before routing and summed the distance from every driver to each of
its loads:

.. code-block:: text

   nextpnr-ecp5 ... --seed N --pre-route flow/ooc/render/placement_dump.py
   python3 flow/ooc/render/wirelength.py placement.json 58

In run 4 the total was 1.54 million tiles. The largest shares were the
block RAM outputs to the lanes' word selects (13,824 connections,
170,000), the unit FIFOs and the combiner's pixel reader
(370,000 together: the FIFOs' distributed RAM was spread beside the lanes,
so their read addresses and the reader's enables crossed the device), the
multiplier inputs and outputs (about 330,000) and the memories' port
addresses (123,000, each register driving eight block RAMs that sit in
eight places). Run 5 removed the FIFOs, keeping each part's sums in a queue
beside the part and fetching one kernel at a time over 36 bits, and the
total fell to 1.16 million (1.09 million in run 6).

The routing stayed congested, and the congestion sits in the rows of the
multipliers. Spreading the demand of each connection over its bounding box
gives, for run 6, a mean of 223 at the multiplier row y = 58 and 108 at
y = 34, against 44 to 58 in the rows between. Of the 27,900 crossing row
58, 14,200 is multiplier outputs, 6,900 multiplier inputs from the
differences and 3,100 the weights. The lanes use 144 of the 156 multipliers and the
combiner 5, so placement has to put nearly every multiplier on a fixed site
and cannot keep it beside its part's logic, and every lane multiplier has
53 data pins in use (18 + 9 + 26). The four-lane core used 104 multipliers
with about 45 each. Run 6 cut the weight input from 18 to 9 bits, and the
overuse at the fifth iteration fell from 22,500 to 17,800 (seed 1), then
stopped falling near 16,000.

The figures after placement carry no routing detours, so the routed ones
would be lower still.

Fabric flip-flops
~~~~~~~~~~~~~~~~~

The final core uses 24,583 flip-flops (29% of the device), against 36,242
in the four-lane core, because the registers at the multipliers and the
block RAMs are now inside those blocks. From yosys statistics of each
module alone (``lane_group`` with four and with two lanes, ``combiner``),
they go as follows.

=========================================================  ======
where                                                      FFs
=========================================================  ======
quad, four lanes with their lookups and requests           14,823
pair, two lanes with their lookups and requests            7,587
combiner                                                   938
render core: table writes, port registers, credits, fetch  1,235
=========================================================  ======

Within a lane, each of the eight parts holds 426 flip-flops: 46 for its
copies of the lane controls, 72 for the slot words, 75 for the differences
and ``E``, 66 beside the multipliers, 107 for the partial sums and ``R``, 32
for the accumulators and 28 for the queue pointers, flags and its answer to
the combiner. The copies of the controls (2,208 flip-flops in all) are the
price of keeping every control register within one part.

What failed or was not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* No run routed, so there is no routed Fmax, no critical path report and
  no hold check for the six-lane core. The 167 MHz target is not met, and
  the placement figures (107 to 115 MHz) suggest that, once routed, the core
  would not reach the core clock of 112.5 MHz by a useful margin either.
* The whole chip was synthesized with this core (149 MULT18X18D, 164
  DP16KD) but not placed and routed here. A full run can be expected to
  meet the same congestion.
* A floorplan that keeps each part's block RAMs, multipliers and logic
  together was tried with a region constraint, and the static placer did
  not finish placing within 15 minutes on a 3,000-cell test.
* Two remedies were not tried: adding the products of a part in the
  multipliers' ALU54B (it halves the multiplier outputs that reach the
  fabric, and the ALU54B is unused), and moving the word select beside the
  four memories of each slot, so that one 144-bit word per lane and slot
  crosses the device instead of four.

Routing the six-lane core
-------------------------

Three changes made the core route, each aimed at what the runs above
showed. They were run on the working tree that followed commit 549b9cd,
one change after the other, with ``flow/ooc/render/ooc.sh`` (placement
figures at 167 MHz for the first two rows, at 150 MHz for the third).

* Products: the middle product ``16 h (E' - E)`` of every part has a 5-bit
  weight and is now built from shifted adds in the fabric (about 150 LUTs a
  part). This takes 48 of the 149 multipliers out of the three multiplier
  rows, where the congestion was.
* Floorplan: ``flow/floorplan.py`` places the 16 block RAMs and 12
  multipliers of each lane part in one of eight regions (see "Floorplan" in
  the render core's specification). Without it a part's multipliers were
  spread from x = 4 to x = 119 (placement of run 6, seed 2).
* Copies: the memory port registers get a copy per block, and the lane
  controls pass two copies per part, so that a signal that every part needs
  crosses the device over two registers.

====================================  ======================  ======================  =============
render core                           placed, MHz             routed, MHz             router2
====================================  ======================  ======================  =============
run 8 of the record above             114.7, 107.1, 114.0     not routed              15,900 to
                                                                                      22,900
                                                                                      overused after
                                                                                      80 min
products in the fabric                103.8, 109.8            73.4, 87.8              450 s, 1,604 s
and the floorplan                     111.6, 111.5            96.4, 104.2             188 s, 196 s
and the copies                        118.3, 114.9, 128.7     112.3, 118.6, 102.1     188 s, 224 s,
                                                                                      171 s
====================================  ======================  ======================  =============

With the products in the fabric the core has 101 MULT18X18D, 21,799 LUT4,
6,942 CCU2C, 272 distributed RAMs and 35,911 flip-flops (yosys, last row).
The copies cost 7,200 flip-flops, most of them the per-block write data,
which could be shared by the 16 blocks of a part.

The core still misses 150 MHz alone. The critical paths of the last row
are the distribution that the copies were meant to shorten, because the
placer puts the first copy next to its loads rather than half way:

.. code-block:: text

   seed 1  a_we[12] (95,50) -> block copy (16,49)          8.51 ns routing
   seed 2  a_en[1] (58,73) -> block copy (17,26)           8.04 ns routing
   seed 3  h_1 (54,59) -> part 0 first copy (12,40)        9.40 ns routing

The committed core (export of d40dd51, the RTL of 994d6d4, which adds the
reset leaves of the groups and the combiner) gave 126.4, 111.6 and
103.3 MHz routed on seeds 1 to 3, with router2 taking 235 to 262 s. Its
critical paths are again lane controls into the parts' first copies:

.. code-block:: text

   seed 1  h_1 (61,48) -> part 3 first copy (35,63)              7.52 ns routing
   seed 2  select_en (65,72) -> part 0 first copy (37,19)        8.57 ns routing
   seed 3  h_1 (84,45) -> part 4 first copy (70,16)              9.29 ns routing

Inside the regions, the word select (block RAM to the slot registers,
up to 6.3 ns of routing), the accumulators and the ``h d`` adders come
next.

Hubs for the first copies were tried and dropped. A copy of the memory
port registers per column of the floorplan, with the lane controls' first
copies, was pinned to flip-flop sites in a hub between the two regions of
each column (3,392 flip-flops). Pinning flip-flops that have a LUT in front
made nextpnr 0.11.1 abort in its annealing refinement (``Assertion failure:
slot == nullptr``, arch.h:585) on all three seeds, so the column copies
were made plain copies one stage later. With those, packed two slices to a
tile, the core alone placed at 127.1, 118.7 and 123.1 MHz, no better than
without hubs, and router2 still had 5,000 to 5,900 overused wires after
nine or ten iterations (about 30 minutes) where the core without hubs
routes in 3 to 4 minutes, so the runs were stopped. In the whole chip the
hubs gave 69 to 79 MHz after placement against 76 to 85 MHz without them,
with 21,000 to 35,000 overused wires after three to five iterations. The
RTL of these trials is not in the repository.

Copies per half and per column
------------------------------

The per-part chain of two copies did not split the crossing, because a
register whose only load is the next register of the chain may sit
anywhere on the line between its source and that load, and the placer put
both copies beside the part. The memory ports, the lane controls and the
group controls now pass a register tree instead (``render_spread``): a
copy per half of the device, then a copy per column of the floorplan, then
the block's or the part's own copy. A copy with loads in two directions
has a definite place between them, so each hop is about a quarter of the
device. The answers of the parts come back through registers per part,
column and half. The table write data is split the same way and shared by
the 16 blocks of a part, which saves 2,160 of the 2,304 per-block write
data registers. The memories of slots 0 and 1 now take the first block RAM
row of a part and those of slots 2 and 3 the second, so a word select reads
one row. Latency grows by two edges on the token path (``px_valid`` of lane
0 after edge 59, from the unit bench's ``latency`` mode) and by three on
the fetch.

The three commits below were each run with ``flow/ooc/render/ooc.sh`` on
seeds 1 to 3, side by side.

=======  ===========================================  ======================  ======================
commit   change                                       placed, MHz             routed, MHz
=======  ===========================================  ======================  ======================
c6490bf  before (RTL of 994d6d4)                      (not kept)              126.4, 111.6, 103.3
e7a9896  copies per half and column                   152.0, 141.6, 137.8     162.2, 149.3, 159.0
0ea0ac8  vx_ready register, registered sat18,         116.1, 119.6, 136.8     156.6, 133.5, 152.9
         split address comparison
4f7f935  combiner multipliers pinned in row 10        144.1, 155.2, 144.1     151.8, 155.9, 158.4
=======  ===========================================  ======================  ======================

With the tree, no distribution net is critical any more. The worst paths
of e7a9896 were local: the address comparison for the conflict check
(seed 1, 6.17 ns, four LUT levels behind a register with a large fanout),
the saturation of a part's sum on its way into the result queue (seed 2,
6.70 ns) and the credit check between the scheduler's valid and the
credit update (seed 3, 6.29 ns):

.. code-block:: text

   seed 1  slot_addr -> differ                 0.40 + 4 LUTs + 5.05 ns routing   6.17 ns
   seed 2  sum -> scale_part -> queue write    0.40 + 3 LUTs + 5.76 ns routing   6.70 ns
   seed 3  credit -> vx_ready -> accept
           -> closing -> credit enable         0.40 + 5 LUTs + 5.0 ns routing    6.29 ns

Commit 0ea0ac8 takes each of these off the edge: ``vx_ready`` is a
register that is set when the next count is not zero, the sum is saturated
into a register and written a cycle later, and the comparison is split
into two 5-bit halves. On the routed seeds of 0ea0ac8 these endpoints
arrive at 6.02 ns at most (the low half of the comparison, seed 1) and the
saturation registers at 5.74 ns. Seed 2 then failed on a path that the
change did not touch: a combiner multiplier that the placer had put in row 10, 33 rows
from the 37-bit adder that takes its product (4.93 ns of routing, 7.49 ns
in all). Commit 4f7f935 pins the combiner's five multipliers side by side
in the middle of row 10, which the lane parts leave free, so the adders
follow them.

With 4f7f935 every seed meets 150 MHz, a third above the core clock:
151.8, 155.9 and 158.4 MHz routed, router2 taking about 200 s a seed.
The spread between seeds is still large over the four commits (133.5 to
162.2 MHz routed), and the placement estimate does not predict the routed
figure well: on 0ea0ac8, seed 1 placed at 116.1 MHz and routed at
156.6 MHz. The critical paths of 4f7f935 are local to a unit:

.. code-block:: text

   seed 1  h_2 -> h d, row_high_3            6.59 ns, 5.22 ns routing, 7 logic steps
   seed 2  starting_7 -> accumulator sum     6.42 ns, 4.63 ns routing, carry chain
   seed 3  lookup u_1 -> weight wu_3         6.31 ns, 4.84 ns routing, 6 logic steps

Each starts at a register with a large fanout and has several LUT levels
or a 32-bit carry chain behind it, and most of the delay is routing within
a part's region or the lookup. Hold was not checked out of context.

Tri-tone upgrade
----------------

The tri-tone render core (layer units in the lanes, layer-1 entries in the
unit queues, two more combiner multipliers, the request naming its queue
entry) was run with ``flow/ooc/render/ooc.sh`` on seeds 1 to 3 side by side,
on the working tree on top of 2b0edf2 with yosys 0.69+post and nextpnr-ecp5
0.11.1. To tell the change from the tools, we ran the same script on a
worktree of ca8d14a, whose render RTL is that of 4f7f935. It gives the
figures of the last section to the hundredth, so the tools have not moved.

.. code-block:: text

   BUILD=<folder> flow/ooc/render/ooc.sh 1 2 3          # in each tree

The floorplan script of the tree pins only the five combiner multipliers of
release 1.2 by name, so the two layer-1 multipliers (``u_mult_re1`` and
``u_mult_im1``) were left to the placer. A third run placed the same netlist
with a copy of the script that pins all seven side by side in row 10
(background, re, im, re1, im1, square, weight). That copy is not in the
repository.

===========================  =====================  =====================  ==========
netlist                      placed, MHz            routed, MHz            router2
===========================  =====================  =====================  ==========
ca8d14a (RTL of 4f7f935)     144.1, 155.2, 144.1    151.8, 155.9, 158.4    107-118 s
tri-tone, five pinned        145.4, 167.7, 146.8    165.7, 166.6, 166.2    253-280 s
tri-tone, seven pinned       163.1, 164.7, 163.1    155.3, 159.2, 168.2    not kept
===========================  =====================  =====================  ==========

Every seed meets 150 MHz in both tri-tone runs, and no seed loses against
ca8d14a. The critical paths are in logic that the upgrade did not touch:

.. code-block:: text

   five pinned, seed 1   differ_low -> conflict OR tree -> memory_conflict   6.03 ns, 4.74 routing
   five pinned, seed 2   write_iw_1 -> table write row -> write_row_2        6.00 ns, 3.70 routing
   five pinned, seed 3   differ_low -> conflict OR tree -> memory_conflict   6.02 ns, 4.54 routing
   seven pinned, seed 1  DP16KD DOA -> word select point[1]                  6.44 ns, 5.34 routing
   seven pinned, seed 2  DP16KD DOA -> word select point[1]                  6.28 ns, 5.18 routing
   seven pinned, seed 3  write_iw_1 -> table write row -> write_row_2        5.95 ns, 3.59 routing

The paths of 4f7f935 (``h d``, the accumulator start, the lookup's u
weight) are off the top, but their logic is unchanged, so we read the gain
as placement and not as a property of the new RTL. The new registers arrive
well inside the period on the routed five-pinned seeds: the combiner's
layer-1 term (``term1_5``) at 5.40 to 5.54 ns against 5.46 to 5.56 ns for
the layer-0 term beside it, the unit queues' head registers at 2.5 ns at
most, ``vx_ready`` and the credits at 4.30 to 4.72 ns (4.95 to 5.39 ns on
ca8d14a) and the idle counters at 4.99 to 5.75 ns (3.94 to 4.68 ns on
ca8d14a). The idle counter is the one path that got longer. It takes one
more input, the layer of the closing token, in the LUT that forms the
pixel closing, and its margin at 150 MHz is 0.9 ns.

Pinning the two new multipliers did not help: seeds 1 and 2 route lower,
on a block RAM read that lies far from the point registers, and seed 3
higher. Both spreads lie within the seed spread seen on release 1.2.

Growth
~~~~~~

Each module was synthesized alone on both trees with the chip's options:

.. code-block:: text

   yosys -p "read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v
             read_slang rtl/common/d2db_pkg.sv rtl/common/reset_leaf.sv rtl/top/ecp5_cells.sv
                        rtl/render/*.sv --top TOP [-G LANES=4 | -G LANES=2]
             hierarchy -check -top TOP; synth_ecp5 -abc9 -nowidelut -top TOP; stat"

===========  ===================  ==============  ==========  ================  ==========  ==========
module       LUT4                 CCU2C           DPR16X4     flip-flops        DP16KD      MULT18X18D
===========  ===================  ==============  ==========  ================  ==========  ==========
quad lanes   13,724 -> 13,586     4,441 -> 4,441  160 -> 160  19,193 -> 19,150  0 -> 0      64 -> 64
pair lanes   6,709 -> 6,648       2,248 -> 2,248  80 -> 80    9,813 -> 9,786    0 -> 0      32 -> 32
combiner     754 -> 914           198 -> 275      24 -> 24    950 -> 1,164      0 -> 0      5 -> 7
limited sum  21,187 -> 21,148     6,887 -> 6,964  264 -> 264  29,956 -> 30,100  0 -> 0      101 -> 103
growth       -0.2%                +1.1%           0.0%        +0.5%             none        +2.0%
unit queue   7 -> 6               8 -> 11         4 -> 5      14 -> 32          0 -> 0      0 -> 0
render core  21,864 -> 21,811     6,942 -> 7,025  272 -> 274  36,984 -> 37,176  128 -> 128  101 -> 103
===========  ===================  ==============  ==========  ================  ==========  ==========

Lanes and combiner, the blocks that may grow by a tenth, grow by at most
2.0% in any count, the two multipliers. The lanes shrink a little, because
their parts lose the read pointer, the pop and the layer bit of the
accumulator control. The unit queue gains a distributed RAM for the layer
bit and 18 flip-flops for its registered head.

What was not checked
~~~~~~~~~~~~~~~~~~~~

Hold was not checked out of context. The core was not placed and routed
in the chip. The seven-pinned floorplan is a copy outside the repository,
and its placement figures were not run for more seeds.

Growth, make growth
-------------------

``make growth`` runs ``scripts/growth.py`` on release 1.2's RTL, taken from
its commit with ``git archive``, and on the working tree, each unit alone
with ``synth_ecp5 -abc9 -nowidelut``. It fails when lanes and combiner grow
by more than a tenth in any count, and its Python tests give it figures
over the limit in multipliers and in LUT positions, which it fails.

On the RTL of d664568 it gives the figures of the table above for lanes,
combiner, unit queue and render core, to the cell, and for the rest:

.. code-block:: text

   lanes and combiner  LUT positions  36545  36660   +0.31%
   lanes and combiner  TRELLIS_FF     29956  30100   +0.48%
   lanes and combiner  MULT18X18D       101    103   +1.98%
   scheduler           LUT positions   5803   6477  +11.61%
   chip                LUT positions  55503  57038   +2.77%
   chip                TRELLIS_FF     51557  52071   +1.00%
   # lanes and combiner within a tenth in every count

The scheduler grows by 11.6% in LUT positions for its layer units, which
the limit does not cover. Figures of units synthesized alone leave out
what the chip's flattened synthesis shares or trims across their ports.
