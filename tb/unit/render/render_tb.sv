// Flat ports around render_core for the C++ testbench, and the lane sums of
// both groups taken out of the hierarchy so every sum can be compared
module render_tb
  import d2db_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [1:0]   vx_valid,
  output logic [1:0]   vx_ready,
  input  vertex_t      vx_quad,
  input  vertex_t      vx_pair,

  input  logic         tw_valid,
  input  logic [1:0]   tw_type,
  input  logic [6:0]   tw_iu,
  input  logic [5:0]   tw_iw,
  input  logic [143:0] tw_data,

  input  logic [323:0] settings,   // dc_re[4], dc_im[4], tbg, tfig0, weight[4], tfig1, 18 bits each

  output logic         px_valid,
  output logic [9:0]   px_x,
  output logic [5:0]   px_line,
  output logic [15:0]  px_code,
  output logic         memory_conflict,
  output logic         idle,

  output logic         quad_done,
  output logic         pair_done,
  output logic [4*8*32-1:0] quad_sums,
  output logic [2*8*32-1:0] pair_sums
);
  vertex_t            vx_data [2];
  logic signed [17:0] dc_re [4];
  logic signed [17:0] dc_im [4];
  logic [17:0]        weight [4];

  assign vx_data[0] = vx_quad;
  assign vx_data[1] = vx_pair;

  for (genvar k = 0; k < 4; k++) begin : g_kernel
    assign dc_re[k]  = settings[18*k +: 18];
    assign dc_im[k]  = settings[18*(4+k) +: 18];
    assign weight[k] = settings[18*(12+k) +: 18];
  end

  render_core u_core (
    .clk, .rst_n, .vx_valid, .vx_ready, .vx_data,
    .tw_valid, .tw_type, .tw_iu, .tw_iw, .tw_data,
    .dc_re, .dc_im,
    .tbg_re(settings[18*8 +: 18]), .tbg_im(settings[18*9 +: 18]),
    .tfig0_re(settings[18*10 +: 18]), .tfig0_im(settings[18*11 +: 18]),
    .tfig1_re(settings[18*16 +: 18]), .tfig1_im(settings[18*17 +: 18]),
    .weight,
    .px_valid, .px_x, .px_line, .px_code, .memory_conflict, .idle
  );

  assign quad_done = u_core.u_quad.done;
  assign pair_done = u_core.u_pair.done;
  assign quad_sums = {u_core.u_quad.g_lane[3].u_lane.sum, u_core.u_quad.g_lane[2].u_lane.sum,
                      u_core.u_quad.g_lane[1].u_lane.sum, u_core.u_quad.g_lane[0].u_lane.sum};
  assign pair_sums = {u_core.u_pair.g_lane[1].u_lane.sum, u_core.u_pair.g_lane[0].u_lane.sum};
endmodule
