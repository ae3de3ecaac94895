// Pixel combiner. It takes the finished pixel units of the quad and the
// pair in turn, and the pixels of a unit one by one. For each kernel of a
// pixel it fetches the layer-1 entry and then the layer-0 entry from the
// lanes and works on both in the next two cycles, real products first, so a
// pixel takes eight. Four multipliers form d_0 s_0 and d_1 s_1, one squares
// the amplitude and one weights the power. A seventh recomputes the
// background terms t_bg D_k in an endless loop of sixteen products, and no
// pixel starts until the settings have been steady for longer than one loop.
module combiner
  import d2db_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // finished pixel units: place {px, line}, a layer-1 entry at the head,
  // the head's queue entry
  input  logic [1:0]         unit_valid,
  input  logic [1:0][15:0]   unit_place,
  input  logic [1:0]         unit_two,
  input  logic [1:0][3:0]    unit_entry,
  output logic [1:0]         unit_pop,
  output logic               unit_pop_two,

  // kernel fetch: {s_im, s_re} is there for one cycle, FETCH_LATENCY
  // edges after the request register
  output logic               read_valid,
  output logic               read_group,
  output logic [1:0]         read_lane,
  output logic [1:0]         read_kernel,
  output logic [3:0]         read_entry,
  input  logic [35:0]        kernel_data,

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

  output logic               px_valid,
  output logic [9:0]         px_x,
  output logic [5:0]         px_line,
  output logic [15:0]        px_code
);
  localparam int FETCH_LATENCY = 9;

  // settings copy and settle count
  localparam int SETTINGS = 18;

  logic [SETTINGS-1:0][17:0] settings_in;
  logic [SETTINGS-1:0][17:0] settings;
  logic [SETTINGS-1:0]       differs;
  logic [5:0]                steady;

  assign settings_in = {dc_re[0], dc_re[1], dc_re[2], dc_re[3],
                        dc_im[0], dc_im[1], dc_im[2], dc_im[3],
                        tbg_re, tbg_im, tfig0_re, tfig0_im, tfig1_re, tfig1_im,
                        weight[0], weight[1], weight[2], weight[3]};

  always_ff @(posedge clk)
    settings <= settings_in;

  for (genvar i = 0; i < SETTINGS; i++) begin : g_differs
    always_ff @(posedge clk)
      differs[i] <= settings_in[i] != settings[i];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)               steady <= '0;
    else if (differs != '0)   steady <= '0;
    else if (steady != 6'd63) steady <= steady + 6'd1;

  wire settled = steady == 6'd63;

  logic signed [17:0] set_dc_re [4];
  logic signed [17:0] set_dc_im [4];
  logic [17:0]        set_weight [4];
  wire  signed [17:0] set_tbg_re   = settings[9];
  wire  signed [17:0] set_tbg_im   = settings[8];
  wire  signed [17:0] set_tfig0_re = settings[7];
  wire  signed [17:0] set_tfig0_im = settings[6];
  wire  signed [17:0] set_tfig1_re = settings[5];
  wire  signed [17:0] set_tfig1_im = settings[4];

  for (genvar k = 0; k < 4; k++) begin : g_kernel
    assign set_dc_re[k]  = settings[17-k];
    assign set_dc_im[k]  = settings[13-k];
    assign set_weight[k] = settings[3-k];
  end

  function automatic logic signed [17:0] sat18(input logic signed [37:0] value);
    if (value > 38'sd131071)  return 18'sh1ffff;
    if (value < -38'sd131072) return 18'sh20000;
    return value[17:0];
  endfunction

  // d_l = sat18(t_l - t_bg)
  logic signed [17:0] d_re;
  logic signed [17:0] d_im;
  logic signed [17:0] d1_re;
  logic signed [17:0] d1_im;

  always_ff @(posedge clk) begin
    d_re  <= sat18(38'(set_tfig0_re) - 38'(set_tbg_re));
    d_im  <= sat18(38'(set_tfig0_im) - 38'(set_tbg_im));
    d1_re <= sat18(38'(set_tfig1_re) - 38'(set_tbg_re));
    d1_im <= sat18(38'(set_tfig1_im) - 38'(set_tbg_im));
  end

  // Engine. Step s of a pixel asks for kernel s / 2, its layer-1 entry on
  // the even step and its layer-0 entry on the odd one. A pixel unit
  // without layer 1 skips the even requests, and its s_1 reads as zero. The
  // groups take turns when both have a unit.
  logic       busy;
  logic [2:0] step;
  logic       group;
  logic [1:0] lane;
  logic [9:0] unit_x;
  logic [5:0] unit_line;
  logic       layered;
  logic [3:0] head;

  wire last_lane = group ? lane == 2'd1 : lane == 2'd3;
  wire unit_end  = busy && step == 3'd7 && last_lane;
  wire choice    = unit_valid[1] && (!unit_valid[0] || !group);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      busy  <= 1'b0;
      step  <= '0;
      group <= 1'b1;
      lane  <= '0;
    end else if (!busy || unit_end) begin
      busy  <= settled && unit_valid != 2'b00;
      step  <= '0;
      lane  <= '0;
      if (settled && unit_valid != 2'b00) group <= choice;
    end else begin
      step <= step + 3'd1;
      if (step == 3'd7) lane <= lane + 2'd1;
    end

  always_ff @(posedge clk)
    if (!busy || unit_end) {unit_x, unit_line, layered, head} <= {unit_place[choice], unit_two[choice], unit_entry[choice]};

  // The pop goes out at step 5 of the last lane, because the unit queues
  // show their new head two cycles after a pop and the next unit is chosen
  // at step 7. The reads of steps 6 and 7 name their entries, so they are
  // not disturbed, and the credits it returns take more than 20 cycles to
  // become sums in the lanes.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) unit_pop <= '0;
    else        unit_pop <= {group, !group} & {2{busy && step == 3'd4 && last_lane}};

  assign unit_pop_two = layered;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) read_valid <= 1'b0;
    else        read_valid <= busy && (step[0] || layered);

  always_ff @(posedge clk) begin
    read_group  <= group;
    read_lane   <= lane;
    read_kernel <= step[2:1];
    read_entry  <= head + 4'(step[0] && layered);
  end

  // pixel places wait in order for their codes
  logic [15:0] place [8];
  logic [3:0]  place_write;
  logic [3:0]  place_read;
  wire         starting = busy && step == 3'd0;

  always_ff @(posedge clk)
    if (starting) place[place_write[2:0]] <= {unit_x + 10'(lane), unit_line};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      place_write <= '0;
      place_read  <= '0;
    end else begin
      if (starting) place_write <= place_write + 4'd1;
      if (px_valid) place_read  <= place_read + 4'd1;
    end

  // synthesis translate_off
  always @(posedge clk or negedge rst_n)
    if (rst_n)
      place_room: assert (!starting || place_write - place_read != 4'd8)
        else $error("combiner: more than eight pixels in flight");
  // synthesis translate_on

  // The step whose products start now, one cycle after its answer came:
  // on an even step kernel_data holds the layer-0 answer of the next step
  // and held the layer-1 answer of this one.
  logic       work_valid;
  logic [2:0] work_step;

  render_delay #(.WIDTH(4), .DEPTH(FETCH_LATENCY + 2)) u_work_delay (
    .clk, .rst_n, .d({busy, step}), .q({work_valid, work_step})
  );

  // Controls travel with the data: valid and step. stage[i] belongs to the
  // data registers written at the i-th edge after the work step.
  localparam int DEPTH = 19;

  logic       valid_pipe [1:DEPTH];
  logic [2:0] step_pipe [1:DEPTH];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int i = 1; i <= DEPTH; i++) valid_pipe[i] <= 1'b0;
    end else begin
      valid_pipe[1] <= work_valid;
      for (int i = 2; i <= DEPTH; i++) valid_pipe[i] <= valid_pipe[i-1];
    end

  always_ff @(posedge clk) begin
    step_pipe[1] <= work_step;
    for (int i = 2; i <= DEPTH; i++) step_pipe[i] <= step_pipe[i-1];
  end

  // Operands: d_re s_re and d_im s_im on even steps, d_re s_im and d_im s_re
  // on odd steps, for each layer. The parts answer for one cycle only, so
  // the odd steps of layer 0 work from a copy of the answer a cycle old,
  // and those of layer 1 swap the operands of the even step.
  logic [35:0] held;

  always_ff @(posedge clk)
    held <= kernel_data;

  wire [17:0] s_re = work_step[0] ? held[17:0] : kernel_data[17:0];
  wire [17:0] s_im = work_step[0] ? held[35:18] : kernel_data[35:18];

  logic [17:0] operand_0;
  logic [17:0] operand_1;
  logic [17:0] operand1_0;
  logic [17:0] operand1_1;

  always_ff @(posedge clk) begin
    operand_0  <= work_step[0] ? s_im : s_re;
    operand_1  <= work_step[0] ? s_re : s_im;
    operand1_0 <= work_step[0] ? operand1_1 : held[17:0];
    operand1_1 <= work_step[0] ? operand1_0 : held[35:18];
  end

  logic [35:0] product_0;
  logic [35:0] product_1;
  logic [35:0] product1_0;
  logic [35:0] product1_1;

  render_mult u_mult_re (.clk, .a(d_re), .b(operand_0), .p(product_0));
  render_mult u_mult_im (.clk, .a(d_im), .b(operand_1), .p(product_1));
  render_mult u_mult_re1 (.clk, .a(d1_re), .b(operand1_0), .p(product1_0));
  render_mult u_mult_im1 (.clk, .a(d1_im), .b(operand1_1), .p(product1_1));

  // Amplitude, rounded and saturated. The rounding constant rides on the
  // layer-1 term, so the amplitude still takes one adder per stage.
  logic signed [36:0] term_5;
  logic signed [36:0] term1_5;
  logic signed [36:0] background_5;
  logic signed [37:0] amplitude_6;
  logic signed [37:0] term1_6;
  logic signed [22:0] rounded_7;
  logic signed [17:0] amplitude_8;
  logic signed [36:0] background_re [4];
  logic signed [36:0] background_im [4];

  wire imaginary_4 = step_pipe[4][0];
  wire [1:0] kernel_4 = step_pipe[4][2:1];

  always_ff @(posedge clk) begin
    term_5       <= imaginary_4 ? 37'(signed'(product_0)) + 37'(signed'(product_1))
                                : 37'(signed'(product_0)) - 37'(signed'(product_1));
    term1_5      <= imaginary_4 ? 37'(signed'(product1_0)) + 37'(signed'(product1_1))
                                : 37'(signed'(product1_0)) - 37'(signed'(product1_1));
    background_5 <= imaginary_4 ? background_im[kernel_4] : background_re[kernel_4];
    amplitude_6  <= 38'(background_5) + 38'(term_5);
    term1_6      <= 38'(term1_5) + 38'sd16384;
    rounded_7    <= 23'((amplitude_6 + term1_6) >>> 15);
    amplitude_8  <= sat18(38'(rounded_7));
  end

  // power: the square of the real part, then that of the imaginary part
  logic [35:0] square_11;
  logic [35:0] square_12;
  logic [35:0] power_12;
  logic [19:0] rounded_13;
  logic [17:0] power_14;

  render_mult u_mult_square (.clk, .a(amplitude_8), .b(amplitude_8), .p(square_11));

  always_ff @(posedge clk) begin
    square_12  <= square_11;
    power_12   <= square_12 + square_11;
    rounded_13 <= 20'((power_12 + 36'd32768) >> 16);
    power_14   <= rounded_13 > 20'd262143 ? 18'd262143 : rounded_13[17:0];
  end

  // weighted power
  logic [35:0] weighted_17;

  render_mult #(.A_SIGNED(1'b0), .B_SIGNED(1'b0)) u_mult_weight (
    .clk, .a(set_weight[step_pipe[14][2:1]]), .b(power_14), .p(weighted_17)
  );

  // background loop: step {kernel, term}, terms tr Dr, ti Di, tr Di, ti Dr
  logic [3:0]         background_step;
  logic [3:0]         background_done [1:3];
  logic [35:0]        background_product;
  logic signed [35:0] background_first;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) background_step <= '0;
    else        background_step <= background_step + 4'd1;

  render_mult u_mult_background (
    .clk,
    .a(background_step[0] ? set_tbg_im : set_tbg_re),
    .b((background_step[1] ^ background_step[0]) ? set_dc_im[background_step[3:2]] : set_dc_re[background_step[3:2]]),
    .p(background_product)
  );

  always_ff @(posedge clk) begin
    background_done[1] <= background_step;
    background_done[2] <= background_done[1];
    background_done[3] <= background_done[2];
    case (background_done[3][1:0])
      2'd0: background_first <= signed'(background_product);
      2'd1: background_re[background_done[3][3:2]] <= 37'(background_first) - 37'(signed'(background_product));
      2'd2: background_first <= signed'(background_product);
      2'd3: background_im[background_done[3][3:2]] <= 37'(background_first) + 37'(signed'(background_product));
    endcase
  end

  // weighted sum over the kernels, rounded and saturated
  logic [37:0] total_18;
  logic [24:0] rounded_19;

  always_ff @(posedge clk) begin
    if (valid_pipe[17] && step_pipe[17][0])
      total_18 <= (step_pipe[17][2:1] == 2'd0 ? 38'd0 : total_18) + 38'(weighted_17);
    rounded_19 <= 25'((total_18 + 38'd8192) >> 14);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) px_valid <= 1'b0;
    else        px_valid <= valid_pipe[DEPTH] && step_pipe[DEPTH] == 3'd7;

  always_ff @(posedge clk) begin
    px_code         <= rounded_19 > 25'd65535 ? 16'hffff : rounded_19[15:0];
    {px_x, px_line} <= place[place_read[2:0]];
  end
endmodule
