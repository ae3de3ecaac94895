Host pin timing budgets
=======================

The host side has three external interfaces: RGMII to the Ethernet PHY, MDIO
to its management port and SPI to the configuration flash. nextpnr does not
time pads, so each is budgeted here by hand, like the SRAM and link pins in
their own specifications. Figures marked (r) are from RGMII v2.0, (i) from
IEEE 802.3 clause 22 and (a) are assumed. The two ECP5 figures for the
generic DDR cells are the data sheet's values as quoted in published designs
and are marked (a) until they are read from the data sheet itself. Every
PLL output is taken to have a 50% duty cycle (a).

RGMII receive
-------------

The design assumes that the PHY delays RXC by about 2 ns inside itself
(RGMII-ID with the receive delay on, ``rgmii-rxid`` in Linux terms), so at
our pins each RXC edge sits in the middle of the data. RXD and RX_CTL go
straight into IDDRX1F cells clocked by RXC from a PCLK pin, with no delay
element.

============================================  ===========  ====
figure                                        value        note
============================================  ===========  ====
RXC period                                    8.0 ns
PHY data valid before each RXC edge, TsetupT  1.2 ns min   (r)
PHY data valid after each RXC edge, TholdT    1.2 ns min   (r)
board skew between RXC and the data nets      0.1 ns       (a)
IDDRX1F setup, clock on a PCLK pin            0.52 ns      (a)
IDDRX1F hold, clock on a PCLK pin             0.52 ns      (a)
============================================  ===========  ====

The slack is 1.2 - 0.1 - 0.52 = 0.58 ns before and after each edge. A PHY
without the internal delay would put the edges on the data changes and
fails by more than a nanosecond on one side.

RGMII transmit
--------------

TXD and TX_CTL leave ODDRX1F cells on clk_tx, and TXC an ODDRX1F on
clk_tx90, which PLL B places 1.125 VCO periods (1.8 ns, 81 degrees) after
clk_tx. The FPGA therefore supplies the clock delay, and the PHY must have
its transmit delay off. A PHY that adds its own 2 ns as well would see the
clock 3.8 ns after the data, outside its window.

A receiver without internal delay needs the clock TskewR = 1.0 to 2.6 ns
(r) after each data change at its pins.

============================================  ===========  ====
figure                                        value        note
============================================  ===========  ====
TXC edge after the data change, nominal       1.8 ns
skew of the ODDR outputs at the pins          0.3 ns       (a)
clk_tx90 against clk_tx, k                    0.15 ns      (a)
board skew between TXC and the data nets      0.1 ns       (a)
============================================  ===========  ====

The clock follows the data by 1.8 - 0.55 = 1.25 ns to 1.8 + 0.55 =
2.35 ns, inside 1.0 to 2.6 ns with 0.25 ns to spare on either side. The
phase is the centre of the window, CLKOS_CPHASE 5 and CLKOS_FPHASE 1 on
PLL B. A quarter period (2.0 ns, FPHASE 2) would leave 0.45 ns early and
only 0.05 ns late.

MDIO
----

MDC is ``clk_core`` / 64, a period of 512 ns with 256 ns high and low,
against a minimum of 400 ns with 160 ns high and low (i). MDC and MDIO leave
fabric registers. MDIO changes one core cycle after MDC falls and is read
from a two-flop synchronizer that samples the pin one core cycle before MDC
rises.

============================================  ===========  ====
figure                                        value        note
============================================  ===========  ====
MDIO setup and hold at the PHY                10, 10 ns    (i)
PHY MDIO valid after MDC rises                0 to 300 ns  (i)
skew between the MDC and MDIO outputs         5 ns         (a)
MDC out, board both ways and MDIO in          10 ns max    (a)
============================================  ===========  ====

* Write setup: MDIO changes 256 ns before MDC rises, slack 256 - 5 - 10 =
  241 ns. Write hold is the same.
* Read setup: the PHY's data are read 504 ns after the MDC rise that
  launched them, slack 504 - 300 - 10 = 194 ns.
* Read hold: the pin is sampled 8 ns before our MDC rise leaves, and the PHY
  may change its output no earlier than that rise, so the slack is at least
  8 ns.

SPI flash
---------

The flash runs in SPI mode 0 at ``clk_core`` / 8, a 64 ns period. SCK leaves
a fabric register through USRMCLK to the dedicated CCLK pin, and MOSI and
CS leave fabric registers through ordinary pins. MOSI changes with the
falling edge of SCK, and MISO is read from a two-flop synchronizer that
samples the pin five core cycles (40 ns) after SCK was driven low.

============================================  ===========  ====
figure                                        value        note
============================================  ===========  ====
flash clock for READ (0x03)                   50 MHz max   (a)
flash data in setup and hold                  2 ns, 3 ns   (a)
flash clock low to data out valid             7 ns max     (a)
flash data out hold after clock low           0 ns min     (a)
SCK register through USRMCLK to the pin       2 to 10 ns   (a)
MOSI, CS register to the pin                  2 to 5 ns    (a)
MISO pin to the synchronizer, board each way  3 ns, 1 ns   (a)
============================================  ===========  ====

* MOSI setup: 32 ns less the pin delay difference of at most 3 ns, slack
  32 - 3 - 2 = 27 ns.
* MOSI hold: 32 ns less the difference the other way of at most 8 ns, slack
  32 - 8 - 3 = 21 ns.
* MISO setup: 40 - 10 - 1 - 7 - 1 - 3 = 18 ns.
* MISO hold: the next change follows the next falling edge, 24 ns after the
  sample, plus the SCK delay.

CS falls at least half an SCK period before the first rising edge, rises at
least half a period after the last one and stays high at least 16 core
cycles (128 ns) between commands.

USRMCLK drives CCLK only when the configuration port is released after
wake-up, so the pin plan sets ``MASTER_SPI_PORT=DISABLE`` (with both slave
ports disabled) and the update path drives the flash clock through USRMCLK.
