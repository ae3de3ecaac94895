# Full place and route of the whole design

## First run

The whole design, synthesized from the working tree of commit 8e36bc6 with
`make synth` (`synth_ecp5 -abc9 -nowidelut`), was placed and routed by
`make pnr-seeds` on seeds 1 to 4 with `--placer static`, without
`--timing-allow-fail` or any unconstrained-path option. nextpnr-ecp5 exits
with an error when a clock misses, and it still wrote the routed design and
its report in every run. Each seed took about 50 minutes, mostly routing.

Utilization (seed 3, nextpnr report):

| resource | used | available |
|---|---|---|
| TRELLIS_COMB (LUT4 and carry) | 39,203 | 83,640 |
| TRELLIS_FF | 46,239 | 83,640 |
| DP16KD | 162 | 208 |
| MULT18X18D | 104 | 156 |
| EHXPLLL | 3 | 4 |
| IOLOGIC + SIOLOGIC | 74 | 365 |

The corner tables take 128 of the 162 block RAMs, as the design review
requires (R5).

Achieved frequency after routing, MHz:

| clock | target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| clk_core | 125 | 96.4 | 97.9 | 93.1 | 83.7 |
| clk_sram | 150 | 168.3 | 168.5 | 186.6 | 140.0 |
| clk_tx | 125 | 195.9 | 202.3 | 191.4 | 174.4 |
| rgmii_rxc | 125 | 190.0 | 187.3 | 175.9 | 219.0 |
| clk_link | 60 | 130.6 | 131.9 | 132.8 | 134.0 |

From seed 3's log:

```
Info: Max frequency for clock                '$glbnet$clk_sram': 186.60 MHz (PASS at 150.01 MHz)
ERROR: Max frequency for clock                '$glbnet$clk_core': 93.10 MHz (FAIL at 125.00 MHz)
```

The core clock misses on every seed, and clk_sram on seed 4. On seeds 1, 3
and 4 the core path runs combinationally from the binner's write queue
through bin fetch's idle flag, band control's start decision and its
`rendering` output into the table loader and the parser, 10.7 ns of which
8.7 ns is routing across the die. On seed 2 it is a lane's lookup index
inside the render core. The seed 4 SRAM path ends at the read-data FIFO of
the SRAM queue (7.1 ns, 5.9 ns routing).

All clock-domain crossings routed below the period of their destination
clock (`scripts/report_timing.py`): the largest is clk_core to rgmii_rxc at
7.09 ns against 8 ns, the reset and flush path of the receive buffer.

This record first said that nextpnr-ecp5 has no hold analysis. It does
check hold within a clock after routing and prints a count only when it
finds violations. A later reading of these logs with the corrected parser
found none on any seed, and the PLL-phase transfers that nextpnr does not
analyse have margins of 1.14 to 2.91 ns (`runs/io/hold.md`).


## Fixes that follow

Band control's outputs to the other units (`rendering`, `rend_start`) and bin
fetch's `rend_idle` are to be registered, so no combinational path crosses
units. The render core's lane index path and the SRAM read-data FIFO are the
next limits.

## Second run

The working tree of commit dcdc744 carries the render core's timing work
(balanced lerp products, registers after every DSP, per-half RAM registers),
bin fetch's registered idle flag and the link's answers to orphan syncs. It
was synthesized by CI's `make synth` and placed and routed with the same
options. Seed 1 was still routing when this record was written.

| clock | target | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| clk_core | 125 | 103.0 | 94.8 | 105.0 |
| clk_sram | 150 | 139.4 | 147.3 | 146.0 |
| clk_tx | 125 | 171.9 | 139.6 | 191.9 |
| rgmii_rxc | 125 | 193.8 | 189.1 | 195.7 |
| clk_link | 60 | 105.7 | 121.2 | 134.0 |

The core clock gained 7 MHz on the best seed and still misses. On seeds 2
and 4 the limit is now inside the render core, a lerp operand register
through a MULT18X18D to its product register (9.5 ns, 6.1 ns of it routing),
because yosys keeps neither the DSP's input and output registers nor the
block RAM's output register inside the blocks. The render core alone reaches
136 to 140 MHz out of context when those registers are instantiated in the
primitives (`runs/render`), which is the next change. On seed 3 the limit is
`sram_up` from the SRAM queue into band control's start decision. clk_sram
now misses on every seed; its path starts at the reset synchronizer of the
read-data FIFO, whose output fans out over the FIFO's write side.

Utilization on seed 4: 37,539 TRELLIS_COMB, 48,795 TRELLIS_FF, 162 DP16KD,
104 MULT18X18D. The largest crossing delay is clk_core to clk_tx at 6.45 ns
against 8 ns. A picture of the placement of seed 4 was kept here until
the seventh run.

## Units out of context

Each unit was placed and routed alone with `--out-of-context` before the
first full run, against 150 MHz for core-clock logic, a third above the
112.5 MHz core clock of the plan. The core clock has since moved to
125 MHz, so these margins are smaller than the rule asks.

| unit | best core-clock Fmax | record |
|---|---|---|
| host side | 154 to 171 MHz, seeds 1 to 4 | `runs/host` |
| band control | 159 to 167 MHz, seeds 1 to 4 | this table (run with its unit bench, not kept) |
| figure decoder, clipper, binner, bin fetch, pair scheduler | 154 to 189 MHz, seeds 1 to 3 | `runs/binning` |
| SRAM queue, link control, band buffer | 187 to 312 MHz, sram 235 MHz | `runs/io` |
| render core | 111 MHz; 136 to 140 MHz with registered DSPs and block RAMs instantiated | `runs/render` |

## Third run: six-lane core at 112.5 MHz

Commit 803d135 carries the six-lane render core (a quad and a pair of lanes
on sixteen 1024 x 144 memories, MULT18X18D and DP16KD with their registers
instantiated), the group scheduler, the registered band control outputs and
the SRAM queue's reset fix, with the core clock at 112.5 MHz. `make synth`
gave 47,808 LUT equivalents (28,834 LUT4, 8,165 CCU2C, 661 DPR16X4),
37,059 flip-flops, 164 DP16KD and 149 MULT18X18D. Placed, the chip uses
53,480 TRELLIS_COMB (63%), 36,928 TRELLIS_FF (44%), 164 DP16KD (78%) and
149 MULT18X18D (95%). The fabric flip-flops fell from 46,239 in the first
run to 36,928 although the core grew by half, because the lerp pipeline
registers now sit inside the DSPs and the table read registers inside the
block RAMs. The render core alone holds about 21,600 of them, mostly the
lanes' token and control delay lines and the 32-bit accumulators.

`make pnr-seeds` started seeds 1 to 4 with the default router. Router1
began with about 206,000 overused wires and removed about 2,000 per 10,000
iterations, which would have taken several hours, so seeds 3 and 4 were
stopped and all four seeds were started again with `--router router2` on
the same netlist and options (`build/flow/r2_seed*`).

Estimated Fmax after placement, MHz (nextpnr's figure before routing):

| clock | target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| clk_core | 112.5 | 78.8 | 66.6 | 74.3 | 70.8 |
| clk_sram | 150 | 106.2 | 123.2 | 120.5 | 101.4 |
| clk_tx | 125 | 198.5 | 176.6 | 176.9 | 199.7 |
| rgmii_rxc | 125 | 166.1 | 155.0 | 159.6 | 161.2 |
| clk_link | 60 | 130.4 | 122.5 | 118.3 | 129.4 |

Routing did not converge in the time of this record. Router2's overused
wires, starting from 50,000 to 78,000 after its first iteration:

| seed | iterations | overused wires | time routing |
|---|---|---|---|
| 1 | 7 | 24,146 | about 85 minutes |
| 2 | 5 | 34,234 | about 80 minutes |
| 3 | 8 | 16,712 | about 80 minutes |
| 4 | 6 | 28,471 | about 80 minutes |

Each iteration took 10 to 17 minutes by the end and removed only 2 to 10%
of the overuse, so none of the seeds was close to a legal routing. Router1
on seeds 1 and 2 still had 170,552 and 182,769 overused wires after about
110 minutes of routing.
No routed Fmax, hold or crossing figure exists for this netlist, and no
bitstream was packed from it.

The core clock is limited by the render core, which reaches only 78 to
96 MHz out of context before routing (`runs/render`) against 150 MHz. The
cause is the memory-to-lane crossbar. Each of the 16 memories' 144-bit words
goes on port A to all four lanes of the quad and on port B to both lanes of
the pair, where each lane selects its four slot words by colour. That is
13,824 sink pins from 128 block RAMs spread over the die to 149 DSPs spread
over it too, three times the fan-out of the two-lane-pair core, and router2
starts with 50,000 to 78,000 overused wires. clk_sram's estimate falls with
the core, because the SRAM controller is placed among render-core cells.
The next change is to select each lane's slot word beside the four memories
of that slot, so that one 144-bit word travels to each lane per slot (3,456
long connections instead of 13,824 pins), and to floorplan the memories of
one slot together.

A picture of the placement of seed 1 was kept here until the seventh run.

## Fourth run: products in the fabric, floorplan, copies and a reset tree

The third run's cause was only half right. Dumping its placement showed
that the render core's block RAMs did gather by lane part, but each part's
multipliers were spread over the whole width of the device (x = 4 to 119),
and the routing congested in the three multiplier rows, which held 149 of
156 multipliers. The fixes, in the order they were run, each on the
working tree after commit 549b9cd (`runs/render` has the render core alone):

1. The middle lerp product of each part, `16 h (E' - E)`, has a 5-bit
   weight and is built from shifted adds, so the core uses 101 multipliers.
2. `flow/floorplan.py` places the 16 block RAMs and 12 multipliers of each
   lane part in one of eight regions (nextpnr `--pre-place`).
3. Signals that every part needs pass two registers: the memory port
   registers have a copy per block and the lane controls two copies per
   part. The core reset, which reached about 4,800 registers over one net
   (9.7 ns of routing), leaves its synchronizer through a leaf per unit. The
   scheduler's two-entry output queues are flip-flops instead of
   distributed RAM, which had been placed beside the render core.

All runs used `--placer static --router router2`, no allow-fail option,
and `scripts/report_timing.py` on the routed result. Routed Fmax, MHz:

| netlist | seed | clk_core (112.5) | clk_sram (150) | clk_tx (125) | rgmii_rxc (125) | clk_link (60) | router2 |
|---|---|---|---|---|---|---|---|
| 1, no floorplan | 1 | 70.8 | 167.1 | 160.3 | 218.3 | 109.0 | 1,772 s |
| 1 and 2 | 1 | 87.1 | 149.7 | 150.2 | 131.3 | 101.9 | 330 s |
| 1 and 2 | 2 | 64.9 | 157.5 | 175.7 | 131.4 | 103.7 | 304 s |
| 1, 2 and 3 | 1 | 74.6 | 207.2 | 175.8 | 171.1 | 113.3 | 830 s |
| 1, 2 and 3 | 2 | 87.5 | 193.0 | 179.3 | 174.4 | 123.7 | 1,237 s |
| 1, 2 and 3 | 3 | 83.1 | 157.4 | 170.9 | 176.3 | 120.9 | 1,118 s |
| 1, 2 and 3 | 4 | 83.4 | 185.6 | 178.9 | 168.1 | 122.0 | 1,010 s |

Every run routed. This is the first routed result of the six-lane chip.
With all three fixes (commit 994d6d4), every clock but clk_core passes on
all four seeds,
and `report_timing.py` finds every crossing within its bound and no hold
violation, so its only failure is clk_core. The chip uses 59,107
TRELLIS_COMB (70%), 49,239 TRELLIS_FF (58%), 164 DP16KD and 101
MULT18X18D.

clk_core is limited by distance. The worst paths of the last three rows
are single nets of 8 to 13 ns that cross the device:

```
seed 1  select_colour delay line -> part 5 first copy      13.0 ns routing
        memory port address -> block copies (763 ends)     up to 12.3 ns
        reset leaf -> 699 scheduler registers              up to 8.0 ns
        scheduler piece queue write enable                 up to 9.4 ns
```

The first copies of the port registers and lane controls are placed beside
their loads instead of half way, so the second hop is short and the first
still crosses the device. The other units are smeared across the gaps
between the render regions: in seed 1 the middle 80% of the scheduler's
cells span x = 47 to 121 and those of band control y = 14 to 91, because
their block RAMs were placed wherever a site was free (the band buffer's
16 from x = 33 to 98, the scheduler's 10 from x = 60 to 120).

The placement picture of seed 2, by unit, was kept here until the seventh
run (`scripts/placement_units_png.py` on the cells that
`flow/placement_cells.py` writes before routing): quad lanes red, pair lanes
orange, table memories brown, the rest of the render core pink, bin fetch
and scheduler blue, decoder, clipper and binner cyan, host green, SRAM
controller purple, link and band buffer olive, band control black.

### Attempts that did not land

Each was run on the netlist of 994d6d4 unless said otherwise, and none
beat the fourth run on every seed, so the committed flow has none of them.

| attempt | seeds | clk_core, MHz | other clocks | routing |
|---|---|---|---|---|
| flip-flop hubs between the regions (RTL with a column copy of the port registers, not committed) | 1 to 3 | 69.3 to 78.8 after placement | | 21,000 to 35,000 overused after 3 to 5 iterations, stopped |
| HeAP placer instead of static | 1 | 89.4 after placement | | 8,550 overused after 15 iterations (about 100 minutes), stopped |
| other units' block RAMs pinned beside their neighbours | 1 to 4 | 96.0, 83.4, 85.8, 81.5 routed | clk_sram 133.9 (fails), 186.1, 165.9, 156.9 | 10 to 20 minutes |
| the same with HeAP | 1, 2 | 84.4, 67.0 after placement | | 2,300 and 1,000 overused after 18 and 21 iterations, stopped |

Pinning the other units' block RAMs (the host's next to the PHY, the
scheduler's in the middle, the band buffer's and binner's in the lower
right) gave the best clk_core so far on seed 1 and 86.7 MHz on average
against 82.2 MHz without it, but clk_sram then failed on seed 1, seed 2
was worse, and no seed came near 112.5 MHz, so it was left out.

## Fifth run: copies per half and per column

The fourth run's distribution nets were fixed at their cause in commit
e7a9896 (`runs/render` has the render core alone): the memory ports, the
lane controls and the group controls now pass a copy per half of the
device and a copy per column of the floorplan before the block's or part's
own copy, and the answers of the parts return the same way. A copy with
loads on two sides is placed between them, so no hop crosses more than
about a quarter of the device. The same flow as the fourth run, seeds 1 to
4 side by side, routed Fmax in MHz:

| seed | clk_core (112.5) | clk_sram (150) | clk_tx (125) | rgmii_rxc (125) | clk_link (60) |
|---|---|---|---|---|---|
| 1 | 85.8 | 180.9 | 180.1 | 230.3 | 116.2 |
| 2 | 81.9 | 168.6 | 180.0 | 231.8 | 115.2 |
| 3 | 86.5 | 179.3 | 183.4 | 158.6 | 102.3 |
| 4 | 91.5 | 170.6 | 175.9 | 205.2 | 112.8 |

Every seed routed, with no hold violation and every crossing within its
bound (`scripts/report_timing.py`), so clk_core is again the only failure.
Synthesis gives 53,201 LUT equivalents, 49,498 flip-flops, 164 DP16KD and
101 MULT18X18D.

The render core no longer sets clk_core. On seed 4 its slowest internal
endpoints are the pair's unit queue pop (8.9 ns), the table write mapping
(8.0 ns) and a word select (7.9 ns), against 10.9 ns for the critical path.
Later ones carry the core's names but belong to the scheduler's output
queues, whose logic synthesis names after the core's `in_valid` (the
source attribute of the registers points into `group_sched.sv`). The
critical paths of all four seeds lie in band control and the scheduler:

```
seed 1  inside band control, plan -> emit decision    11.66 ns, 10.19 ns routing, 6 LUTs
seed 2  band control rend_abort (98,20) -> scheduler
        output queue (25,86) -> register at (57,88)    12.21 ns, 10.91 ns routing, 5 LUTs
seed 3  rend_abort (93,18) -> output queue write
        enable (23,81)                                 11.56 ns, 10.62 ns routing, 3 LUTs
seed 4  rend_abort (98,8) -> output queue write
        enable (13,78)                                 10.93 ns, 10.00 ns routing, 3 LUTs
```

Band control sits near the host at the top right, and the scheduler next
to the render core, so the abort that band control sends to the scheduler,
bin fetch and the group queues crosses the device (5.6 to 7.0 ns on its
first hop) and then passes three to five more gates. Among the late endpoints of seed 4 come next the parser's and
decoder's registers behind a reset leaf (10.4 ns), bin fetch (10.4 ns) and
the scheduler's queues (10.2 ns). The reset leaves' own asynchronous
paths from the reset pin arrive later still (up to 13.1 ns), but nextpnr
reports those as paths from `<async>` and they do not set the Fmax.

## Sixth run: the local fixes and the combiner's multipliers

Commit 4f7f935 adds the render core's three local fixes and the pinned
combiner multipliers (`runs/render`). Same flow, routed Fmax in MHz:

| seed | clk_core (112.5) | clk_sram (150) | clk_tx (125) | rgmii_rxc (125) | clk_link (60) | router2 |
|---|---|---|---|---|---|---|
| 1 | 94.0 | 166.2 | 178.7 | 177.6 | 103.7 | 454 s |
| 2 | 85.8 | 227.3 | 183.7 | 166.2 | 98.2 | 417 s |
| 3 | 83.5 | 167.4 | 186.8 | 182.1 | 110.2 | 385 s |
| 4 | 73.1 | 200.8 | 186.2 | 166.8 | 107.8 | 403 s |

Seed 1 gives the best clk_core so far. The chip places 59,189
TRELLIS_COMB (70%) and 50,308 TRELLIS_FF (60%). No hold violation is
reported or bounded and every crossing is within its bound, but on seeds 3
and 4 `report_timing.py` finds a second failure, the SRAM write path from
the falling edge of clk_sram to the capture clock:

```
transfer  clk_sram fall -> clk_sram_cap rise    72 ends  max  4.48 ns  setup limit  4.17   (seed 4)
          u_sram.u_phy.drive_n_fall (one register, 36 loads) -> g_sram_dq[15] output enable
```

One falling-edge register drove the output enables of all 36 DQ pins,
which lie along two sides of the device, and the far pins were 0.1 to
0.3 ns late. The fifth run met this transfer with 0.3 to 0.9 ns to spare
on the same RTL of the SRAM controller, so it had been placement luck.

On every seed the clk_core critical path is now the abort from band
control into the scheduler: 10.63, 11.66, 11.97 and 13.68 ns, with 5.8 to
6.9 ns of routing on the first hop from band control (x = 87 to 98, y = 6
to 14) to the scheduler (x = 27 to 63, y = 71 to 85), then three to five
gates into the write enables and pointers of the scheduler's output
queues. The render core's own endpoints on seed 1 arrive by 7.9 ns (a
lookup register), against 10.6 ns.

## Seventh run: the scheduler's own abort register

Commit a99b20c fixes both causes of the sixth run. The scheduler acts on
a registered copy of the abort, a cycle late, which band control's
three-cycle settle before it trusts `rend_idle` already covers, and each
SRAM DQ pin has its own falling-edge output-enable register, fed by one
rising-edge register per nine pins. Same flow, routed Fmax in MHz:

| seed | clk_core (112.5) | clk_sram (150) | clk_tx (125) | rgmii_rxc (125) | clk_link (60) | router2 |
|---|---|---|---|---|---|---|
| 1 | 100.1 | 160.8 | 161.4 | 159.7 | 102.8 | 396 s |
| 2 | 83.2 after placement, not routed | | | | | stopped after 35 min |
| 3 | 98.0 | 166.5 | 176.6 | 177.7 | 98.5 | 358 s |
| 4 | 81.4 | 186.6 | 184.8 | 165.6 | 102.7 | 730 s |

Seed 2 did not route: router2 brought the overused wires down from 75,602
to 128 in about 40 iterations, then oscillated and climbed again to 1,969
by iteration 248, and the run was stopped after 35 minutes of routing.
The other seeds routed in 6 to 12 minutes.

Synthesis gives 53,184 LUT equivalents and 50,478 flip-flops, and the
chip places 59,180 TRELLIS_COMB (70%) and 50,347 TRELLIS_FF (60%). The
SRAM write transfer now takes 1.7 to 2.0 ns against its limit of 4.17 ns,
no hold violation is reported or bounded, and every crossing is within its
bound, so clk_core is the only failure. The abort no longer appears among
the critical paths. They are now inside band control and bin fetch:

```
seed 1  band control, free_found (97,36) -> act -> load registers (100,44)    9.99 ns, 8.51 ns routing, 6 LUTs
seed 3  bin fetch, count_valid (85,74) -> band buffer claim bb_band (107,5)   10.20 ns, 8.91 ns routing, 5 LUTs
seed 4  band control, the same path from (87,40) to (90,53)                  12.28 ns, 10.80 ns routing, 6 LUTs
```

Band control is placed in two clusters, one beside the link at the top
right and one at x = 85 to 100, y = 35 to 55 between the lane parts. Its decision to act on a message reaches
the registers of the band being loaded over hops of 3 to 4.5 ns within the
lower cluster, which is about 20 rows tall. The render core's own endpoints arrive by 8.5 ns on seeds 1, 3 and
4. The placement picture of this run's seed 1 was replaced by that of the
committed seed of the ninth run.

## Eighth run: band-rate controls registered at their inputs

The tree of this run is 4303744 without two of its changes, bin fetch's
registered busy flag and the lane groups' own abort registers, which this
run's seed 2 and 3 paths called for. Band control registers `sram_up`,
`bin_done`, `bin_overflow`, `rend_fetched` and `rend_idle`, bin fetch the
render controls and `bb_free`, the band buffer the claim, and fig_decode
takes the figure stream into a skid register. Synthesis gives 32,271
LUT4, 9,210 CCU2C and 50,656 flip-flops; the chip places 59,333
TRELLIS_COMB (70%), 50,525 TRELLIS_FF, 164 DP16KD and 101 MULT18X18D. Same
flow, routed Fmax in MHz:

| seed | clk_core (112.5) | clk_sram (150) | clk_tx (125) | rgmii_rxc (125) | clk_link (60) | router2 |
|---|---|---|---|---|---|---|
| 1 | 100.5 | 183.0 | 159.2 | 170.2 | 111.2 | 250 s |
| 2 | 97.1 | 167.8 | 188.8 | 187.0 | 109.1 | 349 s |
| 3 | 89.7 | 166.5 | 165.5 | 194.3 | 107.9 | 284 s |
| 4 | 98.4 | **149.99** | 167.0 | 159.8 | 109.7 | 245 s |

All four seeds routed, in 4 to 6 minutes. clk_core fails on every seed and
clk_sram on seed 4 by 0.02 MHz. `scripts/report_timing.py` finds no hold
violation reported or bounded, the SRAM phase transfers within their
limits (write transfer 1.87 to 2.51 ns against 3.33 ns) and the 28
crossings that have a routed path in nextpnr's report within their bounds
on every seed (of the 41 rows, four reset crossings have no path in the
report and ten block RAM and pin rows carry no routed bound). The worst core paths, with
the RTL line of each end from the netlist's `src` attributes:

```
seed 1  band control load register (band_ctrl.sv:527) -> act -> load register enable    9.95 ns, 6 LUTs
seed 2  scheduler group 1, abort -> out_in -> out_mem (group_sched.sv:829)              10.30 ns, 4 LUTs, 9.19 ns routing
seed 3  bin fetch ring_wptr -> send_head -> fetch_busy -> start of the walker           11.14 ns, 6 LUTs
seed 4  band control load register -> act -> load register data input                  10.16 ns, 8 LUTs
seed 4  clk_sram: SRAM request FIFO read pointer (101,79) -> its RAM (118,64)           6.67 ns, 5.97 ns routing
```

The registered inputs took the cross-die hops out of these paths: each
now lies inside one unit. What is left is depth. Band control acted on a
message in the cycle it found room, so the load state, the CRC count, the
stream room and the free half drove the enables of the load registers
through six to eight LUTs. Bin fetch took a start only when `fetch_busy`,
an OR over its whole state, was low. The scheduler's one abort register
fed both lane groups, which sit 40 columns apart. The SRAM FIFO's read
pointer also drives the Gray code that crosses to the core side and was
placed there.

### Region constraints

Holding every non-render unit in a region near its pins and partners was
tried first. nextpnr's Python API offers
`ctx.createRectangularRegion` and `ctx.constrainCellToRegion`, called from
`--pre-place`. On a small test design both the static and the HeAP placer
kept constrained cells inside their region (static 53 s, HeAP 27 s); the
simulated-annealing placer `sa` did not. On the whole chip (the a99b20c
netlist, a region for each of host, band control, link with band buffer,
SRAM controller, figure path, bin fetch with scheduler, and block RAM
sub-regions; 32,247 cells assigned by their `src` attribute, name or
neighbours):

- `--placer static`: the analytic solver does not see regions; only its
  strict legaliser tests them, by a random outward search from the
  solver's position. "Strict legalising 58476 cells" had not finished
  after 30 minutes on any of four seeds (it takes minutes without regions)
  and the runs were stopped.
- `--placer heap`: failed with "Unable to find legal placement for cell
  u_chip.u_band_ctrl.plan_LUT4_Z_9_C_TRELLIS_FF_Q_1_DI_LUT4_Z_4 ... after
  10001 attempts".

So region constraints do not work with the committed placer on this
design, and the committed floorplan stays as it is: the render parts'
block RAMs and multipliers and the combiner's multipliers on fixed sites,
everything else left to the placer. The units' interfaces are registered
at both ends instead. The region script was not committed.

## Ninth run: act and abort registered, FIFO address copies

Commit 355de01 adds to the eighth run's tree the fixes of its worst
paths: band control decides an act a cycle before it carries it out and
keeps registered copies of its CRC counter compares, bin fetch takes a
start from a registered busy flag, each lane group of the scheduler takes
the abort from a kept register of its own, and every asynchronous FIFO
reads its RAM from a kept copy of the read pointer. Synthesis gives 32,287
LUT4, 9,214 CCU2C and 50,662 flip-flops; the chip places 59,355
TRELLIS_COMB (70%), 50,531 TRELLIS_FF (60%), 164 DP16KD and 101
MULT18X18D. Same flow, routed Fmax in MHz:

| seed | clk_core (112.5) | clk_sram (150) | clk_tx (125) | rgmii_rxc (125) | clk_link (60) | router2 |
|---|---|---|---|---|---|---|
| 1 | 99.6 | 176.9 | 176.1 | 188.4 | 116.9 | 235 s |
| 2 | 92.6 | 157.1 | 180.0 | 192.1 | 114.4 | 200 s |
| 3 | **108.0** | 197.2 | 181.7 | 141.7 | 104.3 | 269 s |
| 4 | 94.5 | 170.3 | 166.2 | 167.1 | 114.5 | 298 s |

All four seeds routed. clk_core fails on every seed and is the only
failure: every other clock passes, no hold violation is reported or
bounded, the SRAM write transfer takes 2.45 to 3.18 ns against 3.33 ns
(the fall-to-capture and capture-to-rise transfers at most 2.15 and
1.84 ns against 4.17 and 5.83 ns, hold margins at least 3.44, 2.74 and
1.14 ns), and the 28 crossings with a routed path in the report are
within their bounds (four reset rows have none, ten carry no routed
bound). Seed 3 is now
the committed seed, since it gives the highest core clock. Band control
no longer appears among the critical paths:

```
seed 1  bin fetch: ring_aptr -> descriptor ring (DPRAM) -> count == 0 -> last bin -> rend_fetched   10.04 ns, 7 LUTs
seed 2  scheduler group 0: output room -> queue_pop -> head register enables (44,90)                10.79 ns, 1 LUT, 7.01 ns on one net
seed 3  scheduler: queue_wptr (59,76) -> r5_any -> hold_incoming (30,81) -> queue_wptr enable      9.26 ns, 3 LUTs, 8.33 ns routing
seed 4  scheduler claims: room (17,90) -> quad_buf (70,90) -> claim -> gap -> room (14,91)          10.58 ns, 6 LUTs
```

### Before and after

| seed | seventh run, a99b20c | eighth run | ninth run, 355de01 |
|---|---|---|---|
| 1 | 100.1 | 100.5 | 99.6 |
| 2 | not routed | 97.1 | 92.6 |
| 3 | 98.0 | 89.7 | **108.0** |
| 4 | 81.4 | 98.4 | 94.5 |
| other clocks | met | clk_sram 149.99 on seed 4 | met |

clk_core in MHz against 112.5. At 108.0 MHz the model gate's worst
pattern (slant45n-gap, 1,104,564 cycles for its pixels at 6.675 Mpx/s at
112.5 MHz) gives 6.41 Mpx/s, 6.8% over the line rate against the plan's
10%; at 99.6 MHz it gives 5.91 Mpx/s, under the line rate.

### The core clock stays missed

This is the third approach to the core clock on the six-lane chip, after
the render core's copies and floorplan (fourth to sixth runs) and the
scheduler's own abort register (seventh run): register every band-rate
control where it crosses the die, and take band control's and bin fetch's
decisions from registers (eighth and ninth runs). Each approach removed the
paths it aimed at, and the best routed figure is now 108.0 MHz (seed 3 of
355de01), with 92.6 to 99.6 MHz on the other seeds. What limits the chip
now is the scheduler: it spreads over x = 6 to 69 at the bottom of the
device, its two lane groups and the claim logic they share sit up to 55
columns apart, and its head register's 140 enables hang on one net. A
further change would need one of:

- the scheduler's claims taken a cycle after they are decided, which
  changes the schedule and must pass the model gate again, whose margin is
  1.1% against 6.6 Mpx/s;
- the two lane groups' scanners and queues held next to each other and to
  the claim logic, which needs region constraints the placer keeps
  (eighth run: the committed placer does not);
- the head register loaded from a few kept copies of its enable, and bin
  fetch's ring carrying its empty and last-bin flags, so that those two
  paths are one or two LUTs deep.

### Attempt that did not land: the scheduler's block RAMs pinned

On the netlist of 355de01, unchanged, `flow/floorplan.py` was extended to
put the scheduler's ten block RAMs (three per lane group, four for the
canceller) on the free sites of rows y = 70 and 82 at x = 58 to 69,
between the lane parts of columns 1 and 2 and next to the render core's
vertex inputs, so that its logic would gather there. The placer's
estimate of clk_core rose to 100.9, 95.7, 97.8 and 99.0 MHz on seeds 1 to
4, against 90.4, 87.6, 85.4 and 83.7 MHz without the pins. Routing did not
converge: router2's overused wires rose from about 1,600 to between 2,815
and 4,831 at iterations 51 to 64, after 20 minutes of routing, where the
ninth run had finished by iteration 61, and the runs were stopped. The
scheduler's logic then sits in the routing channel between the lane parts,
which the parts' own nets already fill. The change was not committed.

The placement picture of the committed seed, by unit, was
`placement_release_seed3.png` (colours as in the fourth run; band control
is black, the scheduler and bin fetch blue), which replaced the picture of
the seventh run; later runs replaced it in turn.

## Tenth run: every late control path of the ninth run fixed at once

From here each run is read with `scripts/slack_map.py`, which lists every
clk_core endpoint that arrives after the period, grouped by register,
from nextpnr's detailed report, instead of the one critical path per seed
that nextpnr prints. On the ninth run it found 61, 156, 4 and 46 late
endpoints on seeds 1 to 4, and with the threshold at 8.0 ns about 120
registers in twelve units: the scheduler's lane groups and claims, bin
fetch, band control, the binner, clipper and decoder, the host's frame
builder, counters and parser, link control's settings handshake and the
SRAM queue's FIFOs. The render core had almost none.

Commits 93c884e to 0e54a33 fix all of them, each unit keeping its cycle
behaviour at the ports: conditions prepared a cycle ahead in registers,
enables of wide registers and RAM writes taken from flip-flops or kept
copies, and, in the scheduler, the held word, queue and head of each lane
group cut into four slices that each keep their own copy of the control
state. Each unit was compared with its 65aed12 version in a lockstep
bench on random inputs, written for the change and not kept, and
`scripts/port_trace.py` found every unit's outputs equal, cycle for
cycle, to 65aed12's on 20 top-level tests. The binning bench's output,
rates in cycles included, is identical line for line. Synthesis gives 32,906 LUT4, 9,281 CCU2C, 665 DPR16X4 and 51,253
flip-flops; the chip places 60,208 TRELLIS_COMB (71%) and 51,122
TRELLIS_FF (61%). Routed Fmax in MHz:

| seed | clk_core (112.5) | clk_sram (150) | clk_tx (125) | rgmii_rxc (125) | clk_link (60) | router2 |
|---|---|---|---|---|---|---|
| 1 | 82.1 | 207.1 | 177.6 | 180.3 | 109.9 | 608 s |
| 2 | **108.8** | 205.6 | 180.1 | 157.0 | 114.8 | 293 s |
| 3 | 101.1 | 183.6 | 175.0 | 176.8 | 113.8 | 403 s |
| 4 | 102.0 | 176.2 | 175.8 | 166.1 | 115.7 | 341 s |

Every other clock, transfer and hold check passes on all four seeds, and
the same 27 crossings as before are measured within their bounds. The
placer's estimates rose to 95.5, 90.7, 93.3 and 90.7 MHz from 90.4, 87.6,
85.4 and 83.7. Seed 2 is left with two late endpoints, and the late
registers of all four seeds are:

```
seed 1  band control load block    12.18 ns  17 ends   first net 7.13 ns from (88,39) to (85,40)
        host parser bm_data         9.97 ns   3 ends
        render pair lane 1 part 4   9.87 ns  28 ends   row_low, row_high of the lookup
seed 2  decoder height_bad          9.19 ns   1 end    in_record at (77,51), height_bad at (96,84)
        SRAM response FIFO read     9.05 ns   1 end    from bin fetch's rsp_ready
seed 3  decoder height_bad          9.89 ns   1 end
        band control load block     9.05 ns   1 end
seed 4  band control load block     9.81 ns   3 ends   first net 5.78 ns from (80,49) to (77,49)
        SRAM response FIFO read     9.23 ns   6 ends
        scheduler abort copies      9.05 ns   3 ends   rend_abort, one net from band control
```

Band control is placed in the middle of the device, inside the render
core, where it sits between the host, the link, bin fetch and the binner.
On seeds 1 and 4 the first net of its late paths runs 5.8 and 7.1 ns
between slices three columns apart: the router went round congestion
there. Seed 1's router2 took twice as long as the others.

## Eleventh run: the tenth run's late paths

Commits ba4b0c4 to b22759a take on the tenth run's late registers outside
the congestion: pc_ready leaves the scheduler from kept copies of its
three flags, so bin fetch's answer path into the SRAM response FIFO
starts near bin fetch; the decoder registers height_bad as three terms;
band control sends the scheduler a kept copy of rend_abort. Synthesis
gives 32,884 LUT4 and 51,255 flip-flops.

| seed | clk_core (112.5) | clk_sram | clk_tx | rgmii_rxc | clk_link | router2 |
|---|---|---|---|---|---|---|
| 1 | 101.9 | 194.3 | 189.5 | 177.0 | 106.3 | 359 s |
| 2 | not routed | | | | | stopped |
| 3 | not routed | | | | | stopped |
| 4 | 96.1 | 187.4 | 191.7 | 136.3 | 111.0 | 600 s |

The placer's estimates were 91.7, 102.7, 102.8 and 98.3 MHz. Router2 did
not converge on seeds 2 and 3: seed 2's overused wires rose from 205 at
iteration 49 to 2,119 at iteration 82, and seed 3 still had 37 at
iteration 397, and both were stopped after about 18 minutes of routing.
The paths it removed are gone, but seeds 1 and 4 now end at the decoder's
input register, which the placer puts beside band control, where the
record comes from, while its enable and select come from the decoder at
the bottom of the device:

```
seed 1  decoder in_record  9.81 ns  8 ends   select net 6.96 ns from (106,73) to (89,50)
seed 4  decoder in_record 10.41 ns 12 ends   advance_in 6.91 ns from (88,71) to (75,53)
        render quad lane 0 part 5 single_6   9.42 ns
```

## Twelfth run: the decoder's input register, and timing-driven rip-up

Commit 568132a lets the decoder's input register advance on kept copies of
its enable and select. Synthesis gives 32,924 LUT4 and 51,258 flip-flops;
the chip places 60,184 TRELLIS_COMB (71%) and 51,127 TRELLIS_FF (61%). With
the flow as before:

| seed | clk_core (112.5) | clk_sram | clk_tx | rgmii_rxc | clk_link | router2 |
|---|---|---|---|---|---|---|
| 1 | 93.6 | 183.6 | 183.3 | 154.9 | 101.2 | 313 s |
| 2 | 104.6 | 166.3 | 179.0 | 202.7 | 111.2 | 555 s |
| 3 | 100.1 | 170.0 | 174.0 | 172.2 | 104.2 | 368 s |
| 4 | 101.0 | 179.5 | 168.2 | 180.2 | 103.0 | 308 s |

The decoder's paths are gone, and what is late now is spread thin over
the render core's inputs, the scheduler's slices, the canceller's block
RAM outputs, band control and the SRAM response FIFO, none of them deeper
than before. On seed 1 the worst path starts with a 5.3 ns net from the
scheduler's slice 0 at (30,83) to the render core's input logic at (63,64).

Router2 has a timing-driven rip-up (`--tmg-ripup`), which rips up and
reroutes the nets of failing paths. The same netlist and placements were
routed again with it, outside the Makefile:

| seed | clk_core without | clk_core with `--tmg-ripup` | other clocks | router2 |
|---|---|---|---|---|
| 1 | 93.6 | 111.7 | met | 282 s |
| 2 | 104.6 | **113.8** | met | 423 s |
| 3 | 100.1 | 112.1 | met | 276 s |
| 4 | 101.0 | 109.9 | met | 2,146 s |

The placements are the same, so the gain is all routing: on this netlist
the routes of the critical nets, not their placement, held the core clock
below 105 MHz. Earlier netlists were not routed again this way. Seed 2 meets every clock, transfer, hold check and
measured crossing (`scripts/report_timing.py`: 0 failures). Seed 1 is
left with one late endpoint (the SRAM queue's credit after bin fetch's
rsp_ready, 8.95 ns) and seed 3 with two (the parser's refuse reason after
the transmit FIFO's live flag, 8.92 ns). The Makefile's route now uses
`--tmg-ripup`.

## Thirteenth run: the release RTL

Commit 0d97f6d prepares the SRAM queue's count after a read with and
without a response taken, and 97ca954 puts `--tmg-ripup` into the
Makefile's route. Synthesis gives 32,898 LUT4, 9,275 CCU2C, 665 DPR16X4
and 51,258 flip-flops; the chip places 60,194 TRELLIS_COMB (71%) and
51,127 TRELLIS_FF (61%). `make pnr-seeds`, routed Fmax in MHz:

| seed | clk_core (112.5) | clk_sram (150) | clk_tx (125) | rgmii_rxc (125) | clk_link (60) | router2 |
|---|---|---|---|---|---|---|
| 1 | 111.4 | 193.3 | 169.6 | 172.4 | 109.5 | 180 s |
| 2 | 112.2 | 206.5 | 186.2 | 189.9 | 106.6 | 179 s |
| 3 | **112.8** | 160.2 | 154.0 | 154.7 | 106.1 | 189 s |
| 4 | not routed | | | | | stopped after 42 min |

Seed 3, the committed seed, meets every clock, transfer, hold check and
measured crossing (`scripts/report_timing.py`: 8 clocks, 41 crossings, 3
transfers, 0 failures). Seeds 1 and 2 miss by 1.0% and 0.3%, on the same
path: bin fetch's rsp_ready, formed from the scheduler's pc_ready copies
and bin fetch's own state, crosses to the SRAM response FIFO and its
outstanding count:

```
seed 1  u_sram.u_queue.outstanding_next  8.98 ns  3 ends
        u_sram.u_queue.u_rsp.rgray_r     8.90 ns  2 ends
seed 2  u_sram.u_queue.u_rsp.ram_q       8.91 ns  2 ends   enable from ram_free
        u_fetch.one_left_d               8.90 ns  1 end
```

The router's own timing check saw no failing arc on seeds 1 to 3 and
stopped its rip-up at once. Seed 4 did not route: its placement estimate
was 94.4 MHz, and router2's overused wires fell to 6 by iteration 300,
then rose again as the rip-up moved failing nets (215 at iteration 606,
with 147 arcs failing slack). The release run's route was stopped there,
after 42 minutes of routing, and this run's at iteration 471, when its
count was rising the same way (45 overused wires, 82 failing arcs). Routed
without `--tmg-ripup` this seed is not known. A seed that the rip-up
cannot close thus routes much longer, or not at all: on the twelfth
run's netlist seed 4 kept 12 failing arcs for 1,500 iterations (36
minutes) and then completed at 109.9 MHz.

### Before and after

| seed | seventh run, a99b20c | ninth run, 355de01 | tenth run, 0e54a33 | twelfth run, 568132a | thirteenth run, 97ca954 |
|---|---|---|---|---|---|
| 1 | 100.1 | 99.6 | 82.1 | 93.6 | 111.4 |
| 2 | not routed | 92.6 | 108.8 | 104.6 | 112.2 |
| 3 | 98.0 | 108.0 | 101.1 | 100.1 | **112.8** |
| 4 | 81.4 | 94.5 | 102.0 | 101.0 | not routed |

clk_core in MHz against 112.5; the thirteenth run routes with
`--tmg-ripup`, the others without. The eleventh run is left out: two of
its seeds did not route.

### Where the core clock stands

This is the fourth approach to the core clock on the six-lane chip: every
late control path of a run fixed at once from the full list of late
endpoints, each unit keeping its port behaviour, and the route made
timing-driven. The committed seed now meets 112.5 MHz with every other
clock, hold check and crossing, but the plan's rule asks for one more of
the other three seeds, and none meets it: seed 2 misses by 0.3% and seed
1 by 1.0%, both on bin fetch's rsp_ready into the SRAM response FIFO.
Forming that ready beside the FIFO from kept copies was tried and moved
every placement without closing any seed (below). What is left is to
take the responses into bin fetch through a register stage of their own,
so that rsp_ready no longer crosses the device within a cycle. That
changes when bin fetch sees each SRAM word, so the binning bench's rates,
the model gate and the top-level long set must be run again on it.

### Attempt that did not land: rsp_ready formed beside the SRAM queue

On 97ca954, bin fetch was given a second rsp_ready for the SRAM queue,
formed from kept copies of its draining, header, high-word and output
valid flags and from a second set of the scheduler's pc_ready copies, so
that the whole path could sit beside the response FIFO.
`scripts/port_trace.py` found every unit's outputs equal to 65aed12's on
six tests. With the same flow, seed 4 routed at 111.9 MHz in 4 minutes of
router2, while seeds 1 to 3 (placement estimates 95.2, 101.5 and 104.1
MHz) did not converge in 21 minutes of routing and were stopped: seed 1
at iteration 899 with 2 overused wires and 40 arcs failing slack, seed 2
at iteration 116 with 5,980 overused wires, seed 3 at iteration 323 with
36 and 67. No seed met the core clock, so the change was not committed. A
new netlist moves every placement, and on this design one more copy does
not carry over from one placement to the next.

The placement picture of the committed seed, by unit, was
`placement_release_seed3.png` (colours as before), which replaced the
picture of the ninth run, until a later run replaced it.

## Fourteenth run: bin fetch behind register slices

Commit 3f3f2ba puts bin fetch between two register slices of two entries
(`rtl/common/skid_buffer.sv`): the SRAM read data enter through one and
the pieces leave through the other, so `rsp_ready` and the whole piece
stream are registers and `pc_ready` ends at the piece slice (design review
R32). The same commit marks the canceller's four ways `no_rw_check`,
because synthesis had built read-first logic behind each block RAM for a
read that is never used (R33, 122 LUTs and 53 flip-flops less on the unit
alone), and registers link control's 64-bit compare of the settings with
the word last sent. Synthesis gives 32,873 LUT4, 9,273 CCU2C, 665 DPR16X4
and 51,355 flip-flops; the chip places 60,159 TRELLIS_COMB (71%) and
51,224 TRELLIS_FF (61%). The figures below are those of the release run of
d94d58a (same RTL), which repeat the chip run of 3f3f2ba to the last
digit. Routed Fmax in MHz:

| seed | clk_core (112.5) | clk_sram (150) | clk_tx (125) | rgmii_rxc (125) | clk_link (60) | placer estimate | router2 |
|---|---|---|---|---|---|---|---|
| 1 | 111.1 | 203.7 | 169.1 | 176.2 | 103.4 | 81.4 | 172 s, 626 iterations |
| 2 | 111.5 | 212.1 | 183.1 | 178.5 | 103.4 | 91.7 | 198 s, 651 iterations |
| 3 | **114.2** | 199.6 | 178.7 | 178.8 | 99.8 | 99.6 | 168 s, 622 iterations |
| 4 | **113.3** | 209.1 | 185.5 | 183.5 | 113.8 | 86.7 | 260 s, 671 iterations |

Seeds 3 (committed) and 4 meet every clock, transfer, hold check and
measured crossing (`scripts/report_timing.py`: 8 clocks, 41 crossings, 3
transfers, 0 failures each), so the rule of the committed seed and one
more is met. Every seed routed, each in under five minutes of router2.
The phase transfers of the SRAM take at most 2.45, 2.13 and 2.57 ns
against 3.33, 4.17 and 5.83 ns, with hold margins of at least 3.43, 2.74
and 1.14 ns. On every seed 27 crossings are measured and within their
bounds, four reset crossings have no path in the detailed report and ten
carry no routed bound, as before. No path from bin fetch's assembler to
the response FIFO is late any more. Seeds 1 and 2 miss by 1.2% and 0.9%
on other paths (`scripts/slack_map.py`):

```
seed 1  u_sram.u_queue.outstanding_next   9.00 ns  1 end   read taken -> count + 1 - 1 -> credit
        u_sched.g_group[1].out_mem[1]     8.91 ns  2 ends  CE, from the lead slice's head_last
seed 2  u_band_ctrl.serve_done            8.97 ns  2 ends  CE
        u_band_ctrl.serve_counted         8.97 ns  1 end   CE
seed 3  worst arrival 8.76 ns (u_sched.u_cancel.write_addr, CE)
seed 4  worst arrival 8.82 ns (u_sched.g_group[1].out_mem[1], CE)
```

The first is the SRAM queue's read credit: a read taken adds one to the
outstanding count, a response taken subtracts one, and the credit is the
compare of the result, two carry chains after a read request that comes
from bin fetch. The second and third lie inside the scheduler and band
control, both of which meet 150 MHz alone.

Bin fetch alone at 150 MHz (`flow/ooc/binning/ooc.sh`, FREQ=150) reaches
236.8, 229.6 and 241.4 MHz on seeds 1 to 3. Band control's RTL is that of
97ca954, whose figures stand (196.8, 204.1 and 208.1 MHz).

The slices add a cycle between the SRAM and the assembler, and the piece
slice lets the assembler run a word ahead of the scheduler. On the binning
bench every worst-density pattern's band 0 takes exactly as many cycles as
on 65aed12 (slant45n-gap at (128, 0): 1,105,099 cycles against the model's
1,104,564), and band 1 takes at most two cycles more (275,652 against
275,650). The top-level CI set (46 of 46) and long set (19 of 19) pass on
the tree of 3f3f2ba. The planted canceller phase fault of the binning bench
needed a heavier SRAM stall to show (`runs/binning`).

### Before and after

| seed | seventh run, a99b20c | ninth run, 355de01 | tenth run, 0e54a33 | twelfth run, 568132a | thirteenth run, 97ca954 | fourteenth run, 3f3f2ba |
|---|---|---|---|---|---|---|
| 1 | 100.1 | 99.6 | 82.1 | 93.6 | 111.4 | 111.1 |
| 2 | not routed | 92.6 | 108.8 | 104.6 | 112.2 | 111.5 |
| 3 | 98.0 | 108.0 | 101.1 | 100.1 | **112.8** | **114.2** |
| 4 | 81.4 | 94.5 | 102.0 | 101.0 | not routed | **113.3** |

clk_core in MHz against 112.5; the thirteenth and fourteenth runs route
with `--tmg-ripup`, the others without.

## Fifteenth run: the SRAM queue's read credit

Commit c52e401 forms the SRAM queue's outstanding count and read credit
from values prepared from the count register (one up, one down, one short
of full), so that the read taken and the response popped only select
between them. Every unit trace equals d94d58a's on smoke, stalls,
reset_sram and reset_core (`scripts/port_trace.py`), so the queue keeps
its cycle behaviour. Synthesis gives 32,887 LUT4, 9,273 CCU2C, 665
DPR16X4 and 51,355 flip-flops; the chip places 60,181 TRELLIS_COMB (71%)
and 51,224 TRELLIS_FF (61%). The figures are those of the release run of
c52e401, which repeats the chip run made on the same RTL before the
commit. Routed Fmax in MHz:

| seed | clk_core (112.5) | clk_sram (150) | clk_tx (125) | rgmii_rxc (125) | clk_link (60) | placer estimate | router2 |
|---|---|---|---|---|---|---|---|
| 1 | **112.9** | 191.9 | 186.5 | 180.6 | 109.6 | 92.2 | 267 s, 643 iterations |
| 2 | 100.7 | 197.7 | 187.8 | 167.6 | 113.5 | 75.7 | 1,916 s, 1,500 iterations |
| 3 | **119.3** | 231.0 | 177.8 | 208.4 | 103.0 | 92.2 | 291 s, 686 iterations |
| 4 | not routed | | | | | 95.5 | stopped, see below |

Seeds 3 (committed) and 1 meet every clock, transfer, hold check and
measured crossing (`scripts/report_timing.py`: 8 clocks, 41 crossings, 3
transfers, 0 failures each). The committed seed now has 5.7% in hand:
its worst core path arrives at 8.39 ns (the canceller's compare), and
seed 1's at 8.85 ns (band control's serve registers). Seed 2's placement
was poor (75.7 MHz estimated) and the timing-driven rip-up ran to its
limit of 1,500 iterations with 49 to 78 arcs failing; the route then
completed at 100.7 MHz, limited by the scheduler's output queue:

```
seed 2  u_sched.g_group[0].out_mem[0]   9.93 ns  19 ends  CE, DI, M
        u_sched.g_group[0].out_mem[1]   9.84 ns   9 ends  M
        0.75 ns logic, 9.18 ns routing: (93,35) -> (40,71) -> (35,69) -> (62,36)
```

The output queue of each lane group is held in flip-flops, which the
placer puts beside the render core it feeds, while its write enable and
data are formed in the scheduler's lead slice at the bottom left. The
same endpoints were the second worst of seeds 1 and 4 on 3f3f2ba (8.91
and 8.82 ns). Writing the queue from registers of its own adds a cycle
between a send and the queue's room, so it needs a third entry and a new
check of the scheduler's rate, whose worst-density margin is 1.1%. It is
not made here.

Seed 4 did not route. In the chip run of this RTL its overused wires fell
to none by iteration 900 while 34 to 66 arcs kept failing slack, and from
iteration 1,100 the rip-up drove the overuse up again (43, then 152 at
iteration 1,123 and 2,318 at 1,161, with 1,841 arcs failing); that route
was stopped after about 70 minutes of routing. In the release run the
route followed the same counts and was stopped by hand at iteration
1,134 (207 overused wires, 278 arcs failing), after about 57 minutes of
routing, so its timing verdict did not run. The phase transfers of the SRAM on seeds 1 to 3 take at most 2.30,
2.21 and 1.96 ns against 3.33, 4.17 and 5.83 ns, with hold margins of at
least 3.43, 2.75 and 1.14 ns, and 27 crossings are measured and within
their bounds on each (four reset crossings without a path in the report,
ten without a routed bound, as before).

Group scheduler alone at 150 MHz on c52e401 (`flow/ooc/binning/ooc.sh`,
FREQ=150): 165.3, 173.8 and 171.3 MHz on seeds 1 to 3, against 176.4,
174.4 and 174.3 MHz on 97ca954; the canceller's ways lost their
read-first logic in between.

### Before and after

| seed | seventh run, a99b20c | thirteenth run, 97ca954 | fourteenth run, 3f3f2ba | fifteenth run, c52e401 |
|---|---|---|---|---|
| 1 | 100.1 | 111.4 | 111.1 | **112.9** |
| 2 | not routed | 112.2 | 111.5 | 100.7 |
| 3 | 98.0 | **112.8** | **114.2** | **119.3** |
| 4 | 81.4 | not routed | **113.3** | not routed |

The placement picture of the committed seed of this run was
`placement_release_seed3.png`; the sixteenth run replaced it.

## Sixteenth run: the scheduler's output queues behind register slices

Commit ca8d14a puts a register slice of two entries between each lane
group's output queue and the lanes (design review R35), so the queue stays
beside the scheduler that writes it and only the slice's registers cross
to the render core. A token reaches the lanes a cycle later: on the
binning bench band 0 of every worst-density pattern takes one cycle more
than before (slant45n-gap at (128, 0): 1,105,100 against the model's
1,104,564), and the top-level CI set (46 of 46) and long set (19 of 19)
pass on the tree. The committed seed becomes seed 1, the highest of this
run, as the Makefile's rule says. Synthesis gives 32,961 LUT4, 9,276
CCU2C, 665 DPR16X4 and 51,557 flip-flops; the chip places 60,251
TRELLIS_COMB (72%) and 51,426 TRELLIS_FF (61%). The figures are those of
the release run of ca8d14a, which repeats the chip run made on the same
RTL before the commit. Routed Fmax in MHz:

| seed | clk_core (112.5) | clk_sram (150) | clk_tx (125) | rgmii_rxc (125) | clk_link (60) | placer estimate | router2 |
|---|---|---|---|---|---|---|---|
| 1 | **116.1** | 195.9 | 176.1 | 183.5 | 111.6 | 83.6 | 203 s, 630 iterations |
| 2 | **112.6** | 154.9 | 189.8 | 184.0 | 99.9 | 87.2 | 500 s, 759 iterations |
| 3 | **113.1** | 206.2 | 179.2 | 170.5 | 105.4 | 84.5 | 228 s, 651 iterations |
| 4 | 111.5 | 207.9 | 172.2 | 166.2 | 107.2 | 84.5 | 189 s, 619 iterations |

Seeds 1 (committed), 2 and 3 meet every clock, transfer, hold check and
measured crossing (`scripts/report_timing.py`: 8 clocks, 41 crossings, 3
transfers, 0 failures each); every seed routed in under nine minutes of
router2. The phase transfers of the SRAM take at most 3.23, 2.74 and
2.05 ns against 3.33, 4.17 and 5.83 ns (the first on seed 2, whose
clk_sram reaches 154.9 MHz), with hold margins of at least 3.43, 2.74 and
1.14 ns, and on every seed 27 crossings are measured and within their
bounds, four reset crossings have no path in the report and ten carry no
routed bound. Seed 4 misses by 0.9%, on a write into one of the
canceller's ways:

```
seed 4  critical path 8.97 ns (0.13 ns setup), 1.24 ns logic, 7.73 ns routing
        u_sched.u_cancel.g_way[1].match -> cancel -> write_entry[24]
        -> u_sched.u_cancel.g_way[3].table_mem DIB6
        routing 3.78 ns from (117,31) to the block RAM at (118,70)
```

The canceller's block RAMs sit in fixed rows, and this one was placed 39
rows from the logic that forms its write data. At 125 MHz the late
endpoints of the passing seeds lie in the scheduler (a slice's pop, an
output queue, the canceller's sweep), band control's plan registers and
the host parser; none in the render core.

`scripts/slack_map.py` stopped on seed 4, because its critical path ends
at a block RAM input with a setup time and so no longer equals the worst
arrival at a flip-flop; it now checks the path against its own endpoint.

Group scheduler alone at 150 MHz on ca8d14a (`flow/ooc/binning/ooc.sh`,
FREQ=150): 179.5, 174.3 and 180.1 MHz on seeds 1 to 3.

### Before and after

| seed | seventh run, a99b20c | thirteenth run, 97ca954 | fourteenth run, 3f3f2ba | fifteenth run, c52e401 | sixteenth run, ca8d14a |
|---|---|---|---|---|---|
| 1 | 100.1 | 111.4 | 111.1 | **112.9** | **116.1** |
| 2 | not routed | 112.2 | 111.5 | 100.7 | **112.6** |
| 3 | 98.0 | **112.8** | **114.2** | **119.3** | **113.1** |
| 4 | 81.4 | not routed | **113.3** | not routed | 111.5 |

clk_core in MHz against 112.5; bold meets every clock. Seed 3 was the
committed seed up to the fifteenth run, seed 1 from the sixteenth.

The placement picture of the committed seed, by unit, is
`placement_release_seed1.png`, from this run (colours as before). It
replaces `placement_release_seed3.png` of the fifteenth run.

## Seventeenth run: four causes of the sixteenth run, not kept

The sixteenth run's critical paths had four different causes, one a seed,
and this run put a fix for each into one tree on top of c696582 (the RTL
of ca8d14a):

- Seed 4: the canceller's way write data passed through the cancel
  decision on all 36 bits. Only the epoch now depends on it, because a way
  of epoch 0 never compares as the same key and its other fields are read
  only with a match.
- Seed 3: band control's CRC step was a 64-input XOR per bit, seven LUT
  levels from `crc_data` to `load_crc`. The data's share was registered a
  cycle ahead, with `crc_zero` waiting for the last fold and the testbench
  check and a band control mutant following it.
- Seed 1: each lane group's output queue took the abort from the group's
  register, placed by band control, 4.3 ns away. The queue got a kept
  register of its own.
- Seed 2: every reset leaf drove its unit's flop resets through an
  inverter LUT (the ECP5 flop's reset is active high, and yosys inverts in
  front of it), which the placer set 2.9 ns from the leaf. The leaf held
  the reset active high, so the two inversions cancelled, which a small
  synthesis test showed.

The band control unit bench and its mutants (18 of 18, the new one
included) and the top-level CI set (46 of 46) passed on the tree. Synthesis
gave 32,946 LUT4, 9,276 CCU2C, 665 DPR16X4 and 51,583 flip-flops; the
chip placed 60,238 TRELLIS_COMB (72%) and 51,452 TRELLIS_FF (61%).

| seed | clk_core (112.5) | clk_sram (150) | clk_tx (125) | rgmii_rxc (125) | clk_link (60) | router2 |
|---|---|---|---|---|---|---|
| 1 | 111.7 | 190.3 | 174.6 | 175.8 | 102.4 | 174 s |
| 2 | **112.9** | 191.6 | 183.7 | 184.7 | 97.4 | 134 s |
| 3 | 111.7 | 193.4 | 189.9 | 200.2 | 101.3 | 221 s |
| 4 | 111.7 | 209.2 | 171.4 | 192.2 | 104.3 | 219 s |

Each of the four paths was gone, and each seed found another of about the
same length in another unit:

```
seed 1  8.95 ns  u_sched.u_cancel.s4_cancel -> write_word -> kill_mem WAD2
                 5.96 ns of routing over four rows, (113,37) to (113,33)
seed 3  8.95 ns  u_host.u_parse length -> carry -> 6 LUTs -> CE of an event register
seed 4  8.95 ns  u_sched.write_buf -> seq_next -> LSR of back_next[1], 6.62 ns routing
```

At 125 MHz the four seeds have 22, 21, 30 and 13 registers late (61, 96,
79 and 40 inputs), against 14, 34, 26 and 17 in the sixteenth run, spread
over band control, the host's parser and table loader, the scheduler and
bin fetch. The changes did not move the core clock as a whole, and only
one seed met it, against three in the sixteenth run, so none was kept:
the RTL stays that of ca8d14a. Every seed of both runs sits within about
4% of the period, with 7 to 8 ns of each critical path in routing, so any
change of the netlist now moves the critical path to another unit rather
than removing it.

## Eighteenth run: the release RTL again, and seeds 5 to 8

`make synth` and `make pnr-seeds` on a snapshot of main at 70d8f7e, whose
RTL, constraints and flow are those of ca8d14a, give the release run's
figures to the hundredth of a MHz (116.14, 112.61, 113.13 and 111.45 MHz;
`report_timing.py` 0 failures on seeds 1 to 3, 1 on seed 4), so the
results rebuild from the committed files.

To tell whether the seventeenth run's fixes changed the core clock or only
moved it, both netlists were also routed on seeds 5 to 8, which the plan's
rule does not use. clk_core in MHz against 112.5:

| seed | release RTL (ca8d14a) | seventeenth run's fixes |
|---|---|---|
| 1 | **116.1** | 111.7 |
| 2 | **112.6** | **112.9** |
| 3 | **113.1** | 111.7 |
| 4 | 111.5 | 111.7 |
| 5 | not routed | 112.2 |
| 6 | **113.7** | **112.5** |
| 7 | 111.4 | **119.0** |
| 8 | **112.8** | **115.2** |
| mean of routed seeds | 113.0 (7) | 113.4 (8) |

Seed 5 of the release RTL was stopped after about 20 minutes of router2
with its overuse rising from 1,881 to 4,478 wires over six iterations, as
seen before with `--tmg-ripup` on a seed whose timing the router cannot
meet. Over eight seeds the two netlists differ by less than the spread of
either (111.4 to 116.1 and 111.7 to 119.0 MHz), so the fixes did not move
the core clock as a whole, and the release RTL stays.

## Nineteenth run: the tri-tone RTL, and the five mends

`make synth` and `make pnr-seeds` on a snapshot of main at 406c2ae, the
first chip run of the tri-tone RTL (layer units in the scheduler and render
core, the combiner's layer-1 term). Synthesis gives 33,269 LUT4, 9,373
CCU2C, 723 DPR16X4, 51,970 TRELLIS_FF, 164 DP16KD and 103 MULT18X18D,
against 32,961, 9,276, 665, 51,557, 164 and 101 for ca8d14a. Router2
starts from 78,721 to 79,861 overused wires, at the top of the release
RTL's range.

| seed | placer estimate (MHz) | routed clk_core (MHz) | other clocks | `report_timing.py` |
|---|---|---|---|---|
| 1 | 76.4 | not routed: overuse fell to 274 at iteration 39, then rose to 4,213 by 71; stopped | | |
| 2 | 74.3 | 91.7 (1,500 iterations) | clk_sram 156.5, clk_tx 170.4, clk_link 100.0, rgmii_rxc 203.3 | 1 failure (clk_core); 31 crossing rows within bounds, 10 not bounded (pins and block RAMs); no hold violation |
| 3 | 69.5 | 75.1 (1,500 iterations) | clk_sram 65.0 | 3 failures (clk_core, clk_sram, the clk_sram rise to fall transfer at 7.70 ns against 3.33 ns); crossings as seed 2 |
| 4 | 80.3 | not routed: overuse fell to 315 at iteration 32, then rose to 4,620 by 64; stopped | | |

Both routed seeds end at the same path, from the pair's output queue in
the scheduler through two LUTs to the clock enable of its lane slice's 45
spare-data flops (10.90 and 13.31 ns):

    routing  2.96  3.36  u_sched.g_group[1] output queue pointers -> LUT
    routing  3.02  7.06  -> u_sched.g_group[1].u_lane_slice.spare_data CE LUT
    routing  3.66 10.90  -> 45 spare_data flops (CE)

The queue's valid was a compare of its two pointers, so the slice's load
enables were three LUTs from the render core's ready, and synthesis put
the first two by the render core. `scripts/slack_map.py` lists the next
endpoints on seed 2: bin fetch's fill flags from the binner's RAM (10.82
ns), band control's line-server enables (10.23 ns), the pair's
`differ_low` (10.27 ns) and the scheduler's table address (9.10 ns), so
the whole core clock had fallen by about a seventh, not one path. Seed
3's clk_sram failure is the output-enable register of DQ 9 to 17 at
(120, 73) reaching DQ 9's falling-edge register at (120, 53) through 7.30
ns of routing.

The second part of the run is 567e57d: the five mends (link decoder, frame
FIFO crossing, settings read-back, underrun count, assertion), the queue's
valid kept in a register, the output enable copied per three DQ pins, and
the combiner's two new multipliers pinned beside the other five. Synthesis
gives 33,617 LUT4, 9,550 CCU2C, 726 DPR16X4 and 52,070 TRELLIS_FF. The
placer's estimates rose to 78.7, 81.5, 77.9 and 90.5 MHz, but no seed
routed with `--tmg-ripup`: the overuse of every seed fell to 123 to 1,161
wires by iteration 22 to 40 and then grew, to 31,550 to 45,630 wires with
7,733 to 11,847 timing failures after 53 to 97 iterations (about two
hours), when the runs were stopped. The same placements were then routed
without `--tmg-ripup`. Router2 again brought the overuse down, to 246 to
1,099 wires by iteration 20 to 40, and again it grew, to 5,174 to 12,516
wires by iteration 39 to 78 (about 30 minutes), when these runs were
stopped too. So no routed figure, and no routed crossing delay, exists
for 567e57d; the frame FIFO's new commit crossing is bounded only by the
plan (`make timing-plan`).

The picture of seed 2's placement of 406c2ae that this run kept has given
way to the twentieth run's.

So the tri-tone RTL does not meet clk_core on any seed, and its netlist
sits where router2's timing-driven rip-up no longer converges. What failed
and was not tried: the queue and output-enable fixes were not routed with
the plan's flow, and no change that would lower the congestion itself (in
the middle of the device, where the lanes, the scheduler and band control
meet) has been made.

## Twentieth run: where router2 diverges, and routing a written placement

The mended netlist (`make synth` on 567e57d and on 8cfe0d5 give the same
file) was placed again and routed with router2's congestion maps
(`router2/heatmap`), to find out why no seed of the nineteenth run routed.
Each row gives the least overused wires a run reached and the iteration,
after which every run's overuse grew again until it was stopped:

| placement and routing | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| committed flow, combiner's seven multipliers pinned (567e57d) | 466 (33) | 293 (33) | 1,161 (22) | 123 (40) |
| the same, seeds 5 to 8 | 2,032 (20) | 0 (80) | 255 (38) | 710 (22) |
| the same placements, router not timing-driven | 963 (21) | 164 (33) | 1,381 (17) | 459 (26) |
| history weight 4 instead of 1 | | 925 (25) | | 1,661 (22) |
| history weight 4, bounding-box margin 8 instead of 3 | | 3,018 (17) | | 584 (31) |
| committed flow, two layer-1 multipliers left to the placer (8cfe0d5) | 41 (90) | 289 (31) | 285 (38) | 791 (21) |

(The second row's columns are seeds 5 to 8. Seed 6 reached zero overuse
and was stopped at iteration 668, still ripping up for timing.)

Turning timing off in the router did not help, so the divergence is not
the timing-driven rip-up alone. Its maps put the congestion that stays in
one place: x = 72 to 103 and y = 48 to 71, around the multiplier row
y = 58 of part 5 in the third column, on the long vertical (V06) and the
double (H02, V02) wires, and on nets of the quad's part-5 lanes. That
column also holds bin fetch, band control, the figure decoder and part of
the scheduler. A larger history weight and a larger bounding box both
made it worse. HeAP with a density of 0.75 was stopped after 18
iterations at 2,154 and 3,078 overused wires.

The floorplan of 74117e9 had pinned the combiner's two layer-1
multipliers beside the other five, which the render specification says
routed lower out of context, so 8cfe0d5 leaves them to the placer again.
Within this run the pin made no clear difference (last row against the
first).

The same placements routed in a second nextpnr run, from the placed
design that a run with `--no-route` writes (now `make reroute`), did
better: seed 2 of 8cfe0d5 reached zero overuse at iteration 122, stayed
there until the 1,500th iteration of timing-driven rip-up and routed,
and did so twice. The second run meets the nets in another order, and
that is the whole difference; nothing in it is better in principle. Seed
3 reached 4 overused wires at iteration 158 and then diverged. Without
`--tmg-ripup` the second run stops at the first iteration with no
overuse: seeds 1 and 2 routed that way, at 67.8 and 75.7 MHz, and seed 3
diverged, so the timing-driven rip-up is worth about 30 MHz here.

Seed 2 of 8cfe0d5, routed in the second run with the flow's options
(router2 2,490 s):

| clock | target (MHz) | routed (MHz) |
|---|---|---|
| clk_core | 112.5 | 104.8 |
| clk_sram | 150 | 167.8 |
| clk_tx | 125 | 182.4 |
| rgmii_rxc | 125 | 171.4 |
| clk_link | 60 | 101.2 |

    transfer  clk_sram rise -> clk_sram fall        72 ends  max  1.55 ns  setup limit  3.33
    crossing  clk_core -> clk_tx       u_host.u_tx_fifo.u_commit            Gray pointer  1.39 ns  bound  8.00  ok  (12 ends)
    timing: 8 clocks, 41 crossings, 3 transfers, 1 failures

`report_timing.py` finds clk_core the only failure. The three SRAM phase
transfers are within their limits, nextpnr reports no hold violation, 31
crossing rows are within their bounds (the frame FIFO's new commit count
at 1.39 ns against 8.00 ns among them), and the ten block RAM and pin rows
carry no routed bound, as before. The placer had estimated 76.0 MHz. The
late endpoints (`scripts/slack_map.py`) are the scheduler's `room` and
`gap` (9.55 ns), the quad's lane slice load enables (9.39 ns), the
parser's `rem_below12` (9.00 ns) and the canceller's write address
(8.93 ns). A picture of this placement by unit was kept here until the
twenty-first run replaced it.

`make pnr-reroute` on a66b9ca runs the same commands from the committed
files, on seeds 1 to 4 side by side. It routed seed 1 (router2 3,530 s):

    route: .../reroute1 routed; nextpnr exit 1 for missed clocks, which the timing check reports:
    clock     clk_core        96.39 MHz  target  112.51  FAIL
    clock     clk_sram       202.59 MHz  target  150.01  PASS
    transfer  clk_sram rise -> clk_sram fall        72 ends  max  2.17 ns  setup limit  3.33
    crossing  clk_core -> clk_tx       u_host.u_tx_fifo.u_commit            Gray pointer  1.17 ns  bound  8.00  ok  (12 ends)
    timing: 8 clocks, 41 crossings, 3 transfers, 1 failures

with clk_tx 181.1, rgmii_rxc 185.4 and clk_link 99.4 MHz, no hold
violation, and the same 31 crossing rows within bounds. Its seed 2 did
not repeat the earlier route: its overuse stood at 5 to 33 wires between
iterations 295 and 472 before it reached zero at iteration 521, so
router2's result is not repeatable here; that run was still ripping up
for timing when this record was written. Seeds 3 and 4 diverged (4,960
and 5,115 overused wires at iterations 115 and 64) and were stopped.

What was not done: the core clock's late paths were not fixed, and no
change was made that lowers the demand on the third column's wires.

## Twenty-first run: the receive MAC's mend, routed in a second run

The receive MAC's reset mend (d664568) changes the rx domain only: the
byte capture loses its reset and the MAC gains one register. Its netlist
(`make synth` on 7afb140, whose RTL is d664568's) has 33,568 LUT4, 9,557
CCU2C and 52,071 flip-flops, against 33,617 LUT4 and 52,070 flip-flops
before, and places at 74% of TRELLIS_COMB. That is enough to move every
placement. `make pnr-reroute` ran seeds 1 to 4 from the committed files:

| seed | placer's estimate (MHz) | router2 | clk_core (MHz) |
|---|---|---|---|
| 1 | 85.4 | zero overuse at iteration 120, routed in 378 s | 112.13 |
| 2 | 85.8 | least overuse 402 wires at iteration 28, diverged, stopped at 54 | |
| 3 | 87.2 | least overuse 390 wires at iteration 38, diverged, stopped at 62 | |
| 4 | 85.2 | zero overuse at iteration 49, rip-up for timing to iteration 1,500, 2,021 s | 103.99 |

Seed 1 misses the core clock by 0.3%:

    clock     clk_core       112.13 MHz  target  112.51  FAIL
    clock     clk_sram       202.39 MHz  target  150.01  PASS
    transfer  clk_sram rise -> clk_sram fall        72 ends  max  1.79 ns  setup limit  3.33  min  0.71 ns  hold margin  3.44
    crossing  clk_core -> clk_tx       u_host.u_tx_fifo.u_commit            Gray pointer  1.33 ns  bound  8.00  ok  (12 ends)
    timing: 8 clocks, 41 crossings, 3 transfers, 1 failures

with clk_tx 172.8, rgmii_rxc 188.0 and clk_link 107.9 MHz. Seed 4 has
clk_sram 163.8, clk_tx 190.8, rgmii_rxc 159.3 and clk_link 106.6 MHz, and
its SRAM write transfer takes 3.05 ns of 3.33 ns. On both seeds nextpnr
reports no hold violation, the PLL-phase hold bounds are met, and 31
crossing rows are within their bounds. Only four registers of seed 1
arrive after the period, all within 0.03 ns of it: a load enable of a
scheduler slice's held token (`u_sched.g_group[1].g_slice[3].held_bits`,
whose `hold` crosses 23 columns, 5.67 ns of wire), the same group's output
queue memory, band control's `serve_done` and a scheduler point register.
Seed 4's late endpoints are the scheduler's `meta_row` and `meta_col`
load enables at 9.62 ns, from `take_head` through `write_buf` with 3.62 ns
of wire from y = 63 to y = 28.

The late paths are again in the scheduler, but none is the same as in the
twentieth run (`room` and `gap`, the lane slice enables). Seed 1's
margin is what the seventeenth run showed: a fix for one seed's path
moves every placement, and the next path is of the same length elsewhere.
No RTL change was made for them. `placement_tritone_reroute_seed1.png`
shows seed 1's placement by unit.

The committed flow (`make pnr-seeds`, one nextpnr run a seed) on the same
netlist places each seed as above and routes seed 4: zero overuse at
iteration 86, rip-up for timing to iteration 1,500, router2 2,749 s,
clk_core 107.28 MHz, with clk_sram 197.5, clk_tx 184.7, rgmii_rxc 167.4 and
clk_link 106.5 MHz, the three SRAM transfers and hold within limits, and
31 crossing rows within bounds (the commit count at 1.15 ns). Its late
endpoints are the quad's `in_valid` (9.32 ns), the combiner's `d_im` and
`d1_im`, the scheduler's `claim_at_end` and again `meta_row` and
`meta_col`. Seeds 1 to 3 diverged after least overuses of 312, 1,063 and
916 wires (iterations 35, 21 and 28) and were stopped. So the committed
flow routes one seed of this RTL, where it routed none of 8cfe0d5's.
