// Clips every good figure against the region R of each bin that its bounding
// box meets, rows bottom to top and columns left to right, one bin per cycle.
// The bin pipeline works in coordinates relative to the bin origin, where R
// is the fixed square -448..960 q, so after the first stage every value fits
// 14 bits. A bin leaves the pipeline as up to five spans, and the output
// stage sends the non-empty ones (at most three) as pieces, one per cycle.
module clipper
  import d2db_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               dec_valid,
  output logic               dec_ready,
  output logic               dec_ready_next,   // dec_ready of the next cycle
  input  fs_kind_t           dec_kind,
  input  logic               dec_half,
  input  logic signed [19:0] dec_xl,
  input  logic signed [19:0] dec_xr,
  input  logic signed [19:0] dec_y0,
  input  logic signed [19:0] dec_y1,
  input  logic signed [21:0] dec_xl1,
  input  logic signed [21:0] dec_xr1,
  input  logic [1:0]         dec_al,
  input  logic [1:0]         dec_ar,
  input  logic               dec_layer,

  output logic               clip_valid,
  input  logic               clip_ready,
  output fs_kind_t           clip_kind,
  output logic               clip_half,
  output logic [2:0]         clip_row,
  output logic [6:0]         clip_col,
  output piece_t             clip_piece,

  output logic               idle
);
  localparam int FIFO_ADDR  = 4;
  localparam int FIFO_DEPTH = 1 << FIFO_ADDR;
  localparam int RW = 24;   // absolute intercepts
  localparam int BW = 14;   // bin-relative values

  localparam logic signed [BW-1:0] R_LO = -BW'(448);
  localparam logic signed [BW-1:0] R_HI = BW'(960);

  typedef logic signed [BW-1:0] rel_t;

  function automatic rel_t sat_rel(logic signed [RW-1:0] value);
    if (value < -RW'(4096))     return -BW'(4096);
    else if (value > RW'(4095)) return BW'(4095);
    else                        return BW'(value);
  endfunction

  function automatic logic signed [RW-1:0] times_type(logic [1:0] side_type,
                                                      logic signed [RW-1:0] value);
    case (side_type)
      TYPE_POS: return value;
      TYPE_NEG: return -value;
      default:  return '0;
    endcase
  endfunction

  function automatic logic [6:0] clamp_index(logic signed [13:0] value, logic [6:0] top);
    if (value < 0)                          return '0;
    else if (value > $signed({7'd0, top}))  return top;
    else                                    return value[6:0];
  endfunction

  // x at y = 0 of a side through (x, y0). The side type picks a finished sum,
  // which keeps the decoder's side type off the carry chain.
  function automatic logic signed [RW-1:0] zero_intercept(logic signed [19:0] x,
                                                          logic [1:0] side_type,
                                                          logic signed [19:0] y0);
    case (side_type)
      TYPE_POS: return RW'(x) - RW'(y0);
      TYPE_NEG: return RW'(x) + RW'(y0);
      default:  return RW'(x);
    endcase
  endfunction

  // n bins of 512 q
  function automatic logic signed [RW-1:0] bins_q(logic [6:0] n);
    return $signed(RW'({n, 9'd0}));
  endfunction

  // ------------------------------------------------------------------
  // Figure setup, four stages that never stall, then a figure queue. A
  // figure enters only with a queue entry reserved for it, which keeps the
  // ready path short.

  localparam int FIGQ_ADDR  = 2;
  localparam int FIGQ_DEPTH = 1 << FIGQ_ADDR;

  typedef struct packed {
    fs_kind_t   kind;
    logic       half;
    logic [1:0] al;
    logic [1:0] ar;
    logic       layer;
  } fig_tag_t;

  typedef struct packed {
    fig_tag_t             tag;
    logic [6:0]           col_lo, col_hi;
    logic [2:0]           row_lo, row_hi;
    logic signed [RW-1:0] y0_rel, y1_rel;
    logic signed [RW-1:0] left, right;
  } fig_start_t;

  logic setup_a_valid, setup_b_valid, setup_c_valid, setup_d_valid;
  logic accept;
  logic [FIGQ_ADDR:0] fig_credits;
  logic has_fig_credit;
  logic fig_credit_out;

  // stage a: bounding box and intercepts
  fig_tag_t                 a_tag;
  logic signed [19:0]       a_y0, a_y1;
  logic signed [21:0]       a_xmin, a_xmax;
  logic signed [RW-1:0]     a_left, a_right;

  // stage b: bin ranges before clamping
  fig_tag_t                 b_tag;
  logic signed [19:0]       b_y0, b_y1;
  logic signed [RW-1:0]     b_left, b_right;
  logic signed [13:0]       b_col_lo, b_col_hi, b_row_lo, b_row_hi;

  // stage c: clamped ranges
  fig_tag_t                 c_tag;
  logic signed [19:0]       c_y0, c_y1;
  logic signed [RW-1:0]     c_left, c_right;
  logic [6:0]               c_col_lo, c_col_hi;
  logic [2:0]               c_row_lo, c_row_hi;
  logic                     c_empty;

  // stage d: values at the first bin
  fig_start_t               d_start;
  logic                     d_empty;

  assign accept    = dec_valid && has_fig_credit;
  assign dec_ready = fig_credit_out;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      setup_a_valid <= 1'b0;
      setup_b_valid <= 1'b0;
      setup_c_valid <= 1'b0;
      setup_d_valid <= 1'b0;
    end else begin
      setup_a_valid <= accept;
      setup_b_valid <= setup_a_valid;
      setup_c_valid <= setup_b_valid;
      setup_d_valid <= setup_c_valid;
    end

  always_ff @(posedge clk) begin
    a_tag   <= '{dec_kind, dec_half, dec_al, dec_ar, dec_layer};
    a_y0    <= dec_y0;
    a_y1    <= dec_y1;
    a_xmin  <= (dec_xl1 < 22'(dec_xl)) ? dec_xl1 : 22'(dec_xl);
    a_xmax  <= (dec_xr1 > 22'(dec_xr)) ? dec_xr1 : 22'(dec_xr);
    a_left  <= zero_intercept(dec_xl, dec_al, dec_y0);
    a_right <= zero_intercept(dec_xr, dec_ar, dec_y0);

    // R of bin c spans 512c-448..512c+960, so it meets x0..x1 for
    // (x0-448)>>9 <= c <= (x1+447)>>9
    b_tag    <= a_tag;
    b_y0     <= a_y0;
    b_y1     <= a_y1;
    b_left   <= a_left;
    b_right  <= a_right;
    b_col_lo <= 14'((a_xmin - 22'sd448) >>> 9);
    b_col_hi <= 14'((a_xmax + 22'sd447) >>> 9);
    b_row_lo <= 14'((22'(a_y0) - 22'sd448) >>> 9);
    b_row_hi <= 14'((22'(a_y1) + 22'sd447) >>> 9);

    c_tag    <= b_tag;
    c_y0     <= b_y0;
    c_y1     <= b_y1;
    c_left   <= b_left;
    c_right  <= b_right;
    c_col_lo <= clamp_index(b_col_lo, 7'd127);
    c_col_hi <= clamp_index(b_col_hi, 7'd127);
    c_row_lo <= 3'(clamp_index(b_row_lo, 7'd7));
    c_row_hi <= 3'(clamp_index(b_row_hi, 7'd7));
    c_empty  <= (b_col_hi < 0) || (b_col_lo > 127) || (b_row_hi < 0) || (b_row_lo > 7);

    // intercepts relative to the first bin: left - 512 col + al 512 row
    d_start.tag    <= c_tag;
    d_start.col_lo <= c_col_lo;
    d_start.col_hi <= c_col_hi;
    d_start.row_lo <= c_row_lo;
    d_start.row_hi <= c_row_hi;
    d_start.y0_rel <= RW'(c_y0) - bins_q(7'(c_row_lo));
    d_start.y1_rel <= RW'(c_y1) - bins_q(7'(c_row_lo));
    d_start.left   <= c_left  - bins_q(c_col_lo) + times_type(c_tag.al, bins_q(7'(c_row_lo)));
    d_start.right  <= c_right - bins_q(c_col_lo) + times_type(c_tag.ar, bins_q(7'(c_row_lo)));
    d_empty        <= c_empty && c_tag.kind == FS_FIG;
  end

  // figure queue, which drops a figure that meets no bin
  fig_start_t         figq_mem [FIGQ_DEPTH];
  logic [FIGQ_ADDR:0] figq_wptr, figq_rptr;
  logic               figq_push, figq_pop, figq_drop;
  logic               figq_ready;
  fig_start_t         figq_out;

  assign figq_push = setup_d_valid && !d_empty;
  assign figq_drop = setup_d_valid && d_empty;
  assign figq_out  = figq_mem[figq_rptr[FIGQ_ADDR-1:0]];

  always_ff @(posedge clk)
    if (figq_push) figq_mem[figq_wptr[FIGQ_ADDR-1:0]] <= d_start;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      figq_wptr      <= '0;
      figq_rptr      <= '0;
      figq_ready     <= 1'b0;
      fig_credits    <= (FIGQ_ADDR+1)'(FIGQ_DEPTH);
      has_fig_credit <= 1'b1;
    end else begin
      logic [FIGQ_ADDR:0] credits_next;
      logic [FIGQ_ADDR:0] wptr_next;
      logic [FIGQ_ADDR:0] rptr_next;
      wptr_next  = figq_wptr + (FIGQ_ADDR+1)'(figq_push);
      rptr_next  = figq_rptr + (FIGQ_ADDR+1)'(figq_pop);
      figq_ready <= wptr_next != rptr_next;
      credits_next = fig_credits - (FIGQ_ADDR+1)'(accept)
                   + (FIGQ_ADDR+1)'(figq_pop) + (FIGQ_ADDR+1)'(figq_drop);
      fig_credits    <= credits_next;
      has_fig_credit <= credits_next != '0;
      figq_wptr <= wptr_next;
      figq_rptr <= rptr_next;
    end

  // The decoder's stage enables hang on dec_ready, so it has a register of
  // its own, kept apart from the one that gates accept.
  assign dec_ready_next = fig_credits - (FIGQ_ADDR+1)'(accept) + (FIGQ_ADDR+1)'(figq_pop)
                        + (FIGQ_ADDR+1)'(figq_drop) != '0;

  (* keep *) always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) fig_credit_out <= 1'b1;
    else        fig_credit_out <= dec_ready_next;

  // ------------------------------------------------------------------
  // Bin iterator. The flags at_last and at_row_end are kept for the bin
  // about to issue, so the issue decision is a register compare.

  logic                 busy;
  fig_tag_t             it_tag;
  logic [2:0]           it_row, it_row_hi;
  logic [6:0]           it_col, it_col_lo, it_col_hi;
  logic                 it_one_col;
  logic                 at_last;
  logic                 at_row_end;
  logic signed [RW-1:0] it_y0_rel, it_y1_rel;
  logic signed [RW-1:0] it_left, it_right;
  logic signed [RW-1:0] it_left_row, it_right_row;
  logic signed [RW-1:0] left_next_row, right_next_row;

  logic [FIFO_ADDR:0]   credits;
  logic                 has_credit;
  logic                 issue;
  logic                 load;
  logic                 credit_back_pop;
  logic                 credit_back_drop;

  assign issue    = busy && has_credit;
  assign figq_pop = figq_ready && (!busy || (issue && at_last));
  assign load     = figq_pop;

  assign left_next_row  = it_left_row  + times_type(it_tag.al, RW'(512));
  assign right_next_row = it_right_row + times_type(it_tag.ar, RW'(512));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) busy <= 1'b0;
    else if (load) busy <= 1'b1;
    else if (issue && at_last) busy <= 1'b0;

  always_ff @(posedge clk)
    if (load) begin
      it_tag       <= figq_out.tag;
      it_row       <= figq_out.row_lo;
      it_row_hi    <= figq_out.row_hi;
      it_col       <= figq_out.col_lo;
      it_col_lo    <= figq_out.col_lo;
      it_col_hi    <= figq_out.col_hi;
      it_one_col   <= figq_out.col_lo == figq_out.col_hi;
      at_row_end   <= figq_out.col_lo == figq_out.col_hi;
      at_last      <= figq_out.tag.kind != FS_FIG
                   || (figq_out.col_lo == figq_out.col_hi && figq_out.row_lo == figq_out.row_hi);
      it_y0_rel    <= figq_out.y0_rel;
      it_y1_rel    <= figq_out.y1_rel;
      it_left      <= figq_out.left;
      it_right     <= figq_out.right;
      it_left_row  <= figq_out.left;
      it_right_row <= figq_out.right;
    end else if (issue && !at_last) begin
      if (at_row_end) begin
        it_row       <= it_row + 1'b1;
        it_col       <= it_col_lo;
        at_row_end   <= it_one_col;
        at_last      <= it_one_col && it_row + 1'b1 == it_row_hi;
        it_y0_rel    <= it_y0_rel - RW'(512);
        it_y1_rel    <= it_y1_rel - RW'(512);
        it_left      <= left_next_row;
        it_right     <= right_next_row;
        it_left_row  <= left_next_row;
        it_right_row <= right_next_row;
      end else begin
        it_col     <= it_col + 1'b1;
        at_row_end <= it_col + 1'b1 == it_col_hi;
        at_last    <= it_col + 1'b1 == it_col_hi && it_row == it_row_hi;
        it_left    <= it_left  - RW'(512);
        it_right   <= it_right - RW'(512);
      end
    end

  // The iterator only issues a bin that has a FIFO entry reserved for it, so
  // the bin pipeline never stalls. Returned entries count one cycle late to
  // keep the output stage out of this loop.
  logic [1:0] credit_back;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      credits     <= (FIFO_ADDR+1)'(FIFO_DEPTH);
      has_credit  <= 1'b1;
      credit_back <= '0;
    end else begin
      logic [FIFO_ADDR:0] credits_next;
      credit_back  <= 2'(credit_back_pop) + 2'(credit_back_drop);
      credits_next = credits - (FIFO_ADDR+1)'(issue) + (FIFO_ADDR+1)'(credit_back);
      credits    <= credits_next;
      has_credit <= credits_next != '0;
    end

  // ------------------------------------------------------------------
  // Bin pipeline

  typedef struct packed {
    fig_tag_t   tag;
    logic [2:0] row;
    logic [6:0] col;
  } bin_tag_t;

  logic     p1_valid, p2_valid, p3_valid, p4_valid, p5_valid, p6_valid, p7_valid, p8_valid, p9_valid;
  bin_tag_t p1_tag, p2_tag, p3_tag, p4_tag, p5_tag, p6_tag, p7_tag, p8_tag, p9_tag;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      {p1_valid, p2_valid, p3_valid, p4_valid, p5_valid} <= '0;
      {p6_valid, p7_valid, p8_valid, p9_valid} <= '0;
    end else begin
      p1_valid <= issue;
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
      p4_valid <= p3_valid;
      p5_valid <= p4_valid;
      p6_valid <= p5_valid;
      p7_valid <= p6_valid;
      p8_valid <= p7_valid;
      p9_valid <= p8_valid;
    end

  // 1: span of R in y, saturated intercepts
  rel_t p1_ya, p1_yb, p1_left, p1_right;

  always_ff @(posedge clk) begin
    p1_tag   <= '{it_tag, it_row, it_col};
    p1_ya    <= (it_y0_rel < -RW'(448)) ? R_LO : BW'(it_y0_rel);
    p1_yb    <= (it_y1_rel > RW'(960))  ? R_HI : BW'(it_y1_rel);
    p1_left  <= sat_rel(it_left);
    p1_right <= sat_rel(it_right);
  end

  // 2: heights where each slanted side meets x = -448 and x = 960, the
  // lower one first. A vertical side gets heights below every span.
  rel_t p2_ya, p2_yb, p2_left, p2_right;
  rel_t p2_left_lo, p2_left_hi, p2_right_lo, p2_right_hi;

  function automatic rel_t cross_lo(logic [1:0] side_type, rel_t intercept);
    case (side_type)
      TYPE_POS: return R_LO - intercept;
      TYPE_NEG: return intercept - R_HI;
      default:  return -BW'(8192);
    endcase
  endfunction

  function automatic rel_t cross_hi(logic [1:0] side_type, rel_t intercept);
    case (side_type)
      TYPE_POS: return R_HI - intercept;
      TYPE_NEG: return intercept - R_LO;
      default:  return -BW'(8192);
    endcase
  endfunction

  always_ff @(posedge clk) begin
    p2_tag      <= p1_tag;
    p2_ya       <= p1_ya;
    p2_yb       <= p1_yb;
    p2_left     <= p1_left;
    p2_right    <= p1_right;
    p2_left_lo  <= cross_lo(p1_tag.tag.al, p1_left);
    p2_left_hi  <= cross_hi(p1_tag.tag.al, p1_left);
    p2_right_lo <= cross_lo(p1_tag.tag.ar, p1_right);
    p2_right_hi <= cross_hi(p1_tag.tag.ar, p1_right);
  end

  // 3, 4: clamp the breaks into ya..yb. A break outside the span then
  // makes a span of zero height, which gives no piece.
  rel_t p3_ya, p3_yb, p3_left, p3_right;
  rel_t p3_break [4];
  logic [3:0] p3_below, p3_above;
  rel_t p2_break [4];

  assign p2_break[0] = p2_left_lo;
  assign p2_break[1] = p2_left_hi;
  assign p2_break[2] = p2_right_lo;
  assign p2_break[3] = p2_right_hi;

  always_ff @(posedge clk) begin
    p3_tag   <= p2_tag;
    p3_ya    <= p2_ya;
    p3_yb    <= p2_yb;
    p3_left  <= p2_left;
    p3_right <= p2_right;
    for (int i = 0; i < 4; i++) begin
      p3_break[i] <= p2_break[i];
      p3_below[i] <= p2_break[i] < p2_ya;
      p3_above[i] <= p2_break[i] > p2_yb;
    end
  end

  rel_t p4_ya, p4_yb, p4_left, p4_right;
  rel_t p4_left_lo, p4_left_hi, p4_right_lo, p4_right_hi;
  rel_t clamped [4];

  always_comb
    for (int i = 0; i < 4; i++)
      clamped[i] = p3_below[i] ? p3_ya : p3_above[i] ? p3_yb : p3_break[i];

  always_ff @(posedge clk) begin
    p4_tag      <= p3_tag;
    p4_ya       <= p3_ya;
    p4_yb       <= p3_yb;
    p4_left     <= p3_left;
    p4_right    <= p3_right;
    p4_left_lo  <= clamped[0];
    p4_left_hi  <= clamped[1];
    p4_right_lo <= clamped[2];
    p4_right_hi <= clamped[3];
  end

  // 5, 6: merge the two sorted pairs
  rel_t p5_ya, p5_yb, p5_left, p5_right;
  rel_t p5_sorted [4];
  rel_t p6_ya, p6_yb, p6_left, p6_right;
  rel_t p6_sorted [4];

  // Side types for stage 7, decoded and kept once per height, because one
  // copy would select all twelve sums.
  logic [5:0] p6_left_pos, p6_left_neg, p6_right_pos, p6_right_neg;

  for (genvar i = 0; i < 6; i++) begin : g_side_type
    (* keep *) always_ff @(posedge clk) begin
      p6_left_pos[i]  <= p5_tag.tag.al == TYPE_POS;
      p6_left_neg[i]  <= p5_tag.tag.al == TYPE_NEG;
      p6_right_pos[i] <= p5_tag.tag.ar == TYPE_POS;
      p6_right_neg[i] <= p5_tag.tag.ar == TYPE_NEG;
    end
  end

  always_ff @(posedge clk) begin
    p5_tag       <= p4_tag;
    p5_ya        <= p4_ya;
    p5_yb        <= p4_yb;
    p5_left      <= p4_left;
    p5_right     <= p4_right;
    p5_sorted[0] <= (p4_left_lo < p4_right_lo) ? p4_left_lo  : p4_right_lo;
    p5_sorted[1] <= (p4_left_lo < p4_right_lo) ? p4_right_lo : p4_left_lo;
    p5_sorted[2] <= (p4_left_hi < p4_right_hi) ? p4_left_hi  : p4_right_hi;
    p5_sorted[3] <= (p4_left_hi < p4_right_hi) ? p4_right_hi : p4_left_hi;

    p6_tag       <= p5_tag;
    p6_ya        <= p5_ya;
    p6_yb        <= p5_yb;
    p6_left      <= p5_left;
    p6_right     <= p5_right;
    p6_sorted[0] <= p5_sorted[0];
    p6_sorted[1] <= (p5_sorted[1] < p5_sorted[2]) ? p5_sorted[1] : p5_sorted[2];
    p6_sorted[2] <= (p5_sorted[1] < p5_sorted[2]) ? p5_sorted[2] : p5_sorted[1];
    p6_sorted[3] <= p5_sorted[3];
  end

  // 7: both sides at the six heights
  rel_t p7_height [6];
  rel_t p7_xl [6];
  rel_t p7_xr [6];
  rel_t heights [6];

  assign heights[0] = p6_ya;
  assign heights[1] = p6_sorted[0];
  assign heights[2] = p6_sorted[1];
  assign heights[3] = p6_sorted[2];
  assign heights[4] = p6_sorted[3];
  assign heights[5] = p6_yb;

  always_ff @(posedge clk) begin
    p7_tag    <= p6_tag;
    for (int i = 0; i < 6; i++) begin
      p7_height[i] <= heights[i];
      p7_xl[i] <= p6_left_pos[i]  ? p6_left + heights[i]
                : p6_left_neg[i]  ? p6_left - heights[i] : p6_left;
      p7_xr[i] <= p6_right_pos[i] ? p6_right + heights[i]
                : p6_right_neg[i] ? p6_right - heights[i] : p6_right;
    end
  end

  // 8: boundaries against R, clipped in stage 9. The clipped width
  // min(xr, 960) - max(xl, -448) is positive exactly when all three compares
  // below hold.
  rel_t p8_height [6];
  rel_t p8_left [6];
  rel_t p8_right [6];
  logic [5:0] p8_left_side, p8_right_side, p8_open;
  logic [4:0] p8_rise;

  always_ff @(posedge clk) begin
    p8_tag    <= p7_tag;
    for (int i = 0; i < 6; i++) begin
      p8_height[i]     <= p7_height[i];
      p8_left_side[i]  <= p7_xl[i] > R_LO;
      p8_right_side[i] <= p7_xr[i] < R_HI;
      p8_left[i]       <= p7_xl[i];
      p8_right[i]      <= p7_xr[i];
      p8_open[i]       <= (p7_xr[i] > p7_xl[i]) && (p7_xr[i] > R_LO) && (p7_xl[i] < R_HI);
    end
    for (int i = 0; i < 5; i++) p8_rise[i] <= p7_height[i+1] != p7_height[i];
  end

  // 9: spans with a positive width at either end are pieces
  logic [11:0] p9_height [6];
  logic [11:0] p9_left [5];
  logic [11:0] p9_right [5];
  logic [4:0]  p9_left_side, p9_right_side;
  logic [4:0]  p9_mask;
  logic [4:0]  p8_mask;
  logic        p8_keep;
  logic        p9_push, p9_drop, p9_write;

  // a bin with no piece returns its FIFO entry instead of taking it
  for (genvar i = 0; i < 5; i++) begin : g_mask
    assign p8_mask[i] = p8_rise[i] && (p8_open[i] || p8_open[i+1]);
  end
  assign p8_keep = p8_tag.tag.kind != FS_FIG || p8_mask != '0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      p9_push <= 1'b0;
      p9_drop <= 1'b0;
    end else begin
      p9_push <= p8_valid && p8_keep;
      p9_drop <= p8_valid && !p8_keep;
    end

  // write enable of the span FIFO, kept apart from the pointer logic
  (* keep *) always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) p9_write <= 1'b0;
    else        p9_write <= p8_valid && p8_keep;

  always_ff @(posedge clk) begin
    p9_tag <= p8_tag;
    for (int i = 0; i < 6; i++) p9_height[i] <= 12'(p8_height[i]);
    for (int i = 0; i < 5; i++) begin
      p9_left[i]       <= 12'(p8_left_side[i] ? p8_left[i] : R_LO);
      p9_right[i]      <= 12'(p8_right_side[i] ? p8_right[i] : R_HI);
      p9_left_side[i]  <= p8_left_side[i]  || p8_left_side[i+1];
      p9_right_side[i] <= p8_right_side[i] || p8_right_side[i+1];
      p9_mask[i]       <= p8_mask[i];
    end
  end

  // ------------------------------------------------------------------
  // Span FIFO and piece output

  function automatic logic [2:0] lowest(logic [4:0] bits);
    lowest = '0;
    for (int i = 4; i >= 0; i--) if (bits[i]) lowest = 3'(i);
  endfunction

  function automatic logic several(logic [4:0] bits);
    return (bits & (bits - 5'd1)) != '0;
  endfunction

  typedef struct packed {
    bin_tag_t    tag;
    logic [4:0]  mask;
    logic [2:0]  first;     // lowest span left to send
    logic        more;      // more than one left
    logic [4:0]  left_side;
    logic [4:0]  right_side;
    logic [6*12-1:0] height;
    logic [5*12-1:0] left;
    logic [5*12-1:0] right;
  } spans_t;

  spans_t                fifo_mem [FIFO_DEPTH];
  logic [FIFO_ADDR:0]    fifo_wptr, fifo_rptr, fifo_rptr_ahead;
  logic                  fifo_push, fifo_pop, fifo_empty, fifo_one;
  spans_t                fifo_in, fifo_out;

  assign fifo_push        = p9_push;
  assign credit_back_drop = p9_drop;
  assign credit_back_pop  = fifo_pop;

  always_comb begin
    fifo_in.tag        = p9_tag;
    fifo_in.mask       = p9_mask;
    fifo_in.first      = lowest(p9_mask);
    fifo_in.more       = p9_tag.tag.kind == FS_FIG && several(p9_mask);
    fifo_in.left_side  = p9_left_side;
    fifo_in.right_side = p9_right_side;
    fifo_in.height     = {p9_height[5], p9_height[4], p9_height[3], p9_height[2],
                          p9_height[1], p9_height[0]};
    fifo_in.left       = {p9_left[4], p9_left[3], p9_left[2], p9_left[1], p9_left[0]};
    fifo_in.right      = {p9_right[4], p9_right[3], p9_right[2], p9_right[1], p9_right[0]};
  end

  always_ff @(posedge clk)
    if (p9_write) fifo_mem[fifo_wptr[FIFO_ADDR-1:0]] <= fifo_in;

  assign fifo_out = fifo_mem[fifo_rptr[FIFO_ADDR-1:0]];

  // Empty after this cycle: nothing pushed, and either empty already or
  // popping the one entry left. The pointer compare for one entry uses
  // registers only.
  assign fifo_one = fifo_wptr == fifo_rptr_ahead;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fifo_wptr       <= '0;
      fifo_rptr       <= '0;
      fifo_rptr_ahead <= (FIFO_ADDR+1)'(1);
      fifo_empty      <= 1'b1;
    end else begin
      if (fifo_push) fifo_wptr <= fifo_wptr + 1'b1;
      if (fifo_pop) begin
        fifo_rptr       <= fifo_rptr + 1'b1;
        fifo_rptr_ahead <= fifo_rptr_ahead + 1'b1;
      end
      fifo_empty <= !fifo_push && (fifo_pop ? fifo_one : fifo_empty);
    end

  // head entry, one piece per cycle, into a two-entry output queue whose
  // room is a register
  logic       head_valid;
  spans_t     head;
  logic [2:0] head_index;
  logic [4:0] head_rest;
  logic       head_done;
  logic       send;
  logic       out_room;
  logic [1:0] out_wptr, out_rptr;
  logic       out_pop;

  typedef struct packed {
    fs_kind_t   kind;
    logic       half;
    logic [2:0] row;
    logic [6:0] col;
    piece_t     piece;
  } out_t;

  out_t out_mem [2];
  out_t out_in;

  logic [6*12-1:0] head_height;
  logic [5*12-1:0] head_left, head_right;
  logic [4:0]      head_left_side, head_right_side;

  // Kept copies of head.first, one for each group of piece fields, because
  // one register would select all 50 bits of the output queue.
  logic [2:0] index_height, index_x, index_side;

  (* keep *) always_ff @(posedge clk)
    if (fifo_pop)  index_height <= fifo_out.first;
    else if (send) index_height <= lowest(head_rest);

  (* keep *) always_ff @(posedge clk)
    if (fifo_pop)  index_x <= fifo_out.first;
    else if (send) index_x <= lowest(head_rest);

  (* keep *) always_ff @(posedge clk)
    if (fifo_pop)  index_side <= fifo_out.first;
    else if (send) index_side <= lowest(head_rest);

  assign head_height     = head.height;
  assign head_left       = head.left;
  assign head_right      = head.right;
  assign head_left_side  = head.left_side;
  assign head_right_side = head.right_side;
  assign head_index      = head.first;
  assign head_rest       = head.mask & ~(5'd1 << head_index);
  assign head_done       = !head.more;
  assign send            = head_valid && out_room;
  assign fifo_pop        = !fifo_empty && (!head_valid || (send && head_done));

  always_comb begin
    out_in.kind        = head.tag.tag.kind;
    out_in.half        = head.tag.tag.half;
    out_in.row         = head.tag.row;
    out_in.col         = head.tag.col;
    out_in.piece.layer = head.tag.tag.layer;
    out_in.piece.al    = head_left_side[index_side]  ? head.tag.tag.al : TYPE_VERT;
    out_in.piece.ar    = head_right_side[index_side] ? head.tag.tag.ar : TYPE_VERT;
    out_in.piece.y1    = head_height[12*(index_height + 3'd1) +: 12];
    out_in.piece.y0    = head_height[12*index_height +: 12];
    out_in.piece.xr    = head_right[12*index_x +: 12];
    out_in.piece.xl    = head_left[12*index_x +: 12];
  end

  assign clip_valid = out_wptr != out_rptr;
  assign out_pop    = clip_valid && clip_ready;
  assign {clip_kind, clip_half, clip_row, clip_col, clip_piece} = out_mem[out_rptr[0]];

  always_ff @(posedge clk)
    if (send) out_mem[out_wptr[0]] <= out_in;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      head_valid <= 1'b0;
      out_wptr   <= '0;
      out_rptr   <= '0;
      out_room   <= 1'b0;
    end else begin
      logic [1:0] wptr_next;
      logic [1:0] rptr_next;
      wptr_next = out_wptr + 2'(send);
      rptr_next = out_rptr + 2'(out_pop);
      out_wptr <= wptr_next;
      out_rptr <= rptr_next;
      out_room <= wptr_next - rptr_next != 2'd2;
      if (fifo_pop)               head_valid <= 1'b1;
      else if (send && head_done) head_valid <= 1'b0;
    end

  // the mask of the head keeps the spans still to send
  always_ff @(posedge clk)
    if (fifo_pop) begin
      head <= fifo_out;
    end else if (send) begin
      head.mask  <= head_rest;
      head.first <= lowest(head_rest);
      head.more  <= several(head_rest);
    end

  assign idle = !setup_a_valid && !setup_b_valid && !setup_c_valid && !setup_d_valid
             && figq_wptr == figq_rptr && !busy && !p1_valid && !p2_valid && !p3_valid && !p4_valid
             && !p5_valid && !p6_valid && !p7_valid && !p8_valid && !p9_valid && fifo_empty
             && !head_valid && !clip_valid;
endmodule
