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
model's tests, the Python tests and the short top-level testbench runs,
synthesizes the whole design, packs it for the device and runs the
planted-fault check. The stages run side by side and `build/ci/summary.tsv`
lists each with its result and time. Full-size runs are separate targets:

    make release      # everything below, with the long set, coverage, netlist, four-state and settle runs
    make pnr-seeds    # place and route of seeds 1 to 4 with their timing verdicts
    make bit          # bitstream of the committed seed (3)
    make model        # Murphi models (needs the Debian package rumur)
    make model-gate   # worst-density rate gate of the model

`make release` runs every stage it can, reports one that fails or cannot
run with the reason, and writes `build/release/summary.tsv`. `build/` holds
every output. A stage whose inputs have the same content as at its last
successful run is not run again.

## Status

This is release 1.0: commit a329910, on which the release run was made,
`make release` on a clean clone with `build/` empty, 70 minutes, every stage run
and only the four seeds' timing verdicts failing, on clk_core
(`runs/release`). The commits after it change documents and one cast in
the figure decoder, whose synthesized netlist is identical to a329910's
(`scripts/compare_netlists.py`). Figures name the
commit or run that produced them, and a record in `runs/` holds the
details where one is named.

### Met

| target | figure | commit, record |
|---|---|---|
| accuracy, peak < 0.4% of clear field, with per-lane culling | 0.242% worst of five cases, two masks | release run of a329910, `runs/release`; `runs/accuracy` |
| accuracy, RMS < 0.1% of clear field | 0.027% worst | release run of a329910 |
| table memories: at most one address per memory per lane group, every offset, fraction, type and lane | 0 conflicts over 9.3 M quad and 10.0 M pair offsets; the broken map gives 244,125 and 85,343 | `model/cpp/tests/test_memory_map.cpp` in `make ci` on a clean clone of fbb8994, `runs/tb` |
| every memory within 1,024 words | exactly 980 words in each of the 16 memories | same test |
| a pixel's code does not depend on the quad and pair schedule | identical codes under all-quad, all-pair, the claim order and random tilings; culling per group differs | `model/cpp/tests/test_schedule.cpp`, same run |
| worst-density frames at 6 Mpx/s with 10% margin (model gate, quad and pair schedule, bin tails, eight offsets), at the planned 112.5 MHz | 6.675 Mpx/s worst (slant45n-gap) at 112.5 MHz; the routed chip does not reach that clock (see Open) | release run of a329910; `runs/model` |
| DP16KD at most 176, MULT18X18D at most 150 | 164 DP16KD (128 for the tables), 101 MULT18X18D; placed 59,355 TRELLIS_COMB (70%), 50,531 TRELLIS_FF (60%) | release run of a329910, `runs/pnr` |
| the whole chip routes | seeds 1 to 4 routed, router2 200 to 298 s a seed | release run of a329910, `runs/pnr` |
| clk_sram 150 MHz, clk_tx and rgmii_rxc 125 MHz, clk_link 60 MHz, with the SRAM's phase transfers | 157.1 to 197.2, 166.2 to 181.7, 141.7 to 192.1 and 104.3 to 116.9 MHz on all four seeds; the SRAM write transfer at 2.45 to 3.18 ns against 3.33 ns | release run of a329910, `runs/pnr` |
| hold and crossings in the routed chip | no hold violation reported or bounded on all four seeds; the 28 of the 41 crossing rows that have a routed path in nextpnr's report are within their bounds, four reset rows have none and are not measured, and ten block RAM and pin rows carry no routed bound | release run of a329910, `runs/pnr` |
| band control, bin fetch and the scheduler out of context at 150 MHz, a third above the core clock | band control 179.3, 188.4 and 180.3 MHz; bin fetch 169.4, 168.4 and 175.7 MHz; group scheduler 177.4, 150.0 and 175.2 MHz (seeds 1 to 3) | band control 355de01, the others 4303744 (unchanged since); `runs/pnr` |
| render core out of context at 150 MHz | 151.8, 155.9 and 158.4 MHz routed on seeds 1 to 3 | 4f7f935 (render core RTL unchanged since), `runs/render`, last section |
| the render core's own paths not the limit of the chip | the critical path lies in the scheduler or bin fetch on every seed | release run of a329910, `runs/pnr`, ninth run |
| worst-density rate of the RTL scheduler at 10% margin, measured on the bench | slant45n-gap at (128, 0) in 1,105,099 cycles against the model's 1,104,564 (6.67 Mpx/s at 112.5 MHz); every pattern band within 0.5% of the model | 86741c1, `runs/binning`, last section |
| every port has a pin and I/O standard in the bank plan | `make pins`: 91 ports, 0 errors; bank plan in `doc/pins.rst` | release run of a329910 |
| band protocol and fill-counter pipeline model-checked | 15 checks pass, each single-rule variant fails | release run of a329910, `doc/spec/bands.rst` |
| planted faults caught | 5 of 5 (three RTL, one I/O standard, one crossing bound) | `make ci` on a clean clone of fbb8994 |
| band control waits for the units before it trusts `rend_idle` | the settle check stops 5 of 6 runs with the settle shortened to 2 | release run of a329910 (`settle-fault`), `runs/tb` |
| top-level testbench, short set, every pixel against the model | 46 of 46 pass at 112.5 MHz | `make ci` on a clean clone of fbb8994, and the coverage run of the release |
| worst-density bands back to back at the real line period, including separate 45-degree figures and parallelograms 1 q short of abutting, both orientations | every pixel exact, no underrun or fault, 19 of 19 at 112.5 MHz | release run of a329910, `runs/tb` |
| line coverage of the RTL by the testbench at least 90% | 94.6% (1,753 of 1,854 lines) over the CI set | release run of a329910, `runs/release` |
| smoke test on the synthesized netlist | `id` and `smoke` pass on the netlist of `d2db_chip` (50,662 TRELLIS_FF, 32,260 LUT4, 9,211 CCU2C): both bands of `smoke`, all 128 frames exact, 6,604 SRAM reads and as many writes, no contention | release run of a329910 |
| four-state run: no unknown control output after reset | 19 of 19 control outputs known for 30 us | release run of a329910 |
| tri-tone enable refused and counted while a band renders | `tritone_refused` passes | `make ci` on fbb8994 |
| a link reset between two bands costs nothing | `reset_link_between` passes | `make ci` on fbb8994 |
| flash image with golden fallback, built from the committed seed's bitstream and checked | update and golden images of 1,668,135 bytes (CRC 0x8c1900b8) at 0x000000 and 0xc00000, jump record at 0xffff00, 0xc00000 to 0xffffff locked; `check_flash_image.py` passes | release run of a329910 |
| a hold check that can fail | `report_timing.py` reads nextpnr's hold report per clock and bounds the PLL-phase transfers that nextpnr does not analyse; four planted cases give the expected verdicts | 06c1714, `runs/io/hold.md` |
| every crossing listed with its synchronizer and bound | 41 rows in the clock and reset plan, checked by `make timing-plan`, which a planted over-long bound fails | `make ci` on fbb8994 |
| each external interface has a timing budget | RGMII, MDIO, SPI flash, SRAM, LVDS, assumed figures marked | 06c1714 and 61be7fe, `doc/spec/budgets.rst` |
| CI within 20 minutes on a clean clone with an empty HOME | 8 minutes 6 seconds for `.ci/run` on a clean clone of fbb8994, beside the release run's coverage stage (7 minutes 58 seconds on 9019cd1 beside a synthesis); no CI run moved to the long set | `runs/tb` |

### Open

| target | best figure | cause |
|---|---|---|
| clk_core 112.5 MHz | 108.0 MHz routed on the committed seed 3; 99.6, 92.6 and 94.5 MHz on seeds 1, 2 and 4 | the scheduler: its two lane groups and their shared claim logic spread over 60 columns at the bottom of the device, and its head register's enables hang on one net; on seed 1 bin fetch's descriptor ring. Three approaches have missed (`runs/pnr`, ninth run) |
| every clock met with hold on the committed seed and on one of three others, all four reported with crossings | clk_core fails on every seed; every other clock, transfer and hold check passes on all four, and every measured crossing | as above |
| 6 Mpx/s with 10% margin at the clock the chip reaches | 6.41 Mpx/s (6.8% over the line rate) at 108.0 MHz on seed 3, from the gate's worst cycle count; under 6 Mpx/s at 99.6 MHz | the core clock |
| tri-tone upgrade: lanes and combiner grow by a tenth at most | 7.2% in LUTs and 9.5% in flip-flops; 9.995% of LUT positions once the 192 more distributed RAMs of the part queues count six positions each, within the tenth by two positions, less than the uncertainty of the combiner's estimate | 0ea0ac8, `doc/spec/render.rst` "Layers"; the part queues hold both layers' sums, so each needs 9 distributed RAMs instead of 5 |
| kernel energy outside the 14-pixel window < 0.1% | 0.133% | the optics as chosen (193 nm, NA 0.75, sigma 0.75, 36 nm pixel); not tuned to meet it |

## Known issues

- The core clock misses 112.5 MHz after three approaches: the render
  core's copies per half and per column with its floorplan, the
  scheduler's own abort register, and registers on every band-rate
  control where it crosses the die with band control's and bin fetch's
  decisions taken from registers. The best routed figure is 108.0 MHz
  (seed 3, committed), with 92.6 to 99.6 MHz on the other seeds
  (`runs/pnr`, ninth run, reproduced by the release run). The render core
  meets 150 MHz out of context, and band control, bin fetch and the
  scheduler do alone. What limits the chip is where the placer puts the
  scheduler, whose lane groups and claim logic spread along the bottom of
  the device. Region constraints that would hold them together are not
  kept by the committed placer on this design (`runs/pnr`, eighth run).
  At 108.0 MHz the worst-density rate is 6.41 Mpx/s, over the line rate
  but under the plan's 10% margin.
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
- The binning unit bench's planted canceller phase fault shows only with
  the SRAM answers stalled half the time since bin fetch's controls were
  registered, so that plant now runs with that stall rate; at the default
  rate it is missed (`runs/binning`, last section).
- A BAND_BEGIN that arrives while both halves hold ready bands and no band
  can start (a load open, tables invalid or CONTROL bit 0 clear) holds the
  parser, so the message that would let a band start waits behind it; the
  host must not send a third band while the renderer cannot start one
  (design review R30, `doc/interface.rst`). No test covers it.
- After a link reset, lines requested while no band is open are answered
  faulted with band number 0, where the link specification keeps the last
  number; and after a link reset that ends inside a wide sync or its band
  number, the band number bits are measured as pulses
  (`doc/interface.rst`, last section).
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
- The board plan puts the SRAM along the bottom edge, but the package bonds
  only 27 user pins there against about 64 for the SRAM port, so the SRAM
  is on bank 3 at the lower right side and bank 4 at the lower right
  corner (`doc/pins.rst`).
- The netlist smoke test is the longest stage of a release (31 minutes in the release run, `smoke` alone 18 minutes), and
  line coverage counts the three returns of `lane_lookup`'s `row_start`
  function as never run, although every lookup goes through them
  (`runs/tb`).
