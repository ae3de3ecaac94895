Pin and bank plan
=================

The renderer has 91 ports on 96 balls of the LFE5U-85F in the CABGA554
package, which bonds 259 user I/O pins in eight banks. The PHY sits on the
top edge, the LVDS link on the upper right side, the SRAM on the lower right
side and the lower right corner, the flash on the configuration pins at the
bottom left, and the slow board signals on the upper left side. Every port
of ``d2db_top`` is located and given its I/O standard in the pin file, and
the ball of each port is listed in the interface document ("Device
interface", "Ports"). This document gives the banks, their voltages and the
reasons for each choice.

Banks
-----

=====  ==========================  =====  ======  ====  =====================================================
bank   side                        VCCIO  bonded  used  ports
=====  ==========================  =====  ======  ====  =====================================================
0      top, left of the middle     2.5 V  32      16    ``rgmii_rxc``, ``rgmii_rx_ctl``, ``rgmii_rxd[3:0]``,
                                                        ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd[3:0]``,
                                                        ``phy_mdc``, ``phy_mdio``, ``phy_rst_n``,
                                                        ``phy_int_n``
1      top, right of the middle    2.5 V  40      1     ``osc_25m``
2      right, upper half           2.5 V  32      10    ``link_clk``, ``link_d[1:0]``, ``link_sync``,
                                                        ``link_pause``, five LVDS pairs
3      right, lower half           2.5 V  48      48    ``sram_dq[35:0]``, ``sram_a[11:0]``
4      bottom, lower right corner  2.5 V  14      12    ``sram_a[18:12]``, ``sram_clk``, ``sram_ce_n``,
                                                        ``sram_we_n``, ``sram_adv``, ``sram_oe_n``
6      left, lower half            3.3 V  48      0
7      left, upper half            3.3 V  32      6     ``reset_n``, ``programn_out``, ``led[3:0]``
8      bottom, lower left corner   3.3 V  13      3     ``flash_cs_n``, ``flash_mosi``, ``flash_miso``
=====  ==========================  =====  ======  ====  =====================================================

The Trellis database lists no bank 5 for the LFE5U-85F. Bank 6 carries no
port, and the pin check takes it at 3.3 V. The used column counts balls, so
bank 2 has five ports on ten balls. The flash clock leaves through the
dedicated MCLK pin, and ``programn_out`` is wired on the board to the
dedicated PROGRAMN pin. Neither dedicated pin is a user I/O, so neither the
pin file nor the Trellis database lists it.

Every bank holds one I/O voltage only. The 2.5 V banks carry LVCMOS25 and
LVDS, and the 3.3 V banks LVCMOS33. The RGMII transmit pins and every SRAM
pin have the fast slew rate. ``phy_mdio``, ``phy_int_n`` and ``reset_n``
have pull-ups, and ``programn_out`` is open drain.

How the plan is checked
~~~~~~~~~~~~~~~~~~~~~~~

``make pins`` runs ``scripts/check_pins.py``, which checks every port of
``d2db_top`` against the pin file, every ball against the package, the bank
of each interface, the bank voltages, the LVDS pairs and the two clock
pins with their frequencies. On the working tree of commit 05fd58d, whose
pin file and top level are those of commit a99b20c, it reports 91 ports, 91
located and 0 errors.

The bank table and the ball functions in this document were read from the
Trellis database (``/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json``)
on the same tree with the one-off below. It prints one line per located
port (ball, bank, side, PIO letter, complement ball of an LVDS pair, special
function) and one line per bank (bonded pins, ports, I/O standards). The
side comes from the tile: row 0 is the top edge, row 95 the bottom, column
0 the left side and column 126 the right.

.. code-block:: python

   import collections, json, re
   db = json.load(open("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"))
   package = db["packages"]["CABGA554"]
   meta = {(p["row"], p["col"], p["pio"]): p for p in db["pio_metadata"]}
   ball = {(p["row"], p["col"], p["pio"]): name for name, p in package.items()}
   info = lambda name: meta[tuple(package[name][k] for k in ("row", "col", "pio"))]
   side = lambda p: {0: "top", 95: "bottom"}.get(p["row"], {0: "left", 126: "right"}.get(p["col"]))
   lpf = open("constraints/d2db.lpf").read()
   sites = dict(re.findall(r'LOCATE COMP "([^"]+)" SITE "([^"]+)"', lpf))
   kinds = dict(re.findall(r'IOBUF PORT "([^"]+)" IO_TYPE=(\w+)', lpf))
   bonded = collections.Counter((info(n)["bank"], side(package[n])) for n in package)
   used = collections.defaultdict(list)
   for port, site in sites.items():
       p = package[site]
       used[info(site)["bank"]].append(port)
       pair = ball[(p["row"], p["col"], "B")] if kinds[port] == "LVDS" else ""
       print(port, site, info(site)["bank"], side(p), p["pio"], pair, info(site).get("function", ""))
   for (bank, where), count in sorted(bonded.items()):
       print("bank", bank, where, count, len(used[bank]), sorted({kinds[q] for q in used[bank]}))

SRAM, banks 3 and 4
-------------------

The SRAM port has 60 pins: 19 address bits, 36 data bits, the clock, CE1#,
WE#, ADV/LD# and OE#. BW#, CEN#, ZZ, MODE and the other chip enables are
strapped on the board. The board plan in the requirements puts the SRAM
along the bottom and counts about 64 pins for it, but the package bonds only
27 user pins on the bottom edge, 14 in bank 4 and 13 in the configuration
bank 8 (counted from the Trellis database with the one-off above). The
whole bottom edge therefore holds less than half of the port, and bank 8's
pins lie in the lower left corner and serve the flash and configuration.
The board plan and the package contradict each other here, and the plan
follows the package. The SRAM takes all 48 pins of bank 3 on the lower
right side and 12 of the 14 pins of bank 4 at the lower right corner, 60 of
those 62 pins. Balls AB26 and AA26 of bank 4 stay free.

======================================================  ====  ==========================================
pins                                                    bank  where
======================================================  ====  ==========================================
``sram_dq[35:0]``                                       3     right side, tile rows 47 to 83
``sram_a[11:0]``                                        3     right side, tile rows 86 to 92
``sram_a[18:12]``, ``sram_clk``, ``sram_ce_n``,         4     bottom edge, tile columns 107 to 119
``sram_we_n``, ``sram_adv``, ``sram_oe_n``
======================================================  ====  ==========================================

The board must therefore escape the SRAM bus to the lower right of the
FPGA. The part can still sit below the FPGA as the board plan wants, but
close to its right corner, because 48 of its 60 nets leave the package on
the right side and the other 12 at the corner. Its I/O supply must be 2.5 V,
like banks 3 and 4.

The pin timing of the SRAM is worked out in the specification ("SRAM
controller", "Pin timing budget"). The board figures it assumes, marked (a)
there, are a flight time of 0.4 to 0.8 ns each way and a skew of 0.1 ns
between SRAM nets. Address, strobes and write data are compared with the
SRAM clock at the SRAM, so only skews count for them, and the 0.1 ns holds
for every SRAM net, ``sram_clk`` included. The read capture at 45 degrees
holds for a round trip of 3.12 to 6.98 ns. With the budget's FPGA figures
(a), 2.0 to 3.2 ns from I/O register to pad and 0.6 to 1.2 ns from pad to
register, that is a flight of 0.26 to 1.29 ns each way. A board outside
that range needs another capture phase (``SRAM_CAP_STEPS`` in
``d2db_top``).

The table gives the lengths these figures allow at an assumed 6.7 ps/mm for
an inner-layer trace (a).

========================================  ==============  ===========
figure                                    time            length (a)
========================================  ==============  ===========
skew between any two SRAM nets            0.1 ns          15 mm
flight each way, as budgeted              0.4-0.8 ns      60-120 mm
flight each way that the capture allows   0.26-1.29 ns    39-193 mm
========================================  ==============  ===========

Bank 3 gives up its clock pins and the input pins of the lower right PLL to
the SRAM. The design needs neither (see "Clock pins" below).

PHY, bank 0
-----------

The PHY's 16 pins are in bank 0 on the top edge at 2.5 V, where the board
plan puts the PHY. RXD and RX_CTL go straight into IDDRX1F cells clocked by
RXC with no delay element, so RXC enters on PCLKT0_0 (ball A12) in the same
bank. The receive budget takes the IDDRX1F setup and hold with the clock on
a PCLK pin (specification, "Host pin timing budgets", "RGMII receive").
RX_CTL uses A13, the complement ball of that clock pair, as a plain input.
TXD, TX_CTL and TXC leave ODDRX1F cells in the same bank, TXC 1.8 ns after
the data ("RGMII transmit" of the same document).

Link, bank 2
------------

LVDS outputs exist only on the left and right banks, as true pairs on the A
and B pins of banks 2, 3, 6 and 7, and they need a VCCIO of 2.5 V. The
board plan puts the comparator's backplane connector on the right, and bank
3 is taken by the SRAM, so the link uses bank 2 on the upper right side.
Every pair has its port on the true (A) ball and its complement on the B
ball of the same tile. The two return pairs have the on-chip 100 ohm
termination.

==============  ===  ====  ==========  =================
port            dir  true  complement  termination
==============  ===  ====  ==========  =================
``link_clk``    out  D23   D24         --
``link_d[0]``   out  D25   E26         --
``link_d[1]``   out  F25   F26         --
``link_sync``   in   F22   F23         100 ohm on chip
``link_pause``  in   J21   K21         100 ohm on chip
==============  ===  ====  ==========  =================

The three output pairs are timed against each other. Data leave ODDRX1F
cells on ``clk_link`` and the forwarded clock an ODDRX1F on ``clk_link90``,
so each clock edge sits 4.17 ns after a data change, in the middle of an
8.33 ns bit. The skew figures come from the specification ("Band buffer and
link", "Link timing budget"), where every one of them is assumed (a).

============================================  ===========  ====
figure                                        value        note
============================================  ===========  ====
skew of the three ODDR outputs at the pins    0.2 ns       (a)
``clk_link90`` against ``clk_link``           0.15 ns      (a)
board skew between pairs                      0.1 ns       (a)
comparator setup and hold                     1.0, 1.0 ns  (a)
============================================  ===========  ====

That leaves 2.72 ns on each side of the sampling edge, and the link would
still close with every skew three times as large. The board skew of 0.1 ns
between the clock pair and each data pair is about 15 mm at the 6.7 ps/mm
assumed above (a). The budget has no figure for the skew within a pair. The
two return pairs carry levels and pulses that pass two-flop synchronizers
on ``clk_link``, and their widths are measured to within one link clock, so
they have no skew budget.

Flash, bank 8
-------------

The device boots from the SPI flash through the master SPI pins of the
configuration bank, so the flash sits on them: chip select on SN/CSN (ball
AB2), MOSI on D0/MOSI (AE2), MISO on D1/MISO (AD2) and the clock on the
dedicated MCLK pin. The pin file sets ``CONFIG_IOVOLTAGE=3.3``, which makes
bank 8 a 3.3 V bank, and ``MASTER_SPI_PORT=DISABLE``, which passes these
pins to user logic after configuration. The flash controller then drives the
clock through USRMCLK and the other three as ordinary LVCMOS33 pins. The
flash must have 3.3 V I/O.

Oscillator, reset, LEDs and PROGRAMN, banks 1 and 7
---------------------------------------------------

The 25 MHz oscillator, a 2.5 V part, enters on PCLKT1_0 (ball D13) in
bank 1 at 2.5 V and reaches the three PLLs over the primary clock network.
It is not on a dedicated PLL input pin, and no interface is timed against
it.

``reset_n``, ``programn_out`` and the four LEDs are in bank 7 on the upper
left side at 3.3 V. PROGRAMN belongs to the configuration pins, which the
pin file puts at 3.3 V, so the ball that pulls it low is an open-drain
LVCMOS33 output in a 3.3 V bank, and the board's pull-up sets the high
level. The board reset and the LEDs share that bank. Bank 6 stays free.

Clock pins
----------

Two inputs use clock pins as clocks. Nine more pins with a clock or PLL
function carry data, and that function is given up.

======  =============  ==================  =========================================
ball    function       port                use
======  =============  ==================  =========================================
A12     PCLKT0_0       ``rgmii_rxc``       clock of the IDDRX1F cells of bank 0
D13     PCLKT1_0       ``osc_25m``         reference of PLLs A, B and C
A13     PCLKC0_0       ``rgmii_rx_ctl``    data
H24     PCLKT3_1       ``sram_dq[0]``      data
J24     PCLKC3_1       ``sram_dq[1]``      data
H25     PCLKT3_0       ``sram_dq[2]``      data
H26     PCLKC3_0       ``sram_dq[3]``      data
K25     GR_PCLK3_0     ``sram_dq[4]``      data
K24     GR_PCLK3_1     ``sram_dq[6]``      data
W25     LRC_GPLL0T_IN  ``sram_a[10]``      data, input pin of the lower right PLL
W24     LRC_GPLL0C_IN  ``sram_a[11]``      data, input pin of the lower right PLL
======  =============  ==================  =========================================

``sram_dq[13]`` sits on N25, the VREF1_3 pin of bank 3, so bank 3 cannot
take a referenced I/O standard. Every SRAM pin is LVCMOS25, which needs no
reference.
