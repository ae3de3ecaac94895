// Render settle check, bound into d2db_chip for the RTL runs.
//
// Band control starts or aborts a render and then trusts rend_idle only
// once its settle count has run out. Bin fetch and the scheduler take the
// start and the abort from registers of their own, a cycle after band
// control gives them, bin fetch forms rend_idle in a register from its
// state and those registers, and band control registers rend_idle again.
// So band control may act on rend_idle only from the second cycle after
// the cycle in which every unit held the event. This check tracks that
// from the units' own registers and stops the run in the first cycle in
// which band control looks at rend_idle sooner, whatever value rend_idle
// has: band control looks whenever no render is busy, and during a render
// once it has been aborted or fetched and the settle count is zero.
module render_settle_check (
  input logic       clk,
  input logic       rst_n,
  input logic       start_now,    // band control starts a render
  input logic       abort_now,    // band control aborts it
  input logic       looking,      // band control would act on a high rend_idle
  input logic       start_ok,     // band control decides a start on rend_idle
  input logic       idle_seen,    // band control ends a render on rend_idle
  input logic       fetch_start,  // bin fetch's start register
  input logic       fetch_abort,  // bin fetch's abort register
  input logic [2:0] sched_abort   // the scheduler's abort registers (unit, groups)
);
  logic aborting;  // the last event was an abort
  logic held;      // every unit has held the last event
  logic fresh;     // the rend_idle that band control holds was formed after that

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      aborting <= 1'b0;
      held     <= 1'b1;
      fresh    <= 1'b1;
    end else if (start_now || abort_now) begin
      aborting <= abort_now;
      held     <= 1'b0;
      fresh    <= 1'b0;
    end else begin
      // held is high in the cycle whose rend_idle bin fetch formed from
      // its registers holding the event, and band control has that value
      // a cycle later
      if (aborting ? fetch_abort && sched_abort == 3'b111 : fetch_start)
        held <= 1'b1;
      fresh <= held;
    end

  // the first look after each event is the one that the settle times
  logic looked;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                      looked <= 1'b1;
    else if (start_now || abort_now) looked <= 1'b0;
    else if (looking)                looked <= 1'b1;

  int looks;
  int looks_aborted;
  int acts;

  always @(posedge clk)
    if (rst_n) begin
      if (looking && !fresh)
        $fatal(1, "render settle: band control looked at a rend_idle formed before %s held the %s",
               aborting ? "bin fetch and the scheduler" : "bin fetch", aborting ? "abort" : "start");
      if (looking && aborting && !looked) looks_aborted++;
      if (looking && !looked) looks++;
      if (idle_seen || start_ok) acts++;
    end

  final $display("render settle: %0d first looks at rend_idle checked, %0d after an abort, %0d acts",
                 looks, looks_aborted, acts);
endmodule

// The synthesized netlist has no unit hierarchy left, so the netlist build
// goes without this file.
bind d2db_chip render_settle_check u_settle_check (
  .clk         (clk_core),
  .rst_n       (core_leaf_n[LEAF_BAND]),
  .start_now   (u_band_ctrl.start_now),
  .abort_now   (u_band_ctrl.abort_now),
  .looking     ((u_band_ctrl.render_busy && (u_band_ctrl.render_aborted || u_band_ctrl.render_fetched)
                 && u_band_ctrl.settle == '0) || (!u_band_ctrl.render_busy && !u_band_ctrl.start_now)),
  .start_ok    (u_band_ctrl.start_ok),
  .idle_seen   (u_band_ctrl.idle_seen),
  .fetch_start (u_fetch.start_q),
  .fetch_abort (u_fetch.abort_q),
  .sched_abort ({u_sched.abort, u_sched.g_group[1].group_abort, u_sched.g_group[0].group_abort})
);

// Band control decides an act a cycle before it carries it out and keeps
// registered copies of two CRC counter compares; this holds the copies to
// the compares and the act to its rules in every cycle of the RTL runs.
module band_act_check (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] crc_left,
  input logic       crc_free,
  input logic       crc_zero,
  input logic       go,
  input logic       load_fault_q
);
  logic go_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) go_q <= 1'b0;
    else        go_q <= go;

  always @(posedge clk)
    if (rst_n) begin
      if (crc_free != (crc_left <= 3'd1) || crc_zero != (crc_left == 3'd0))
        $fatal(1, "band act: CRC copies %0d %0d for %0d words left", crc_free, crc_zero, crc_left);
      if (go && load_fault_q)
        $fatal(1, "band act: an act met a fault of the band being loaded");
      if (go && go_q)
        $fatal(1, "band act: two acts in a row");
    end
endmodule

bind d2db_chip band_act_check u_act_check (
  .clk          (clk_core),
  .rst_n        (core_leaf_n[LEAF_BAND]),
  .crc_left     (u_band_ctrl.crc_left),
  .crc_free     (u_band_ctrl.crc_free),
  .crc_zero     (u_band_ctrl.crc_zero),
  .go           (u_band_ctrl.go),
  .load_fault_q (u_band_ctrl.load_fault_q)
);

// Each asynchronous FIFO reads its RAM from a copy of the read pointer;
// this holds the copy to the pointer in every cycle of the RTL runs.
module fifo_address_check #(parameter int ADDR = 4) (
  input logic            clk,
  input logic            rst_n,
  input logic [ADDR:0]   rbin,
  input logic [ADDR-1:0] raddr
);
  always @(posedge clk)
    if (rst_n && raddr != rbin[ADDR-1:0])
      $fatal(1, "fifo address: read address copy %0d, pointer %0d", raddr, rbin[ADDR-1:0]);
endmodule

bind async_fifo fifo_address_check #(.ADDR(ADDR)) u_address_check (
  .clk   (rd_clk),
  .rst_n (rd_live_n),
  .rbin  (rbin),
  .raddr (raddr)
);
