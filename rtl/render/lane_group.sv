// Lane group: LANES lanes render adjacent pixels against one token stream,
// lane j with dx + 64 j and only where bit j of the token's mask is set.
// Each lane looks up its own cell, and the group then drives one port of
// every memory with the address of the lane whose colour that memory is for
// the slot. Two lanes may only ask one memory for the same word, and then
// share the read. Two different addresses on one memory are asserted
// against in simulation and raise conflict. done is high for one cycle when
// the sums of a unit are complete, and the lanes then queue them for the
// combiner.
module lane_group
  import d2db_pkg::*;
#(
  parameter int LANES       = 4,
  parameter int RAM_LATENCY = 6     // request register to words
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               in_valid,
  input  logic               in_last,
  input  logic               in_empty,
  input  logic [LANES-1:0]   in_mask,
  input  logic               in_neg,
  input  logic [1:0]         in_vtype,
  input  logic signed [11:0] in_dy,
  input  logic signed [11:0] in_dx,

  output logic [15:0]        port_en,
  output logic [15:0][9:0]   port_addr,
  input  logic [15:0][143:0] port_data,
  output logic               conflict,

  output logic               done,

  // results of finished units
  input  logic               read_valid,
  input  logic [1:0]         read_lane,
  input  logic [1:0]         read_kernel,
  input  logic [3:0]         read_entry,
  output logic [LANES-1:0][TABLE_PARTS-1:0][PART_BITS-1:0] result
);
  localparam int LOOKUP_LATENCY = 5;
  localparam int WORD_DELAY     = 1 + RAM_LATENCY;          // lookup outputs to words
  localparam int ADD_DELAY      = LOOKUP_LATENCY + WORD_DELAY + 7;
  localparam int COPIES         = 3;                        // half, column and part copies

  // token register
  logic               token_valid;
  logic               token_last;
  logic               token_empty;
  logic [LANES-1:0]   token_mask;
  logic               token_neg;
  logic [1:0]         token_vtype;
  logic signed [11:0] token_dy;
  logic signed [11:0] token_dx;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) token_valid <= 1'b0;
    else        token_valid <= in_valid;

  always_ff @(posedge clk) begin
    token_last  <= in_last;
    token_empty <= in_empty;
    token_mask  <= in_mask;
    token_neg   <= in_neg;
    token_vtype <= in_vtype;
    token_dy    <= in_dy;
    token_dx    <= in_dx;
  end

  // Empty tokens, the illegal type code and lanes outside the mask read
  // nothing, so they add zero.
  wire read = token_valid && !token_empty && token_vtype != 2'b10;

  // lookups
  logic [LANES-1:0][3:0]      slot_en;
  logic [LANES-1:0][3:0][1:0] slot_colour;
  logic [LANES-1:0][3:0][9:0] slot_addr;
  logic [LANES-1:0][4:0]      weight_u;
  logic [LANES-1:0][4:0]      weight_w;

  for (genvar j = 0; j < LANES; j++) begin : g_lookup
    lane_lookup #(.OFFSET(14'(64 * j))) u_lookup (
      .clk, .rst_n, .live(read && token_mask[j]), .dx(token_dx), .dy(token_dy), .vtype(token_vtype),
      .slot_en(slot_en[j]), .slot_colour(slot_colour[j]), .slot_addr(slot_addr[j]),
      .weight_u(weight_u[j]), .weight_w(weight_w[j])
    );
  end

  // Memory m = 4 colour + slot can only hold slot m % 4 of a lane, so two
  // lanes clash on it exactly when both ask for it with different slot
  // addresses. The check takes a second cycle, so conflict comes one cycle
  // after the request it belongs to.
  logic [LANES-1:0][15:0] request;
  logic [15:0]            wanted;
  logic [LANES-1:0][15:0] asked;
  localparam int PAIRS = LANES * (LANES - 1) / 2;
  logic [PAIRS-1:0][3:0]  differ_low;
  logic [PAIRS-1:0][3:0]  differ_high;
  logic [15:0]            clash;

  always_comb begin
    wanted = '0;
    for (int m = 0; m < 16; m++)
      for (int j = 0; j < LANES; j++) begin
        request[j][m] = slot_en[j][m%4] && slot_colour[j][m%4] == 2'(m / 4);
        wanted[m] |= request[j][m];
      end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      port_en <= '0;
      asked   <= '0;
    end else begin
      port_en <= wanted;
      asked   <= request;
    end

  always_ff @(posedge clk) begin
    int pair;
    pair = 0;
    for (int i = 0; i < LANES; i++)
      for (int j = i + 1; j < LANES; j++) begin
        for (int q = 0; q < 4; q++) begin
          differ_low[pair][q]  <= slot_addr[i][q][4:0] != slot_addr[j][q][4:0];
          differ_high[pair][q] <= slot_addr[i][q][9:5] != slot_addr[j][q][9:5];
        end
        pair++;
      end
  end

  always_comb begin
    int pair;
    clash = '0;
    pair = 0;
    for (int i = 0; i < LANES; i++)
      for (int j = i + 1; j < LANES; j++) begin
        for (int m = 0; m < 16; m++)
          if (asked[i][m] && asked[j][m] && (differ_low[pair][m%4] || differ_high[pair][m%4]))
            clash[m] = 1'b1;
        pair++;
      end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) conflict <= 1'b0;
    else        conflict <= |clash;

  // lowest requesting lane wins
  always_ff @(posedge clk)
    for (int m = 0; m < 16; m++) begin
      port_addr[m] <= slot_addr[LANES-1][m%4];
      for (int j = LANES - 2; j >= 0; j--)
        if (request[j][m]) port_addr[m] <= slot_addr[j][m%4];
    end

  // synthesis translate_off
  always @(posedge clk or negedge rst_n)
    if (rst_n)
      memory_rule: assert (clash == 16'd0)
        else $error("lane_group %m: two addresses on one memory, clash %b", clash);
  // synthesis translate_on

  // Lane controls. They pass three more copies on their way to the parts
  // (half, column and part), so the selects come three cycles ahead of the
  // words, the weights four cycles ahead (the lane forms its weights in two
  // more), and the accumulator controls with the sign three cycles ahead
  // of the add.
  logic [LANES-1:0][3:0]      select_en;
  logic [LANES-1:0][3:0][1:0] select_colour;
  logic [LANES-1:0][9:0]      select_weight;

  for (genvar j = 0; j < LANES; j++) begin : g_control
    logic [7:0] colour [WORD_DELAY - COPIES];
    logic [9:0] weight [WORD_DELAY - COPIES - 1];

    render_delay #(.WIDTH(4), .DEPTH(WORD_DELAY - COPIES)) u_en_delay (
      .clk, .rst_n, .d(slot_en[j]), .q(select_en[j])
    );

    always_ff @(posedge clk) begin
      colour[0] <= slot_colour[j];
      weight[0] <= {weight_u[j], weight_w[j]};
      for (int i = 1; i < WORD_DELAY - COPIES; i++) colour[i] <= colour[i-1];
      for (int i = 1; i < WORD_DELAY - COPIES - 1; i++) weight[i] <= weight[i-1];
    end

    assign select_colour[j] = colour[WORD_DELAY-COPIES-1];
    assign select_weight[j] = weight[WORD_DELAY-COPIES-2];
  end

  // accumulator control
  logic add_valid;
  logic add_last;
  logic add_neg;

  render_delay #(.WIDTH(3), .DEPTH(ADD_DELAY - COPIES)) u_add_delay (
    .clk, .rst_n,
    .d({token_valid, token_last, token_neg}),
    .q({add_valid, add_last, add_neg})
  );

  // done follows the parts, which see add_valid after their copies
  logic [COPIES-1:0] closing;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      closing <= '0;
      done    <= 1'b0;
    end else begin
      closing <= {closing[COPIES-2:0], add_valid && add_last};
      done    <= closing[COPIES-1];
    end

  // The lanes clear their queues and start flags with a synchronous copy of
  // the reset, which reaches the parts within four cycles of its release,
  // long before a unit can finish.
  logic clear;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) clear <= 1'b1;
    else        clear <= 1'b0;

  // group controls for the four columns
  logic [3:0]      column_clear;
  logic [3:0]      column_add_valid;
  logic [3:0]      column_add_last;
  logic [3:0]      column_add_neg;
  logic [3:0]      column_read;
  logic [3:0][1:0] column_lane;
  logic [3:0][1:0] column_kernel;
  logic [3:0][3:0] column_entry;
  logic [3:0][12:0] column_control;

  render_spread #(.WIDTH(13)) u_control_spread (
    .clk,
    .d({clear, add_valid, add_last, add_neg, read_valid, read_lane, read_kernel, read_entry}),
    .q(column_control)
  );

  for (genvar c = 0; c < 4; c++) begin : g_column
    assign {column_clear[c], column_add_valid[c], column_add_last[c], column_add_neg[c],
            column_read[c], column_lane[c], column_kernel[c], column_entry[c]} = column_control[c];
  end

  // lanes
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    lane_interp #(.LANE(j)) u_lane (
      .clk,
      .words(port_data),
      .select_en(select_en[j]),
      .select_colour(select_colour[j]),
      .weight_u(select_weight[j][9:5]),
      .weight_w(select_weight[j][4:0]),
      .clear(column_clear),
      .add_valid(column_add_valid), .add_last(column_add_last), .add_neg(column_add_neg),
      .read_valid(column_read), .read_lane(column_lane), .read_kernel(column_kernel),
      .read_entry(column_entry),
      .result(result[j])
    );
  end
endmodule
