// Register slice of two entries between a valid/ready source and sink.
// in_ready, out_valid and out_data are flops, so neither side's ready or
// valid passes through to the other within a cycle, and a word can move
// every cycle. A word offered while the output register is held goes to the
// spare register, and in_ready falls until the output takes it. clear
// empties both registers; a word offered while it is high is dropped.
module skid_buffer #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             take;
  logic             out_load;

  // in_ready is the complement of spare_valid, kept as a flop of its own so
  // that the source reads a register.
  assign take     = in_valid && in_ready;
  assign out_load = !out_valid || out_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b1;
    end else if (clear) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b1;
    end else begin
      if (out_load) out_valid <= spare_valid || take;
      spare_valid <= out_load ? 1'b0 : spare_valid || take;
      in_ready    <= out_load || !(spare_valid || take);
    end

  always_ff @(posedge clk) begin
    if (out_load) out_data <= spare_valid ? spare_data : in_data;
    if (take && !out_load) spare_data <= in_data;
  end

`ifndef SYNTHESIS
  // in_ready is low whenever the spare register is full, from the first
  // reset on
  /* verilator lint_off PROCASSINIT */
  logic was_reset = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) was_reset <= 1'b1;
    else if (was_reset && in_ready == spare_valid)
      $error("skid_buffer %m: in_ready is not the complement of spare_valid");
`endif
endmodule
