Device interface
================

The renderer sits between five things on the board. The host reaches it
through a gigabit Ethernet PHY on RGMII, with MDIO for the PHY's own
registers. A 512K x 36 pipelined NoBL SRAM holds the binned figures of two
bands. The comparator board takes the rendered lines over an LVDS link and
asks for each one with a line sync. The configuration flash holds the
update and golden images, and the FPGA can rewrite the update image and
reboot itself through PROGRAMN. The rest is a 25 MHz oscillator, a reset
input and four LEDs.

This document says what each of these sees at the pins and in the register
map of ``d2db_top`` as built. The bit layouts of the figure record and the
line frame are in "Coordinates and data formats" of the specification, and
the host messages in "Host messages and registers". The banks and the
reasons for each pin are in the pin and bank plan, and the PLL settings and
resets in the specification, "Clocks and resets".

Clocks
------

Every clock comes from the 25 MHz oscillator through one of three PLLs,
except RXC, which the PHY drives. The dividers and phase settings of the
PLLs are in the specification, "Clocks and resets".

.. list-table::
   :header-rows: 1
   :widths: 16 12 40 32

   * - Clock
     - Frequency
     - Source
     - Drives
   * - ``clk_core``
     - 112.5 MHz
     - PLL A
     - host logic, band control, binning, rendering, MDIO, flash
   * - ``clk_sram``
     - 150 MHz
     - PLL A
     - SRAM address and control, SRAM clock
   * - ``clk_sram_cap``
     - 150 MHz
     - PLL A, 45 degrees (0.833 ns) after ``clk_sram``
     - SRAM DQ cells
   * - ``clk_tx``, ``clk_tx90``
     - 125 MHz
     - PLL B, the second 1.8 ns (81 degrees) later
     - RGMII transmit data, TXC
   * - ``clk_link``, ``clk_link90``
     - 60 MHz
     - PLL C, the second 4.17 ns (90 degrees) later
     - link data, forwarded link clock, return pairs
   * - RXC
     - 125 MHz
     - PHY, ``rgmii_rxc``
     - RGMII receive

Ports
-----

Pins are the balls of the CABGA554 package. An LVDS port is named by its
true pin and the complement is given in brackets. Bus pins are listed from
bit 0 up.

.. list-table::
   :header-rows: 1
   :widths: 14 5 4 5 20 12 8 32

   * - Port
     - Dir
     - Bits
     - Bank
     - Pin
     - I/O standard
     - Clock
     - Carries
   * - ``rgmii_rxc``
     - in
     - 1
     - 0
     - A12 (PCLKT0_0)
     - LVCMOS25
     - rx
     - receive clock, delayed by the PHY
   * - ``rgmii_rx_ctl``
     - in
     - 1
     - 0
     - A13
     - LVCMOS25
     - rx
     - RX_DV on the rising edge, RX_DV xor RX_ER on the falling edge
   * - ``rgmii_rxd``
     - in
     - 4
     - 0
     - A10 A11 C10 B10
     - LVCMOS25
     - rx
     - receive data, bits 3:0 rising, 7:4 falling
   * - ``rgmii_txc``
     - out
     - 1
     - 0
     - E10
     - LVCMOS25 fast
     - tx
     - transmit clock, 90 degrees after the data
   * - ``rgmii_tx_ctl``
     - out
     - 1
     - 0
     - D10
     - LVCMOS25 fast
     - tx
     - TX_EN rising, TX_EN xor TX_ER falling
   * - ``rgmii_txd``
     - out
     - 4
     - 0
     - D9 C9 E8 D8
     - LVCMOS25 fast
     - tx
     - transmit data, bits 3:0 rising, 7:4 falling
   * - ``phy_mdc``
     - out
     - 1
     - 0
     - B8
     - LVCMOS25
     - core
     - MDIO clock, 1.76 MHz while a frame runs, low otherwise
   * - ``phy_mdio``
     - inout
     - 1
     - 0
     - C8
     - LVCMOS25 pull-up
     - core
     - MDIO data
   * - ``phy_rst_n``
     - out
     - 1
     - 0
     - A8
     - LVCMOS25
     - core
     - PHY reset, low active
   * - ``phy_int_n``
     - in
     - 1
     - 0
     - A9
     - LVCMOS25 pull-up
     - async
     - PHY interrupt, low active, shown in PHY_CONTROL
   * - ``osc_25m``
     - in
     - 1
     - 1
     - D13 (PCLKT1_0)
     - LVCMOS25
     - --
     - reference of PLLs A, B and C
   * - ``reset_n``
     - in
     - 1
     - 7
     - C4
     - LVCMOS33 pull-up
     - async
     - board reset, low active
   * - ``sram_clk``
     - out
     - 1
     - 4
     - AD25
     - LVCMOS25 fast
     - sram
     - SRAM clock, ``clk_sram`` inverted
   * - ``sram_a``
     - out
     - 19
     - 3, 4
     - P25 P26 T25 R26 V26 U25 U26 T26 V24 W26 W25 W24 (bank 3), AA22 AA23
       AB24 AA24 AB25 AA25 AE25 (bank 4)
     - LVCMOS25 fast
     - sram
     - word address
   * - ``sram_dq``
     - inout
     - 36
     - 3
     - H24 J24 H25 H26 K25 J26 K24 L24 L25 M26 K26 L26 N26 N25 N24 M24 P23
       P22 P21 N23 R23 T22 R21 T23 V23 U22 U21 U23 W23 V21 W22 W21 T24 U24
       R24 P24
     - LVCMOS25 fast
     - sram (cap)
     - data, one tristate register per pin
   * - ``sram_ce_n``
     - out
     - 1
     - 4
     - AF25
     - LVCMOS25 fast
     - sram
     - CE1#
   * - ``sram_we_n``
     - out
     - 1
     - 4
     - AE26
     - LVCMOS25 fast
     - sram
     - WE#
   * - ``sram_adv``
     - out
     - 1
     - 4
     - AD26
     - LVCMOS25 fast
     - sram
     - ADV/LD#, always low
   * - ``sram_oe_n``
     - out
     - 1
     - 4
     - AC26
     - LVCMOS25 fast
     - sram
     - OE#, low from the first ``clk_sram`` edge
   * - ``link_clk``
     - out
     - 1
     - 2
     - D23 (D24)
     - LVDS
     - link
     - forwarded clock, 60 MHz
   * - ``link_d``
     - out
     - 2
     - 2
     - D25 (E26), F25 (F26)
     - LVDS
     - link
     - line frames and idle words, two bits per clock each
   * - ``link_sync``
     - in
     - 1
     - 2
     - F22 (F23)
     - LVDS, 100 ohm
     - async
     - line syncs and band numbers from the comparator
   * - ``link_pause``
     - in
     - 1
     - 2
     - J21 (K21)
     - LVDS, 100 ohm
     - async
     - pause level from the comparator
   * - ``flash_cs_n``
     - out
     - 1
     - 8
     - AB2 (SN/CSN)
     - LVCMOS33
     - core
     - flash chip select
   * - ``flash_mosi``
     - out
     - 1
     - 8
     - AE2 (MOSI)
     - LVCMOS33
     - core
     - flash data in
   * - ``flash_miso``
     - in
     - 1
     - 8
     - AD2 (MISO)
     - LVCMOS33
     - core
     - flash data out
   * - (flash clock)
     - out
     - 1
     - 8
     - dedicated MCLK
     - --
     - core
     - ``flash_sck`` through USRMCLK, not in the pin file
   * - ``programn_out``
     - inout
     - 1
     - 7
     - C3
     - LVCMOS33 open drain
     - core
     - pulls PROGRAMN low to reboot
   * - ``led``
     - out
     - 4
     - 7
     - D4 D3 B1 B3
     - LVCMOS33
     - mixed
     - status lights, see "Reset, oscillator and LEDs"

The pin file sets ``CONFIG_IOVOLTAGE=3.3``, a boot clock of 62 MHz
(``MCCLK_FREQ=62``) with compressed configuration, and
``MASTER_SPI_PORT=DISABLE`` with both slave ports disabled. The master SPI
pins therefore pass to user logic after configuration, and the flash
controller drives the flash clock through USRMCLK. ``scripts/check_pins.py``
(``make pins``) checks every port against the package, the banks of the pin
plan and the bank voltages.

RGMII and management
--------------------

Frames
~~~~~~

Host messages are Ethernet II frames with EtherType 0x88B5. Their header,
types and bodies are those of "Host messages and registers", and the length
rules and refusals are those of "Host interface implementation" in the
specification. The receive MAC takes a preamble of any number of 0x55
bytes ending in 0xD5 and checks each frame in this order, the first failure
deciding its one counter.

1. FCS wrong, or RX_ER seen in the frame (RX_FCS_ERRORS).
2. Frame, from destination to FCS, shorter than 64 or longer than 1,518
   bytes (RX_LENGTH_ERRORS).
3. Destination other than MAC_ADDR, or another EtherType (RX_DROPPED).
4. No free slot when the start delimiter arrived (RX_OVERFLOWS).

A frame that passes enters the receive buffer and counts in RX_FRAMES.
Broadcast and multicast frames fail check 3. Messages are then carried out
one at a time in the order their frames entered the buffer, whatever their
hfn, and a frame received twice is carried out twice. A message whose
payload length does not fit its type counts in RX_LENGTH_ERRORS as well as
RX_FRAMES, and one of unknown type in RX_DROPPED.

The largest message of each kind that fits one frame:

==============  ========================================
message         most per frame
==============  ========================================
REG_WRITE       248 entries
REG_READ        248 addresses (more are refused, reason 6)
TABLE_WRITE     82 table words
FIGURES         90 records (more give a truncated band)
==============  ========================================

Board frames go to the source address of the last frame that the parser
took, or to the broadcast address until the first one after a core reset.
They carry the board's own frame number in the hfn field, from 1 after a
core reset, and zero band and sequence fields. The transmitter sends seven
0x55 bytes, 0xD5, the frame padded to 60 bytes, the FCS and a gap of 12
byte times.

=======  ===========  ========================================================
type     name         body
=======  ===========  ========================================================
0x81     REG_REPLY    one (address 2, data 4) per address of the REG_READ
0x83     REFUSED      refused type (1), reason (1), hfn of that message (2)
0x90     STATUS       328 bytes, below
=======  ===========  ========================================================

STATUS body, bytes counted from the start of the payload:

=======  ======  =============================================================
bytes    field   content
=======  ======  =============================================================
9:8      last    hfn of the newest frame in the receive buffer, 0 until one
                 has entered after a core reset
10       free    free receive slots, 0 to 8
11       flags   bit 0 tables valid, 1 load open, 2 RXC present, 3 no frame
                 since the core reset
13:12    band    next band number expected
15:14    states  bits 1:0 half 0, bits 3:2 half 1: 0 free, 1 loading,
                 2 ready, 3 rendering
335:16   counts  the 80 words at 0x0200 to 0x024F, undefined ones as
                 0xBAD0ADD5
=======  ======  =============================================================

A STATUS goes out after a core reset, every STATUS_PERIOD microseconds (none
when it is 0), and after every BAND_END, LOAD_END and REFUSED. The
``last`` and ``free`` fields are taken when the frame is built, and the
counter words are read one after another while it is written, so they do
not form one snapshot.

REFUSED reasons:

======  ===================================================  ================
reason  refused because                                      also counts in
======  ===================================================  ================
1       a band is rendering (table or settings write,        LOAD_FAILURES,
        LOAD_BEGIN), or a half is loading, ready or          inside a load;
        rendering or a band renders (a CONTROL write that    CONTROL_REFUSED
        changes bit 1)                                       for CONTROL
2       no load is open                                      --
3       LOAD_END count or CRC does not match                 LOAD_FAILURES
4       LOAD_END of a load that has already failed           --
5       table type, start point or count out of range        LOAD_FAILURES,
                                                             inside a load
6       REG_READ of more than 248 addresses                  --
======  ===================================================  ================

Every refusal counts in REFUSED, and a message gets at most one REFUSED,
with the reason of its first refused entry.

Credits
~~~~~~~

The receive buffer has 8 slots of 1,536 bytes. A slot is taken by a frame
at its start delimiter and freed when the parser has finished its message,
so a slot stays used while its message is carried out or waits. The host
may send frame ``h`` only while ``h - last <= free`` (modulo 2^16) for the
newest STATUS it holds. Until a frame has entered after a core reset, STATUS
flag bit 3 is set and the host may send up to ``free`` frames whatever their
hfn. A host that sees ``last`` go backwards has met a core reset.

Pin timing
~~~~~~~~~~

Only 1000 Mb/s full duplex is supported, and the in-band status between
frames is ignored. The PHY must delay RXC by a quarter period itself
(internal receive delay), because RXD and RX_CTL go straight into IDDRX1F
cells clocked by RXC with no delay element. In the other direction we
provide the delay. TXD and TX_CTL leave from ODDRX1F cells on ``clk_tx``,
and TXC leaves from an ODDRX1F on ``clk_tx90``, so TXC rises and falls 1.8
ns after each data change. The PHY's own transmit delay must therefore be
off. Between frames TX_CTL is low.

MDIO and PHY reset
~~~~~~~~~~~~~~~~~~

MDC is ``clk_core`` / 64 (1.76 MHz) and runs only during a frame. A frame
is the clause 22 frame with a 32-bit preamble, 64 MDC periods and one idle
period after it. MDIO changes on the falling edge of MDC and is released
from the turnaround of a read on. Read data are sampled one core cycle
before the rising edge of MDC. ``phy_rst_n`` is held low for 2^21 core
cycles (18.6 ms) after every core reset and after a write of 1 to
PHY_CONTROL bit 0.

SRAM
----

Cycles
~~~~~~

The controller issues one command per ``clk_sram`` cycle at most. ADV/LD#
is always low, so every cycle that selects the part loads a new address and
no burst is used. BW#, CEN#, ZZ, MODE and the other chip enables are
strapped on the board, so every write stores a whole 36-bit word.

==========  =====  =====  =======  ====  ===================================
cycle       CE1#   WE#    ADV/LD#  OE#   data bus before edge k+2
==========  =====  =====  =======  ====  ===================================
read        L      H      L        L     driven by the SRAM
write       L      L      L        L     driven by the FPGA
deselect    H      H      L        L     free, address held
==========  =====  =====  =======  ====  ===================================

The controller uses the usual pipelined NoBL latency (``READ_LATENCY = 1``).
For a command sampled at SRAM clock edge k, read data are driven from tCO
after edge k+1 until tDOH after edge k+2, and write data are latched at
edge k+2. The part turns its own outputs off during the data cycle of a
write, so OE# can stay low.

Timing at the pins
~~~~~~~~~~~~~~~~~~

With T = 6.667 ns, phi = 0.833 ns and a command launched at ``clk_sram``
edge n:

=========================================  ===================================
event                                      time after edge n
=========================================  ===================================
address, CE1# and WE# change               clock to pad
SRAM samples them (edge k)                 T/2, because ``sram_clk`` is
                                           ``clk_sram`` inverted
write data driven, one period long         2T + phi to 3T + phi
SRAM latches write data (edge k+2)         2.5T, so s = T/2 - phi = 2.50 ns
                                           after the data change
read data captured in the DQ cells         3T + phi (``clk_sram_cap`` edge
                                           n+3)
=========================================  ===================================

The slacks at these edges, with the part's figures marked as assumed, are
worked out in "Pin timing budget" and "Capture phase" of the SRAM controller
specification.

Turnaround
~~~~~~~~~~

A read never follows a write in the next cycle. The controller puts one
deselect cycle between them, because our drivers stay on for a whole period
after a write and the part may start driving tCLZ after the next edge.
Write after read, write after write and read after read run back to back.
Commands come from the core one per core cycle at most, so on average the
pins carry at most 3 commands in every 4 cycles (112.5 of 150 MHz).

Addresses and power-up
~~~~~~~~~~~~~~~~~~~~~~

The word address is ``{half, bin row, bin column, slot, word}`` with 1 + 3 +
7 + 7 + 1 bits, as in "SRAM piece". The binner writes only the half that is
loading and bin fetch reads only the half that is rendering.

At configuration the I/O registers take CE1#, WE#, OE# and every DQ
tristate control high and the address low. OE# goes low at the first
``clk_sram`` edge. ``sram_clk`` runs whenever PLL A runs, during resets
too.

LVDS link
---------

Line frame and bit order
~~~~~~~~~~~~~~~~~~~~~~~~

A line frame is 1,028 16-bit words: 0xD2DB, the band number, a word with
the fault flag in bit 15 and the line number in bits 5:0, 1,024 pixels and
a CRC-16 (polynomial 0x1021, initial value 0xFFFF, MSB first, no final XOR,
check value 0x29B1) over words 1 to 1,026. A faulted frame carries the fault
flag and zero pixels. Between frames the pairs send idle words of 0xFFFF,
and exactly one idle word separates two frames that follow each other. The
band number of a frame is the one that the comparator sent with its wide
sync, and the line number is the count of syncs since then.

A word takes four link clocks, most significant bits first.

===========================  ==================  ==================
in link clock t (0 to 3)     first half period   second half period
===========================  ==================  ==================
``link_d[0]``                bit 15 - 4t         bit 14 - 4t
``link_d[1]``                bit 13 - 4t         bit 12 - 4t
===========================  ==================  ==================

The data pairs change at the edges of ``clk_link``. ``link_clk`` comes from
``clk_link90``, so it rises in the middle of the first half period and falls
in the middle of the second, 4.17 ns after each data change. The comparator
samples both pairs on both edges. A frame of 1,028 words and its idle word
take 4,116 link clocks (68.6 us), 40% of the line period of 10,240 link
clocks. The budget for these pins is in "Link timing budget" of the link
specification ("Band buffer and link").

Return pairs
~~~~~~~~~~~~

Line sync and pause are sampled on ``clk_link`` through two-flop
synchronizers, so every width below is counted in link clocks to within one.

* A high pulse of 4 to 7 clocks is a narrow sync. It requests the next line
  of the open band. The comparator should send 5 or 6 clocks.
* A high pulse of 16 to 23 clocks is a wide sync. The comparator should send
  19 or 20 clocks, then 4 low clocks and the 16-bit band number, most
  significant bit first, each bit held for 4 clocks. We sample bit 15 six
  clocks after the fall and each further bit 4 clocks later. The band is
  then open and line 0 is requested, 67 clocks after the fall.
* A pulse of any other width is ignored, and so are the band number bits,
  also those of a wide sync cut by a link reset (see "Resets", link).
* A narrow sync with no band open gets a faulted frame that the link sends
  by itself. That is before the first wide sync after a link reset, and
  after line 63 of a band. The frame carries the band number after the
  last one, or 0 before the first wide sync after a link reset. The first
  of these frames carries line 0, and each later narrow sync one more. The
  first such sync after a wide sync counts one lost sync, because the
  comparator has then moved into a band whose wide sync was lost, and band
  control drops that band so that the band after it can render in time.

Pause is a level. No frame starts while it is high, and a frame that has
started always runs to its CRC word. Line syncs go on being decoded during a
pause, and their lines go out when it falls (see "Requests that meet").

Two checks report to band control. The line watchdog counts link clocks
from each sync that requested line 0 to 62 of a band. If it reaches
LINE_WATCHDOG before the next sync, one lost sync is reported (SYNC_LOST).
A pause that stays high for PAUSE_LIMIT clocks gives one pause time-out
(PAUSE_TIMEOUTS). A value of 0 turns either check off. A lost sync faults
the band being served, or the next band when the last line has already
been requested. A pause time-out faults the band being served unless its
last line has been requested.

Latency
~~~~~~~

When the link is idle and nothing waits, the frame of a narrow sync starts
13 to 18.5 link clocks after the sync falls at the pin, and the frame of
line 0 starts 12 to 17.5 link clocks after the last band number bit ends. A
narrow sync with no band open is answered by the link alone, and its frame
starts 6 to 10.5 link clocks after the fall. The start of a frame here is
the rising edge of ``link_clk`` that samples its first bit. The windows hold
at every phase of the comparator's clock. The synchronizer and the decoder
take 2 to 3 link clocks from the fall of a narrow sync, or 1 to 2 from the
end of bit 0, the round trip to band control through both FIFOs 9 or 10 more
(2 when the link answers alone), the wait for the end of an idle word 0 to
3, and the output registers 2.25. A frame can still start up to 4.25 link
clocks after pause rises at the pin, because of the synchronizer and the
output registers. These figures include no pad delays. The extremes measured
in RTL simulation over random phases are in the run record "SRAM controller,
band buffer and link: timing runs", "Link latency".

What a line carries
~~~~~~~~~~~~~~~~~~~

Each request gets one frame, in request order. It carries pixels when the
request is for the next line of the band being served, the band has not
faulted, and the line's bin row is complete in the band buffer. Otherwise
the frame is faulted. Once a band has sent one faulted line, the rest of its
lines are faulted too, and its remaining work is dropped wherever it is
(load, SRAM half, render, band buffer), so the next band starts clean.

==============================================  ========================================
request                                         frame and counters
==============================================  ========================================
next line, row complete, band good              pixels, LINES_SENT
next line, row not yet rendered                 faulted, band faults, UNDERRUNS if the
                                                band could still have rendered
line of a faulted or placeholder band           faulted
line other than the next one expected           faulted, band faults
line of a band earlier than the one served      faulted, nothing else changes
line 0 of a later band                          that band is now served and the rows
                                                above apply, the band before it is
                                                abandoned
==============================================  ========================================

BAND_FAULTS counts a band once, at its first faulted line, and every faulted
frame counts in LINES_FAULTED. A frame cut by a link reset counts in
neither.

Flash and PROGRAMN
------------------

SPI
~~~

The flash controller runs SPI mode 0 at ``clk_core`` / 8 (14.1 MHz). The
clock reaches the dedicated MCLK pin through USRMCLK and idles low. MOSI
changes on the falling edge of SCK and MISO is sampled one core cycle after
the rising edge. It uses these commands, all with 24-bit addresses.

======  ==============  =====================================================
code    command         used for
======  ==============  =====================================================
0x9F    READ ID         READ_ID, three bytes
0x03    READ            READ (four bytes) and CRC (FLASH_LENGTH bytes in one
                        command)
0x06    WRITE ENABLE    before every erase and program
0x20    SECTOR ERASE    4 KB erase
0x02    PAGE PROGRAM    256 bytes from the page buffer
0x05    READ STATUS     after erase and program, and before the first command
                        after a core reset, repeated until bit 0 is clear
======  ==============  =====================================================

A CRC read takes 65 core cycles per byte, about 0.61 s per megabyte. The
controller has no time-out on the status poll. A part that never clears its
busy bit keeps FLASH_CONTROL busy, and after a core reset the next command
polls again.

Layout and update
~~~~~~~~~~~~~~~~~

The flash uses the ECP5 dual-boot layout. The update image starts at
address 0, the golden image lies higher, and a jump command at the top of
the flash points to it. The golden image and the jump sector are locked by
the flash's block protection with WP# strapped, so an erase or program
there changes nothing. The controller reports no error for it, and the last
status byte is left in FLASH_DATA bits 31:24.

The part is assumed to be a 128 Mbit SPI NOR flash of the Winbond
W25Q128JV family (ID EF 40 18) with top protection (TB = 0, SEC = 0,
CMP = 0). BP2:0 = 101 locks the upper quarter, and SRP with WP# strapped
low keeps any running image from changing the BP bits. The flash image
builder fixes this layout, and the image and its layout file are described
under "Flash image" in the exchange file description.

============  ==========  ==========  ================  ===================
region        first byte  last byte   size              protection
============  ==========  ==========  ================  ===================
update image  0x000000    0xBFFFFF    12 MB             none
golden image  0xC00000    0xFFEFFF    4 MB less 4 KB    locked
jump sector   0xFFF000    0xFFFFFF    4 KB              locked
============  ==========  ==========  ================  ===================

Each image is the ecppack bitstream file byte for byte, with erased bytes
(0xFF) after it up to the end of its region. The jump record fills the last
256 bytes of the flash, from 0xFFFF00, and points at 0xC00000.

The golden region takes a whole quarter because an uncompressed LFE5U-85F
bitstream with every block RAM initialized comes to about 2.41 MB, more
than the 2 MB that BP2:0 = 100 would lock. We measured 1,927,725 bytes of
frames without block RAM and 2,318 bytes for each initialized EBR (ecppack
without compression on a small counter design and on the seed 4 routing of
the second full run, commit dcdc744), so 208 EBRs give 2,409,869 bytes. The
same routing packs to 1,424,970 bytes with compression, as ``make bit``
writes it.

The host updates the image as follows, polling FLASH_CONTROL bit 0 until it
is clear after every command.

1. READ_ID (code 1) and check the part.
2. For every 4 KB sector of the new image, write FLASH_ADDRESS and ERASE
   (code 3). The image must end below 0xC00000.
3. For every 256-byte page, write FLASH_BUFFER_INDEX = 0, then 64 words to
   FLASH_BUFFER_DATA (byte 0 of the page in bits 7:0), then FLASH_ADDRESS
   and PROGRAM (code 4).
4. Write FLASH_ADDRESS = 0, FLASH_LENGTH = the image length and
   FLASH_CRC_EXPECTED = its CRC-32, then CRC (code 5).
5. REBOOT (code 6), and read FLASH_CONTROL bit 2 to see if it was refused.

A reboot drives PROGRAMN only when the image is verified, that is when a CRC
command has finished since the last ERASE or PROGRAM and FLASH_CRC equals
FLASH_CRC_EXPECTED. Otherwise it sets reboot refused. Once driven,
``programn_out`` stays low until the device starts to reconfigure and
releases its pins, and PROGRAMN then rises through the board's pull-up. An
update cut off after any erase or program step leaves an update image that
fails its bitstream check, so the device falls back to the golden image at
its next boot. That fallback is the device's own and cannot be simulated.
The testbench instead loads the layout file into its flash model and checks
after every cut that the golden image, the jump sector and the jump record
are unchanged and that the cut image fails its CRC, so PROGRAMN is never
driven for it. The image check described with the flash image covers the
build.

Note that the page buffer index steps on every FLASH_BUFFER_DATA write, so a
REG_WRITE that fills the buffer must not repeat an entry to reach the
minimum frame length.

Reset, oscillator and LEDs
--------------------------

``reset_n`` is asserted low and resets every domain asynchronously. Each
domain's synchronizer releases two cycles of its own clock after ``reset_n``
is high and its PLL has locked, and the core units follow one cycle later
through their reset leaves (specification, "Clocks and resets", "Resets").
The domains follow the PLLs as below, so a lost lock resets only the
domains of that PLL.

=========  ====================  ============================================
PLL        domains               also held in reset by
=========  ====================  ============================================
A          core, sram            --
B          tx, rx                rx: RXC missing for 64 core cycles, until
                                 256 further RXC toggles (about 8 us)
C          link                  --
=========  ====================  ============================================

Each LED output is high while its condition holds.

======  =============================  ======
LED     high while                     clock
======  =============================  ======
0       tables valid                   core
1       a table load is open           core
2       a band is rendering            core
3       the rx domain is in reset      rx
======  =============================  ======

Registers
---------

Registers are 32 bits wide at 16-bit word addresses and are reached with
REG_WRITE and REG_READ. Entries of one message are carried out in order,
and messages in the order their frames entered the buffer. Reading an
undefined address returns 0xBAD0ADD5. Writing a read-only or undefined
address has no effect and is not refused, except in the settings range
0x0100 to 0x011F, where every write follows the load rules.

General
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 9 17 6 14 54

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ID
     - RO
     - 0xD2DB0001
     -
   * - 0x0001
     - VERSION
     - RO
     - 0x00000002
     - 2 in this design, which renders tri-tone masks. Release 1.2, the
       golden image, reads 1 (see "Tri-tone masks").
   * - 0x0002
     - CONTROL
     - RW
     - 0
     - bit 0 render enable, bit 1 tri-tone mode, bit 2 clear counters
       (reads 0). A write sets all three, so a clear must repeat bits 1:0.
       A write whose bit 1 differs from the current value is refused while a
       half is loading, ready or rendering or a band renders (reason 1,
       counted in CONTROL_REFUSED), and then none of the three bits takes
       effect. Other writes are carried out at any
       time.
   * - 0x0003
     - STATUS
     - RO
     - 0x0000000C
     - bit 0 tables valid, 1 load open, 2 RXC present, 3 no frame since the
       core reset, 5:4 half 0 state, 7:6 half 1 state (0 free, 1 loading,
       2 ready, 3 rendering)
   * - 0x0004
     - BAND_NEXT
     - RW
     - 0
     - bits 15:0. A write sets the next expected band and the band the line
       server expects, and is taken only while band control is idle (see
       "Requests that meet"). A read returns the next band expected.
   * - 0x0005
     - MAC_ADDR_LO
     - RW
     - 0xDB000001
     - board MAC address bits 31:0, the last four bytes on the wire
   * - 0x0006
     - MAC_ADDR_HI
     - RW
     - 0x000002D2
     - bits 15:0 are address bits 47:32, the first two bytes on the wire
   * - 0x0007
     - STATUS_PERIOD
     - RW
     - 100
     - microseconds between periodic STATUS frames, 0 for none
   * - 0x0010
     - LINE_WATCHDOG
     - RW
     - 15,360
     - link clocks from a sync to a lost-sync report, 0 off
   * - 0x0011
     - PAUSE_LIMIT
     - RW
     - 20,480
     - link clocks of pause to a pause time-out, 0 off
   * - 0x0020
     - MDIO_COMMAND
     - RW
     - 0
     - write: 15:0 data, 20:16 register, 25:21 PHY, 26 read. A write starts a
       frame unless one is running, and is then ignored. Read: 15:0 data of
       the last read, 31 busy.
   * - 0x0021
     - PHY_CONTROL
     - RW
     - 0x00000001
     - write: bit 0 = 1 holds the PHY in reset for 18.6 ms. Read: bit 0 PHY
       held in reset, bit 1 PHY interrupt asserted.

Settings
~~~~~~~~

Settings are written only inside a table load and while no band renders
(see "Table loads" of the message specification). Their units use bits
17:0, as signed values except the weights, which are unsigned. A read
returns the 32 bits last written, and every setting resets to 0.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Address
     - Name
     - Content
   * - 0x0100 to 0x0107
     - DC_RE0, DC_IM0 ... DC_RE3, DC_IM3
     - kernel integral D_k, real part at 0x0100 + 2k, imaginary at
       0x0101 + 2k
   * - 0x0108, 0x0109
     - TBG_RE, TBG_IM
     - background transmission
   * - 0x010A, 0x010B
     - TFIG0_RE, TFIG0_IM
     - layer 0 transmission
   * - 0x010C, 0x010D
     - TFIG1_RE, TFIG1_IM
     - layer 1 transmission
   * - 0x0110 to 0x0113
     - WEIGHT0 to WEIGHT3
     - kernel weights
   * - 0x010E, 0x010F, 0x0114 to 0x011F
     - --
     - undefined, but writes to them are settings writes and enter the load
       CRC

Counters
~~~~~~~~

Counters are read-only, wrap at 2^32 and reset to 0. CONTROL bit 2 clears
them all in the cycle after its write takes effect, and events from that
cycle on are counted. An event shows in reads that start 32 core cycles
after it or later.

.. list-table::
   :header-rows: 1
   :widths: 9 20 71

   * - Address
     - Counter
     - Counts
   * - 0x0200
     - RX_FRAMES
     - frames that entered the receive buffer
   * - 0x0201
     - RX_FCS_ERRORS
     - frames with a bad FCS or RX_ER
   * - 0x0202
     - RX_LENGTH_ERRORS
     - frames of a bad length, and messages whose payload length does not fit
       their type
   * - 0x0203
     - RX_DROPPED
     - frames for another address or EtherType, and messages of unknown type
   * - 0x0204
     - RX_OVERFLOWS
     - frames that found no free slot
   * - 0x0205
     - TX_FRAMES
     - board frames sent whole
   * - 0x0210
     - FIGURES
     - records of a loading band passed to the decoder, good or bad
   * - 0x0211
     - FIG_MALFORMED
     - records dropped as malformed, layer-1 records while CONTROL bit 1 is
       clear among them
   * - 0x0212
     - FIG_DEGENERATE
     - records dropped as degenerate
   * - 0x0213
     - BIN_OVERFLOWS
     - pieces dropped from full bins
   * - 0x0214
     - PIECES
     - pieces stored
   * - 0x0220
     - BAND_DUPLICATES
     - BAND_BEGIN for a band earlier than the one expected
   * - 0x0221
     - BAND_SKIPPED
     - band numbers passed over by a BAND_BEGIN for a later band, one per
       placeholder
   * - 0x0222
     - BAND_SEQ_ERRORS
     - FIGURES out of sequence, and truncated band messages, of the loading
       band
   * - 0x0223
     - BAND_END_ERRORS
     - BAND_END whose figure count, message count or CRC does not match
   * - 0x0224
     - BAND_MISSING_END
     - BAND_BEGIN while another band is loading
   * - 0x0225
     - BAND_FAULTS
     - bands that sent a faulted line, at the first one
   * - 0x0226
     - BANDS_RENDERED
     - bands whose bins were all fetched without an abort
   * - 0x0227
     - STRAY_MESSAGES
     - FIGURES and BAND_END for a band that is not loading, except a band
       whose load has already faulted
   * - 0x0230
     - REFUSED
     - REFUSED replies
   * - 0x0231
     - LOAD_FAILURES
     - failed loads, once each
   * - 0x0232
     - LOADS
     - loads ended by a matching LOAD_END
   * - 0x0233
     - CONTROL_REFUSED
     - CONTROL writes refused because they would change the tri-tone mode
       while a band is held or renders, one per write, where REFUSED counts
       one per message
   * - 0x0240
     - SYNC_LOST
     - watchdog expiries, fourth outstanding syncs, first narrow syncs with
       no band open, and link resets
   * - 0x0241
     - PAUSE_TIMEOUTS
     - pauses longer than PAUSE_LIMIT
   * - 0x0242
     - UNDERRUNS
     - lines requested before their row was rendered, of a band that could
       still render
   * - 0x0243
     - LINES_SENT
     - frames with pixels sent whole
   * - 0x0244
     - LINES_FAULTED
     - faulted frames sent whole
   * - 0x0245
     - MEMORY_CONFLICTS
     - cycles in which two lanes asked one of the sixteen table memories for
       different addresses, always 0 in a good design

Flash
~~~~~

A write to any flash register is ignored while FLASH_CONTROL bit 0 (busy)
is set.

.. list-table::
   :header-rows: 1
   :widths: 9 22 7 8 54

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0300
     - FLASH_CONTROL
     - RW
     - 0
     - write: command in bits 2:0 (1 READ_ID, 2 READ, 3 ERASE, 4 PROGRAM,
       5 CRC, 6 REBOOT, while 0 and 7 do nothing). Any command write clears reboot
       refused. Read: bit 0 busy, 1 verified, 2 reboot refused.
   * - 0x0301
     - FLASH_ADDRESS
     - RW
     - 0
     - bits 23:0, byte address. PROGRAM expects a page-aligned address.
   * - 0x0302
     - FLASH_LENGTH
     - RW
     - 0
     - bits 23:0, bytes for CRC
   * - 0x0303
     - FLASH_DATA
     - RO
     - 0
     - READ_ID: ID bytes, first in bits 7:0. READ: four bytes, first in bits
       7:0. ERASE and PROGRAM: last status byte in bits 31:24.
   * - 0x0304
     - FLASH_CRC
     - RO
     - 0
     - CRC-32 of the last CRC command, with the message CRC rules
   * - 0x0305
     - FLASH_CRC_EXPECTED
     - RW
     - 0
     - value the verification compares with
   * - 0x0306
     - FLASH_BUFFER_INDEX
     - RW
     - 0
     - bits 5:0, word index into the 64-word page buffer
   * - 0x0307
     - FLASH_BUFFER_DATA
     - WO
     - --
     - stores a word at FLASH_BUFFER_INDEX and steps the index. Reads 0.

Addresses 0x0308 to 0x030F read as undefined and writes to them are ignored.

Tri-tone masks
--------------

A tri-tone job uses both figure layers. The host writes TFIG1_RE and
TFIG1_IM with the other settings inside a table load, sets CONTROL bit 1
together with bit 0, and sends its layer-1 figures with bit 84 of the record
set. The amplitude is given in "Layers and transmission" and "Pixel
combiner" of the specification.

CONTROL bit 1 reaches the figure decoder alone. A record is checked against
it while its band loads, and a band renders with the layer-1 figures it was
loaded with. A write that changes the bit is therefore refused while either
half is loading, ready or rendering (STATUS bits 7:4 not zero) and while a
band renders, so every band is loaded and rendered in one mode. The host
switches the mode between jobs, after the last band has been sent on the
link and both halves read free. A core reset clears CONTROL, so tri-tone is
off after it until the host sets bit 1 again.

Images and VERSION
~~~~~~~~~~~~~~~~~~

After an update that fails its check, the device boots the golden image
("Flash and PROGRAMN"), which is release 1.2. That release has the same
registers and refusal rules, but it keeps the sums of layer 0 only.

.. list-table::
   :header-rows: 1
   :widths: 28 32 40

   * - Request
     - This design, VERSION 2
     - Release 1.2, VERSION 1
   * - Layer-1 record while CONTROL bit 1 is clear
     - dropped as malformed, FIG_MALFORMED
     - the same
   * - Layer-1 record while CONTROL bit 1 is set
     - stored and rendered with ``t_1``
     - stored like any figure (FIGURES, PIECES, bin slots and overflow), but
       adds nothing to the image
   * - CONTROL write that changes bit 1 while a band loads, is ready or
       renders
     - refused, reason 1, CONTROL_REFUSED
     - refused only while a band renders, carried out while bands load or
       wait
   * - TFIG1_RE or TFIG1_IM write
     - a setting, used by the combiner
     - a setting under the same load rules, never used
   * - A tri-tone band
     - rendered with both layers
     - rendered without its layer-1 figures, which show the background
       transmission, with no fault flag in its line frames and no count in
       any error counter

Nothing that release 1.2 reports shows a tri-tone band rendered wrongly, so
the host must keep these rules.

1. Read VERSION after every reboot, before loading tables or sending bands.
   A reboot resets the core, so a host that cannot tell a reboot from a core
   reset reads VERSION after every core reset, which a STATUS with flag bit 3
   set or a ``last`` field that goes backwards shows.
2. Send no tri-tone band to an image whose VERSION is below 2. That means
   no record with the layer bit set, and CONTROL bit 1 never set.

Resets
------

The design has a reset per clock domain. "Reset, oscillator and LEDs" shows
how they are grouped at the pins. The table says what a reset of one domain
alone does, as seen at the ports, and comes from the reset sections of the
host, SRAM and link specifications. No port accepts a transfer while the
logic behind it is in reset, and each is ready for one in the first cycle
after, except where the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Domain
     - A reset of this domain alone
   * - rx
     - The frame being received is dropped without a count, and nothing is
       received until the reset ends. A frame may then start in the first RXC
       cycle. Frames already in the buffer stay and are carried out. LED 3
       is high. STATUS bit 2 is cleared only when the reset comes from a
       missing RXC.
   * - tx
     - The frame being sent is cut without its FCS, and TX_CTL is low from
       two ``clk_tx`` cycles after the assertion. A REFUSED that was being
       written is sent again, so is a STATUS, and a REG_REPLY that
       was being written is dropped, so that REG_READ gets no reply. After
       the reset a gap of 12 byte times passes before the next frame.
   * - core
     - Every register, counter and setting returns to its reset value,
       tables valid goes low, every band is lost and both halves are free.
       The host must load the tables again and set BAND_NEXT. On RGMII the
       frame being received is dropped, a frame being sent ends with TX_ER,
       and a STATUS with hfn 1 and flag bit 3 is queued. ``phy_rst_n`` goes
       low for 18.6 ms, so on a real board that STATUS is lost and frames
       flow again only after the PHY has started. MDC stops and MDIO is
       released. The flash command in progress is cut with CS raised, an
       erase or program already started in the flash completes there, and
       the update must be verified again. The first flash command after the
       reset reads the flash status until the part is ready and is then
       carried out, with FLASH_CONTROL bit 0 set until it has finished, so
       after a cut erase it can take the part's longest erase time.
       ``programn_out`` is released. On
       the SRAM the queued requests are flushed and the pins show deselect
       cycles from the next ``clk_sram`` edge. On the link, line syncs
       decoded during the reset are dropped without a report, a frame in
       progress is finished and idle words follow until new requests are
       answered. The link keeps its band number and line count, and its
       answers are faulted until a band renders again. A sync dropped during
       the reset still advances the line count. The frame in progress counts
       in LINES_SENT or LINES_FAULTED if its last bit leaves the pins more
       than 3 link clocks after the core units leave reset, and in neither
       otherwise. Both band buffer slots are freed.
   * - sram
     - The pins show deselect cycles from the next ``clk_sram`` edge. A
       command already in the I/O registers at the assertion still reaches
       the SRAM half a cycle later, and a write the SRAM has sampled still
       gets its data, so no word is written with undefined data. Queued
       requests and reads in flight are dropped. The SRAM clock keeps
       running and the contents are kept. Band control faults the band that
       is loading, the band that is rendering and a band in a ready half.
       Rows of the rendering band that were already complete in the band
       buffer are still sent with pixels, and its later lines are faulted.
       Bin fetch gives up the reads it was owed, so the render ends and the
       next band starts when it is ready.
   * - link
     - The frame being sent is cut, and the pairs send idle words from the
       next link clock. A cut frame counts in neither LINES_SENT nor
       LINES_FAULTED. Requests not yet answered and answered lines not yet
       sent are dropped, and syncs during the reset are ignored. The band
       number and line count are lost, and SYNC_LOST counts one.
       LINE_WATCHDOG and PAUSE_LIMIT are 0 in the link, so both checks are
       off, until they have crossed again a few cycles after the release.

       After the release the link takes no sync until the sync pair has
       been low for 68 link clocks (to within one clock), counted from the
       release or from the last high level after it. That is longer than
       any low run inside a band number, so the bits of a band number cut
       by the reset never read as syncs. On a quiet pair, a sync that
       begins up to 67 link clocks after the release of ``arst_link_n`` at
       the pin is ignored and gets no frame, and one that begins 69 or more
       clocks after it is taken.

       What the reset costs depends on where it falls in the sync stream.

       * Within the gap after the frame of line 63 of band n has ended and
         before the wide sync of band n + 1 begins, released early enough
         for that wide sync to be taken: nothing. Band n + 1 is served
         whole if it is rendered in time, and no counter but SYNC_LOST
         changes.
       * After the line sync of line 63 of band n and before its frame has
         ended: that frame is cut or never sent, and band n loses only line
         63. Band n + 1 is served as above.
       * After the wide sync of band n and before the line sync of line 63:
         band control faults band n at once and drops its rows from the band
         buffer. Narrow syncs that follow before the next wide sync find no
         band open, so the link answers each with a faulted frame by itself
         (LINES_FAULTED), and the first of them counts one more in SYNC_LOST.
         BAND_FAULTS does not change, because band control answers none of
         these lines. Band n + 1 and later bands keep their numbers and are
         served whole if rendered in time, also when the comparator skips
         the rest of band n and goes on with the wide sync of band n + 1.
       * Still asserted when the wide sync of band n + 1 begins, released
         too late before it for it to be taken, or released inside that
         sync or its band number: the wide sync is lost, and band n + 1
         with it. The next narrow sync that is taken finds no band open and
         counts one more in SYNC_LOST. Band control then drops band n + 1,
         and the link answers the lines of that band with faulted frames by
         itself. Band n + 2 is served whole if it is rendered in time.

       Rendered rows of other bands stay in the band buffer.

A reset of the comparator's own link logic reaches the renderer only
through the sync pair, and the comparator must hold that pair low while it
lasts. Between two bands it costs nothing if the comparator starts again
with a wide sync: that band is served whole if it is rendered in time. Inside
a band the line watchdog reports one lost sync (SYNC_LOST) and the band is
faulted from the missing line on, and if the comparator then goes on with
the wide sync of the next band, that band is served as after a link reset in
mid-band. A pulse of 4 to 7 link clocks on the sync pair after line 63 reads
as a narrow sync with no band open, which counts as a lost wide sync and
costs the next band.

Requests that meet
------------------

The table lists every place where two requests can meet on one address or
resource, with the outcome or a note that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - Table write, settings write (TFIG1_RE and TFIG1_IM as the others),
       LOAD_BEGIN, or a CONTROL write that changes bit 1, while a band
       renders
     - Refused with reason 1, tables and settings unchanged. A band renders
       from its start cycle until band control has seen ``rend_idle`` after
       its last bin was fetched or after its abort, a few cycles after its
       last pixel has left the combiner, and not until the link has sent it.
       A refused table or settings write inside a load also fails the load
       (LOAD_FAILURES). A refused CONTROL write counts in CONTROL_REFUSED
       and changes none of the three bits. Later entries of the message are
       still carried out. Table and settings writes are taken only inside a
       load, and no band starts while a load is open, so a write that is let
       through never meets a render.
   * - CONTROL write that changes bit 1, and a BAND_BEGIN
     - The parser hands the write to the register file in cycle ``p``. The
       register file compares it in cycle ``p + 1`` with ``rendering`` and
       the half states of cycle ``p``, and a
       write that is carried out gives the decoder the new bit from cycle
       ``p + 2``. Messages are parsed in order and a register write takes
       more than three cycles to parse, so a BAND_BEGIN sent before the
       write has opened its half by then and the write is refused, while a
       BAND_BEGIN sent after it opens its half after the new bit is in
       place. The order is therefore that of the messages.
   * - LOAD_BEGIN in the cycles where a ready band could start
     - The order is free and one of two things happens. Either the band
       starts and LOAD_BEGIN is refused (reason 1), or the load opens and the
       band waits for a LOAD_END that matches. The load is raised in the
       cycle after the parser asks, and band control decides no start from
       then on. The answer looks at rendering four cycles later, when a
       start decided before has raised it, so the two never overlap.
   * - A band ready while a load is open, or tables invalid, or CONTROL bit 0
       clear
     - It waits in its half. Bands keep loading meanwhile. If the comparator
       asks for its lines first, they are faulted.
   * - CONTROL bit 0 cleared while a band renders
     - The band finishes. No further band starts.
   * - CONTROL write that changes bit 1 while a band loads or waits in a
       ready half and none renders
     - Refused with reason 1 and counted in CONTROL_REFUSED, as while a band
       renders. Records already checked keep their verdict, so every band
       is loaded and rendered in one mode.
   * - Settings written in a load, and a band loaded before the load ends
     - A band renders with the settings in force from its start, and no
       band starts while a load is open. A band that loaded before or during
       the load and starts after its LOAD_END therefore renders with the new
       TFIG0, TFIG1 and other settings.
   * - LOAD_BEGIN while a load is open
     - The load starts again with the count and CRC cleared, and tables
       valid stays low.
   * - BAND_NEXT written while band control is not idle
     - Ignored, with no refusal. Idle means both halves free, no band loading
       or rendering, no band token in flight, both band buffer slots free,
       no answered line waiting to be sent and no line request being
       answered. Read BAND_NEXT back to check. A line request taken in the
       cycle in which a BAND_NEXT write is carried out is compared with the
       new value.
   * - BAND_NEXT write and band messages
     - In message order. A BAND_NEXT after a BAND_BEGIN that opened a band is
       ignored, because that band is loading. One after a BAND_BEGIN that
       made a placeholder, with band control otherwise idle, replaces the
       expected band that the placeholder set.
   * - Two writes, or a write and a read, of one register, from one host
       frame or from several
     - In the order the frames entered the buffer, and entries of one
       message in their order. Of two writes the later one stays. A read
       returns every write of an earlier message and none of a later one,
       because the parser takes more cycles between two messages than a
       write needs to take effect or a read to sample its register.
   * - The same frame received twice
     - Carried out twice, because the hfn serves only the credits. A repeated
       FIGURES faults its band by its sequence number, a repeated BAND_BEGIN
       is a duplicate, and a repeated FLASH_BUFFER_DATA write steps the index
       twice, which the CRC check of the image then catches.
   * - MAC_ADDR write while a frame arrives
     - The frame is checked against the old or the new address. The two
       halves take effect one entry apart, so it can also meet a mix of both.
       Board frames use the new address as their source at once.
   * - LINE_WATCHDOG or PAUSE_LIMIT written while a count runs
     - The value reaches the link a few link clocks later and the count goes
       on. A value below the count already reached gives no report until the
       count starts again at the next sync or pause.
   * - STATUS_PERIOD written
     - The next periodic STATUS goes out when the running count reaches the
       new period, at the next microsecond when it is already past.
   * - Counter clear and counter events
     - Events before the cycle of the clear are lost, and events in that
       cycle and later are counted (see "Counters").
   * - Counter clear while a STATUS is built
     - The counter words are read one at a time, so those read before the
       clear show the old counts and the later ones the cleared counts.
   * - REG_READ of a counter and its event
     - The event shows in reads 32 core cycles later or more.
   * - STATUS, REFUSED and REG_REPLY due together
     - One frame at a time, never interleaved. A waiting REG_REPLY goes
       first, then REFUSED, then STATUS. STATUS requests merge, and a REFUSED
       goes out before the STATUS it causes.
   * - A frame arrives with all 8 slots used
     - Dropped and counted in RX_OVERFLOWS. A slot frees when the parser has
       finished its message, and the receiver sees it free a few RXC cycles
       later, so a frame whose start delimiter comes in between is dropped
       too.
   * - BAND_BEGIN while no half is free
     - The parser waits, and every later message waits behind it, register
       reads and writes and table loads too. STATUS frames go on with the
       free slots falling, so the host is held back by its credits. It goes
       on when a half frees.
   * - BAND_BEGIN while no half is free and no band can start (a load open,
       tables invalid or CONTROL bit 0 clear)
     - The parser waits as above, so the LOAD_END or CONTROL write that would
       let a band start waits behind the BAND_BEGIN. A ready band then
       leaves its half only when it dies, which the comparator's first line
       sync for it brings about (the line is faulted and the half freed).
       Without line syncs the parser waits until a core reset. The host must
       not send a third band while the renderer cannot start one.
   * - BAND_BEGIN while another band is loading
     - The loading band faults (BAND_MISSING_END) and the new band begins.
   * - BAND_BEGIN repeated
     - A BAND_BEGIN for the band loading or any earlier band counts in
       BAND_DUPLICATES and is ignored.
   * - BAND_BEGIN for a band the comparator has already passed
     - The band becomes a placeholder that holds no half. Its later messages
       count as strays.
   * - SRAM write and read on one address
     - Carried out in the order the core accepted them, so a read after a
       write returns the new data (the part forwards it). In operation they
       never meet, because a half passes from rendering to loading only
       after every read of it has been answered.
   * - SRAM write and read requested in one core cycle
     - The grant alternates. A read also waits while 32 reads are
       outstanding.
   * - Pixel writes and line reads in the band buffer
     - A line is read only from a slot whose 8 lines are complete, and a slot
       is claimed again only after its 8 lines have been sent or it has been
       flushed with no line of it on the way out.
   * - Line sync while pause is high
     - The sync is decoded, requested and answered, and its frame waits for
       pause to fall. Up to three requests can wait. A fourth sync is dropped
       and counts as a lost sync, which faults the band.
   * - Pause rising as a frame would start
     - The frame can still start up to 4.25 link clocks after pause rises at
       the pin. A started frame is always finished.
   * - Two or three line requests in flight
     - Answered and sent in request order, one frame each, with one idle
       word between frames.
   * - Line sync before its row is rendered
     - A faulted line (see "What a line carries"). The band is faulted from
       then on, its remaining work is dropped and its half freed.
   * - Wide sync while the band before is still open
     - The new band is served and the old one is abandoned. Its slots are
       flushed and its unsent lines are never requested.
   * - Lost-sync report and a late sync
     - The band is faulted, and the late sync is still answered with a
       faulted line.
   * - Link reset and the start of a band, at the link or in the renderer
     - A link reset faults the band being served if it has lines answered
       and lines left, and the band after it if the reset falls over that
       band's wide sync or ends too shortly before it ("Resets", link). The
       reset does not touch a band that is loading or starting to render in
       any other way, and its render goes on.
   * - Flash register writes while a command runs
     - Ignored, FLASH_BUFFER_DATA included. Reads return the live values. A
       REBOOT written then neither drives PROGRAMN nor sets reboot refused.
   * - PROGRAM or ERASE followed by READ or CRC
     - The command reads what the flash holds after the write, because busy
       clears only when the flash status says the write has finished. ERASE
       and PROGRAM clear verified.
   * - FLASH_CRC_EXPECTED written after a CRC
     - Verified compares FLASH_CRC with the register as it stands, so it
       follows the new value at once, and a REBOOT then goes by it. Writes
       of FLASH_ADDRESS and FLASH_LENGTH, READ and READ_ID leave verified as
       it is.
   * - REBOOT after a CRC that matched
     - ``programn_out`` is driven low a few core cycles after the REBOOT
       write and stays low until the device reconfigures or a core reset.
       The controller is not busy meanwhile, so later messages are carried
       out as usual until the device starts to reconfigure.
   * - REBOOT without a matching CRC
     - PROGRAMN is not driven and reboot refused is set. The next command
       write clears it.
   * - MDIO_COMMAND while a frame runs
     - Ignored.
   * - REG_READ of MDIO_COMMAND while a read frame runs
     - Bits 15:0 take the new data one bit per MDC period over the last 16
       periods of the frame, so they hold a mix of old and new bits until
       busy clears.
   * - PHY reset during an MDIO frame
     - Both go on, and the PHY may miss the frame.
   * - PHY_CONTROL bit 0 written while the PHY is held in reset
     - The hold starts again, so ``phy_rst_n`` stays low for 18.6 ms after
       the last such write.
   * - Table write and lane reads on one table port
     - They cannot meet, because table writes come only while no band
       renders.
