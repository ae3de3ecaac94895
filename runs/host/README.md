# Host interface and band control: timing and unit runs

`flow/ooc/host/ooc.sh UNIT SEEDS` synthesizes `host_top` or `band_ctrl` with
yosys (`read_slang`, `synth_ecp5 -abc9 -nowidelut`, as in the project flow)
and places and routes it out of context with nextpnr-ecp5 for the LFE5U-85F,
CABGA554, speed 8, `--placer static`, one run per seed side by side. Every
clock is constrained to 167 MHz in `ooc_clocks.py`, a third above the
125 MHz of the MAC clocks and of the faster core clock option, and 48%
above the core clock of 112.5 MHz that `d2db_chip` now assumes. Out of context nextpnr cannot
place I/O cells, so the models in `tb/prims/ecp5_prims.sv` stand in for
IDDRX1F and ODDRX1F and the RGMII pin side is not covered here.

## Out of context, before and after

Before is commit 75294d2 (the host and band control sources are the same
at 80fd4b2), exported with `git archive` and run as
`SRC=<export> OUT=build/c/ooc_before flow/ooc/host/ooc.sh band_ctrl 1 2 3`
and the same for `host_top`. After is the working tree with the changes
below, `OUT=build/c/ooc_final flow/ooc/host/ooc.sh band_ctrl 1 2 3` and
`OUT=build/c/ooc_after flow/ooc/host/ooc.sh host_top 1 2 3`. Post-route
figures, MHz:

| unit | clock | before seed 1 | seed 2 | seed 3 | after seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|---|---|---|
| band_ctrl | clk | 147.6 | 141.5 | 143.3 | 180.1 | 187.4 | 177.9 |
| host_top | clk_core | 168.4 | 164.8 | 173.7 | 174.7 | 172.7 | 178.1 |
| host_top | clk_tx | 197.0 | 200.2 | 201.2 | 199.7 | 196.4 | 198.6 |
| host_top | rgmii_rxc | 250.9 | 262.9 | 244.2 | 243.0 | 228.6 | 249.5 |

Every clock now passes 167 MHz on all three seeds. Before, band_ctrl missed
on every seed and host_top's core clock on seed 2.

Utilization, seed 1: band_ctrl 1,466 TRELLIS_COMB and 500 TRELLIS_FF (1,460
and 473 before), host_top 5,176 and 3,911 (5,093 and 3,888 before) with 55
TRELLIS_RAMW and 8 DP16KD. The routed clock crossings of host_top stay at
0.96 to 1.34 ns into their first synchronizer flop.

## Causes and fixes

band_ctrl before, seed 1:

    ERROR: Max frequency for clock 'clk': 147.60 MHz (FAIL at 167.00 MHz)
    Source half0_state_TRELLIS_FF_Q_1.Q -> free_pick -> do_open -> bm_ready
      -> bm_valid ... emit_kind ... CE    1.84 ns logic, 4.94 ns routing

The message intake decided a token in one cycle from the half states, the
load state and six registered compares, and that decision (`take`, `emit`,
`do_open`) drove `bm_ready` to the parser and the enables of some 300
flops. The intake now classifies the token into a registered plan in one
cycle and acts on it in the next, when only room in the figure stream, a
free half and the CRC remain to be checked. `bm_ready` is a flop, the
record register loads whenever it is idle rather than on `emit`, and an
OPEN sets up the band a cycle after its token leaves, so `do_open` no
longer fans out to the load registers. The BAND_SKIPPED pay-out counter
no longer adds and subtracts in one cycle. The line server registers every
compare that its answer needs, so the answer and `lreq_ready` sit a few LUTs
behind flops. The start decision is registered, as the full place and
route asked (`runs/pnr`), and `rendering`, `bm_ready` and `lreq_ready` are
flops, so no path runs from the host, bin fetch or the SRAM queue through
band_ctrl into another unit. After, the worst paths of all three seeds run
between the registers of the band being loaded (CRC, counts and load state),
five to seven LUT levels deep.

host_top at 167 MHz had three different limits on three seeds, none from
the changes of this round: the reply builder's 176-bit field register,
whose enable and load multiplexer came from the state, the FIFO handshake
and the field choice in the same cycle (6.3 ns, 4.9 ns of it routing); the
free-slot subtraction from the receive buffer in front of that multiplexer;
and a FLASH_CONTROL write decoded into the flash controller's transfer
setup in the cycle it arrived. The builder now chooses a field in one
cycle and loads it in the next, `free_slots` is registered in host_top, and
a flash command starts a cycle after its write. Band control's `rendering`
is registered once on entry to host_top, and `load_open` is a flop in the
table loader. The worst core path after is in the parser's length checks
(seed 2, 172.7 MHz).

## Unit benches

| bench | command | result |
|---|---|---|
| band_ctrl cases | `BUILD=build/c/band_ctrl_tb tb/unit/band_ctrl/run.sh` | PASS all 21 cases |
| band_ctrl mutants | `BUILD=build/c/band_ctrl_mutants2 python3 tb/unit/band_ctrl/mutants.py` | 18 of 18 copies caught |
| registered outputs | `BUILD=build/c/outputs python3 tb/unit/band_ctrl/outputs.py` | PASS band_ctrl and host_top |
| host smoke | `OUT=build/c/host_smoke tb/unit/host/smoke.sh` | PASS, 237 checks |
| host mutants | `BUILD=build/c/host_mutants python3 tb/unit/host/mutants.py` | 7 of 7 copies caught |
| host four-state | `OUT=build/c/xcheck tb/unit/host/xcheck.sh` | PASS, no unknown output, 1 frame |

Each new check was seen to fail. The band_ctrl mutants include the old
behaviours: a link reset taken for a lost sync (caught by `reset_between`,
band 2 all faulted), a render flag raised a cycle after the start (caught
by the per-cycle check), `load_open` seen a cycle late (caught in
`load_gap`), a request compared before a pause that came with it (caught
by `pause_with_start`), a link reset that keeps the band (caught by
`reset_skip`) and a skip counter that pays once (caught by `band_jump`).
`outputs.py` run on the export of 75294d2 fails with `rendering`,
`bm_ready` and `lreq_ready` of band_ctrl and `load_open` of host_top. The
host mutants break the tri-tone refusal, refuse every CONTROL write while
rendering, use `rendering` unregistered (caught by the same-cycle case),
skip the parser's wait, drop the CONTROL_REFUSED count, restore the old
counter map and unwire MEMORY_CONFLICTS.

The unit bench had one check that could not fail: the `load_open` case
waited for `start_now` on the falling edge after the cycle in which it was
high, so it never looked at `rendering` in a start cycle. It now scans 50
cycles and fails when it sees no start.

## Earlier closure

The first complete host design, at the old 150 MHz target, reached
104.5 MHz on seed 1, with 8 to 12 LUT levels in the receive MAC, the
parser, the transmit FIFO flags and the register read multiplexer. Those
were moved one register away from their inputs (one-hot byte positions,
registered field collectors, split read multiplexer, counters in
distributed RAM behind a scanner), which is the design that the runs above
start from.

## Not covered

nextpnr-ecp5 reports no hold analysis, so hold is unchecked. The RGMII,
MDIO and flash pin timing and the I/O cells belong to the pin-located runs
of the whole chip. The smoke test runs host_top alone, and band_ctrl's unit
bench has no link watchdog and no SRAM reset. The whole chip was not
linted or placed in this round, because the render core and bin fetch were
being rewritten in the same working tree (`make lint` stops at the renamed
pair scheduler).

## Reset leaves

Commit 47adc1c gives the host a core reset leaf per part (`reset_leaf`).
`OUT=<dir> flow/ooc/host/ooc.sh host_top 1 2 3` on an export of 295c7ba,
post-route, MHz:

| unit | clock | seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|
| host_top | clk_core | 177.3 | 171.8 | 170.3 |
| host_top | clk_tx | 193.8 | 200.1 | 196.9 |
| host_top | rgmii_rxc | 258.6 | 245.9 | 267.7 |

Every clock still passes 167 MHz on all three seeds.

## Status reads after a core reset

Commit 8a8d732 makes the flash controller's first command after a core
reset read the flash status until the part is ready. It adds one flag and a
fourth value of the command step, all inside `flash_ctrl`.
`OUT=<dir> flow/ooc/host/ooc.sh host_top 1 2 3` on the tree before (9ba704b)
and after (8a8d732), post-route, MHz:

| clock | 9ba704b seed 1 | seed 2 | seed 3 | 8a8d732 seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|---|---|
| clk_core | 175.19 | 170.27 | 176.74 | 169.89 | 171.14 | 175.13 |
| clk_tx | 193.84 | 195.08 | 198.89 | 193.24 | 197.01 | 196.97 |
| rgmii_rxc | 238.49 | 228.94 | 245.88 | 203.87 | 231.00 | 223.91 |

Every clock passes 167 MHz on all six runs. The worst `clk_core` path of
8a8d732 seed 1 runs from the register read offset into the MDIO read data
in `host_regs`, not through the flash controller. The whole chip was not
placed for this change.
