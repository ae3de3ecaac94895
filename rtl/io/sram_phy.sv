// NoBL SRAM pin interface
//
// Address and strobes leave from I/O cell registers on clk_sram, and the SRAM
// clock is clk_sram inverted, so the SRAM samples them half a cycle later.
// An ECP5 I/O cell clocks its input, output and tristate registers from one
// net, so every DQ register runs on the read capture clock clk_sram_cap. Write
// data and their enable reach that clock through a falling-edge stage, and
// captured read data return to clk_sram one edge after capture.
module sram_phy
  import d2db_pkg::SRAM_ADDR, d2db_pkg::SRAM_DATA;
#(
  parameter int READ_LATENCY = 1
) (
  input  logic                 clk_sram,
  input  logic                 clk_sram_cap,
  input  logic                 rst_n,

  input  logic                 cmd_valid,
  input  logic                 cmd_write,
  input  logic [SRAM_ADDR-1:0] cmd_addr,
  input  logic [SRAM_DATA-1:0] cmd_data,
  output logic                 rdata_valid,
  output logic [SRAM_DATA-1:0] rdata,

  output logic                 sram_clk,
  output logic [SRAM_ADDR-1:0] sram_a,
  input  logic [SRAM_DATA-1:0] sram_dq_i,
  output logic [SRAM_DATA-1:0] sram_dq_o,
  output logic [SRAM_DATA-1:0] sram_dq_oe_n,
  output logic                 sram_ce_n,
  output logic                 sram_we_n,
  output logic                 sram_adv,
  output logic                 sram_oe_n
);
  // Edge n is the clk_sram edge at which the address register loads. Read
  // data are captured at clk_sram_cap edge n + 2 + READ_LATENCY and reach
  // rdata at clk_sram edge n + 3 + READ_LATENCY.
  localparam int READ_STAGES = 4 + READ_LATENCY;

  // The pin registers have no reset. They follow the command registers, which
  // the reset clears, so a reset never cuts a cycle short at the pins and a
  // write already sampled by the SRAM still gets its data. Configuration
  // presets them to the idle values (OFS1P3BX sets, OFS1P3DX clears).

  // forwarded clock, rising at the falling edge of clk_sram
  ODDRX1F u_clk (.SCLK(clk_sram), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sram_clk));

  // address and strobes
  for (genvar i = 0; i < SRAM_ADDR; i++) begin : g_addr
    OFS1P3DX u_a (.CD(1'b0), .D(cmd_addr[i]), .SP(1'b1), .SCLK(clk_sram), .Q(sram_a[i]));
  end

  OFS1P3BX u_ce (.PD(1'b0), .D(!cmd_valid), .SP(1'b1), .SCLK(clk_sram), .Q(sram_ce_n));
  OFS1P3BX u_we (.PD(1'b0), .D(!cmd_write), .SP(1'b1), .SCLK(clk_sram), .Q(sram_we_n));

  // the part tristates by itself during write data, so OE# stays low
  OFS1P3BX u_oe (.PD(1'b0), .D(1'b0), .SP(1'b1), .SCLK(clk_sram), .Q(sram_oe_n));

  // ADV/LD# stays low because every access loads a new address
  OFS1P3DX u_adv (.CD(1'b0), .D(1'b0), .SP(1'b1), .SCLK(clk_sram), .Q(sram_adv));

  // write data towards clk_sram_cap edge n + 2, with power-up values in
  // place of a reset
  /* verilator lint_off PROCASSINIT */
  logic                 write_1      = 1'b0;
  logic [SRAM_DATA-1:0] data_1       = '0;
  logic [SRAM_DATA-1:0] data_2       = '0;
  logic [SRAM_DATA-1:0] data_fall    = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_sram) begin
    write_1 <= cmd_valid && cmd_write;
    data_1  <= cmd_data;
    data_2  <= data_1;
  end

  // The falling edge gives the clk_sram to clk_sram_cap transfer half a
  // cycle plus the capture phase for setup and half a cycle less that phase
  // for hold, whatever phase within the first half cycle is chosen.
  always_ff @(negedge clk_sram)
    data_fall <= data_2;

  // The output enable has a register per three DQ pins on the rising edge
  // and one per pin on the falling edge, so that each sits beside its pins.
  // A single falling-edge register for all 36 reached the far pins 0.3 ns
  // too late for the capture clock, and the pins of a nine-pin group span
  // 20 rows. Synthesis would merge the copies, hence keep.
  localparam int GROUP = 3;

  logic [SRAM_DATA/GROUP-1:0] drive_n_2;

  for (genvar g = 0; g < SRAM_DATA / GROUP; g++) begin : g_drive
    /* verilator lint_off PROCASSINIT */
    logic drive_n = 1'b1;
    /* verilator lint_on PROCASSINIT */

    (* keep *)
    always_ff @(posedge clk_sram)
      drive_n <= !write_1;

    assign drive_n_2[g] = drive_n;
  end

  // DQ cells, all on clk_sram_cap
  logic [SRAM_DATA-1:0] captured;

  for (genvar i = 0; i < SRAM_DATA; i++) begin : g_dq
    /* verilator lint_off PROCASSINIT */
    logic drive_n_fall = 1'b1;
    /* verilator lint_on PROCASSINIT */

    (* keep *)
    always_ff @(negedge clk_sram)
      drive_n_fall <= drive_n_2[i / GROUP];

    OFS1P3DX u_o (.CD(1'b0), .D(data_fall[i]), .SP(1'b1), .SCLK(clk_sram_cap), .Q(sram_dq_o[i]));
    OFS1P3BX u_t (.PD(1'b0), .D(drive_n_fall), .SP(1'b1), .SCLK(clk_sram_cap), .Q(sram_dq_oe_n[i]));
    IFS1P3DX u_i (.CD(1'b0), .D(sram_dq_i[i]), .SP(1'b1), .SCLK(clk_sram_cap), .Q(captured[i]));
  end

  // read data back on clk_sram
  logic [READ_STAGES-1:0] read_pipe;

  always_ff @(posedge clk_sram or negedge rst_n)
    if (!rst_n) read_pipe <= '0;
    else        read_pipe <= {read_pipe[READ_STAGES-2:0], cmd_valid && !cmd_write};

  always_ff @(posedge clk_sram)
    rdata <= captured;

  assign rdata_valid = read_pipe[READ_STAGES-1];
endmodule
