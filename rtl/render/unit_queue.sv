// Finished layer units of one lane group, in order. The sums of a unit wait
// in the part queues of the lanes, entry for entry with this queue, and here
// we keep the unit's place ({px, line}) and layer, written when its last
// token is accepted, and count the units that are done and not yet popped.
// The head is offered as a whole pixel unit: a layer-1 entry only once the
// entry behind it is done too, and the combiner then pops both.
module unit_queue #(
  parameter int ADDR = 4
) (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            close,
  input  logic [15:0]     close_place,
  input  logic            close_layer,
  input  logic            done,

  output logic            valid,
  output logic [15:0]     place,
  output logic            two,
  output logic [ADDR-1:0] entry,
  input  logic            pop,
  input  logic            pop_two
);
  localparam int DEPTH = 1 << ADDR;

  logic [16:0]   units [DEPTH];
  logic [ADDR:0] close_ptr;
  logic [ADDR:0] done_ptr;
  logic [ADDR:0] pop_ptr;

  always_ff @(posedge clk)
    if (close) units[close_ptr[ADDR-1:0]] <= {close_layer, close_place};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      close_ptr <= '0;
      done_ptr  <= '0;
      pop_ptr   <= '0;
    end else begin
      if (close) close_ptr <= close_ptr + 1'b1;
      if (done)  done_ptr  <= done_ptr + 1'b1;
      if (pop)   pop_ptr   <= pop_ptr + (pop_two ? (ADDR + 1)'(2) : (ADDR + 1)'(1));
    end

  // Head, one cycle behind the pointers. The combiner pops two cycles before
  // it looks again, so it never sees a head that was already popped.
  wire [16:0]   head    = units[pop_ptr[ADDR-1:0]];
  wire [ADDR:0] waiting = done_ptr - pop_ptr;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) valid <= 1'b0;
    else        valid <= waiting != '0 && !(head[16] && waiting == (ADDR + 1)'(1));

  always_ff @(posedge clk) begin
    place <= head[15:0];
    two   <= head[16];
  end

  assign entry = pop_ptr[ADDR-1:0];

  // synthesis translate_off
  wire [16:0] partner = units[ADDR'(pop_ptr + 1'b1)];

  always @(posedge clk or negedge rst_n)
    if (rst_n) begin
      queue_room: assert (!close || close_ptr - pop_ptr != DEPTH[ADDR:0])
        else $error("unit_queue %m: a unit closed with every entry in use");
      queue_order: assert (!done || done_ptr != close_ptr)
        else $error("unit_queue %m: sums of a unit that never closed");
      queue_pop: assert (!pop || waiting >= (pop_two ? (ADDR + 1)'(2) : (ADDR + 1)'(1)))
        else $error("unit_queue %m: pop of %0d with %0d units done", pop_two ? 2 : 1, waiting);
      layer_partner: assert (!(head[16] && close_ptr - pop_ptr >= (ADDR + 1)'(2))
                             || (!partner[16] && partner[15:0] == head[15:0]))
        else $error("unit_queue %m: layer-1 unit at px %0d line %0d followed by a layer-%0d unit at px %0d line %0d",
                    head[15:6], head[5:0], partner[16], partner[15:6], partner[5:0]);
    end
  // synthesis translate_on
endmodule
