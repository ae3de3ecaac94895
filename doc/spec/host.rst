Host messages and registers
===========================

Frames
------

Host messages are Ethernet II frames with EtherType 0x88B5, addressed to the
board's MAC address (register MAC_ADDR). A frame with a bad FCS, a length
under 64 or over 1,518 bytes, another EtherType or another destination is
dropped and counted. Payload fields are little-endian.

A payload shorter than the Ethernet minimum of 46 bytes is padded. A 46-byte
payload is therefore read as a message with any body of up to 38 bytes,
followed by padding. REG_WRITE and REG_READ carry no count, so every whole
entry in their 38 bytes is carried out, and the host fills a short one up
with entries of its own rather than with zeros.

Every payload starts with an 8-byte header.

=======  ======  =========================================================
bytes    field   meaning
=======  ======  =========================================================
0        type    message type
1        --      zero
3:2      hfn     host frame number, one more for every frame except
                 after lost frames (see "Credits")
5:4      band    band number (band messages), else zero
7:6      seq     sequence number within the band (FIGURES), else zero
=======  ======  =========================================================

Host to board:

=====  ===========  ===============================================================
type   name         body
=====  ===========  ===============================================================
0x01   REG_WRITE    n x (address 2 bytes, data 4 bytes)
0x02   REG_READ     n x address (2 bytes); answered by REG_REPLY
0x03   TABLE_WRITE  type (1), Iw (1), Iu (1), count (1), then count x 18-byte words
0x04   LOAD_BEGIN   none
0x05   LOAD_END     word count (4), CRC-32 (4)
0x10   BAND_BEGIN   none
0x11   FIGURES      count (2), zero (2), then count x 16-byte records, at most 90
0x12   BAND_END     figure count (4), CRC-32 (4), message count (2), zero (2)
=====  ===========  ===============================================================

TABLE_WRITE words run with Iu fastest. After the last Iu of a type (56 or 112)
the next word is Iu = 1 of the next Iw. The type byte is 0, 1 (+1) or 2 (-1).

Board to host:

=====  ===========  ===============================================================
type   name         body
=====  ===========  ===============================================================
0x81   REG_REPLY    n x (address 2, data 4)
0x83   REFUSED      refused type (1), reason (1), its hfn (2)
0x90   STATUS       last hfn (2), free receive slots (1), flags (1), expected
                    band (2), band states (2), then counters 0x0200 to 0x024F
=====  ===========  ===============================================================

The board sends STATUS every STATUS_PERIOD microseconds and after every
BAND_END, LOAD_END and refused message.

CRC-32 is the Ethernet polynomial, reflected, initial value and final XOR
0xFFFFFFFF. For BAND_END it covers the 16-byte records of the band in
sequence order. For LOAD_END it covers the 18-byte words of every TABLE_WRITE
and the 6-byte address-data pairs of every settings REG_WRITE of the load, in
the order received.

Credits
-------

The receive buffer holds a fixed number of frames, its slots. STATUS carries
the hfn of the last frame that entered the buffer and the number of free
slots at the moment the status was formed. The host may send frame ``h`` only
while ``h - last_hfn <= free`` for the newest status it holds, counting modulo
2^16. A frame that is still in flight when the status is formed is therefore
counted once, by the host. Until a frame has entered the buffer after a core
reset, STATUS flags bit 3 is set, last hfn is 0, and the host may send up to
``free`` frames whatever their hfn. A frame that finds no free slot is
dropped and counted as an overflow. A host that has seen no new status for
its own time-out treats its unacknowledged frames as lost and numbers its
next frame ``last_hfn + 1``.

Table loads
-----------

Tables and render settings (0x0100 to 0x011F) change only inside a load.
The word count of LOAD_END is the number of table words in the load. The
settings pairs enter its CRC but not its count.
LOAD_BEGIN is refused while any band is rendering. Once it is accepted, no
band starts rendering until a LOAD_END whose count and CRC match, and the
tables are marked invalid. A mismatching LOAD_END, or a table or settings
write outside a load or while a band renders, is refused with a REFUSED
reply and counted. A write refused inside a load also fails that load.
Bands keep loading while a load is open, but wait to render. The tri-tone
setting (CONTROL bit 1) may change only while both halves are free and no
band renders. A CONTROL write that would change it while a half is loading,
ready or rendering, or a band renders, is refused and counted in
CONTROL_REFUSED, and none of its bits take effect.

Bands
-----

Each SRAM half moves through free, loading, ready, rendering and back to
free. The board expects band numbers in strict order, starting at the value
of BAND_NEXT.

* BAND_BEGIN for the expected band takes a free half. If no half is free the
  parser waits, and the host is held back by its credits.
* BAND_BEGIN for an earlier band is a counted duplicate and is ignored.
* BAND_BEGIN for a later band turns every skipped band into a faulted
  placeholder that holds no half.
* BAND_BEGIN while another band is loading faults that band (missing end).
* FIGURES with a sequence number other than the next expected one faults
  its band. Later messages of a faulted band are ignored.
* BAND_END with a figure count, message count or CRC that does not match
  faults the band. Otherwise the band is ready once the binner has stored
  its last piece.
* A bin that overflows its 128 pieces faults the band.
* Band messages for a band that is not loading are counted as strays.

A faulted band frees its half at once. It still answers its 64 line syncs
with the fault flag set and zero pixels.

Registers
---------

Registers are 32 bits wide at 16-bit word addresses. Reading an undefined
address returns 0xBAD0ADD5. A setting reads back the 32 bits last written,
or 0 if it has not been written since the last reset, and its unit uses
bits 17:0.

==========  ==============  ====  ============================================
address     name            kind  content
==========  ==============  ====  ============================================
0x0000      ID              RO    0xD2DB0001
0x0001      VERSION         RO    release number
0x0002      CONTROL         RW    0 render enable, 1 tri-tone enable,
                                  2 clear counters (self-clearing); a
                                  change of bit 1 is refused while a half
                                  is loading, ready or rendering or a band
                                  renders
0x0003      STATUS          RO    0 tables valid, 1 load open, 2 rx link,
                                  3 no frame since reset,
                                  5:4 half 0 state, 7:6 half 1 state
0x0004      BAND_NEXT       RW    next expected band; writable while idle
0x0005      MAC_ADDR_LO     RW    board MAC address, bits 31:0
0x0006      MAC_ADDR_HI     RW    board MAC address, bits 47:32
0x0007      STATUS_PERIOD   RW    microseconds between status frames
0x0010      LINE_WATCHDOG   RW    link clocks between line syncs before a
                                  lost-sync fault
0x0011      PAUSE_LIMIT     RW    link clocks of pause before a stall fault
0x0020      MDIO            RW    PHY management registers
0x0100      DC_RE0          RW    D_0 real part; DC_IM0 at 0x0101, and so on
                                  to DC_IM3 at 0x0107
0x0108      TBG_RE          RW    background transmission, real; TBG_IM 0x0109
0x010A      TFIG0_RE        RW    layer 0 transmission; TFIG0_IM 0x010B
0x010C      TFIG1_RE        RW    layer 1 transmission; TFIG1_IM 0x010D
0x0110      WEIGHT0         RW    kernel 0 weight, to WEIGHT3 at 0x0113
0x0200      counters        RO    see below
0x0300      flash           RW    flash update registers
==========  ==============  ====  ============================================

Counters wrap at 2^32 and are cleared by CONTROL bit 2.

==========  ======================
address     counter
==========  ======================
0x0200      RX_FRAMES
0x0201      RX_FCS_ERRORS
0x0202      RX_LENGTH_ERRORS
0x0203      RX_DROPPED (type, address)
0x0204      RX_OVERFLOWS
0x0205      TX_FRAMES
0x0210      FIGURES
0x0211      FIG_MALFORMED
0x0212      FIG_DEGENERATE
0x0213      BIN_OVERFLOWS (pieces dropped from full bins)
0x0214      PIECES (pieces stored)
0x0220      BAND_DUPLICATES
0x0221      BAND_SKIPPED
0x0222      BAND_SEQ_ERRORS
0x0223      BAND_END_ERRORS
0x0224      BAND_MISSING_END
0x0225      BAND_FAULTS
0x0226      BANDS_RENDERED
0x0227      STRAY_MESSAGES
0x0230      REFUSED
0x0231      LOAD_FAILURES
0x0232      LOADS
0x0233      CONTROL_REFUSED
0x0240      SYNC_LOST
0x0241      PAUSE_TIMEOUTS
0x0242      UNDERRUNS
0x0243      LINES_SENT
0x0244      LINES_FAULTED
0x0245      MEMORY_CONFLICTS
==========  ======================
