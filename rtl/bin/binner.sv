// Stores clipped pieces in the SRAM half of the band being loaded. Each piece
// takes the next free slot of its bin from a fill counter, which is read,
// incremented and written back in a three-stage pipeline at one piece every
// two cycles, the rate of the two SRAM words it needs. The counters exist
// twice, one copy for this pipeline and one for the read port of bin fetch,
// and every counter write goes to both.
module binner
  import d2db_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               clip_valid,
  output logic               clip_ready,
  input  fs_kind_t           clip_kind,
  input  logic               clip_half,
  input  logic [2:0]         clip_row,
  input  logic [6:0]         clip_col,
  input  piece_t             clip_piece,

  output logic               wr_valid,
  input  logic               wr_ready,
  output logic [SRAM_ADDR-1:0] wr_addr,
  output logic [SRAM_DATA-1:0] wr_data,

  input  logic               fill_half,
  input  logic [9:0]         fill_bin,
  output logic [7:0]         fill_count,

  output logic               bin_done,
  output logic               bin_overflow,
  output logic               cnt_piece,
  output logic               cnt_overflow,
  output logic               idle
);
  localparam int WQ_ADDR  = 3;
  localparam int WQ_DEPTH = 1 << WQ_ADDR;
  localparam int WQ_SLOTS = 2 * WQ_DEPTH;
  localparam int WQ_WIDTH = SRAM_ADDR + SRAM_DATA;

  // ------------------------------------------------------------------
  // Fill counters, {half, row, col}

  logic [7:0]  count_main [2048];
  logic [7:0]  count_fetch [2048];
  logic        count_write;
  logic [10:0] count_write_addr;
  logic [7:0]  count_write_data;
  logic [10:0] count_read_addr;
  logic [7:0]  count_read;

  always_ff @(posedge clk) begin
    if (count_write) count_main[count_write_addr] <= count_write_data;
    count_read <= count_main[count_read_addr];
  end

  always_ff @(posedge clk) begin
    if (count_write) count_fetch[count_write_addr] <= count_write_data;
    fill_count <= count_fetch[{fill_half, fill_bin}];
  end

  // ------------------------------------------------------------------
  // Band state

  logic        half;
  logic        clearing;
  logic [9:0]  clear_bin;
  logic        closing;
  logic        overflowed;

  // ------------------------------------------------------------------
  // Pipeline: 0 reads the counter, 1 registers it, 2 takes the slot and
  // writes the counter back

  logic        s1_valid, s2_valid;
  fs_kind_t    s1_kind;
  logic        s1_half, s2_half;
  logic [9:0]  s1_bin, s2_bin;
  piece_t      s1_piece, s2_piece;
  logic [7:0]  s2_count;
  logic        s2_fig, s2_open, s2_end, s2_marker, s2_same;

  logic [WQ_ADDR:0] wq_credits;
  logic        accept;

  // A piece is taken every other cycle, once two queue words are reserved
  // for it, and never while a band is being opened or closed.
  assign clip_ready = !s1_valid && !clearing && !closing && !s2_marker
                   && wq_credits >= (WQ_ADDR+1)'(2);
  assign accept     = clip_valid && clip_ready;
  assign count_read_addr = {half, clip_row, clip_col};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      s1_valid  <= 1'b0;
      s2_valid  <= 1'b0;
      s2_fig    <= 1'b0;
      s2_open   <= 1'b0;
      s2_end    <= 1'b0;
      s2_marker <= 1'b0;
    end else begin
      s1_valid  <= accept;
      s2_valid  <= s1_valid;
      s2_fig    <= s1_valid && s1_kind == FS_FIG;
      s2_open   <= s1_valid && s1_kind == FS_OPEN;
      s2_end    <= s1_valid && (s1_kind == FS_CLOSE || s1_kind == FS_ABORT);
      s2_marker <= s1_valid && s1_kind != FS_FIG;
    end

  always_ff @(posedge clk) begin
    s1_kind  <= clip_kind;
    s1_half  <= clip_half;
    s1_bin   <= {clip_row, clip_col};
    s1_piece <= clip_piece;
    s2_half  <= s1_half;
    s2_bin   <= s1_bin;
    s2_piece <= s1_piece;
    s2_count <= count_read;
  end

  // The counter write of the previous piece lands in the same cycle as the
  // read of this one, so a piece in the same bin takes its count from the
  // bypass. Older writes are already in the block RAM. The bin compare is
  // made a stage early (s2_same): stage 2 is always empty while a piece is in
  // stage 1, so last_* cannot change in between.
  logic        last_valid;
  logic [9:0]  last_bin;
  logic [7:0]  last_count;
  logic [7:0]  slot;
  logic        store;
  logic        drop;

  always_ff @(posedge clk)
    s2_same <= last_valid && last_bin == s1_bin;

  assign slot  = s2_same ? last_count : s2_count;
  assign store = s2_fig && !slot[7];
  assign drop  = s2_fig && slot[7];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else begin
      if (s2_open)    last_valid <= 1'b0;
      else if (store) last_valid <= 1'b1;
    end

  always_ff @(posedge clk)
    if (store) begin
      last_bin   <= s2_bin;
      last_count <= slot + 1'b1;
    end

  assign count_write      = store || clearing;
  assign count_write_addr = clearing ? {half, clear_bin} : {half, s2_bin};
  assign count_write_data = clearing ? '0 : slot + 1'b1;

  // ------------------------------------------------------------------
  // Markers. OPEN clears the counters of its half, one per cycle. CLOSE
  // and ABORT wait until the SRAM has taken every write before them.

  logic wq_empty;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      half         <= 1'b0;
      clearing     <= 1'b0;
      clear_bin    <= '0;
      closing      <= 1'b0;
      overflowed   <= 1'b0;
      bin_done     <= 1'b0;
      bin_overflow <= 1'b0;
    end else begin
      bin_done     <= 1'b0;
      bin_overflow <= 1'b0;

      if (s2_open) begin
        half       <= s2_half;
        clearing   <= 1'b1;
        clear_bin  <= '0;
        overflowed <= 1'b0;
      end else if (clearing) begin
        clear_bin <= clear_bin + 1'b1;
        if (clear_bin == 10'd1023) clearing <= 1'b0;
      end

      if (drop) overflowed <= 1'b1;

      if (s2_end) begin
        closing <= 1'b1;
      end else if (closing && wq_empty && !wr_valid) begin
        closing      <= 1'b0;
        bin_done     <= 1'b1;
        bin_overflow <= overflowed;
      end
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cnt_piece    <= 1'b0;
      cnt_overflow <= 1'b0;
    end else begin
      cnt_piece    <= store;
      cnt_overflow <= drop;
    end

  // ------------------------------------------------------------------
  // Write queue, two words per piece at {half, row, col, slot, word}. The
  // credits keep at most WQ_DEPTH words queued, in twice as many slots, so
  // the slot at wq_wptr is always free and the RAM is written every cycle.

  localparam int PIECE_BITS = $bits(piece_t);

  logic [WQ_WIDTH-1:0]  wq_mem [WQ_SLOTS];
  logic [WQ_ADDR:0]     wq_wptr, wq_rptr;
  logic                 wq_pop;
  logic                 wq_push;
  logic [WQ_WIDTH-1:0]  wq_in;
  logic [WQ_WIDTH-1:0]  wq_out;
  logic                 second_word;
  logic [9:0]           second_bin;
  logic [6:0]           second_slot;
  logic [SRAM_DATA-1:0] second_data;

  assign wq_push  = store || second_word;
  assign wq_in    = second_word ? {half, second_bin, second_slot, 1'b1, second_data}
                                : {half, s2_bin, slot[6:0], 1'b0, s2_piece[SRAM_DATA-1:0]};
  assign wq_empty = wq_wptr == wq_rptr;
  assign wq_out   = wq_mem[wq_rptr];
  assign wq_pop   = !wq_empty && (!wr_valid || wr_ready);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) second_word <= 1'b0;
    else        second_word <= store;

  // read only in the cycle after a store
  always_ff @(posedge clk) begin
    second_bin  <= s2_bin;
    second_slot <= slot[6:0];
    second_data <= SRAM_DATA'(s2_piece[PIECE_BITS-1:SRAM_DATA]);
  end

  always_ff @(posedge clk)
    wq_mem[wq_wptr] <= wq_in;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      wq_wptr    <= '0;
      wq_rptr    <= '0;
      wq_credits <= (WQ_ADDR+1)'(WQ_DEPTH);
      wr_valid   <= 1'b0;
    end else begin
      if (wq_push) wq_wptr <= wq_wptr + 1'b1;
      if (wq_pop)  wq_rptr <= wq_rptr + 1'b1;
      // a dropped piece or a marker gives back the two words it reserved
      wq_credits <= wq_credits - (WQ_ADDR+1)'(accept ? 2 : 0) + (WQ_ADDR+1)'(wq_pop)
                  + (WQ_ADDR+1)'((s2_marker || drop) ? 2 : 0);
      if (wq_pop)        wr_valid <= 1'b1;
      else if (wr_ready) wr_valid <= 1'b0;
    end

  always_ff @(posedge clk)
    if (wq_pop) {wr_addr, wr_data} <= wq_out;

  assign idle = !s1_valid && !s2_valid && !clearing && !closing && wq_empty && !wr_valid
             && !second_word;
endmodule
