// Reads the bins of one band from the SRAM, rows bottom to top and columns
// left to right, and hands them to the group scheduler as a header followed
// by the pieces. Three engines share a small descriptor ring: the walker
// claims each bin row in the band buffer and looks up the fill counts, the
// reader issues two SRAM reads per piece, and the assembler pairs the read
// words into pieces. The walker and reader run ahead of rendering, so the
// next bin is in the scheduler's spare buffer before the current one ends.
// The SRAM answers and the pieces pass through register slices of their
// own, so that neither the SRAM queue nor the scheduler, both placed away
// from this unit, sees a ready or valid formed here within a cycle.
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

  typedef struct packed {
    logic empty;
    logic one;
    logic last;
  } bin_flags_t;

  logic draining;
  logic band_done;

  // ------------------------------------------------------------------
  // Register slices. The SRAM answers are read from ans_* and the pieces
  // leave through out_*; ans_ready and out_free are all this unit's logic
  // sees of the far side. An SRAM reset drops the answers held here, as it
  // drops those in the queue, and an abort drops the piece not yet taken.
  logic                 ans_valid;
  logic                 ans_ready;
  logic [SRAM_DATA-1:0] ans_data;
  logic                 out_valid;
  logic                 out_free;
  logic                 out_head;
  logic [2:0]           out_row;
  logic [6:0]           out_col;
  logic [7:0]           out_count;
  piece_t               out_piece;

  skid_buffer #(.WIDTH(SRAM_DATA)) u_answer (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (!sram_up),
    .in_valid (rsp_valid),
    .in_ready (rsp_ready),
    .in_data  (rsp_data),
    .out_valid(ans_valid),
    .out_ready(ans_ready),
    .out_data (ans_data)
  );

  skid_buffer #(.WIDTH(1 + 3 + 7 + 8 + $bits(piece_t))) u_piece (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (abort_q),
    .in_valid (out_valid),
    .in_ready (out_free),
    .in_data  ({out_head, out_row, out_col, out_count, out_piece}),
    .out_valid(pc_valid),
    .out_ready(pc_ready),
    .out_data ({pc_head, pc_row, pc_col, pc_count, pc_piece})
  );
  logic fetch_busy;
  logic owed;

  // ------------------------------------------------------------------
  // Start

  // A start is taken only if the unit was idle a cycle earlier, which is
  // the same as idle now: band control starts only after it has seen
  // rend_idle, and nothing but a start or an abort makes the unit busy.
  // The decision is registered from rend_start itself, so it is ready at
  // the cycle start_q would give it. One copy drives the walker and one
  // the band registers, because both load wide registers.
  logic begin_walk;
  logic begin_band;

  (* keep *) always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin_walk <= 1'b0;
    else        begin_walk <= rend_start && !fetch_busy;

  (* keep *) always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin_band <= 1'b0;
    else        begin_band <= rend_start && !fetch_busy;

  // ------------------------------------------------------------------
  // Walker

  logic       walking;
  logic [2:0] walk_row;
  logic [6:0] walk_col;
  logic       col_zero;
  logic       col_last;
  logic       row_claimed;
  logic       look;
  logic       look_valid;
  logic       count_valid;
  logic [9:0] count_bin;
  logic [RING_ADDR:0] ring_credits;
  logic       credits_left;
  logic       ring_return;
  logic       claim;

  // col_zero, col_last and credits_left stand for walk_col == 0,
  // walk_col == 127 and ring_credits != 0
  assign claim = walking && col_zero && !row_claimed && free_q[walk_row[0]];
  assign look  = walking && (!col_zero || row_claimed) && credits_left;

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
      if (begin_walk) begin
        walking     <= 1'b1;
        row_claimed <= 1'b0;
      end else if (claim) begin
        row_claimed <= 1'b1;
      end else if (look) begin
        if (col_last) begin
          row_claimed <= 1'b0;
          if (walk_row == 3'd7) walking <= 1'b0;
        end
      end
    end

  always_ff @(posedge clk) begin
    if (begin_walk) begin
      walk_row <= '0;
      walk_col <= '0;
      col_zero <= 1'b1;
      col_last <= 1'b0;
    end else if (look) begin
      walk_col <= walk_col + 1'b1;
      col_zero <= col_last;
      col_last <= walk_col == 7'd126;
      if (col_last) walk_row <= walk_row + 1'b1;
    end
    if (begin_band) begin
      fill_half <= half_q;
      bb_band   <= band_q;
    end
    if (claim) bb_row <= walk_row;
    if (look)  fill_bin <= {walk_row, walk_col};
    count_bin <= fill_bin;
  end

  // every lookup owns a ring entry until the assembler is done with it
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ring_credits <= (RING_ADDR+1)'(RING_DEPTH);
      credits_left <= 1'b1;
    end else if (abort_q) begin
      ring_credits <= (RING_ADDR+1)'(RING_DEPTH);
      credits_left <= 1'b1;
    end else begin
      if (look != ring_return)
        ring_credits <= ring_return ? ring_credits + 1'b1 : ring_credits - 1'b1;
      credits_left <= ring_return || (credits_left && !(look && ring_credits == (RING_ADDR+1)'(1)));
    end

  // ------------------------------------------------------------------
  // Descriptor ring, written by the walker, read by reader and assembler

  bin_desc_t          ring [RING_DEPTH];
  logic [RING_ADDR-1:0] ring_wptr, ring_iptr, ring_aptr, ring_aptr_plus;
  logic [RING_ADDR:0] issue_bins, ring_bins;
  logic               has_issue, has_bin;
  bin_desc_t          issue_desc, assemble_desc;
  logic               issue_next;
  logic               assemble_next;

  always_ff @(posedge clk)
    if (count_valid) ring[ring_wptr] <= '{count_bin[9:7], count_bin[6:0], fill_count};

  assign issue_desc    = ring[ring_iptr];
  assign assemble_desc = ring[ring_aptr];

  // Entry flags. fill_count comes late from the binner's RAM, so the flags
  // of an entry are worked out from registered halves of its count and
  // reach their own ring a cycle after the entry. Until then the entry
  // written last is read from the new_ registers. The reader needs only
  // the empty flag, kept apart.
  bin_flags_t           ring_flags [RING_DEPTH];
  logic                 ring_empty [RING_DEPTH];
  logic                 new_valid;
  logic [RING_ADDR-1:0] new_slot;
  logic                 new_zero_low, new_one_low, new_zero_high, new_last;
  bin_flags_t           new_flags;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) new_valid <= 1'b0;
    else        new_valid <= count_valid && !abort_q;

  always_ff @(posedge clk) begin
    new_slot      <= ring_wptr;
    new_zero_low  <= fill_count[3:0] == 4'd0;
    new_one_low   <= fill_count[3:0] == 4'd1;
    new_zero_high <= fill_count[7:4] == 4'd0;
    new_last      <= count_bin == {3'd7, 7'd127};
  end

  assign new_flags = '{new_zero_low && new_zero_high, new_one_low && new_zero_high, new_last};

  always_ff @(posedge clk)
    if (new_valid) begin
      ring_flags[new_slot] <= new_flags;
      ring_empty[new_slot] <= new_flags.empty;
    end

  // Pointers, and the entries ahead of each reading engine as counters
  // with registered non-empty flags. ring_aptr_plus is ring_aptr + 1.
  logic has_bin_d;

  // has_issue stands for issue_bins != 0, one LUT after the step as for
  // can_read below
  logic [1:0] issue_step;
  logic [1:0] near_issue;

  assign issue_step = count_valid == issue_next ? 2'd2 : count_valid ? 2'd1 : 2'd3;
  assign near_issue = issue_bins == '1 ? 2'd1 : issue_bins == '0 ? 2'd2
                    : issue_bins == (RING_ADDR+1)'(1) ? 2'd3 : 2'd0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ring_wptr      <= '0;
      ring_iptr      <= '0;
      ring_aptr      <= '0;
      ring_aptr_plus <= RING_ADDR'(1);
      issue_bins     <= '0;
      ring_bins      <= '0;
      has_issue      <= 1'b0;
      has_bin        <= 1'b0;
    end else if (abort_q) begin
      ring_wptr      <= '0;
      ring_iptr      <= '0;
      ring_aptr      <= '0;
      ring_aptr_plus <= RING_ADDR'(1);
      issue_bins     <= '0;
      ring_bins      <= '0;
      has_issue      <= 1'b0;
      has_bin        <= 1'b0;
    end else begin
      if (count_valid) ring_wptr <= ring_wptr + 1'b1;
      if (issue_next)  ring_iptr <= ring_iptr + 1'b1;
      if (assemble_next) begin
        ring_aptr      <= ring_aptr + 1'b1;
        ring_aptr_plus <= ring_aptr_plus + 1'b1;
      end

      if (count_valid != issue_next)
        issue_bins <= count_valid ? issue_bins + 1'b1 : issue_bins - 1'b1;
      if (count_valid != assemble_next)
        ring_bins <= count_valid ? ring_bins + 1'b1 : ring_bins - 1'b1;
      has_issue <= near_issue != issue_step;
      has_bin   <= has_bin_d;
    end

  assign has_bin_d = count_valid || (has_bin && !(assemble_next && ring_bins == (RING_ADDR+1)'(1)));

  // Flags of the reader's and the assembler's entries, prepared a cycle
  // ahead. issue_fresh and head_fresh mark an entry written at the last
  // edge, whose flags are still in the new_ registers.
  logic       issue_fresh;
  logic       head_fresh;
  bin_flags_t head_flags;
  logic       issue_empty;
  bin_flags_t head;

  logic new_at_issue;
  logic new_after_issue;

  assign new_at_issue    = count_valid && !abort_q && ring_iptr == ring_wptr;
  assign new_after_issue = count_valid && !abort_q && ring_iptr + 1'b1 == ring_wptr;
  assign issue_empty = issue_fresh ? new_flags.empty : ring_empty[ring_iptr];
  assign head        = head_fresh ? new_flags : head_flags;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      issue_fresh <= 1'b0;
      head_fresh  <= 1'b0;
    end else begin
      issue_fresh <= issue_next ? new_after_issue : new_at_issue;
      head_fresh  <= count_valid && (assemble_next ? ring_bins == (RING_ADDR+1)'(1) : !has_bin);
    end

  always_ff @(posedge clk)
    if (assemble_next ? new_valid && ring_bins == (RING_ADDR+1)'(2) : head_fresh)
      head_flags <= new_flags;
    else if (assemble_next)
      head_flags <= ring_flags[ring_aptr_plus];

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
  logic                 read_up;
  logic                 read_down;
  logic [1:0]           read_step;
  logic [1:0]           near_full;
  logic [1:0]           near_empty;

  assign load_read  = reading && (!rd_valid || rd_ready) && can_read;
  assign issue_next = has_issue && !draining && (!reading || (can_read && last_read && (!rd_valid || rd_ready)));
  assign got_word   = ans_valid && ans_ready;
  assign read_up    = load_read && !abort_q;
  assign read_down  = got_word;

  // can_read and owed stand for outstanding != MAX_READS and outstanding
  // != 0. Each is one LUT after the step: near_full and near_empty say
  // whether outstanding is one below (1), at (2) or one above (3) the
  // value, and read_step which of them lands on it.
  assign read_step  = read_up == read_down ? 2'd2 : read_up ? 2'd1 : 2'd3;
  assign near_full  = outstanding == READ_BITS'(MAX_READS - 1) ? 2'd1
                    : outstanding == READ_BITS'(MAX_READS)     ? 2'd2
                    : outstanding == READ_BITS'(MAX_READS + 1) ? 2'd3 : 2'd0;
  assign near_empty = outstanding == '1             ? 2'd1
                    : outstanding == '0             ? 2'd2
                    : outstanding == READ_BITS'(1)  ? 2'd3 : 2'd0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reading     <= 1'b0;
      rd_valid    <= 1'b0;
      outstanding <= '0;
      can_read    <= 1'b1;
      owed        <= 1'b0;
    end else begin
      if (abort_q)
        reading <= 1'b0;
      else if (issue_next)
        reading <= !issue_empty;
      else if (load_read && last_read)
        reading <= 1'b0;

      // a request already offered stays until taken, even after an abort
      if (load_read && !abort_q) rd_valid <= 1'b1;
      else if (rd_ready)            rd_valid <= 1'b0;

      if (read_up != read_down)
        outstanding <= read_down ? outstanding - 1'b1 : outstanding + 1'b1;
      can_read <= near_full != read_step;
      owed     <= near_empty != read_step;

      // An SRAM reset drops every read in flight, so none is owed any more.
      // Band control aborts the band at the same time.
      if (!sram_up) begin
        outstanding <= '0;
        can_read    <= 1'b1;
        owed        <= 1'b0;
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
  logic         one_left;
  logic         high_word;
  logic [SRAM_DATA-1:0] low_word;
  logic         send_head;
  logic         send_piece;
  logic         head_ready;
  logic         piece_ends;
  logic         header_sent_d;
  logic         high_word_d;
  logic         one_left_d;
  logic         draining_d;

  // head_ready stands for has_bin && !header_sent && !draining, and
  // piece_ends for header_sent && high_word && one_left. high_word is never
  // set while draining, so a piece needs no drain term. out_free is the
  // piece slice's in_ready, a register.
  assign send_head     = head_ready && out_free;
  assign send_piece    = ans_valid && high_word && header_sent && out_free;
  assign ans_ready     = draining || (header_sent && (!high_word || out_free));
  assign assemble_next = out_free && ((head_ready && head.empty) || (ans_valid && piece_ends));
  assign ring_return   = assemble_next;
  assign band_done     = assemble_next && head.last;

  assign header_sent_d = (send_head && !head.empty) || (header_sent && !assemble_next);
  assign high_word_d   = high_word != (got_word && !draining);
  assign one_left_d    = send_head ? head.one : send_piece ? pieces_left == 8'd2 : one_left;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      header_sent  <= 1'b0;
      high_word    <= 1'b0;
      rend_fetched <= 1'b0;
      head_ready   <= 1'b0;
      piece_ends   <= 1'b0;
    end else if (abort_q) begin
      header_sent  <= 1'b0;
      high_word    <= 1'b0;
      rend_fetched <= 1'b0;
      head_ready   <= 1'b0;
      piece_ends   <= 1'b0;
    end else begin
      rend_fetched <= band_done;
      header_sent  <= header_sent_d;
      high_word    <= high_word_d;
      head_ready   <= has_bin_d && !header_sent_d && !draining_d;
      piece_ends   <= header_sent_d && high_word_d && one_left_d;
    end

  always_ff @(posedge clk) begin
    if (send_head) pieces_left <= assemble_desc.count;
    else if (send_piece) pieces_left <= pieces_left - 1'b1;
    one_left <= one_left_d;
    if (got_word && !high_word) low_word <= ans_data;
  end

  // the word offered to the piece slice: a header, or a piece from the
  // low word held and the high word now at the answer slice
  assign out_valid = send_head || send_piece;
  assign out_head  = send_head;
  assign out_row   = assemble_desc.row;
  assign out_col   = assemble_desc.col;
  assign out_count = assemble_desc.count;
  assign out_piece = {ans_data[$bits(piece_t)-SRAM_DATA-1:0], low_word};

  assign assembling = has_bin || header_sent;

  // ------------------------------------------------------------------
  // Abort drain: responses still owed for the dropped band are read and
  // discarded here. The drain also lasts until the scheduler and the lanes
  // are idle, because a pixel of the dropped row still in flight would be
  // stored if its band buffer slot were claimed again.

  assign draining_d = draining && !(!owed && !rd_valid && sched_idle && core_idle);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) draining <= 1'b0;
    else if (abort_q) draining <= 1'b1;
    else draining <= draining_d;

  assign fetch_busy = walking || look_valid || count_valid || reading || draining || assembling
                   || owed || rd_valid;

  // Registered so no combinational path leaves the unit. A start clears it at
  // once, and going idle shows one cycle late, which only delays the next
  // start.
  logic idle_now;

  assign idle_now = !walking && !look_valid && !count_valid && !reading && !draining && !assembling
                  && !owed && !rd_valid && !pc_valid && sched_idle && core_idle;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) rend_idle <= 1'b1;
    else        rend_idle <= idle_now && !start_q && !abort_q;
endmodule
