Units and internal interfaces
=============================

Streams use ``valid`` and ``ready``. A transfer happens on a rising clock edge
where both are high, and a sender keeps its data stable while ``valid`` is high
and ``ready`` is low. Pulses are one cycle wide. All signals below are in the
core domain unless the table says otherwise. Types are those of ``d2db_pkg``.

Module map
----------

==================  ====================================================  ==========
module              contents                                              clocks
==================  ====================================================  ==========
d2db_top            pads, PLLs, reset pin, d2db_chip                      all
d2db_chip           every unit below, reset synchronizers per domain      all
host_top            RGMII, MACs, receive buffer, parser, registers,       rx, tx,
                    table loader, status and reply frames, MDIO,          core
                    flash controller
band_ctrl           band protocol, half ownership, line server            core
fig_decode          record checks, edge coordinates                       core
clipper             clip to R per bin, 45-degree splits                   core
binner              fill counters, SRAM writes                            core
sram_ctrl           request FIFOs, NoBL protocol, read capture            core, sram
bin_fetch           bin row claims, SRAM reads, piece stream              core
group_sched         two bin buffers with a region per layer, coincident   core
                    pairing, claim order, window culling per lane, layer
                    units, quad and pair token streams
render_core         sixteen table memories, quad of four lanes, pair of   core
                    two lanes, combiner of both layers, 103 multipliers
band_buffer         two bin rows of lines                                 core, link
link_tx             framer, DDR outputs, return pairs, watchdogs          core, link
==================  ====================================================  ==========

Band messages, host_top to band_ctrl
------------------------------------

==============  =====  ===============================================
signal          width  meaning
==============  =====  ===============================================
bm_valid/ready  1      stream
bm_kind         3      0 BEGIN, 1 FIGHDR, 2 RECORD, 3 END, 4 TRUNC
bm_band         16     band number of the message
bm_seq          16     FIGHDR: sequence number
bm_hfn          16     host frame number of the message
bm_data         128    RECORD: the record. FIGHDR: count in 15:0.
                       END: figure count 31:0, CRC 63:32, message
                       count 79:64
==============  =====  ===============================================

A FIGURES message gives one FIGHDR and then exactly ``count`` RECORD tokens.
A frame whose length does not match its count gives TRUNC in their place.

Figure stream, band_ctrl to fig_decode
--------------------------------------

==============  =====  ===============================================
signal          width  meaning
==============  =====  ===============================================
fs_valid/ready  1      stream
fs_kind         2      fs_kind_t: OPEN, FIG, CLOSE, ABORT
fs_half         1      OPEN: the half to fill
fs_record       128    FIG: figure_t
bin_done        1      pulse from binner after CLOSE or ABORT has
                       passed and every write before it is accepted
bin_overflow    1      with bin_done: a bin overflowed in this band
==============  =====  ===============================================

The binner clears the fill counters of the half on OPEN. The half is not
reused before bin_done. fig_decode takes the stream into a skid register, so
``fs_ready`` leaves a flop and carries no path from the figure path back
into band_ctrl.

SRAM ports, core side of sram_ctrl
----------------------------------

==================  =====  ===========================================
signal              width  meaning
==================  =====  ===========================================
wr_valid/ready      1      write request stream (binner)
wr_addr             19
wr_data             36
rd_valid/ready      1      read request stream (bin_fetch)
rd_addr             19
rsp_valid/ready     1      read data stream, in request order
rsp_data            36
==================  =====  ===========================================

Requests are carried out in the order they are accepted across both ports, so
a read after a write to the same address returns the new data. The binner
only writes the loading half and bin_fetch only reads the rendering half, so
this never happens in normal operation.

Fill counts, binner to bin_fetch
--------------------------------

``fill_half`` (1) and ``fill_bin`` (10, row then column) give ``fill_count``
(8, 0..128) one cycle later. Counts of a half that is rendering are stable.

Render control, band_ctrl and bin_fetch
---------------------------------------

==============  =====  ===================================================
signal          width  meaning
==============  =====  ===================================================
rend_start      1      pulse: render band ``rend_band`` from ``rend_half``
rend_half       1
rend_band       16
rend_abort      1      pulse: drop the rest of the band
rend_fetched    1      pulse: every bin has been read, the half is free
rend_idle       1      no bin in flight anywhere in the render path
==============  =====  ===================================================

Vertex streams, group_sched to render_core
------------------------------------------

One stream per lane group, ``vx_valid[g]``, ``vx_ready[g]`` and
``vx_data[g]`` of type ``vertex_t``, with ``g = 0`` for the quad and 1 for
the pair. Lane ``j`` adds a token's lookup only while ``mask[j]`` is set
(see "Vertex offsets").

A pixel unit is four pixels from ``px`` for the quad and two for the pair.
It reaches the lanes as layer units. A layer unit is the run of tokens of
one layer for one pixel unit, every token of it carries that layer, and its
last token has ``last`` set. A pixel unit is an optional layer-1 unit
followed by exactly one layer-0 unit, with no other unit between them in
the group's stream. The layer-1 unit is sent only when the pixel unit keeps
at least one layer-1 vertex after culling and the skips. The layer-0 unit
always follows and closes the pixel unit, as a single token with ``empty``
and ``last`` when it keeps nothing. A band without layer-1 pieces therefore
gives exactly the tokens of release 1.2, one unit per pixel unit.

On ``rend_abort`` the scheduler closes the pixel unit, never only its layer
unit. A layer unit that has sent tokens without its ``last`` is closed with
one token with ``empty``, ``last``, mask 0 and its own layer. If the pixel
unit's layer-1 unit has been sent, closed now or before, an empty layer-0
unit (``empty``, ``last``, mask 0, layer 0) follows. No queue of the render
core then holds a layer-1 unit without its layer-0 partner, and a
simulation assertion in the render core fires when the combiner finds a
layer-1 entry at the head of a unit queue whose next closed entry is not
the layer-0 entry of the same place.

==========  =====  ===================================================
field       width  meaning
==========  =====  ===================================================
last        1      last token of the layer unit
empty       1      no vertex, only with ``last``
mask        4      lane ``j`` adds when bit ``j`` is set. The pair uses
                   bits 1:0, and bits 3:2 are zero
px          10     column of lane 0, even
line        6      line in the band
layer       1      layer of the unit
neg         1      the vertex sign is -1
vtype       2      type code
dy, dx      12     offset ``p - v`` of lane 0, signed, q
==========  =====  ===================================================

The fields are packed in this order, ``last`` in the most significant bit
and ``dx`` in the least, 50 bits in all.

Pixels, render_core to band_buffer
----------------------------------

``px_valid``, ``px_x`` (10), ``px_line`` (6), ``px_code`` (16). There is no
ready. The band buffer accepts one pixel per cycle.

Band buffer slots
-----------------

==================  =====  ===============================================
signal              width  meaning
==================  =====  ===============================================
bb_claim            1      pulse from bin_fetch: start bin row ``bb_row``
bb_row              3      bin row in the band; its slot is ``bb_row[0]``
bb_band             16     band number of the row
bb_free             2      slot may be claimed
bb_full             2      slot holds 8 complete lines
bb_slot_band[k]     16     band of the row in slot k
bb_slot_row[k]      3      bin row in slot k
bb_flush            2      pulse from band_ctrl: free slot k
==================  =====  ===============================================

The band buffer registers ``bb_claim``, ``bb_row`` and ``bb_band`` as they
enter, and bin_fetch registers ``bb_free``, because the two units sit at
opposite sides of the die. A slot is therefore busy two cycles after the
claim decision, long before the first pixel of its row can arrive.

Line server, link_tx and band_ctrl
----------------------------------

==================  =====  ===============================================
signal              width  meaning
==================  =====  ===============================================
lreq_valid/ready    1      line request from the comparator
lreq_band           16     band from the last wide sync
lreq_line           6
lrsp_valid          1      pulse: answer to the oldest request
lrsp_fault          1      send a faulted line
lrsp_slot           1      otherwise send line ``lreq_line[2:0]`` of this slot
line_sent           1      pulse: a line left the slot; slot frees after 8
sync_lost           1      pulse: watchdog on the line period expired
pause_timeout       1      pulse: pause held past PAUSE_LIMIT
==================  =====  ===============================================

Table writes, host_top to render_core
-------------------------------------

``tw_valid``, ``tw_type`` (2, 0, 1 or 2), ``tw_iu`` (7, 1..112), ``tw_iw`` (6,
1..56), ``tw_data`` (144). render_core maps the point to its memory and
address with the map of "Table word and memories", apart from the read
path. Writes arrive only while no band renders.

Settings
--------

Quasi-static settings from the register file reach each unit as plain
ports. They change only while the unit that uses them is idle, which the
table load rules guarantee for the render settings. render_core takes both
layer transmissions (``tfig0_*`` and ``tfig1_*``), and CONTROL bit 1
(``tritone_enable``) goes to fig_decode alone.
