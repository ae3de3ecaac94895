// One contribution lane. It picks its four slot words out of the memory
// outputs by colour, interpolates all eight parts exactly and accumulates
// the signed result over the tokens of a unit. With the even-column,
// even-row point E and weights g, h of 0 to 16 taken from it, the bilinear
// sum is
//
//   R = 256 E + g (16 - h) (O - E) + 16 h (E' - E) + g h (O' - E')
//
// (O the odd column of the even row, E' and O' the points of the odd row),
// which equals the row-then-column lerps of the format exactly. The two
// products with 9-bit weights run in registered MULT18X18D, and h (E' - E)
// is built from shifted adds beside them, since h has five bits and the
// multiplier rows are the most crowded part of the device. The sign of
// the vertex is applied as R is added, and a lane that reads nothing adds
// zero. Each part keeps the saturated sums of finished units in a small
// queue of its own and puts out the entry that the combiner names.
module lane_interp
  import d2db_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic               clk,

  input  logic [15:0][143:0] words,
  input  logic [3:0]         select_en,       // three cycles ahead of the words
  input  logic [3:0][1:0]    select_colour,
  input  logic [4:0]         weight_u,        // four cycles ahead of the words
  input  logic [4:0]         weight_w,

  // group controls, a copy per column of the floorplan
  input  logic [3:0]         clear,           // synchronous
  input  logic [3:0]         add_valid,       // a cycle ahead of the add
  input  logic [3:0]         add_last,
  input  logic [3:0]         add_neg,

  // results of finished units, one kernel of one queue entry at a time
  input  logic [3:0]         read_valid,
  input  logic [3:0][1:0]    read_lane,
  input  logic [3:0][1:0]    read_kernel,
  input  logic [3:0][3:0]    read_entry,
  output logic [TABLE_PARTS-1:0][PART_BITS-1:0] result
);
  logic [TABLE_PARTS-1:0][SUM_BITS-1:0] sum;

  // Weights g (16 - h) and g h, 0 to 256, with g h in two steps, and h. Only
  // h = 16 sets h[4], and then h[3:0] is zero. The shifted adds stand for a
  // 5 by 5-bit product that synthesis would otherwise give a DSP.
  logic [7:0] low_a;
  logic [7:0] high_a;
  logic [4:0] g_a;
  logic [4:0] h_a;
  logic [8:0] gh_b;
  logic [4:0] g_b;
  logic [4:0] h_b;
  logic [8:0] weight_1 [2];
  logic [4:0] h_1;

  always_ff @(posedge clk) begin
    low_a       <= (weight_w[0] ? 8'(weight_u) : 8'd0) + (weight_w[1] ? 8'(weight_u) << 1 : 8'd0);
    high_a      <= (weight_w[2] ? 8'(weight_u) << 2 : 8'd0) + (weight_w[3] ? 8'(weight_u) << 3 : 8'd0);
    g_a         <= weight_u;
    h_a         <= weight_w;
    gh_b        <= h_a[4] ? {g_a, 4'b0000} : 9'(low_a) + 9'(high_a);
    g_b         <= g_a;
    h_b         <= h_a;
    weight_1[0] <= {g_b, 4'b0000} - gh_b;
    weight_1[1] <= gh_b;
    h_1         <= h_b;
  end

  // sat18(S >>> 8)
  function automatic logic [17:0] scale_part(input logic [23:0] value);
    if (value[23:17] == {7{value[17]}}) return value[17:0];
    return value[23] ? 18'h20000 : 18'h1ffff;
  endfunction

  // Every part keeps its own copy of the lane controls, so no register
  // drives more than one part. The parts of a lane sit in eight places over
  // the device, so the controls reach them over a copy per half and per
  // column first, as the memory ports do.
  logic [3:0][34:0] column_select;

  render_spread #(.WIDTH(35)) u_select_spread (
    .clk, .d({select_en, select_colour, weight_1[0], weight_1[1], h_1}), .q(column_select)
  );

  for (genvar n = 0; n < TABLE_PARTS; n++) begin : g_part
    localparam int C = n / 2;

    logic               clear_0;
    logic [3:0]         select_en_0;
    logic [3:0][1:0]    select_colour_0;
    logic [8:0]         weight_2 [2];
    logic [4:0]         h_2;
    logic               add_valid_7;
    logic               add_last_7;
    logic               add_neg_7;
    logic               read_valid_0;
    logic [3:0]         read_entry_0;

    (* keep *)
    always_ff @(posedge clk) begin
      clear_0 <= clear[C];
      {select_en_0, select_colour_0, weight_2[0], weight_2[1], h_2} <= column_select[C];
      {add_valid_7, add_last_7, add_neg_7} <= {add_valid[C], add_last[C], add_neg[C]};
      read_valid_0    <= read_valid[C] && read_lane[C] == 2'(LANE) && read_kernel[C] == 2'(n / 2);
      read_entry_0    <= read_entry[C];
    end

    // point select, slot q = {Iw[0], Iu[0]}
    logic signed [17:0] point [4];

    for (genvar q = 0; q < 4; q++) begin : g_slot
      always_ff @(posedge clk)
        point[q] <= select_en_0[q] ? words[4 * select_colour_0[q] + q][18*n +: 18] : 18'sd0;
    end

    // differences, split for the 18-bit multiplier input: d = 2 (d >>> 1) + d[0]
    logic signed [18:0] diff_2 [3];
    logic signed [17:0] even_2;

    always_ff @(posedge clk) begin
      diff_2[0] <= 19'(point[1]) - 19'(point[0]);
      diff_2[1] <= 19'(point[2]) - 19'(point[0]);
      diff_2[2] <= 19'(point[3]) - 19'(point[2]);
      even_2    <= point[0];
    end

    logic [35:0] product [2];

    for (genvar k = 0; k < 2; k++) begin : g_product
      render_mult #(.B_SIGNED(1'b0)) u_mult (
        .clk, .a(diff_2[2*k][18:1]), .b(18'(weight_2[k])), .p(product[k])
      );
    end

    // h (E' - E) in as many steps as a multiplier. For h = 16 the upper
    // pair adds 4 d, which its shift makes 16 d.
    logic signed [20:0] row_low_3;
    logic signed [20:0] row_high_3;
    logic signed [22:0] row_4;
    logic signed [22:0] row_5;

    always_ff @(posedge clk) begin
      row_low_3  <= (h_2[0] ? 21'(diff_2[1]) : 21'sd0) + (h_2[1] ? 21'(diff_2[1]) <<< 1 : 21'sd0);
      row_high_3 <= (h_2[4] ? 21'(diff_2[1]) <<< 2 : h_2[2] ? 21'(diff_2[1]) : 21'sd0)
                  + (h_2[3] ? 21'(diff_2[1]) <<< 1 : 21'sd0);
      row_4      <= 23'(row_low_3) + (23'(row_high_3) <<< 2);
      row_5      <= row_4;
    end

    // 256 E and the low products d[0] w, beside the multipliers
    logic signed [17:0] even_3;
    logic [9:0]         low_3;
    logic [8:0]         odd_3;
    logic signed [17:0] even_4;
    logic [10:0]        small_4;
    logic signed [26:0] base_5;
    logic [25:0]        pair_6;
    logic [26:0]        single_6;
    logic [26:0]        value_7;

    always_ff @(posedge clk) begin
      even_3   <= even_2;
      low_3    <= diff_2[0][0] ? 10'(weight_2[0]) : 10'd0;
      odd_3    <= diff_2[2][0] ? weight_2[1] : 9'd0;
      even_4   <= even_3;
      small_4  <= 11'(low_3) + 11'(odd_3);
      base_5   <= 27'(signed'({even_4, 8'b0000_0000})) + 27'(small_4);
      pair_6   <= product[0][25:0] + {row_5, 3'b000};
      single_6 <= {product[1][25:0], 1'b0} + 27'(base_5);
      value_7  <= {pair_6, 1'b0} + single_6;
    end

    // R and -R fit 27 bits with their sign, so the 27-bit sums are exact,
    // and -R goes in as ~R with a carry.
    logic                starting_7;
    wire  [SUM_BITS-1:0] total = (starting_7 ? '0 : sum[n])
                               + (32'(signed'(value_7)) ^ {SUM_BITS{add_neg_7}}) + 32'(add_neg_7);

    always_ff @(posedge clk)
      if (add_valid_7) sum[n] <= total;

    // Finished units, sat18(S >>> 8), in the order they finish. The queue
    // keeps no read pointer: the combiner names the entry with its request,
    // and the credits of render_core keep a unit from landing on an entry
    // that is still to be read. A token after a last token starts a new unit.
    logic [PART_BITS-1:0] queue [16];
    logic [PART_BITS-1:0] scaled;
    logic [3:0]           write_ptr;
    logic                 finished;
    logic                 stored;

    always_ff @(posedge clk)
      scaled <= scale_part(sum[n][31:8]);

    always_ff @(posedge clk)
      if (stored) queue[write_ptr] <= scaled;

    always_ff @(posedge clk)
      if (clear_0) begin
        starting_7 <= 1'b1;
        finished   <= 1'b0;
        stored     <= 1'b0;
        write_ptr  <= '0;
      end else begin
        if (add_valid_7) starting_7 <= add_last_7;
        finished <= add_valid_7 && add_last_7;
        stored   <= finished;
        if (stored) write_ptr <= write_ptr + 4'd1;
      end

    always_ff @(posedge clk)
      result[n] <= read_valid_0 ? queue[read_entry_0] : '0;
  end
endmodule
