# firecrest-d2db

Reference-image renderer of a die-to-database mask inspector, built for the
Lattice ECP5 LFE5U-85F, speed grade 8, in the CABGA554 package. It receives
fractured trapezoids over gigabit RGMII, clips and bins them into a 512K x 36
synchronous SRAM, sums precomputed corner integrals of four complex optical
kernels at every vertex, and sends 16-bit intensities over an LVDS link at
6 Mpx/s.

The design is described in `doc/specification.rst`, the ports and registers
in `doc/interface.rst`, the pins and banks in `doc/pins.rst`, the placement
in `doc/floorplan.rst`, the review of the plan in `doc/design_review.rst` and
the verification in `doc/verification.rst`.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the device, by unit |
| `constraints/` | pin and I/O standard plan (LPF) |
| `flow/` | synthesis script and out-of-context timing scripts |
| `model/cpp/` | bit-exact fixed-point model, the reference for the RTL |
| `model/optics/` | optics model, kernels, corner tables, double-precision reference |
| `formal/murphi/` | Murphi models of the band protocol and the fill-counter pipeline |
| `tb/` | top-level Verilator testbench, unit benches and primitive models |
| `tests/` | generated test cases and fixtures, planted-fault table, Python tests |
| `runs/` | figures and short records of the runs that decided something |
| `scripts/` | flow helpers and checks |

## Build and test

The test command, run by CI:

    make ci

It lints the RTL, checks the pin plan and the crossing bounds, runs the
model's tests, the Python tests, the unit benches of the register slice,
the frame FIFO and the line-sync decoder, the I/O
units' smoke benches and the short top-level testbench runs,
synthesizes the whole design, packs it for the device and runs the
planted-fault check. The stages run side by side and `build/ci/summary.tsv`
lists each with its result and time. Full-size runs are separate targets:

    make release      # everything below, with the long set, coverage, netlist, four-state and settle runs
    make pnr-seeds    # place and route of seeds 1 to 4 with their timing verdicts
    make pnr-reroute  # one seed (SEED=n) placed, then routed in a second nextpnr run
    make bit          # bitstream of the committed seed (1)
    make growth       # growth of lanes and combiner since release 1.2
    make model        # Murphi models (needs the Debian package rumur)
    make model-gate   # worst-density rate gate of the model

`make release` runs every stage it can, reports one that fails or cannot
run with the reason, and writes `build/release/summary.tsv`. `build/` holds
every output. A stage whose inputs have the same content as at its last
successful run is not run again.

## Status

This is release 1.2: commit ca8d14a, on which the release run was made,
`make release` on a clean clone with `build/` empty, 60 minutes
(`runs/release`). The core clock meets 112.5 MHz with every other clock,
hold check and measured crossing on the committed seed 1 and on seeds 2
and 3, which is the plan's place and route rule; seed 4 reaches 111.5 MHz.
Release 1.1 was 97ca954 and release 1.0 a329910. The commits from
ca8d14a to 2b0edf2 leave the design's RTL, the constraints and the flow as they are.
They change documents, `scripts/slack_map.py` (a report reader that no
build or test uses), the I/O smoke benches in `rtl/io/smoke`, which are
now a CI stage, and the top-level testbench, which gains the CI test
`begin_held`. A chip run on 70d8f7e gives the release run's core clock
figures exactly (`runs/pnr`, eighteenth run). Figures name the commit or run that produced
them, and a record in `runs/` holds the details where one is named.

The commits after 2b0edf2 add tri-tone masks (layer units in the
scheduler and render core, the combiner's layer-1 term, VERSION 2), the
golden-image rebuild and check (`make golden`), routed reset-row delays,
and mends of six faults found on legal input: the link's line-sync
decoder now listens only after the sync pair has been low for 68 clocks
after a link reset, the frame FIFO's commit crosses as a Gray count of
frames, settings read 0 after a core reset, a band that band control
aborted never counts an underrun, link control's "event lost"
assertion no longer fires on a core reset, and the receive MAC drops a
frame whose start delimiter went by during its reset up to the fall of
RX_DV, where data bytes of 0x55 and 0xD5 after the release used to start
a frame that counted an FCS error (d664568). With this RTL the committed
flow (`make pnr-seeds`) routes no seed: router2 settles at 41 to 791
overused wires and then diverges on all four (8cfe0d5, `runs/pnr`,
twentieth run). Routed in a second nextpnr run from the written placement
(`make pnr-reroute`), seed 2 reaches 104.8 MHz against 112.5 MHz and
seed 1 96.4 MHz (a66b9ca), each with every other clock, the SRAM phase
transfers, hold and the 31 measured crossing rows within their limits;
seeds 3 and 4 diverge there too. With the receive MAC's mend (the RTL of
d664568, `make pnr-reroute` on 7afb140) seed 1 routes at 112.13 MHz, 0.3%
short of the core clock, and seed 4 at 103.99 MHz, each with every other
clock, transfer, hold and measured crossing within limits, and seeds 2
and 3 diverge. The committed flow routes seed 4 of the same RTL at
107.28 MHz and no other (`runs/pnr`, twenty-first run). The commits
from e8d0b67 to 9ba704b change no RTL. They add the CI tests
`reset_core_in_flash` and `sides_cross` and the table of reported faults
that `make faults` plants (`runs/tb`, second last section). Commit 8a8d732
changes the flash controller alone: the first flash command after a core
reset reads the flash status until the part is ready, so a command written
while an erase or program cut by the reset still runs in the part is
carried out instead of lost (`runs/tb`, last section). It was timed only
out of context (`runs/host`, last section), and the whole chip was not
placed for it. No release run has been made on these commits. Rows below that name ca8d14a are release 1.2's.

### Met

| target | figure | commit, record |
|---|---|---|
| accuracy, peak < 0.4% of clear field, with per-lane culling | 0.242% worst of five cases, two masks | release run of ca8d14a, `runs/release`; `runs/accuracy` |
| accuracy, RMS < 0.1% of clear field | 0.027% worst | release run of ca8d14a |
| table memories: at most one address per memory per lane group, every offset, fraction, type and lane | 0 conflicts over 9.3 M quad and 10.0 M pair offsets; the broken map gives 244,125 and 85,343 | `model/cpp/tests/test_memory_map.cpp` in `make ci` on a clean clone of ca8d14a, `runs/tb` |
| every memory within 1,024 words | exactly 980 words in each of the 16 memories | same test |
| a pixel's code does not depend on the quad and pair schedule | identical codes under all-quad, all-pair, the claim order and random tilings; culling per group differs | `model/cpp/tests/test_schedule.cpp`, same run |
| worst-density frames at 6 Mpx/s with 10% margin (model gate, quad and pair schedule, bin tails, eight offsets), at the planned 112.5 MHz | 6.675 Mpx/s worst (slant45n-gap) at 112.5 MHz, which the committed seed reaches (116.1 MHz) | release run of ca8d14a; `runs/model` |
| DP16KD at most 176, MULT18X18D at most 150 | 164 DP16KD (128 for the tables), 101 MULT18X18D; placed 60,251 TRELLIS_COMB (72%), 51,426 TRELLIS_FF (61%) | release run of ca8d14a, `runs/pnr` |
| the whole chip routes | all four seeds routed, router2 189 to 500 s a seed | release run of ca8d14a, `runs/pnr`, sixteenth run |
| clk_core 112.5 MHz with every other clock, transfer, hold check and measured crossing, on the committed seed and at least one of the other three | 116.1 MHz on seed 1 (committed), 112.6 MHz on seed 2 and 113.1 MHz on seed 3; `report_timing.py`: 8 clocks, 41 crossings, 3 transfers, 0 failures on each; seed 4 111.5 MHz | release run of ca8d14a, `runs/pnr`, sixteenth run |
| clk_sram 150 MHz, clk_tx and rgmii_rxc 125 MHz, clk_link 60 MHz, with the SRAM's phase transfers | 154.9 to 207.9, 172.2 to 189.8, 166.2 to 184.0 and 99.9 to 111.6 MHz on seeds 1 to 4; the SRAM write transfer at 1.84 to 3.23 ns against 3.33 ns | release run of ca8d14a, `runs/pnr` |
| hold and crossings in the routed chip | no hold violation reported or bounded on any seed; 27 of the 41 crossing rows have a routed path in nextpnr's report and are within their bounds, four reset rows have none and are not measured, and ten block RAM and pin rows carry no routed bound | release run of ca8d14a, `runs/pnr` |
| band control, bin fetch and the scheduler out of context at 150 MHz, a third above the core clock | band control 196.8, 204.1 and 208.1 MHz (97ca954, its RTL unchanged since); bin fetch 236.8, 229.6 and 241.4 MHz (3f3f2ba); group scheduler 179.5, 174.3 and 180.1 MHz (ca8d14a); seeds 1 to 3 | `flow/ooc/binning/ooc.sh`, FREQ=150; `runs/pnr`, fourteenth and sixteenth runs |
| units changed for timing keep their port behaviour, except where the change is a register stage | every output of 14 units and every handshake and asynchronous FIFO equal, cycle for cycle, to 65aed12's on 20 top-level tests at 0e54a33, 12 at 568132a and 6 at 97ca954, and to d94d58a's on 4 tests at c52e401 (the SRAM queue's credit); the register slices of bin fetch and the scheduler and link control's registered settings compare add a cycle by design | `scripts/port_trace.py`, `runs/pnr`, tenth to sixteenth runs |
| render core out of context at 150 MHz | 151.8, 155.9 and 158.4 MHz routed on seeds 1 to 3 | 4f7f935 (render core RTL unchanged since), `runs/render`, last section |
| the render core's own paths not the limit of the chip | seed 4's critical path ends in one of the canceller's block RAMs; at 125 MHz the late endpoints of every seed lie in the scheduler, band control and the host parser, none in the render core | release run of ca8d14a, `runs/pnr`, sixteenth run |
| worst-density rate of the RTL scheduler at 10% margin, measured on the bench | slant45n-gap at (128, 0) in 1,105,100 cycles against the model's 1,104,564 (6.67 Mpx/s at 112.5 MHz); every pattern band within 0.5% of the model | the tree of ca8d14a, `runs/binning`, last section |
| every port has a pin and I/O standard in the bank plan | `make pins`: 91 ports, 0 errors; bank plan in `doc/pins.rst` | release run of ca8d14a |
| band protocol and fill-counter pipeline model-checked | 15 checks pass, each single-rule variant fails | release run of ca8d14a, `doc/spec/bands.rst` |
| planted faults caught | 5 of 5 (three RTL, one I/O standard, one crossing bound) | `make ci` on a clean clone of ca8d14a |
| faults that once passed CI caught by the tests added for them | 2 of 2 rows of `tests/faults/reported.tsv`: the flash sequencer's state left out of its reset (`reset_core_in_flash`) and the +1/-1 crossing check closing the gap by h (`sides_cross`); both rows fail on a tree without the tests | `make ci` (its `faults` stage, 423 s, 7 of 7 rows) in `.ci/run` on a clean clone of ee6846e, `runs/tb`, last section |
| a core reset inside any flash transfer cuts it with CS raised, and a command at the release runs | `reset_core_in_flash` passes on seeds 86 and 1 to 20 (six draws each), the READ_ID at the release after READ STATUS until the part is ready | d407563, `runs/tb` |
| a flash command written at the release of a core reset that cut an erase or program is carried out once the part is ready | `reset_core_flash_busy` passes on seeds 88 and 1 to 20 (six draws each); on the RTL of 9ba704b it fails on seeds 88 and 1 to 10, every READ giving 0xFFFFFFFF, every READ_ID 0xFFFFFF and no ERASE of the other sector taking place | d407563, `runs/tb` |
| records at the crossing bounds of every pair of side types counted and rendered as the model | `sides_cross` passes on seeds 87 and 1 to 20 | ee6846e, `runs/tb` |
| the register slice of bin fetch passes a word a cycle, holds two at most and has no path from an input to an output | unit bench at widths 1 and 36 against a two-word reference, four planted faults caught | `make unit-skid` in `make ci` on a clean clone of ca8d14a, `runs/tb` |
| SRAM controller and link transmitter with board delays on their pins | `make io-smoke`: 3 unit lints and 13 Icarus cases pass, the five planted ones (bad capture phases, no turnaround, wrong latency, a flipped link bit) failing as they must | `make ci` (its `io-smoke` stage, 13 s) on a clean clone of c696582, `runs/tb` |
| band control waits for the units before it trusts `rend_idle` | the settle check stops 5 of 6 runs with the settle shortened to 2 | release run of ca8d14a (`settle-fault`), `runs/tb` |
| top-level testbench, short set, every pixel against the model | 47 of 47 pass at 112.5 MHz (46 before `begin_held`) | `make ci` on a clean clone of 379afa7; 46 of 46 on ca8d14a and in the coverage run of its release |
| worst-density bands back to back at the real line period, including separate 45-degree figures and parallelograms 1 q short of abutting, both orientations | every pixel exact, no underrun or fault, 19 of 19 at 112.5 MHz | release run of ca8d14a, `runs/release` |
| line coverage of the RTL by the testbench at least 90% | 94.4% (1,805 of 1,912 lines) over the CI set | release run of ca8d14a, `runs/release` |
| smoke test on the synthesized netlist | `id` and `smoke` pass on the netlist of `d2db_chip` (51,557 TRELLIS_FF, 32,990 LUT4, 9,272 CCU2C): both bands of `smoke`, all 128 frames exact, 6,604 SRAM reads and as many writes, no contention | release run of ca8d14a; `id` and `smoke` pass again on the netlist of d664568's RTL (`runs/tb`) |
| four-state run: no unknown control output after reset | 19 of 19 control outputs known for 30 us | release run of ca8d14a; `make -C tb/top reset4` on 7afb140, after it had stopped at elaboration on the tri-tone RTL (`runs/tb`) |
| tri-tone enable refused and counted while a band renders | `tritone_refused` passes | `make ci` on a clean clone of ca8d14a |
| a link reset between two bands costs nothing | `reset_link_between` passes | `make ci` on a clean clone of ca8d14a |
| flash image with golden fallback, built from the committed seed's bitstream and checked | update and golden images of 1,687,346 bytes (CRC 0xf3e38f0d) at 0x000000 and 0xc00000, jump record at 0xffff00, 0xc00000 to 0xffffff locked; `check_flash_image.py` passes | release run of ca8d14a |
| a hold check that can fail | `report_timing.py` reads nextpnr's hold report per clock and bounds the PLL-phase transfers that nextpnr does not analyse; four planted cases give the expected verdicts | 06c1714, `runs/io/hold.md` |
| every crossing listed with its synchronizer and bound | 41 rows in the clock and reset plan, checked by `make timing-plan`, which a planted over-long bound fails | `make ci` on a clean clone of ca8d14a |
| each external interface has a timing budget | RGMII, MDIO, SPI flash, SRAM, LVDS, assumed figures marked | 06c1714 and 61be7fe, `doc/spec/budgets.rst` |
| the five mends, each with a test that fails before it | CI set 61 of 61, with `reset_link_in_number` (three seeds), `settings_after_reset`, `reset_sram_underrun` and `reset_core_link_events`, which fail on 406c2ae; `make unit-tx-fifo` (966 of 4,212 mixed crossing samples gap a frame on 406c2ae, none can arise after) and `make unit-link-return` (456 of 704 release points fail on 406c2ae, 0 after); band control bench and 18 of 18 mutants | 567e57d (CI set on 9 jobs, 390 s); the unit benches on 567e57d |
| tri-tone upgrade: lanes and combiner grow by a tenth at most (yosys estimate, each unit alone) | LUT positions +0.31% (36,545 to 36,660), flip-flops +0.48%, MULT18X18D +1.98% (101 to 103), distributed RAMs and block RAMs unchanged; the whole chip +2.77% in LUT positions | `make growth` on the RTL of d664568 against ca8d14a, `runs/render`, last section |
| a frame cut by an rx or core reset is dropped without a count, also when the rest of it reads as a preamble and delimiter | `reset_rx_in_frame` and `reset_core_in_frame` (six draws each) pass, and pass on seeds 1 to 20; on the RTL of afd3b43 they fail with RX_FCS_ERRORS 1, in 1 to 6 draws of every seed | CI set 63 of 63 in `.ci/run` on a clean clone of cb5a2cb; the seed sweeps on the same tree, `runs/tb` |
| the frame FIFO's ring of frame ends is never read near its next write | an assertion in `tx_fifo` holds in every top-level test of the CI set and in the unit bench, frames of one to three bytes included; a planted two-entry ring stops the bench | `make unit-tx-fifo` on 303afd9; the CI set in `.ci/run` on a clean clone of 91ae60e (`runs/tb`) |
| band control out of context at 150 MHz with the underrun mend | 200.2, 200.0 and 192.6 MHz, seeds 1 to 3 | `flow/ooc/host/ooc.sh band_ctrl` on 4cd7022 (the same script gives 196.8, 204.1 and 208.1 MHz on 406c2ae) |
| link control out of context with the decoder mend | clk_link 161.7, 154.4 and 163.2 MHz, seeds 1 to 3 | `flow/ooc/io/ooc.sh` on 4b1f8bd (153.9, 166.6 and 159.1 MHz on 406c2ae) |
| CI within 20 minutes on a clean clone with an empty HOME | 14 minutes 44 seconds for `.ci/run` on a clean clone of d407563, 14 of 14 stages, the CI set 66 of 66 (its stage 705 s, the set itself 684 s), the planted faults 7 of 7 (463 s), beside testbench builds and runs; 13 minutes 14 seconds for `.ci/run` on a clean clone of ee6846e, 14 of 14 stages, the CI set 65 of 65 (623 s), the planted faults 7 of 7 (423 s); 12 minutes 47 seconds for `.ci/run` on a clean clone of 91ae60e, 14 of 14 stages, the CI set 63 of 63, beside four nextpnr runs; 7 minutes 52 seconds on cb5a2cb beside two; 8 minutes 24 seconds for `.ci/run` on a clean clone of f7ac83e, 14 of 14 stages, beside two nextpnr runs; 7 minutes 52 seconds for `.ci/run` on a clean clone of c9aa81e, 14 of 14 stages, beside four nextpnr runs; 5 minutes 44 seconds for `.ci/run` on a clean clone of 379afa7 (the RTL of ca8d14a) with nothing else running, 13 of 13 stages; 5 minutes 57 seconds on c696582 beside a chip synthesis; 5 minutes 36 seconds on 407fc56 with nothing else running, 12 of 12 stages; 10 minutes 25 seconds on ca8d14a beside its release run and 13 minutes 57 seconds on c52e401 beside its own; no CI run moved to the long set | `runs/tb` |

### Open

| target | best figure | cause |
|---|---|---|
| clk_core 112.5 MHz with the tri-tone RTL, committed seed and one other | 112.13 MHz on seed 1 and 103.99 MHz on seed 4 of 7afb140, routed in a second run (`make pnr-reroute`), seeds 2 and 3 not routed; 104.8 MHz on seed 2 of 8cfe0d5 and 96.4 MHz on seed 1 of a66b9ca; the committed flow routes none of seeds 1 to 4 of 8cfe0d5 or 567e57d; 91.7 MHz on seed 2 of 406c2ae | `runs/pnr`, nineteenth to twenty-first runs; router2 diverges from a congested region around part 5's multipliers in the third column, and the late paths are in the scheduler, the lane slices, band control, the parser and the canceller, different on every seed |
| the whole chip routes with the tri-tone RTL on the committed flow | seed 4 of 7afb140 routes (clk_core 107.28 MHz); seeds 1 to 3 diverge after least overuses of 312, 1,063 and 916 wires; no seed of 8cfe0d5 routed | `runs/pnr`, twentieth and twenty-first runs |
| routed crossing delays of the mended RTL on the committed flow | measured only on second-run routes: 31 rows within bounds on every routed seed, the frame FIFO's commit count at 1.17 to 1.74 ns against 8.00 ns | `runs/pnr`, twentieth and twenty-first runs |
| kernel energy outside the 14-pixel window < 0.1% | 0.133% | the optics as chosen (193 nm, NA 0.75, sigma 0.75, 36 nm pixel); not tuned to meet it |

## Known issues

- The tri-tone RTL does not meet the core clock, and the committed flow
  does not route it. On 8cfe0d5 router2 brings every one of seeds 1 to
  4 down to 41 to 791 overused wires and then diverges, with or without
  timing in the router, a larger history weight or a larger bounding box.
  Placements routed in a second nextpnr run (`make pnr-reroute`) reach
  104.8 MHz on seed 2 and 96.4 MHz on seed 1 of that RTL, and seeds 3 and
  4 diverge there too. With the receive MAC's mend (7afb140) the second
  run routes seed 1 at 112.13 MHz, on four late registers within 0.03 ns
  of the period, and seed 4 at 103.99 MHz, and seeds 2 and 3 diverge;
  the committed flow routes only its seed 4, at 107.28 MHz
  (`runs/pnr`, twenty-first run). Whether a run
  converges depends on the order in which router2 meets the nets, not on
  anything better in principle, and a repeat of seed 2 did not give the
  same route (`runs/pnr`, twentieth run). The
  core clock's late paths (the scheduler's room and gap, the lane slices'
  load enables, the parser, the canceller) were not fixed. Release 1.2
  (ca8d14a) stays the image that meets every clock.
- `tb/unit/host/smoke.sh` fails six checks (VERSION, the tri-tone lock and
  the refusal counts) that predate the tri-tone commits, and
  `tb/unit/host/mutants.py` looks for RTL text that is gone; neither is in
  CI. The band control bench and its `outputs.py` check have no make target
  either.
- The flash status poll has no time-out, and after a core reset it now
  comes before every kind of flash command. A part that never reports
  ready, or a data line stuck high, therefore keeps the first command after
  a core reset busy for good, READ_ID included, where READ_ID used to end
  with 0xFFFFFF. No test covers a missing or stuck part.
- `flash_update` accepts the flash ID in either byte order, though the
  interface puts the first byte in bits 7:0. `reset_core_in_flash` checks
  the stated order.
- No simulation assertion checks that every figure leaving the decoder has
  sides that do not cross. A decoder fault of that kind shows only through
  the counters and pixels of a test that sends such a record, and the
  binning unit bench sends no +1/-1 record with a gap between h and 2h.
- A drawn planted-fault row whose check is `fault-smoke` counts as caught
  when the testbench of its copy fails to build, because only the exit code
  is read. Rows of `tests/faults/reported.tsv` need a failing test.
- The testbench's host model, after frames it treats as lost, adjusts its
  copy of the last frame number instead of numbering its next frame
  last + 1 as host messages, "Credits", tells a host to do.
- The frame FIFO bench forces mixed samples only where the crossing value
  changes more than one bit, so on the mended FIFO, whose count changes one
  bit a frame, it forces none and checks the traffic alone.
- Seed 4 misses the core clock by 0.9% (111.5 MHz) on a write into one of
  the canceller's block RAMs, which the placer put 39 rows from the logic
  that forms its data (`runs/pnr`, sixteenth run); seeds 1 (committed), 2
  and 3 meet it. The margins are small (3.2%, 0.1% and 0.6%), and any
  change of the netlist moves every placement. A later run with fixes for
  the four seeds' critical paths removed each of them, but every seed
  found another of the same length in another unit, and only one seed met
  the clock, so those fixes were not kept (`runs/pnr`, seventeenth run).
  With `--tmg-ripup`, a seed whose timing the router cannot meet keeps
  ripping up until its 1,500th iteration, or its overuse grows again: on
  c52e401 seed 2 took 32 minutes of routing and seed 4's route was stopped
  after 57 minutes with its overuse rising (`runs/release`, release 1.2's
  first run).
- The core clock is 112.5 MHz by the plan's rule (at least 10% margin over
  6 Mpx/s on every worst-density pattern in the model's gate). The margin is
  thin: the worst pattern is 1.1% above 6.6 Mpx/s at the gate's eight
  offsets and 0.14% above at the worst offset of a finer sweep
  (`d2db_model sweep`, `runs/model`). The rate model leaves out the SRAM,
  the band buffer, the link and the gaps between bands.
- The RTL scheduler pairs coincident vertices in a four-way hash table. A
  miss only costs a skip. It pairs every band of the rate gate as the model
  does, but no proof covers other inputs (`runs/binning`).
- With per-lane culling, the side and edge skips of the schedule never
  remove a token (`doc/model.rst`), so the scheduler implements neither.
- The binning unit bench's planted canceller phase fault shows only with
  the SRAM answers stalled often: half the time since bin fetch's controls
  were registered, and 80% of the time since its answers pass through a
  register slice, so that plant runs at 80%; at the default rate, and at
  50% on the slice, it is missed (`runs/binning`, last section).
- A BAND_BEGIN that arrives while both halves hold ready bands and no band
  can start (a load open, tables invalid or CONTROL bit 0 clear) holds the
  parser, so the message that would let a band start waits behind it; the
  host must not send a third band while the renderer cannot start one
  (design review R30, `doc/interface.rst`). The CI test `begin_held` shows
  this outcome, and fails on a copy of band control that opens a band
  without a free half.
- After a link reset the line-sync decoder takes no pulse until the sync
  pair has been low for 68 link clocks, so a narrow sync that starts sooner
  after the bits of a band number that the reset cut gets no frame; the
  link row of the interface's reset table gives the window.
- The units changed for timing in release 1.1 were compared with their
  earlier versions in lockstep benches on random inputs that were written
  for the change and are not in the repository; what stays is
  `scripts/port_trace.py`, which compares their outputs on top-level
  tests (`doc/verification.rst`).
- On a fault ABORT, band control's `fs_half` carries the half picked for
  the last OPEN rather than the loading half. The binner reads the half
  of an OPEN only, so nothing depends on it.
- Group scheduler and bin fetch took about 5,250 LUTs in release 1.0
  against an estimate of 4,000, and the copies and slices added for
  timing in 1.1 and 1.2 raise that by an amount not counted per unit (the
  whole design grew from 32,287 LUT4 in release 1.0 to 32,961 in release
  1.2). The host side takes 8 EBRs against 6.
- The flash layout assumes a W25Q128JV-class part with top block
  protection, marked as assumed in `scripts/flash_image.py`. `ecpmulti`
  cannot write the dual-boot image (it aborts with `map::at` when
  `--address` is absent, wants a third bitstream when it is given, and
  rewrites every image uncompressed with multi-boot and a boot-address
  chain), so the project builds the image itself; its jump record equals
  ecpmulti's byte for byte. The device's own fallback cannot be simulated.
- The RGMII, MDIO, flash, SRAM and link budgets use assumed part, board and
  ECP5 I/O figures, marked in `doc/spec/budgets.rst`. The two DDR cell
  figures were found only second-hand.
- nextpnr checks hold only within a clock or between clocks it derives from
  one net, so the transfers between outputs of one PLL are bounded by
  `scripts/report_timing.py` from routed minimum delays instead
  (`runs/io/hold.md`).
- The board plan puts the SRAM along the bottom edge, but the package bonds
  only 27 user pins there against about 64 for the SRAM port, so the SRAM
  is on bank 3 at the lower right side and bank 4 at the lower right
  corner (`doc/pins.rst`).
- The netlist run and the coverage run are the longest stages of a
  release but for a route that does not converge (28 and 46 minutes in
  the release run of ca8d14a, `smoke` on the netlist alone 16 minutes), and
  line coverage counts the three returns of `lane_lookup`'s `row_start`
  function as never run, although every lookup goes through them
  (`runs/tb`).
