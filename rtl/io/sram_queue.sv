// SRAM request ordering, read credits and issue
//
// Writes and reads from the core are merged, in the order they are accepted,
// into one request FIFO that crosses to the sram domain. There every request
// is issued to the phy in that order at one per clock, except that a read
// never directly follows a write (bus turnaround). Read data return through
// a response FIFO whose space the core side reserves before it accepts a
// read, so the sram side never waits for room.
module sram_queue
  import d2db_pkg::SRAM_ADDR, d2db_pkg::SRAM_DATA;
#(
  parameter int REQ_ADDR     = 4,   // request FIFO, 2^n entries
  parameter int RSP_ADDR     = 5,   // response FIFO, 2^n entries and read credits
  parameter int READ_LATENCY = 1,   // SRAM edges from a read to its data edge

  // With read data after the first edge the SRAM starts driving before our
  // write data have left the bus, so a read waits a cycle after a write.
  // With read data after the second edge it is the other way round.
  parameter bit GAP_WRITE_READ = READ_LATENCY == 1,
  parameter bit GAP_READ_WRITE = READ_LATENCY == 2
) (
  input  logic                 clk_core,
  input  logic                 rst_core_n,
  input  logic                 clk_sram,
  input  logic                 rst_sram_n,
  input  logic                 arst_core_n,
  input  logic                 arst_sram_n,

  // core side
  input  logic                 wr_valid,
  output logic                 wr_ready,
  input  logic [SRAM_ADDR-1:0] wr_addr,
  input  logic [SRAM_DATA-1:0] wr_data,
  input  logic                 rd_valid,
  output logic                 rd_ready,
  input  logic [SRAM_ADDR-1:0] rd_addr,
  output logic                 rsp_valid,
  input  logic                 rsp_ready,
  output logic [SRAM_DATA-1:0] rsp_data,
  output logic                 sram_up,

  // phy side, sram domain
  output logic                 sram_live_n,
  output logic                 cmd_valid,
  output logic                 cmd_write,
  output logic [SRAM_ADDR-1:0] cmd_addr,
  output logic [SRAM_DATA-1:0] cmd_data,
  input  logic                 rdata_valid,
  input  logic [SRAM_DATA-1:0] rdata
);
  localparam int REQ_WIDTH = 1 + SRAM_ADDR + SRAM_DATA;
  localparam int CREDITS   = 1 << RSP_ADDR;

  // Both sides come out of reset only when neither domain is in reset, the
  // same rule by which the FIFOs flush, so no stale request or response
  // survives a reset of one domain alone. sram_up has its own synchronizer,
  // which sits by band control, and the one for our own flops drives resets
  // only.
  logic both_n;
  logic core_live_n;

  // The live synchronizers take the raw requests of both domains, which no
  // clock launches, so their clears are not timed paths from the domain
  // synchronizers across the die. They release within a cycle of rst_*_n,
  // and a side whose own flops are still in reset moves nothing.
  assign both_n = arst_core_n & arst_sram_n;

  reset_sync u_core_live (.clk(clk_core), .arst_n(both_n), .rst_n(core_live_n));
  reset_sync u_core_up   (.clk(clk_core), .arst_n(both_n), .rst_n(sram_up));
  reset_sync u_sram_live (.clk(clk_sram), .arst_n(both_n), .rst_n(sram_live_n));

  // merge in acceptance order
  logic                 req_ready;
  logic                 req_valid;
  logic [REQ_WIDTH-1:0] req_data;
  logic [RSP_ADDR:0]    outstanding;
  logic [RSP_ADDR:0]    outstanding_next;
  logic                 credit;
  logic                 read_turn;
  logic                 write_go;
  logic                 read_go;
  logic                 rsp_pop;

  assign write_go = wr_valid && (!rd_valid || !credit || !read_turn);
  assign read_go  = rd_valid && credit && (!wr_valid || read_turn);

  assign wr_ready  = req_ready && write_go;
  assign rd_ready  = req_ready && read_go;
  assign req_valid = write_go || read_go;
  assign req_data  = read_go ? {1'b0, rd_addr, {SRAM_DATA{1'b0}}}
                             : {1'b1, wr_addr, wr_data};
  assign rsp_pop   = rsp_valid && rsp_ready;

  // The count one up and one down, and whether it is one short of full,
  // come from the register alone, so that the read taken and the response
  // popped, both late in the cycle, only select. credit is outstanding !=
  // CREDITS: a read alone makes it outstanding != CREDITS - 1, a response
  // alone sets it, and both or neither keep it.
  logic                 read_taken;
  logic [RSP_ADDR:0]    count_up;
  logic [RSP_ADDR:0]    count_down;
  logic                 short_of_last;

  assign read_taken    = rd_ready && rd_valid;
  assign count_up      = outstanding + 1'b1;
  assign count_down    = outstanding - 1'b1;
  assign short_of_last = outstanding != CREDITS[RSP_ADDR:0] - 1'b1;

  always_comb
    case ({read_taken, rsp_pop})
      2'b10:   outstanding_next = count_up;
      2'b01:   outstanding_next = count_down;
      default: outstanding_next = outstanding;
    endcase

  always_ff @(posedge clk_core or negedge core_live_n)
    if (!core_live_n) begin
      read_turn   <= 1'b0;
      outstanding <= '0;
      credit      <= 1'b1;
    end else begin
      if (req_ready && wr_valid && rd_valid && credit)
        read_turn <= !read_turn;
      outstanding <= outstanding_next;
      if (read_taken && !rsp_pop)      credit <= short_of_last;
      else if (rsp_pop && !read_taken) credit <= 1'b1;
    end

  // crossings
  logic                 issue_valid;
  logic                 issue_ready;
  logic [REQ_WIDTH-1:0] issue_data;
  logic                 rsp_in_ready;

  // levels are not needed, credits bound the response FIFO
  /* verilator lint_off UNUSEDSIGNAL */
  logic [REQ_ADDR:0]    req_level;
  logic [RSP_ADDR:0]    rsp_level;
  /* verilator lint_on UNUSEDSIGNAL */

  async_fifo #(.WIDTH(REQ_WIDTH), .ADDR(REQ_ADDR)) u_req (
    .wr_clk  (clk_core),
    .wr_rst_n(rst_core_n),
    .wr_valid(req_valid),
    .wr_ready(req_ready),
    .wr_data (req_data),
    .wr_level(req_level),
    .rd_clk  (clk_sram),
    .rd_rst_n(rst_sram_n),
    .rd_valid(issue_valid),
    .rd_ready(issue_ready),
    .rd_data (issue_data)
  );

  async_fifo #(.WIDTH(SRAM_DATA), .ADDR(RSP_ADDR)) u_rsp (
    .wr_clk  (clk_sram),
    .wr_rst_n(rst_sram_n),
    .wr_valid(rdata_valid),
    .wr_ready(rsp_in_ready),
    .wr_data (rdata),
    .wr_level(rsp_level),
    .rd_clk  (clk_core),
    .rd_rst_n(rst_core_n),
    .rd_valid(rsp_valid),
    .rd_ready(rsp_ready),
    .rd_data (rsp_data)
  );

  // issue with turnaround
  logic issue_write;
  logic last_write;
  logic last_read;
  logic blocked;

  assign issue_write = issue_data[REQ_WIDTH-1];
  assign blocked     = (GAP_WRITE_READ && last_write && !issue_write)
                    || (GAP_READ_WRITE && last_read && issue_write);
  assign issue_ready = !blocked;

  always_ff @(posedge clk_sram or negedge sram_live_n)
    if (!sram_live_n) begin
      cmd_valid  <= 1'b0;
      cmd_write  <= 1'b0;
      last_write <= 1'b0;
      last_read  <= 1'b0;
    end else begin
      cmd_valid  <= issue_valid && issue_ready;
      cmd_write  <= issue_valid && issue_ready && issue_write;
      last_write <= issue_valid && issue_ready && issue_write;
      last_read  <= issue_valid && issue_ready && !issue_write;
    end

  // Address and data mean nothing while cmd_valid is low, so they take no
  // reset. They power up at zero, which keeps the address pins low until the
  // first command.
  /* verilator lint_off PROCASSINIT */
  logic [SRAM_ADDR-1:0] addr_held = '0;
  logic [SRAM_DATA-1:0] data_held = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_sram)
    if (issue_valid && issue_ready) begin
      addr_held <= issue_data[SRAM_DATA +: SRAM_ADDR];
      data_held <= issue_data[SRAM_DATA-1:0];
    end

  assign cmd_addr = addr_held;
  assign cmd_data = data_held;

`ifndef SYNTHESIS
  always_ff @(posedge clk_core)
    if (core_live_n && credit != (outstanding != CREDITS[RSP_ADDR:0]))
      $error("sram_queue: credit does not match the outstanding count");

  // credits make this impossible; a hit means lost read data
  always_ff @(posedge clk_sram)
    if (rdata_valid && !rsp_in_ready)
      $error("sram_queue: read data arrived with the response FIFO full");
`endif
endmodule
