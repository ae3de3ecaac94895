// Dual-clock FIFO with Gray-coded pointers and a first-word-fall-through
// output. A reset of either side clears both pointer sets, so the FIFO is
// flushed and refuses transfers until each side has left reset in its own
// clock. Each side has its own reset synchronizer, and only pointers and
// flags are reset, so a synchronizer drives a few nearby flops.
module async_fifo #(
  parameter int WIDTH = 36,
  parameter int ADDR  = 9
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  output logic [ADDR:0]    wr_level,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);
  localparam int DEPTH = 1 << ADDR;

  logic [WIDTH-1:0] mem [DEPTH];

  // shared flush
  logic both_n;
  logic wr_live_n;
  logic rd_live_n;

  assign both_n = wr_rst_n & rd_rst_n;

  reset_sync u_wr_rst (.clk(wr_clk), .arst_n(both_n), .rst_n(wr_live_n));
  reset_sync u_rd_rst (.clk(rd_clk), .arst_n(both_n), .rst_n(rd_live_n));

  function automatic logic [ADDR:0] to_gray(input logic [ADDR:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [ADDR:0] from_gray(input logic [ADDR:0] g);
    logic [ADDR:0] b;
    b[ADDR] = g[ADDR];
    for (int i = ADDR - 1; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  // write side
  logic [ADDR:0] wbin;
  logic [ADDR:0] wgray;
  logic [ADDR:0] wgray_ahead;
  logic [ADDR:0] rgray_w;
  logic [ADDR:0] rgray_r;
  logic [ADDR:0] wbin_next;
  logic [ADDR:0] full_gray;
  logic          push;
  logic          room;
  logic          room_if_push;
  logic          room_if_hold;

  cdc_sync #(.WIDTH(ADDR + 1)) u_rgray (.clk(wr_clk), .rst_n(wr_live_n), .d(rgray_r), .q(rgray_w));

  // The room flag is registered from the pointer after this cycle's write
  // and the read pointer before this edge, so an entry freed by the reader is
  // seen a cycle late. That only makes the FIFO look full a cycle longer, and
  // it keeps the pointer compare out of the write enable. Both outcomes are
  // compared from registers, wgray_ahead being the Gray code of wbin + 1, so
  // that push, which comes from the writer, only selects one of them.
  assign push         = wr_valid && wr_ready;
  assign wr_ready     = wr_live_n && room;
  assign wbin_next    = wbin + 1'b1;
  assign full_gray    = {~rgray_w[ADDR:ADDR-1], rgray_w[ADDR-2:0]};
  assign room_if_push = wgray_ahead != full_gray;
  assign room_if_hold = wgray != full_gray;
  assign wr_level     = wbin - from_gray(rgray_w);

  always_ff @(posedge wr_clk)
    if (push) mem[wbin[ADDR-1:0]] <= wr_data;

  always_ff @(posedge wr_clk or negedge wr_live_n)
    if (!wr_live_n) begin
      wbin        <= '0;
      wgray       <= '0;
      wgray_ahead <= to_gray((ADDR + 1)'(1));
      room        <= 1'b1;
    end else begin
      if (push) begin
        wbin        <= wbin_next;
        wgray       <= wgray_ahead;
        wgray_ahead <= to_gray(wbin_next + 1'b1);
      end
      room <= push ? room_if_push : room_if_hold;
    end

  // read side
  logic [ADDR:0]    rbin;
  logic [ADDR:0]    wgray_r;
  logic             empty;
  logic             ram_valid;
  logic [WIDTH-1:0] ram_q;
  logic             ram_moves;
  logic             ram_free;
  logic             fetch;
  logic [ADDR:0]    rbin_next;

  cdc_sync #(.WIDTH(ADDR + 1)) u_wgray (.clk(rd_clk), .rst_n(rd_live_n), .d(wgray), .q(wgray_r));

  assign empty     = rgray_r == wgray_r;
  assign ram_moves = ram_valid && (!rd_valid || rd_ready);
  // The reset clears both Gray pointers here, so empty holds fetch off
  // without the live flag in its path.
  assign fetch     = !empty && ram_free;
  assign rbin_next = rbin + 1'b1;

  // The RAM reads from a copy of the read pointer of its own, kept, because
  // the pointer also feeds the Gray code that crosses to the write side and
  // is placed there, which left the read address crossing the device.
  logic [ADDR-1:0] raddr;

  (* keep *) always_ff @(posedge rd_clk or negedge rd_live_n)
    if (!rd_live_n) raddr <= '0;
    else if (fetch) raddr <= rbin_next[ADDR-1:0];

  // ram_q loads whenever its word is free to leave or already gone, so the
  // empty compare stays out of its enable. A word read while the FIFO is
  // empty is never used, because ram_valid stays low behind it.
  assign ram_free  = !ram_valid || ram_moves;

  always_ff @(posedge rd_clk)
    if (ram_free) ram_q <= mem[raddr];

  always_ff @(posedge rd_clk or negedge rd_live_n)
    if (!rd_live_n) begin
      rbin      <= '0;
      rgray_r   <= '0;
      ram_valid <= 1'b0;
      rd_valid  <= 1'b0;
    end else begin
      if (fetch) begin
        rbin    <= rbin_next;
        rgray_r <= to_gray(rbin_next);
      end
      ram_valid <= fetch || (ram_valid && !ram_moves);
      if (!rd_valid || rd_ready) rd_valid <= ram_valid;
    end

  always_ff @(posedge rd_clk)
    if (ram_moves) rd_data <= ram_q;
endmodule
