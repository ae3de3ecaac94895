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

// Layer units at the render core's token inputs, as the scheduler must send
// them: every token of a unit carries the unit's layer and place, a layer-1
// unit keeps a vertex, and the next unit of its group is the layer-0 unit
// of the same place. The testbench hears of every closed unit, of where
// each abort found the groups and of bin fetch's reads held back by the
// binner's writes, so that a test can show where its fault landed.
module layer_unit_check
  import d2db_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] vx_valid,
  input logic [1:0] vx_ready,
  input vertex_t    vx_data [2],
  input logic       abort,
  input logic       read_held
);
  import "DPI-C" function void tb_layer_note(input int group, input int what, input int place, input int tokens);

  // what the testbench is told, as in bench.hpp
  localparam int NOTE_RESET        = 0;
  localparam int NOTE_LAYER0       = 1;  // a layer-0 unit of a pixel unit without layer 1
  localparam int NOTE_LAYER1       = 2;  // a layer-1 unit closed
  localparam int NOTE_PARTNER      = 3;  // the layer-0 unit after a layer-1 unit closed
  localparam int NOTE_ABORT_BEFORE = 4;  // abort: layer-1 unit closed, no layer-0 token yet
  localparam int NOTE_ABORT_INSIDE = 5;  // abort: layer-1 unit closed, layer-0 unit open
  localparam int NOTE_ABORT_LAYER1 = 6;  // abort: layer-1 unit open
  localparam int NOTE_ABORT_PLAIN  = 7;  // abort: no layer-1 unit waiting
  localparam int NOTE_READ_HELD    = 8;  // a run of held reads ended, tokens = its cycles

  logic [1:0]  open;
  logic [1:0]  open_layer;
  logic [1:0]  open_vertex;
  logic [15:0] open_place [2];
  int          open_tokens [2];
  logic [1:0]  waiting;
  logic [15:0] waiting_place [2];
  logic        abort_q;
  int          held_cycles;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      open        <= '0;
      waiting     <= '0;
      abort_q     <= 1'b0;
      held_cycles <= 0;
      tb_layer_note(-1, NOTE_RESET, 0, 0);
    end else begin
      abort_q <= abort;

      // where the abort finds each group
      if (abort && !abort_q)
        for (int g = 0; g < 2; g++)
          tb_layer_note(g, waiting[g] ? (open[g] ? NOTE_ABORT_INSIDE : NOTE_ABORT_BEFORE)
                                      : (open[g] && open_layer[g] ? NOTE_ABORT_LAYER1 : NOTE_ABORT_PLAIN),
                        int'(waiting[g] ? waiting_place[g] : open_place[g]), open_tokens[g]);

      for (int g = 0; g < 2; g++)
        if (vx_valid[g] && vx_ready[g]) begin
          automatic vertex_t     token  = vx_data[g];
          automatic logic [15:0] place  = {token.px, token.line};
          automatic logic        first  = !open[g];
          automatic int          tokens = first ? 1 : open_tokens[g] + 1;
          automatic logic        vertex = !token.empty || (!first && open_vertex[g]);

          if (token.empty && !token.last)
            $error("layer units: group %0d, an empty token without last", g);
          if (!first && token.layer != open_layer[g])
            $error("layer units: group %0d, a unit of layer %0d carries a token of layer %0d",
                   g, open_layer[g], token.layer);
          if (!first && place != open_place[g])
            $error("layer units: group %0d, a unit at (%0d, %0d) carries a token for (%0d, %0d)",
                   g, open_place[g][15:6], open_place[g][5:0], token.px, token.line);
          if (first && waiting[g] && token.layer)
            $error("layer units: group %0d, a layer-1 unit follows the layer-1 unit at (%0d, %0d)",
                   g, waiting_place[g][15:6], waiting_place[g][5:0]);
          if (first && waiting[g] && place != waiting_place[g])
            $error("layer units: group %0d, the layer-0 unit at (%0d, %0d) follows the layer-1 unit at (%0d, %0d)",
                   g, token.px, token.line, waiting_place[g][15:6], waiting_place[g][5:0]);

          if (first) begin
            open_layer[g] <= token.layer;
            open_place[g] <= place;
          end
          open_tokens[g] <= tokens;
          open_vertex[g] <= vertex;
          open[g]        <= !token.last;

          if (token.last) begin
            if (token.layer) begin
              if (!vertex)
                $error("layer units: group %0d, the layer-1 unit at (%0d, %0d) keeps no vertex",
                       g, token.px, token.line);
              waiting[g]       <= 1'b1;
              waiting_place[g] <= place;
              tb_layer_note(g, NOTE_LAYER1, int'(place), tokens);
            end else begin
              waiting[g] <= 1'b0;
              tb_layer_note(g, waiting[g] ? NOTE_PARTNER : NOTE_LAYER0, int'(place), tokens);
            end
          end
        end

      if (read_held) held_cycles <= held_cycles + 1;
      else if (held_cycles != 0) begin
        tb_layer_note(-1, NOTE_READ_HELD, 0, held_cycles);
        held_cycles <= 0;
      end
    end
endmodule

bind d2db_chip layer_unit_check u_layer_check (
  .clk       (clk_core),
  .rst_n     (core_leaf_n[LEAF_RENDER]),
  .vx_valid  (vx_valid),
  .vx_ready  (vx_ready),
  .vx_data   (vx_data),
  .abort     (sched_abort),
  .read_held (rd_valid && !rd_ready && wr_valid)
);
