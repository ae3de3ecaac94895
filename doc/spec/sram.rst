SRAM controller
===============

The controller connects the binner and bin fetch in the core domain to the
512K x 36 pipelined NoBL SRAM. Writes and reads are merged in the order the
core side accepts them and cross into the sram domain (150 MHz) through one
request FIFO. The sram side issues them to the pins in that order, one per
clock, and read data come back through a response FIFO. The core side
reserves a response slot before it accepts a read, so the sram side never
waits for room and the SRAM pipeline is never stalled by the reader.

The module is ``sram_ctrl``. It contains ``sram_queue`` (arbitration, credits,
FIFOs, issue) and ``sram_phy`` (I/O cell registers, forwarded clock, read
capture).

Ports
-----

All core-side signals are in the core domain and follow the stream rules of
the unit interfaces. ``sram_up`` is an addition to those interfaces.

==================  =====  ======  ==============================================
signal              width  dir     meaning
==================  =====  ======  ==============================================
clk_core            1      in
rst_core_n          1      in      core reset, released synchronously
clk_sram            1      in      150 MHz
clk_sram_cap        1      in      150 MHz, 45 degrees after clk_sram
rst_sram_n          1      in      sram reset, released synchronously
wr_valid/ready      1      in/out  write request
wr_addr             19     in
wr_data             36     in
rd_valid/ready      1      in/out  read request
rd_addr             19     in
rsp_valid/ready     1      out/in  read data, in request order
rsp_data            36     out
sram_up             1      out     high while requests are accepted; low from
                                   either reset until both FIFOs are usable
sram_clk            1      out     SRAM clock
sram_a              19     out
sram_dq_i           36     in      from the DQ pads
sram_dq_o           36     out     to the DQ pads
sram_dq_oe_n        36     out     tristate control of each DQ pad, low drives
sram_ce_n           1      out     CE1#
sram_we_n           1      out     WE#
sram_adv            1      out     ADV/LD#, held low
sram_oe_n           1      out     OE#, held low
==================  =====  ======  ==============================================

Each DQ pad must be a ``BB`` whose ``T`` input is ``sram_dq_oe_n[i]``
directly. The tristate register can then sit in the I/O cell, which needs one
register per pin and no inverter between register and pad. A single
active-high enable for the whole bus cannot be placed that way.

Parameters are ``REQ_ADDR`` (request FIFO of 2^n entries, default 4),
``RSP_ADDR`` (response FIFO and read credits, 2^n, default 5) and
``READ_LATENCY`` (see below, default 1).

Requests and ordering
---------------------

One request is accepted per core cycle. When both ports have a request the
grant alternates, and a read is eligible only while fewer than 32 reads are
outstanding, counted from acceptance to the transfer on ``rsp``. Requests are
carried out in acceptance order, so a read after a write to the same address
returns the new data. The SRAM forwards write data to a later read of the
same address, as every NoBL part does, and the controller relies on it.

On the sram side a request is issued whenever one is waiting, with one
exception. A read never follows a write in the next cycle, and one deselect
cycle is inserted instead (see Turnaround). Reads after reads, writes after
writes and writes after reads run at one access per clock. The core side
delivers at most one request per core cycle (112.5 M/s), so at full load the
pins are busy about 70% of sram cycles.

From the command register to read data on the sram side is 4 + READ_LATENCY
clk_sram cycles. The two FIFO crossings add about three cycles of each clock.

SRAM protocol
-------------

The part (assumed, a usual pipelined NoBL device) samples address, CE1#, WE#
and ADV/LD# on the rising edge k of its clock. For a read it drives the data
from tCO after edge k+1 until tDOH after edge k+2. For a write it latches
the data at edge k+2, and it turns its own outputs off during that data
cycle whatever OE# is. BW#, CEN#, ZZ, MODE and the other chip enables are
strapped, so every write stores a whole word.

Read data are therefore on the bus in the cycle before edge k+2, the same
cycle in which write data for edge k+2 are. That equality is what lets the
bus change direction without idle cycles in the part's own timing.
``READ_LATENCY = 2`` selects a part whose read data follow edge k+2 instead.
Then read capture moves one cycle later and the deselect cycle is inserted
between a read and a following write.

Clocking at the pins
--------------------

The address and strobe registers are in the I/O cells on clk_sram. The SRAM
clock leaves through an ODDRX1F on clk_sram with D0 = 0 and D1 = 1, so it
rises at the falling edge of clk_sram and the SRAM samples the address half a
cycle after it is launched.

An ECP5 I/O cell clocks its input, output and tristate registers from one
clock net. The DQ cells therefore run entirely on clk_sram_cap. Read data
are captured there, and write data with their tristate control are launched
from there. Write data reach clk_sram_cap from a falling-edge register on
clk_sram, which gives that transfer T/2 + phi for setup and T/2 - phi for
hold. Captured data return to a clk_sram register at the next clk_sram edge,
T - phi later. The tristate control takes the same path, with a
falling-edge register per pin fed by one rising-edge register per three
pins, because the 36 pins lie along two sides of the device and a single
register reached the far ones up to 0.3 ns after the capture edge.

A write issued at edge n (clk_sram, address register) is launched on the DQ
pins at clk_sram_cap edge n+2. A read issued at edge n is captured at
clk_sram_cap edge n+2+READ_LATENCY and is in a clk_sram register at edge
n+3+READ_LATENCY.

Pin timing budget
-----------------

Every figure marked (a) is assumed and must be replaced by the part's data
sheet, the FPGA's I/O timing and the board's flight times when they are
known.

===================================  ===========  ====
figure                               value        note
===================================  ===========  ====
clock period T                       6.667 ns
capture phase phi                    0.833 ns
SRAM tCO, clock to data valid        3.4 ns max   (a)
SRAM tDOH, data hold after clock     1.5 ns min   (a)
SRAM tS, input setup                 1.5 ns       (a)
SRAM tH, input hold                  0.5 ns       (a)
SRAM tCLZ, clock to low-Z            1.5 ns min   (a)
SRAM tCHZ, clock to high-Z           3.4 ns max   (a)
FPGA I/O register clock to pad       2.0-3.2 ns   (a)
FPGA pad to input register           0.6-1.2 ns   (a)
FPGA input register setup, hold      0.3, 0.3 ns  (a)
FPGA skew between SRAM outputs       0.3 ns       (a)
clk_sram_cap against clk_sram, k     0.15 ns      (a)
board flight, each way               0.4-0.8 ns   (a)
board skew between SRAM nets         0.1 ns       (a)
PLL output duty cycle                50%          (a)
===================================  ===========  ====

k is the phase error of the two PLL outputs plus the skew of their two global
networks at the I/O cells. It counts wherever a DQ cell on clk_sram_cap meets
the SRAM clock, which leaves on clk_sram. nextpnr does not model it.

Outputs are compared with the SRAM clock at the SRAM, so only skews count
there, 0.4 ns in all. The round trip R from a clk_sram edge at the I/O cells
to read data at the input register is clock to pad + 2 x flight + pad to
register, 3.4 to 6.0 ns.

Address and strobes are launched at a rising edge of clk_sram and sampled
T/2 later.

* setup slack T/2 - tS - 0.4 = 1.43 ns
* hold slack T/2 - tH - 0.4 = 2.43 ns

Write data change phi after a clk_sram edge and are sampled at the following
SRAM edge, s = T/2 - phi = 2.50 ns later.

* setup slack s - tS - 0.4 - k = 0.45 ns
* hold slack T - s - tH - 0.4 - k = 3.12 ns

Read data of a read issued at edge n are valid at the input register from
1.5T + tCO + R(max) = 19.40 ns to 2.5T + tDOH + R(min) = 21.57 ns after edge
n, a window of 2.17 ns. The capture edge is clk_sram_cap edge n+3, at 3T +
phi = 20.83 ns.

* setup slack 20.83 - 19.40 - 0.3 - k = 0.98 ns
* hold slack 21.57 - 20.83 - 0.3 - k = 0.28 ns

At 150 MHz and 45 degrees the capture therefore holds for any round trip
from 3.12 ns to 6.98 ns, the assumed 3.4 to 6.0 ns with 0.28 ns to spare
below and 0.98 ns above. A board whose round trip falls outside needs
another phase (see Capture phase).

Inside the FPGA the transfers between clk_sram and clk_sram_cap are timed as
phase-related paths, not as crossings. Their setup limits and hold windows
are in the clock plan ("Clocks and resets", "Phase-related transfers"), and
the post-route report checks the routed delays against them.

Turnaround
----------

Our drivers are switched by an SDR register, so for one write they are on
for a whole period T. Between the read before and the read after such a
write the SRAM leaves the bus free for only T - tCHZ + tCLZ = 4.77 ns, which
is less than T. No launch phase can therefore run read, write, read at one
access per clock without the two driving against each other at one of the
two changes. We keep the change from read to write free and insert one
deselect cycle when a read follows a write.

* Read then write: the SRAM releases the bus tCHZ = 3.4 ns after the edge
  that starts the write's data cycle, and we start driving T - s = 4.17 ns
  after it. Slack 4.17 - 3.4 - 0.4 - k = 0.22 ns.
* Write then read, one cycle apart: we release the bus 4.17 ns after the
  latch edge, and the SRAM may drive from tCLZ = 1.5 ns after it. This
  overlap is why the read waits.
* Write, deselect, read: the SRAM may drive from T + tCLZ = 8.17 ns after
  the latch edge. Slack 8.17 - 4.17 - 0.4 - k = 3.45 ns.

Capture phase
-------------

clk_sram_cap lags clk_sram by phi = 45 degrees (0.833 ns). PLL A runs its
VCO at 450 MHz, and its finest phase step is an eighth of a VCO period,
0.278 ns or 15 degrees of clk_sram, so phi is three steps on the output that
divides by 3. Both the capture instant and the write launch move with phi,
so the choice balances four slacks, each with k taken off.

=======  ============  ================  =============  ============
phi      write setup   read then write   capture setup  capture hold
=======  ============  ================  =============  ============
30 deg   0.73 ns       -0.06 ns          0.71 ns        0.56 ns
45 deg   0.45 ns       0.22 ns           0.98 ns        0.28 ns
60 deg   0.17 ns       0.49 ns           1.26 ns        0.01 ns
=======  ============  ================  =============  ============

45 degrees gives the largest smallest slack, 0.22 ns. On a real board the
phase can be trimmed in 15-degree steps (``SRAM_CAP_STEPS`` in d2db_top)
once the flight times are measured.

The smoke test of the controller runs the timed NoBL model with these
figures, without k. It passes with the round trip at both ends of its
range, reports bus contention with phi = 0 or without the deselect cycle,
and captures wrong data with phi = 90 degrees on the fastest board.

Resets
------

Both domains leave reset only when neither ``rst_core_n`` nor ``rst_sram_n``
is asserted, which is the rule by which the FIFOs flush. A reset of either
domain alone does the following.

* Both FIFOs are flushed. Queued requests and reads not yet answered are
  dropped and are never answered.
* ``wr_ready``, ``rd_ready``, ``rsp_valid`` and ``sram_up`` are low from the
  assertion until two core cycles after both resets are released. The read
  credits are returned.
* The command register is cleared, so from the next clk_sram edge the pins
  show deselect cycles. The pin registers themselves have no reset, so a
  write that the SRAM has already sampled still gets its data and no word is
  written with undefined data. Reads in flight are discarded.
* The SRAM clock keeps running and the SRAM contents are kept.

A drop of ``sram_up`` means that writes of the loading band and reads of the
rendering band may have been lost. The chip must fault both bands, which it
can see from ``sram_up`` or from its own reset requests.

The I/O registers take their idle values at configuration (CE#, WE#, OE# and
every DQ tristate control high, address low) and need no reset afterwards.
OE# goes low at the first clk_sram edge.
