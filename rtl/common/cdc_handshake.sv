// Word crossing with a four-phase request and acknowledge. The source holds
// src_data until src_ready returns.
module cdc_handshake #(
  parameter int WIDTH = 16
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_valid,
  output logic             src_ready,
  input  logic [WIDTH-1:0] src_data,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);
  logic             req;
  logic             req_copy;
  logic             ack_sync;
  logic             load;
  logic [WIDTH-1:0] stage;
  logic [WIDTH-1:0] sent;
  logic [WIDTH-1:0] hold;
  logic             req_sync;
  logic             ack;

  // source side
  assign load      = !req && !ack_sync && src_valid;
  assign src_ready = !req && !ack_sync;

  always_ff @(posedge src_clk or negedge src_rst_n)
    if (!src_rst_n)           req <= 1'b0;
    else if (load)            req <= 1'b1;
    else if (req && ack_sync) req <= 1'b0;

  // The word is taken without src_valid in its enables, so the wide
  // registers load from a kept copy of req. stage follows src_data while no
  // request is out, so it holds the word from the load on, and sent copies
  // it while the request is out, so it keeps the word once req falls. hold
  // is therefore the word of the last load, or zero after a reset, in every
  // cycle, whatever the destination does.
  (* keep *) always_ff @(posedge src_clk or negedge src_rst_n)
    if (!src_rst_n)                req_copy <= 1'b0;
    else if (load)                 req_copy <= 1'b1;
    else if (req_copy && ack_sync) req_copy <= 1'b0;

  always_ff @(posedge src_clk or negedge src_rst_n)
    if (!src_rst_n) begin
      stage <= '0;
      sent  <= '0;
    end else if (req_copy) begin
      sent  <= stage;
    end else begin
      stage <= src_data;
    end

  assign hold = req_copy ? stage : sent;

  cdc_sync u_ack (.clk(src_clk), .rst_n(src_rst_n), .d(ack), .q(ack_sync));

  // destination side
  cdc_sync u_req (.clk(dst_clk), .rst_n(dst_rst_n), .d(req), .q(req_sync));

  always_ff @(posedge dst_clk or negedge dst_rst_n)
    if (!dst_rst_n) begin
      ack       <= 1'b0;
      dst_valid <= 1'b0;
      dst_data  <= '0;
    end else begin
      dst_valid <= req_sync && !ack;
      if (req_sync && !ack) dst_data <= hold;
      ack <= req_sync;
    end
endmodule
