// Configuration flash controller, SPI mode 0 at SCK = clk / (2 SCK_HALF).
// The host sets the address, length and page buffer through registers and
// starts one command at a time. Erase and program are preceded by a write
// enable and followed by status reads until the flash is ready. A reboot
// drives PROGRAMN only if the last CRC read back matched the expected value
// and nothing was erased or programmed after it.
module flash_ctrl #(
  parameter int SCK_HALF = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_wr,
  input  logic [3:0]  reg_offset,
  input  logic [31:0] reg_data,
  input  logic [3:0]  rd_offset,
  output logic [31:0] rd_data,
  output logic        flash_cs_n,
  output logic        flash_sck,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output logic        programn_drive
);
  import host_pkg::crc32_byte;

  localparam int PHASE = $clog2(2 * SCK_HALF);

  localparam logic [2:0] CMD_READ_ID = 3'd1;
  localparam logic [2:0] CMD_READ    = 3'd2;
  localparam logic [2:0] CMD_ERASE   = 3'd3;
  localparam logic [2:0] CMD_PROGRAM = 3'd4;
  localparam logic [2:0] CMD_CRC     = 3'd5;
  localparam logic [2:0] CMD_REBOOT  = 3'd6;

  localparam logic [7:0] OP_WREN    = 8'h06;
  localparam logic [7:0] OP_RDSR    = 8'h05;
  localparam logic [7:0] OP_READ    = 8'h03;
  localparam logic [7:0] OP_RDID    = 8'h9F;
  localparam logic [7:0] OP_ERASE4K = 8'h20;
  localparam logic [7:0] OP_PROGRAM = 8'h02;

  typedef enum logic [2:0] {IDLE, SETUP, SHIFT, FINISH, GAP} state_t;

  // registers
  logic [23:0] address;
  logic [23:0] length;
  logic [31:0] data;
  logic [31:0] crc;
  logic [31:0] expected;
  logic [5:0]  buffer_index;
  logic        busy;
  logic        crc_done;
  logic        reboot_refused;
  logic        part_ready;
  logic        verified;
  logic [31:0] page [64];
  logic        start;

  assign verified = crc_done && ~crc == expected;
  assign start    = reg_wr && !busy && reg_offset == 4'd0;

  // A command starts a cycle after its write, which keeps the register bus
  // off the many flops that a start sets. Writes come at least six cycles
  // apart, so none can slip in while busy is still low.
  logic       start_q;
  logic [2:0] start_code;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      start_q    <= 1'b0;
      start_code <= '0;
    end else begin
      start_q    <= start;
      start_code <= reg_data[2:0];
    end

  always_ff @(posedge clk)
    if (reg_wr && !busy && reg_offset == 4'd7) page[buffer_index] <= reg_data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      address      <= '0;
      length       <= '0;
      expected     <= '0;
      buffer_index <= '0;
    end else if (reg_wr && !busy) begin
      case (reg_offset)
        4'd1: address      <= reg_data[23:0];
        4'd2: length       <= reg_data[23:0];
        4'd5: expected     <= reg_data;
        4'd6: buffer_index <= reg_data[5:0];
        4'd7: buffer_index <= buffer_index + 1'b1;
        default: ;
      endcase
    end

  always_comb
    case (rd_offset)
      4'd0:    rd_data = {29'd0, reboot_refused, verified, busy};
      4'd1:    rd_data = {8'd0, address};
      4'd2:    rd_data = {8'd0, length};
      4'd3:    rd_data = data;
      4'd4:    rd_data = ~crc;
      4'd5:    rd_data = expected;
      4'd6:    rd_data = {26'd0, buffer_index};
      default: rd_data = '0;
    endcase

  // page buffer read, well ahead of the shifter; the second register keeps
  // the slow block RAM output off the byte select
  logic [7:0]  out_index;
  logic [31:0] page_q;
  logic [31:0] page_word;

  always_ff @(posedge clk) begin
    page_q    <= page[out_index[7:2]];
    page_word <= page_q;
  end

  // SPI sequencing
  logic        miso;
  state_t      state;
  logic [2:0]  command;
  logic [1:0]  step;
  logic [31:0] head;
  logic [2:0]  head_left;
  logic [8:0]  out_left;
  logic [23:0] in_left;
  logic        byte_in;
  logic [7:0]  shift_out;
  logic [6:0]  shift_in;
  logic [7:0]  received;
  logic [2:0]  bit_index;
  logic [PHASE-1:0] phase;
  logic [4:0]  timer;

  localparam logic [1:0] STEP_WRITE_ENABLE = 2'd0;
  localparam logic [1:0] STEP_COMMAND      = 2'd1;
  localparam logic [1:0] STEP_STATUS       = 2'd2;
  localparam logic [1:0] STEP_WAIT_READY   = 2'd3;

  cdc_sync u_miso (.clk(clk), .rst_n(rst_n), .d(flash_miso), .q(miso));

  assign received = {shift_in[6:0], miso};

  // Starts a transaction: opcode, optional address, bytes out of the page
  // buffer, bytes in.
  task automatic begin_transfer(input logic [7:0] opcode, input logic with_address,
                                input logic [8:0] out_bytes, input logic [23:0] in_bytes);
    state     <= SETUP;
    timer     <= '0;
    head      <= {opcode, address};
    head_left <= with_address ? 3'd4 : 3'd1;
    out_left  <= out_bytes;
    in_left   <= in_bytes;
    out_index <= '0;
  endtask

  // first transfer of a command, or its result if it needs no flash access
  task automatic launch(input logic [2:0] code);
    step <= STEP_WRITE_ENABLE;
    case (code)
      CMD_READ_ID: begin_transfer(OP_RDID, 1'b0, 9'd0, 24'd3);
      CMD_READ:    begin_transfer(OP_READ, 1'b1, 9'd0, 24'd4);
      CMD_ERASE, CMD_PROGRAM: begin
        crc_done <= 1'b0;
        begin_transfer(OP_WREN, 1'b0, 9'd0, 24'd0);
      end
      CMD_CRC: begin
        crc_done <= 1'b0;
        crc      <= '1;
        begin_transfer(OP_READ, 1'b1, 9'd0, length);
      end
      CMD_REBOOT: begin
        busy <= 1'b0;
        if (verified) programn_drive <= 1'b1;
        else          reboot_refused <= 1'b1;
      end
      default: busy <= 1'b0;
    endcase
  endtask

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state          <= IDLE;
      command        <= '0;
      step           <= '0;
      busy           <= 1'b0;
      data           <= '0;
      crc            <= '1;
      crc_done       <= 1'b0;
      reboot_refused <= 1'b0;
      part_ready     <= 1'b0;
      programn_drive <= 1'b0;
      head           <= '0;
      head_left      <= '0;
      out_left       <= '0;
      in_left        <= '0;
      out_index      <= '0;
      byte_in        <= 1'b0;
      shift_out      <= '0;
      shift_in       <= '0;
      bit_index      <= '0;
      phase          <= '0;
      timer          <= '0;
      flash_cs_n     <= 1'b1;
      flash_sck      <= 1'b0;
      flash_mosi     <= 1'b0;
    end else begin
      case (state)
        IDLE:
          if (start_q) begin
            command        <= start_code;
            reboot_refused <= 1'b0;
            busy           <= 1'b1;
            // A reset may have cut the status reads of an erase or program
            // that the part goes on with, and a busy part ignores everything
            // but READ STATUS. The first flash access after a reset
            // therefore polls the status until the part is ready.
            if (!part_ready && start_code >= CMD_READ_ID && start_code <= CMD_CRC) begin
              step <= STEP_WAIT_READY;
              begin_transfer(OP_RDSR, 1'b0, 9'd0, 24'd1);
            end else begin
              launch(start_code);
            end
          end

        // CS low, then the next byte or the end of the transaction
        SETUP: begin
          flash_cs_n <= 1'b0;
          flash_sck  <= 1'b0;
          timer      <= timer + 1'b1;
          if (timer == 5'(SCK_HALF)) begin
            phase     <= '0;
            bit_index <= '0;
            state     <= SHIFT;
            if (head_left != '0) begin
              shift_out <= head[31:24];
              head      <= head << 8;
              head_left <= head_left - 1'b1;
              byte_in   <= 1'b0;
            end else if (out_left != '0) begin
              shift_out <= page_word[8*out_index[1:0] +: 8];
              out_index <= out_index + 1'b1;
              out_left  <= out_left - 1'b1;
              byte_in   <= 1'b0;
            end else if (in_left != '0) begin
              shift_out <= 8'h00;
              in_left   <= in_left - 1'b1;
              byte_in   <= 1'b1;
            end else begin
              state <= FINISH;
              timer <= '0;
            end
          end
        end

        SHIFT: begin
          phase <= phase + 1'b1;
          if (phase == '0) begin
            flash_sck  <= 1'b0;
            flash_mosi <= shift_out[7];
          end
          if (phase == PHASE'(SCK_HALF)) flash_sck <= 1'b1;
          if (phase == PHASE'(2 * SCK_HALF - 1)) begin
            phase     <= '0;
            shift_in  <= received[6:0];
            shift_out <= shift_out << 1;
            bit_index <= bit_index + 1'b1;
            if (bit_index == 3'd7) begin
              // whole byte: use it, then go on after half a clock of low SCK
              state <= SETUP;
              timer <= 5'(SCK_HALF);
              if (byte_in) begin
                data <= {received, data[31:8]};
                if (command == CMD_CRC) crc <= crc32_byte(crc, received);
              end
            end
          end
        end

        // SCK low, then CS high for a gap
        FINISH: begin
          flash_sck <= 1'b0;
          timer     <= timer + 1'b1;
          if (timer == 5'(SCK_HALF)) begin
            flash_cs_n <= 1'b1;
            timer      <= '0;
            state      <= GAP;
          end
        end

        default: begin
          timer <= timer + 1'b1;
          if (timer == 5'd16) begin
            state <= IDLE;
            busy  <= 1'b0;
            if (step == STEP_WAIT_READY) begin
              // status after a reset, until the part is ready
              busy <= 1'b1;
              if (data[24]) begin
                begin_transfer(OP_RDSR, 1'b0, 9'd0, 24'd1);
              end else begin
                part_ready <= 1'b1;
                launch(command);
              end
            end else begin
              case (command)
                CMD_READ_ID: data <= {8'd0, data[31:8]};
                CMD_CRC:     crc_done <= 1'b1;
                CMD_ERASE, CMD_PROGRAM: begin
                  // write enable, the command, then status until not busy
                  if (step == STEP_WRITE_ENABLE) begin
                    step <= STEP_COMMAND;
                    busy <= 1'b1;
                    if (command == CMD_ERASE) begin_transfer(OP_ERASE4K, 1'b1, 9'd0, 24'd0);
                    else                      begin_transfer(OP_PROGRAM, 1'b1, 9'd256, 24'd0);
                  end else if (step == STEP_COMMAND || data[24]) begin
                    step <= STEP_STATUS;
                    busy <= 1'b1;
                    begin_transfer(OP_RDSR, 1'b0, 9'd0, 24'd1);
                  end
                end
                default: ;
              endcase
            end
          end
        end
      endcase
    end
endmodule
