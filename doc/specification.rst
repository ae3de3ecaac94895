firecrest-d2db renderer specification
=====================================

The renderer turns the fractured mask data of one 1,024-pixel stripe into the
image that the comparator expects from the camera. The host streams
trapezoids and register writes over gigabit Ethernet. Each trapezoid is
clipped against the region of every 8 x 8-pixel bin it can reach, and the
pieces are stored in the external SRAM one band of 64 lines at a time. Each
bin is then rendered by summing, for every pixel, the precomputed corner
integrals of four complex optical kernels at every nearby vertex. A combiner
turns the four amplitudes of a pixel into a 16-bit intensity, and the link
sends a finished line each time the comparator asks for one. Binary and
attenuated phase-shift masks have one kind of figure, and tri-tone masks
have figures of two layers ("Tri-tone masks").

The device is the LFE5U-85F, speed grade 8, in the CABGA554 package.

Data flow
---------

.. code-block:: text

   RGMII -> MAC rx -> receive buffer -> parser -> band control -> decoder
         -> clipper -> binner -> SRAM (half being loaded)
   SRAM (half being rendered) -> bin fetch -> group scheduler
         -> quad (4 lanes) and pair (2 lanes) -> combiner -> band buffer
         -> link framer -> LVDS
   parser -> registers, table loader -> 16 table memories
   status and replies -> MAC tx -> RGMII

The renderer has six lanes in two groups. The quad renders four adjacent
pixels of a line and the pair two, and each group takes one vertex token per
cycle from its own stream, which every lane of the group looks up at its own
offset. The group scheduler holds two bins. Within a bin the quad takes
pixel pairs two at a time from the front and the pair one at a time from the
back, and a group that finds nothing left moves on to the next bin at once,
so neither waits for the other at the end of a bin. Each lane adds a piece
only if the piece meets its own window, so a pixel's code does not depend on
which group rendered it.

Both groups read the corner tables from the same sixteen memories, the quad
on port A and the pair on port B. The memory map gives the lanes of one
group different memories in every cycle, or the same address where two
lanes share a saturated point ("Table word and memories").

Tri-tone masks
--------------

A tri-tone mask has figures of two layers, each with its own complex
transmission, and every figure record names its layer ("Layers and
transmission"). CONTROL bit 1 is the tri-tone mode. While it is clear the
decoder drops layer-1 records as malformed, and the renderer behaves
exactly as release 1.2.

We render the two layers one after the other rather than side by side, so
the lanes are those of release 1.2 with one accumulator per part. The
scheduler keeps a bin's layer-0 pieces at the bottom of its bin buffer and
its layer-1 pieces at the top, and sends each pixel unit as a layer-1 unit,
only when it keeps a layer-1 vertex, followed by a layer-0 unit. The lanes
take a layer unit like any other unit, and each layer unit takes one entry
of every part queue. The combiner reads both entries of a pixel and adds the
layer-1 term with two more multipliers in the same eight cycles per pixel,
so the render core uses 103 MULT18X18D (96 in the lanes and 7 in the
combiner). The scheduler is described in "Binning, bin fetch and group
scheduling" ("Group scheduler") and the lanes and combiner in "Render core"
("Layers"). The host's rules for the mode and for VERSION are in the
interface specification, "Tri-tone masks".

Rates and margins
-----------------

The camera sets 6 Mpx/s. A line of 1,024 pixels therefore lasts 170.7 us and
a band of 64 lines 10.92 ms.

=======================================  ===================================
quantity                                 value
=======================================  ===================================
core clock                               112.5 MHz
core cycles per pixel                    18.75
core cycles per band at the line rate    65,536 x 18.75 = 1,228,800
link clocks per line frame and gap       4 x (1,028 + 1) = 4,116
link frame time at 60 MHz                68.6 us, 40% of a line
worst figure data per band               5,000 x 16 bytes = 80 KB, 59 Mb/s
SRAM port at 150 MHz, 70% efficiency     105 M words/s
worst band SRAM traffic                  80 K to 140 K words written and read
=======================================  ===================================

A pixel unit costs one cycle per token and one cycle if it has no token.
It also costs at least half the piece count of its bin, because a scanner
reads two pieces per cycle. A switch of unit, group or bin costs nothing.
In a tri-tone band a pixel unit costs the larger of its tokens, those of
both layer units with at least one for the layer-0 unit, and its scanned
words, ``ceil(n1 / 2) + ceil(n0 / 2)`` for a bin with ``n_l`` pieces of
layer ``l``.
With ``Tq`` tokens per quad unit and ``Tp`` per pair unit the core renders
``f (4 / Tq + 2 / Tp)`` pixels per second in steady state, so at 112.5 MHz
the camera needs ``4 / Tq + 2 / Tp >= 1 / 18.75``. If both groups spend the
same ``T`` per unit, that is ``T <= 112.5`` tokens, and ``T <= 102.3`` with
a margin of 10%.

The model's rate gate runs this schedule over whole bands, bin tails and bin
loads included, on nine worst-density patterns at one vertex per 4 px^2,
each at eight offsets against the bin grid. The worst pattern is
slant45n-gap, 45-degree parallelograms stopped 1 q short of abutting. A
finer sweep over one period of that pattern found offsets that are worse
still.

=====================================  =========  ======  ======  =========  =====  ============
run                                    offset, q  tokens  tokens  band       Mpx/s  over
                                                  quad    pair    cycles            6 Mpx/s
=====================================  =========  ======  ======  =========  =====  ============
gate, slant45n-gap                     128, 0     104.24  95.28   1,104,564  6.675  11.2%
gate, slant45-gap                      128, 0     103.79  94.84   1,099,608  6.705  11.7%
sweep on an 8 q grid, slant45n-gap     104, 168   109.38  90.05   1,115,566  6.609  10.2%
sweep on an 8 q grid, slant45-gap      104, 112   108.48  90.39   1,111,328  6.634  10.6%
=====================================  =========  ======  ======  =========  =====  ============

The gate rows come from ``make -C model/cpp gate`` and the sweep rows from
``d2db_model sweep --pattern P --step 8``, all with the model of commit
b21bb6e. The run record "Worst-density rate gate" has every pattern and
offset. The worst band of the gate takes 9.82 ms of its 10.92 ms. The
formula above gives 112.5 MHz x (4 / 104.24 + 2 / 95.28) = 6.678 Mpx/s for
it, so bin tails and loads cost 0.05%. The seven other patterns keep at
least 8.2 Mpx/s.

For tri-tone masks the gate adds patterns of the same density, one vertex
per 4 px^2 over both layers. Each of the nine patterns ``P`` of the gate is
drawn with alternate figures (``P-tt-fig``), alternate lines or rows of
figures (``P-tt-line``) or alternate bins (``P-tt-bin``) in layer 1, and two
more put contacts or lines of layer 1 beside pads of layer 0
(``tt-contacts-pads`` and ``tt-lines-pads``). They must keep the same margin of 10% at
112.5 MHz. They have not been run for this document.

The project's specification sets the core clock at 112.5 MHz when the gate
shows a margin of at least 10% over 6 Mpx/s on every worst-density pattern,
and at 125 MHz otherwise. The gate's worst margin is 11.2% and the sweep's
10.2%, so the core clock is 112.5 MHz. PLL A runs its VCO at 450 MHz (25 MHz / 2 x 9 x 4) and divides
it by 4 for clk_core and by 3 for the two 150 MHz SRAM clocks. We take the
lower clock whenever the rate allows it, because timing on the core clock is
the harder problem. The last full place and route, of the earlier core with
two lane pairs, reached 105 MHz on clk_core, limited by paths in the render
core (run record "Full place and route of the whole design", second run).
At 112.5 MHz every core path has 8.89 ns instead of 8 ns.

The risk is the small margin against the bar of 6.6 Mpx/s. The sweep's
worst offset is only 0.14% above it, and the model leaves out some costs:
an SRAM that falls behind the bin loads, coincident pairs that the
load-time cancellation misses, and stalls between the scanners and the
lanes. If these cost more than about 0.1% on the slanted gap patterns, the
rule returns the core clock to 125 MHz, where the same offset renders
7.343 Mpx/s.

Clocks and resets
-----------------

A 25 MHz oscillator feeds three PLLs, and the PHY supplies the receive clock.
Each clock domain has its own reset, asserted asynchronously and released in
its own clock. The pins of the two clock inputs, and why they were chosen,
are in the pin and bank plan.

============  =========  ===================================  ================================================
clock         frequency  source                               units
============  =========  ===================================  ================================================
rgmii_rxc     125 MHz    PHY receive clock, ball A12          ``u_host``: rgmii_rx (IDDRX1F), mac_rx, write
                         (PCLKT0_0)                           side of rx_buffer, end of the MAC address
                                                              handshake, divider of the RXC watchdog
clk_tx        125 MHz    PLL B, CLKOP                         ``u_host``: read side of tx_fifo, mac_tx,
                                                              rgmii_tx data and TX_CTL (ODDRX1F)
clk_tx90      125 MHz    PLL B, CLKOS, 1.8 ns after clk_tx    rgmii_tx, the ODDRX1F of TXC only
clk_core      112.5 MHz  PLL A, CLKOP                         ``u_host`` (parser, read side of rx_buffer,
                                                              table loader, registers and counters, reply
                                                              builder, write side of tx_fifo, MDIO, flash,
                                                              RXC watchdog), ``u_decode``, ``u_clipper``,
                                                              ``u_binner``, core side of ``u_sram``,
                                                              ``u_fetch``, ``u_sched``, ``u_render``, write
                                                              side and slots of ``u_band_buffer``, core side
                                                              of ``u_link``, ``u_band_ctrl``
clk_sram      150 MHz    PLL A, CLKOS                         sram side of ``u_sram``: request FIFO read,
                                                              response FIFO write, issue, and in sram_phy the
                                                              address and strobe registers, the ODDRX1F of
                                                              the SRAM clock, the falling-edge write stage
                                                              and the return of captured data
clk_sram_cap  150 MHz    PLL A, CLKOS2, 0.833 ns after        sram_phy, the input, output and tristate
                         clk_sram                             registers of the 36 DQ cells only
clk_link      60 MHz     PLL C, CLKOP                         link side of ``u_link`` (return pairs,
                                                              watchdog, framer, FIFO ends), the data
                                                              ODDRX1F cells, read port of ``u_band_buffer``
clk_link90    60 MHz     PLL C, CLKOS, 4.17 ns after          link_tx, the ODDRX1F of ``link_clk`` only
                         clk_link
============  =========  ===================================  ================================================

Every crossing uses one of the blocks in rtl/common: an asynchronous FIFO
with Gray pointers for data (core to and from sram, the link's requests,
answers and events), a two-flop synchronizer for levels, a toggle for pulses
and a four-phase handshake for multi-bit settings. The host side has two
frame FIFOs of its own with the same Gray pointers, and the band buffer is a
dual-clock block RAM whose rows are handed over through the link's answer and
event FIFOs. A FIFO whose other side is in reset refuses transfers and is
flushed, and both sides leave reset only when neither is in it. What a reset
of each domain alone does at the ports is collected in the interface
document, "Resets".

PLLs
~~~~

The three PLLs are EHXPLLL cells in ``d2db_top``. Each takes ``osc_25m`` on
CLKI and feeds back its own CLKOP (FEEDBK_PATH "CLKOP"), so CLKOP runs at
25 MHz x CLKFB_DIV / CLKI_DIV and the VCO at CLKOP_DIV times that.

===  =======  ========  ===================  =========  =======  =========
PLL  cell     CLKI_DIV  at phase detector    CLKFB_DIV  VCO      lock
===  =======  ========  ===================  =========  =======  =========
A    u_pll_a  2         12.5 MHz             9          450 MHz  ``lock_a``
B    u_pll_b  1         25 MHz               5          625 MHz  ``lock_b``
C    u_pll_c  5         5 MHz                12         480 MHz  ``lock_c``
===  =======  ========  ===================  =========  =======  =========

An output whose CPHASE is its DIV less one and whose FPHASE is 0 has zero
phase. Each CPHASE step above that delays it by one VCO period, and each
FPHASE step by an eighth of one.

===  ======  ===  ======  ======  ============  ==========================================
PLL  output  DIV  CPHASE  FPHASE  clock         delay after a zero-phase output
===  ======  ===  ======  ======  ============  ==========================================
A    CLKOP   4    3       0       clk_core      none
A    CLKOS   3    2       0       clk_sram      none
A    CLKOS2  3    2       3       clk_sram_cap  3/8 of 2.222 ns, 0.833 ns, 45 degrees
B    CLKOP   5    4       0       clk_tx        none
B    CLKOS   5    5       1       clk_tx90      9/8 of 1.600 ns, 1.8 ns, 81 degrees
C    CLKOP   8    7       0       clk_link      none
C    CLKOS   8    9       0       clk_link90    2 of 2.083 ns, 4.17 ns, 90 degrees
===  ======  ===  ======  ======  ============  ==========================================

CLKOS2 of PLL A takes its phase from ``SRAM_CAP_STEPS`` (3), as CPHASE 2 +
steps / 8 and FPHASE steps mod 8, so a board trim moves the capture in steps
of 0.278 ns ("Capture phase" of the SRAM controller). The other settings are
the same on all three. PLLRST_ENA, INTFB_WAKE, STDBY_ENABLE and
DPHASE_SOURCE are DISABLED, RST and STDBY are tied low, the dynamic phase
and output enable inputs are tied off, OUTDIVIDER_MUXA to D select DIVA to
DIVD, and the loop filter attributes are ICP_CURRENT 12, LPF_RESISTOR 8,
MFG_ENABLE_FILTEROPAMP 1 and MFG_GMCREF_SEL 2. The FREQUENCY_PIN attributes
state the frequency of CLKI and of each used output, and the pin file gives
those of ``osc_25m`` and ``rgmii_rxc``. The outputs left open are CLKOS3 of
PLL A and CLKOS2 and CLKOS3 of PLLs B and C.

Resets
~~~~~~

A domain's reset request is ``reset_n`` together with the lock of the PLL
that clocks it, combined in ``d2db_top``. A ``reset_sync`` in ``d2db_chip``
asserts the domain's reset with the request and releases it at the second
edge of the domain's clock after the request ends.

======  =========  ===============================  ============  ===============================================
domain  clock      request                          synchronizer  released to
======  =========  ===============================  ============  ===============================================
core    clk_core   ``reset_n`` and ``lock_a``       u_rst_core    ten unit leaves (``g_core_leaf``) and seven
                                                                  host leaves (``u_host.g_leaf``), which release
                                                                  a cycle later
sram    clk_sram   ``reset_n`` and ``lock_a``       u_rst_sram    sram side of ``u_sram``
tx      clk_tx     ``reset_n`` and ``lock_b``       u_rst_tx      read side of tx_fifo, mac_tx, rgmii_tx
rx      rgmii_rxc  ``reset_n`` and ``lock_b``, and  u_rst_rx      rgmii_rx and mac_rx, together with the core
                   the RXC watchdog's request                     reset below, and LED 3
link    clk_link   ``reset_n`` and ``lock_c``       u_rst_link    link side of ``u_link``
======  =========  ===============================  ============  ===============================================

The core reset also reaches the rx and tx domains through synchronizers of
the host (``u_core_rst_rx`` and ``u_core_rst_tx``, fed by the host's rx and
tx leaves). In the rx domain it resets the write side of the receive buffer,
the receiving end of the MAC address handshake and the sources of the rx
event toggles, and it holds the MAC with the rx reset. In the tx domain it
resets the source of the sent-frame toggle. Every dual-clock FIFO, the SRAM
queue and the link control have further synchronizers of their own, which
take both domains' resets so that each side flushes while either is in
reset. They appear as reset rows in the crossing table below. The SRAM
queue's own synchronizers take the raw requests (``arst_core_n`` and
``arst_sram_n``) instead, so no timed path runs to them from the domain
synchronizers.

Every reset synchronizer is kept apart in synthesis. yosys would otherwise
merge the synchronizers of one domain that share a request, and the merged
flop, serving several units, is placed far from all of them. Inside a FIFO
only pointers and flags take the reset, and the read side's fetch does not
wait for its synchronizer, because the cleared pointers already hold it off.

The core reset reaches about 4,800 registers all over the device, more than
one net can reach within a core clock cycle (9.7 ns of routing in the fourth
full run, run record "Full place and route of the whole design"). It
therefore leaves its synchronizer through a tree of leaves
(``reset_leaf``), one for each unit and one for each part of the host. A
leaf is asserted directly by the domain's reset request and released one
cycle after the synchronizer, so every leaf releases in the same cycle, and
it drives only the registers of its unit. The render core adds one more
level of leaves for its two lane groups and its combiner, which therefore
leave reset one cycle after the render core's own registers. That cycle is
the one in which ``vx_ready`` is still low after the reset, so the first
token reaches groups that are already running.

Crossing bounds
~~~~~~~~~~~~~~~

A Gray-coded pointer changes one bit per write, so the reader sees either
the old or the new value, but only if all its bits arrive within one period
of the clock that writes it. Otherwise two successive changes can overlap at
the reader and it samples a code that was never written. Each multi-bit
crossing is therefore bounded by the smaller of the two periods, so the
pointers between clk_core and clk_sram have the 6.67 ns of clk_sram in both
directions. A single bit
through a two-flop synchronizer, a toggle, a reset request into a reset
synchronizer and both halves of a handshake are bounded by the destination
period. The handshake's data word is held from before its request leaves
until the acknowledge returns, so it needs no tighter bound than the request.
Where the rule gives the clk_core period, the table keeps 8.00 ns, the
period at 125 MHz, so the bounds hold for either core clock of the rate rule.

The bound is compared with nextpnr's routed arrival at the first
synchronizer flop, from the source clock edge and including clock to output,
as its detailed timing report gives it. That report files every arrival on a
net under one launch clock, so a reset request that shares a LUT with the
destination's own reset would land under the wrong clock pair. Reset rows
are therefore measured from the routed nets. The route stage runs
``flow/route_delays.py`` after routing, which adds the routed net delays to
the cell delays of the speed grade from every source flop to every
asynchronous flop reset. ``scripts/report_timing.py`` reads this table,
matches every routed data endpoint and every reset path of each clock pair
to a row by its instance path, checks each against its row's bound and each
row's bound against the rule above. It fails on an endpoint or reset path
over its bound, a clock pair that has no row, a bounded row that matches no
endpoint, a reset row with no routed reset path, a reset path through a cell
the script cannot time, and a bound longer than the rule allows. Endpoints
that yosys renamed and reset paths that match no row are checked against the
smallest bound of their clock pair. Instance paths are below ``d2db_chip``.

=========  =========  ===================================  ============  ====  =====
from       to         instance                             synchronizer  bits  bound
=========  =========  ===================================  ============  ====  =====
clk_core   clk_sram   u_sram.u_queue.u_req.u_wgray         Gray pointer  5     6.67
clk_core   clk_sram   u_sram.u_queue.u_rsp.u_rgray         Gray pointer  6     6.67
clk_sram   clk_core   u_sram.u_queue.u_req.u_rgray         Gray pointer  5     6.67
clk_sram   clk_core   u_sram.u_queue.u_rsp.u_wgray         Gray pointer  6     6.67
clk_core   clk_sram   u_sram.u_queue                       reset         1     6.67
clk_sram   clk_core   u_sram.u_queue                       reset         1     8.00
clk_core   clk_link   u_link.u_ctrl.u_answers.u_wgray      Gray pointer  3     8.00
clk_core   clk_link   u_link.u_ctrl.u_requests.u_rgray     Gray pointer  3     8.00
clk_core   clk_link   u_link.u_ctrl.u_events.u_rgray       Gray pointer  3     8.00
clk_core   clk_link   u_link.u_ctrl.u_settings             handshake     64    16.67
clk_core   clk_link   u_link.u_ctrl                        reset         1     16.67
clk_link   clk_core   u_link.u_ctrl.u_requests.u_wgray     Gray pointer  3     8.00
clk_link   clk_core   u_link.u_ctrl.u_events.u_wgray       Gray pointer  3     8.00
clk_link   clk_core   u_link.u_ctrl.u_answers.u_rgray      Gray pointer  3     8.00
clk_link   clk_core   u_link.u_ctrl.u_link_up              two-flop      1     8.00
clk_link   clk_core   u_link.u_ctrl.u_settings.u_ack       handshake     1     8.00
clk_link   clk_core   u_link.u_ctrl                        reset         1     8.00
clk_core   clk_link   u_band_buffer                        block RAM     16    none
clk_core   rgmii_rxc  u_host.u_rx_buffer.u_rd_gray         Gray pointer  4     8.00
clk_core   rgmii_rxc  u_host.u_mac_cross                   handshake     48    8.00
clk_core   rgmii_rxc  u_host.u_core_rst_rx                 reset         1     8.00
clk_core   rgmii_rxc  u_rst_rx                             reset         1     8.00
rgmii_rxc  clk_core   u_host.u_rx_buffer.u_wr_gray         Gray pointer  4     8.00
rgmii_rxc  clk_core   u_host.g_rx_event                    toggle        1     8.00
rgmii_rxc  clk_core   u_host.u_mac_cross.u_ack             handshake     1     8.00
rgmii_rxc  clk_core   u_host.u_rx_monitor.u_toggle         two-flop      1     8.00
rgmii_rxc  clk_core   u_host.u_rx_buffer                   block RAM     8     none
clk_core   clk_tx     u_host.u_tx_fifo.u_commit            Gray pointer  12    8.00
clk_core   clk_tx     u_host.u_core_rst_tx                 reset         1     8.00
clk_core   clk_tx     u_host.u_tx_fifo                     reset         1     8.00
clk_tx     clk_core   u_host.u_tx_fifo.u_rgray             Gray pointer  12    8.00
clk_tx     clk_core   u_host.u_tx_event                    toggle        1     8.00
clk_tx     clk_core   u_host.u_tx_fifo                     reset         1     8.00
clk_core   clk_tx     u_host.u_tx_fifo                     block RAM     9     none
pin        clk_core   u_host.u_mdio.u_mdio                 two-flop      1     none
pin        clk_core   u_host.u_mdio.u_int                  two-flop      1     none
pin        clk_core   u_host.u_flash.u_miso                two-flop      1     none
pin        clk_link   u_link.u_ctrl.u_return.u_sync        two-flop      2     none
pin        clk_core   u_sram.u_queue                       reset         1     none
pin        clk_sram   u_sram.u_queue                       reset         1     none
pin        every      u_rst_core, u_rst_sram, u_rst_tx,    reset         1     none
                      u_rst_link, u_rst_rx
=========  =========  ===================================  ============  ====  =====

The request in a reset row is the reset of the other domain. In the units it
is the flush request of a FIFO or of the unit, and the synchronizers of the
chip and of the host take the core reset into the rx and tx domains and the
RXC watchdog's request into the rx domain. A block RAM is written at least
one source cycle before the pointer or answer that releases its word leaves,
and is read no sooner than two destination cycles after that arrives, so it
has no path of its own to bound. nextpnr has no timing arc through a
block RAM from one port's clock to the other's, nor through the distributed
RAM inside each asynchronous FIFO and the frame FIFO's ring of frame ends.
The ring holds sixteen ends and the reader takes one about four tx cycles
after its count changes, while the writer needs at least 60 bytes a frame,
so an entry is never read near its next write. A simulation assertion in
``tx_fifo`` checks this in every test.
Pins have no source clock, so their synchronizers are listed without a
bound.

In the twenty-first place-and-route run (the RTL of d664568, seed 1
routed by ``make pnr-reroute``), ``scripts/report_timing.py`` with this
table finds 31 rows with routed endpoints, every one within its bound. The
closest to its bound is the SRAM queue's reset row from the core at
2.43 ns against 6.67 ns, and the longest delay is the link settings
handshake at 4.12 ns against 16.67 ns. The MAC address handshake's 49
endpoints match their row, and the frame FIFO's commit count arrives by
1.33 ns. The ten block RAM and pin rows carry no routed bound.

Phase-related transfers
~~~~~~~~~~~~~~~~~~~~~~~

clk_sram_cap has the frequency of clk_sram and a fixed phase phi = 45
degrees (0.833 ns) after it, so the transfers between them are timed as
single-cycle paths with that offset rather than as crossings. The setup
limit runs from the launch edge to the next capture edge. The hold window
runs from the capture edge before that one to the launch edge.

nextpnr-ecp5 checks hold only between flops of one clock and edge, and
between clocks it finds related, which are clocks derived from one net
through fabric cells. Two outputs of one PLL are not related in its model,
so it checks none of the transfers below. We bound their hold from the
routed minimum delays in nextpnr's detailed timing report. The margin is the
smallest routed arrival plus the hold window less an allowance of 0.6 ns,
which is an assumed register hold time of 0.3 ns and an assumed skew of
0.3 ns between two PLL outputs on their global networks.

====================  ====================  =====================  =====  ======  =========
from                  to                    instance               setup  hold    allowance
====================  ====================  =====================  =====  ======  =========
clk_sram rise         clk_sram fall         u_sram.u_phy           3.33   3.33    0.60
clk_sram fall         clk_sram_cap rise     u_sram.u_phy           4.17   2.50    0.60
clk_sram_cap rise     clk_sram rise         u_sram.u_phy           5.83   0.83    0.60
====================  ====================  =====================  =====  ======  =========

The first row is the write data's falling-edge stage, the second its launch
from the DQ cells with the tristate control, and the third the captured read
data returning to clk_sram. clk_tx90 and clk_link90 clock only the output
register of a forwarded clock, whose inputs are constant, so they have no
transfers.

Routed figures
~~~~~~~~~~~~~~

The figures below are those of the release run of commit ca8d14a (the
place-and-route seeds of ``make release``, which repeat the sixteenth run
of "Full place and route of the whole design"), as
``scripts/report_timing.py`` reports them. Seed 1 is the committed seed.
No seed reports a hold violation.

============  ==========  ==========  ==========  ==========  ==========
net           target      seed 1      seed 2      seed 3      seed 4
============  ==========  ==========  ==========  ==========  ==========
rgmii_rxc     125 MHz     183.5 MHz   184.0 MHz   170.5 MHz   166.2 MHz
clk_tx        125 MHz     176.1 MHz   189.8 MHz   179.2 MHz   172.2 MHz
clk_core      112.5 MHz   116.1 MHz   112.6 MHz   113.1 MHz   111.5 MHz
clk_sram      150 MHz     195.9 MHz   154.9 MHz   206.2 MHz   207.9 MHz
clk_link      60 MHz      111.6 MHz   99.9 MHz    105.4 MHz   107.2 MHz
============  ==========  ==========  ==========  ==========  ==========

clk_tx90, clk_sram_cap and clk_link90 have no paths of their own. The three
phase-related transfers take at most 3.23, 2.74 and 2.05 ns against their
setup limits of 3.33, 4.17 and 5.83 ns, and their hold margins from minimum
delays are at least 3.43, 2.74 and 1.14 ns. Of the 41 crossings, the 27
with a routed path in nextpnr's detailed report are within their bounds on
every seed; four reset crossings (into the SRAM queue, the link
control, ``u_rst_rx`` and the transmit FIFO) have no path in that report
and are not measured, and ten (block RAM ports and pin inputs) carry no
routed bound. clk_core meets its frequency on seeds 1, 2 and 3, the
committed seed and two more, as the place-and-route rule asks.

.. include:: spec/formats.rst
.. include:: spec/host.rst
.. include:: spec/host_impl.rst
.. include:: spec/budgets.rst
.. include:: spec/bands.rst
.. include:: spec/units.rst
.. include:: spec/binning.rst
.. include:: spec/render.rst
.. include:: spec/sram.rst
.. include:: spec/link.rst
.. include:: spec/files.rst
