// Figure record checks. After the input register, one stage forms the side
// height, the next the top corners and the verdict, and the output register
// applies it. Good figures and the band markers leave in stream order, bad
// records are dropped and counted.
module fig_decode
  import d2db_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               tritone_en,

  input  logic               fs_valid,
  output logic               fs_ready,
  input  fs_kind_t           fs_kind,
  input  logic               fs_half,
  input  figure_t            fs_record,

  output logic               dec_valid,
  input  logic               dec_ready,
  input  logic               dec_ready_next,
  output fs_kind_t           dec_kind,
  output logic               dec_half,
  output logic signed [19:0] dec_xl,
  output logic signed [19:0] dec_xr,
  output logic signed [19:0] dec_y0,
  output logic signed [19:0] dec_y1,
  output logic signed [21:0] dec_xl1,
  output logic signed [21:0] dec_xr1,
  output logic [1:0]         dec_al,
  output logic [1:0]         dec_ar,
  output logic               dec_layer,

  output logic               cnt_figure,
  output logic               cnt_malformed,
  output logic               cnt_degenerate
);
  logic advance_out;
  logic advance_top;
  logic advance_height;
  logic advance_in;

  // input register
  logic     in_valid;
  fs_kind_t in_kind;
  logic     in_half;
  figure_t  in_record;

  // heights
  logic               height_valid;
  fs_kind_t           height_kind;
  logic               height_half;
  logic signed [19:0] height_xl;
  logic signed [19:0] height_xr;
  logic signed [19:0] height_y0;
  logic signed [19:0] height_y1;
  logic [1:0]         height_al;
  logic [1:0]         height_ar;
  logic               height_layer;
  logic signed [20:0] height;
  logic               height_bad;
  logic               height_bad_field;
  logic               height_bad_y;
  logic               height_bad_x;
  logic               height_flat;
  logic               height_xeq;
  logic signed [20:0] height_gap;
  logic               height_gap_level;
  logic               height_gap_grows;
  logic               height_gap_steep;

  // top corners
  logic               top_valid;
  fs_kind_t           top_kind;
  logic               top_half;
  logic signed [19:0] top_xl;
  logic signed [19:0] top_xr;
  logic signed [19:0] top_y0;
  logic signed [19:0] top_y1;
  logic [1:0]         top_al;
  logic [1:0]         top_ar;
  logic               top_layer;
  logic signed [21:0] top_xl1;
  logic signed [21:0] top_xr1;

  logic top_is_fig;
  logic top_drop;
  logic top_count_malformed;
  logic top_count_degenerate;

  // A stage advances when it or a later stage has a bubble, or on dec_ready.
  // The bubble terms are registers prepared a cycle ahead, one kept for each
  // stage, so every wide enable is one gate behind dec_ready.
  logic in_free, height_free, top_free, out_free;
  logic in_valid_next, height_valid_next, top_valid_next, dec_valid_next;

  assign advance_out    = out_free || dec_ready;
  assign advance_top    = top_free || dec_ready;
  assign advance_height = height_free || dec_ready;
  assign advance_in     = in_free || dec_ready;

  // The input register takes the record from band control, which is placed
  // far from the rest of the decoder, and the placer puts the register at
  // that end. Its enable and select come from copies of their own, kept, so
  // that they can sit there too: in_free, dec_ready (from the clipper's next
  // value) and skid_valid.
  logic in_free_copy, ready_copy, skid_copy, advance_in_copy;

  assign advance_in_copy = in_free_copy || ready_copy;

  (* keep *) always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) in_free_copy <= 1'b1;
    else        in_free_copy <= !in_valid_next || !height_valid_next || !top_valid_next
                             || !dec_valid_next;

  (* keep *) always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) ready_copy <= 1'b1;
    else        ready_copy <= dec_ready_next;

  (* keep *) always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)               skid_copy <= 1'b0;
    else if (advance_in_copy) skid_copy <= 1'b0;
    else if (fs_valid)        skid_copy <= 1'b1;

  // Input skid register. fs_ready leaves from a flop, because band control
  // sits at the far side of the device.
  logic     skid_valid;
  fs_kind_t skid_kind;
  logic     skid_half;
  figure_t  skid_record;

  assign fs_ready = !skid_valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)          skid_valid <= 1'b0;
    else if (advance_in) skid_valid <= 1'b0;
    else if (fs_valid)   skid_valid <= 1'b1;

  always_ff @(posedge clk)
    if (!skid_copy) begin
      skid_kind   <= fs_kind;
      skid_half   <= fs_half;
      skid_record <= fs_record;
    end

  function automatic logic signed [2:0] slope(logic [1:0] side_type);
    case (side_type)
      TYPE_POS: return 3'sd1;
      TYPE_NEG: return -3'sd1;
      default:  return 3'sd0;
    endcase
  endfunction

  function automatic logic signed [21:0] side_top(logic signed [19:0] x,
                                                  logic [1:0] side_type,
                                                  logic signed [20:0] h);
    case (side_type)
      TYPE_POS: return 22'(x) + 22'(h);
      TYPE_NEG: return 22'(x) - 22'(h);
      default:  return 22'(x);
    endcase
  endfunction

  assign in_valid_next     = advance_in     ? fs_valid || skid_valid : in_valid;
  assign height_valid_next = advance_height ? in_valid               : height_valid;
  assign top_valid_next    = advance_top    ? height_valid           : top_valid;
  assign dec_valid_next    = advance_out    ? top_valid && !top_drop : dec_valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      in_valid     <= 1'b0;
      height_valid <= 1'b0;
      top_valid    <= 1'b0;
    end else begin
      in_valid     <= in_valid_next;
      height_valid <= height_valid_next;
      top_valid    <= top_valid_next;
    end

  (* keep *) always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) out_free <= 1'b1;
    else        out_free <= !dec_valid_next;

  (* keep *) always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) top_free <= 1'b1;
    else        top_free <= !top_valid_next || !dec_valid_next;

  (* keep *) always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) height_free <= 1'b1;
    else        height_free <= !height_valid_next || !top_valid_next || !dec_valid_next;

  (* keep *) always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) in_free <= 1'b1;
    else        in_free <= !in_valid_next || !height_valid_next || !top_valid_next
                        || !dec_valid_next;

  // The corner checks go through the gap xr - xl, which changes with height
  // at slope(ar) - slope(al): the top corners cross when the gap at the top is
  // negative, and with xl == xr they meet exactly when the slopes are equal.
  logic signed [23:0] gap_step;
  logic signed [23:0] gap_top_up;
  logic signed [23:0] gap_top_down;
  logic               crossed;
  logic               malformed;
  logic               degenerate;

  assign gap_step     = height_gap_steep ? 24'(height) <<< 1 : 24'(height);
  assign gap_top_up   = 24'(height_gap) + gap_step;
  assign gap_top_down = 24'(height_gap) - gap_step;
  assign crossed      = height_gap_level ? height_gap < 0
                      : height_gap_grows ? gap_top_up < 0 : gap_top_down < 0;
  assign height_bad   = height_bad_field || height_bad_y || height_bad_x;
  assign malformed    = height_bad || crossed;
  assign degenerate   = height_flat || (height_xeq && height_gap_level);

  always_ff @(posedge clk) begin
    if (advance_in_copy) begin
      in_kind   <= fs_kind_t'(skid_copy ? skid_kind : fs_kind);
      in_half   <= skid_copy ? skid_half   : fs_half;
      in_record <= skid_copy ? skid_record : fs_record;
    end

    // side height and the checks that need no corner
    if (advance_height) begin
      height_kind  <= in_kind;
      height_half  <= in_half;
      height_xl    <= in_record.xl;
      height_xr    <= in_record.xr;
      height_y0    <= in_record.y0;
      height_y1    <= in_record.y1;
      height_al    <= in_record.al;
      height_ar    <= in_record.ar;
      height_layer <= in_record.layer;
      height       <= 21'(in_record.y1) - 21'(in_record.y0);
      height_bad_field <= (in_record.reserved != '0)
                       || (in_record.al == 2'b10) || (in_record.ar == 2'b10)
                       || (in_record.layer && !tritone_en);
      height_bad_y     <= in_record.y1 < in_record.y0;
      height_bad_x     <= in_record.xl > in_record.xr;
      height_flat      <= in_record.y1 == in_record.y0;
      height_xeq       <= in_record.xl == in_record.xr;
      height_gap       <= 21'(in_record.xr) - 21'(in_record.xl);
      height_gap_level <= slope(in_record.ar) == slope(in_record.al);
      height_gap_grows <= slope(in_record.ar) > slope(in_record.al);
      height_gap_steep <= slope(in_record.ar) - slope(in_record.al) == 3'sd2
                       || slope(in_record.ar) - slope(in_record.al) == -3'sd2;
    end

    if (advance_top) begin
      top_kind   <= height_kind;
      top_half   <= height_half;
      top_xl     <= height_xl;
      top_xr     <= height_xr;
      top_y0     <= height_y0;
      top_y1     <= height_y1;
      top_al     <= height_al;
      top_ar     <= height_ar;
      top_layer  <= height_layer;
      top_xl1    <= side_top(height_xl, height_al, height);
      top_xr1    <= side_top(height_xr, height_ar, height);

      // verdict, malformed before degenerate
      top_is_fig           <= height_kind == FS_FIG;
      top_drop             <= height_kind == FS_FIG && (malformed || degenerate);
      top_count_malformed  <= height_kind == FS_FIG && malformed;
      top_count_degenerate <= height_kind == FS_FIG && !malformed && degenerate;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      dec_valid      <= 1'b0;
      cnt_figure     <= 1'b0;
      cnt_malformed  <= 1'b0;
      cnt_degenerate <= 1'b0;
    end else begin
      cnt_figure     <= 1'b0;
      cnt_malformed  <= 1'b0;
      cnt_degenerate <= 1'b0;
      dec_valid      <= dec_valid_next;
      if (advance_out && top_valid) begin
        cnt_figure     <= top_is_fig;
        cnt_malformed  <= top_count_malformed;
        cnt_degenerate <= top_count_degenerate;
      end
    end

  always_ff @(posedge clk)
    if (advance_out) begin
      dec_kind  <= top_kind;
      dec_half  <= top_half;
      dec_xl    <= top_xl;
      dec_xr    <= top_xr;
      dec_y0    <= top_y0;
      dec_y1    <= top_y1;
      dec_xl1   <= top_xl1;
      dec_xr1   <= top_xr1;
      dec_al    <= top_al;
      dec_ar    <= top_ar;
      dec_layer <= top_layer;
    end
endmodule
