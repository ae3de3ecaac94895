Host interface implementation
=============================

``host_top`` connects the board to the host. Frames arrive on RGMII in the rx
domain, are checked by the receive MAC and written whole into one slot of the
receive buffer. The message parser in the core domain reads the slots in
order, carries out register writes and table loads, hands register reads to
the reply builder and passes band messages to band_ctrl. The reply builder
writes REG_REPLY, REFUSED and STATUS frames into a frame FIFO that the
transmit MAC empties in the tx domain. The register file also holds the
MDIO master and the flash update controller.

What follows fills in the points that the message and register
specification leaves open. It never overrides that specification.

Receive path
------------

The PHY delays RXC by a quarter period, so RXD and RX_CTL go straight into
IDDRX1F cells clocked by RXC. Only gigabit operation is supported.

The receive MAC accepts a preamble of any length of 0x55 bytes ending in
0xD5. The byte capture after the IDDRX1F cells has no reset, and a register
beside the MAC notes whether the line is past its preamble, so the MAC knows
after any reset of its own whether the frame on the line started in it. It runs the FCS over the whole frame and checks four things, which
decide the frame's one counter in this order:

1. FCS wrong, or RX_ER seen in the frame: RX_FCS_ERRORS.
2. Frame shorter than 64 or longer than 1,518 bytes: RX_LENGTH_ERRORS.
3. Destination not MAC_ADDR, or EtherType not 0x88B5: RX_DROPPED.
4. No free slot when the start delimiter arrived: RX_OVERFLOWS.

A frame that passes all four enters the buffer and counts in RX_FRAMES.
Broadcast and multicast frames are dropped by check 3.

The receive buffer has 8 slots of 1,536 bytes, 12,288 bytes in six block
RAMs. A slot holds the frame from its source address up to the FCS, and its
descriptor holds the payload length and the hfn. The slot is claimed at the
start delimiter and freed when the parser has finished the message, so a
slot counts as used while its message is carried out.

Credits
-------

STATUS reports the hfn of the newest frame that entered the buffer and the
number of free slots, both as the core domain sees them when the STATUS
frame is started. The newest hfn is taken from the slot descriptor, so it
is exact even while the frame still waits for the parser. Until the first
frame enters after a core reset, last hfn is 0 and STATUS flag bit 3 is set.

Payload length
--------------

A message's body length follows from its type and, where there is one, its
count. The payload must have exactly the header and that body, with one
exception. A 46-byte payload, the Ethernet minimum, may end in padding, and
it is then taken to hold any body of up to 38 bytes. Because REG_WRITE and
REG_READ carry no count, all 38 bytes of a minimum REG_WRITE or REG_READ are
read as entries, and a trailing part entry is ignored. Zero padding therefore
reads as writes to ID, which have no effect, and as reads of ID, which are
answered.

A message whose length is wrong is not carried out and counts in
RX_LENGTH_ERRORS. A band message with a wrong length, and FIGURES with a
count over 90, also give one TRUNC token to band_ctrl.

============  ==========================================================
type          body length
============  ==========================================================
REG_WRITE     a multiple of 6
REG_READ      even
TABLE_WRITE   4 + 18 x count
LOAD_BEGIN    0
LOAD_END      8
BAND_BEGIN    0
FIGURES       4 + 16 x count, count at most 90
BAND_END      12
============  ==========================================================

A REG_READ of more than 248 addresses would need a reply longer than one
frame, so it is refused with reason 6. Any other type counts in RX_DROPPED.

Messages
--------

REG_WRITE entries are carried out in order. An entry for 0x0100 to 0x011F
is a settings write. It is refused if a band is rendering or no load is
open, and an accepted one enters the load CRC. An entry for CONTROL whose
bit 1 (tri-tone enable) differs from the current setting is refused while
either half is loading, ready or rendering, or a band renders, and then
changes none of the three bits. Other CONTROL
writes are carried out while a band renders, so a host can still clear
render enable or the counters. Entries to read-only or undefined addresses
have no effect. A refused entry is skipped and the entries after it are
still carried out. The message then gets one REFUSED reply with the reason
of its first refused entry. REFUSED therefore counts messages, and
CONTROL_REFUSED counts every refused CONTROL entry.

REG_READ addresses are answered in order, in one REG_REPLY with one
address-data pair per address read.

TABLE_WRITE is checked before any word is written. It is refused if a band
is rendering, if no load is open, or if its type, start point or count leave
the table (type over 2, Iu or Iw of 0, Iw over 56, Iu over 56 for type 0 or
112 for the other types, or a run past the last point). Each word then
becomes one ``tw_*`` write, and the words and settings pairs of the load
enter the load CRC in the order received.

host_top registers ``rendering`` once as it comes from band_ctrl, and the
table loader and the register file use that copy. LOAD_BEGIN raises
``load_open`` (a flop) in the cycle after the parser asks, cycle b + 1 for a
request in cycle b, and looks at the registered ``rendering`` in cycle b + 4,
that is at ``rendering`` of cycle b + 3. If a band is rendering by then, the
load is refused and ``load_open`` drops again. band_ctrl starts no band in
the cycle after one with ``load_open`` high, so the last band that can start
unseen starts in cycle b + 1, and it raises ``rendering`` in the start cycle
itself. That leaves two cycles of margin. The rule for band_ctrl is
therefore: no start in the cycle after a cycle with ``load_open`` high, and
``rendering`` high no later than two cycles after the start cycle. An
accepted LOAD_BEGIN clears ``tables_valid`` and the word count and starts
the CRC again, also when a load was already open.

A CONTROL write is checked against the registered ``rendering`` in the cycle
it takes effect, cycle w, which is ``rendering`` of cycle w - 1. A band that
band_ctrl starts in cycle w or later therefore finds the write done, and one
that started in cycle w - 1 or earlier gets it refused. Because
``rend_start`` follows the start cycle by one, ``tritone_enable`` never
changes from the ``rend_start`` of a band until ``rendering`` has fallen
after it.

A load fails when a write inside it is refused. A failed load stays open
and keeps taking writes, but its LOAD_END is refused. Any LOAD_END closes
the load. ``tables_valid`` rises only on a LOAD_END whose word count and CRC
match a load that has not failed.

========  ==================================================  ==============
reason    refusal                                             counted in
========  ==================================================  ==============
1         a band is rendering (a table or settings write,     REFUSED, and
          LOAD_BEGIN), or a half is loading, ready or         LOAD_FAILURES
          rendering or a band renders (a CONTROL write        for a table or
          that changes bit 1)                                 settings write
                                                              in a load, or
                                                              CONTROL_REFUSED
                                                              for CONTROL
2         no load is open                                     REFUSED
3         LOAD_END count or CRC do not match                  REFUSED,
                                                              LOAD_FAILURES
4         LOAD_END of a load that has already failed          REFUSED
5         table type, start point or count out of range       REFUSED,
                                                              LOAD_FAILURES
6         REG_READ of more than 248 addresses                 REFUSED
========  ==================================================  ==============

LOAD_FAILURES counts each failed load once. LOADS counts loads that end with
a matching LOAD_END.

Band tokens carry the band, sequence number and hfn of their message's
header on every token. A FIGURES message gives FIGHDR with the count and
then one RECORD per record, or a single TRUNC. BAND_END gives END, or TRUNC
if its length is wrong. The parser waits on ``bm_ready`` and reads nothing
else meanwhile.

Board frames
------------

Every board frame goes to the source address of the last frame that the
parser took from the buffer, or to the broadcast address before the first
one. Its header carries the board's own frame number in the hfn field,
counting from 1 after a core reset, and zero band and sequence fields.
Frames shorter than 64 bytes are padded by the transmit MAC.

STATUS is 336 bytes of payload:

=======  ======  ===========================================================
bytes    field   content
=======  ======  ===========================================================
9:8      last    hfn of the newest frame in the buffer
10       free    free slots, 0 to 8
11       flags   bit 0 tables valid, 1 load open, 2 RXC present, 3 no frame
                 since the core reset
13:12    band    ``band_expected`` from band_ctrl
15:14    states  bits 1:0 half 0, bits 3:2 half 1, each 0 free, 1 loading,
                 2 ready, 3 rendering
335:16   counts  the 80 words read at 0x0200 to 0x024F, undefined ones as
                 0xBAD0ADD5
=======  ======  ===========================================================

One STATUS goes out right after a core reset, one every STATUS_PERIOD
microseconds (none if it is 0), and one after each BAND_END, LOAD_END and
REFUSED. Requests that arrive while a STATUS is waiting merge into it. A
REFUSED is sent before the STATUS that follows it. The counter words of a
STATUS are read one after another while it is sent, so they are not one
snapshot.

Transmit path
-------------

The frame FIFO holds 2,048 bytes in one block RAM. A frame becomes visible
to the tx side only when its last byte is written, so the transmit MAC
never waits inside a frame. It sends seven 0x55 bytes, 0xD5, the frame,
padding to 60 bytes and the FCS, and keeps a gap of 12 byte times. TX_FRAMES
counts frames sent whole.

TXD and TX_CTL leave through ODDRX1F cells on ``clk_tx``, the low nibble and
TX_EN in the first half of the cycle. TXC comes from an ODDRX1F on
``clk_tx90`` with D0 = 1 and D1 = 0, so its edges fall in the middle of the
data.

Resets and RXC loss
-------------------

Each domain has its own reset, released in its own clock. The pointers of
the receive buffer and the rx event counters live in the rx domain but are
reset by the core reset only.

======  ===================================================================
domain  a reset of this domain alone
======  ===================================================================
rx      The frame being received is dropped without a count. Frames already
        in the buffer stay and are carried out. Nothing is received until
        the reset ends. A frame whose start delimiter went by during the
        reset is dropped up to the fall of RX_DV, even when its rest holds
        bytes that read as a preamble and delimiter. A frame still in its
        preamble when the reset ends is received.
tx      The frame being sent is cut without its FCS. The frame FIFO is
        emptied on both sides and takes nothing until both sides are out of
        reset. A REFUSED being written is sent again, a STATUS being written
        is asked for again, and the rest of a REG_REPLY being written is
        dropped.
core    Registers, counters, the load state and the buffer pointers return
        to their reset values, so the buffer is empty, ``tables_valid`` is
        low and the host must load the tables again. The frame FIFO is
        emptied, so a frame being sent ends with TX_ER, and the frame being
        received is dropped.
======  ===================================================================

The core domain watches RXC through a bit that toggles every four RXC
cycles. When it sees no toggle for 64 core cycles it raises
``rx_reset_req``, which d2db_chip adds to the rx reset, and it clears the
STATUS bit for RXC. The request is dropped after 256 further toggles, about
8 us of RXC. A core reset clears the request, so that frames are taken as
soon as the reset ends. If RXC is missing then, the rx domain stays in the
core reset until the request comes 64 cycles later.

Registers
---------

Settings registers keep all 32 bits for reading back, and their units use
bits 17:0. A setting reads as 0 from a reset until it is written. CONTROL
bit 2 reads as 0, and a refused CONTROL write leaves bits 1:0 and the
counters as they were. A write to BAND_NEXT is passed to band_ctrl as
``band_next_write`` with ``band_next_value``, and band_ctrl takes it only
while it is idle. Reading BAND_NEXT returns ``band_expected``.

=============  ======================  =========================
register       reset value             note
=============  ======================  =========================
MAC_ADDR       02:D2:DB:00:00:01       MAC_ADDR_HI is 0x02D2
STATUS_PERIOD  100 us                  0 stops periodic STATUS
LINE_WATCHDOG  15,360 link clocks      one and a half line periods
PAUSE_LIMIT    20,480 link clocks
settings       0
=============  ======================  =========================

STATUS (0x0003) bit 3 is set until the first frame enters the buffer after a
core reset, as in the STATUS frame flags.

A counter increments on each cycle of its pulse input, and RX_LENGTH_ERRORS
and RX_DROPPED can take two counts in one cycle. The counters sit in
distributed RAM behind a scanner, so a pulse shows in reads that start 32
core cycles after it or later. A clear takes effect in the cycle after the
CONTROL write, and pulses from that cycle on are counted.

MDIO
----

MDC is ``clk_core`` / 64, 1.76 MHz at 112.5 MHz. A frame is the clause 22
frame with a 32-bit preamble. Output data change on the falling edge of MDC
and read data are taken just before the rising edge. ``phy_rst_n`` is held
low for 2^21 core cycles (18.6 ms at 112.5 MHz) after a core reset and after a
write of 1 to PHY_CONTROL bit 0.

=======  ============  ====  ================================================
address  name          kind  content
=======  ============  ====  ================================================
0x0020   MDIO_COMMAND  RW    write: 15:0 data, 20:16 register, 25:21 PHY,
                             26 read, starting a frame unless one is
                             running. read: 15:0 data of the last read,
                             31 busy
0x0021   PHY_CONTROL   RW    write: bit 0 starts a PHY reset. read: bit 0
                             PHY held in reset, bit 1 PHY interrupt asserted
=======  ============  ====  ================================================

Flash update
------------

The controller talks SPI mode 0 to the configuration flash at ``clk_core``
/ 8, 14.1 MHz at 112.5 MHz, through ``flash_sck``, which d2db_top passes to
USRMCLK. It uses the standard commands READ ID (0x9F), READ (0x03), WRITE
ENABLE (0x06), 4 KB SECTOR ERASE (0x20), PAGE PROGRAM (0x02) and READ STATUS
(0x05) with 24-bit addresses. Erase and program are each preceded by WRITE
ENABLE and followed by READ STATUS until the busy bit clears.

A core reset can cut those status reads while the part goes on with the
erase or program, and until it has finished the part ignores every
instruction but READ STATUS. The first READ_ID, READ, ERASE, PROGRAM or CRC
after a reset therefore starts with READ STATUS, repeated until the busy bit
is clear, and then sends its own instructions. FLASH_CONTROL bit 0 is set
throughout, so the host's usual poll covers the wait, which can be as long
as the part's longest sector erase. Later commands start at once, because
every erase and program waits for the part before it ends.

=======  ===================  ====  ==========================================
address  name                 kind  content
=======  ===================  ====  ==========================================
0x0300   FLASH_CONTROL        RW    write: command in bits 2:0. read: bit 0
                                    busy, 1 verified, 2 reboot refused
0x0301   FLASH_ADDRESS        RW    23:0 flash byte address
0x0302   FLASH_LENGTH         RW    23:0 bytes for CRC
0x0303   FLASH_DATA           RO    result of READ ID or READ
0x0304   FLASH_CRC            RO    CRC-32 of the last CRC command
0x0305   FLASH_CRC_EXPECTED   RW    value a reboot is checked against
0x0306   FLASH_BUFFER_INDEX   RW    5:0 word index into the page buffer
0x0307   FLASH_BUFFER_DATA    WO    page buffer word, reads as 0
=======  ===================  ====  ==========================================

=====  ============  ===========================================================
code   command       action
=====  ============  ===========================================================
1      READ_ID       three ID bytes into FLASH_DATA, first byte in bits 7:0
2      READ          four bytes from FLASH_ADDRESS into FLASH_DATA, first byte
                     in bits 7:0
3      ERASE         erase the 4 KB sector holding FLASH_ADDRESS
4      PROGRAM       program the 256-byte page buffer at FLASH_ADDRESS, which
                     should be page aligned
5      CRC           CRC-32 of FLASH_LENGTH bytes from FLASH_ADDRESS, with
                     the message CRC rules, into FLASH_CRC
6      REBOOT        drive ``programn_drive`` if verified, else set reboot
                     refused
=====  ============  ===========================================================

The controller does not know the flash layout and sends any address it is
given. An erase or program of the golden image or the jump sector is
refused by the flash's own block protection, as "Layout and update" in the
device interface sets out.

Verified means that a CRC command has finished since the last erase or
program and that FLASH_CRC equals FLASH_CRC_EXPECTED. The status reads of
ERASE and PROGRAM leave the last status byte in FLASH_DATA bits 31:24. Once
driven, ``programn_drive`` stays high until the device reconfigures. Writes
to any flash register are ignored while the controller is busy, and a write
of a command also clears reboot refused.

The page buffer holds 64 words. A write to FLASH_BUFFER_DATA stores the word
at FLASH_BUFFER_INDEX, byte 0 of the page in bits 7:0, and steps the index.
A REG_WRITE that fills the buffer must therefore never repeat an entry to
reach the minimum frame length.

Ports
-----

Every port is in the core domain unless the table names another clock.

==========================  =========  =====  ================================
port                        width      dir    meaning
==========================  =========  =====  ================================
clk_core, rst_core_n        1          in     core clock and reset
rgmii_rxc, rst_rx_n         1          in     rx clock from the PHY, rx reset
clk_tx, clk_tx90            1          in     tx clock and its 90 degree copy
rst_tx_n                    1          in     tx reset
rx_reset_req                1          out    hold the rx domain in reset
rgmii_rx_ctl, rgmii_rxd     1, 4       in     RGMII receive pins, rx domain
rgmii_txc, rgmii_tx_ctl     1          out    RGMII transmit pins, tx domain
rgmii_txd                   4          out
mdc, mdio_o, mdio_oe        1          out    management
mdio_i, phy_int_n           1          in
phy_rst_n                   1          out
flash_cs_n, flash_sck       1          out    configuration flash
flash_mosi                  1          out
flash_miso                  1          in
programn_drive              1          out    high pulls PROGRAMN low
bm_*                        as units   out    band messages, ``bm_ready`` in
rendering                   1          in     a band is starting or rendering,
                                              registered on entry
band_expected               16         in     next band band_ctrl expects
half0_state, half1_state    2          in     0 free, 1 loading, 2 ready,
                                              3 rendering
tables_valid, load_open     1          out    to band_ctrl
band_next_write             1          out    pulse, BAND_NEXT written
band_next_value             16         out
tw_*                        as units   out    table writes to render_core
render_enable               1          out    CONTROL bit 0
tritone_enable              1          out    CONTROL bit 1
dc                          8 x 18     out    DC_RE0 to DC_IM3, index is the
                                              register offset
tbg_re, tbg_im              18         out    TBG_RE, TBG_IM
tfig0_re ... tfig1_im       18         out    TFIG0 and TFIG1
weight                      4 x 18     out    WEIGHT0 to WEIGHT3
line_watchdog, pause_limit  32         out    LINE_WATCHDOG, PAUSE_LIMIT
cnt_*                       1          in     counter pulses, below
==========================  =========  =====  ================================

======================  ==================  ===================
input                   counter             from
======================  ==================  ===================
cnt_figures             FIGURES             fig_decode
cnt_fig_malformed       FIG_MALFORMED       fig_decode
cnt_fig_degenerate      FIG_DEGENERATE      fig_decode
cnt_bin_overflows       BIN_OVERFLOWS       binner
cnt_pieces              PIECES              binner
cnt_band_duplicates     BAND_DUPLICATES     band_ctrl
cnt_band_skipped        BAND_SKIPPED        band_ctrl
cnt_band_seq_errors     BAND_SEQ_ERRORS     band_ctrl
cnt_band_end_errors     BAND_END_ERRORS     band_ctrl
cnt_band_missing_end    BAND_MISSING_END    band_ctrl
cnt_band_faults         BAND_FAULTS         band_ctrl
cnt_bands_rendered      BANDS_RENDERED      band_ctrl
cnt_stray_messages      STRAY_MESSAGES      band_ctrl
cnt_sync_lost           SYNC_LOST           link_tx
cnt_pause_timeouts      PAUSE_TIMEOUTS      link_tx
cnt_underruns           UNDERRUNS           band_ctrl
cnt_lines_sent          LINES_SENT          link_tx
cnt_lines_faulted       LINES_FAULTED       link_tx
cnt_memory_conflicts    MEMORY_CONFLICTS    render_core
======================  ==================  ===================

The other counters are counted inside ``host_top``.

Clock crossings
---------------

==============================  ==========  ===================================
signal                          direction   method
==============================  ==========  ===================================
buffer slot pointer, 4 bits     rx to core  Gray code, two-flop synchronizer
slot bytes and descriptors      rx to core  read only behind the slot pointer
buffer free pointer, 4 bits     core to rx  Gray code, two-flop synchronizer
rx counter events, 5            rx to core  toggle, two-flop synchronizer
RXC watch bit                   rx to core  two-flop synchronizer
MAC_ADDR, 48 bits               core to rx  four-phase handshake
frame FIFO count, 12 bits       core to tx  Gray code, two-flop synchronizer
frame FIFO bytes, frame ends    core to tx  read only behind the count
frame FIFO pointer, 12 bits     tx to core  Gray code, two-flop synchronizer
TX_FRAMES event                 tx to core  toggle, two-flop synchronizer
core reset                      core to rx  asynchronous assert, synchronous
                                and tx      release
rx_reset_req                    core to rx  asserts the rx reset asynchronously
MDIO, MISO, PHY interrupt       pin to      two-flop synchronizer
                                core
==============================  ==========  ===================================

The slot descriptor is written one RXC cycle before the pointer moves, and
a slot's bytes several cycles before. The frame FIFO counts the frames
written and keeps the end of each in a ring of 16 entries, written one core
cycle before the count moves. The count changes one bit per frame however
long the frame is, and the tx side reads up to the end of the newest frame
it has seen. MAC_ADDR changes reach the receive MAC within a few cycles,
and a frame whose destination passes during a change may be checked
against either address.
