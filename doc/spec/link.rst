Band buffer and link
====================

Rendered pixels wait in the band buffer until the comparator asks for their
line. The comparator sends a line sync for every line and a wide sync with
the band number for line 0 of each band. ``link_tx`` decodes these, asks
band_ctrl for the line, and sends the line frame on two LVDS data pairs with
a forwarded clock. band_ctrl answers each request with a slot to send from
or with a fault, so a line that is not ready still gets a frame.

Band buffer
-----------

``band_buffer`` holds two slots of one bin row each, 8 lines x 1,024 pixels
x 16 bits in 8 EBRs per slot. Row ``r`` of a band always uses slot ``r[0]``.
The core side writes, the link side reads.

==================  =====  =====  ===============================================
signal              width  clock  meaning
==================  =====  =====  ===============================================
px_valid            1      core   pixel write, one per cycle, no ready
px_x, px_line       10, 6  core   column and line within the band
px_code             16     core
bb_claim            1      core   pulse: slot ``bb_row[0]`` takes row ``bb_row``
bb_row, bb_band     3, 16  core
bb_free             2      core   slot may be claimed
bb_full             2      core   all 8,192 pixels of the slot's row written
bb_slot_band        2x16   core   band of the row in each slot
bb_slot_row         2x3    core   row in each slot
bb_flush            1      core   pulse: free both slots
line_sent           1      core   pulse from link_tx: a line left slot
                                  ``line_sent_slot``
line_sent_slot      1      core
rd_en, rd_addr      1, 14  link   read ``{slot, line[2:0], column}``
rd_data             16     link   one cycle after rd_en
==================  =====  =====  ===============================================

The band buffer registers ``bb_claim``, ``bb_row`` and ``bb_band`` as they
enter, so a claim acts in the cycle after its pulse. It is taken then only by
a free slot, or by one that sees ``bb_flush`` in that cycle, and it clears
the slot's counts. The slot reads as claimed (``bb_free`` low) and stores
pixels from the second cycle after the pulse. A pixel is stored only if its
slot is claimed and holds the pixel's row (``px_line[5:3]``). Other pixels
are dropped. The slot
is full once 8,192 pixels have been stored, so every pixel of a row must be
written exactly once. It becomes free after eight ``line_sent`` pulses for
it, or on ``bb_flush``.

After a flush the claimant must not claim the slot again before every pixel
of the abandoned row has left the renderer, because such a pixel carries the
same row number as the first row of the next band.

Link frame and pins
-------------------

The frame is the line frame of the data formats. One 16-bit word takes four
link clocks, most significant nibble first. In each clock the nibble goes to
two ODDRX1F cells on clk_link: pair 0 sends nibble bit 3 after the rising
edge and bit 2 after the falling edge, and pair 1 sends bits 1 and 0. Idle
words are 0xFFFF, and after a reset the pairs send idle.

The forwarded clock ``link_clk`` comes from an ODDRX1F on clk_link90 with
D0 = 1 and D1 = 0. Its edges sit a quarter period after each data change,
in the middle of each bit, so the comparator samples data on both edges.

A frame starts at the end of an idle word when an answer is waiting and
pause is low. A started frame always runs to its CRC word. Exactly one idle
word separates two frames when answers are waiting. Pixels are read from
the band buffer one word ahead. A faulted line sends the fault flag and 1,024
zero pixels. The CRC is CRC-16 with polynomial 0x1021 and initial value
0xFFFF, MSB first, without final XOR. Its check value for the ASCII string
``123456789`` is 0x29B1.

A frame takes 1,028 x 4 = 4,112 link clocks (68.5 us), 40% of the line
period of 10,240 link clocks.

Link timing budget
------------------

Data leave ODDRX1F cells on clk_link and the forwarded clock an ODDRX1F on
clk_link90, which PLL C places two VCO periods (4.17 ns, 90 degrees) after
clk_link. Every clock edge therefore sits in the middle of a bit at our pins,
and only skews eat into the quarter period on each side of it.

============================================  ===========  ====
figure                                        value        note
============================================  ===========  ====
bit time (half a 60 MHz period)               8.33 ns
clock edge after a data change                4.17 ns
skew of the three ODDR outputs at the pins    0.2 ns       (a)
clk_link90 against clk_link, k                0.15 ns      (a)
board skew between pairs                      0.1 ns       (a)
comparator setup and hold                     1.0, 1.0 ns  (a)
============================================  ===========  ====

k is the phase error of the two PLL outputs plus the skew of their global
networks at the I/O cells. The slack on each side of the sampling edge is
4.17 - 0.2 - 0.15 - 0.1 - 1.0 = 2.72 ns. The link would still close with
every skew three times as large. Figures marked (a) are assumed.

Return pairs
------------

Line sync and pause pass through a two-flop synchronizer on clk_link, so
every width below is measured in link clocks to within one clock.

* A high pulse of 4 to 7 clocks is a narrow sync. It requests the next line
  of the open band. A narrow sync when no band is open (before the first wide
  sync after a link reset, or after line 63) opens a local band, numbered one
  after the last band or 0 after a link reset. Its first frame carries line
  0, and each later narrow sync one more. The link answers each of its lines
  with a faulted frame by itself, so both boards stay aligned. The first such
  sync after a band means that the wide sync of the next band was lost, so
  it is reported as one lost sync. Band
  control then faults the band it would have served, and the band after it
  can render before its own wide sync arrives.
* When the line watchdog expires the line count still advances by one, so
  the line numbers of later frames stay those of the comparator.
* A high pulse of 16 to 23 clocks is a wide sync. Bit 15 of the band number
  is sampled 6 clocks after the fall and each further bit 4 clocks later, in
  the middle of its slot. After bit 0 the band is open and line 0 is
  requested, 67 clocks after the fall.
* A pulse of any other width is ignored, and so are the band number bits.

Because of the synchronizer a pulse sent at the edge of a range (4, 7, 16 or
23 clocks) may be measured one clock outside it. The comparator should send
5 or 6 clocks for a narrow and 19 or 20 for a wide sync.

The line watchdog counts link clocks from each accepted sync while the open
band still expects a line (after line 0 to 62). When the count reaches
LINE_WATCHDOG it reports one lost sync and waits for the next sync. Later
syncs of the band are still answered. Pause is a level, and no frame starts
while it is high. When it has been high for PAUSE_LIMIT clocks one pause
time-out is reported. A value of zero disables either check.

Line server
-----------

=================  =====  ======  ===============================================
signal             width  dir     meaning
=================  =====  ======  ===============================================
lreq_valid/ready   1      out/in  line request, core domain
lreq_band          16     out     band from the last wide sync
lreq_line          6      out
lrsp_valid         1      in      pulse: answer to the oldest accepted request
lrsp_fault         1      in      send a faulted line
lrsp_slot          1      in      else send line ``lreq_line[2:0]`` of this slot
line_sent          1      out     pulse: a line left slot ``line_sent_slot``
line_sent_slot     1      out
line_faulted       1      out     pulse: a faulted line was sent
sync_lost          1      out     pulse: watchdog, request overrun, or the first
                                  narrow sync with no band open
link_up            1      out     low while the link domain is in reset
link_reset         1      out     pulse: the link domain went into reset
pause_timeout      1      out     pulse: pause held for PAUSE_LIMIT
line_watchdog      32     in      LINE_WATCHDOG register, core domain
pause_limit        32     in      PAUSE_LIMIT register, core domain
bb_rd_en           1      out     band buffer read, link domain
bb_rd_addr         14     out
bb_rd_data         16     in
link_clk           1      out     forwarded clock
link_d             2      out     data pairs
link_sync          1      in      line sync pair, asynchronous
link_pause         1      in      pause pair, asynchronous
=================  =====  ======  ===============================================

band_ctrl answers every request it accepts exactly once and in order, and
never before it has accepted it. The answer crosses to the link domain in a
few link clocks, and its frame starts at the end of the next idle word. Up
to three requests may be outstanding
between decode and frame start. A fourth line sync in that state is dropped
and reported as a lost sync, because the boards are then out of step.

The counter pulses are ``line_sent`` (LINES_SENT, lines sent with pixels),
``line_faulted`` (LINES_FAULTED), ``sync_lost`` and ``link_reset`` (both
SYNC_LOST, joined in d2db_chip) and ``pause_timeout`` (PAUSE_TIMEOUTS).
Every frame counts in exactly one of the first two. A link reset is kept
apart from ``sync_lost`` for band_ctrl, because between two bands it costs
nothing while a lost sync there means a lost wide sync.

The settings cross to the link domain by handshake whenever they change and
again after a reset of either domain. Until they arrive after a link reset,
both checks are disabled, which takes a few cycles.

Clock crossings
---------------

================  =========================  ==============================
from, to          what                       method
================  =========================  ==============================
link to core      line requests              async_fifo, 4 entries
core to link      answers                    async_fifo, 4 entries
link to core      sent, faulted, time-outs   async_fifo, 4 entries
core to link      watchdog and pause limits  cdc_handshake
link to core      link out of reset          cdc_sync of a link register,
                                             its fall gives ``link_reset``
core to link      pixels                     band buffer EBRs, ordered by
                                             the answer FIFO
pins to link      line sync, pause           cdc_sync
================  =========================  ==============================

Pixels are written in the core domain before the slot is full and band_ctrl
answers only for a full slot. The answer takes several link clocks through
its FIFO, so every pixel is in the EBR before the first read.

Resets
------

A reset of the link domain alone does the following.

* The frame being sent is cut off and the pairs send idle words. No
  ``line_sent`` or ``line_faulted`` pulse is given for it.
* The band number and line count are lost. Syncs during the reset are
  ignored. Narrow syncs after it and before the next wide sync find no band
  open, so the link answers them itself with faulted frames, and the first
  of them raises ``sync_lost``. The settings are zero until they are sent
  again.
* The release may fall inside a band number, whose bits look like syncs, so
  the decoder takes no pulse until the synchronized pair has been low for
  68 clocks in a row. A band number holds at most 64 low clocks before a
  high bit (bits 15 to 1 zero), the synchronizer can stretch them to 65
  samples, and its reset value adds two low samples after the release.
  Syncs that begin within about 68 clocks of the release are therefore
  ignored (bounds in the device interface, "Resets").
* All three FIFOs are flushed. ``lreq_valid`` is low until the link is out of
  reset, and answers given meanwhile are dropped.
* The core side sees ``link_up`` fall one to two core cycles after the
  assertion and one ``link_reset`` pulse in the cycle after. band_ctrl
  forgets the answers of lines not yet sent, faults the band being served if
  it has lines answered and lines left, and drops that band's rows from the
  band buffer once none of its lines is on its way out, so no pixel is sent
  twice or from a reused slot. A reset between two bands, after the last
  line of one has been requested and ending early enough before the wide
  sync of the next for that sync to be taken, faults nothing: the next wide
  sync brings its band number, and that band is served whole if it is
  rendered in time. Only a frame cut by the reset is lost.
* The band buffer is not touched. Its memory is only read by the link.

A reset of the core domain alone frees both band buffer slots and flushes
the three FIFOs. Requests decoded during it are dropped without a report,
because nothing in the core can count them. The link keeps its band number
and line count, finishes a frame it has started and then sends idle until
new answers come.
