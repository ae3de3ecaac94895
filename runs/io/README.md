# SRAM controller, band buffer and link: timing runs

`flow/ooc/io/ooc.sh` synthesizes each unit with yosys (`read_slang`,
`synth_ecp5 -abc9 -nowidelut`, as the full flow) and places and routes it
with nextpnr-ecp5 for the LFE5U-85F, CABGA554, speed 8, seeds 1 to 3 side by
side. `sram_queue`, `link_ctrl` and `band_buffer` run out of context against
the `.sdc` of each unit: 150 MHz for core logic, 200 MHz for the sram domain
and 80 MHz for the link domain. Out of context nextpnr cannot place I/O cell
primitives, so `sram_queue` is `sram_ctrl` without `sram_phy`, and
`link_ctrl` is `link_tx` without its three ODDRX1F cells.

`sram_pins_top.sv` and `link_pins_top.sv` place the complete units with
their pins located (`sram_pins.lpf` on banks 4 and 3, `link_pins.lpf` on
bank 2) and the core side driven by a pseudo-random source. Their clocks
come from pins, so they show packing and routed delays, not the final clock
tree. `sram_pins.lpf` asks 200 MHz of clk_sram and clk_sram_cap.

## The clk_sram reset fanout

On the second full run clk_sram missed 150 MHz on every seed (139.4, 147.3
and 146.0 MHz on seeds 2 to 4, `runs/pnr`). Every seed's worst path started
at one flop:

    clk-to-q  0.40  0.40 Source u_chip.u_sram.u_queue.u_rsp.u_wr_rst.stage_TRELLIS_FF_DI.Q
    routing   3.76  4.16 Net u_chip.u_sram.u_queue.u_rsp.u_wr_rst.stage_TRELLIS_FF_DI_Q (45,56) -> (103,81)
    ...
    routing   1.47  7.18 Net u_chip.u_sram.u_queue.u_req.fetch (120,81) -> (104,85)
    setup     0.00  7.18 Source u_chip.u_sram.u_queue.u_req.rbin_TRELLIS_FF_Q_2.CE

The sram queue had three reset synchronizers on clk_sram with the same
request (`rst_core_n & rst_sram_n`): its own, the request FIFO's read side
and the response FIFO's write side. yosys merged them into one flop, and in
the synthesized netlist of that run it drives the resets of 162 flops
(request FIFO read side with its 56-bit output register, response FIFO write
side, command register with address and data, read pipe) and the FIFO's
fetch and ready logic. The placer puts it near the middle of all those
loads, 3.3 to 3.9 ns of routing away from the fetch logic. The core side had
the same merge, 87 resets behind one flop that is also `sram_up`, which the
seed 3 core-clock limit ran through.

The fix is in `reset_sync`, `async_fifo` and `sram_queue`:

* `reset_sync` keeps its flops, so yosys no longer merges synchronizers. Each
  FIFO side and the queue have their own, and `sram_up` has a copy of its
  own for band control.
* The FIFO's read side no longer gates fetch with its live flag. The reset
  clears both Gray pointers on that side, so `empty` already holds fetch off.
* The FIFO's output register, and the command register's address and data,
  take no reset. Valid flags do, so the pins still show deselect cycles from
  the next clk_sram edge. The address powers up at zero and keeps its last
  value through a reset, where it used to return to zero.
* With those changes alone the response FIFO's write enable became the
  limit out of context (full compare into the write enable of 18 RAM
  cells, 195.7 MHz on one seed of `sram_pins`). The write side now registers
  a room flag from the pointer after this cycle's write, so a freed entry is
  seen a cycle late and the compare leaves the write path.

The reset behaviour of "Resets" in the interface document is kept: the live
flags still rise two cycles after both resets are released, and the smoke
test's reset cases pass.

Reset synchronizers of the SRAM side in the `sram_pins` netlist of the runs
below, with the flop resets each drives (`python3 scripts/check_crossings.py
build/t/ooc/<before|after>/sram_pins.json sram_pins_top --under u_ctrl`,
which fails above 64):

| synchronizer | before | after |
|---|---|---|
| clk_sram: queue, request FIFO read, response FIFO write | 1 flop, 162 resets and 95 other loads | 3 flops, 7, 21 and 25 resets |
| clk_core: queue, request FIFO write, response FIFO read | 1 flop, 87 resets, `sram_up` | 3 flops, 7, 21 and 25 resets, and 1 for `sram_up` |

The check fails on the before netlist (2 of 2 over 64) and passes on the
after one (7 synchronizers, at most 25 resets).

Out of context at 200 MHz, before (HEAD 4c0c62e, `SRC=build/t/before
OUT=build/t/ooc/before flow/ooc/io/ooc.sh sram_queue sram_pins`, the script
of this working tree on the old RTL) and after (this working tree, same
command with `SRC=build/t/after`):

| unit | clock | target | before, seeds 1, 2, 3 | after, seeds 1, 2, 3 |
|---|---|---|---|---|
| sram_queue | clk_sram | 200 MHz | 219.1, 220.0, 225.6 | 246.1, 235.4, 239.7 |
| sram_queue | clk_core | 150 MHz | 204.9, 194.7, 211.5 | 217.9, 201.4, 215.0 |
| sram_pins | clk_sram | 200 MHz | 214.0, 211.2, 209.4 | 242.9, 239.5, 232.5 |
| sram_pins | clk_core | 150 MHz | 217.9, 217.9, 210.7 | 225.8, 234.1, 223.1 |

Cells: `sram_queue` 174 LUT4, 340 flops before, 170 LUT4, 354 flops after,
32 TRELLIS_DPR16X4 both. Out of context the merged flop sat close to
everything, so the before figures show the write enable limit, not the full
chip's. The clk_sram limit after is the response FIFO's room flag, 4.1 to
4.3 ns:

    clk-to-q  0.40  0.40 Source u_ctrl.u_queue.u_rsp.wbin_TRELLIS_FF_Q_1.Q
    setup     0.00  4.12 Source u_ctrl.u_queue.u_rsp.push_LUT4_Z_C_TRELLIS_FF_Q_1.DI

Routed crossings, `sram_pins` seed 3 after:

    Max delay posedge clk_core     -> posedge clk_sram:     1.11 ns
    Max delay posedge clk_sram     -> posedge clk_core:     1.12 ns
    Max delay negedge clk_sram     -> posedge clk_sram_cap: 2.28 ns   (limit 4.17 ns)
    Max delay posedge clk_sram_cap -> posedge clk_sram:     1.38 ns   (limit 5.83 ns)

`OUT=build/t/smoke rtl/io/smoke/run.sh` passes all 13 cases on this working
tree, the five negative ones failing as they must. The other units of the
working tree were being changed at the time, so the top-level checks ran on
commit 4c0c62e with `reset_sync.sv`, `async_fifo.sv` and `sram_queue.sv`
of this working tree in place (`build/t/tbtree`): `make -C tb/top ci` passes
44 of 44, and `make -C tb/top reset4` gives "PASS four-state reset run, 19
control outputs known for 30 us", so the output registers left without a
reset show no unknown control output.

## Whole chip, two seeds

The whole chip of commit 4c0c62e with the three changed files in place
(`build/t/chip`, synthesized as `make synth` does, 3.5 minutes, core clock
still 125 MHz) was placed and routed with the options of `make pnr` on seeds
2 and 4:

| | second run, seed 2 | this fix, seed 2 | second run, seed 4 | this fix, seed 4 |
|---|---|---|---|---|
| clk_sram | 139.4 MHz | 133.4 MHz | 146.0 MHz | 155.4 MHz |
| clk_core | 103.0 MHz | 94.8 MHz | 105.0 MHz | 93.9 MHz |

The fan-out is gone on both seeds (`check_crossings.py`: 7 SRAM-side
synchronizers, at most 25 resets each, against 162 and 87 before), and no
clk_sram path starts at a queue synchronizer any more. The limit has moved
to the sram domain's reset request into those synchronizers: from
`u_rst_sram` in d2db_chip, placed by the reset pin, through the AND with the
core reset, to the asynchronous clears of the queue's synchronizers, which
now reach 14 flops spread over the queue instead of 4. Seed 2:

    clk-to-q  0.40  0.40 Source u_chip.u_rst_sram.stage_TRELLIS_FF_DI.Q
    routing   2.45  2.85 Net u_chip.u_rst_sram.stage_TRELLIS_FF_DI_Q[0] (37,9) -> (59,33)
    routing   4.18  7.21 Net u_chip.u_rst_sram.stage_TRELLIS_FF_DI_Q_LUT4_C_Z (59,33) -> (111,71)
    setup     0.29  7.49 Source u_chip.u_sram.u_queue.u_rsp.u_wr_rst.stage_TRELLIS_FF_Q.LSR

Seed 4 has the same path at 6.43 ns. It only asserts a reset synchronizer,
whose release is synchronized again, so it needs no single-cycle timing, but
nextpnr times it as one and cannot be told otherwise. clk_sram therefore
still misses 150 MHz on seed 2. Taking the queue's flush request from the
raw reset requests of d2db_top (reset pin and PLL lock, which nextpnr treats
as asynchronous) instead of the synchronized domain resets would remove the
path; that changes the ports of sram_ctrl and d2db_chip and is not done here.

`python3 scripts/report_timing.py build/t/chip/seed4` passes every crossing,
transfer and hold check and fails only on clk_core, whose limit there is a
multiplier path inside the render core (10.65 ns); on seed 2 it fails on
clk_core and clk_sram. clk_core is outside the SRAM side (`runs/pnr`,
`runs/render`).

## Link units

Seed 1 only, on commit 4c0c62e with the three changed files in place
(`SEEDS=1 SRC=build/t/tbtree OUT=build/t/ooc/link flow/ooc/io/ooc.sh
link_ctrl band_buffer link_pins`):

| unit | clock | achieved | target | LUT4 | FF | TRELLIS_DPR16X4 | EBR |
|---|---|---|---|---|---|---|---|
| link_ctrl | clk_core | 192.4 MHz | 150 MHz | 522 | 630 | 15 | 0 |
| | clk_link | 149.1 MHz | 80 MHz | | | | |
| band_buffer | clk_core | 302.6 MHz | 150 MHz | 71 | 107 | 0 | 16 |
| link_pins | clk_core | 175.0 MHz | 150 MHz | 574 | 606 | 15 | 16 |
| | clk_link | 139.8 MHz | 80 MHz | | | | |

The link side of `band_buffer` is the EBR read port alone, so nextpnr
reports no frequency for clk_link there. All 60 SRAM pins have their
registers in the I/O cell (36 DQ cells each with input, output and tristate
register, 19 address, CE#, WE#, OE#, ADV/LD#, and the ODDRX1F of the SRAM
clock).

## First attempt at the DQ cells

The plan put read capture on clk_sram_cap and write data on clk_sram, in the
same I/O cells. nextpnr refuses that:

    ERROR: IOLOGIC 'bb$IOL' has conflicting clocks 'clkb$TRELLIS_IO_IN' and 'clka$TRELLIS_IO_IN'

An ECP5 I/O cell has one clock for its input, output and tristate registers.
An inverter between the tristate register and the pad also blocks packing
(`Failed to pack flipflop ... with 'syn_useioff' set into IOLOGIC`). The fix
runs every DQ register on clk_sram_cap, feeds write data through a falling
edge register on clk_sram, and brings out one active-low tristate control
per pin, which the pad's T input takes directly.

| | DQ registers in I/O cells | write launch |
|---|---|---|
| before | packing error | clk_sram |
| after | 108 of 108 | clk_sram_cap, 45 degrees |

## Link latency

The frame start windows of "Latency" in the interface were measured on the
top-level testbench of commit 406c2ae. A copy of `tb/top`, not kept, had the
comparator model log every sync sent while the link was idle, with the time
from the fall at the pin (narrow sync) or from the end of band bit 0 (wide
sync) to the rising edge of `link_clk` that sampled bit 15 of the frame's
first word, in periods of `link_clk` as they stood then. Three tests of the
copy sent the syncs: two rendered bands, 300 wide syncs in a row, one per
band number, and narrow syncs alone, which the link answers by itself. Every
clock group drifts by up to 300 ppm, so the comparator's phase against
`clk_link`, and the core clock's against both, sweep through every value many
times in each run.

    d2db_tb --test lat_bands --seed N --time-limit 1000     (N = 1 to 5)
    d2db_tb --test lat_wide  --seed N --time-limit 1000     (N = 1, 2)
    d2db_tb --test lat_local --seed N --time-limit 1000     (N = 1, 2)

| sync | syncs | measured (link clocks) | worked out from the RTL | interface |
|---|---|---|---|---|
| narrow, band open | 630 | 13.30 to 18.25 | 13.25 to 18.25 | 13 to 18.5 |
| line 0, from the end of bit 0 | 610 | 12.24 to 17.24 | 12.25 to 17.25 | 12 to 17.5 |
| narrow, no band open | 640 | 6.26 to 10.25 | 6.25 to 10.25 | 6 to 10.5 |

The RTL figures count the comparator's clock at the link rate. A wide sync's
bit 0 ends 68 comparator clocks after its fall, which the drift moves by up
to 0.04 link clocks, hence the 12.24. All nine runs passed with no error.
The link's own frames carried band 0 lines 0 to 63, then band 1 lines 0 to
63, and so on.

The frame end after a core reset ("Resets" in the interface, core row) was
checked with a fourth test of the copy, `core_end`, on seeds 1 and 2 with 60
trials each. A trial holds the core reset over the end of a frame that the
link sends by itself, releases it 1 to 6.5 link clocks before the frame's
last bit leaves the pins, and reads LINES_FAULTED. Measured from the third
core clock edge after the release, where the link's reset leaf lets go, the
78 frames that ended 2.97 link clocks or less after it were not counted, and
the 42 that ended 3.02 or more were counted. Each frame that was not counted
also fired the `event lost` assertion of `link_ctrl`, so both runs report 39
failed assertions. A fifth test, `core_sync`, held the core reset for 10 us
over a narrow sync six times, and each time the next frame's line number was
two above the last one before the reset.

Pad delays, the routed delays of the two FIFO crossings and metastable
synchronizer flops are outside these runs.

## Not checked here

* The pad timing itself (I/O cell to pin, pin to I/O cell) is not timed by
  nextpnr. The pin budget in the SRAM specification is worked by hand from
  assumed figures, and the smoke test checks it only at those figures.
* The pin-located runs take their clocks from pins, not from the PLLs.
* The whole chip was placed and routed on two seeds only, with the core
  clock at 125 MHz. The full flow is run with `make pnr-seeds`.
