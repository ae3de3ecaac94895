// One corner-table memory: 1024 words of 144 bits on eight DP16KD in
// 1024 x 18 true dual-port mode with the output register. Port A reads and
// writes, port B only reads. The ports come as copies per column of the
// floorplan, and block i takes those of column i / 2. A read returns its
// word after the third edge following its address.
module table_memory (
  input  logic              clk,

  input  logic [3:0]        a_en,
  input  logic [3:0]        a_we,
  input  logic [3:0][9:0]   a_addr,
  input  logic [3:0][35:0]  a_wdata,
  output logic [143:0]      a_data,

  input  logic [3:0]        b_en,
  input  logic [3:0][9:0]   b_addr,
  output logic [143:0]      b_data
);
  // The eight blocks of a memory are placed apart, each beside the lane
  // parts that read it, so each block has its own copy of the port
  // registers. Synthesis would merge the copies, hence keep. The write data
  // of block i is the same in every memory, and those copies may merge.
  for (genvar i = 0; i < 8; i++) begin : g_block
    logic        block_a_en;
    logic        block_a_we;
    logic [9:0]  block_a_addr;
    logic [17:0] wdata;
    logic        block_b_en;
    logic [9:0]  block_b_addr;

    // No reset here: the port registers feeding these copies are reset, so
    // the copies are clear a few cycles later and no write can start.
    (* keep *)
    always_ff @(posedge clk) begin
      block_a_en   <= a_en[i/2];
      block_a_we   <= a_we[i/2];
      block_b_en   <= b_en[i/2];
      block_a_addr <= a_addr[i/2];
      block_b_addr <= b_addr[i/2];
    end

    always_ff @(posedge clk)
      wdata <= a_wdata[i/2][18*(i%2) +: 18];

    // ADA1..0 are the byte enables of a write in this mode
    DP16KD #(
      .DATA_WIDTH_A(18), .DATA_WIDTH_B(18), .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"),
      .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"), .RESETMODE("SYNC"), .GSR("DISABLED")
    ) u_ram (
      .DIA0(wdata[0]), .DIA1(wdata[1]), .DIA2(wdata[2]), .DIA3(wdata[3]), .DIA4(wdata[4]),
      .DIA5(wdata[5]), .DIA6(wdata[6]), .DIA7(wdata[7]), .DIA8(wdata[8]), .DIA9(wdata[9]),
      .DIA10(wdata[10]), .DIA11(wdata[11]), .DIA12(wdata[12]), .DIA13(wdata[13]), .DIA14(wdata[14]),
      .DIA15(wdata[15]), .DIA16(wdata[16]), .DIA17(wdata[17]),
      .ADA0(1'b1), .ADA1(1'b1), .ADA2(1'b0), .ADA3(1'b0), .ADA4(block_a_addr[0]), .ADA5(block_a_addr[1]),
      .ADA6(block_a_addr[2]), .ADA7(block_a_addr[3]), .ADA8(block_a_addr[4]), .ADA9(block_a_addr[5]), .ADA10(block_a_addr[6]),
      .ADA11(block_a_addr[7]), .ADA12(block_a_addr[8]), .ADA13(block_a_addr[9]),
      .CEA(block_a_en), .OCEA(1'b1), .CLKA(clk), .WEA(block_a_we), .RSTA(1'b0), .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
      .DOA0(a_data[18 * i + 0]), .DOA1(a_data[18 * i + 1]), .DOA2(a_data[18 * i + 2]),
      .DOA3(a_data[18 * i + 3]), .DOA4(a_data[18 * i + 4]), .DOA5(a_data[18 * i + 5]),
      .DOA6(a_data[18 * i + 6]), .DOA7(a_data[18 * i + 7]), .DOA8(a_data[18 * i + 8]),
      .DOA9(a_data[18 * i + 9]), .DOA10(a_data[18 * i + 10]), .DOA11(a_data[18 * i + 11]),
      .DOA12(a_data[18 * i + 12]), .DOA13(a_data[18 * i + 13]), .DOA14(a_data[18 * i + 14]),
      .DOA15(a_data[18 * i + 15]), .DOA16(a_data[18 * i + 16]), .DOA17(a_data[18 * i + 17]),
      .DIB0(1'b0), .DIB1(1'b0), .DIB2(1'b0), .DIB3(1'b0), .DIB4(1'b0), .DIB5(1'b0), .DIB6(1'b0),
      .DIB7(1'b0), .DIB8(1'b0), .DIB9(1'b0), .DIB10(1'b0), .DIB11(1'b0), .DIB12(1'b0), .DIB13(1'b0),
      .DIB14(1'b0), .DIB15(1'b0), .DIB16(1'b0), .DIB17(1'b0),
      .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0), .ADB3(1'b0), .ADB4(block_b_addr[0]), .ADB5(block_b_addr[1]),
      .ADB6(block_b_addr[2]), .ADB7(block_b_addr[3]), .ADB8(block_b_addr[4]), .ADB9(block_b_addr[5]), .ADB10(block_b_addr[6]),
      .ADB11(block_b_addr[7]), .ADB12(block_b_addr[8]), .ADB13(block_b_addr[9]),
      .CEB(block_b_en), .OCEB(1'b1), .CLKB(clk), .WEB(1'b0), .RSTB(1'b0), .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
      .DOB0(b_data[18 * i + 0]), .DOB1(b_data[18 * i + 1]), .DOB2(b_data[18 * i + 2]),
      .DOB3(b_data[18 * i + 3]), .DOB4(b_data[18 * i + 4]), .DOB5(b_data[18 * i + 5]),
      .DOB6(b_data[18 * i + 6]), .DOB7(b_data[18 * i + 7]), .DOB8(b_data[18 * i + 8]),
      .DOB9(b_data[18 * i + 9]), .DOB10(b_data[18 * i + 10]), .DOB11(b_data[18 * i + 11]),
      .DOB12(b_data[18 * i + 12]), .DOB13(b_data[18 * i + 13]), .DOB14(b_data[18 * i + 14]),
      .DOB15(b_data[18 * i + 15]), .DOB16(b_data[18 * i + 16]), .DOB17(b_data[18 * i + 17])
    );
  end
endmodule
