Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and saw only the requirements and the plan. They worked concrete cases
through it and recomputed its budgets. A second review of the plan added
rows R11 to R15, and rows R16 to R18 are faults found while the design was
built. The render core was then redesigned with six lanes in two groups and
sixteen table memories, because two lane pairs cannot reach the rate on
45-degree figures. That plan had one more review by reading and arithmetic,
which added rows R19 to R23. Rows R5, R6 and R15 belong to the earlier
sub-bank layout and are superseded by them. Rows R24 to R26 are faults of
the six-lane plan that its first place and route runs showed, and rows
R27 to R35 faults found while closing the core clock on the chip. Rows R36
to R41 belong to the tri-tone upgrade (below). Each row gives
the failing case, its severity, the fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A type +1 wedge varies wherever its slanted side crosses the window,
       so a 16-pixel square table clamps a vertex at d = (14.5, 7) to 0.635 D
       instead of 0.9998 D.
     - high
     - The 45-degree tables are indexed by sigma = dx - a dy and dy over
       \|sigma\| <= 14 and \|dy\| <= 7, with dy clamped while sigma is held.
     - ``test_every_reachable_lookup_subsampled``,
       ``test_saturation_at_far_corner`` and ``test_square_clamp_would_fail``
       in tests/python/test_tables_lookup.py; the d2db_optics lookup check
       over all 3,448,449 offsets per type (runs/accuracy); the 45-degree jog
       acceptance case.
   * - R2
     - Dropping every vertex right of the windows loses a type -1 vertex
       whose wedge reaches up and left. Pixel (7.5, 7.5) renders 1.00 D
       instead of 0.08 D.
     - high
     - A vertex is dropped only when its own wedge misses both windows.
     - Model test ``review_type_minus_one_wedge``, which also fails under the
       old rule; the ``case`` tests of the top-level testbench with figures
       crossing bin edges.
   * - R3
     - Bilinear tables at 1/4 pixel miss both accuracy bars on dense lines.
     - high
     - The lookup scheme was settled by the model's accuracy run: least-
       squares entries on the same bilinear hardware.
     - Accuracy gate (runs/accuracy): 0.242% peak and 0.027% RMS at worst on
       the five acceptance cases, both masks.
   * - R4
     - The rate budget counted the window area only, while straddling pieces
       keep their outside vertices.
     - high
     - Fan-in measured on worst-density cases, exact skips added, core clock
       moved to 125 MHz, no cycle lost at pixel-pair or bin switches.
     - Model rate gate (runs/model); scheduler benches in tb/unit/binning.
       The full-length ``worst_density`` run of the top-level testbench is in
       its long set and was not run for this record.
   * - R5
     - 36-bit table ports exist only with one read port, so 96 EBRs cannot
       serve two reads per sub-bank.
     - medium
     - Eight sub-banks of 2,048 words in 2048 x 9 true dual-port mode, 128
       EBRs.
     - Superseded by the sixteen memories of 1024 x 18 DP16KD (R21, R23).
       Synthesis utilization of the chip is in runs/pnr.
   * - R6
     - Clamping each lane alone lets lane A at dx = 7.125 and a clamped lane
       B put three reads on one sub-bank.
     - high
     - A saturated offset reads the boundary point alone with a zero
       fraction, and the colour comes from the full grid index.
     - Superseded by R23: the same clamping rule now has to hold for the four
       lanes of the quad and the two of the pair on sixteen memories.
   * - R7
     - A worst band sent at line rate outruns the binner and overflows the
       MAC buffers.
     - medium
     - Receive-buffer credits in every status frame.
     - Host model credits in every top-level test; ``stalls``. Worst-density
       bands back to back are the ``worst_density`` test of the long set, not
       run for this record.
   * - R8
     - A lost begin let the next band load in its place, and every later band
       went out one late.
     - high
     - Band numbers in every message, strict order, duplicates counted,
       skipped bands faulted as placeholders.
     - Top-level tests ``begin_lost`` and ``begin_repeated``; Murphi band
       protocol model (formal/murphi).
   * - R9
     - A flash update cut off after its first erase left no bitstream and no
       jump to the golden image.
     - high
     - Dual-boot layout with the golden image and jump sector locked by the
       flash's block protection.
     - ``flash_update`` and ``flash_power_cut`` run against the layout that
       scripts/flash_image.py writes and check the update flow, the reboot
       rule and that the golden image and jump sector survive every cut.
       tests/python/test_flash_image.py builds an image from two small
       bitstreams and shows the checker fail on thirteen bad images. The
       device's own fallback cannot be simulated.
   * - R10
     - Table writes accepted during rendering make one pixel sum span two
       tables.
     - medium
     - Table and settings writes are refused and counted while a band
       renders.
     - Top-level test ``table_write_refused``.
   * - R11
     - Abutting 45-degree parallelograms at the worst density keep about 86
       vertices per pixel pair, 5.2 Mpx/s at 112.5 MHz.
     - high
     - Coincident opposite vertices cancel in each bin, side pairs below and
       edge pairs left of the window are skipped. Abutting tilings then cost
       one token per pixel pair. Separate 45-degree figures and tilings with
       gaps still miss.
     - Closed by the six-lane core of R19 to R23: the model's rate gate
       with the quad and pair schedule gives 6.675 Mpx/s or more at
       112.5 MHz on every worst-density pattern (runs/model), and the long
       set of the top-level testbench renders separate 45-degree figures and
       parallelograms 1 q short of abutting at the line period without
       underrun (runs/tb).
   * - R12
     - One lost wide sync shifted every later band by one, because the link
       counted wide syncs.
     - high
     - The comparator sends the band number after each wide sync and the
       link loads it. A narrow sync with no band open is answered with a
       faulted frame and reported once as a lost sync, so the band after the
       lost one renders in time.
     - Top-level test ``wide_sync_lost``; Murphi band protocol model.
   * - R13
     - A lost table-write frame left a mixed table with every pixel marked
       good.
     - high
     - Table loads have a begin and an end with a word count and CRC, and
       rendering waits for a good load.
     - Top-level test ``table_frame_lost``.
   * - R14
     - Credits as increments leak on lost frames, and credits as free space
       overrun the buffer with frames in flight.
     - medium
     - Status frames carry the last frame number received and the free slots,
       and the host subtracts its own frames in flight.
     - Host model credits in every top-level test; ``reset_core`` for credits
       after a core reset.
   * - R15
     - The even-even sub-banks needed 2,075 words of 2,048.
     - medium
     - The zero row and column are not stored, so every sub-bank holds 1,960
       words.
     - Superseded by the memory map of R23, which keeps the zero row and
       column out and puts exactly 980 words in each memory.
   * - R16
     - Read data taken two edges after the address make a read followed by a
       write need the bus twice at one edge.
     - high
     - The controller uses the NoBL part's one-edge read latency and inserts
       one idle cycle after a write that a read follows.
     - SRAM model of the top-level testbench, which fails on bus contention;
       tb/unit via rtl/io/smoke/run.sh.
   * - R17
     - An I/O cell has one clock, so read capture and write data of one pin
       cannot use two clocks, and an active-high enable cannot pack.
     - high
     - All data registers of a pin run on the capture clock with a falling-
       edge stage for write data, and each pad takes its own active-low
       enable.
     - ``make pack`` on the whole design.
   * - R18
     - An SRAM reset alone during a render dropped reads that bin fetch still
       waited for, so rendering never ended.
     - medium
     - Bin fetch clears its owed reads while the SRAM side is in reset.
     - Top-level test ``reset_sram``; the case of a reset in mid-render is
       not yet a directed test.
   * - R19
     - With culling decided per lane group, a pixel depended on the group
       that rendered it. A piece whose type -1 left side runs from (9.5, -2)
       to (7.5, 0) relative to pixel 1 misses the windows of pixels 0 and 1
       and meets that of pixel 3. The quad keeps it for pixels 0 to 3, the
       pair drops it for pixels 0 and 1, and its two left vertices cancel
       only to the fit residual of the table, so pixel 1 changed with the
       schedule, which stalls and link pauses decide.
     - high
     - Each lane adds a piece only if the piece meets its own window, and a
       group skips a piece only when it meets none of its windows. A
       pixel's sum then depends on its own window alone.
     - Model tests in model/cpp/tests/test_schedule.cpp render bands under
       several quad and pair assignments and find every code identical, and
       find a difference with culling per group. Every top-level test, with
       stalls and drifting clocks, compares each pixel with the model.
   * - R20
     - The accuracy envelope of 24 multipliers per lane left no room for a
       separable lookup, which needs at least 12 more per lane, 216 for six
       lanes against 156.
     - low
     - The lookup scheme was already settled by the model as least-squares
       bilinear, so no candidate needs more multipliers. A lerp can move to
       about 60 LUTs, because its fraction has four bits.
     - Accuracy gate re-run with per-lane culling on the five acceptance
       cases, both masks (runs/accuracy).
   * - R21
     - The budget of the plan did not match its unit table. The LUT
       estimates add up to 58,700, not 47,000, and the EBR estimates to 176
       to 184.
     - medium
     - The estimates are 58,700 LUTs and 176 EBRs. The departure from 47,000
       is the arithmetic of two more lanes, and the floorplan is sized for a
       fill of 70 to 80%.
     - Utilization of the whole chip in synthesis and place and route
       (runs/pnr).
   * - R22
     - Bin tails took most of the margin. At the worst density the quad ran
       dry at cycle 1,010 of a bin with two pixels left, the pair finished
       at 1,116, and the rate fell to 6.45 Mpx/s at 112.5 MHz.
     - medium
     - The scheduler holds two bins, and a group with nothing left in one
       starts the next at once. The rate gate includes bin tails, and the
       core clock is 125 MHz unless the margin at 112.5 MHz is 10% or more.
     - Model rate gate with the real quad and pair schedule on every
       worst-density pattern at eight bin offsets (runs/model); worst-density
       bands back to back at the line period in the long set of the
       top-level testbench.
   * - R23
     - A separate saturated column G(w), read once per group, needs two rows
       per token for its w lerp while a group owns one port. A vertex 9
       pixels left of a lane at dy = 2 + 5/64 needs G(36) and G(37), so such
       a token takes two cycles or loses its interpolation.
     - medium
     - There is no G table. A saturated offset reads the boundary column or
       row with a zero fraction. The boundary column (Iu = 56 or 112) is the
       only stored point of its stripe of four, so another lane of the group
       reads that same point or a point of another colour.
     - Exhaustive model check of the memory map over every offset,
       fraction, type and lane of both groups, which fails on a broken map
       (model/cpp/tests/test_memory_map.cpp); the memory conflict assertion
       in the render core and the MEMORY_CONFLICTS counter, checked by every
       top-level test.
   * - R24
     - Six lanes with three lerp products each put 149 of the 156
       multipliers in use. The three multiplier rows of the device became
       the most congested routing, and neither the render core alone nor the
       chip routed (router2 still had 16,000 to 34,000 overused wires after
       80 minutes).
     - high
     - The middle product of each part, whose weight h has five bits, is
       built from shifted adds in the fabric. The core uses 101 multipliers
       and about 7,200 more LUTs.
     - Place and route of the render core alone and of the chip
       (runs/render, runs/pnr); the render core's unit bench, bit-exact
       against the model, with a planted fault in the new adds.
   * - R25
     - Each lane part reads one block of every memory and owns two
       multipliers per lane, but the placer spread a part's multipliers over
       the whole device, so every word, product and sum of a part crossed
       it.
     - high
     - A floorplan places the 16 block RAMs and 12 multipliers of each part
       in one of eight regions, and the combiner's five multipliers side by
       side in the free multiplier row.
     - Place and route of the render core alone and of the chip with the
       floorplan (runs/render, runs/pnr).
   * - R26
     - Signals that every part needs (memory port registers, lane controls)
       and the core reset each left one register for the whole device. Their
       nets took 8 to 13 ns of routing against a core clock period of
       8.89 ns.
     - high
     - The memory ports, the lane controls and the group controls pass a
       copy per half and per column of the device, then the block's or the
       part's own copy, and the parts' answers return the same way. A first
       version with two copies per part did not split the distance, because
       the placer put both beside the part. The core reset leaves through a
       leaf per unit. Each copy is one more register stage, which the
       groups' delay lines absorb, so the arithmetic and the rate are
       unchanged.
     - The render core's unit bench (bit-exact, nine planted faults) and the
       top-level testbench on every change; place and route of the chip
       (runs/pnr).
   * - R27
     - A loading half whose ``bin_done`` came while the SRAM was down, or in
       the cycle of a fault of its band, took the fault branch, and the
       ``bin_done``, which is not repeated, was lost: the half stayed
       loading and no band could use it again until a core reset. An SRAM
       outage longer than the binner's answer to CLOSE or ABORT is enough.
     - high
     - The loading half takes ``bin_done`` first and frees itself when a
       fault holds in the same cycle, as a fault before ``bin_done`` does.
     - Found by reading band control while adding its input registers. The
       band control unit bench's ``sram_down_at_done`` drops the SRAM for
       40 cycles from the cycle of the first ``bin_done`` and requires
       both halves free at the end and the later bands whole; it fails on
       the band control of 05fd58d (a half left loading). The band protocol
       model treats the two as events in either order, each freeing the
       half.
   * - R28
     - Band control, bin fetch, the band buffer, the figure decoder and the
       scheduler sit across the die from one another, and decisions taken on
       their signals in the cycle of arrival made the worst core paths of
       the seventh and eighth chip runs (8.5 to 10.8 ns of routing in
       9.9 to 12.3 ns paths against 8.89 ns).
     - high
     - Each of them registers the controls of the others as they enter;
       band control decides an act a cycle before it carries it out and
       keeps registered copies of its CRC counter compares; bin fetch takes
       a start from a registered busy flag; each lane group of the
       scheduler takes the abort from a kept register of its own; the
       settle before band control trusts ``rend_idle`` grows to four
       cycles. A token takes five cycles instead of four.
     - The top-level CI and long sets; the settle check and the band act
       check of ``tb/top/checks.sv``, with the settle shortened to 2 by
       ``scripts/settle_fault.py`` and caught; band control, bin fetch and
       the scheduler out of context at 150 MHz; the chip runs
       (runs/pnr).
   * - R29
     - The SRAM queue's read pointer also drives the Gray code that crosses
       to the core side, and was placed there, so on one seed of the eighth
       run its read address took 6 ns of routing to the queue's RAM and
       clk_sram missed by 0.02 MHz.
     - medium
     - Each asynchronous FIFO reads its RAM from a kept copy of the read
       pointer.
     - The FIFO address check of ``tb/top/checks.sv`` in every RTL run; the
       chip runs (runs/pnr).
   * - R30
     - A BAND_BEGIN that arrives while both halves hold ready bands and no
       band can start (a load open, tables invalid or CONTROL bit 0 clear)
       holds the parser, so the LOAD_END or CONTROL write that would let a
       band start waits behind it. Without line syncs the parser waits until
       a core reset.
     - medium
     - Not changed in this release. The interface document gives the
       outcome and the host's rule: no third band while the renderer cannot
       start one.
     - ``begin_held`` in the CI set: the read behind the held BAND_BEGIN
       waits until band 0 dies at its first line sync. Listed in the known
       issues of the README.
   * - R31
     - Band control and the record bus sit in the middle of the device,
       inside the render core, and router2 left the core clock's critical
       nets on detours round the congestion there: on seed 1 of the tenth
       run a net between slices three columns apart took 7.1 ns, and the
       chip reached 82 MHz where the placer had estimated 95 MHz. RTL fixes
       of the late paths only moved the limit to other nets in the same
       area.
     - high
     - The route uses router2's timing-driven rip-up (``--tmg-ripup``),
       which reroutes the nets of failing paths. The late paths of the
       tenth to twelfth runs were fixed as well, each unit keeping its cycle
       behaviour at the ports.
     - The chip runs (runs/pnr, twelfth and thirteenth runs);
       ``scripts/port_trace.py`` for the unchanged port behaviour.
   * - R32
     - Bin fetch formed ``rsp_ready`` for the SRAM response FIFO from the
       scheduler's ``pc_ready`` through its assembler, so one core cycle
       held the scheduler, bin fetch and the FIFO's read enable, pointer
       and credit count. On the release RTL it limited two of the three
       routed seeds (8.91 and 8.98 ns against 8.89 ns).
     - high
     - The read data enter and the pieces leave bin fetch through register
       slices of two entries, so every output of the unit is a register.
       A word reaches the assembler a cycle later; on the binning bench
       band 0 of every worst-density pattern takes as many cycles as
       before.
     - The register slice's unit bench with four planted faults; the
       binning bench's rates; the top-level CI and long sets; the chip
       runs (runs/pnr, fourteenth and fifteenth runs).
   * - R33
     - The canceller's four ways were written and read in one block, so
       synthesis kept the read of a bucket written at the same edge as the
       old entry and built read-first logic after each block RAM (a delayed
       write, an address compare and a multiplexer, 122 LUTs and 53
       flip-flops). That read is never used, and the multiplexer lengthened
       the block RAM's output path, 8.87 ns on one release seed.
     - low
     - The ways are marked ``no_rw_check``, which leaves such a read
       undefined.
     - The assertion ``issue_phase`` in every RTL run (no vertex issued at
       the edge of a stage 3 write); the sweep excludes an issue in the
       RTL; the binning bench and the top-level sets.
   * - R34
     - The SRAM queue formed its read credit from the outstanding count
       plus the read taken minus the response popped, two carry chains and
       a compare after a read request from bin fetch (9.00 ns on one seed
       of the fourteenth run).
     - medium
     - The count one up and one down and the compare one short of full are
       prepared from the register, and the read and the response only
       select.
     - A simulation check that the credit matches the count, seen to fire
       on a planted count; ``scripts/port_trace.py`` (unit outputs equal to
       the tree before); the chip runs (runs/pnr, fifteenth run).
   * - R35
     - Each lane group's two-entry output queue is held in flip-flops,
       which the placer puts beside the render core it feeds, while its
       write enable and data are formed in the scheduler at the bottom
       left. On seed 2 of c52e401 this path took 9.9 ns, 9.2 ns of it
       routing, and held the chip to 100.7 MHz.
     - medium
     - A register slice of two entries between each output queue and the
       lanes, so the queue stays by the scheduler and only the slice's
       registers cross. A token reaches the lanes a cycle later.
     - The binning bench's rates (one cycle more per band); the top-level
       CI and long sets; the chip runs (runs/pnr, sixteenth run).

Review of the tri-tone upgrade
------------------------------

The tri-tone upgrade changes the render core's schedule, so its plan had
one more independent review, by reading and arithmetic, with only the
requirements and the plan. The plan renders the two layers in time, as
layer units through unchanged lanes, rather than with a second accumulator
in every lane part. Counted at commit 0ea0ac8, that alternative grew lanes
and combiner by 9.995% of their LUT positions, at the limit of a tenth
rather than inside it. The review found two faults of high and three of low
severity, rows R36 to R40, and the plan was fixed for each. It also
checked these points and found them sound.

* The transmission is ``t_bg`` outside every figure and ``t_l`` inside a
  figure of layer ``l`` when the figures of the two layers do not overlap.
* The part queues and credits cannot deadlock, because the layer-0 unit of
  a pixel unit always follows its layer-1 unit in the same group's stream.
* The combiner still takes eight cycles a pixel, 14.1 Mpx/s at 112.5 MHz.
* The empty layer-0 unit that closes a pixel unit without layer-0 vertices
  costs about 1% at the worst density.
* A bin of 128 pieces fits both layer regions of a bin buffer.
* Pins, clocks, PLL settings and block RAMs are unchanged.

Row R41 was found later, while the interface specification was checked
against the register file. Tests marked planned did not exist when this
section was written, and the runs named here have not been made yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R36
     - A band fault (line-sync watchdog or pause limit) comes after the
       quad has closed the layer-1 unit of pixels ``px`` to ``px + 3`` and
       before their layer-0 unit closes. The layer-1 entries stay in the
       part queues and the unit queue. The combiner then pairs them with
       the first layer-0 entries of the next band, whose first pixels come
       out wrong although the band must start clean, or it waits for a
       partner that never comes and every later band faults.
     - high
     - An abort closes the pixel unit, never only its layer unit. An open
       layer unit is closed with an empty last token of its own layer, and
       a pixel unit whose layer-1 unit was sent always gets its layer-0
       unit, an empty one after an abort, so no queue holds a layer-1 entry
       without its partner.
     - Top-level tests ``tritone_fault_between`` and ``tritone_reset_sram``
       (planned), which fault a band, or reset the SRAM domain alone,
       between a pixel's two layer units and require every pixel of the
       next band exact. The render core's simulation assertion that the
       combiner never finds a layer-1 entry without the layer-0 entry of
       the same place behind it, which must be seen to fail on a copy of
       the scheduler whose abort closes only the layer unit.
   * - R37
     - An update is cut off, release 1.2 boots as the golden image, and
       the host sends a tri-tone job. Release 1.2 accepts CONTROL bit 1 but
       keeps no layer-1 sums, so every band renders without its second
       layer and its line frames carry no fault flag.
     - high
     - VERSION reads 2 in the upgrade and 1 in release 1.2. The interface
       specification requires the host to read VERSION after every reboot
       and to send no tri-tone band to an image below 2, and says what
       release 1.2 does with layer-1 figures.
     - Top-level test ``tritone_version`` (planned), which reads VERSION
       and renders a tri-tone band only on the upgrade. The host rules in
       the interface specification, "Tri-tone masks".
   * - R38
     - The plan said that the core uses 103 multipliers, while its own
       figure of 24 per lane gives 152 of 156.
     - low
     - The plan counts the lanes as built, 16 multipliers each with the
       middle product in shifted adds (R24). That is 96 in the lanes and 7
       in the combiner, 103 of 156.
     - Synthesis utilization of the upgrade (not yet run).
   * - R39
     - An attenuated phase-shift job carries one figure with its layer bit
       set by mistake, while ``t_1`` still has its reset value. Without a
       mode the figure would render as chrome and no error would be
       counted.
     - low
     - CONTROL bit 1 stays the tri-tone mode. While it is clear a layer-1
       record is malformed and counted, and a write that changes it is
       refused while a band renders.
     - Top-level tests ``tritone_disabled`` (planned), a layer-1 figure
       with tri-tone off, and ``tritone_refused`` (in the CI set since
       release 1.2), the mode written while a band renders.
   * - R40
     - The golden image is rebuilt byte for byte from the commit of
       release 1.2. Another yosys or nextpnr gives another bitstream, and
       the check of the golden image cannot pass.
     - low
     - The golden image is rebuilt with the tool versions of release 1.2
       and compared with the length and CRC of its bitstream in the
       release run of ca8d14a (1,687,346 bytes, CRC 0xf3e38f0d). The growth
       of lanes and combiner is measured in a run of its own.
     - The release run of the upgrade, which checks the golden image's
       length and CRC against the release 1.2 record (not yet run).
   * - R41
     - The host sets CONTROL bit 1 after the BAND_BEGIN of a job's first
       band, while that band loads and no band renders. The write was
       refused only while a band renders, so it is carried out in the
       middle of the load. The band's earlier layer-1 records are dropped
       as malformed and its later ones stored, without a fault, and the
       model, which has one mode per band, renders another image.
     - medium
     - A write that changes bit 1 is refused while either half is loading,
       ready or rendering, as well as while a band renders, so every band
       is loaded and rendered in one mode. The register file takes the
       half states from band control through a register.
     - Top-level test ``tritone_refused``, which writes the mode while a
       band loads with nothing rendering and requires the refusal
       (planned).
