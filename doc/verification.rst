Verification of the chip
========================

The top-level testbench runs ``d2db_chip`` in Verilator and surrounds it with
models of everything on the board: the host behind the PHY, the NoBL SRAM,
the comparator at the far end of the link and the configuration flash. Every
pixel that comes back over the link is compared bit for bit with the C++
model's render of the same band, and every counter that a test touches is
read back over the register bus and compared with what the specification
says it must count. The testbench is written from the specification alone.
It does not look inside the design, so it runs unchanged on the synthesized
netlist.

The testbench lives in ``tb/top``. It is C++ around the verilated model, with
its own scheduler instead of Verilator's timing mode, because that keeps a
band of 64 lines affordable in CI.

Clocks and time
---------------

Time is kept in femtoseconds. Each clock source is a group of outputs that
share one period and one frequency offset, at fixed fractions of the period
from the group's master edge.

.. list-table::
   :header-rows: 1
   :widths: 16 14 46 24

   * - Group
     - Nominal
     - Outputs and phase
     - Drives
   * - core
     - 112.5 MHz
     - ``clk_core`` (``--core-mhz``)
     - DUT
   * - sram
     - 150 MHz
     - ``clk_sram``, and ``clk_sram_cap`` 45 degrees later
     - DUT
   * - tx
     - 125 MHz
     - ``clk_tx``, and ``clk_tx90`` 90 degrees later
     - DUT
   * - link
     - 60 MHz
     - ``clk_link``, and ``clk_link90`` 90 degrees later
     - DUT
   * - rxc
     - 125 MHz
     - ``rgmii_rxc``, host data changing at 90 and 270 degrees
     - DUT, host
   * - comparator
     - 60 MHz
     - line sync and pause
     - comparator

The capture phase of 45 degrees is the one chosen in the SRAM controller
specification; ``--cap-phase`` changes it. Every group is offset from nominal
by up to 300 ppm (``--max-ppm``). The offset is a constant plus a sinusoid
with a period of 20 to 200 us, both drawn from the seed, so the offsets move
during a run and every crossing sees every phase relation. Core and sram come
from one PLL on the board, but we drift them independently, which is the
harder case for the crossings. The comparator runs on its own oscillator, so
line sync and pause arrive with no fixed relation to the link clock, as they
do on the real backplane.

The DUT is evaluated once per time point at which a DUT clock edge falls.
A model that samples a DUT output on a forwarded clock (``sram_clk``,
``link_clk``, ``rgmii_txc``, ``flash_sck``) takes the value it had just before
that edge. Inputs that change between edges, such as SRAM read data after
t\ :sub:`CO`, are set at their own time and seen by the next edge, so those
time points need no evaluation. Flops and memories start at zero, as GSR
leaves them on the device (``--random-init`` starts them random), and the
reset requests are held for 2 us with every clock running.

Models
------

Host
  The host builds Ethernet II frames to the board's MAC address with
  EtherType 0x88B5, the 8-byte header with a host frame number (hfn) that
  grows by one per frame, and the FCS. It sends them as RGMII with the clock
  centred in the data and the in-band status nibble (link up, 1000 Mb/s, full
  duplex) between frames, with a gap of 12 to 20 bytes. It holds back every
  frame that its credits do not cover (frame ``h`` only while
  ``h - last_hfn <= free`` from the newest STATUS) and, when no STATUS has come
  for 400 us, treats its unacknowledged frames as lost. It can lose a frame,
  repeat it with the same hfn, corrupt its FCS, cut it short with a good FCS,
  stop transmitting part way, or set RX_ER in it. It receives the board's
  frames on ``rgmii_txc`` and checks preamble, start delimiter, length, FCS,
  source address, EtherType and the 12-byte gap, and parses REG_REPLY,
  REFUSED and STATUS. The PHY's data path is not modelled, so frames flow
  whatever ``phy_rst_n`` shows.

SRAM
  The SRAM is 512K x 36 with random power-up contents. Address and control
  are sampled at each rising edge of ``sram_clk``. Write data are sampled two
  edges after their address. Read data are driven t\ :sub:`CO` after the edge
  that follows the address edge and so are valid at the second edge, as in
  the SRAM controller specification (``--read-edge 2`` moves them one edge
  later). Between t\ :sub:`DOH` and t\ :sub:`CO` the bus carries random
  data, so a capture at the wrong time fails. The part's figures are those
  of the SRAM pin budget (t\ :sub:`CO` and t\ :sub:`CHZ` 3.4 ns, t\
  :sub:`DOH` and t\ :sub:`CLZ` 1.5 ns). Every seed draws the FPGA output
  delay (2.0 to 3.2 ns), input delay (0.6 to 1.2 ns) and board flight (0.4 to
  0.8 ns) from the ranges of that budget. The SRAM sees every FPGA output
  after the output delay and the flight, and the input registers see the bus
  a flight and an input delay after the SRAM pins. OE# acts without a clock.
  The model fails a test on bus contention at the SRAM pins (any DQ driver
  of ours on while the SRAM drives), on a write whose data are
  not driven on every bit at their edge and on any command while the sram
  domain reset is asserted.

Comparator
  The comparator issues a line sync every line period (4,400 comparator
  clocks by default, 73 us, longer than the 68.5 us frame). A narrow sync is
  5 or 6 clocks high, and a wide sync 17 to 22 clocks, then 4 low clocks and
  the band number, 16 bits of 4 clocks each. The widths sit one clock inside
  the specified ranges because the board samples them with its own link
  clock. The comparator keeps track of which syncs the board can answer. A
  sync lost on the way and any sync while the link domain is in reset get
  no frame. A narrow sync while the board has no band open (after line 63,
  or after a link reset before the next wide sync) gets a faulted line of
  any numbering, and a request in flight across a core reset may get no
  frame. A frame that names a later request reports every request before
  it as missing. It
  drives pause from a schedule. On the receive side it samples
  ``link_d`` on both edges of ``link_clk``, checks 1.5 ns of setup and hold
  around each edge, finds a frame after at least one idle word, and checks
  the start word, the CRC-16, the reserved bits of word 2, the band and line
  numbers, the fault flag and every pixel. It matches each frame to the
  oldest sync that the board can have seen, so every requested line must
  come back exactly once and in order. It also fails a frame that starts
  more than 16 clocks into a pause.

Flash
  An SPI NOR part in mode 0 with read ID, read, fast read, write enable
  and disable, status with WIP and WEL, page program, 4 KB and 64 KB erase.
  The flash tests load its size and BP bits from the flash layout file, and
  block protection then covers the golden image and the jump sector. The
  status register is locked, as with WP# strapped. Program
  and erase take 20 and 60 us here instead of milliseconds. The model can cut
  power at a random point inside the Nth erase or program, leaving every
  byte of that step between its old and new value, and then ignores the bus
  until power returns. It reports a chip select raised mid-byte, an unknown
  command and a command other than status while busy. It also logs the
  first byte of every command together with its busy bit at that moment.

PHY management
  A clause 22 slave at PHY address 1 with registers 2 and 3 holding an ID.
  It checks the preamble, start and op code, an MDC period of at least 400
  ns, 10 ns of setup and hold around each rising edge while we drive, and
  that we never drive while it does. MDIO is pulled up when nobody drives.

Reference
  Tables and settings come from a ``.tab`` and a ``.set`` file. By default the
  testbench writes synthetic ones per seed into ``build/tb/data``: every
  table point is a smooth step times ``D_k`` plus up to 1,500 of noise, so
  every address maps to a distinct value, and the saturated corner of all
  three tables is exactly ``D_k``. ``--tab`` and ``--set`` load others. The
  host sends the same file bytes that the model loads, and each band's image
  comes from ``d2db::render_band``. Which bands fault is decided by the
  testbench from the band rules of the message specification, not by the
  model and not by the design.

Checks common to every test
---------------------------

Besides its own checks, every test ends by reading ``MEMORY_CONFLICTS``
(must be zero) and ``ID``, and fails on any link CRC error, any bad frame
from the board, any SRAM protocol error, any setup or hold violation on the
link or RGMII outputs, any flash protocol error and any time-out. It also
fails when an assertion of the RTL has fired. Verilator is told not to stop
on a failed assertion, so the test runs to its end, and the count of
failures is reported there with the ``%Error`` lines in the log. A test
fails when it reaches its simulated-time or wall-clock limit, and a test
whose binary is missing fails in the runner.

The RTL build also binds four checks of ``tb/top/checks.sv`` into the
design, which the netlist build goes without because the netlist keeps no
unit hierarchy:

* The settle check. Band control trusts ``rend_idle`` only once its settle
  count has run out after a start or an abort, and relies on bin fetch and
  the scheduler taking the event into their own registers first. The check
  follows those registers and fails the test in the first cycle in which
  band control would act on a ``rend_idle`` that bin fetch formed before
  the registers held the event, whatever its value. The log ends with the
  number of such first looks checked. ``scripts/settle_fault.py`` builds a
  copy of the tree with the settle shortened and requires the check to stop
  at least one of six CI runs that start and abort renders; the release
  runs it with a settle of 2.
* The band act check: band control's registered copies of its CRC counter
  compares equal the compares in every cycle, no act meets a fault of the
  band being loaded, and no two acts follow each other.
* The FIFO address check: every asynchronous FIFO's copy of its read
  address equals its read pointer in every cycle.
* The layer unit check. It follows the tokens that the render core takes
  from each group and fails the test when a token carries another layer
  or place than its unit, when a layer-1 unit keeps no vertex, or when the
  unit after a layer-1 unit is not the layer-0 unit of the same place. It
  tells the testbench of every closed unit, of where each abort found the
  two groups, and of every run of cycles in which a read of bin fetch waited
  behind a write of the binner. A test also fails when a group is left with
  a layer-1 unit and no layer-0 unit at its end.

Tests
-----

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Test
     - What it checks
     - Rule or review row
   * - ``selftest``
     - The models on their own: CRC check values, a host-to-host RGMII loop
       with a bad FCS and a cut frame, credits, comparator frames with a
       wrong pixel, a wrong CRC, a wrong line, a missing idle word and a hold
       violation, an SRAM write/read sequence at both read latencies with
       contention, undriven write data and a command in reset, the flash
       with protection and a power cut, record classes against the model,
       and clock drift limits. Each bad case must raise its error.
     - all models
   * - ``id``
     - ID, VERSION, 0xBAD0ADD5 for undefined addresses, a write to ID
       ignored, a read-write register read back, STATUS counters equal to the
       REG_READ values, rx link bit set.
     - "Registers"
   * - ``smoke``
     - Table load, two short bands with every figure kind (rectangles, all
       nine side-type pairs, triangles, a 45-degree edge leaving a bin on its
       right, stripe and band edges, a figure outside the stripe, one-q
       figures, a pad taller than the band, contacts, line-space). Every
       pixel exact, and FIGURES, PIECES, BANDS_RENDERED, LINES_SENT and the
       error counters.
     - "Clipping", R2
   * - ``case``
     - Every band of a ``.case`` file from ``tests/cases`` in its order, each
       exact, or faulted where the model's binning overflows a bin. FIGURES,
       FIG_MALFORMED, FIG_DEGENERATE and BANDS_RENDERED as the model counts
       them. CI runs ``ci_short`` and ``ci_errors``; the acceptance and
       worst-density files run outside CI, the latter at the real line
       period.
     - "Figure record", "Clipping"
   * - ``stalls``
     - Comparator pauses after syncs, one starting mid-frame, host pauses,
       and a third band sent while both halves are busy, so that the host is
       held back by its credits. Every pixel exact, RX_OVERFLOWS zero.
     - "Credits", "Return pairs", R7, R14
   * - ``malformed``
     - A band with every malformed rule and every degenerate case spread
       among good figures. FIG_MALFORMED and FIG_DEGENERATE exact (the
       testbench's own classification, which must agree with the model),
       pixels exact, no fault.
     - "Figure record"
   * - ``sides_cross``
     - Two short bands with about 180 records each at the crossing bounds
       of all nine pairs of side types, at heights from 1 q to 16 pixels:
       the gap at the top 1 q short of what the sides need, exactly that
       and 1 q more, and at the bottom ``xl = xr + 1`` and ``xl = xr``. Also
       random gaps up to twice the need for the converging pairs, +1/-1
       records with gaps of 2h - 1 to 2h + 1 at heights over 2^18 q, and
       the tallest record the fields hold with its sides crossing half way.
       The legal records lie 2 pixels apart. FIG_MALFORMED, FIG_DEGENERATE,
       FIGURES_COUNT and PIECES exact (the testbench's classification must
       agree with the model), every pixel exact. Fails on a decoder that
       closes the gap of +1/-1 sides by h instead of 2h.
     - "Figure record"
   * - ``begin_lost``
     - BAND_BEGIN of band 0 with a bad FCS. Band 0 becomes a faulted
       placeholder, its other messages are strays, band 1 is exact.
     - "Bands", R8
   * - ``begin_repeated``
     - BAND_BEGIN repeated mid-band, after BAND_END, and duplicated on the
       wire. Three duplicates counted, both bands exact.
     - "Bands", R8
   * - ``table_write_refused``
     - While band 0 renders: LOAD_BEGIN, a TABLE_WRITE of zero words and a
       WEIGHT0 write. Three REFUSED replies naming the right type and hfn,
       REFUSED +3, tables still valid, both bands exact with the old tables.
     - "Table loads", R10
   * - ``table_frame_lost``
     - One TABLE_WRITE frame with a bad FCS. LOAD_END refused, LOAD_FAILURES
       +1, tables invalid, the band sent then comes back faulted; a second
       load works and the next band is exact.
     - "Table loads", R13
   * - ``wide_sync_lost``
     - The wide sync of band 1 arrives as a narrow one. Band 1 gets no
       frame, bands 0 and 2 are exact.
     - "Return pairs", R12
   * - ``sync_lost``
     - A narrow sync of band 0 is lost. SYNC_LOST +1, band 0 exact up to the
       loss and faulted after it, band 1 exact.
     - "Return pairs"
   * - ``pause_timeout``
     - A pause of 3,600 clocks against a PAUSE_LIMIT of 3,000. PAUSE_TIMEOUTS
       +1, band 0 faulted from then on, band 1 exact.
     - "Return pairs"
   * - ``band_errors``
     - A lost FIGURES message (sequence gap) and a BAND_END with a wrong CRC
       fault their own bands only.
     - "Bands"
   * - ``band_truncated``
     - A FIGURES frame cut short with a good FCS, and a band whose END never
       arrives before the next BEGIN.
     - "Bands"
   * - ``reset_core``, ``reset_sram``, ``reset_tx``, ``reset_rx``, ``reset_link``
     - One domain reset for 0.2 to 3 us while band 0 is on the link and band
       1 is on the wire. No line is ever corrupt, ID reads back right after
       the release, and band 2, sent after the reset, is exact. The port of
       the domain must take nothing while it is in reset and must work from
       the first cycle after it: for rx a whole REG_READ is sent inside the
       reset and must get no reply, and the next frame starts in the first
       RXC cycle after the release; for link a sync starts in the first
       comparator clock after it and must get no frame, because the
       decoder listens only after 68 low clocks; for tx TX_CTL must stay low from two clocks
       after the assertion; for sram no command may reach the SRAM while the
       reset is asserted. The bands must show what the reset rules of the
       SRAM controller and link specifications say: the rendering band faults
       after an sram reset, a link reset raises SYNC_LOST and leaves the next
       band exact, rx and tx resets leave the rendering band exact, and a tx
       reset leaves both bands exact. After a core reset the host loads the
       tables again, because the reset clears them.
     - "Resets" of the SRAM controller and link specifications
   * - ``reset_rx_in_frame``, ``reset_core_in_frame``
     - Six draws each. The rx or the core reset is asserted 20 to 600 bytes
       into a REG_WRITE of 201 entries and released 1 to 100 byte times
       later, while more than 500 bytes of the frame are still to come. The
       first 200 entries write ID with 0xD5D5D5D5 or 0x555555D5, so the rest
       of the frame holds bytes that read as a preamble and delimiter, and
       the last one writes LINE_WATCHDOG. The frame must be dropped whole,
       no counter may change (after a core reset every counter but the
       frame counts reads 0), and the reads that follow after a 12-byte gap
       must be answered. Both fail on the MAC that tracked the line only
       outside its reset, with RX_FCS_ERRORS 1.
     - "Resets and RXC loss" of the host interface implementation
   * - ``rxc_stop``
     - RXC stops for 50 us in the middle of a FIGURES frame of band 1. Band 0
       exact, band 1 faulted, the rx link bit back afterwards, band 2 exact.
     - "Clocks and resets"
   * - ``frames``
     - A bad FCS, another EtherType, another destination, a runt, a frame
       over 1,518 bytes, REG_WRITE, REG_READ and LOAD_END bodies of the
       wrong length, an unknown message type and a frame with RX_ER. None
       has any effect; RX_FCS_ERRORS +1, RX_DROPPED +3, RX_LENGTH_ERRORS +5.
     - "Frames"
   * - ``load_errors``
     - A TABLE_WRITE outside a load is refused; inside a load a write to a
       table that does not exist is refused and fails the load, so its
       LOAD_END is refused too. REFUSED +3, LOAD_FAILURES +1, tables
       invalid; a load after it works.
     - "Table loads"
   * - ``mdio``
     - A PHY register write and read through MDIO_COMMAND, a read of an
       absent PHY giving 0xFFFF, and the PHY interrupt in PHY_CONTROL.
     - MDIO registers of the interface description
   * - ``directed``
     - The 16 directed cases of the band specification, one run each
       (``--directed N``), with bands 10 to 12 or 13 and the outcome and
       counters that its table gives. A narrow sync with no band open must
       be answered with a faulted line, as that specification settles.
     - "Directed cases" of the band specification
   * - ``flash_update``
     - Flash ID, a reboot refused before any check, erase, two pages,
       read back, a program and erase of the top sector below the lock,
       erases of the golden image and jump sector that change nothing,
       CRC read back and the reboot driving PROGRAMN.
     - R9
   * - ``flash_power_cut``
     - Power cut inside the erase and each page program in turn; after each
       the golden image, jump sector and jump record are unchanged and the
       interrupted image fails its CRC,
       so the reboot is refused. A full update then passes.
     - R9
   * - ``reset_core_in_flash``
     - Six draws, a core reset in each of a CRC read, an erase's write
       enable or command, an erase's status poll, a program's command or
       data, a program's status poll and a READ_ID. The reset falls up to
       24 ns after a drawn SCK rise and lasts 20 ns to 3 us. CS must be
       high and SCK low 10 ns into it, and neither may move until the next
       command. A REG_WRITE that starts in the first RXC cycle after the
       release sets the flash registers and a READ_ID, whether or not the
       part is still busy. Up to the end of that READ_ID the part must
       receive READ STATUS until it reports ready and then READ ID, with one
       CS fall per command, 16 SCK rises per READ STATUS, 32 for the READ ID
       and none with CS high, and the ID must read EF 40 18. Verified and
       reboot refused read clear, a REBOOT is refused, and a CRC then
       verifies. An erase or program that the part had taken completes, and
       no other byte changes. Fails on a sequencer whose state the reset
       does not clear, which clocks SCK with CS high after the release, and
       on a controller that sends the READ ID without reading the status
       first.
     - "Resets" (core) and "Flash and PROGRAMN" of the interface description
   * - ``reset_core_flash_busy``
     - Six draws, three with an ERASE of a sector A and three with a PROGRAM
       of a page of A, where A and a second sector B are drawn from 0x001000
       to 0x0BEFFF and hold drawn bytes other than 0xFF. A core reset of 20
       ns to 3 us falls up to 24 ns after a drawn SCK rise of the first
       three READ STATUS transfers. Erase and program take 300 and 150 us in
       this test, so the part is still busy at the release and when the next
       command reaches it, and a draw that misses this fails. A REG_WRITE
       that starts in the first RXC cycle after the release writes a READ of
       a drawn word of B after an erase, or a READ_ID after a program, which
       a READ of B then follows. The part must receive READ STATUS until it
       is ready and only then that command, FLASH_CONTROL bit 0 must not
       clear while the part is busy, and the reads must give EF 40 18 and
       the bytes of B, the first in bits 7:0. An ERASE of B then leaves A
       erased or programmed, B erased and every other byte as it was, and
       the part reports no command while busy. Fails on a controller that
       starts idle after the reset, whose first command the busy part
       ignores, so a READ gives 0xFFFFFFFF, a READ_ID 0xFFFFFF and the ERASE
       of B erases nothing.
     - "Resets" (core), "Layout and update" and "Requests that meet" of the
       interface description
   * - ``tritone_refused``
     - CONTROL bit 1 set while band 0 loads with nothing rendering, set
       again while band 0 renders, and cleared while band 2 renders, each
       as the first entry of a REG_WRITE whose other entries write
       PAUSE_LIMIT. All three messages get a REFUSED reply (REG_WRITE,
       reason 1, its hfn), REFUSED and CONTROL_REFUSED +3, CONTROL reads
       back unchanged and PAUSE_LIMIT takes its new value. A write of
       CONTROL's own value while band 0 renders is carried out. Bit 1
       written while both halves are free takes effect. Layer-1 figures
       show what the decoder used: malformed in bands 0 and 1, rendered
       with ``t_1`` in band 2. Every pixel exact.
     - "Requests that meet" and "Tri-tone masks" of the interface
       description, R39, R41
   * - ``reset_link_between``
     - A link reset of 0.2 to 3 us after the last line of band 0 and at
       least 2 us before the wide sync of band 1. Bands 1 and 2 exact,
       SYNC_LOST +1, no faulted line, no band fault, no underrun.
     - "Link reset" of the band specification
   * - ``reset_link_in_number``
     - Bands 0x1F4B and 0x1F4C sent, the link held in reset and released
       inside the band number of the first one's wide sync (seed 78 at
       clock 29, seeds 82 and 83 at a drawn point of the sync and number,
       with a drawn band). Two narrow syncs later get faulted frames from
       the link itself, no frame names a band that was never sent, the
       next band goes out with pixels, SYNC_LOST +2.
     - "Resets" (link) and "Return pairs" of the interface description
   * - ``settings_after_reset``
     - All 18 settings written with bits set above bit 17, read back as
       written, then a core reset of 3 to 40 cycles and every setting
       reads 0.
     - "Settings" and "Resets" (core) of the interface description
   * - ``reset_sram_underrun``
     - An SRAM reset 0.8 ms into a band's render with its first bin row in
       the band buffer and at most two line requests waiting. Lines 0 to 7
       exact, the rest faulted, BAND_FAULTS +1, UNDERRUNS 0.
     - "Serving lines" of the band specification
   * - ``reset_core_link_events``
     - A 90 us core reset with a narrow sync inside it, and a core reset
       while a frame goes out that ends inside it. No simulation assertion
       fires, the frame is finished, the sync gets no frame, and the next
       band renders.
     - "Resets" (core) of the interface description
   * - ``begin_held``
     - CONTROL bit 0 clear and both halves ready, then a third band, a
       CONTROL write setting bit 0 and a register read. For 3 ms the read
       gets no reply while STATUS frames go on with both halves ready and
       slots taken. Band 0 is faulted from its first line (UNDERRUNS +1,
       BAND_FAULTS +1, 64 lines faulted), then the read returns bit 0 set
       and bands 1 and 2 are exact.
     - "BAND_BEGIN while no half is free and no band can start" in
       ``doc/interface.rst``, design review R30
   * - ``tritone_bands``
     - Three tri-tone bands at a line period of 5,200 clocks, with ``t_1``
       drawn from the seed. Each part of ``t_1`` takes an end of its range
       one time in four, so that ``d_1`` saturates for some seeds. About
       half the figures of every kind are in layer 1. Each layer has
       figures across both stripe edges, across bin column and row edges
       with every pair of side types, across a bin corner and both band
       edges, and figures that share a side with one of their own layer and
       with one of the other. Bin (0, 0) of band 1 holds exactly 128
       pieces, 65 of layer 1 and 63 of layer 0. Band 2 loads while band 0
       renders, and some read of bin fetch must have waited behind a write
       of the binner. Comparator and host pauses as in ``stalls``. Every
       pixel exact, no malformed record, no fault.
     - "Layers" of the render core specification, "Tri-tone masks" of the
       specification
   * - ``tritone_disabled``
     - Two bands of the same kind with tri-tone off and ``t_1`` unlike
       ``t_bg``. Every layer-1 record is malformed (the testbench's count,
       the model's and FIG_MALFORMED agree), and every pixel is that of
       layer 0 alone.
     - "Figure record", R39
   * - ``tritone_malformed``
     - With tri-tone on, a band with every malformed rule, records whose
       coordinates are out of order (``y1 < y0``, ``xl > xr``, crossing
       sides) and every degenerate case, in layer 0 and again in layer 1,
       a layer-1 figure far outside the stripe and degenerate ones at the
       coordinate limits, all shuffled among good figures of both layers
       and sent in messages of nine records. FIG_MALFORMED and
       FIG_DEGENERATE exact, pixels of both bands exact, no fault.
     - "Figure record", acceptance of the tri-tone upgrade
   * - ``tritone_fault_between``
     - Band 0 holds the gap patch (below) in bin row 2. PAUSE_LIMIT is cut
       to four link clocks, and a pause starts as soon as the render core
       has closed a layer-1 unit there. The layer unit check must report
       that the abort found a group between the two layer units of a
       pixel, or the test fails. Band 0 exact up to the fault and faulted
       after it, PAUSE_TIMEOUTS +1, band 1 (with bin (0, 0) full of both
       layers) exact.
     - R36
   * - ``tritone_reset_sram``
     - As ``tritone_fault_between``, with an SRAM-domain reset of 0.2 to 3
       us instead of the pause. The abort must land between the layer units
       of a pixel, rows 0 and 1 of band 0 exact and the rest faulted, and
       band 1, sent after the reset, exact.
     - R36, "Resets" of the SRAM controller specification
   * - ``tritone_reset_core``
     - A core reset of 0.2 to 3 us while the render core is between the
       layer units of a pixel in the gap patch, band 1 ready behind band 0.
       The host holds a REG_WRITE of LINE_WATCHDOG and PAUSE_LIMIT and a
       REG_READ during the reset and starts the write in the first RXC
       cycle after the release. Both are carried out, CONTROL reads 0, and
       after a new load band 2 is exact with tri-tone on.
     - "Resets" of the interface description
   * - ``tritone_toggle``
     - A binary band, a tri-tone band and a binary band, with CONTROL bit 1
       written between them while both halves are free. The binary bands
       carry layer-1 records, which are counted as malformed. Every band
       exact, no refusal.
     - "Tri-tone masks" of the interface description
   * - ``tritone_version``
     - VERSION read before the load that sets tri-tone. Anything but 2
       fails the test at once, as the host must then send no tri-tone band.
       A tri-tone band follows and is exact.
     - R37
   * - ``worst_density``
     - Worst-density bands back to back at the real line period of 10,240
       clocks (6 Mpx/s). By default contacts, abutting squares and abutting
       45-degree parallelograms. With ``--patterns`` three bands of each
       named model pattern, at offsets (0, 0), (17, 43) and (96, 160) q
       against the bin grid. The long set runs it for the separate
       45-degree figures (``dots45``, ``dots45n``) and for the
       parallelograms 1 q short of abutting (``slant45-gap``,
       ``slant45n-gap``). ``--tritone`` sets CONTROL bit 1 for the tri-tone
       patterns of the model, and the long set runs ``slant45n-gap-tt-fig``,
       ``slant45n-gap-tt-line``, ``slant45n-gap-tt-bin``,
       ``tt-contacts-pads``, ``tt-lines-pads`` and ``dots45-tt-fig``. Every
       pixel exact, no underrun, no overflow, no band fault and no
       malformed record, so a tri-tone pattern without ``--tritone`` fails.
       Not in CI.
     - R4, R7, R11, "Rates and margins" of the specification

The memory rule of the render core (each memory sees at most one address
from the lanes of a group in a cycle) is covered by ``MEMORY_CONFLICTS``
staying zero and by the RTL's assertion in every test. The device's own
fallback to the golden image cannot be simulated; the flash tests show only
that the golden image and the jump record never change and that PROGRAMN is
never driven for an image that fails its check.

Faults between layer units
--------------------------

An abort must close the pixel unit, never only its layer unit (R36). The
dangerous moment is short: the scheduler has sent the last token of a
pixel's layer-1 unit and not yet the first token of its layer-0 unit. The
three tests that aim at it therefore build that moment and wait for it
instead of hoping that a fault finds it.

The gap patch (``stim::add_layer_gap``) covers bin row 2, columns 40 to 55.
A strip of abutting layer-0 slivers lies 930 to 958 q above the bottom of
the row, inside the region of each of its bins but just above the window
of the row's top line, which ends at 928 q. Layer-1 contacts on a 4 px pitch
near the bottom of the row are kept by every pixel unit. Each bin there
holds about 110 layer-0 and 6 layer-1 pieces, so every pixel unit sends a
short layer-1 unit and then scans about 55 words before it sends an empty
layer-0 unit. Nothing else of the band comes near the patch.

The test waits until the render core closes a layer-1 unit in the patch, in
a group whose previous layer-0 unit came at least 300 ns after its layer-1
unit. That second condition matters. The light bins before the patch fill
the unit queues, and until the combiner has caught up the render core takes
both layer units of a pixel in one burst, so the scheduler's gap does not
show at its inputs. The fault is raised at once. An SRAM reset reaches the
scheduler about 3 cycles later and a pause timeout, with PAUSE_LIMIT at four
link clocks, about 25 cycles later, both well inside the gap. The layer
unit check reports where the abort found each group, and
``tritone_fault_between`` and ``tritone_reset_sram`` fail unless at least
one group had closed a layer-1 unit and not yet its layer-0 unit.

``make -C tb/top abort-mutant`` (``tb/top/abort_mutant.py``) shows that
``tritone_fault_between`` catches a scheduler that gets this wrong. It
copies ``rtl/`` into the build folder and applies the named edit
``abort_closes_layer_unit_only`` to the copy of ``group_sched.sv``: after
an abort, only an open layer unit gets its empty last token, and the empty
layer-0 unit owed after a layer-1 unit is never sent. The script stops with
an error when either changed line does not occur exactly once. It builds
the testbench from the copy (``RTL_DIR``) and runs ``tritone_fault_between``
with its options from ``tests.list``. It passes only when the abort landed
between the layer units and the run failed in one of the two ways of R36:
the render core's layer assertion or a wrong pixel in the next band, or
lines of the next band faulted because the core waits for a partner that
never comes. It takes about three minutes.

Model checks of the render core
-------------------------------

The memory map and the group schedule of the render core are proven on the
model, where every offset can be tried, before the RTL sees them. These
tests are part of the model's test binary (``make -C model/cpp test``), run
in CI, and take about 17 s together.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Test
     - What it checks
   * - ``memory_map_as_written``
     - ``memory_address`` gives the map of "Table word and memories" of the
       format definition, written out again in the test, for all 15,680
       points, and the four points of its type +1 example.
   * - ``memory_map_capacity``
     - Every point lands in memory 0 to 15 at address 0 to 1,023, no two on
       one word, and every memory holds exactly 980 words at addresses 0 to
       979. A map of the test's own with rows padded to 32 and 64 words is
       one-to-one but reaches address 1,111, and must fail.
   * - ``memory_rule_quad_exhaustive``, ``memory_rule_pair_exhaustive``
     - For every type and every lane-0 offset that the scheduler can give
       a group, each memory sees at most one distinct address from the
       points that ``lookup_points`` returns for the group's lanes (lane
       ``j`` at ``dx + 64 j``). The offsets are lane-0 pixel centres
       against every vertex position in R, in steps of 1 q, so every
       fraction: ``dy`` from -928 to 928 q, ``dx`` from -928 to 736 q for
       the quad (lane 0 at column 0 or 4) and to 864 q for the pair. The
       model's deliberately broken map (colour from ``Iu - 1``) must give
       conflicts in both groups.
   * - ``memory_rule_saturated_lane``
     - The example of the format definition: a type 0 quad at ``dx = 300``
       is clean with the map and conflicts with the broken one.
   * - ``groups_worst_density_slanted``, ``groups_random_two_layers``,
       ``groups_random_layer_one_off``
     - Bands rendered bin by bin through ``schedule_group`` and
       ``render_group`` give exactly the sums and codes of ``render_band``
       for every assignment of pixel units to the groups: all quad, all
       pair, the claim order of the scheduler specification (with a unit
       costing its tokens and at least half the bin's pieces), and random
       tilings of each line by quads and pairs for three seeds. The bands
       are parts of the ``dots45`` and ``slant45n-gap`` patterns and random
       figures of every side type and both layers, on a q grid that puts
       edges and 45-degree sides on and next to window edges and corners,
       with tri-tone on and off. Every token has a lane bit and none of a
       lane the group lacks. The schedule without skips gives the same sums
       from more tokens. With ``cull_per_group`` the sums must differ.
   * - ``band_reference_own_rule``
     - The test's own sums for each pixel: every piece of its bin whose
       polygon, clipped to the pixel's open window, keeps an area adds its
       four corners with the model's ``lookup`` and ``accumulate``. They
       must equal ``render_band`` on a random band of 1,500 figures and on
       part of a ``dots45n`` band, and adding every piece of the bin must
       differ.

Readings the tests rely on
--------------------------

Most open points of the message specification are settled in the band
specification and the host implementation, and the tests follow them. These
remain the testbench's own reading. A design that reads them differently
fails the test, and the point is then for the specification to settle.

* REG_WRITE and REG_READ carry no entry count. The host repeats its last
  entry up to the minimum frame length, so it never depends on how padding
  is read.
* The count of LOAD_END counts table words only, while its CRC also covers
  the settings pairs. CONTROL is written after LOAD_END, outside the load.
* A board whose last hfn goes backwards (after a core reset) has restarted
  its count, and the host renumbers its queued frames from there.
* Every check of a counter also holds LINES_SENT and LINES_FAULTED against
  the frames with pixels and the faulted frames that the comparator
  received.
* A narrow sync with no band open is ignored in the link specification but
  answered by the link with a faulted line in the band specification, which
  settled it with the band protocol model. The tests follow the band
  specification (``orphans_answered`` in the comparator).

Running
-------

.. code-block:: text

   make -C tb/top build        # verilated testbench, build/tb/rtl/d2db_tb
   make -C tb/top ci           # self-test and every CI test, in parallel
   make -C tb/top long         # worst density and longer seeds, outside CI
   make -C tb/top coverage     # line coverage of rtl/ over the CI set
   make -C tb/top netlist      # smoke and id on the synthesized netlist
   make -C tb/top reset4       # four-state reset run in Icarus
   make -C tb/top abort-mutant # the scheduler's abort mutant, which tritone_fault_between must catch
   build/tb/rtl/d2db_tb --test smoke --seed 5 -v

``make ci``, the test command of the README, and ``make release`` run
their stages side by side through ``scripts/release.py``: lint, the pin and
crossing checks, the model and Python tests, the register slice's bench,
the I/O smoke benches,
the testbench build and the CI set, whole-chip synthesis and pack, and the
planted faults for CI; the
place-and-route seeds, the bitstream and flash image, the long set,
coverage, the netlist and four-state runs, the shortened-settle check, the
Murphi models, the model gate and the accuracy gate for a release. A stage
starts once the stages it needs have passed and enough cores are free
(``--cores``, 15), each has its log and a time limit, a stage whose input
failed is reported as not run with the reason, and ``summary.tsv`` in
``build/ci`` or ``build/release`` lists every stage with its result and
time. No CI run was moved to the long set to bring CI within twenty
minutes: running the stages side by side was enough (``runs/tb``), and
``MOVED_TO_LONG`` in ``tb/top/run_tests.py`` is empty.

The runner prints one line per test and ends with ``N passed, N failed``.
Logs are in ``build/tb/logs``. ``BUILD`` and ``MODEL_BUILD`` move the build
folders, ``RTL_DIR`` builds the testbench from another copy of the RTL, ``JOBS`` sets the number of tests run at once (15) and ``VJOBS``
the compile jobs of the Verilator build (8). ``tb/top/tests.list`` names
every run with its sets (``ci``, ``long``, ``netlist``), its wall-clock
limit and its options.
``tb/top/known_failures.txt`` lists the runs that fail on the design as it
stands, each with its cause. They stay in their sets and count as failures,
and the runner exits with an error when a run outside the list fails or a
listed one passes.
``make faults`` plants each row of two tables in its own copy of the tree
and fails unless the row's check fails there. ``tests/faults/table.tsv``
holds faults drawn by ``scripts/plant_faults.py draw`` from its fixed list
of operators. ``tests/faults/reported.tsv`` holds faults written by hand
that once passed every CI check, each with the CI test that now catches it
(``make fault-test TEST=name`` runs every CI run of that test). A reported
row also fails when its line is gone, its copy does not build or its test
did not run and fail.

Tests run from the repository root. ``--inject pixel``, ``--inject counter``
and ``--inject read`` plant a wrong expectation, and a test run with one of
them must fail. The results of the runs that decided something are in
``runs/tb``.

Register slice bench
--------------------

``tb/unit/skid/run.sh`` (``make unit-skid``, a CI stage) runs
``skid_buffer`` at widths 1 and 36 against a reference queue of two words:
random valid and ready patterns from always ready to stalls of 200 cycles,
clear pulses and resets at random points, and directed checks of latency,
throughput, occupancy and clear. Between clock edges it drives every input
through other values and checks that no output moves. It then plants four
faults in copies of the module (a combinational ``in_ready``, the spare
word overwritten or dropped, clear keeping the spare) and fails unless the
bench catches each. It takes under a minute.

Frame FIFO and line-sync decoder benches
----------------------------------------

``tb/unit/tx_fifo/run.sh`` (``make unit-tx-fifo``) runs ``tx_fifo`` with its
synchronizers on two unrelated clocks, frames of 60 to 300 bytes written
back to back while earlier ones are read. At every change of the value
that crosses to the reader (``u_commit.d``) it forces the synchronizer's
output, for one reader cycle, to each code that takes some of the changed
bits from the new value and the rest from the old, and checks that every
frame is read whole, in order and without a gap. On a commit pointer that
jumps a whole frame, 966 of 4,212 such samples gap a frame. A planted
wrong byte must be caught. A run of frames of one to three bytes brings the
writer as close as it can come to the ring entry that the reader takes.
An assertion in ``tx_fifo`` stops any run in which the reader takes an
entry while the writer is fewer than two frame ends from writing it again,
and it must pass these frames and stop a planted copy whose ring has two
entries.

``tb/unit/link_return/run.sh`` (``make unit-link-return``) drives
``link_return`` as the comparator does and releases its reset at each of
the 88 clocks from the rise of a wide sync to the end of its band number,
for eight band numbers. The two narrow syncs that follow must be answered
by the link itself, the next wide sync must open its band, and no request
may name any other band. It also checks that every sync is taken with no
reset, and that a planted wrong line number is caught. Both benches run
in the CI stage ``unit-tx-link``.

I/O smoke benches
-----------------

``rtl/io/smoke/run.sh`` (``make io-smoke``, a CI stage) lints the SRAM
controller, the band buffer and the link transmitter alone and runs two
Icarus benches with board delays on the pins. ``tb_sram_smoke`` drives the
SRAM controller against a NoBL part model with its output, flight and
input delays, at the nominal figures, a fast and a slow board and a read
latency of two. ``tb_link_smoke`` fills both band buffer slots, answers
line requests as band control would and decodes the link on both edges of
the forwarded clock. It checks every pixel and CRC of eleven frames, a
faulted line, a pause that outlasts its limit, a lost sync after the
watchdog and a link reset in mid-frame. Five negative cases (capture at
phase 0, capture at 90 degrees on a fast board, no write-to-read
turnaround, a wrong read latency in the model, one flipped link bit) must
fail. The whole script
takes about 15 seconds.

Four-state run
--------------

``tb/top/tb_reset.sv`` drives every clock at its nominal rate and phase,
holds every reset for 3 us, releases them one after another, and from 2 us
after the last release checks for 30 us that no control output of
``d2db_chip`` is X or Z: RGMII TXC and TX_CTL, MDC, the MDIO enable, the PHY
reset, the SRAM clock, strobes and DQ enables, the link clock, the flash
select and clock, PROGRAMN and the LEDs. Data buses are not checked. Where
Icarus cannot parse the RTL as written, the run uses the RTL as yosys writes
it after ``proc``, with the primitives left as black boxes there and taken
from the models of ``tb/prims/ecp5_prims.sv``.

Netlist run
-----------

``make -C tb/top netlist`` synthesizes ``d2db_chip`` alone with
``synth_ecp5`` and runs ``id`` and ``smoke`` on it with the LUT and
flip-flop models of yosys. Every other cell (DP16KD, MULT18X18D, ODDRX1F,
IDDRX1F and the rest) comes from ``tb/prims/ecp5_prims.sv``, the one copy
of the primitive models that the RTL runs use too, and
``tb/prims/netlist_cells.py`` takes those modules out of the yosys library so
that each is defined once. The netlist runs
about 30 times slower than the RTL. Synthesis takes about 5 minutes, the
Verilator build about 10 and ``smoke`` about 12, so the whole run takes
about half an hour; it belongs to a release, not to CI.

Port traces against an earlier tree
-----------------------------------

A change made for timing alone must leave every unit's ports as they were,
cycle for cycle. ``scripts/port_trace.py`` checks that on top-level tests.
It reads the ports of the main units (bin fetch, scheduler, band control,
binner, clipper, figure decoder, canceller, the host's frame builder,
counters, loader, parser and registers, link control, the SRAM queue, and
every handshake and asynchronous FIFO) with yosys, generates a recorder for
each that is bound into the unit, and builds the testbench twice, once
from each RTL tree. Each recorder writes the unit's outputs on every rising
edge of each of its clocks at which one of them changed. The script runs
the given tests on both builds and fails on any difference, a missing
recording or a test that fails on either tree:

    python3 scripts/port_trace.py --ref OLD/rtl --new rtl --out DIR "smoke --seed 1" "stalls --seed 3"

Inputs are not recorded, and the units outside the list (the render core,
the SRAM controller, the synchronizers) are not compared. An output
delayed by one cycle in the scheduler's idle flag is found on ``smoke``,
``stalls`` and ``reset_core``, which all pass on that tree.
