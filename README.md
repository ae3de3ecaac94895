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
| DP16KD at most 176, MULT18X18D at most 150 | 164 DP16KD (128 for the tables), 101 MULT18X18D; placed 59,107 TRELLIS_COMB (70%), 49,239 TRELLIS_FF (58%) | 994d6d4, `runs/pnr`, fourth run |
| the whole chip routes | seeds 1 to 4 routed in 14 to 21 minutes of router2 | 994d6d4, `runs/pnr`, fourth run |
| clk_sram 150 MHz, clk_tx and rgmii_rxc 125 MHz, clk_link 60 MHz | 157.4 to 207.2, 170.9 to 179.3, 168.1 to 176.3 and 113.3 to 123.7 MHz on seeds 1 to 4 | 994d6d4, `runs/pnr`, fourth run |
| hold and crossings in the routed chip | no hold violation reported or bounded, every crossing of the 39 rows within its bound, on seeds 1 to 4 | 994d6d4, `runs/pnr`, fourth run |
| worst-density rate of the RTL scheduler at 10% margin, measured on the bench | 6.67 Mpx/s worst (slant45n-gap at (128, 0)) at 112.5 MHz, every band within 0.5% of the model | 5ffee38, `runs/binning` |
| every port has a pin and I/O standard in the bank plan | `make pins`: 91 ports, 0 errors | 22ff402 |
| band protocol and fill-counter pipeline model-checked | 15 checks pass, each single-rule variant fails | 2e4e688, `doc/spec/bands.rst` |
| planted faults caught | 5 of 5 (three RTL, one I/O standard, one crossing bound) | 68209ee, `make faults` in `.ci/run` |
| top-level testbench, short set, every pixel against the model | 46 of 46 pass at 112.5 MHz | 994d6d4, and `.ci/run` on a clean clone of 68209ee, `runs/tb` |
| worst-density bands back to back at the real line period, including separate 45-degree figures and parallelograms 1 q short of abutting, both orientations | every pixel exact, no underrun or fault, 19 of 19 at 112.5 MHz | d40dd51 (RTL of 994d6d4), `runs/tb`, long set |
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
| clk_core 112.5 MHz | 87.5 MHz routed (seed 2; 74.6, 83.1 and 83.4 MHz on seeds 1, 3 and 4) | distance: nets that fan out from the render core's groups to the eight regions of the lane parts take 8 to 13 ns of routing, and the other units are spread through the gaps between the regions (`runs/pnr`, fourth run) |
| every clock met with hold on the committed seed and on one of three others, all four reported with crossings | all four reported; clk_core fails on every seed, every other clock, hold and crossing passes | as above |
| render core out of context at 150 MHz | 126.4, 111.6 and 103.3 MHz routed on seeds 1 to 3 (d40dd51, RTL of 994d6d4) | the same distribution nets, 7.5 to 9.3 ns of routing from the lane controls to the parts' first copies (`runs/render`, last section) |
| the render core's own paths not the limit of the chip | they are the limit | as above |
| tri-tone upgrade: lanes and combiner grow by a tenth at most | 7.2% in LUTs and 6.7% in flip-flops, but 10.01% of LUT positions once the 192 more distributed RAMs of the part queues count six positions each | 994d6d4, `doc/spec/render.rst` "Layers"; the part queues hold both layers' sums, so each needs 9 distributed RAMs instead of 5 |
| kernel energy outside the 14-pixel window < 0.1% | 0.133% | the optics as chosen (193 nm, NA 0.75, sigma 0.75, 36 nm pixel); not tuned to meet it |

## Known issues

- The core clock misses 112.5 MHz: 74.6, 87.5, 83.1 and 83.4 MHz routed on
  seeds 1 to 4 of 994d6d4, and the render core alone reaches 103 to
  126 MHz out of context against 150 MHz (`runs/pnr`, `runs/render`). Three changes made
  the six-lane chip route at all (the middle lerp product in the fabric, a
  floorplan of the lane parts, two-hop copies and a reset tree). What limits
  it now is distance: the nets from the groups to the eight part regions,
  which the placer does not split half way, and the other units, spread
  through the gaps between the regions. Three further attempts are not in
  the design, because none was better on every seed: hubs of pinned
  flip-flops between the regions (placement estimate 69 to 79 MHz, routing
  congested), the other units' block RAMs pinned beside their neighbours
  (96.0, 83.4, 85.8 and 81.5 MHz on seeds 1 to 4, with clk_sram failing
  on seed 1),
  and nextpnr's HeAP placer (89.4 MHz estimated after placement on seed 1,
  but still 8,550 overused wires after 15 router2 iterations and about
  100 minutes). `runs/pnr` has the figures.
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
  took 30 minutes on a loaded machine at 68209ee, over the 20-minute aim.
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
- Coverage, the netlist smoke test and the four-state run were not repeated
  for the six-lane core; their last figures (94.4%, pass, pass) are for the
  four-lane core of b58f9bf. On 994d6d4 the coverage run was stopped a
  quarter of the way through on a loaded machine, and the four-state run
  was stopped in yosys, whose plain-Verilog rendition of the chip (Icarus
  cannot read `band_ctrl.sv` as written) had grown past 30 GB with the
  block RAM models of the six-lane core.
