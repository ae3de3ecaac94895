// Reply builder. It writes whole frames into the transmit FIFO, from the
// destination address to the end of the payload: REG_REPLY from the addresses
// that the parser hands over, REFUSED, and STATUS, which is sent every
// STATUS_PERIOD microseconds and on request. Register values come through the
// read port of the register file. A frame that is cut by a FIFO flush is
// abandoned.
module tx_build
  import d2db_pkg::*;
  import host_pkg::*;
#(
  parameter int CLK_KHZ = 125000
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] board_mac,
  input  logic [47:0] host_mac,
  input  logic [31:0] status_period,

  // from the parser
  input  logic        rep_valid,
  output logic        rep_ready,
  input  logic [15:0] rep_addr,
  input  logic        rep_last,
  input  logic        ref_valid,
  output logic        ref_ready,
  input  logic [7:0]  ref_type,
  input  logic [7:0]  ref_reason,
  input  logic [15:0] ref_hfn,
  input  logic        status_request,

  // STATUS fields
  input  logic [15:0] last_hfn,
  input  logic [7:0]  free_slots,
  input  logic [7:0]  flags,
  input  logic [15:0] expected_band,
  input  logic [15:0] band_states,

  // register reads
  output logic        rd_en,
  output logic [15:0] rd_addr,
  input  logic        rd_valid,
  input  logic [31:0] rd_data,

  // transmit FIFO
  input  logic        fifo_live,
  output logic        fifo_valid,
  input  logic        fifo_ready,
  output logic [7:0]  fifo_data,
  output logic        fifo_last
);
  // microsecond tick and status period
  localparam int TICK_BITS = $clog2(CLK_KHZ + 1000);

  logic [TICK_BITS-1:0] tick_acc;
  logic                 tick;
  logic [31:0]          period_count;
  logic                 status_pending;
  logic                 status_due;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      tick_acc <= '0;
      tick     <= 1'b0;
    end else if (tick_acc >= TICK_BITS'(CLK_KHZ - 1000)) begin
      tick_acc <= tick_acc + TICK_BITS'(1000) - TICK_BITS'(CLK_KHZ);
      tick     <= 1'b1;
    end else begin
      tick_acc <= tick_acc + TICK_BITS'(1000);
      tick     <= 1'b0;
    end

  // The count runs one ahead of the ticks seen, so the compare needs no adder
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      period_count <= 32'd1;
      status_due   <= 1'b0;
    end else begin
      status_due <= 1'b0;
      if (status_period == '0) begin
        period_count <= 32'd1;
      end else if (tick) begin
        if (period_count >= status_period) begin
          period_count <= 32'd1;
          status_due   <= 1'b1;
        end else begin
          period_count <= period_count + 1'b1;
        end
      end
    end

  // Frame sequencing. Every field of a frame is loaded into one shift
  // register and sent from its low byte, so the FIFO data comes from a
  // single flop per bit. A field is chosen in one cycle and loaded in the
  // next (LOAD), which keeps the choice off the enables of the 176 flops.
  typedef enum logic [2:0] {IDLE, SEND, NEXT, STATUS_READ, WAIT_WORD, REPLY_ENTRY, DRAIN, LOAD} state_t;
  typedef enum logic [2:0] {P_HEAD, P_REFUSE, P_FIXED, P_COUNTER, P_ADDR, P_WORD} field_t;

  state_t       state;
  field_t       field;
  logic [7:0]   msg_type;
  logic         reply_frame;
  logic [175:0] out_shift;
  logic [4:0]   out_count;
  logic         out_one;
  logic         out_final;
  logic         refusing;
  logic [6:0]   counter;
  logic [15:0]  frame_number;
  logic         entry_last;
  logic [31:0]  word;
  logic         word_ready;
  logic         room;
  logic [175:0] header;

  assign room = !fifo_valid || fifo_ready;

  // destination, source, EtherType and message header, first byte lowest
  assign header = {32'd0, frame_number[15:8], frame_number[7:0], 8'h00, msg_type,
                   ETHERTYPE[7:0], ETHERTYPE[15:8],
                   board_mac[7:0], board_mac[15:8], board_mac[23:16], board_mac[31:24],
                   board_mac[39:32], board_mac[47:40],
                   host_mac[7:0], host_mac[15:8], host_mac[23:16], host_mac[31:24],
                   host_mac[39:32], host_mac[47:40]};

  task automatic load(input field_t f, input logic [4:0] n, input logic last);
    state     <= LOAD;
    field     <= f;
    out_count <= n;
    out_one   <= n == 5'd1;
    out_final <= last;
    refusing  <= f == P_REFUSE;
  endtask

  assign rep_ready = state == DRAIN || (state == REPLY_ENTRY && fifo_live);
  assign ref_ready = state == SEND && refusing && room && out_one && fifo_live;

  // Shift register. Its 176 flops are enabled in four groups, each from its
  // own kept copy of the LOAD and SEND states, and the copies follow the
  // next-state terms below rather than the state register. A flushed frame
  // may shift or load here, which does no harm because every frame starts
  // with a full load.
  localparam int GROUPS = 4;
  localparam int GROUP_BITS = 176 / GROUPS;

  logic               load_next;
  logic [175:0]       shifted;
  logic [GROUPS-1:0]  load_copy;
  logic [GROUPS-1:0]  send_copy;
  logic [175:0]       field_value;

  assign shifted   = out_shift >> 8;
  assign load_next = fifo_live && (
      (state == NEXT && field == P_HEAD && !reply_frame)
   || (state == WAIT_WORD && (field == P_HEAD || word_ready))
   || (state == REPLY_ENTRY && rep_valid));

  // the REFUSED and the fixed STATUS fields are taken in LOAD, one cycle
  // after they were chosen, while the parser still holds them
  always_comb
    case (field)
      P_HEAD:   field_value = header;
      P_REFUSE: field_value = {144'd0, ref_hfn, ref_reason, ref_type};
      P_FIXED:  field_value = {112'd0, band_states, expected_band, flags, free_slots, last_hfn};
      P_ADDR:   field_value = {160'd0, rd_addr};
      default:  field_value = {144'd0, word};
    endcase

  for (genvar g = 0; g < GROUPS; g++) begin : g_shift
    (* keep *) always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        load_copy[g] <= 1'b0;
        send_copy[g] <= 1'b0;
      end else begin
        load_copy[g] <= load_next;
        send_copy[g] <= fifo_live && (load_copy[g] || (send_copy[g] && !(room && out_one)));
      end

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)                      out_shift[g*GROUP_BITS +: GROUP_BITS] <= '0;
      else if (load_copy[g])           out_shift[g*GROUP_BITS +: GROUP_BITS] <= field_value[g*GROUP_BITS +: GROUP_BITS];
      else if (send_copy[g] && room)   out_shift[g*GROUP_BITS +: GROUP_BITS] <= shifted[g*GROUP_BITS +: GROUP_BITS];
  end

  // FIFO byte, written where the state machine sends one
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fifo_data <= '0;
      fifo_last <= 1'b0;
    end else if (send_copy[0] && room && fifo_live) begin
      fifo_data <= out_shift[7:0];
      fifo_last <= out_final && out_one;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state          <= IDLE;
      field          <= P_HEAD;
      msg_type       <= '0;
      reply_frame    <= 1'b0;
      out_count      <= '0;
      out_one        <= 1'b0;
      out_final      <= 1'b0;
      refusing       <= 1'b0;
      counter        <= '0;
      frame_number   <= '0;
      entry_last     <= 1'b0;
      word           <= '0;
      word_ready     <= 1'b0;
      status_pending <= 1'b1;
      rd_en          <= 1'b0;
      rd_addr        <= '0;
      fifo_valid     <= 1'b0;
    end else begin
      rd_en <= 1'b0;
      if (status_request || status_due) status_pending <= 1'b1;
      if (rd_valid) begin
        word       <= rd_data;
        word_ready <= 1'b1;
      end
      if (fifo_ready) fifo_valid <= 1'b0;

      if (state == DRAIN) begin
        if (rep_valid && rep_last) state <= IDLE;
      end else if (!fifo_live && state != IDLE) begin
        // Flushed under the frame. A refusal stays queued and a status is
        // asked for again, but the rest of a reply is taken and dropped.
        fifo_valid <= 1'b0;
        if (msg_type == MSG_REG_REPLY && !entry_last) state <= DRAIN;
        else                                          state <= IDLE;
        if (msg_type == MSG_STATUS) status_pending <= 1'b1;
      end else begin
        case (state)
          IDLE:
            if (fifo_live && (rep_valid || ref_valid || status_pending)) begin
              entry_last   <= 1'b0;
              counter      <= '0;
              frame_number <= frame_number + 1'b1;
              reply_frame  <= rep_valid;
              if (rep_valid)      msg_type <= MSG_REG_REPLY;
              else if (ref_valid) msg_type <= MSG_REFUSED;
              else                msg_type <= MSG_STATUS;
              if (!rep_valid && !ref_valid) status_pending <= 1'b0;
              // the header picks up the new type and number next cycle
              state <= WAIT_WORD;
              field <= P_HEAD;
            end

          SEND:
            if (room) begin
              fifo_valid <= 1'b1;
              out_count  <= out_count - 1'b1;
              out_one    <= out_count == 5'd2;
              if (out_one) state <= NEXT;
            end

          // the field after the one just sent; a cycle of its own keeps the
          // load multiplexer away from the FIFO handshake
          NEXT:
            case (field)
              P_HEAD:
                case (msg_type)
                  MSG_REG_REPLY: state <= REPLY_ENTRY;
                  MSG_REFUSED:   load(P_REFUSE, 5'd4, 1'b1);
                  default:       load(P_FIXED, 5'd8, 1'b0);
                endcase
              P_FIXED:   state <= STATUS_READ;
              P_COUNTER: begin
                counter <= counter + 1'b1;
                if (out_final) state <= IDLE;
                else           state <= STATUS_READ;
              end
              P_ADDR:    state <= WAIT_WORD;
              P_WORD:
                if (entry_last) state <= IDLE;
                else            state <= REPLY_ENTRY;
              default:   state <= IDLE;
            endcase

          STATUS_READ: begin
            rd_en      <= 1'b1;
            rd_addr    <= REG_COUNTERS + {9'd0, counter};
            word_ready <= 1'b0;
            state      <= WAIT_WORD;
          end

          WAIT_WORD:
            if (field == P_HEAD) begin
              load(P_HEAD, 5'd22, 1'b0);
            end else if (word_ready) begin
              if (msg_type == MSG_STATUS)
                load(P_COUNTER, 5'd4, counter == 7'(STATUS_COUNTERS - 1));
              else
                load(P_WORD, 5'd4, entry_last);
            end

          REPLY_ENTRY:
            if (rep_valid) begin
              rd_en      <= 1'b1;
              rd_addr    <= rep_addr;
              word_ready <= 1'b0;
              entry_last <= rep_last;
              load(P_ADDR, 5'd2, 1'b0);
            end

          LOAD: state <= SEND;

          default: ;
        endcase
      end
    end
endmodule
