// Dual-clock frame FIFO from the core to the tx domain. Bytes become visible
// to the reader only when the last byte of their frame is written, so the
// transmitter never waits in the middle of a frame. We cross a Gray count of
// committed frames and keep the end of each frame in a small ring, from which
// the reader takes the end of the newest frame it has seen. A reset of either
// side flushes both, and wr_live drops so that the writer abandons a frame it
// has begun.
module tx_fifo #(
  parameter int ADDR = 11
) (
  input  logic       wr_clk,
  input  logic       wr_rst_n,
  output logic       wr_live,
  input  logic       wr_valid,
  output logic       wr_ready,
  input  logic [7:0] wr_data,
  input  logic       wr_last,

  input  logic       rd_clk,
  input  logic       rd_rst_n,
  output logic       rd_valid,
  input  logic       rd_ready,
  output logic [7:0] rd_data,
  output logic       rd_last
);
  localparam int DEPTH     = 1 << ADDR;
  localparam int RING_ADDR = 4;

  function automatic logic [ADDR:0] to_gray(input logic [ADDR:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [ADDR:0] from_gray(input logic [ADDR:0] g);
    logic [ADDR:0] b;
    b[ADDR] = g[ADDR];
    for (int i = ADDR - 1; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  logic [8:0]    mem [DEPTH];
  logic [ADDR:0] frame_end [1 << RING_ADDR];

  // shared flush
  logic both_n;
  logic rd_live;

  assign both_n = wr_rst_n & rd_rst_n;

  reset_sync u_wr_rst (.clk(wr_clk), .arst_n(both_n), .rst_n(wr_live));
  reset_sync u_rd_rst (.clk(rd_clk), .arst_n(both_n), .rst_n(rd_live));

  // write side
  logic [ADDR:0] wbin;
  logic [ADDR:0] frames;
  logic [ADDR:0] frames_after;
  logic [ADDR:0] commit_gray;
  logic [ADDR:0] rgray_w;
  logic [ADDR:0] rgray_r;
  logic [ADDR:0] rbin_w;
  logic [ADDR:0] wbin_after;
  logic          push;

  cdc_sync #(.WIDTH(ADDR + 1)) u_rgray (.clk(wr_clk), .rst_n(wr_live), .d(rgray_r), .q(rgray_w));

  // The read pointer is decoded and the ready flag formed a cycle late,
  // which only makes the FIFO look fuller than it is.
  assign push         = wr_valid && wr_ready;
  assign wbin_after   = wbin + {{ADDR{1'b0}}, push};
  assign frames_after = frames + 1'b1;

  always_ff @(posedge wr_clk or negedge wr_live)
    if (!wr_live) begin
      rbin_w   <= '0;
      wr_ready <= 1'b0;
    end else begin
      rbin_w   <= from_gray(rgray_w);
      wr_ready <= wbin_after - rbin_w != (ADDR + 1)'(DEPTH);
    end

  always_ff @(posedge wr_clk)
    if (push) mem[wbin[ADDR-1:0]] <= {wr_last, wr_data};

  // The end of the n-th frame goes to entry n of the ring, and the count
  // follows a cycle later, so the entry has settled when the reader sees the
  // count. The reader takes an end a few cycles after its count arrives,
  // while the entry is written again only sixteen frames later.
  always_ff @(posedge wr_clk)
    if (push && wr_last) frame_end[frames_after[RING_ADDR-1:0]] <= to_gray(wbin + 1'b1);

  always_ff @(posedge wr_clk or negedge wr_live)
    if (!wr_live) begin
      wbin        <= '0;
      frames      <= '0;
      commit_gray <= '0;
    end else begin
      if (push) wbin <= wbin + 1'b1;
      if (push && wr_last) frames <= frames_after;
      commit_gray <= to_gray(frames);
    end

  // Read side. A read passes the block RAM and a plain register behind it
  // and lands in a three-entry queue, and a fetch is started only while the
  // queue has room for everything in flight. The flags that gate a fetch
  // are registered from next values.
  logic [ADDR-1:0] rbin;
  logic [ADDR:0]   rbin_plus;
  logic [ADDR:0]   rgray_plus;
  logic [ADDR:0]   commit_sync;
  logic [ADDR:0]   frames_seen;
  logic [ADDR:0]   frames_taken;
  logic [ADDR:0]   commit_r;
  logic            filled;
  logic            ram_valid;
  logic            held_valid;
  logic [8:0]      ram_q;
  logic [8:0]      held;
  logic [8:0]      queue [3];
  logic [1:0]      count;
  logic [1:0]      total;
  logic [1:0]      total_next;
  logic            room;
  logic            pop;
  logic            fetch;

  cdc_sync #(.WIDTH(ADDR + 1)) u_commit (.clk(rd_clk), .rst_n(rd_live), .d(commit_gray), .q(commit_sync));

  // end of the newest committed frame
  always_ff @(posedge rd_clk or negedge rd_live)
    if (!rd_live) begin
      frames_seen  <= '0;
      frames_taken <= '0;
      commit_r     <= '0;
    end else begin
      frames_seen <= from_gray(commit_sync);
      if (frames_seen != frames_taken) begin
        frames_taken <= frames_seen;
        commit_r     <= frame_end[frames_seen[RING_ADDR-1:0]];
      end
    end

  assign pop        = rd_valid && rd_ready;
  assign fetch      = filled && (room || pop);
  assign total_next = total - 2'(pop) + 2'(fetch);
  assign rd_valid   = count != '0;
  assign {rd_last, rd_data} = queue[0];

  always_ff @(posedge rd_clk) ram_q <= mem[rbin];

  always_ff @(posedge rd_clk or negedge rd_live)
    if (!rd_live) begin
      rbin       <= '0;
      rbin_plus  <= (ADDR + 1)'(1);
      rgray_r    <= '0;
      rgray_plus <= to_gray((ADDR + 1)'(1));
      filled     <= 1'b0;
      ram_valid  <= 1'b0;
      held_valid <= 1'b0;
      held       <= '0;
      count      <= '0;
      total      <= '0;
      room       <= 1'b1;
      for (int i = 0; i < 3; i++) queue[i] <= '0;
    end else begin
      if (fetch) begin
        rbin       <= rbin_plus[ADDR-1:0];
        rbin_plus  <= rbin_plus + 1'b1;
        rgray_r    <= rgray_plus;
        rgray_plus <= to_gray(rbin_plus + 1'b1);
      end
      filled     <= fetch ? rgray_plus != commit_r : rgray_r != commit_r;
      total      <= total_next;
      room       <= total_next != 2'd3;
      ram_valid  <= fetch;
      held_valid <= ram_valid;
      held       <= ram_q;

      for (int i = 0; i < 3; i++) begin
        if (held_valid && 2'(i) == count - 2'(pop)) queue[i] <= held;
        else if (pop && i < 2)                       queue[i] <= queue[i + 1];
      end
      count <= count + 2'(held_valid) - 2'(pop);
    end

`ifndef SYNTHESIS
  // A ring entry taken while the writer is one frame end short of writing
  // it again could be read as it changes, so the take must trail the
  // writer's count by less than the ring's size less one.
  always_ff @(posedge rd_clk)
    if (frames_seen != frames_taken && frames - frames_seen >= (ADDR + 1)'((1 << RING_ADDR) - 1))
      $error("tx_fifo: frame end %0d taken from the ring with the writer at frame %0d", frames_seen, frames);
`endif
endmodule
