# Release runs

## Release 1.2

```
git clone <repository> rel && cd rel      # commit ca8d14a, build/ absent
make release                              # scripts/release.py release --out build/release
```

Run on this machine (15 cores) from a clean clone of ca8d14a, with
`build/` absent. It took 3,573 s (59 minutes 33 seconds) of wall time and
ended `release: 21 passed, 1 failed`. Seeds 1 (committed), 2 and 3 meet
every clock, which is the place-and-route rule of the committed seed and
one more; the one failure is seed 4's timing verdict, which misses
clk_core alone. A `.ci/run` on a clean clone of ca8d14a ran beside the
release (`runs/tb`).

| stage | result | start (s) | time (s) | a few lines of its log |
|---|---|---|---|---|
| model-build | pass | 0 | 7 | model library and tools |
| pins | pass | 0 | 1 | `pins: 91 ports, 91 located, 0 errors` |
| synth | pass | 0 | 169 | 32,961 LUT4, 9,276 CCU2C, 665 DPR16X4, 51,557 TRELLIS_FF, DP16KD 164 of 208, MULT18X18D 101 of 156 |
| netlist | pass | 7 | 1,692 | `PASS id` 27.2 s, `PASS smoke` 964.6 s: both bands 64 of 64 frames exact, 6,604 SRAM reads and writes, 0 contentions; netlist 51,557 TRELLIS_FF, 32,990 LUT4, 9,272 CCU2C |
| tb-build | pass | 194 | 81 | Verilator build of the RTL testbench with the three bound checks |
| route-1 to route-4 | pass | 169 to 217 | 627 to 934 | each seed routed with `--tmg-ripup`, router2 203, 500, 228 and 189 s; nextpnr exits 1 for the missed clk_core on seed 4, which `scripts/route_check.py` accepts as routed |
| timing-1 | pass | 825 | 2 | `clk_core 116.14 MHz target 112.51 PASS`; `timing: 8 clocks, 41 crossings, 3 transfers, 0 failures` |
| timing-2 | pass | 1,103 | 2 | `clk_core 112.61 MHz target 112.51 PASS`; 0 failures |
| timing-3 | pass | 797 | 2 | `clk_core 113.13 MHz target 112.51 PASS`; 0 failures |
| timing-4 | fail | 873 | 2 | `clk_core 111.45 MHz target 112.51 FAIL`; 1 failure |
| bit | pass | 827 | 3 | `ecppack --compress --input build/flow/seed1/d2db.config --bit build/flow/d2db.bit` |
| flash-image | pass | 830 | 1 | update and golden 1,687,346 bytes (CRC 0xf3e38f0d) at 0x000000 and 0xc00000, jump at 0xffff00, 0xc00000 to 0xffffff locked; `check_flash_image.py` passes |
| tb-long | pass | 275 | 611 | `19 passed, 0 failed`; `worst_density` seeds 20 and 60 to 63 |
| coverage | pass | 799 | 2,774 | CI set 46 of 46 with line coverage; `line coverage 94.4% over 45 runs, release target 90%: met` (1,805 of 1,912 lines; bin fetch 104 of 104; the register slice 6 of 9, its clear branch counted as unrun because the scheduler's slices tie clear low) |
| reset4 | pass | 0 | 42 | `PASS four-state reset run, 19 control outputs known for 30 us` |
| settle-fault | pass | 0 | 194 | settle 4 -> 2: `caught by 5 of 6 tests` |
| model | pass | 0 | 344 | 15 of 15: `band_safety` no error in 4,694,999 states, `band_recovery` 705,543, `fill_pipeline` 58,380; every variant fails as expected |
| model-gate | pass | 887 | 4 | `gate at 112.5 MHz: PASS, worst 6.675 Mpx/s, margin +1.1% against 6.6 Mpx/s` |
| accuracy | pass | 7 | 210 | `0 failing`; worst peak 0.2421% (accept_jogs, attpsm), worst RMS 0.0265% (accept_line_space, binary) |

The seeds repeat the chip run of the same RTL (`runs/pnr`, sixteenth run)
to the hundredth of a MHz. Not part of `make release`, so not in this
run: the unit benches, the out-of-context runs and the CI stages that
`make release` does not repeat, which `.ci/run` ran on the same commit.

## Release 1.2, first run (c52e401)

The release was first run on c52e401. The scheduler's output queues
limited seed 2 there, and ca8d14a, which puts a register slice between
them and the lanes, was run again and is release 1.2 (above).

```
git clone <repository> rel && cd rel      # commit c52e401, build/ absent
make release                              # scripts/release.py release --out build/release
```

Run on this machine (15 cores) from a clean clone of c52e401, with
`build/` absent. It took 4,104 s (68 minutes 24 seconds) of wall time and
ended `release: 19 passed, 3 failed`, one of the three (timing-4) not run.
Seeds 3 (committed) and 1 meet every clock, which is the place-and-route
rule of the committed seed and one more. Seed 2 routed after 1,500
iterations of timing-driven rip-up and misses clk_core. Seed 4's route was
stopped by hand after about 57 minutes of router2, at iteration 1,134 with
207 overused wires and 278 arcs failing slack and both counts rising, the
same counts as the chip run of the same RTL at that iteration, whose
overuse went on to 2,318. The earlier chip run also shows that seed 4's
route does not converge. A `.ci/run` on a clean clone of c52e401 ran
beside the release (`runs/tb`).

| stage | result | start (s) | time (s) | a few lines of its log |
|---|---|---|---|---|
| model-build | pass | 0 | 6 | model library and tools |
| pins | pass | 0 | 1 | `pins: 91 ports, 91 located, 0 errors` |
| synth | pass | 0 | 173 | 32,887 LUT4, 9,273 CCU2C, 665 DPR16X4, 51,355 TRELLIS_FF, DP16KD 164 of 208, MULT18X18D 101 of 156 |
| netlist | pass | 6 | 1,655 | `PASS id` 41.6 s, `PASS smoke` 980.3 s: both bands 64 of 64 frames exact, 6,604 SRAM reads and writes, 0 contentions; netlist 51,355 TRELLIS_FF, 32,893 LUT4, 9,279 CCU2C |
| tb-build | pass | 201 | 94 | Verilator build of the RTL testbench with the three bound checks |
| route-1 and route-3 | pass | 173 | 758 and 774 | routed with `--tmg-ripup`, router2 267 and 291 s |
| route-2 | pass | 173 | 2,393 | 1,500 iterations of rip-up, router2 1,916 s; nextpnr exits 1 for the missed clk_core, which `scripts/route_check.py` accepts as routed |
| route-4 | fail | 216 | 3,887 | stopped by hand: `iter=1134 wires=1223414 overused=207 overuse=207 tmgfail=278` |
| timing-1 | pass | 931 | 2 | `clk_core 112.94 MHz target 112.51 PASS`; `timing: 8 clocks, 41 crossings, 3 transfers, 0 failures` |
| timing-2 | fail | 2,566 | 2 | `clk_core 100.68 MHz target 112.51 FAIL`; 1 failure |
| timing-3 | pass | 947 | 2 | `clk_core 119.26 MHz target 112.51 PASS`; `timing: 8 clocks, 41 crossings, 3 transfers, 0 failures` |
| timing-4 | not run | | | needs route-4 |
| bit | pass | 949 | 3 | `ecppack --compress --input build/flow/seed3/d2db.config --bit build/flow/d2db.bit` |
| flash-image | pass | 952 | 1 | update and golden 1,679,978 bytes (CRC 0x872aa004) at 0x000000 and 0xc00000, jump at 0xffff00, 0xc00000 to 0xffffff locked; `check_flash_image.py` passes |
| tb-long | pass | 295 | 697 | `19 passed, 0 failed`; `worst_density` seeds 20 and 60 to 63 |
| coverage | pass | 933 | 2,892 | CI set 46 of 46 with line coverage; `line coverage 94.6% over 45 runs, release target 90%: met` (1,808 of 1,912 lines; bin fetch 104 of 104, the register slice 9 of 9) |
| reset4 | pass | 0 | 29 | `PASS four-state reset run, 19 control outputs known for 30 us` |
| settle-fault | pass | 0 | 201 | settle 4 -> 2: `caught by 5 of 6 tests` |
| model | pass | 0 | 338 | 15 of 15: `band_safety` no error in 4,694,999 states, `band_recovery` 705,543, `fill_pipeline` 58,380; every variant fails as expected |
| model-gate | pass | 992 | 7 | `gate at 112.5 MHz: PASS, worst 6.675 Mpx/s, margin +1.1% against 6.6 Mpx/s` |
| accuracy | pass | 6 | 210 | `0 failing`; worst peak 0.2421% (accept_jogs, attpsm), worst RMS 0.0265% (accept_line_space, binary) |

The seeds repeat the chip run of the same RTL (`runs/pnr`, fifteenth run)
to the hundredth of a MHz. Not part of `make release`, so not in this
run: the unit benches, the out-of-context runs and the CI stages that
`make release` does not repeat, which `.ci/run` ran on the same commit.

A release run of d94d58a, which has the RTL of 3f3f2ba, came before it
(66 minutes, `release: 20 passed, 2 failed`, the verdicts of seeds 1 and
2): seeds 3 and 4 met every clock at 114.22 and 113.33 MHz, seeds 1 and 2
reached 111.14 and 111.52 MHz, and every other stage passed, coverage
94.6% (`runs/pnr`, fourteenth run).

## Release 1.1

```
git clone <repository> rel && cd rel      # commit 97ca954, build/ absent
make release                              # scripts/release.py release --out build/release
```

Run on this machine (15 cores) from a clean clone of 97ca954, with
`build/` absent. It took 3,737 s (62 minutes 17 seconds) of wall time and ended
`release: 18 passed, 4 failed`, one of the four (timing-4) not run.
Seed 3, the committed seed, meets every clock; seeds 1 and 2 miss clk_core
by 1.0% and 0.3%; seed 4's route was stopped by hand after 42 minutes of
router2 with its overused wires rising (215 at iteration 606), so its
route stage failed and its timing verdict did not run. A `.ci/run` on a
clean clone of 97ca954 ran beside the coverage stage.

| stage | result | start (s) | time (s) | a few lines of its log |
|---|---|---|---|---|
| model-build | pass | 0 | 7 | model library and tools |
| pins | pass | 0 | 1 | `pins: 91 ports, 91 located, 0 errors` |
| synth | pass | 0 | 181 | 32,898 LUT4, 9,275 CCU2C, 51,258 TRELLIS_FF, DP16KD 164 of 208, MULT18X18D 101 of 156 |
| netlist | pass | 7 | 1,634 | `PASS id` 28.7 s, `PASS smoke` 1,014.2 s: both bands 64 of 64 frames exact, 6,604 SRAM reads and writes, 0 contentions |
| tb-build | pass | 197 | 90 | Verilator build of the RTL testbench with the three bound checks |
| route-1 to route-3 | pass | 181 | 633 to 699 | each seed routed with `--tmg-ripup`; nextpnr exits 1 for the missed clk_core on seeds 1 and 2, which `scripts/route_check.py` accepts as routed |
| route-4 | fail | 224 | 3,037 | stopped by hand: `iter=607 wires=1221533 overused=239 overuse=240 tmgfail=167` |
| timing-1 | fail | 866 | 2 | `clk_core 111.37 MHz target 112.51 FAIL`; `timing: 8 clocks, 41 crossings, 3 transfers, 1 failures` |
| timing-2 | fail | 813 | 2 | `clk_core 112.17 MHz target 112.51 FAIL`; 1 failure |
| timing-3 | pass | 879 | 2 | `clk_core 112.79 MHz target 112.51 PASS`; `timing: 8 clocks, 41 crossings, 3 transfers, 0 failures` |
| timing-4 | not run | | | needs route-4 |
| bit | pass | 879 | 3 | `ecppack --compress --input build/flow/seed3/d2db.config --bit build/flow/d2db.bit` |
| flash-image | pass | 882 | 1 | update and golden 1,682,570 bytes (CRC 0xcb29b805) at 0x000000 and 0xc00000, jump at 0xffff00, 0xc00000 to 0xffffff locked; `check_flash_image.py` passes |
| tb-long | pass | 287 | 527 | `19 passed, 0 failed`; `worst_density` seeds 20 and 60 to 63 |
| coverage | pass | 813 | 2,922 | CI set 46 of 46 with line coverage; `line coverage 94.6% over 45 runs, release target 90%: met` (1,805 of 1,909 lines) |
| reset4 | pass | 0 | 44 | `PASS four-state reset run, 19 control outputs known for 30 us` |
| settle-fault | pass | 0 | 197 | settle 4 -> 2: `caught by 5 of 6 tests` |
| model | pass | 0 | 347 | 15 of 15: `band_safety` no error in 4,694,999 states, `band_recovery` 705,543, `fill_pipeline` 58,380; every variant fails as expected |
| model-gate | pass | 815 | 3 | `gate at 112.5 MHz: PASS, worst 6.675 Mpx/s, margin +1.1% against 6.6 Mpx/s` |
| accuracy | pass | 7 | 217 | `0 failing`; worst peak 0.2421% (accept_jogs, attpsm), worst RMS 0.0265% (accept_line_space, binary) |

The seeds reproduce the thirteenth chip run (`runs/pnr`) to the hundredth
of a MHz. Not part of `make release`, so not in this run: the unit
benches, the out-of-context runs and the CI stages that `make release`
does not repeat, which `.ci/run` ran on the same commit (`runs/tb`).

## Release 1.0

### Command and commit

```
git clone <repository> rel && cd rel      # commit a329910, build/ absent
make release                              # scripts/release.py release --out build/release
```

Run on this machine (15 cores) from a clean clone of a329910, with
`build/` absent, the Debian package rumur installed and NumPy 2.4.6 in the
Python on PATH. It took 4,227 s (70 minutes 27 seconds) of wall time and
ended `release: 18 passed, 4 failed`. The four failures are the timing
verdicts of the four seeds, which fail on clk_core alone. A `.ci/run` on a
clean clone of fbb8994 ran beside its last stage (coverage).

a329910 is the commit of the core-clock attempt of the ninth chip run
(RTL of 355de01). The commits after it change documents, and one line of
RTL: 86741c1 casts the figure decoder's skid select for Icarus, and the
synthesized netlist of that tree, compared with `scripts/compare_netlists.py`
without source-line attributes, is identical to the release run's.

### Stages

| stage | result | start (s) | time (s) | a few lines of its log |
|---|---|---|---|---|
| model-build | pass | 0 | 7 | model library and tools |
| pins | pass | 0 | 1 | `pins: 91 ports, 91 located, 0 errors` |
| synth | pass | 0 | 211 | 32,287 LUT4, 9,214 CCU2C, 50,662 TRELLIS_FF, DP16KD 164 of 208, MULT18X18D 101 of 156 |
| netlist | pass | 7 | 1,841 | `PASS id` 28.2 s, `PASS smoke` 1,081.1 s: both bands 64 of 64 frames exact, 6,604 SRAM reads and writes, no contention |
| tb-build | pass | 216 | 106 | Verilator build of the RTL testbench with the three bound checks |
| route-1 to route-4 | pass | 211 to 242 | 846 to 963 | each seed routed; nextpnr exits 1 for the missed clk_core, which `scripts/route_check.py` accepts as routed |
| timing-1 | fail | 1,057 | 3 | `clk_core 99.56 MHz target 112.51 FAIL`; `timing: 8 clocks, 41 crossings, 3 transfers, 1 failures` |
| timing-2 | fail | 1,174 | 3 | `clk_core 92.64 MHz target 112.51 FAIL`; 1 failure |
| timing-3 | fail | 1,099 | 2 | `clk_core 107.96 MHz target 112.51 FAIL`; 1 failure |
| timing-4 | fail | 1,142 | 2 | `clk_core 94.52 MHz target 112.51 FAIL`; 1 failure |
| bit | pass | 1,099 | 3 | `ecppack --compress --input build/flow/seed3/d2db.config --bit build/flow/d2db.bit` |
| flash-image | pass | 1,102 | 1 | update and golden 1,668,135 bytes (CRC 0x8c1900b8) at 0x000000 and 0xc00000, jump at 0xffff00, 0xc00000 to 0xffffff locked; `check_flash_image.py` passes |
| tb-long | pass | 323 | 649 | `19 passed, 0 failed`; `worst_density` seeds 20 and 60 to 63, 40.9 to 41.2 ms simulated, 0 errors |
| coverage | pass | 972 | 3,254 | CI set 46 of 46 with line coverage; `line coverage 94.6% over 45 runs, release target 90%: met` (1,753 of 1,854 lines) |
| reset4 | pass | 0 | 47 | `PASS four-state reset run, 19 control outputs known for 30 us` |
| settle-fault | pass | 0 | 216 | settle 4 -> 2: `caught by 5 of 6 tests` (smoke, which aborts nothing, passes) |
| model | pass | 0 | 380 | 15 of 15: `band_safety` no error in 4,694,999 states, `band_recovery` 705,543, `fill_pipeline` 58,380; every variant fails as expected |
| model-gate | pass | 1,060 | 6 | `gate at 112.5 MHz: PASS, worst 6.675 Mpx/s, margin +1.1% against 6.6 Mpx/s` |
| accuracy | pass | 7 | 235 | `bars: peak < 0.4%, rms < 0.1% of clear-field intensity; 0 failing`; worst peak 0.2421% (accept_jogs, attpsm), worst RMS 0.0265% (accept_line_space, binary) |

Every other clock, transfer and hold check passes on all four seeds
(`runs/pnr`, ninth run, which the release reproduces to the hundredth of a
MHz: the netlist is identical and nextpnr is deterministic for a seed).

### Not run, and runs that came before

- Nothing was left out: every stage of the release plan ran.
- Not part of `make release`, so not in this run: the unit benches
  (`tb/unit/*/run.sh`), the render core and unit out-of-context runs, and
  the CI stages that `make release` does not repeat (lint, the crossing
  plan, the model and Python tests, pack, the planted faults), which `make
  ci` ran on a clean clone of fbb8994 (`runs/tb`).
- A first release run on a clean clone of 6a4c02f (the same RTL) stopped
  at its route stages: nextpnr exits with an error when a clock misses,
  so all four were reported failed although each seed had routed, and the
  timing verdicts, the bitstream and the flash image did not run. a329910
  added `scripts/route_check.py`, and that run was stopped by hand after
  31 minutes with the netlist and coverage stages still running. Its other
  stages passed with the figures above.
