// Band buffer, two bin-row slots of rendered lines
//
// Slot k holds the rows with row[0] == k. The core side claims a slot for a
// row, writes its 8192 pixels in any order and sees the slot full once all
// are written. The link side reads pixels by slot, line and column. A slot
// becomes free again after eight lines of it have been sent, or on a flush
// of that slot.
module band_buffer (
  input  logic              clk_core,
  input  logic              rst_core_n,
  input  logic              clk_link,

  // pixels from the combiner
  input  logic              px_valid,
  input  logic [9:0]        px_x,
  input  logic [5:0]        px_line,
  input  logic [15:0]       px_code,

  // slots
  input  logic              bb_claim,
  input  logic [2:0]        bb_row,
  input  logic [15:0]       bb_band,
  output logic [1:0]        bb_free,
  output logic [1:0]        bb_full,
  output logic [1:0][15:0]  bb_slot_band,
  output logic [1:0][2:0]   bb_slot_row,
  input  logic [1:0]        bb_flush,
  input  logic              line_sent,
  input  logic              line_sent_slot,

  // link side read, one cycle latency
  input  logic              rd_en,
  input  logic [13:0]       rd_addr,      // slot, line[2:0], column
  output logic [15:0]       rd_data
);
  localparam int ROW_PIXELS = 8 * 1024;

  // pixel input register
  logic        px_hit;
  logic [13:0] px_addr;
  logic [15:0] px_data;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      px_hit  <= 1'b0;
      px_addr <= '0;
      px_data <= '0;
    end else begin
      px_hit  <= px_valid && !bb_free[px_line[3]] && bb_slot_row[px_line[3]] == px_line[5:3];
      px_addr <= {px_line[3:0], px_x};
      px_data <= px_code;
    end

  // claim input register, since bin fetch sits at the far side of the device
  logic        claim_q;
  logic [2:0]  claim_row;
  logic [15:0] claim_band;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) claim_q <= 1'b0;
    else             claim_q <= bb_claim;

  always_ff @(posedge clk_core) begin
    claim_row  <= bb_row;
    claim_band <= bb_band;
  end

  // slot state
  logic [1:0]       busy;
  logic [1:0][13:0] written;
  logic [1:0][2:0]  sent;
  logic [1:0]       complete;

  for (genvar k = 0; k < 2; k++) begin : g_slot
    logic claim_here;
    logic write_here;
    logic sent_here;

    assign claim_here = claim_q && claim_row[0] == k[0];
    assign write_here = px_hit && px_addr[13] == k[0];
    assign sent_here  = line_sent && line_sent_slot == k[0] && busy[k];

    assign complete[k] = written[k] == 14'(ROW_PIXELS - 1) && write_here;

    always_ff @(posedge clk_core or negedge rst_core_n)
      if (!rst_core_n) begin
        busy[k]         <= 1'b0;
        bb_full[k]      <= 1'b0;
        written[k]      <= '0;
        sent[k]         <= '0;
        bb_slot_band[k] <= '0;
        bb_slot_row[k]  <= '0;
      end else if (claim_here && (!busy[k] || bb_flush[k])) begin
        busy[k]         <= 1'b1;
        bb_full[k]      <= 1'b0;
        written[k]      <= '0;
        sent[k]         <= '0;
        bb_slot_band[k] <= claim_band;
        bb_slot_row[k]  <= claim_row;
      end else if (bb_flush[k] || (sent_here && sent[k] == 3'd7)) begin
        busy[k]    <= 1'b0;
        bb_full[k] <= 1'b0;
      end else begin
        if (write_here && !bb_full[k]) written[k] <= written[k] + 1'b1;
        if (complete[k])               bb_full[k] <= 1'b1;
        if (sent_here)                 sent[k]    <= sent[k] + 1'b1;
      end
  end

  assign bb_free = ~busy;

  // pixel store, 16 EBRs
  logic [15:0] mem [1 << 14];

  always_ff @(posedge clk_core)
    if (px_hit) mem[px_addr] <= px_data;

  always_ff @(posedge clk_link)
    if (rd_en) rd_data <= mem[rd_addr];
endmodule
