// Smoke bench of the figure path: decoder, clipper and binner on an SRAM model
module figure_tb;
  import d2db_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  logic               tritone_en = 1'b0;
  logic               fs_valid = 1'b0, fs_ready, fs_half;
  fs_kind_t           fs_kind;
  figure_t            fs_record;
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
  logic               wr_valid, wr_ready;
  logic [18:0]        wr_addr;
  logic [35:0]        wr_data;
  logic               fill_half = 1'b0;
  logic [9:0]         fill_bin = '0;
  logic [7:0]         fill_count;
  logic               bin_done, bin_overflow, cnt_piece, cnt_overflow, bin_idle;

  fig_decode u_decode (.*);
  clipper    u_clipper (.idle(clip_idle), .*);
  logic bin_ready;
  logic take_ready;

  binner u_binner (
    .clk, .rst_n,
    .clip_valid(clip_valid && take_ready), .clip_ready(bin_ready),
    .clip_kind, .clip_half, .clip_row, .clip_col, .clip_piece,
    .wr_valid, .wr_ready, .wr_addr, .wr_data,
    .fill_half, .fill_bin, .fill_count,
    .bin_done, .bin_overflow, .cnt_piece, .cnt_overflow, .idle(bin_idle)
  );

  int stall_in, stall_out, stall_wr;
  int out, counts [5];
  logic [35:0] sram [1 << 19];

  // SRAM write port and counters
  always @(posedge clk) begin
    wr_ready <= $urandom_range(99) >= stall_wr;
    if (wr_valid && wr_ready) sram[wr_addr] = wr_data;
    if (rst_n) begin
      counts[0] += int'(cnt_figure);
      counts[1] += int'(cnt_malformed);
      counts[2] += int'(cnt_degenerate);
      counts[3] += int'(cnt_piece);
      counts[4] += int'(cnt_overflow);
    end
  end

  // clipper output, stalled at random in front of the binner
  always @(posedge clk) take_ready <= $urandom_range(99) >= stall_out;
  assign clip_ready = take_ready && bin_ready;

  always @(posedge clk)
    if (rst_n && clip_valid && clip_ready && clip_kind == FS_FIG)
      $fdisplay(out, "P %0d %0d %0d %0d %0d %0d %0d %0d %0d", clip_row, clip_col,
                clip_piece.xl, clip_piece.xr, clip_piece.y0, clip_piece.y1,
                clip_piece.al, clip_piece.ar, clip_piece.layer);

  logic done_seen, done_overflow;
  always @(posedge clk)
    if (bin_done) begin
      done_seen     = 1'b1;
      done_overflow = bin_overflow;
    end

  // figure stream, driven from a queue on the clock
  typedef struct { int kind; int half; logic [127:0] record; } item_t;
  item_t items [$];

  always @(posedge clk)
    if (rst_n && (!fs_valid || fs_ready)) begin
      if (items.size() > 0 && $urandom_range(99) >= stall_in) begin
        item_t item;
        item = items.pop_front();
        fs_valid  <= 1'b1;
        fs_kind   <= fs_kind_t'(item.kind);
        fs_half   <= item.half[0];
        fs_record <= item.record;
      end else begin
        fs_valid <= 1'b0;
      end
    end

  task automatic dump_half(input int h);
    for (int b = 0; b < 1024; b++) begin
      fill_half <= h[0];
      fill_bin  <= 10'(b);
      @(posedge clk);
      @(posedge clk);
      for (int s = 0; s < int'(fill_count); s++)
        $fdisplay(out, "S %0d %0d %0d %09x %09x", b / 128, b % 128, s,
                  sram[{h[0], 10'(b), 7'(s), 1'b0}], sram[{h[0], 10'(b), 7'(s), 1'b1}]);
    end
  endtask

  initial begin
    int in, kind, half;
    logic [127:0] record;
    if (!$value$plusargs("stall_in=%d", stall_in)) stall_in = 20;
    if (!$value$plusargs("stall_out=%d", stall_out)) stall_out = 20;
    if (!$value$plusargs("stall_wr=%d", stall_wr)) stall_wr = 30;
    in  = $fopen("figures.txt", "r");
    out = $fopen("figure_out.txt", "w");
    if (in == 0) $fatal(1, "no figures.txt");
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    while ($fscanf(in, "%d %d %h", kind, half, record) == 3) begin
      done_seen = 1'b0;
      items.push_back('{kind, half, record});
      if (kind == FS_CLOSE || kind == FS_ABORT) begin
        while (!done_seen) @(posedge clk);
        $fdisplay(out, "D %0d %0d %0d %0d %0d %0d %0d", kind, done_overflow,
                  counts[0], counts[1], counts[2], counts[3], counts[4]);
        counts = '{default: 0};
        dump_half(half);
      end
    end
    $fclose(out);
    $finish;
  end

  initial begin
    #1_000_000_000;
    $fatal(1, "time-out");
  end
endmodule
