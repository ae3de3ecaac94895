# firecrest-d2db

Reference-image renderer of a die-to-database mask inspector, built for the
Lattice ECP5 LFE5U-85F, speed grade 8, in the CABGA554 package. It receives
fractured trapezoids over gigabit RGMII, clips and bins them into a 512K x 36
synchronous SRAM, sums precomputed corner integrals of four complex optical
kernels at every vertex, and sends 16-bit intensities over an LVDS link at
6 Mpx/s.

The design is described in `doc/specification.rst`, the ports and registers
in `doc/interface.rst`, the review of the plan in `doc/design_review.rst` and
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

It lints the RTL, checks the pin plan, runs the model's tests, the Python
tests and the short top-level testbench runs, synthesizes the whole design,
packs it for the device and runs the planted-fault check. Full-size runs are
separate targets:

    make release      # four place-and-route seeds, bitstream, flash image, coverage, netlist and reset runs
    make model        # Murphi models (needs the Debian package rumur)
    make model-gate   # worst-density rate gate of the model

`build/` holds every output. A stage whose inputs have the same content as
at its last successful run is not run again.

## Status

Figures name the commit whose files produced them. Where a record in `runs/`
holds the details, it is named.

### Met

| target | figure | commit, record |
|---|---|---|
| accuracy, peak < 0.4% of clear field, with per-lane culling | 0.242% worst of five cases, two masks | b21bb6e, `runs/accuracy` |
| accuracy, RMS < 0.1% of clear field | 0.027% worst | b21bb6e, `runs/accuracy` |
| table memories: at most one address per memory per lane group, every offset, fraction, type and lane | 0 conflicts over 9.3 M quad and 10.0 M pair offsets; the broken map gives 244,125 and 85,343 | 242653e, `model/cpp/tests/test_memory_map.cpp` |
| every memory within 1,024 words | exactly 980 words in each of the 16 memories | 242653e, same test |
| a pixel's code does not depend on the quad and pair schedule | identical codes under all-quad, all-pair, the claim order and random tilings; culling per group differs | 242653e, `model/cpp/tests/test_schedule.cpp` |
| worst-density frames at 6 Mpx/s with 10% margin (model gate, quad and pair schedule, bin tails, eight offsets) | 6.675 Mpx/s worst (slant45n-gap) at 112.5 MHz | b21bb6e, `runs/model` |
| DP16KD at most 176, MULT18X18D at most 150 | 164 DP16KD (128 for the tables), 101 MULT18X18D; placed 59,180 TRELLIS_COMB (70%), 50,347 TRELLIS_FF (60%) | a99b20c, `runs/pnr`, seventh run |
| the whole chip routes | seeds 1 to 4 routed, router2 385 to 454 s a seed (on a99b20c seeds 1, 3 and 4 routed in 6 to 12 minutes, and seed 2 was stopped unrouted after 35) | 4f7f935 and a99b20c, `runs/pnr`, sixth and seventh runs |
| clk_sram 150 MHz, clk_tx and rgmii_rxc 125 MHz, clk_link 60 MHz, with the SRAM's phase transfers | 160.8 to 186.6, 161.4 to 184.8, 159.7 to 177.7 and 98.5 to 102.8 MHz on the routed seeds 1, 3 and 4, the SRAM write transfer at 1.7 to 2.0 ns against 4.17 ns (also met on all four seeds of e7a9896) | a99b20c, `runs/pnr`, seventh run |
| hold and crossings in the routed chip | no hold violation reported or bounded, every crossing of the 39 rows within its bound, on every routed seed | e7a9896, 4f7f935 and a99b20c, `runs/pnr`, fifth to seventh runs |
| render core out of context at 150 MHz, a third above the core clock | 151.8, 155.9 and 158.4 MHz routed on seeds 1 to 3 | 4f7f935, `runs/render`, last section |
| the render core's own paths not the limit of the chip | on every routed seed of the last three runs the critical path lies in band control, the scheduler or bin fetch; the core's own endpoints arrive by 9.7 ns against 10.0 to 13.7 ns for the critical paths | e7a9896, 4f7f935 and a99b20c, `runs/pnr`, fifth to seventh runs |
| worst-density rate of the RTL scheduler at 10% margin, measured on the bench | 6.67 Mpx/s worst (slant45n-gap at (128, 0)) at 112.5 MHz, every band within 0.5% of the model | 5ffee38, `runs/binning` |
| every port has a pin and I/O standard in the bank plan | `make pins`: 91 ports, 0 errors | 22ff402 |
| band protocol and fill-counter pipeline model-checked | 15 checks pass, each single-rule variant fails | 2e4e688, `doc/spec/bands.rst` |
| planted faults caught | 5 of 5 (three RTL, one I/O standard, one crossing bound) | a530281, `make faults` in `.ci/run` |
| top-level testbench, short set, every pixel against the model | 46 of 46 pass at 112.5 MHz | 0ea0ac8 and a99b20c, and `.ci/run` on a clean clone of a530281, `runs/tb` |
| worst-density bands back to back at the real line period, including separate 45-degree figures and parallelograms 1 q short of abutting, both orientations | every pixel exact, no underrun or fault, 19 of 19 at 112.5 MHz | RTL of 0ea0ac8 and of a99b20c, `runs/tb`, long set |
| line coverage of the RTL by the testbench at least 90% | 94.5% (1,738 of 1,839 lines) over the CI set | RTL of 0ea0ac8, `runs/tb` |
| smoke test on the synthesized netlist | `id` and `smoke` pass, both bands of `smoke` exact | RTL of a99b20c, `runs/tb` |
| four-state run: no unknown control output after reset | 19 of 19 control outputs known for 30 us; a copy without one reset fails | 44be8f0 (RTL of 0ea0ac8), `runs/tb` |
| tri-tone enable refused and counted while a band renders | `tritone_refused` passes | 22ff402 |
| a link reset between two bands costs nothing | `reset_link_between` passes | 22ff402 |
| flash image with golden fallback, built and checked | `scripts/flash_image.py`, `scripts/check_flash_image.py`; 13 bad images fail the check | f65c031 |
| a hold check that can fail | `report_timing.py` reads nextpnr's hold report per clock and bounds the PLL-phase transfers that nextpnr does not analyse; four planted cases give the expected verdicts; no hold violation on the eight routed seeds of the first two runs | 06c1714, `runs/io/hold.md` |
| every crossing listed with its synchronizer and bound | 39 rows in the clock and reset plan, checked by `make timing-plan`, which a planted over-long bound fails | 182e839 |
| each external interface has a timing budget | RGMII, MDIO, SPI flash, SRAM, LVDS, assumed figures marked | 06c1714 and 61be7fe, `doc/spec/budgets.rst` |
| units out of context at a third above their clock (all at 167 MHz but the SRAM queue) | band control 178 to 187 MHz, bin fetch 169 to 178 MHz, SRAM queue 235 to 246 MHz at 200 MHz; after the reset leaves and the scheduler's queue change, host 170.3 to 177.3 MHz and group scheduler 167.8 to 174.0 MHz (seeds 1 to 3) | 2e4e688, 06c1714 and 803d135; host and scheduler 295c7ba; `runs/host`, `runs/binning`, `runs/io` |

### Open

| target | best figure | cause |
|---|---|---|
| clk_core 112.5 MHz | 100.1 MHz routed (a99b20c, seed 1; 98.0 and 81.4 MHz on seeds 3 and 4, and seed 2 did not route in 35 minutes of router2) | band control's decision to act on a message and bin fetch's band buffer claim, 5 or 6 gates with 3 to 4.5 ns hops: band control is placed in two clusters around the render core (`runs/pnr`, seventh run) |
| every clock met with hold on the committed seed and on one of three others, all four reported with crossings | clk_core fails on every seed; every other clock, transfer, hold check and crossing passes on the routed seeds | as above |
| tri-tone upgrade: lanes and combiner grow by a tenth at most | 7.2% in LUTs and 9.5% in flip-flops; 9.995% of LUT positions once the 192 more distributed RAMs of the part queues count six positions each, within the tenth by two positions, less than the uncertainty of the combiner's estimate | 0ea0ac8, `doc/spec/render.rst` "Layers"; the part queues hold both layers' sums, so each needs 9 distributed RAMs instead of 5 |
| kernel energy outside the 14-pixel window < 0.1% | 0.133% | the optics as chosen (193 nm, NA 0.75, sigma 0.75, 36 nm pixel); not tuned to meet it |

## Known issues

- The core clock misses 112.5 MHz: 100.1, 98.0 and 81.4 MHz routed on
  seeds 1, 3 and 4 of a99b20c (`runs/pnr`, seventh run), and seed 2 did
  not route: router2 got down to 128 overused wires, then oscillated and
  was stopped after 35 minutes. The render core itself meets 150 MHz out
  of context, since its ports and controls reach the eight part regions
  over a copy per half and per column of the device (`runs/render`). What
  limits the chip is the other units, spread around the render core: band
  control, which is placed in two clusters, and bin fetch. Earlier
  attempts that did not land are in `runs/pnr`: hubs of pinned flip-flops
  between the regions, the other units' block RAMs pinned beside their
  neighbours, and nextpnr's HeAP placer.
- The tri-tone upgrade's growth of lanes and combiner is 9.995% of LUT
  positions by the arithmetic in `doc/spec/render.rst`, inside the tenth by
  two positions, which is less than the uncertainty of the combiner's share
  (counted, not built). It is therefore not shown to fit.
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
- The CI set of the top-level testbench takes about 2.5 times as long as
  with the four-lane core, because the simulated core is larger. `.ci/run`
  took 26 minutes on a clean clone of a530281 on a machine running other
  jobs, over the 20-minute aim.
- Group scheduler and bin fetch take about 5,250 LUTs against an estimate
  of 4,000, and the host side takes 8 EBRs against 6.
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
- Lines requested while no band is open are answered faulted with the band
  number after the last one, or the last one after a link reset, since the
  board cannot know the comparator's band then.
- The netlist smoke test takes about 47 minutes on a loaded machine
  (synthesis, a Verilator build of the netlist and 25 minutes of `smoke`),
  and line coverage counts the three returns of `lane_lookup`'s
  `row_start` function as never run, although every lookup goes through
  them (`runs/tb`).
