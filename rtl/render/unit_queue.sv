// Finished pixel units of one lane group, in order. The sums of a unit wait
// in the lanes; here we keep its place ({px, line}), written when its last
// token is accepted, and count the units that are done and not yet popped.
// There is no full flag: the credits of render_core never let more than
// DEPTH units be open between the last token and the pop.
module unit_queue #(
  parameter int ADDR = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        close,
  input  logic [15:0] close_place,
  input  logic        done,

  output logic        valid,
  input  logic        pop,
  output logic [15:0] place
);
  localparam int DEPTH = 1 << ADDR;

  logic [15:0]   places [DEPTH];
  logic [ADDR:0] close_ptr;
  logic [ADDR:0] done_ptr;
  logic [ADDR:0] pop_ptr;

  always_ff @(posedge clk)
    if (close) places[close_ptr[ADDR-1:0]] <= close_place;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      close_ptr <= '0;
      done_ptr  <= '0;
      pop_ptr   <= '0;
    end else begin
      if (close) close_ptr <= close_ptr + 1'b1;
      if (done)  done_ptr  <= done_ptr + 1'b1;
      if (pop)   pop_ptr   <= pop_ptr + 1'b1;
    end

  assign valid = done_ptr != pop_ptr;
  assign place = places[pop_ptr[ADDR-1:0]];

  // synthesis translate_off
  always @(posedge clk or negedge rst_n)
    if (rst_n) begin
      queue_room: assert (!close || close_ptr - pop_ptr != DEPTH[ADDR:0])
        else $error("unit_queue %m: a unit closed with every entry in use");
      queue_order: assert (!done || done_ptr != close_ptr)
        else $error("unit_queue %m: sums of a unit that never closed");
      queue_pop: assert (!pop || valid)
        else $error("unit_queue %m: pop with no unit done");
    end
  // synthesis translate_on
endmodule
