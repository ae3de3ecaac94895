## Golden image of release 1.2, and the reset crossings from the routed nets

### Golden image

The flash image of release 2.0 carries the upgrade as its update image and
release 1.2's bitstream as its golden image. We do not keep bitstreams in
the repository, so `make golden` rebuilds that bitstream from the release
commit with the commit's own Makefile and flow, and accepts it only if its
length and CRC-32 equal those of the release run of ca8d14a. The CRC is
the one `scripts/flash_image.py` writes into the layout file (zlib CRC-32
over the whole bitstream).

```
make golden BUILD=/var/cache/firecrest-d2db/h7
  git worktree add --detach $(BUILD)/golden/tree ca8d14a
  make -C $(BUILD)/golden/tree bit SEED=1 BUILD=$(BUILD)/golden/build
  scripts/check_flash_image.py --bitstream $(BUILD)/golden/build/flow/d2db.bit \
    --length 1687346 --crc 0xf3e38f0d
```

The worktree is removed when the build ends, and the bitstream is copied
to `$(BUILD)/golden/d2db.bit` only when the check passes. The release
passes that file to `make flash-image` as `GOLDEN_BIT`, and its
flash-image stage needs the golden stage, so a golden image that differs
from the record stops the release flash image. Run from main at 2b0edf2
(the Makefile and scripts as changed here), about 18 minutes beside other
jobs:

| | release run of ca8d14a | rebuilt from ca8d14a |
|---|---|---|
| length | 1,687,346 bytes | 1,687,346 bytes |
| CRC-32 | 0xf3e38f0d | 0xf3e38f0d |
| clk_core, seed 1 | 116.14 MHz | 116.14 MHz |

```
check_flash_image: .../golden/build/flow/d2db.bit: 1,687,346 bytes, CRC-32 0xf3e38f0d; record 1,687,346 bytes, CRC-32 0xf3e38f0d
check_flash_image: bitstream equals the record
```

The tools installed on this machine rebuild release 1.2's bitstream byte
for byte. The release run of ca8d14a did not record its tool versions,
so we know them only through this identical result. From now on
`scripts/release.py` writes them below the stage table of
`summary.tsv`, and `make golden` writes them to `$(BUILD)/golden/tools.tsv`:

| tool | version |
|---|---|
| yosys | Yosys 0.69+post (git sha1 v0.69) |
| nextpnr-ecp5 | nextpnr-0.11.1 |
| ecppack | Project Trellis ecppack 1.4-12-ge821bcb |
| Trellis database | /usr/local/share/trellis/database, no git metadata, content sha256 of ECP5 23368a81eafc5689 |
| verilator | 5.046 |
| iverilog | 13.0 (stable) |

The golden check was seen to fail. `make golden GOLDEN_CRC=0xf3e38f0e`
rebuilt the same bitstream, stopped with `FAIL: CRC-32 is 0xf3e38f0d, the
record says 0xf3e38f0e` and left no `d2db.bit` in its golden folder. A copy
cut to 1,687,000 bytes fails on its length, its CRC and the missing
PROGRAM DONE, and a missing file fails as well.

The flash image was built from seed 1 of 2b0edf2 and the rebuilt golden
image, with `make flash-image GOLDEN_BIT='$(GOLDEN_IMAGE)'` as the release
stage gives it, and `check_flash_image.py` passes. Because 2b0edf2 has the
RTL of ca8d14a, its update image is the golden image byte for byte.

### Reset crossings

In release 1.2 four reset rows of the clock and reset plan had no path in
nextpnr's detailed report and were not measured. Each reset
synchronizer of a FIFO, the SRAM queue and link control takes both domains'
resets through one LUT (`both_n`), and the detailed report files every
arrival on that LUT's output net under a single launch clock. A request
from the other domain is then filed as a path within the destination
domain, or the other way round. For the transmit FIFO's write side
(clk_tx to clk_core) the report gave 1.65 ns on seed 1, which is the
arrival of the core domain's own reset, while the clk_tx request arrives
at 1.38 ns.

`flow/route_delays.py` now runs as nextpnr's `--post-route` script (the
hook was free; `--pre-route` stays with `flow/placement_cells.py`). For
every asynchronous flop reset it walks back through LUTs to each flop, pin
or PLL output that reaches it and writes the arrival from the source clock
edge to `reset_delays.json` in the seed folder. The routed delays come from
`ctx.getNetinfoRouteDelay`. nextpnr's Python interface has no cell delays,
so the script takes them from the Trellis timing database of speed grade 8
(0.395 ns clock to output, 0.180 ns a LUT), which nextpnr's chip database
is built from. On every seed below, each of the 18 reset sinks that the
detailed report files across clocks has our arrival among the report's
figures to the picosecond. A path through any other cell is written as
unsupported, and the timing check fails on it. `scripts/report_timing.py`
measures every bounded reset row from this file. It fails a row with no
routed reset path or one over its bound, a missing file or a file in
which the script recorded an error.

Place and route of 2b0edf2 (RTL, constraints and flow of ca8d14a), seeds 1
to 3, `make pnr SEED=n`. The clocks repeat the release run (116.14, 112.61
and 113.13 MHz), and `report_timing.py` gives `8 clocks, 41 crossings,
3 transfers, 0 failures` on each. Routed arrival in ns:

| from | to | instance | bound | seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|---|---|
| clk_core | clk_sram | u_sram.u_queue (release 1.2: not measured) | 6.67 | 2.54 | 2.11 | 2.62 |
| clk_sram | clk_core | u_sram.u_queue | 8.00 | 2.41 | 2.39 | 2.35 |
| clk_core | clk_link | u_link.u_ctrl | 16.67 | 2.57 | 2.00 | 2.15 |
| clk_link | clk_core | u_link.u_ctrl (release 1.2: not measured) | 8.00 | 2.06 | 1.63 | 1.41 |
| clk_core | rgmii_rxc | u_host.u_core_rst_rx | 8.00 | 2.21 | 1.50 | 3.83 |
| clk_core | rgmii_rxc | u_rst_rx (release 1.2: not measured) | 8.00 | 1.39 | 2.21 | 2.16 |
| clk_core | clk_tx | u_host.u_core_rst_tx | 8.00 | 2.16 | 1.97 | 2.76 |
| clk_core | clk_tx | u_host.u_tx_fifo (release 1.2: not measured) | 8.00 | 1.50 | 1.76 | 2.08 |
| clk_tx | clk_core | u_host.u_tx_fifo | 8.00 | 1.38 | 1.52 | 1.85 |

The source of `u_rst_rx` is the RXC watchdog's request register in
clk_core. The source of every other row is the core reset leaf of the unit
or the synchronizer of the other domain. 66 flop resets come from
`reset_n` or a PLL lock and belong to the pin rows, which carry no bound.

| | release 1.2 | now |
|---|---|---|
| bounded rows measured | 27 of 31 | 31 of 31 |
| reset rows measured | 5 of 9, from the detailed report | 9 of 9, from the routed nets |
| a bounded reset row without a path | passes | fails |

Seed 1 was checked against four bad inputs, and each one fails:

| input | result |
|---|---|
| the plan with the clk_core to clk_sram queue reset bound at 2.00 ns | `2.54 ns  bound  2.00  OVER`, 1 failure |
| `reset_delays.json` without the link control's sinks | both link control rows `no routed reset path ... FAIL`, 2 failures |
| no `reset_delays.json` | `missing`, every reset row fails, 10 failures |
| the file with an error from the script | `the post-route script failed: KeyError: 'LSR'`, 10 failures |

The post-route script runs after routing, so the route is unchanged. The
bitstream of seed 1 equals the golden image byte for byte.

### Not checked

- Seed 4 was not routed, and `make release` was not run with the new
  golden and tool stages. Only their orchestration was tried, with
  `--replace-all true`.
- No Python test covers `check_flash_image.py --bitstream` or
  `reset_paths`. The failures above were run by hand.
- The reset paths are measured for their longest arrival only. Their
  minimum delays, and the pin and PLL rows, carry no bound.
- The cell delays come from the Trellis database rather than from
  nextpnr. They agree with nextpnr wherever both give a figure, but a
  path through a carry chain or a wide mux would show up as unsupported
  and is not measured.
- The golden rebuild depends on the installed tools. A machine with other
  versions will fail the check, and the check must stay failing there.
