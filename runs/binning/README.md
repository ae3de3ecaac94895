# Binning and render-path units: timing and bench runs

## Render path at 167 MHz

`flow/ooc/binning/ooc.sh UNIT` synthesizes one unit of `rtl/bin` with yosys
(`read_slang`, `synth_ecp5 -abc9 -nowidelut`) and places and routes it out of
context with nextpnr-ecp5 (LFE5U-85F, CABGA554, speed 8, `--placer static`) at
167 MHz, a third above 125 MHz, on seeds 1 to 3 side by side. It fails when a seed misses. `group_sched` includes
`vertex_cancel`. The figures below come from the working tree of `rtl/bin` on
top of commit 80fd4b2. The "before" row of `pair_sched` ran the same script
on `rtl/bin` of commit 75294d2.

| unit | seed 1 | seed 2 | seed 3 | LUT4 | CCU2C | DPR16X4 | LUT equivalent | TRELLIS_COMB | FF | EBR |
|---|---|---|---|---|---|---|---|---|---|---|
| pair_sched, before | 152.00 MHz | 162.47 MHz | 156.62 MHz | 2147 | 632 | 177 | 4119 | 4935 | 3524 | 8 |
| group_sched | 172.44 MHz | 169.46 MHz | 173.04 MHz | 2733 | 790 | 181 | 5037 | 6143 | 4094 | 8 |
| bin_fetch | 177.65 MHz | 172.92 MHz | 169.46 MHz | 135 | 19 | 10 | 213 | 255 | 247 | 0 |

LUT equivalent counts a CCU2C as two LUTs and a DPR16X4 as four, as
`scripts/report_util.py` does. TRELLIS_COMB and FF are from the seed 1
placement. Bin fetch has the logic of commit 75294d2, so it has no separate
"before" row.

Bin fetch and the group scheduler take 5,250 LUT equivalents and 8 EBRs
against the plan's 4,000 and 8, 31% over in LUTs. The six lane windows of
four pieces per cycle (two per group), the claim state and the extra scan
stage account for the growth over `pair_sched`.

The `group_sched` row and the rest of this section are those of the
two-way canceller. The four-way canceller of "Coincident-vertex pairing"
below takes 10 EBRs and passes 167 MHz on all three seeds.

### What limited the clock

The old `pair_sched` missed 167 MHz on every seed, on the scanner's
last-word compare into its bin switch (6.58 ns on seed 1) and on the
canceller's bypass compare (6.16 ns on seed 2). The first version of the
scheduler reached 120 to 125 MHz. Its claim logic
compared the pair counts of each bin with carry chains, then chose the
group's bin, then subtracted the claims from the counts with another carry
chain, 8.3 ns in all. The claims now read only registers: the loaded flags
of each group's bin and of the next one are formed from the next state, and
each bin keeps flags for at least one, two and three pairs left. The counts
after a claim are picked from values prepared from the registers. The pair
no longer depends on where the quad claims: it waits a cycle when the quad
takes the last pairs of the bin it chose.

The later limits were each a few LUTs long, mostly routing. The canceller's
bypass compare moved a stage earlier. The issuer finds its next vertex from
a prefix of the keep mask instead of a subtraction. A bin without pieces
marks itself loaded a cycle after its header, which takes the header's
count compare off the loaded flags. The canceller's piece queue forms its
ready from the level before the push and take are known. The window test
selects the bounding corner of each side before the register, and the word
queue counts its level without an adder behind the push.

| change | seed 1 | seed 2 | seed 3 |
|---|---|---|---|
| first group_sched | 120.47 MHz | 125.19 MHz | 124.41 MHz |
| claims from registered flags, counts picked, no adder after a claim | 160.82 MHz | 158.81 MHz | 149.52 MHz |
| canceller bypass hit a stage early | 162.95 MHz | 153.14 MHz | 156.05 MHz |
| pair waits on a clash, issuer without subtraction | 176.99 MHz | 173.25 MHz | 164.83 MHz |
| wants last in the claim terms, keep flag from two terms | 170.27 MHz | 164.26 MHz | 153.02 MHz |
| empty bin loaded a cycle late, canceller ready from the level | 164.42 MHz | 173.04 MHz | 175.10 MHz |
| bounding corners before the register | 151.91 MHz | 154.37 MHz | 172.80 MHz |
| word queue level without an adder | 172.44 MHz | 169.46 MHz | 173.04 MHz |

The row of wants last exposed the loaded flags through the header's count
compare, and the row of bounding corners exposed the word queue's level
adder. Placement alone moves a seed by 10 MHz, so a single row is weak
evidence and only the last row counts.

Critical paths of the last row, all between 5.78 and 5.90 ns against
5.99 ns (bin fetch's run from the descriptor ring's read pointer into
`rend_fetched` and the piece stream, 5.63 to 5.90 ns):

```
seed 1  g_group[1] issue -> word + 1 == last_word -> at_end        5.80 ns, 4.04 ns routing
seed 2  u_cancel sweeping -> issue -> take -> piece queue           5.90 ns, 4.25 ns routing
seed 3  room[0] -> claim_buf[1] -> claim[1] -> gap[1]               5.78 ns, 4.30 ns routing
```

The bin buffer reads have no output register in the block RAM, because
yosys does not put one there. Seed 2 of an earlier row showed that path at
5.77 ns, 4.26 ns of it the block RAM's clock to output. Instantiating the
buffers with the output register would need a pseudo-dual-port primitive
model in the testbench primitives.

### Whole chip

`make synth` ran on a copy of the working tree on top of commit 80fd4b2
(with the other units as they stood then) and finished: 29,946 LUT4, 7,891
CCU2C, 661 DPR16X4 (48,372 LUT equivalents), 34,019 FF, 162 DP16KD and 149
MULT18X18D. With another `BUILD` the same target still writes its JSON and
utilization into `build/flow`, because `flow/synth.ys` names those paths
itself, so it was run with the default build folder inside the copy.

## Bench runs

`tb/unit/binning/run.sh` builds the model from the working tree and runs, in
order: the four-state reset check in Icarus, the figure path against
`d2db_model pieces`, the scheduler reference against the model's
`schedule_group`, the reference's vertex pairing against the model's on
every band of the rate gate, the render path against the reference, and
planted faults in copies of the scheduler and the canceller. Its output
from the working tree on top of commit 242653e, run with `BUILD=build/s2`,
is in `bench.txt`.

The render bench runs bin fetch and the scheduler on an SRAM model with 20
cycles of latency and compares every token of both streams, in order, with
`tb/unit/binning/reference.py`. It also checks the claim order of every bin,
the per-lane lookup sums of every fifth unit against the window arithmetic
of the pixels alone, and the loading time of every bin, and it is built
with the RTL's assertions on. The rate runs have no stalls. A band fails
when it takes more than 1% above the cycle estimate, or when the pattern
band ends more than 0.5% from the cycles of `d2db_model rate` on the same
pattern and offset. The estimate is the reference's claim model, which
follows the model's rate model and gives its cycle counts exactly wherever
the two pair the same vertices.

| case | units | vertex tokens | result |
|---|---|---|---|
| random, two bands, layer bit set on 10% | 43,994 | 1,028,283 | as the reference |
| full bins, stalls of 40% and 30% | 44,756 | 807,935 | as the reference |
| pairing stress, figures on the pixel grid, abutting and repeated | 44,654 | 3,617,134 | as the reference |
| worst-density patterns, 28 bands and a random band each | 1,237,865 | 65,187,170 | as the reference, within 0.5% of the model |
| abort at cycle 5, 2,000 and 60,000 | 67,947 | 1,717,835 | as the reference, 2 units closed by each of the later aborts |

The pattern runs are every pattern at the worst offset of the rate gate,
the two 45-degree patterns with gaps at all eight offsets of the gate, and
five patterns at the bench's own offset (17, 43). Their cycles are in the
next section. Loading took at most 8 cycles per piece plus 8.

The reference itself was compared with the model's `schedule_group` on
every unit either group could take of the random and full bands (49,080
units), with the alive flags of the hash pairing. Each check was seen to
fail on a planted fault, as `bench.txt` shows: the model's own group-wide
mask against the reference, a group-wide mask in the RTL against the token
comparison, the pair ignoring a claim of the quad in the same cycle (the
pair count wraps and the band never ends), a bin that loads only into an
empty scheduler (1,235,548 cycles against an estimate of 884,648), and the
four faults in the canceller and the two-way table of the next section.

## Coincident-vertex pairing

The rate gate takes the load-time cancellation to pair every coincident
vertex, as the model does, but the two-way table of 512 buckets in
`vertex_cancel` did not. In every bin of slant45n-gap at offset (128, 0) a
triangle clipped at x = -448 has its apex at (-448, 63), with one vertex of
type 0 and one of type -1. The bucket was a function of the position alone,
so both went to bucket 200 and held its two ways for the rest of the bin,
because neither of them ever pairs. The coincident pair at (-193, 320) maps
to bucket 200 as well and found no room, and so did the pair at (-193, 832)
behind the apex at (-448, 575). The band lost two pairs per bin and took
1,119,043 cycles against the model's 1,104,564, 6.59 Mpx/s at 112.5 MHz.
The same kind of miss left seven of the 28 bands below 0.56% to 2.04%
above the model.

Type and layer in the bucket keep the two apex vertices apart, but that
alone is not enough. The 45-degree patterns with gaps leave 150 to 240
vertices per bin that never pair, and they stay in the table for the whole
bin. Two of them can still fill a two-way bucket that a later pair needs:
on slant45-gap at (128, 0), (895, -257) and (383, -1), both of type +1,
take the bucket of the pair at (-193, 704). At that fill a bucket of two
ways overflows whatever the hash, so the table needs more ways. The table
below counts the bins whose pairs differ from the model's own pairing, from
`check.py pairing MODEL_TOKENS --ways N` with the new bucket on the 72 bands
of the rate gate (nine patterns at eight offsets from `d2db_model gen`) and
on the bench's random (4,990 pairs), full (1,951) and pairing stress
(26,372) bands.

| ways | gate bands not paired as the model | random | full | pairing stress |
|---|---|---|---|---|
| 2 | 3 of 72 | 20 bins | 45 bins | 467 bins |
| 3 | 0 | 4 bins | 17 bins | 151 bins |
| 4 | 0 | 1 bin | 0 | 59 bins |

The figures from here on come from a later revision of `vertex_cancel.sv`
than the one in commit 803d135, which differs in how the partner of a pair
is marked. They were not repeated on 803d135, whose canceller passed the
top-level CI set at 22ff402.

The canceller now has four ways. Each way is a block RAM of 512 x 36 bits,
and a decision writes only the way that changes (the new entry, or load
number 0 to free a paired way), so there is no 144-bit write-back mux. Type
and layer are folded into the bucket. A vertex pairs with the lowest way of
its key and the other sign, and enters the lowest free way above every way
of its own key. The lower way of a key then always holds the older vertex,
so the k-th positive vertex of a point pairs with the k-th negative one in
slot order, as the model pairs them. Vertices issue on alternate cycles of
a free-running phase, so the only write a read can miss is that of the
vertex just ahead, and the bypass holds only the entry and the way it
wrote. An assertion checks that no vertex issues three cycles after
another. The phase costs a bin at most one cycle of loading, which is now
8 cycles per piece plus 8, the figure the rate model assumes.

With four ways the reference pairs every one of the 72 gate bands exactly
as the model, and the RTL matches the reference token for token on every
bench run. Beyond the gate, `check.py pairing MODEL_TOKENS --exact` on the
bands of `d2db_model gen` for every pattern at all 64 offsets of a 32 q grid
over the pattern period, and at the four worst offsets of the model's
sweep, found no band paired otherwise (612 bands, reference only).

The band cycles are below, before from the previous `bench.txt` (the
working tree on top of commit 06c1714) and, for the bands that bench did
not run, from the two-way RTL of commit 61be7fe on the same bench without
the token check. After is `bench.txt` of this change.

| pattern | offset | model | before | after | after / model | Mpx/s at 112.5 MHz |
|---|---|---|---|---|---|---|
| contacts | 0, 0 | 774,034 | 774,532 (1.0006) | 774,532 | 1.0006 | 9.52 |
| squares | 128, 0 | 426,686 | 428,681 (1.0047) | 428,681 | 1.0047 | 17.20 |
| slant45 | 17, 43 | 637,312 | 638,294 (1.0015) | 638,295 | 1.0015 | 11.55 |
| slant45n | 17, 43 | 640,778 | 641,739 (1.0015) | 641,743 | 1.0015 | 11.49 |
| dots45 | 0, 128 | 887,400 | 887,934 (1.0006) | 887,934 | 1.0006 | 8.30 |
| dots45n | 128, 0 | 887,196 | 887,674 (1.0005) | 887,674 | 1.0005 | 8.31 |
| squares-gap | 128, 0 | 895,271 | 895,796 (1.0006) | 895,796 | 1.0006 | 8.23 |
| slant45-gap | 0, 0 | 1,004,272 | 1,004,806 (1.0005) | 1,004,806 | 1.0005 | 7.34 |
| slant45-gap | 64, 0 | 943,374 | 943,899 (1.0006) | 943,899 | 1.0006 | 7.81 |
| slant45-gap | 128, 0 | 1,099,608 | 1,105,779 (1.0056) | 1,100,144 | 1.0005 | 6.70 |
| slant45-gap | 192, 0 | 1,014,536 | 1,015,071 (1.0005) | 1,015,071 | 1.0005 | 7.26 |
| slant45-gap | 0, 64 | 1,003,504 | 1,004,034 (1.0005) | 1,004,034 | 1.0005 | 7.34 |
| slant45-gap | 0, 128 | 999,112 | 1,005,154 (1.0060) | 999,646 | 1.0005 | 7.38 |
| slant45-gap | 96, 160 | 957,324 | 957,859 (1.0006) | 957,859 | 1.0006 | 7.70 |
| slant45-gap | 17, 43 | 1,007,778 | 1,008,308 (1.0005) | 1,008,308 | 1.0005 | 7.31 |
| slant45n-gap | 0, 0 | 1,004,658 | 1,024,313 (1.0196) | 1,005,193 | 1.0005 | 7.33 |
| slant45n-gap | 64, 0 | 948,025 | 948,550 (1.0006) | 948,550 | 1.0006 | 7.77 |
| slant45n-gap | 128, 0 | 1,104,564 | 1,119,043 (1.0131) | 1,105,099 | 1.0005 | 6.67 |
| slant45n-gap | 192, 0 | 979,417 | 979,951 (1.0005) | 979,951 | 1.0005 | 7.52 |
| slant45n-gap | 0, 64 | 1,007,436 | 1,021,758 (1.0142) | 1,007,967 | 1.0005 | 7.31 |
| slant45n-gap | 0, 128 | 1,003,795 | 1,018,069 (1.0142) | 1,004,320 | 1.0005 | 7.34 |
| slant45n-gap | 96, 160 | 962,816 | 982,435 (1.0204) | 963,351 | 1.0006 | 7.65 |
| slant45n-gap | 17, 43 | 1,009,952 | 1,010,483 (1.0005) | 1,010,483 | 1.0005 | 7.30 |
| dots45 | 17, 43 | 884,648 | 885,182 (1.0006) | 885,182 | 1.0006 | 8.33 |
| dots45n | 17, 43 | 865,696 | 866,229 (1.0006) | 866,229 | 1.0006 | 8.51 |
| squares | 17, 43 | 415,730 | 417,367 (1.0039) | 417,370 | 1.0039 | 17.66 |
| squares-gap | 17, 43 | 786,743 | 787,268 (1.0007) | 787,268 | 1.0007 | 9.37 |
| contacts | 17, 43 | 774,000 | 774,532 (1.0007) | 774,532 | 1.0007 | 9.52 |

Every band now ends within 0.5% of the model. The rest of the difference is
the scheduler's own and did not change: about 500 cycles a band on most
patterns, 0.15% on slant45 and slant45n, and 0.39% and 0.47% on squares.
The worst band, slant45n-gap at (128, 0), runs at 6.67 Mpx/s at 112.5 MHz,
1.1% above the gate's 6.6 Mpx/s.

Each new check was seen to fail, as `bench.txt` shows. The two-way table
fails the pairing check on slant45-gap at (128, 0), 1,024 bins not paired
as the model. In copies of the canceller, entering vertices into the two
lower ways only differs from the reference in 6,867 units of that band, a
new vertex taking the lowest free way even below an older one of its key in
259 units of the pairing stress band, and a bucket without the type in 406
units of it. A phase that follows the issue again, so that a vertex can
come three cycles after another, stops the bench on the assertion.

### Timing and size

`flow/ooc/binning/ooc.sh group_sched` before and after the change. Before
is `rtl/bin` of the working tree on top of commit 61be7fe, after the working
tree on top of commit 22ff402 with this canceller.

| group_sched | seed 1 | seed 2 | seed 3 | LUT4 | CCU2C | DPR16X4 | LUT equivalent | TRELLIS_COMB | FF | EBR |
|---|---|---|---|---|---|---|---|---|---|---|
| two-way canceller, before | 172.44 MHz | 169.46 MHz | 173.04 MHz | 2733 | 790 | 181 | 5037 | 6143 | 4094 | 8 |
| four-way canceller, after | 171.38 MHz | 174.95 MHz | 176.30 MHz | 2736 | 787 | 181 | 5034 | 6134 | 3998 | 10 |
| output queues in flip-flops, 295c7ba | 167.84 MHz | 174.00 MHz | 169.95 MHz | 2845 | 792 | 155 | 5049 | 6109 | 4198 | 10 |

The unit takes two more EBRs, the four ways of 512 x 36 bits, and so 10
against the plan's 8. Its logic stays the same size, because writing single
ways drops the write-back mux and the 144-bit copies of the bucket in stage
3 and in the bypass, which pays for the wider compare (96 fewer FF).
Critical paths of the after row:

```
seed 1  g_group[0] buffer RAM output -> r1_word     5.83 ns, 4.44 ns of it the RAM's clock to output
seed 2  u_cancel way 2 RAM output -> entry          5.71 ns, 4.44 ns of it the RAM's clock to output
seed 3  g_group[0] at_end -> full_next (claims)     5.68 ns, 4.20 ns routing
```

The first version of the four-way table, with the same single-way writes,
missed 167 MHz on seeds 1 and 2 (159.39, 149.01 and 176.58 MHz). Among
seeds 1 to 12 it failed on the scheduler's claim and word-queue paths and,
on seeds 9 and 11, on the canceller's read-modify-write of a partner's pair
bits, 6.17 ns from the partner number through the compare of its word with
the current one into the write data of the pair-bit RAM. That compare now
happens per way in the compare stage, beside the key compare, and stage 4
takes it from a register. Placement moves a seed by 10 MHz and more, so the
same JSON files were also placed and routed with seeds 4 to 12
(`nextpnr-ecp5` with the options of `ooc.sh` and `--seed N`):

| seeds 1 to 12 | passing | median | lowest | highest |
|---|---|---|---|---|
| two-way canceller, before | 8 of 12 | 170.9 MHz | 151.63 MHz | 177.68 MHz |
| four-way canceller, first version | 6 of 12 | 167.4 MHz | 149.01 MHz | 177.18 MHz |
| four-way canceller, after | 11 of 12 | 174.6 MHz | 163.35 MHz | 180.02 MHz |

The failing seeds of the two-way unit ran on the scheduler's own paths
(seeds 7 and 9) and on the canceller's sweep flag into its piece queue
(seeds 8 and 10). The one failing seed after the change, seed 10, runs from
the scheduler's load index into its piece ready, 6.12 ns with 4.21 ns of
routing. A three-way table (9 EBRs) of the first version's structure was
no better than that version, with 2 of seeds 1 to 9 passing, from 150.17
to 172.92 MHz.

## Figure path at 150 MHz

The figure-path units were placed and routed alone with the earlier version
of the script, at 150 MHz and with the default placer, before the render
core changed. Their logic has not changed since.

| unit | seed 1 | seed 2 | seed 3 | LUT4 | CCU2C | DPR16X4 | LUT equivalent | TRELLIS_COMB | FF | EBR |
|---|---|---|---|---|---|---|---|---|---|---|
| fig_decode | 180.05 MHz | 173.82 MHz | 181.29 MHz | 177 | 76 | 0 | 329 | 363 | 534 | 0 |
| clipper | 160.33 MHz | 163.83 MHz | 158.83 MHz | 1581 | 665 | 106 | 3335 | 4011 | 2437 | 0 |
| binner | 166.17 MHz | 154.04 MHz | 161.68 MHz | 183 | 9 | 14 | 257 | 295 | 301 | 2 |

In that round the clipper's figure setup became a free-running pipeline
with a reserved figure queue, its break clamp was split over two stages and
its output got a two-entry queue. Critical paths then were the clipper's
first-bin intercepts and the binner's fill-count bypass into the counter
RAM. They were not run at 167 MHz.

## Not checked

The units were not placed with their neighbours or in the full design, so
the routed delays on a well-filled device are not known from these runs,
and out of context the unit ports are ideal. Only `group_sched` was run on
more than three seeds. The token streams were compared with the reference
and the model's `schedule_group`, not yet with pixels of the new render
core, and `rend_idle` was checked only with `core_idle` held high.

The canceller pairs as the model only where that was checked: the 72 bands
of the rate gate and the 612 bands of the offset grid, the latter against
the reference alone. On the random bands it still misses pairs (1 of 2,048
bins of the random band, 59 of 2,048 of the pairing stress band), which
costs cycles but no code. The whole chip has not been synthesized with the
four-way canceller, whose two extra EBRs it has to find room for.

## Registered controls (bench on the release RTL)

`BUILD=build/ubin tb/unit/binning/run.sh` on the tree of 86741c1, with
the figure decoder's skid select written as an if-else instead of the
cast (the same logic; the cast came after the run): the four-state reset
check, the figure path on three seeds (192,937 to 213,465 stored pieces
a seed, all as the model), the scheduler reference against the model,
pairing on every band of the rate gate, and every render run token for
token as the reference all pass. The worst pattern, slant45n-gap at
(128, 0), takes 1,105,099 cycles against the model's 1,104,564 (1.0005),
as before; every pattern band is within 1.0005 to 1.0047 of the model.

Of the planted faults, group_mask, claim_tie, serial_load, two_ways and
age were caught, and **phase was not caught**: with the canceller's issue
phase taken from the last issue instead of running freely, no run brought
a vertex three cycles behind the one ahead, so the `issue_phase`
assertion never fired and the tokens matched. The script stops at that
fault, so `untyped` was run by hand with the same edit and listing and was
caught (406 units differ). On the RTL of 05fd58d the phase fault is
caught (the assertion fires at 3,436,335 ns of the random listing), and
with that commit's bin fetch in the new tree it is caught again, so the
change of bin fetch's timing moved the piece stream off the cadence that
exposed it. Other SRAM latencies (19, 21, 22) and vertex or read stalls
did not expose it; SRAM answers stalled half the time (`+stall_rsp=50`)
did, because the canceller's queue then runs dry and a piece can reach it
one cycle after the last vertex of the one before. The correct design
passes the same run token for token (44,013 units).

The phase plant now runs with `+stall_rsp=50`. On f5e48c3 with that
change (`BUILD=build/ubin2`), the whole bench ends `binning: all passed`:
the same results as above, and all seven planted faults caught, phase by
the `issue_phase` assertion at 37,075 ns.

## Bin fetch behind register slices (bench on d94d58a)

Bin fetch now takes the SRAM answers and sends the pieces through register
slices of two entries. `BUILD=bb tb/unit/binning/run.sh` on a clean clone
of d94d58a ends `binning: all passed`. Band 0 of every worst-density
pattern takes exactly as many cycles as on 65aed12, slant45n-gap at
(128, 0) included (1,105,099 against the model's 1,104,564), and band 1
takes 275,651 or 275,652 cycles where it took 275,650 or 275,651. The unit
counts of the render runs moved by a few units, each run still token for
token as the reference (random: 43,992 units against 43,995).

On 3f3f2ba the phase plant, still at `+stall_rsp=50`, was not caught: the
answer slice holds two more words, so the canceller's queue no longer ran
dry there. The same faulty build was run by hand at other rates: at 0, 20,
35 and 50% (also with the vertex ready never stalled) it went uncaught, and
at 65% and 80%, and at 50% with the vertex ready stalled half the time, the
`issue_phase` assertion fired. The plant now runs at `+stall_rsp=80`, and
on d94d58a all seven planted faults are caught, phase at 22,515 ns.

On the tree of ca8d14a, whose scheduler sends its tokens through a
register slice, the bench again ends `binning: all passed`: band 0 of
every worst-density pattern takes exactly one cycle more than on 65aed12
(slant45n-gap at (128, 0): 1,105,100 against the model's 1,104,564), band
1 two cycles more (275,652 or 275,653), every render run is token for
token as the reference (random: 44,003 units), and all seven planted
faults are caught, phase at 10,235 ns.
