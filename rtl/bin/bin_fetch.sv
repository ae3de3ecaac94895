// Reads the bins of one band from the SRAM, rows bottom to top and columns
// left to right, and hands them to the group scheduler as a header followed
// by the pieces. Three engines share a small descriptor ring: the walker
// claims each bin row in the band buffer and looks up the fill counts, the
// reader issues two SRAM reads per piece, and the assembler pairs the read
// words into pieces. The walker and reader run ahead of rendering, so the
// next bin is in the scheduler's spare buffer before the current one ends.
module bin_fetch
  import d2db_pkg::*;
#(
  parameter int MAX_READS = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rend_start,
  input  logic        rend_half,
  input  logic [15:0] rend_band,
  input  logic        rend_abort,
  output logic        rend_fetched,
  output logic        rend_idle,
  input  logic        sched_idle,
  input  logic        core_idle,
  input  logic        sram_up,

  output logic        fill_half,
  output logic [9:0]  fill_bin,
  input  logic [7:0]  fill_count,

  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [SRAM_ADDR-1:0] rd_addr,
  input  logic        rsp_valid,
  output logic        rsp_ready,
  input  logic [SRAM_DATA-1:0] rsp_data,

  output logic        bb_claim,
  output logic [2:0]  bb_row,
  output logic [15:0] bb_band,
  input  logic [1:0]  bb_free,

  output logic        pc_valid,
  input  logic        pc_ready,
  output logic        pc_head,
  output logic [2:0]  pc_row,
  output logic [6:0]  pc_col,
  output logic [7:0]  pc_count,
  output piece_t      pc_piece
);

  // Band control, the band buffer and this unit sit far apart, so their
  // controls enter through registers of our own. Band control waits long
  // enough after a start or an abort for rend_idle to show it.
  logic        start_q;
  logic        half_q;
  logic [15:0] band_q;
  logic        abort_q;
  logic [1:0]  free_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      start_q <= 1'b0;
      abort_q <= 1'b0;
      free_q  <= '0;
    end else begin
      start_q <= rend_start;
      abort_q <= rend_abort;
      free_q  <= bb_free;
    end

  always_ff @(posedge clk) begin
    half_q <= rend_half;
    band_q <= rend_band;
  end
  localparam int RING_ADDR  = 3;
  localparam int RING_DEPTH = 1 << RING_ADDR;
  localparam int READ_BITS  = $clog2(MAX_READS + 1);

  typedef struct packed {
    logic [2:0] row;
    logic [6:0] col;
    logic [7:0] count;
  } bin_desc_t;

  logic draining;
  logic band_done;
  logic fetch_busy;
  logic busy_q;

  // ------------------------------------------------------------------
  // Walker

  logic       walking;
  logic [2:0] walk_row;
  logic [6:0] walk_col;
  logic       row_claimed;
  logic       look;
  logic       look_valid;
  logic       count_valid;
  logic [9:0] count_bin;
  logic [RING_ADDR:0] ring_credits;
  logic       ring_return;
  logic       claim;

  assign claim = walking && walk_col == '0 && !row_claimed && free_q[walk_row[0]];
  assign look  = walking && (walk_col != '0 || row_claimed) && ring_credits != '0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      walking     <= 1'b0;
      row_claimed <= 1'b0;
      look_valid  <= 1'b0;
      count_valid <= 1'b0;
      bb_claim    <= 1'b0;
    end else if (abort_q) begin
      walking     <= 1'b0;
      row_claimed <= 1'b0;
      look_valid  <= 1'b0;
      count_valid <= 1'b0;
      bb_claim    <= 1'b0;
    end else begin
      look_valid  <= look;
      count_valid <= look_valid;
      bb_claim   <= claim;
      if (start_q && !busy_q) begin
        walking     <= 1'b1;
        row_claimed <= 1'b0;
      end else if (claim) begin
        row_claimed <= 1'b1;
      end else if (look) begin
        if (walk_col == 7'd127) begin
          row_claimed <= 1'b0;
          if (walk_row == 3'd7) walking <= 1'b0;
        end
      end
    end

  always_ff @(posedge clk) begin
    if (start_q && !busy_q) begin
      walk_row  <= '0;
      walk_col  <= '0;
      fill_half <= half_q;
      bb_band   <= band_q;
    end else if (look) begin
      walk_col <= walk_col + 1'b1;
      if (walk_col == 7'd127) walk_row <= walk_row + 1'b1;
    end
    if (claim) bb_row <= walk_row;
    if (look)  fill_bin <= {walk_row, walk_col};
    count_bin <= fill_bin;
  end

  // every lookup owns a ring entry until the assembler is done with it
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) ring_credits <= (RING_ADDR+1)'(RING_DEPTH);
    else if (abort_q) ring_credits <= (RING_ADDR+1)'(RING_DEPTH);
    else ring_credits <= ring_credits - (RING_ADDR+1)'(look) + (RING_ADDR+1)'(ring_return);

  // ------------------------------------------------------------------
  // Descriptor ring, written by the walker, read by reader and assembler

  bin_desc_t          ring [RING_DEPTH];
  logic [RING_ADDR:0] ring_wptr, ring_iptr, ring_aptr;
  bin_desc_t          issue_desc, assemble_desc;
  logic               issue_next;
  logic               assemble_next;

  always_ff @(posedge clk)
    if (count_valid) ring[ring_wptr[RING_ADDR-1:0]] <= '{count_bin[9:7], count_bin[6:0], fill_count};

  assign issue_desc    = ring[ring_iptr[RING_ADDR-1:0]];
  assign assemble_desc = ring[ring_aptr[RING_ADDR-1:0]];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ring_wptr <= '0;
      ring_iptr <= '0;
      ring_aptr <= '0;
    end else if (abort_q) begin
      ring_wptr <= '0;
      ring_iptr <= '0;
      ring_aptr <= '0;
    end else begin
      if (count_valid)   ring_wptr <= ring_wptr + 1'b1;
      if (issue_next)    ring_iptr <= ring_iptr + 1'b1;
      if (assemble_next) ring_aptr <= ring_aptr + 1'b1;
    end

  // ------------------------------------------------------------------
  // Reader: words 2 slot and 2 slot + 1 of every used slot

  logic                 reading;
  logic [7:0]           read_index;
  logic [7:0]           read_last;
  logic [2:0]           read_row;
  logic [6:0]           read_col;
  logic [READ_BITS-1:0] outstanding;
  logic                 load_read;
  logic                 last_read;
  logic                 can_read;
  logic                 got_word;
  logic                 ring_has_issue;

  assign ring_has_issue = ring_iptr != ring_wptr;
  assign load_read  = reading && (!rd_valid || rd_ready) && can_read;
  assign issue_next = ring_has_issue && !draining && (!reading || (load_read && last_read));
  assign got_word   = rsp_valid && rsp_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reading     <= 1'b0;
      rd_valid    <= 1'b0;
      outstanding <= '0;
      can_read    <= 1'b1;
    end else begin
      logic [READ_BITS-1:0] outstanding_next;
      if (abort_q)
        reading <= 1'b0;
      else if (issue_next)
        reading <= issue_desc.count != '0;
      else if (load_read && last_read)
        reading <= 1'b0;

      // a request already offered stays until taken, even after an abort
      if (load_read && !abort_q) rd_valid <= 1'b1;
      else if (rd_ready)            rd_valid <= 1'b0;

      outstanding_next = outstanding + READ_BITS'(load_read && !abort_q) - READ_BITS'(got_word);
      outstanding <= outstanding_next;
      can_read    <= outstanding_next != READ_BITS'(MAX_READS);

      // An SRAM reset drops every read in flight, so none is owed any more.
      // Band control aborts the band at the same time.
      if (!sram_up) begin
        outstanding <= '0;
        can_read    <= 1'b1;
        rd_valid    <= 1'b0;
      end
    end

  always_ff @(posedge clk) begin
    if (issue_next) begin
      read_index <= '0;
      read_last  <= {7'(issue_desc.count - 8'd1), 1'b1};
      last_read  <= 1'b0;
      read_row   <= issue_desc.row;
      read_col   <= issue_desc.col;
    end else if (load_read) begin
      read_index <= read_index + 1'b1;
      last_read  <= read_index + 8'd1 == read_last;
    end
    if (load_read) rd_addr <= {fill_half, read_row, read_col, read_index};
  end

  // ------------------------------------------------------------------
  // Assembler

  logic         assembling;
  logic         header_sent;
  logic [7:0]   pieces_left;
  logic         high_word;
  logic [SRAM_DATA-1:0] low_word;
  logic         out_free;
  logic         ring_has_bin;
  logic         send_head;
  logic         send_piece;
  logic         last_bin;

  assign ring_has_bin = ring_aptr != ring_wptr;
  assign out_free     = !pc_valid || pc_ready;
  assign send_head    = ring_has_bin && !header_sent && out_free && !draining;
  assign send_piece   = got_word && high_word;
  assign rsp_ready    = draining || (header_sent && (!high_word || out_free));
  assign last_bin     = assemble_desc.row == 3'd7 && assemble_desc.col == 7'd127;
  assign assemble_next = (send_head && assemble_desc.count == '0)
                      || (send_piece && pieces_left == 8'd1);
  assign ring_return  = assemble_next;
  assign band_done    = assemble_next && last_bin;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      header_sent  <= 1'b0;
      high_word    <= 1'b0;
      pc_valid     <= 1'b0;
      rend_fetched <= 1'b0;
    end else if (abort_q) begin
      header_sent  <= 1'b0;
      high_word    <= 1'b0;
      pc_valid     <= 1'b0;
      rend_fetched <= 1'b0;
    end else begin
      rend_fetched <= band_done;
      if (send_head && assemble_desc.count != '0) header_sent <= 1'b1;
      else if (assemble_next)                     header_sent <= 1'b0;
      if (got_word && !draining) high_word <= !high_word;
      if (send_head || send_piece) pc_valid <= 1'b1;
      else if (pc_ready)           pc_valid <= 1'b0;
    end

  always_ff @(posedge clk) begin
    if (send_head) pieces_left <= assemble_desc.count;
    else if (send_piece) pieces_left <= pieces_left - 1'b1;
    if (got_word && !high_word) low_word <= rsp_data;

    if (send_head) begin
      pc_head  <= 1'b1;
      pc_row   <= assemble_desc.row;
      pc_col   <= assemble_desc.col;
      pc_count <= assemble_desc.count;
    end else if (send_piece) begin
      pc_head  <= 1'b0;
      pc_piece <= {rsp_data[$bits(piece_t)-SRAM_DATA-1:0], low_word};
    end
  end

  assign assembling = ring_has_bin || header_sent;

  // ------------------------------------------------------------------
  // Abort drain: responses still owed for the dropped band are read and
  // discarded here. The drain also lasts until the scheduler and the lanes
  // are idle, because a pixel of the dropped row still in flight would be
  // stored if its band buffer slot were claimed again.

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) draining <= 1'b0;
    else if (abort_q) draining <= 1'b1;
    else if (outstanding == '0 && !rd_valid && sched_idle && core_idle) draining <= 1'b0;

  assign fetch_busy = walking || look_valid || count_valid || reading || draining || assembling
                   || outstanding != '0 || rd_valid;

  // A start is taken only if the unit was idle a cycle earlier, which is
  // the same as idle now: band control starts only after it has seen
  // rend_idle, and nothing but a start or an abort makes the unit busy.
  // Registered, because fetch_busy comes from the deepest logic of the
  // unit and the walker's start fans out to its counters.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) busy_q <= 1'b0;
    else        busy_q <= fetch_busy;
  // Registered so no combinational path leaves the unit. A start clears it at
  // once, and going idle shows one cycle late, which only delays the next
  // start.
  logic idle_now;

  assign idle_now = !walking && !look_valid && !count_valid && !reading && !draining && !assembling
                  && outstanding == '0 && !rd_valid && !pc_valid && sched_idle && core_idle;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) rend_idle <= 1'b1;
    else        rend_idle <= idle_now && !start_q && !abort_q;
endmodule
