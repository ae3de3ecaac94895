// Four-state check: no unknown control output in reset or after it, with
// every unit of the binning and render paths at rest
module reset_tb;
  import d2db_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  logic               tritone_en = 1'b0;
  logic               fs_valid = 1'b0, fs_ready, fs_half = 1'b0;
  fs_kind_t           fs_kind = FS_OPEN;
  figure_t            fs_record = '0;
  logic               dec_valid, dec_ready, dec_ready_next, dec_half, dec_layer;
  fs_kind_t           dec_kind;
  logic signed [19:0] dec_xl, dec_xr, dec_y0, dec_y1;
  logic signed [21:0] dec_xl1, dec_xr1;
  logic [1:0]         dec_al, dec_ar;
  logic               cnt_figure, cnt_malformed, cnt_degenerate;
  logic               clip_valid, clip_ready, clip_half, clip_idle;
  fs_kind_t           clip_kind;
  logic [2:0]         clip_row;
  logic [6:0]         clip_col;
  piece_t             clip_piece;
  logic               wr_valid, wr_ready = 1'b1;
  logic [18:0]        wr_addr;
  logic [35:0]        wr_data;
  logic               fill_half, bin_done, bin_overflow, cnt_piece, cnt_overflow, bin_idle;
  logic [9:0]         fill_bin;
  logic [7:0]         fill_count;

  fig_decode u_decode (.*);
  clipper    u_clipper (.idle(clip_idle), .*);
  binner     u_binner (.idle(bin_idle), .*);

  logic        rend_start = 1'b0, rend_half = 1'b0, rend_abort = 1'b0;
  logic [15:0] rend_band = '0;
  logic        rend_fetched, rend_idle, sched_idle;
  logic        core_idle = 1'b1;
  logic        sram_up   = 1'b1;
  logic        rd_valid, rd_ready = 1'b1, rsp_valid = 1'b0, rsp_ready;
  logic [18:0] rd_addr;
  logic [35:0] rsp_data = '0;
  logic        bb_claim;
  logic [2:0]  bb_row;
  logic [15:0] bb_band;
  logic [1:0]  bb_free = 2'b11;
  logic        pc_valid, pc_ready, pc_head;
  logic [2:0]  pc_row;
  logic [6:0]  pc_col;
  logic [7:0]  pc_count;
  piece_t      pc_piece;
  logic [1:0]  vx_valid, vx_ready = 2'b11;
  vertex_t     vx_data [2];

  bin_fetch  u_fetch (.*);
  group_sched u_sched (.idle(sched_idle), .*);

  logic [23:0] control;
  assign control = {fs_ready, dec_valid, dec_ready, cnt_figure, cnt_malformed, cnt_degenerate,
                    clip_valid, clip_ready, clip_idle, wr_valid, bin_done, bin_overflow,
                    cnt_piece, cnt_overflow, bin_idle, rend_fetched, rend_idle, sched_idle,
                    rd_valid, rsp_ready, bb_claim, pc_valid, vx_valid};

  initial begin
    int unknown = 0;
    @(posedge clk);
    for (int i = 0; i < 40; i++) begin
      @(negedge clk);
      if (i == 2) rst_n = 1'b1;
      if ($isunknown(control)) begin
        unknown++;
        $display("unknown control output %b at %0t", control, $time);
      end
    end
    if (unknown == 0 && rend_idle === 1'b1 && clip_idle === 1'b1 && bin_idle === 1'b1)
      $display("reset check passed");
    else
      $display("reset check FAILED");
    $finish;
  end
endmodule
