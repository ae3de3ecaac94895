Bands, halves and the line server
=================================

band_ctrl sits between the host messages and the two ends of the render
path. It takes the band messages in strict band order, checks each band as
it loads and feeds its records to the binner. It owns the two SRAM halves and
starts rendering the ready bands in band order. It answers every line request
of the link from the band buffer, and only when a slot holds exactly the row
that was asked for. Everything that can go wrong with a band is settled by
one rule: a band that the line server has passed, or has given up on, is
*dead*, and band_ctrl drops a dead band wherever it still is. This is how a
fault costs only its own band and the next band starts clean.

The rules below add to the bands of the host protocol, the unit interfaces
and the return pairs of the link frame. They were settled with the
two Murphi models in ``formal/murphi``, which ``make model`` runs.

Loading a band
--------------

The parser hands band_ctrl one token per message (BEGIN, END) or per
FIGURES header and record. band_ctrl keeps the expected band, which starts at
BAND_NEXT, and for the band being loaded its number, half, next sequence
number, record count and CRC.

* BEGIN for the expected band or a later one takes a free half, sends OPEN
  and makes the band after it the expected one. Every band skipped on the way
  becomes a placeholder that holds no half.
* The first FIGURES message of a band has sequence number 0. Each header
  whose number is the next one lets its records through as FIG tokens, and
  each record enters the CRC in the order received.
* END compares the figure count, the CRC and the message count (the number of
  FIGURES messages) with what arrived. If all three match, band_ctrl sends
  CLOSE, and the band becomes ready when the binner answers with bin_done and
  no overflow.

A half moves through four states, which STATUS and ``half0_state`` and
``half1_state`` report.

========  =========  =========================================  ===============================
code      state      entered when                               left when
========  =========  =========================================  ===============================
0         free       reset, or the band leaves it               BEGIN takes it (OPEN)
1         loading    OPEN                                       bin_done after CLOSE or ABORT
2         ready      bin_done after CLOSE, band good            rendering starts, or band dead
3         rendering  rend_start                                 rend_fetched, or idle after an
                                                                abort
========  =========  =========================================  ===============================

A half is never taken again before bin_done, because the binner may still be
writing it. A loading band that faults is therefore still shown as loading
until its ABORT has drained.

band_ctrl decides to start a ready band in one cycle and starts it in the
next, the start cycle. The decision needs all of these in the deciding
cycle: no band is rendering or starting, ``rend_idle`` and ``sram_up`` are
high as band_ctrl registered them a cycle earlier, ``render_enable`` and
``tables_valid`` are high and ``load_open`` is low. With two
ready bands the earlier one goes first. In the start cycle the half moves to
rendering and ``rendering`` rises, and ``rend_start`` follows one cycle
later. A band that dies or loses its SRAM between the two cycles still
starts and is aborted at once. ``rendering`` stays high until ``rend_idle``
is seen again after ``rend_fetched`` or ``rend_abort``.

Registering the decision keeps the inputs from the host, bin fetch and the
SRAM queue off the many flops that a start sets. Two timing rules follow,
and the table loader relies on both: a band never starts in the cycle after
one in which ``load_open`` was high, and ``rendering`` is high from the
start cycle on. For example, if ``load_open`` rises in cycle 10, a band can
still start in cycle 10, with ``rendering`` high from cycle 10, but not in
cycle 11 or later while the load stays open.

The half is free at ``rend_fetched``, while pixels of the band may still be
in flight, and the next band starts only once ``rend_idle`` shows them
written. band_ctrl registers ``sram_up``, ``bin_done``, ``bin_overflow``,
``rend_fetched`` and ``rend_idle`` as they enter, because the units that
drive them sit across the die, so it acts on each of them one cycle late.
A fault of a loading half (an SRAM reset or a fault of its band) in the
cycle of its ``bin_done`` frees the half at once, because ``bin_done`` is
not repeated.

Serving lines
-------------

The link sends one request per line sync, with the band number of the last
wide sync and the line number counted since it. band_ctrl keeps the band
being served, its next line and whether it has faulted. A request is
answered in the third cycle after it is taken, unless a link event waits
(see "Order of link events" below). ``lreq_ready`` comes from a flop and is
low from the cycle after a take until the answer, so requests are taken at
most one every three cycles.

* A request for a band later than the one being served moves the line server
  to that band. Every band before it is now dead.
* A request for an earlier band, or for a band whose 64 lines are answered, is
  answered with a faulted line and changes nothing.
* Otherwise the line is sent from slot ``line[3]`` if that slot is full and
  its band and row are exactly the requested band and ``line[5:3]``. If not,
  the band faults. This is an underrun when the band could still have brought
  pixels (it has not begun yet, or it holds a half, a slot or the render path
  and band_ctrl has not faulted it). It is a plain faulted band when it was a
  placeholder or had faulted before, in the line server or in band_ctrl. A
  band whose render an SRAM reset aborted is such a band, even while slots
  still hold its rows.
* A line number other than the next one faults the band.

Every slot answer is followed by one ``line_sent``, in answer order, unless a
reset of the link domain drops the line first. band_ctrl counts the lines of
each slot on their way out, and the band buffer frees a slot after eight.

An example at the band boundary: while line 58 of band 41 goes out of slot 1
(row 7), row 0 of band 42 is already rendered into slot 0, which the last
line of band 41 row 6 freed. A fault of band 41 now must free slot 1 only.
Flushing both slots would throw away row 0 of band 42, which would then
underrun at its first line, so one fault would cost two bands.

Dead bands
----------

A band is dead when it is earlier than the band being served, or when it is
the band being served and has faulted or has had all its lines answered.
band_ctrl then drops it wherever it is.

================================  ===================================================
where the dead band is            what band_ctrl does
================================  ===================================================
loading                           ABORT now, later messages of the band are ignored
loading, CLOSE sent               free the half at bin_done instead of making it ready
ready                             free the half
rendering                         ``rend_abort``, free the half once ``rend_idle``
                                  is seen (at least four cycles after the abort)
in a slot                         ``bb_flush`` of that slot alone, once no line of it
                                  is on its way out and no pixel of it can still
                                  arrive (its band is not the one rendering)
not begun yet                     its BEGIN later becomes a placeholder
================================  ===================================================

Faults
------

Each fault costs its own band. The rules that the specification left open
are settled as follows.

* **Sequence and END.** A FIGURES header out of sequence, a TRUNC token of
  the band, and an END that does not match fault the band being loaded. A
  repeated FIGURES message is out of sequence too. BEGIN of the expected or a
  later band while a band is loading faults that band (missing end) and is
  then taken. Messages of the faulted band are ignored until the next BEGIN is
  taken. FIGURES and END of any other band that is not loading are strays.
* **Comparator ahead of the host.** A request for a band that has not begun
  is an underrun. Its BEGIN, when it comes, makes a placeholder, and its
  other messages are strays.
* **Lost line sync.** ``sync_lost`` means either that the watchdog expired
  inside a band or that a narrow sync came with no band open. The link arms
  the watchdog at each wide sync and at each narrow sync up to line 62, so it
  never runs between bands, where the comparator may legally stop (for
  instance at the end of a swath). A narrow sync with no band open (after line
  63 without a new wide sync, or after a link reset) is answered by the link
  itself with a faulted line and raises ``sync_lost`` once until the next wide
  sync. band_ctrl faults the band being served if it has lines left, and
  otherwise the band after it, because the comparator has moved on into a band
  whose wide sync was lost. That band is dropped at once, so the band after
  it renders in time.
* **Watchdog limit.** After one lost sync the watchdog must expire before the
  next sync arrives, or the link would count that sync as the lost line and
  send every later line of the band one line early. It must also never expire
  between two syncs one line period apart. LINE_WATCHDOG must therefore lie
  strictly between one and two line periods (10,240 and 20,480 link clocks),
  and its reset value should be 15,360, one and a half periods.
* **Pause.** ``pause_timeout`` faults the band being served if some but not
  all of its lines have been answered. A pause before the first line or
  after the last one costs no band.
* **Order of link events.** ``sync_lost``, ``link_reset`` and
  ``pause_timeout`` reach band_ctrl in order with the line requests.
  band_ctrl may take a request while an event waits, but compares it only
  once every event that arrived before it or in the same cycle has been
  handled. An event that arrives while a request is being compared waits
  for its answer.
* **Link reset.** The link drops the lines it has not sent, and no
  ``line_sent`` comes for them. band_ctrl forgets every slot answer still
  counted as outgoing while ``link_up`` is low, which is safe because nothing
  reads the band buffer then, or the slots of those lines would never be
  freed. The link also loses its band number, and tells band_ctrl with one
  ``link_reset`` pulse, apart from ``sync_lost``. If the band being served
  has some lines answered and some left, band_ctrl faults it at once, since
  none of its later lines can come with pixels, and its rows in the slots
  are dropped. Otherwise nothing changes. In particular a reset between two
  bands, after the last line of one has been answered and ending early
  enough for the link to take the wide sync of the next, costs no band,
  because that wide sync brings the band number again. After a reset in mid-band the link opens no band until the
  next wide sync, so the rest of the band goes out as faulted lines that
  the link answers itself, and its first narrow sync raises ``sync_lost``,
  which finds the band already faulted. Later bands are not shifted,
  because each band number comes from its own wide sync.
* **SRAM reset.** While ``sram_up`` is low every band still in a half is
  faulted, loading, ready or rendering, because its queued writes or reads
  may be lost. No BEGIN takes a half and no band starts. Rows already in
  slots are served.
* **BAND_NEXT.** A write (``band_next_write``) sets the expected band and the
  band being served, and is taken only while band_ctrl is idle: both halves
  free, nothing loading, starting, rendering or in the slots, no line on its
  way out and no line request waiting for its answer.
* **Band numbers.** A band is earlier than another when their difference
  modulo 2^16 is 2^15 or more. The host, the comparator and the board must
  therefore stay within 2^15 bands of each other, which they do by far.

Counters
--------

band_ctrl gives one-cycle pulses for the counters of the host registers.

=====================  =================  ==================================================
pulse                  counter            counted
=====================  =================  ==================================================
cnt_band_duplicates    BAND_DUPLICATES    BEGIN of an earlier band
cnt_band_skipped       BAND_SKIPPED       each placeholder made by a later BEGIN, one pulse
                                          per band, one pulse per cycle
cnt_band_seq_errors    BAND_SEQ_ERRORS    FIGURES out of sequence, or TRUNC, of the band
                                          being loaded
cnt_band_end_errors    BAND_END_ERRORS    END whose figure count, CRC or message count
                                          does not match
cnt_band_missing_end   BAND_MISSING_END   BEGIN while a band is loading
cnt_band_faults        BAND_FAULTS        each band for which band_ctrl answers a line
                                          with the fault flag, once per band
cnt_bands_rendered     BANDS_RENDERED     ``rend_fetched`` of a band not aborted
cnt_stray_messages     STRAY_MESSAGES     FIGURES (once, at its header) or END of a band
                                          that is not loading
cnt_underruns          UNDERRUNS          a request that finds no full row of a band
                                          that could still have brought pixels
=====================  =================  ==================================================

Lines that the link answers by itself count in LINES_FAULTED and SYNC_LOST
only, so a band lost with its wide sync does not count in BAND_FAULTS.

Ports
-----

All ports are in the core domain. Streams and pulses follow the unit
interfaces. Every output comes straight from a flop, including ``rendering``,
``bm_ready`` and ``lreq_ready``, so no path runs through band_ctrl from one
unit into another. ``tb/unit/band_ctrl/outputs.py`` checks this on the
netlist after ``proc``, together with the core outputs of host_top.

====================  ======  ===  =====================================================
port                  width   dir  meaning
====================  ======  ===  =====================================================
clk, rst_n            1       in   core clock and reset
render_enable         1       in   CONTROL bit 0
tables_valid          1       in   tables and settings loaded
load_open             1       in   a table load is open
band_next_write       1       in   pulse, BAND_NEXT written
band_next_value       16      in
sram_up               1       in   SRAM controller accepts requests
rendering             1       out  a band is starting or rendering
band_expected         16      out  next band expected
half0_state           2       out  codes of the half table
half1_state           2       out
bm_valid              1       in   band messages
bm_ready              1       out  high one cycle after the token was acted on
bm_kind               3       in
bm_band, bm_seq       16      in
bm_hfn                16      in   not used
bm_data               128     in
fs_valid              1       out  figure stream
fs_ready              1       in
fs_kind               2       out  ``fs_kind_t``
fs_half               1       out
fs_record             128     out
bin_done              1       in
bin_overflow          1       in
rend_start            1       out
rend_half             1       out
rend_band             16      out
rend_abort            1       out
rend_fetched          1       in
rend_idle             1       in
bb_free, bb_full      2       in
bb_slot_band          2 x 16  in
bb_slot_row           2 x 3   in
bb_flush              2       out  pulse per slot: free this slot
lreq_valid            1       in   line requests
lreq_ready            1       out
lreq_band             16      in
lreq_line             6       in
lrsp_valid            1       out  pulse, answer to the oldest request
lrsp_fault            1       out
lrsp_slot             1       out
line_sent             1       in   pulse, one per slot answer, in answer order
sync_lost             1       in   pulse, watchdog or narrow sync with no band open
pause_timeout         1       in
link_up               1       in   low while the link domain is in reset
link_reset            1       in   pulse, the link domain went into reset
cnt_*                 1       out  counter pulses
====================  ======  ===  =====================================================

The unit interfaces need these additions: ``bb_flush`` is two bits, one per
slot. band_ctrl registers ``rend_idle`` and looks at it again from the
fourth cycle after ``rend_start`` or ``rend_abort``, so ``rend_idle`` must
be low by the third cycle at the latest and stay low until the last pixel of
the band is written. bin_fetch registers ``rend_start`` and ``rend_abort`` as
they enter and registers ``rend_idle`` again, so ``rend_idle`` is low from
the second cycle, one cycle inside that limit. group_sched takes
``rend_abort`` from registers of its own in the same cycle as bin_fetch (one
for the unit and one for each lane group). So ``rend_idle`` as band_ctrl
holds it shows the units' state after a start or abort from the fourth cycle
after ``rend_start`` or ``rend_abort`` on, which a settle of three would
still meet with no cycle to spare. The testbench's settle check
(``tb/top/checks.sv``) follows the units' own registers and stops a run in
which band_ctrl acts on ``rend_idle`` sooner, whatever its value. After ``rend_abort``,
``rend_idle`` must rise only once every read of the half is answered and
every pixel in flight is written or dropped. In a tri-tone band these
include the pixels of a pixel unit that the scheduler closes after the
abort with an empty layer-0 unit ("Vertex streams"). No ``rend_fetched`` is
needed after an abort.

A token takes at least five cycles, because its comparisons are registered
first, then what it will do, then whether it has room (a register ``go``,
so that the act's many enables start from flip-flops), and ``bm_ready``
comes a cycle after it was acted on. A record also takes at least four,
because the CRC takes one 32-bit word per cycle. That is 22.5 M records/s
at 112.5 MHz against 7.8 M records/s at the full rate of the Ethernet port.
A fault of the band being loaded is likewise found in one cycle and its
ABORT emitted from the next; it never meets an act, because ``go`` needs no
fault in its deciding cycle and a fault found in the cycle of an act is
found again from the state that the act left.

Fill counters
-------------

The binner keeps one fill counter per bin and half, 2 x 1,024 of them. The
counters live in a block RAM with one write port, and in a second copy that
every write also updates, whose read port is bin_fetch's alone. A piece goes
through three stages.

=====  ================================================================
stage  work
=====  ================================================================
0      take the piece and read the counter ``{half, bin}`` at the edge
1      register the count that was read
2      take the slot, from the bypass when the bin matches; write the
       count plus one back at the edge, or flag an overflow at 128
=====  ================================================================

These rules make it exact.

* A piece is taken only while stage 1 is empty, so pieces are two cycles
  apart. That is the rate of the two SRAM words of a piece.
* The write of the piece in stage 2 lands at the same edge as the read of the
  next piece, which therefore misses it. Stage 2 takes its count from a bypass
  register holding the bin and count of the last write whenever the bin
  matches. All older writes are in the RAM before the read. With pieces back
  to back a second bypass entry would be needed.
* OPEN waits until the pipeline is empty, invalidates the bypass register and
  writes zero into the 1,024 counters of its half, one per cycle, taking no
  piece meanwhile. The bypass register has no half, so a stale entry would
  give the first piece of the new band the count of the old one.
* A count of 128 stores nothing and writes nothing back. The band's overflow
  is reported with its bin_done.
* CLOSE and ABORT wait until the SRAM controller has taken every write.

We also tried a generation bit per counter in place of the clear. One bit
wraps when a band leaves a bin untouched: the third band in the same half
then reads the count of the first. It would need a background clear anyway.

Model checks
------------

``make model`` (in ``formal/murphi``) builds each model with rumur, compiles
the checker with gcc at -O2 -mcx16 and runs it with a limit of five minutes.
It checks the design as specified, then each design rule reversed alone,
which must fail with the expected message. The record of the runs is kept in
``runs/model-check``.

The band protocol model
~~~~~~~~~~~~~~~~~~~~~~~

The model has two halves, two band buffer slots, bands of two lines (one line
per bin row), two FIGURES messages per band and band numbers modulo 32. Each
state is shifted so that the comparator's band is 0, so states that differ
only by a band offset count once. It contains

* the host sending BEGIN, FIGURES and END for consecutive bands, at most two
  bands ahead of the comparator, over a channel of two frames that loses,
  repeats and reorders them and can truncate a FIGURES frame or spoil an END
  (the two frames stand for the host's credits, and a BEGIN that waits for
  a half holds its frame, as the receive buffer does);
* band_ctrl as above, with the binner as a queue of two tokens that may
  report an overflow at CLOSE;
* the render path, which fetches rows into free slots and writes their pixels
  later, also after an abort;
* the link and comparator, with lost wide and narrow syncs, the watchdog and
  orphan syncs, pause time-outs and link resets. A link reset faults the
  band being served only if it has a line answered and a line left.

It checks that a half is written only by the band that owns it and rendered
only from its own records, that a line with pixels comes from a full slot of
exactly that band and row and reaches the comparator for the line it asked
for, that no row is in two slots, and, with a liveness property, that once
faults stop the first band that neither side has started and the band after
it are served whole. Timing is left out, so from then on the comparator waits
rather than underrun on those two bands. That stands for a core that keeps up
with the line rate, and only leftovers of earlier faults can spoil them.

To keep the band numbers inside the window, the model limits its faults: at
most one line-side fault per band boundary (no wide sync is lost right after
a band that lost a sync or saw a link reset, and a band that lost its wide
sync keeps its narrow ones), no sync is lost once the line server is three
bands behind, no BEGIN is lost once the parser is two bands behind, and the
comparator starts no band while the core still holds one it has passed.

The full model has no liveness check (4.7 M states). The recovery check runs
with a channel of one frame, so it leaves out repeated and reordered
messages (0.71 M states). SRAM resets, BAND_NEXT, table loads, counters, the
CRC arithmetic and bands of 64 lines are not modelled.

Each step of band_ctrl is one atomic rule of the model and each unit's
outputs reach the others as events, so the model has no cycle count. The
registers that band_ctrl, bin_fetch and the band buffer put on signals from
other units delay such an event by a cycle without reordering the events of
one unit, and they leave the model as it is. The same holds for the
``bin_done`` of a loading half whose fault falls in the same cycle: it frees
the half, which is what the model's ``bin_done`` does with a faulted half.
The waits that are counted in cycles, the settle before ``rend_idle`` is
trusted among them, are outside the model; the testbench checks the settle.

The fill counter model
~~~~~~~~~~~~~~~~~~~~~~

The model runs the three stages above cycle by cycle, with two halves of two
bins of two slots, a write queue of four words, a random SRAM ready and
bin_fetch reading a rendering half in any cycle. A read that meets a write at
the same edge returns an undefined value, which must never be used. It checks
that every piece gets a slot of its own, that no slot past the last is
written, that an overflow happens only on a full bin, and that bin_fetch reads
exactly the number of pieces stored.

Results
~~~~~~~

A variant passes when it fails with the message shown. States are those
explored before the result. The figures come from
``RUMUR_FLAGS="--threads 3" make -C formal/murphi BUILD=../../build/c/murphi model``
on the working tree with the link reset rule above, all fifteen checks
passing.

=====================  ==========================================  ============  =====================================
check                  design                                      states        result
=====================  ==========================================  ============  =====================================
band_safety            as specified, channel of two frames         4,694,999     no error
band_recovery          as specified, channel of one frame          705,543       no error, liveness holds
fill_pipeline          as specified                                58,380        no error
flush_both             ``bb_flush`` frees both slots               17,813        line sent from a slot that is not full
flush_in_flight        flush while a line of the slot is out       14,417        line sent from a slot that is not full
orphan_silent          narrow sync with no band open is silent     687,682       deadlock
count_wide             link counts wide syncs                      479,589       pixels sent for a line the comparator
                                                                                 did not ask for
reset_loses_sent       lines a link reset dropped still counted    228,806       deadlock
reset_as_lost_sync     link reset taken for a lost sync            874,619       bands recover once faults stop
                                                                                 (liveness)
start_before_idle      next band starts before ``rend_idle``       239,021       line sent from a slot with stray pixels
ready_at_close         band ready at CLOSE, not at bin_done        1,632         figure stored in a half owned by
                                                                                 another band
fill_no_bypass         no bypass                                   98            count taken from a read that met a
                                                                                 write
fill_stale_bypass      bypass kept across OPEN                     2,309         overflow only on a full bin
fill_back_to_back      pieces back to back, one bypass entry       678           two pieces in one slot
fill_generation        one generation bit instead of the clear     38,831        overflow only on a full bin
=====================  ==========================================  ============  =====================================

Findings
~~~~~~~~

These are the counterexamples met while the models were written, and what
was decided from each.

1. Flushing both slots on a fault lost the first row of the next band, which
   had been rendered ahead (flush_both). ``bb_flush`` became one bit per slot.
2. A slot flushed while its last line was still being sent was claimed by
   the next row and overwritten (flush_in_flight). A slot is flushed only
   once every line answered from it has given ``line_sent``.
3. Pixels of an aborted band still in flight landed in a slot that the next
   band had claimed (start_before_idle). The next band starts only after
   ``rend_idle``.
4. A link reset drops lines without ``line_sent``, so their slot is freed
   only by the flush of its band. While band_ctrl still counted them as
   outgoing, that flush never came (reset_loses_sent). band_ctrl now forgets
   those lines while ``link_up`` is low.
5. With the expected band counted from wide syncs, one lost wide sync sent
   every later band under the wrong number (count_wide). The link takes the
   number after each wide sync.
6. After a lost wide sync the band would have stayed in both slots until the
   next wide sync, too late for the band after it to render (orphan_silent).
   A narrow sync with no band open raises ``sync_lost``, and band_ctrl drops
   the band after the one it finished.
7. A pause held before the first request faulted a band that the comparator
   had not asked for yet. A pause now faults only a band with lines answered
   and lines left.
8. With every sync of a band lost, and with a link reset in mid-band followed
   by a lost wide sync, band_ctrl cannot tell which band the comparator is in.
   The band rendered ahead then stays in the slots until the next wide sync,
   and the first band after that wide sync underruns too. We accept this: it
   takes two faults, and the band after is clean. The model excludes it with
   the one-fault-per-boundary limit above.
9. A band ready at CLOSE was rendered while the binner still held its last
   records, and its half was taken again under them (ready_at_close).
10. In the fill pipeline, a piece read its counter in the cycle in which the
    previous piece of the same bin wrote it (fill_no_bypass), and a bypass
    entry left from the previous band gave the first piece of a new band the
    old count (fill_stale_bypass). One generation bit in place of the clear
    wraps (fill_generation), so the clear stays.
11. A link reset that band_ctrl took for a lost sync dropped the band after
    a finished one, although its wide sync brings the band number again, so
    a reset between two bands cost the next band (reset_as_lost_sync, the
    recovery property fails). The link now reports the reset apart from lost
    syncs, and band_ctrl faults only a band with lines answered and lines
    left.

Directed cases
--------------

Each case is a message and sync sequence for the top-level testbench, with
the outcome that it must see. Bands 10 to 13 are sent with a few records
each, the comparator asks for them in order, and every band not named is
served whole. The unit testbench in ``tb/unit/band_ctrl`` runs the same cases
against band_ctrl alone (``tb/unit/band_ctrl/run.sh``).

==  ==================================================  ===================================================
#   sequence                                            outcome
==  ==================================================  ===================================================
1   BEGIN 11 lost                                       band 11 all faulted, STRAY_MESSAGES +3 (2 FIGURES,
                                                        END), BAND_SKIPPED +1, BAND_FAULTS +1, no underrun
2   BEGIN 11 sent twice                                 BAND_DUPLICATES +1, all whole
3   FIGURES 11 with sequence 1 before sequence 0        band 11 all faulted, BAND_SEQ_ERRORS +1
4   END 11 with a wrong CRC                             band 11 all faulted, BAND_END_ERRORS +1
5   END 11 lost                                         band 11 all faulted, BAND_MISSING_END +1
6   FIGURES 11 truncated                                band 11 all faulted, BAND_SEQ_ERRORS +1
7   a bin of band 11 gets 129 pieces                    band 11 all faulted, BIN_OVERFLOWS +1, BANDS_RENDERED
                                                        one less
8   wide sync of band 11 lost, narrow syncs kept        band 11 answered by the link, all faulted,
                                                        SYNC_LOST +1, band 12 whole, no underrun
9   pause past PAUSE_LIMIT before line 60 of band 11    band 11 lines 0 to 59 with pixels, 60 to 63
    (row 0 of band 12 already rendered)                 faulted, BAND_FAULTS +1, band 12 whole
10  link domain reset at line 20 of band 11             band 11 lines 20 to 63 faulted, band 12 whole,
                                                        later bands keep their numbers
11  band 11 renders too slowly (stall the SRAM reads)   band 11 faulted from its first missing row,
                                                        UNDERRUNS +1, band 12 whole
12  BEGIN 12 held back until line 10 of band 12         band 12 all faulted, UNDERRUNS +1, STRAY_MESSAGES
                                                        +3, band 13 whole
13  host stops after the first FIGURES of band 12       band 12 all faulted and its half free before the
    until line 10 of band 12                            host goes on, UNDERRUNS +1, no strays, band 13 whole
14  LOAD_BEGIN open while band 10 is ready              band 10 does not start until the load ends,
                                                        ``rendering`` rises in the start cycle
15  one sync of band 11 lost at line 30                 band 11 faulted from line 30, SYNC_LOST +1, band 12
                                                        whole
16  SRAM domain reset while band 12 loads               bands 12 and any ready band faulted, band after
                                                        them whole
17  pause past PAUSE_LIMIT before the first sync of     all whole, BAND_FAULTS unchanged
    band 10
18  link domain reset after line 63 of band 11 has      band 12 whole, BAND_FAULTS and UNDERRUNS
    been requested and before the wide sync of band     unchanged, SYNC_LOST +1; band 11 loses only a
    12                                                  frame that was still being sent
==  ==================================================  ===================================================

Case 15 is not in the unit testbench, which has no link watchdog, and case
16 is there only as an SRAM reset in the cycle of a bin_done. Case 18 is the
unit testbench's ``reset_between``. The unit testbench adds cases of its
own, among them a link and comparator reset at line 20 of band 1 after which
the comparator goes on with band 2 (band 2 whole), a pause time-out taken in
the same cycle as the first request of band 1 (all whole), ``load_open`` low
for a single cycle (the band starts in the cycle after it and no later), and
an SRAM reset while band 0 renders with its lines leaving slowly, so that a
slot still holds a row of band 0 at its first missing row (band 0 faulted
there, no underrun). In every cycle it also checks that no band
starts in the cycle after one with ``load_open`` high and that ``rendering``
is high whenever a band starts or renders. ``tb/unit/band_ctrl/mutants.py`` runs the unit testbench
against eighteen copies of band_ctrl with one rule broken each, and fails
unless every copy is caught.
