// Render core: the sixteen corner-table memories, the quad and the pair
// lane groups and the pixel combiner. Each group takes one token per cycle
// from its own stream and owns one port of every memory (the quad port A,
// the pair port B), and table writes share port A with the quad while
// nothing renders. Finished layer units wait in queues of sixteen in the
// lanes, and a group is only held off when its queue, counting the units
// still in its pipeline, is full.
module render_core
  import d2db_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // token streams, quad and pair
  input  logic [1:0]         vx_valid,
  output logic [1:0]         vx_ready,
  input  vertex_t            vx_data [2],

  // table writes
  input  logic               tw_valid,
  input  logic [1:0]         tw_type,
  input  logic [6:0]         tw_iu,
  input  logic [5:0]         tw_iw,
  input  logic [143:0]       tw_data,

  // settings
  input  logic signed [17:0] dc_re [4],
  input  logic signed [17:0] dc_im [4],
  input  logic signed [17:0] tbg_re,
  input  logic signed [17:0] tbg_im,
  input  logic signed [17:0] tfig0_re,
  input  logic signed [17:0] tfig0_im,
  input  logic signed [17:0] tfig1_re,
  input  logic signed [17:0] tfig1_im,
  input  logic [17:0]        weight [4],

  // pixels
  output logic               px_valid,
  output logic [9:0]         px_x,
  output logic [5:0]         px_line,
  output logic [15:0]        px_code,

  output logic               memory_conflict,
  output logic               idle
);
  localparam int QUEUE_ADDR = 4;
  localparam int QUEUE_SIZE = 1 << QUEUE_ADDR;

  // Table write mapping, the memory map term by term and independent of
  // the slot arithmetic of the lanes, so a fault in either shows as wrong
  // data: memory 4 colour + {iw[0], iu[0]} with colour (iu >> 2) +
  // ((iw - 1) >> 1), address base + ((iw - 1) >> 3) L + ((iu - 1) >> 1).
  logic         write_1;
  logic [1:0]   write_type_1;
  logic [6:0]   write_iu_1;
  logic [5:0]   write_iw_1;
  logic [143:0] write_data_1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) write_1 <= 1'b0;
    else        write_1 <= tw_valid;

  always_ff @(posedge clk) begin
    write_type_1 <= tw_type;
    write_iu_1   <= tw_iu;
    write_iw_1   <= tw_iw;
    write_data_1 <= tw_data;
  end

  logic         write_2;
  logic [3:0]   write_memory_2;
  logic [9:0]   write_row_2;
  logic [5:0]   write_col_2;
  logic [143:0] write_data_2;

  wire [4:0] row_pair = 5'((write_iw_1 - 6'd1) >> 1);
  wire [1:0] stripe   = write_iu_1[3:2];
  wire [1:0] shift    = row_pair[1:0];
  wire [9:0] band     = 10'(row_pair[4:2]);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) write_2 <= 1'b0;
    else        write_2 <= write_1;

  always_ff @(posedge clk) begin
    write_memory_2 <= {stripe + shift, write_iw_1[0], write_iu_1[0]};
    write_col_2    <= 6'((write_iu_1 - 7'd1) >> 1);
    case (write_type_1)
      2'd1:    write_row_2 <= 10'd196 + (band << 6) - (band << 3);
      2'd2:    write_row_2 <= 10'd588 + (band << 6) - (band << 3);
      default: write_row_2 <= (band << 5) - (band << 2);
    endcase
    write_data_2 <= write_data_1;
  end

  logic         write_3;
  logic [3:0]   write_memory_3;
  logic [9:0]   write_addr_3;
  logic [143:0] write_data_3;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) write_3 <= 1'b0;
    else        write_3 <= write_2;

  always_ff @(posedge clk) begin
    write_memory_3 <= write_memory_2;
    write_addr_3   <= write_row_2 + 10'(write_col_2);
    write_data_3   <= write_data_2;
  end

  // lane groups
  logic [1:0]               accept;
  logic [1:0]               closing;
  logic [15:0]              group_en [2];
  logic [15:0][9:0]         group_addr [2];
  logic [15:0][143:0]       group_data [2];
  logic [1:0]               group_conflict;
  logic [1:0]               group_done;
  logic [1:0]               group_read;
  logic [1:0]               group_lane;
  logic [1:0]               group_kernel;
  logic [QUEUE_ADDR-1:0]    group_entry;
  logic [3:0][TABLE_PARTS-1:0][PART_BITS-1:0] quad_result;
  logic [1:0][TABLE_PARTS-1:0][PART_BITS-1:0] pair_result;

  // Reset leaves of the groups and the combiner, which sit apart. They
  // release a cycle after rst_n.
  logic [2:0] leaf_n;

  for (genvar i = 0; i < 3; i++) begin : g_leaf
    reset_leaf u_leaf (.clk, .arst_n(rst_n), .rst_n, .leaf_n(leaf_n[i]));
  end

  lane_group #(.LANES(4)) u_quad (
    .clk, .rst_n(leaf_n[0]),
    .in_valid(accept[0]), .in_last(vx_data[0].last), .in_empty(vx_data[0].empty),
    .in_mask(vx_data[0].mask), .in_neg(vx_data[0].neg),
    .in_vtype(vx_data[0].vtype), .in_dy(vx_data[0].dy), .in_dx(vx_data[0].dx),
    .port_en(group_en[0]), .port_addr(group_addr[0]), .port_data(group_data[0]),
    .conflict(group_conflict[0]), .done(group_done[0]),
    .read_valid(group_read[0]), .read_lane(group_lane), .read_kernel(group_kernel),
    .read_entry(group_entry), .result(quad_result)
  );

  lane_group #(.LANES(2)) u_pair (
    .clk, .rst_n(leaf_n[1]),
    .in_valid(accept[1]), .in_last(vx_data[1].last), .in_empty(vx_data[1].empty),
    .in_mask(vx_data[1].mask[1:0]), .in_neg(vx_data[1].neg),
    .in_vtype(vx_data[1].vtype), .in_dy(vx_data[1].dy), .in_dx(vx_data[1].dx),
    .port_en(group_en[1]), .port_addr(group_addr[1]), .port_data(group_data[1]),
    .conflict(group_conflict[1]), .done(group_done[1]),
    .read_valid(group_read[1]), .read_lane(group_lane), .read_kernel(group_kernel),
    .read_entry(group_entry), .result(pair_result)
  );

  // Memory port registers. A table write takes port A of its memory and
  // would hide a read of the quad there, which cannot happen while writes
  // are only allowed with nothing rendering.
  logic [15:0]        a_en;
  logic [15:0]        a_we;
  logic [15:0][9:0]   a_addr;
  logic [143:0]       a_wdata;
  logic [15:0]        b_en;
  logic [15:0][9:0]   b_addr;
  logic [15:0]        write_here;

  always_comb
    for (int m = 0; m < 16; m++)
      write_here[m] = write_3 && write_memory_3 == 4'(m);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      a_en <= '0;
      a_we <= '0;
      b_en <= '0;
    end else begin
      a_en <= write_here | group_en[0];
      a_we <= write_here;
      b_en <= group_en[1];
    end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 16; m++)
      a_addr[m] <= write_here[m] ? write_addr_3 : group_addr[0][m];
    b_addr  <= group_addr[1];
    a_wdata <= write_data_3;
  end

  // synthesis translate_off
  always @(posedge clk or negedge rst_n)
    if (rst_n)
      write_alone: assert ((write_here & group_en[0]) == 16'd0)
        else $error("render_core: table write met a read of the quad");
  // synthesis translate_on

  // Copies of the ports for the four columns of the floorplan. The write
  // data of column c is that of its parts 2c and 2c + 1 only.
  logic [15:0][22:0]      port;
  logic [3:0][15:0][22:0] column_port;
  logic [1:0][71:0]       half_wdata;
  logic [3:0][35:0]       column_wdata;

  always_comb
    for (int m = 0; m < 16; m++)
      port[m] = {a_en[m], a_we[m], a_addr[m], b_en[m], b_addr[m]};

  render_spread #(.WIDTH(16 * 23)) u_port_spread (
    .clk, .d(port), .q(column_port)
  );

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) half_wdata[h] <= a_wdata[72*h +: 72];
    for (int c = 0; c < 4; c++) column_wdata[c] <= half_wdata[c/2][36*(c%2) +: 36];
  end

  // memories
  for (genvar m = 0; m < 16; m++) begin : g_memory
    logic [3:0]      column_a_en;
    logic [3:0]      column_a_we;
    logic [3:0][9:0] column_a_addr;
    logic [3:0]      column_b_en;
    logic [3:0][9:0] column_b_addr;

    for (genvar c = 0; c < 4; c++) begin : g_column
      assign {column_a_en[c], column_a_we[c], column_a_addr[c], column_b_en[c], column_b_addr[c]}
        = column_port[c][m];
    end

    table_memory u_memory (
      .clk,
      .a_en(column_a_en), .a_we(column_a_we), .a_addr(column_a_addr), .a_wdata(column_wdata),
      .a_data(group_data[0][m]),
      .b_en(column_b_en), .b_addr(column_b_addr), .b_data(group_data[1][m])
    );
  end

  // Finished units. Their sums wait in the lanes, each part in a queue of
  // its own, so only the request goes out to the parts and one kernel comes
  // back: the parts answer in their own register, the six lanes of a part
  // are merged beside them, then the two parts of a column, the two
  // columns of a half and the halves, the reverse of the port copies. Only
  // the selected part answers, so the merge is an OR. A request names the
  // queue entry, which the parts share with the unit queue of their group.
  logic [1:0]               unit_valid;
  logic [1:0]               unit_pop;
  logic                     unit_pop_two;
  logic [1:0][15:0]         unit_place;
  logic [1:0]               unit_two;
  logic [1:0][QUEUE_ADDR-1:0] unit_entry;
  logic [QUEUE_ADDR:0]      credit [2];
  logic                     read_valid;
  logic                     read_group;
  logic [1:0]               read_lane;
  logic [1:0]               read_kernel;
  logic [QUEUE_ADDR-1:0]    read_entry;
  logic [TABLE_PARTS-1:0][PART_BITS-1:0] merged;
  logic [3:0][2*PART_BITS-1:0] column_data;
  logic [1:0][2*PART_BITS-1:0] half_data;
  logic [2*PART_BITS-1:0]   kernel_data;

  for (genvar g = 0; g < 2; g++) begin : g_unit
    unit_queue #(.ADDR(QUEUE_ADDR)) u_queue (
      .clk, .rst_n,
      .close(closing[g]), .close_place({vx_data[g].px, vx_data[g].line}), .close_layer(vx_data[g].layer),
      .done(group_done[g]),
      .valid(unit_valid[g]), .place(unit_place[g]), .two(unit_two[g]), .entry(unit_entry[g]),
      .pop(unit_pop[g]), .pop_two(unit_pop_two)
    );
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) group_read <= '0;
    else        group_read <= {read_valid && read_group, read_valid && !read_group};

  always_ff @(posedge clk) begin
    group_lane   <= read_lane;
    group_kernel <= read_kernel;
    group_entry  <= read_entry;
    for (int n = 0; n < TABLE_PARTS; n++)
      merged[n] <= quad_result[0][n] | quad_result[1][n] | quad_result[2][n] | quad_result[3][n]
                 | pair_result[0][n] | pair_result[1][n];
    for (int c = 0; c < 4; c++)
      column_data[c] <= {merged[2*c+1], merged[2*c]};
    for (int h = 0; h < 2; h++)
      half_data[h] <= column_data[2*h] | column_data[2*h+1];
    kernel_data <= half_data[0] | half_data[1];
  end

  // A token is only taken while the queue has room for every layer unit
  // still in flight. The credit count is that room, and vx_ready is a
  // register of its own that says the count is not zero. It stays low in
  // reset and in the first cycle after it. A pop returns one credit or two.
  logic [1:0] has_credit;

  for (genvar g = 0; g < 2; g++) begin : g_credit
    assign vx_ready[g] = has_credit[g];
    assign accept[g]   = vx_valid[g] && vx_ready[g];
    assign closing[g]  = accept[g] && vx_data[g].last;

    wire is_one  = credit[g] == (QUEUE_ADDR + 1)'(1);
    wire is_zero = credit[g] == '0;

    // Both sums come from registers, so a closing token only selects.
    wire [QUEUE_ADDR:0] returned = credit[g] + (unit_pop[g] ? (QUEUE_ADDR + 1)'(unit_pop_two) + 1'b1 : '0);
    wire [QUEUE_ADDR:0] taken    = credit[g] + (unit_pop[g] ? (QUEUE_ADDR + 1)'(unit_pop_two) : '1);

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        credit[g]     <= (QUEUE_ADDR + 1)'(QUEUE_SIZE);
        has_credit[g] <= 1'b0;
      end else begin
        credit[g] <= closing[g] ? taken : returned;
        has_credit[g] <= !((is_one && closing[g] && !unit_pop[g]) || (is_zero && !unit_pop[g]));
      end
  end

  combiner u_combiner (
    .clk, .rst_n(leaf_n[2]),
    .unit_valid, .unit_place, .unit_two, .unit_entry, .unit_pop, .unit_pop_two,
    .read_valid, .read_group, .read_lane, .read_kernel, .read_entry, .kernel_data,
    .dc_re, .dc_im, .tbg_re, .tbg_im, .tfig0_re, .tfig0_im, .tfig1_re, .tfig1_im, .weight,
    .px_valid, .px_x, .px_line, .px_code
  );

  // status
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) memory_conflict <= 1'b0;
    else        memory_conflict <= |group_conflict;

  // Idle counts the pixels owed for closed pixel units (their layer-0
  // units) against those that have left. A group stays open from its first
  // token of a pixel unit to the last token of its layer-0 unit, so a
  // layer-1 unit alone keeps the core busy.
  logic [7:0] owed;
  logic [1:0] open;
  logic [1:0] pixel_closing;

  assign pixel_closing = closing & ~{vx_data[1].layer, vx_data[0].layer};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      owed <= '0;
      open <= '0;
    end else begin
      owed <= owed + (pixel_closing[0] ? 8'd4 : 8'd0) + (pixel_closing[1] ? 8'd2 : 8'd0) - 8'(px_valid);
      for (int g = 0; g < 2; g++)
        if (accept[g]) open[g] <= !pixel_closing[g];
    end

  assign idle = owed == '0 && open == 2'b00;

  // the pair uses mask bits 1:0
  // verilator lint_off UNUSEDSIGNAL
  wire [1:0] unused_mask = vx_data[1].mask[3:2];
  // verilator lint_on UNUSEDSIGNAL
endmodule
