// Event counters kept in distributed RAM. Each counter gathers its events in
// a small pending count, and a scanner that visits one counter per cycle adds
// the pending count into the RAM. A second RAM copy serves the read port, so
// the scanner never waits. A clear marks every counter as zero at once, and
// each visit then writes only what arrived after the clear.
module counter_bank #(
  parameter int N    = 28,
  parameter int PEND = 6
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [N-1:0][1:0] add,
  input  logic              clear,
  input  logic [4:0]        rd_index,
  output logic [31:0]       rd_value
);
  logic [31:0]     scan_copy [32];
  logic [31:0]     read_copy [32];
  logic [PEND-1:0] pend [N];
  logic [N-1:0]    zeroed;
  logic [4:0]      scan;
  logic [N-1:0]    scan_hit;
  logic [31:0]     stored;

  // Visit, stage one reads and stage two writes back. The next visit of the
  // same counter is N cycles later, so the two never overlap. A clear in
  // stage one voids the visit, which then leaves the counter marked zero.
  logic [4:0]      visit;
  logic            voided;
  logic [31:0]     visit_base;
  logic [PEND-1:0] visit_add;
  logic [31:0]     total;

  // The RAM word and its zero mark are fetched a cycle ahead at scan_ahead,
  // the next value of scan, to keep the RAM read off stage one. The write in
  // between goes to the counter two steps back, so the word cannot change,
  // and a clear in that cycle is folded into the mark.
  logic [4:0]      scan_ahead;
  logic [31:0]     ahead_word;
  logic            ahead_zero;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      scan_ahead <= 5'd1;
      ahead_word <= '0;
      ahead_zero <= 1'b1;
    end else begin
      scan_ahead <= scan_ahead == 5'(N - 1) ? '0 : scan_ahead + 1'b1;
      ahead_word <= scan_copy[scan_ahead];
      ahead_zero <= clear || zeroed[scan_ahead];
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      visit      <= '0;
      voided     <= 1'b1;
      visit_base <= '0;
      visit_add  <= '0;
    end else begin
      visit      <= scan;
      voided     <= clear;
      visit_base <= ahead_zero ? 32'd0 : ahead_word;
      visit_add  <= pend[scan];
    end

  assign total = visit_base + {{(32 - PEND){1'b0}}, visit_add};

  always_ff @(posedge clk) begin
    scan_copy[visit] <= total;
    read_copy[visit] <= total;
  end

  // read, registered in two halves that are combined behind the flops
  logic zero_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      stored <= '0;
      zero_q <= 1'b1;
    end else begin
      stored <= read_copy[rd_index];
      zero_q <= zeroed[rd_index];
    end

  assign rd_value = zero_q ? 32'd0 : stored;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      scan     <= '0;
      scan_hit <= N'(1);
      zeroed   <= '1;
      for (int i = 0; i < N; i++) pend[i] <= '0;
    end else begin
      scan     <= scan == 5'(N - 1) ? '0 : scan + 1'b1;
      scan_hit <= N'(1) << scan_ahead;
      for (int i = 0; i < N; i++) begin
        if (clear || scan_hit[i]) pend[i] <= {{(PEND - 2){1'b0}}, add[i]};
        else                      pend[i] <= pend[i] + {{(PEND - 2){1'b0}}, add[i]};
        if (clear) zeroed[i] <= 1'b1;
        else if (5'(i) == visit && !voided) zeroed[i] <= 1'b0;
      end
    end
endmodule
