# Top-level testbench runs

## The models against the unit RTL

Before the chip was integrated we ran the testbench against stand-in tops
that instantiated one unit each, with the rest of `d2db_chip` tied off. The
stand-ins were scratch files under `build/tb` and are not kept.

With `host_top` alone, `id`, `flash_update` and `flash_power_cut` passed on
the first seeds. This showed the host model's RGMII timing, frame format,
credits and STATUS parsing against the real MAC, and the flash model against
`flash_ctrl`. The link model was run against `link_tx` with a line server
that faulted every odd line and took pixels from the band buffer address:
all 64 frames of a band came back with good CRCs, numbering and pixels.

With `sram_ctrl` and a loop that wrote 20,000 words and read them back, the
SRAM model at first saw every read-then-write turnaround as bus contention
and the controller read its own write data. `d2db_top` then set the capture
clock 20 fine steps late (300 degrees), while the controller is designed for
45 degrees, and the testbench had taken its phase from `d2db_top`. The
model also had no FPGA I/O delays, so we added the output and input delays
and the board flight of the SRAM pin budget, each drawn per seed within the
budget's range. That alone did not change the result at 300 degrees; at 45
degrees every word came back right. `d2db_top` was corrected to 45 degrees
in the same period, and the testbench now uses 45 degrees.

| capture phase | I/O delays | seeds | words read back wrong | contentions |
|---|---|---|---|---|
| 300 degrees | none | 1 | 19,999 of 20,000 | one per read |
| 300 degrees | budget | 1 | 19,999 of 20,000 | 28,173 in 28,175 reads |
| 45 degrees | budget | 1 to 6 | 0 | 0 |

The same stand-in showed that `sram_queue` raises its "read data arrived
with the response FIFO full" error at the first `clk_sram` edge when flops
start with random values, before any reset has reached them. The check is
not gated by reset. The testbench starts flops at zero, as GSR does, so the
normal runs do not hit it; `--random-init` does.

## First runs of the integrated chip

The first integration left `line_sent` and `bb_free` of `band_ctrl`
unconnected in `d2db_chip`, so band control stopped answering after four
lines (SYNC_LOST 121 in `smoke`), and `bb_flush` was one bit wide. With the
two connections added in a scratch copy, 21 of the 25 CI runs passed, and the
next integration fixed all three. Two testbench faults showed up on the way
and were fixed:

* A generated figure with a 45-degree right side was narrower than its
  height, so its sides crossed and the decoder counted it malformed, as the
  model did. The generator now makes it wide enough, the expected counts come
  from the model, and `selftest` checks that the generated figure sets hold
  no malformed record.
* 150 us between the last BAND_END and the first line sync was too short
  for row 0 of a band to render while the next band was binning (line 0
  underran at 250 us and was exact at 400 us). The default is now 600 us,
  and 3 ms for the dense cases.

## CI set on the integrated chip

`make -C tb/top ci`, 15 jobs. The set grew by the 16 directed cases of the
band specification and the `frames`, `load_errors` and `mdio` tests, to 44
runs.

On commit 4665474 with the render changes then in the working tree, 39
passed and 5 failed, all five the design's: the link ignored a narrow sync
with no band open (`wide_sync_lost`, `reset_link`, `directed 8` and
`directed 10` saw no frame for those syncs, where the band specification
has the link answer each with a faulted line), and after the lost sync of
line 30 in the second band the late sync came back with the pixels of line
30 for the comparator's line 31 (`directed 15`). An earlier working tree
also faulted the second band at line 15 in 26 runs (bin fetch stopped after
4,714 of 6,604 piece reads), which the next change to bin fetch cleared.

Commit b58f9bf made the link answer those syncs and fixed the late sync. It
listed `reset_link` and `directed 10` as known failures, with causes in the
design. Both were the testbench's:

* After a link reset the comparator sends a sync in the first clock after
  the release, which the board may miss and which is therefore optional. A
  faulted frame of any numbering answered that optional request first, so
  every later orphan sync looked one frame short and the last line of the
  band was reported missing. A faulted line given to an optional request
  now also counts for a later request reported missing.
* `directed 10` set the band's expectation to "exact, then faulted" only
  after the reset, so the faulted lines right after it were checked as
  exact. The expectation is now set before the reset.

With both fixed and the two entries taken out of
`tb/top/known_failures.txt`, on b58f9bf:

    set ci took 156 s on 15 jobs
    44 passed, 0 failed

The build of the testbench takes about 30 s and the self-test 20 s more.

## Long set

`make -C tb/top long` on b58f9bf: 15 passed, 0 failed in 102 s. It holds the five
acceptance cases and the four worst-density cases of `tests/cases` at the
real line period of 10,240 link clocks, three worst-density bands back to
back with credits (contacts, abutting squares, abutting 45-degree
parallelograms; 256,000 SRAM reads and writes, every pixel exact, no
underrun, no overflow), `smoke` at a 112.5 MHz core clock and `smoke` with
random flop start values.

## Coverage

`make -C tb/top coverage` over the CI set, 43 runs:

| design | count | lines covered | of | % |
|---|---|---|---|---|
| 4665474 and working tree | minimum of 10 hits | 1,559 | 1,784 | 87.4 |
| 4665474 and working tree | one hit | 1,684 | 1,784 | 94.4 |
| b58f9bf | one hit | 1,694 | 1,794 | 94.4 |

The first reports took the annotation of `verilator_coverage` as it comes,
which marks a line run fewer than 10 times as missed, so every error path
hit once in its test counted as uncovered. A line now counts when it ran
once; a line only partly covered (a branch never taken) still counts as
missed. The release target of 90% is met. The lowest files are `clipper`
(77.8%, saturation and default branches of its functions), `fig_decode`
(76.9%) and `counter_bank` (90%). Before the `frames`, `load_errors` and
`mdio` tests existed the same count gave 86.0% at the old minimum, with
`mdio_master` at 36%.

## Netlist and four-state runs

The yosys ECP5 library leaves `DP16KD` as an empty black box and has no
model of `MULT18X18D`, `ODDRX1F` or `IDDRX1F`, so a netlist run first sent
frames with TX_ER set and wrong lengths, because every block RAM read zero.
`tb/top/ecp5_netlist_cells.v` now models those cells in the forms that
`synth_ecp5` produces (DP16KD in all widths including the 36-bit pseudo
dual-port form), and the build takes the library's DP16KD out.

On the integrated chip (scratch copy with the two connections above),
`synth_ecp5 -abc9` took 4 minutes and `yosys-abc` aborted once inside
`&mfs` (`Assertion 'Lit >= 0' failed`); yosys went on with a warning and
wrote the netlist (46,369 TRELLIS_FF, 18,328 LUT4, 7,077 CCU2C, 162 DP16KD,
104 MULT18X18D). Verilator took 10 minutes to build it at -O1. `id` passed
in 3 s and `smoke` passed in 639 s: both bands, all 128 lines exact.

Run again on b58f9bf (`time make -C tb/top netlist`, 26 minutes in all):
synthesis 5 minutes with no abort this time (48,926 TRELLIS_FF, 17,356
LUT4, 6,550 CCU2C, 162 DP16KD, 104 MULT18X18D), Verilator 9.4 minutes,
`id` passed in 17.5 s and `smoke` in 707 s, 12.55 ms simulated: 128 frames,
all exact, 6,604 SRAM reads and writes, no contention; "2 passed, 0 failed".

Icarus 13 cannot read the RTL as written: at first `msg_parse.sv`
(`inside`) and `pair_sched.sv` stopped it, and on b58f9bf line 134 of
`band_ctrl.sv` (a loop variable in the constant function of the CRC matrix).
`make -C tb/top reset4` therefore runs Icarus on the RTL as yosys writes it
after `proc`, with no optimisation. Its first version reported every control
output unknown because `$isunknown` of a bit selected by a loop variable
misbehaves in Icarus; with `!==` comparisons the run passes, all 19 control
outputs known from 2 us after the last reset release for 30 us. On the
empty `d2db_chip` of the start the same check reported all 19.

## Render core with a quad and a pair of lanes

The render core now has six lanes in two groups and sixteen table
memories. Every test reads `MEMORY_CONFLICTS` (the register that held
`SUBBANK_CONFLICTS`) at its end and fails when an RTL assertion has fired.
Verilator no longer stops at the first failed assertion but counts them,
so the count is reported at the end of the test. Two CI tests were added,
`tritone_refused` and `reset_link_between`, and the long set got one
`worst_density` run for each of `dots45`, `dots45n`, `slant45-gap` and
`slant45n-gap`, three bands each at the real line period.

The working tree changed while these runs went on, so each run used a
copy of it, named below by the commit under it and the time it was taken.
Every run used 4 jobs.

| tree | set | core clock | result | time |
|---|---|---|---|---|
| 75294d2 (old core) with this testbench | ci | 125 MHz | 44 passed, 2 failed | 344 s |
| 75294d2 with this testbench | the four new long runs | 125 MHz | 4 failed | 85 s |
| 75294d2 and working tree of 21:00 | ci | 125 MHz | 46 passed | 2,242 s |
| 75294d2 and working tree of 21:00 | long | 125 MHz | 19 passed | 1,746 s |
| 2a5f07d and working tree of 22:23 | ci | 112.5 MHz | 41 passed, 5 failed | 910 s |
| 2a5f07d and working tree of 22:23 | long | 112.5 MHz | 19 passed | 752 s |
| 2a5f07d and working tree of 22:59 | ci | 112.5 MHz | 46 passed | 1,009 s |

On the old core both new CI tests fail, as they must. In `tritone_refused`
no REFUSED reply comes and the write takes effect, so the six layer-1
figures of band 1 are stored (FIG_MALFORMED +6 where 12 were expected,
PIECES 4,956 against 4,900). In `reset_link_between` all 64 lines of band
1 are faulted and BAND_FAULTS counts one. The four slanted patterns
underrun from line 16 of band 0, the first line after the two rows that
were rendered ahead:

    ERROR  10433.583 us: comparator: band 0 line 16 faulted, expected exact

With the new core all four pass at 112.5 MHz, 192 lines each exact with no
underrun and no fault (`dots45`: 276,480 SRAM reads and writes, 205 s).
Three bands back to back only catch a core that is more than about 8%
slower than the line rate, because the band buffer starts every band two
rows ahead; the margin itself is the model rate gate's.

A copy of 75294d2 with the colour of the right lane inverted in
`lane_lookup` shows the two end checks working:

    ERROR  12547.297 us: MEMORY_CONFLICTS is 94861
    ERROR  12547.297 us: 119628 simulation assertions failed (%Error lines above)

The first run with that copy printed neither line, because the log stopped
printing after 200 errors and counted the comparator's unprinted ones as
well. It now counts only the lines it printed.

### Simulation speed

The new core first ran the testbench about six times slower than the old
one. A profile of `smoke` put 35% of the time into Verilator's trigger
evaluation, with 704 clock triggers, because the MULT18X18D model chose
each register's clock with an indexed select that Verilator cannot trace
back to the clock net. With constant selects the multipliers share one
trigger. The rest of the slowdown is the size of the new core, whose
registers are evaluated on every core clock.

| build | `smoke` seed 1, whole | `smoke` seed 1, first 3 ms |
|---|---|---|
| 75294d2 | 30.7 s | 6.4 s |
| working tree of 20:42 | 178 s | 37.1 s |
| the same with constant clock selects | 70 s | 18.3 s |

The CI set's test times add up to 1,352 s on 75294d2, 8,641 s on the tree
of 21:00 and 3,919 s on the tree of 22:59, 2.9 times the old core's, and
the longest run takes 127 s. The 156 s that the set took on 15 jobs before
therefore becomes about 7.5 minutes. It was not run on 15 jobs.

### Start of the first band

At 112.5 MHz, the five tests that send one short band and start the
comparator 600 us after the last frame (`reset_tx`, `reset_rx`,
`rxc_stop`, `table_frame_lost`, `tritone_refused`) found row 0 not yet
rendered, and the band faulted at line 0 with an underrun. In `reset_tx`
(seed 16) band 0 rendered from 2,854 us. Line 0 asked for at 3,400 us
underran, and at 3,500 us (`--settle 700`) it was exact, so row 0 of this
light band took 550 to 650 us, about 500 core cycles per bin. The default
time between the last frame and the first sync is now 1,000 us. Eight
lines at the CI line period take 587 us, so a band of this kind renders
only just ahead of the comparator in CI.

### Model checks

`test_memory_map.cpp` and `test_schedule.cpp` of the model take about
17 s together (`build/v/model/d2db_model_tests`, working tree of 22:59):

    memory_rule_quad_exhaustive
        spec map, 4 lanes: 9275715 offsets, 0 with a conflict, 4092968 shared reads
        broken map, 4 lanes: 9275715 offsets, 244125 with a conflict (first table 0 dx 273 dy -447)
    memory_rule_pair_exhaustive
        spec map, 2 lanes: 9988803 offsets, 0 with a conflict, 1628856 shared reads
        broken map, 2 lanes: 9988803 offsets, 85343 with a conflict (first table 0 dx 401 dy -447)
    band_reference_own_rule
        random band: 1500 figures, 0 pixels differ from the reference
        every piece of the bin: 51526 pixels differ

Each check was also run against copies of the model with one fault
planted, and each copy failed: a pair token with lane bit 2 set,
cancellation 1 px outside the inner window, the drop rule taken from lane
0 alone, a closed window edge in `piece_meets_window`, a side skipped when
one vertex is below the windows, `h` taken modulo 2 and a type -1 base of
587.

Not run on these trees: coverage, the netlist run and the four-state run.

## Six-lane core that routes

On the RTL of 994d6d4 (render core with per-part result queues, the
middle lerp product in the fabric, per-block and two-hop copies, reset
leaves):

- `make -C tb/top ci`: 46 passed, 0 failed, on a snapshot of the working
  tree with the same RTL, and again inside `.ci/run` on a clean clone of
  68209ee with an empty HOME, which took 30 minutes 5 seconds on a loaded
  machine (the set itself 407 s on 15 jobs).
- `make -C tb/top long` on an export of d40dd51: 19 passed, 0 failed, in
  372 s on 12 jobs. Each `worst_density` run sends three bands of its
  pattern back to back at the line period, at offsets (0, 0), (17, 43) and
  (96, 160) q, and every one of the 64 frames of each band was exact with
  no fault (slant45n-gap: 346,112 SRAM reads and as many writes).

Coverage, the netlist smoke test and the four-state run were not repeated
(see the README's known issues).

## Copies per half and per column

On the RTL of 0ea0ac8 (the render core's register trees, the registered
`vx_ready`, saturation and comparison), which 4f7f935 and 44be8f0 leave
unchanged:

- `make -C tb/top ci`: 46 passed, 0 failed, in 967 s on 6 jobs, and again
  inside `.ci/run` on a clean clone of 4f7f935 with an empty HOME, which
  took 32 minutes 13 seconds on a loaded machine (the set itself 610 s on
  15 jobs).
- `make -C tb/top long`: 19 passed, 0 failed, in 790 s on 6 jobs. Every
  `worst_density` band was exact in all 64 frames with no fault
  (slant45n-gap again 346,112 SRAM reads and as many writes).
- `make -C tb/top reset4`: passes in 3 minutes 54 seconds, all 19 control
  outputs known for 30 us. Icarus still cannot read `band_ctrl.sv` as
  written, and yosys now keeps the primitives as black boxes in its
  rendition, which took seconds and 6 MB where the full elaboration had
  grown past 30 GB. A copy of the RTL without the reset of `tables_valid`
  fails the run (`led[0] is unknown after reset`).
- `make -C tb/top coverage`: 46 passed, 0 failed, line coverage 94.5%
  (1,738 of 1,839 lines) against the release target of 90%. The lowest
  files are `lane_lookup` (0 of 3: the three returns of its `row_start`
  function, which every lookup goes through, are counted as never run),
  `fig_decode` (76.9%), `clipper` (77.8%) and `lane_interp` (5 of 6).
- On the RTL of a99b20c (the scheduler's own abort register and the SRAM
  output-enable registers), `make -C tb/top ci` passed 46 of 46 in 6 jobs
  and `make -C tb/top long` 19 of 19 in 559 s on 8 jobs, every
  `worst_density` band again exact in all 64 frames. `.ci/run` passed on a
  clean clone of a530281 with an empty HOME in 26 minutes 3 seconds.
- `make -C tb/top netlist` on the RTL of a99b20c: 2 passed, 0 failed, in
  47.5 minutes on a loaded machine. The target had not run since the
  render core instantiates DP16KD and MULT18X18D with parameters: it now
  reads `rtl/top/ecp5_cells.sv` and the yosys cell library in the order of
  the chip's synthesis. The netlist has 50,478 TRELLIS_FF, 32,104 LUT4,
  9,208 CCU2C, 164 DP16KD and 101 MULT18X18D. `id` passed in 41.7 s and
  `smoke` in 1,484 s, 13.23 ms simulated: both bands, all 128 frames
  exact, 6,604 SRAM reads and as many writes, no contention.
- Render core unit bench (`tb/unit/render/run.sh`): `quick` is bit-exact
  on its four random sets, and `faults` catches 9 of 9 on e7a9896.
  `latency` shows lane 0's pixel after edge 59, two edges later than
  before.

## Registered band-rate controls and the staged CI

On the RTL of 4303744 (band control's input registers and four-cycle
settle, bin fetch's registered start, the band buffer's claim registers,
the figure decoder's skid register, the lane groups' abort registers):
`make -C tb/top ci` passed 46 of 46 in 380 s on 10 jobs and `make -C tb/top
long` 19 of 19 in 264 s on 10 jobs, every `worst_density` band exact in all
64 frames with no fault. On 355de01 (band control's registered act, the
CRC compare copies, the FIFO address copies, and the band act and FIFO
address checks bound in), 46 of 46 in 331 s on 12 jobs and 19 of 19 in
292 s on 12 jobs. `make -C tb/top reset4` passes on the working tree of
355de01 in 52 s. The band control unit bench (`tb/unit/band_ctrl/run.sh`)
passes all its cases on 355de01.

The settle check of `tb/top/checks.sv` was shown to fail.
`scripts/settle_fault.py --settle N` copies the tree with band control's
settle shortened from 4 to N, builds the testbench and runs six CI runs:

```
settle 2:  reset_sram, sync_lost, pause_timeout, reset_link and directed 8 stopped by the check
           (render settle: band control looked at a rend_idle formed before bin fetch and the
           scheduler held the abort); smoke, which aborts nothing, passed
settle 3:  nothing stopped: band control then looks at rend_idle in the first cycle that shows
           the units' registers, with no cycle to spare
```

Two earlier forms of the check did not fail at a settle of 2 or 1 and
were replaced: one checked only the acts on `rend_idle` (which come once
it is high, by then fresh), and one its value after the event (low
anyway while bin fetch drains). Read from the RTL, a settle of 1 lets a
stale `rend_idle` through when an SRAM reset aborts a render in the cycle
after its start, which no CI run brings about; the present check follows
the units' registers rather than `rend_idle`'s value, so it fails at a
settle of 2 in every run with an abort.

`make ci` now runs its stages side by side (`scripts/release.py`). On a
clean clone of 9019cd1, `.ci/run` with an empty HOME took 7 minutes 58
seconds while one synthesis ran beside it: synthesis 242 s, the testbench
build 104 s, the CI set 349 s on 10 jobs, the planted faults 193 s (5 of
5 caught), pack 12 s, lint 22 s. No CI run was moved to the long set.

`.ci/run` again on a clean clone of fbb8994 with an empty HOME: 8 minutes
6 seconds, while the release run's coverage stage ran beside it on 4
cores. Stage times: synthesis 216 s, testbench build 76 s, CI set 394 s on
10 jobs (46 of 46), planted faults 172 s (5 of 5), pack 11 s, lint 17 s,
model tests 16 s, Python tests 38 s. On a clean clone of 0cf9b5c, with
nothing else running, it took 9 minutes 22 seconds, 11 of 11 stages
passing.

## Release run

`make release` on a clean clone of a329910 (`runs/release`): the long set
19 of 19 in 639 s on 4 jobs, every `worst_density` band exact with no
fault; coverage 94.6% (1,753 of 1,854 lines) over the CI set, 46 of 46
passing under coverage; the netlist smoke test `id` and `smoke` passing
(both bands of `smoke` exact, 1,081 s); the four-state run 19 of 19
outputs known; the settle check caught with the settle shortened to 2 in
5 of 6 runs.

## Band control unit bench: the lost bin_done

`tb/unit/band_ctrl/run.sh` gained the case `sram_down_at_done` (design
review R27): the SRAM goes down for 40 cycles from the cycle of band 0's
`bin_done`, with six bands queued. On 1605f2c's band control all cases
pass; bands 0 and 1 are lost and bands 2 to 5 render whole, and both
halves are free at the end. Run against the band control of 05fd58d
(`run.sh /tmp/band_ctrl_05fd58d.sv`, the file taken with `git show`), the
case fails: `sram_down_at_done: halves left in states 0 and 1`, one half
still loading because its `bin_done` came while the SRAM was down.

## Release 1.1: the units changed for timing

`.ci/run` on a clean clone of 97ca954 with an empty HOME: 7 minutes 35
seconds, 11 of 11 stages passing, while the release run's coverage stage
and one routing seed ran beside it. Stage times: synthesis 220 s,
testbench build 86 s, CI set 349 s on 10 jobs (46 of 46, `tritone_refused`
and `reset_link_between` among them), planted faults 172 s (5 of 5
caught), pack 12 s, lint 22 s, model tests 17 s, Python tests 42 s. No CI
run was moved to the long set. On a clean clone of 18efb6c, whose RTL is
97ca954's, with nothing else running: 6 minutes 1 second, 11 of 11 stages
(CI set 286 s, planted faults 143 s, synthesis 189 s).

The units changed in 93c884e to 97ca954 keep their port behaviour, which
`scripts/port_trace.py` checks against 65aed12's tree: on 0e54a33, 20 tests
(smoke on seeds 1 and 2, stalls, the resets of core, SRAM, link and
receive clock, lost and repeated begins, band errors and truncation,
malformed figures, the error case file, a directed run, the pause
timeout, lost line sync, refused table writes, frames, load errors and
the refused tri-tone enable) with 30 of 30 unit recordings equal in
each; on 568132a 12 of them, and on 97ca954 six (smoke 1 and 2, stalls,
the SRAM and core resets, directed 5), all equal. The ports added on the
way (band control's `sched_abort`, the clipper's `dec_ready_next`, the
canceller's `ready_next`) are reported and left out of the comparison.
The binning bench (`tb/unit/binning/run.sh`) on 93c884e, b22759a and
568132a prints the same lines as on 65aed12, rates in cycles included,
but for the source line of one assertion message, and catches all its
planted faults. The band control unit bench passes on b22759a. All 17
of its mutants are caught on b4e2edb's band control as on 65aed12's, with
the same first error (`tb/unit/band_ctrl/mutants.py`, four patterns moved
to the new source); on b22759a's, which adds the `sched_abort` copy, only
`no_dead_abort` and `flush_both` were run again, both caught. The host
mutants (7) are caught on the new host files as on 65aed12's.

## Release 1.2: bin fetch behind register slices

On the working tree of 3f3f2ba, before the commit, the CI set passed 46
of 46 (382 s on 8 jobs) and the long set 19 of 19 (293 s on 8 jobs). The
release run of c52e401 repeats the long set (19 of 19).

`make unit-skid` runs the register slice's own bench
(`tb/unit/skid/run.sh`): at widths 1 and 36, 80,195 cycles each, about
35,000 words in, 34,000 out and 700 flushed, no error; the planted
combinational `in_ready`, the spare word overwritten, the spare word
dropped and a clear that keeps the spare are each caught (first messages:
"inputs moved between edges", "spare not moved up when the sink took a
word" twice, "clear with 2 held"). The faulty copies are built with
`SYNTHESIS` defined, so the module's own `in_ready` check does not catch
them first. The bench takes 26 to 75 s, depending on the load.

Link control now registers its compare of the settings with the word last
sent. The assertion that the handshake is not ready in the two cycles the
compare lags was seen to fire: with the handshake's `src_ready` freed of
`req` in a copy of the tree, `smoke --seed 1` stopped with 12 assertion
failures ("settings handshake ready within two cycles of a send"), while
the 128 frames were still exact. The SRAM queue's new check that its
credit matches its outstanding count fired the same way, at 2,952.6 us of
`smoke --seed 1`, with a copy whose count does not rise on a read.

`.ci/run` on a clean clone of c52e401 with an empty HOME, beside that
commit's release run: 837 s (13 minutes 57 seconds), 12 of 12 stages, the
longest the CI set (676 s on 10 jobs) and the planted faults (272 s, 5 of
5 caught).

On ca8d14a, whose scheduler sends its tokens through register slices,
the CI set passed 46 of 46 and the long set 19 of 19 on the working tree
before the commit, and `.ci/run` on a clean clone with an empty HOME,
beside that commit's release run, took 625 s (10 minutes 25 seconds), 12
of 12 stages (CI set 508 s on 10 jobs, planted faults 263 s, 5 of 5).

On a clean clone of 407fc56, which has the RTL of ca8d14a, with nothing
else running: 336 s (5 minutes 36 seconds), 12 of 12 stages, the planted
faults 131 s.

## I/O smoke benches in CI

The last submission of release 1.2 failed CI after 155 s: the machine's
disk was full of earlier run folders, so `py-test` could not make its
temporary folders and the testbench and synthesis stopped. Nothing in the
tree was at fault. With the folders removed, `.ci/run` on a clean clone of
4380644 with an empty HOME passed 12 of 12 stages in 347 s.

`rtl/io/smoke/run.sh` had been run by hand only, and two of its checks had
broken unseen. Its `link_nominal` case lost the first pixel of each row
(pixel 1023 of lines 0 and 8 unknown, both slots short of full, 9 of 11
frames good), because the bench wrote pixels from the cycle after its
claim pulse, and the band buffer has registered the claim since release
1.1, so the slot takes pixels only from the second cycle after the pulse.
The bench now waits that cycle, and `doc/spec/link.rst` states the claim's
latency. The unit lint of `sram_ctrl` failed on `core_live_n`, which gates
the ready outputs as well as resetting flops. The chip lint waives it, and
the unit lint now carries the same waiver. The script runs in about 15 s
and is a CI stage (`make io-smoke`), so such a break now fails CI.

`.ci/run` on a clean clone of c696582 with an empty HOME, while a chip
synthesis ran beside it: 357 s, 13 of 13 stages, `io-smoke` 13 s.

## A third BAND_BEGIN held

`begin_held` (CI set, seed 60) clears CONTROL bit 0, loads two bands, then
sends a third with a CONTROL write and a register read behind it. On
379afa7 it passes in 71 s (20.9 ms simulated): the read gets no reply for
3 ms while STATUS frames go on with both halves ready, band 0 is faulted
from its first line (64 lines), the read then returns CONTROL bit 0 set,
and bands 1 and 2 are exact. On a copy of band control whose open does not
wait for a free half, the test fails ("the register read behind the held
BAND_BEGIN was answered", band 0's lines not faulted).

`.ci/run` on a clean clone of 379afa7 with an empty HOME and nothing else
running: 344 s, 13 of 13 stages, the CI set 47 of 47 in 280 s on 10 jobs.

## A frame cut by a reset of the receive MAC

An rx reset asserted inside a frame and released while the PHY was still
sending it let the MAC leave reset in IDLE with RX_DV high. Where the
rest of the frame held a 0x55 byte followed by 0xD5, the MAC took them for
a preamble and delimiter, ran the remainder as a frame and counted an FCS
error, where the interface drops a cut frame without a count. A core reset
holds the MAC too and did the same. The byte capture after the IDDRX1F
cells now has no reset, and a register beside the MAC, clocked through
its reset, notes whether the line is past its preamble. The MAC leaves
IDLE for DISCARD when RX_DV is high on a line already past its preamble,
so it waits for RX_DV to fall (d664568). A frame still in its preamble at
the release is received as before, which keeps the first-cycle access of
`reset_rx` and `reset_core`.

`reset_rx_in_frame` (seed 84) and `reset_core_in_frame` (seed 85) hold the
reset inside a 201-entry REG_WRITE whose ID entries are 0xD5D5D5D5 or
0x555555D5, six draws each, and check every counter and the reads that
follow. On the RTL of afd3b43:

    ERROR  73.659 us: draw 0, after the rx reset inside a REG_WRITE: counter RX_FCS_ERRORS changed by 1, expected 0
    FAIL reset_rx_in_frame: seed 84, 0.38 ms simulated in 1.6 s, 2 errors
    FAIL reset_core_in_frame: seed 85, 0.33 ms simulated in 1.6 s, 5 errors

| RTL | reset_rx_in_frame, seeds 1 to 20 | reset_core_in_frame, seeds 1 to 20 |
|---|---|---|
| afd3b43 | 20 fail, RX_FCS_ERRORS 1 only | 20 fail, RX_FCS_ERRORS 1 only |
| d664568 | 20 pass | 20 pass |

LINE_WATCHDOG and ID always read right on both trees, so the cut frame was
never carried out. On d664568 `reset_rx`, `reset_core`, `id` and `smoke`
pass with their list seeds, and `make -C tb/top netlist` passes `id` and
`smoke` on the synthesized netlist (52,071 TRELLIS_FF, 33,383 LUT4; smoke
1,030 s). `.ci/run` on a clean clone of cb5a2cb with an
empty HOME: 7 minutes 52 seconds, 14 of 14 stages, the CI set 63 of 63.

The four-state run (`make -C tb/top reset4`) had stopped at elaboration
since the tri-tone RTL: Icarus cannot read `band_ctrl.sv` as written, and
the yosys rendition it falls back to held a `$bwmux` cell from the
scheduler's layer counts, for which Icarus has no model. The rendition now
runs `bwmuxmap` after `proc` (7afb140), and the run passes: 19 control
outputs known for 30 us.

## The frame FIFO's ring of frame ends

The frame FIFO keeps the end of each committed frame in a ring of sixteen
entries, and the reader takes the entry of the newest count it has seen.
Nothing checked that the reader takes an entry before the writer comes
back to it. `tx_fifo` now carries a simulation assertion that stops a run
when the reader takes an entry while the writer's frame count is fifteen
or more ahead of it, that is, fewer than two frame ends from writing the
entry again. The unit bench gains a run of 256 frames of one to three
bytes, which passes, and builds a copy with a two-entry ring, which the
assertion stops:

    %Error: tx_fifo.sv:191: Assertion failed in tb_tx_fifo.dut: tx_fifo: frame end 2 taken from the ring with the writer at frame 3
    tx_fifo: frames of one to three bytes pass
    tx_fifo: a two-entry ring is caught

`.ci/run` on a clean clone of 91ae60e with an empty HOME, beside four
nextpnr runs: 12 minutes 47 seconds, 14 of 14 stages, the CI set 63 of 63,
the Python tests 116 passed (five of them `make growth`'s), and the frame
FIFO bench's two new checks passing.

## Two faults that passed CI, and their tests

Two one-line faults passed every CI check on e8d0b67, both seen only at
the ports of `d2db_chip`. In `flash_ctrl.sv` the reset branch lost
`state <= IDLE`, so a core reset inside a flash transfer left the SPI
sequencer in SHIFT or SETUP while its counters, SCK and CS were reset.
After the release it clocked eight SCK pulses with CS high and dropped CS
for a few cycles with no clock. No test reset the core during a flash
command. In `fig_decode.sv` the steep-gap term read
`slope(ar) + slope(al) == -2`, so a record with +1/-1 sides and a gap of
h to 2h - 1 at its base, whose sides cross below its top, was rendered
instead of counted as malformed. The `malformed` test has one crossing
record, with a gap under h, which either form drops.

`reset_core_in_flash` (seed 86) puts a core reset in each kind of flash
transfer, six draws, and checks the pins from the reset to the next
command, a READ_ID written in the first RXC cycle after the release.
`sides_cross` (seed 87) sends records at the crossing bounds of all nine
pairs of side types and random gaps of the converging pairs, and checks
the counters and every pixel against the model. The RTL is unchanged.

| run | unmutated RTL | fault planted |
|---|---|---|
| `reset_core_in_flash`, seeds 86 and 1 to 20 | 21 pass, 18 to 29 s | seeds 86 and 1 to 10 fail, every draw caught twice |
| `sides_cross`, seeds 87 and 1 to 20 | 21 pass, 65 to 157 s | seeds 87 and 1 to 10 fail on FIG_MALFORMED, PIECES and pixels |

The sweeps ran eight or six at a time. The planted seeds are those of
the commits that added the tests (df8ad32, e1f812d). On the planted
flash copy:

    ERROR 361.898 us: draw 0: from the reset to the end of the next command's frame (605 ns after the release) CS fell 1 times and SCK rose 0 times with CS low a...

On the planted decoder copy 16 to 23 records a run get through, exactly
the +1/-1 ones with h <= gap < 2h:

    ERROR 3941.620 us: comparator: band 0 line 0 pixel 0 is 5598, model 2908

A command lost after the release does not show through the host path.
The stuck sequencer is idle again about 0.8 us after the release, and the
earliest command reaches the controller about 1.2 us after it. A reset in
the last cycles of a transfer, after its last bit, shows nothing on the
pins either, so the test keeps its reset within 24 ns of an SCK rise.

Both faults are rows of `tests/faults/reported.tsv`, which `make faults`
plants beside the drawn table. Before the tests existed, that run
reported both rows as "failed without a failing test" and exited 1. With
them both are caught (24.4 s and 90.7 s). `.ci/run` on a clean clone of
ee6846e with an empty HOME: 13 minutes 14 seconds, 14 of 14 stages, the
CI set 65 of 65 in 623 s on 10 jobs, the planted faults 7 of 7 in 423 s
(five drawn, two reported), synthesis 371 s.

## A flash command at the release of a core reset during an erase

On 9ba704b a core reset that fell inside the status reads of an ERASE or
PROGRAM left the part busy with an operation the controller no longer knew
of. The controller came out of reset idle, so the next command sent its
first instruction at once, and the busy part ignored it. A READ gave
0xFFFFFFFF, a READ_ID 0xFFFFFF, and an ERASE of another sector reported
done after the status reads saw the earlier erase finish, with nothing
erased. `reset_core_in_flash` had hidden this by waiting for the flash
model's busy flag before its READ_ID.

Commit 8a8d732 gives `flash_ctrl` a flag that the reset clears. While it is
clear, a READ_ID, READ, ERASE, PROGRAM or CRC first sends READ STATUS until
bit 0 reads clear, with FLASH_CONTROL bit 0 set, and then its own
instructions. Commands after that start at once as before, because every
erase and program already waits for the part before it ends. The flash
model now logs the first byte of every command with its busy bit.

`reset_core_flash_busy` (seed 88) makes six draws, three erases and three
programs of a sector A, with a core reset inside the first three status
reads and erase and program times of 300 and 150 us, so the part is still
busy at the release. The REG_WRITE in the first RXC cycle after it holds a
READ of another sector B or a READ_ID. The test checks the part's command
log (READ STATUS until ready, then the command alone), the values read, an
ERASE of B and every byte of the flash. A draw in which the part is ready
before the command reaches it fails. `reset_core_in_flash` now writes its
READ_ID at the release on every draw and checks the same command log.

| run | RTL of 9ba704b | RTL of 8a8d732 |
|---|---|---|
| `reset_core_flash_busy`, seeds 88 and 1 to 10 | 11 fail, 57 errors each | pass |
| `reset_core_flash_busy`, seeds 11 to 20 | not run | pass, 19 to 24 s |
| `reset_core_in_flash`, seeds 86 and 1 to 10 | 11 fail, 10 to 14 errors | pass |
| `reset_core_in_flash`, seeds 11 to 20 | not run | pass, 14 to 23 s |
| `flash_update` (26), `flash_power_cut` (27) | | pass |

The testbench sources are those of d407563 in every run, and the sweeps ran
six at a time. On the RTL of 9ba704b, seed 88:

    ERROR 188.064 us: flash: command 0x9f while an erase or program is running
    ERROR 199.677 us: draw 0 (program): the READ_ID after the reset reported done (FLASH_CONTROL 0x0) while the part is still busy
    ERROR 238.053 us: draw 0 (program): READ of 0x0be6d8 in sector B gave 0xffffffff, expected 0xac3233b2

On the old RTL `reset_core_in_flash` also fails on the draws where the part
was ready, because the READ ID then comes without a status read before it.

`.ci/run` on a clean clone of d407563 with an empty HOME: 14 minutes 44
seconds, 14 of 14 stages, the CI set 66 of 66 in 684 s on 10 jobs, the
planted faults 7 of 7 in 463 s, beside testbench builds and runs of this
work. Row 1 of the reported faults, the sequencer state left out of the
reset, is still caught by the changed `reset_core_in_flash`.
