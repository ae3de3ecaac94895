// Message parser. It reads each frame of the receive buffer byte by byte,
// checks the payload length against the message type and count, and then
// carries the message out: register writes, register reads handed to the
// reply builder, table load steps through the table loader, and band
// messages as tokens to band_ctrl. The slot is freed when the message is
// done, and at most one REFUSED reply is sent per message. A CONTROL entry
// waits for the register file to say whether it was carried out.
module msg_parse
  import d2db_pkg::*;
  import host_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // receive buffer
  input  logic         frame_valid,
  input  logic [10:0]  frame_length,
  output logic         frame_release,
  input  logic         byte_valid,
  output logic         byte_ready,
  input  logic [7:0]   byte_data,

  // register writes
  output logic         reg_wr_en,
  output logic [15:0]  reg_wr_addr,
  output logic [31:0]  reg_wr_data,

  // table loader
  output logic         begin_req,
  output logic         end_req,
  output logic [31:0]  end_count,
  output logic [31:0]  end_crc,
  output logic         table_req,
  output logic [7:0]   table_type,
  output logic [7:0]   table_iw,
  output logic [7:0]   table_iu,
  output logic [7:0]   table_count,
  output logic         setting_req,
  input  logic         ans_valid,
  input  logic         ans_ok,
  input  logic [7:0]   ans_reason,
  output logic         crc_drop,
  output logic         crc_byte_en,
  output logic [7:0]   crc_byte,
  output logic         crc_keep,
  output logic         word_valid,
  output logic [143:0] word_data,

  // replies
  output logic         rep_valid,
  input  logic         rep_ready,
  output logic [15:0]  rep_addr,
  output logic         rep_last,
  output logic         ref_valid,
  input  logic         ref_ready,
  output logic [7:0]   ref_type,
  output logic [7:0]   ref_reason,
  output logic [15:0]  ref_hfn,
  output logic         status_request,
  output logic [47:0]  host_mac,

  // band messages
  output logic         bm_valid,
  input  logic         bm_ready,
  output logic [2:0]   bm_kind,
  output logic [15:0]  bm_band,
  output logic [15:0]  bm_seq,
  output logic [15:0]  bm_hfn,
  output logic [127:0] bm_data,

  // events
  output logic         ev_length_error,
  output logic         ev_dropped,
  output logic         ev_refused
);
  localparam int MAX_READS   = 248;
  localparam int MAX_RECORDS = 90;

  // Residues mod 3. Because 16 = 1 mod 3, a number and the sum of its
  // nibbles leave the same residue.
  function automatic logic [1:0] mod3_nibble(input logic [3:0] v);
    return 2'(v % 4'd3);
  endfunction

  function automatic logic [1:0] mod3_sum(input logic [1:0] a, input logic [1:0] b, input logic [1:0] c);
    logic [2:0] t;
    t = {1'b0, a} + {1'b0, b} + {1'b0, c};
    return t >= 3'd6 ? 2'(t - 3'd6) : t >= 3'd3 ? 2'(t - 3'd3) : t[1:0];
  endfunction

  typedef enum logic [4:0] {
    S_IDLE, S_HEAD, S_DISPATCH, S_WRITE_ADDR, S_WRITE_DATA, S_WRITE_WAIT, S_READ_ADDR, S_READ_PUSH,
    S_TABLE_HEAD, S_TABLE_NEED, S_TABLE_CHECK, S_TABLE_WORD, S_LOAD_END_BODY, S_ANSWER,
    S_FIG_HEAD, S_FIG_CHECK, S_FIG_TOKEN, S_RECORD, S_BAND_END_BODY, S_TOKEN, S_REFUSE, S_DONE
  } state_t;

  localparam int K_WRITE      = 0;
  localparam int K_READ       = 1;
  localparam int K_TABLE      = 2;
  localparam int K_LOAD_BEGIN = 3;
  localparam int K_LOAD_END   = 4;
  localparam int K_BAND_BEGIN = 5;
  localparam int K_FIGURES    = 6;
  localparam int K_BAND_END   = 7;

  state_t       state;
  logic [7:0]   kind;
  logic [10:0]  length;
  logic [10:0]  remaining;
  logic [7:0]   items;
  logic [143:0] shift;
  logic [7:0]   msg_type;
  logic [15:0]  hfn;
  logic [15:0]  band;
  logic [15:0]  seq;
  logic         refused;
  logic [7:0]   refuse_why;
  logic         entry_setting;
  logic         entry_control;
  logic         entry_last;
  logic         entry_ok;
  logic         entry_answered;
  logic [15:0]  entry_addr;
  logic         status_after;
  logic         more_records;
  logic         figure_ok;
  logic [7:0]   ans_reason_held;
  logic [12:0]  table_need;

  // Byte collector. The state machine asks for a unit of n bytes, and the
  // collector shifts them in and raises unit_done, a flop, in the cycle
  // after the last one, so no byte count reaches the state logic.
  logic         collecting;
  logic [4:0]   left;
  logic         last_byte;
  logic         unit_done;
  logic         take;

  assign byte_ready    = collecting;
  assign take          = byte_valid && collecting;
  assign frame_release = state == S_DONE;

  task automatic collect(input logic [4:0] n);
    collecting <= 1'b1;
    left       <= n - 1'b1;
    last_byte  <= n == 5'd1;
  endtask

  // Body length checks. The ones that need only the payload length are
  // worked out over the cycles of the header, in steps of one register
  // each, and the table size gets a cycle of its own.
  logic [10:0] body;
  logic        minimum;
  logic [5:0]  body_residues;
  logic        write_length_ok;
  logic        read_odd;
  logic        read_long;
  logic        empty_ok;
  logic        end8_ok;
  logic        end12_ok;
  logic        table_length_ok;
  logic        figure_length_ok;
  logic [15:0] figure_count;
  logic [12:0] figure_need;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      body            <= '0;
      minimum         <= 1'b0;
      body_residues   <= '0;
      write_length_ok <= 1'b0;
      read_odd        <= 1'b0;
      read_long       <= 1'b0;
      empty_ok        <= 1'b0;
      end8_ok         <= 1'b0;
      end12_ok        <= 1'b0;
    end else if (state == S_HEAD) begin
      body            <= length - 11'd8;
      minimum         <= length == 11'(MIN_PAYLOAD);
      body_residues   <= {mod3_nibble({1'b0, body[10:8]}), mod3_nibble(body[7:4]), mod3_nibble(body[3:0])};
      write_length_ok <= minimum || (!body[0] &&
                         mod3_sum(body_residues[5:4], body_residues[3:2], body_residues[1:0]) == 2'd0);
      read_odd        <= body[0];
      read_long       <= body[10:1] > 10'(MAX_READS);
      empty_ok        <= minimum || body == 11'd0;
      end8_ok         <= minimum || body == 11'd8;
      end12_ok        <= minimum || body == 11'd12;
    end

  assign table_length_ok  = minimum ? table_need <= 13'd38 : table_need == {2'd0, body};
  assign figure_count     = shift[127:112];
  assign figure_need      = {2'd0, figure_count[6:0], 4'd4};
  assign figure_length_ok = figure_count <= 16'(MAX_RECORDS) &&
                            (minimum ? figure_need <= 13'd38 : figure_need == {2'd0, body});

  // end-of-run flags, a cycle behind their counters, which is safe because a
  // counter never changes in two cycles in a row
  logic rem_below12;
  logic rem_two;
  logic items_one;
  logic items_zero;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rem_below12 <= 1'b0;
      rem_two     <= 1'b0;
      items_one   <= 1'b0;
      items_zero  <= 1'b0;
    end else begin
      rem_below12 <= remaining < 11'd12;
      rem_two     <= remaining == 11'd2;
      items_one   <= items == 8'd1;
      items_zero  <= items == 8'd0;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state           <= S_IDLE;
      collecting      <= 1'b0;
      left            <= '0;
      last_byte       <= 1'b0;
      unit_done       <= 1'b0;
      shift           <= '0;
      length          <= '0;
      remaining       <= '0;
      items           <= '0;
      table_need      <= '0;
      msg_type        <= '0;
      kind            <= '0;
      hfn             <= '0;
      band            <= '0;
      seq             <= '0;
      refused         <= 1'b0;
      refuse_why      <= '0;
      entry_setting   <= 1'b0;
      entry_control   <= 1'b0;
      entry_last      <= 1'b0;
      entry_ok        <= 1'b0;
      entry_answered  <= 1'b0;
      entry_addr      <= '0;
      status_after    <= 1'b0;
      more_records    <= 1'b0;
      figure_ok       <= 1'b0;
      host_mac        <= '1;
      reg_wr_en       <= 1'b0;
      reg_wr_addr     <= '0;
      reg_wr_data     <= '0;
      begin_req       <= 1'b0;
      end_req         <= 1'b0;
      end_count       <= '0;
      end_crc         <= '0;
      table_req       <= 1'b0;
      table_type      <= '0;
      table_iw        <= '0;
      table_iu        <= '0;
      table_count     <= '0;
      setting_req     <= 1'b0;
      word_valid      <= 1'b0;
      rep_valid       <= 1'b0;
      rep_addr        <= '0;
      rep_last        <= 1'b0;
      ref_valid       <= 1'b0;
      ref_type        <= '0;
      ref_reason      <= '0;
      ref_hfn         <= '0;
      status_request  <= 1'b0;
      bm_valid        <= 1'b0;
      bm_kind         <= '0;
      bm_data         <= '0;
      ev_length_error <= 1'b0;
      ev_dropped      <= 1'b0;
      ev_refused      <= 1'b0;
    end else begin
      reg_wr_en       <= 1'b0;
      begin_req       <= 1'b0;
      end_req         <= 1'b0;
      table_req       <= 1'b0;
      setting_req     <= 1'b0;
      word_valid      <= 1'b0;
      status_request  <= 1'b0;
      ev_length_error <= 1'b0;
      ev_dropped      <= 1'b0;
      ev_refused      <= 1'b0;
      if (ans_valid) begin
        entry_answered <= 1'b1;
        entry_ok       <= ans_ok;
      end

      // collector
      unit_done <= take && last_byte;
      if (take) begin
        shift      <= {byte_data, shift[143:8]};
        left       <= left - 1'b1;
        last_byte  <= left == 5'd1;
        if (last_byte) collecting <= 1'b0;
      end

      case (state)
        S_IDLE:
          if (frame_valid) begin
            state        <= S_HEAD;
            length       <= frame_length;
            refused      <= 1'b0;
            status_after <= 1'b0;
            collect(5'd16);
          end

        // Source address, EtherType and message header. The header is in the
        // shift register with byte k at bits 8k+23:8k+16, and the type is
        // decoded here so that the dispatch reads single flops.
        S_HEAD:
          if (unit_done) begin
            host_mac <= {shift[23:16], shift[31:24], shift[39:32], shift[47:40],
                         shift[55:48], shift[63:56]};
            msg_type <= shift[87:80];
            hfn      <= shift[111:96];
            band     <= shift[127:112];
            seq      <= shift[143:128];
            kind     <= '0;
            case (shift[87:80])
              MSG_REG_WRITE:   kind[K_WRITE]      <= 1'b1;
              MSG_REG_READ:    kind[K_READ]       <= 1'b1;
              MSG_TABLE_WRITE: kind[K_TABLE]      <= 1'b1;
              MSG_LOAD_BEGIN:  kind[K_LOAD_BEGIN] <= 1'b1;
              MSG_LOAD_END:    kind[K_LOAD_END]   <= 1'b1;
              MSG_BAND_BEGIN:  kind[K_BAND_BEGIN] <= 1'b1;
              MSG_FIGURES:     kind[K_FIGURES]    <= 1'b1;
              MSG_BAND_END:    kind[K_BAND_END]   <= 1'b1;
              default: ;
            endcase
            state <= S_DISPATCH;
          end

        S_DISPATCH: begin
          remaining      <= body;
          entry_answered <= 1'b0;
          state          <= S_DONE;
          case (1'b1)
            kind[K_WRITE]:
              if (!write_length_ok) begin
                ev_length_error <= 1'b1;
              end else begin
                state <= S_WRITE_ADDR;
                collect(5'd2);
              end

            kind[K_READ]:
              if (read_odd) begin
                ev_length_error <= 1'b1;
              end else if (read_long) begin
                refuse_why <= WHY_TOO_LONG;
                state      <= S_REFUSE;
              end else begin
                state <= S_READ_ADDR;
                collect(5'd2);
              end

            kind[K_TABLE]: begin
              state <= S_TABLE_HEAD;
              collect(5'd4);
            end

            kind[K_LOAD_BEGIN]:
              if (empty_ok) begin
                begin_req <= 1'b1;
                state     <= S_ANSWER;
              end else begin
                ev_length_error <= 1'b1;
              end

            kind[K_LOAD_END]:
              if (end8_ok) begin
                state <= S_LOAD_END_BODY;
                collect(5'd8);
              end else begin
                ev_length_error <= 1'b1;
              end

            kind[K_BAND_BEGIN]: begin
              state        <= S_TOKEN;
              more_records <= 1'b0;
              bm_valid     <= 1'b1;
              if (empty_ok) begin
                bm_kind <= BM_BEGIN;
              end else begin
                bm_kind         <= BM_TRUNC;
                ev_length_error <= 1'b1;
              end
            end

            kind[K_FIGURES]: begin
              state <= S_FIG_HEAD;
              collect(5'd4);
            end

            kind[K_BAND_END]: begin
              status_after <= 1'b1;
              if (end12_ok) begin
                state <= S_BAND_END_BODY;
                collect(5'd12);
              end else begin
                state           <= S_TOKEN;
                more_records    <= 1'b0;
                bm_valid        <= 1'b1;
                bm_kind         <= BM_TRUNC;
                ev_length_error <= 1'b1;
              end
            end

            default:
              ev_dropped <= 1'b1;
          endcase
        end

        // REG_WRITE entries: address 2, data 4
        S_WRITE_ADDR:
          if (unit_done) begin
            entry_addr     <= shift[143:128];
            entry_setting  <= shift[143:133] == REG_SETTINGS[15:5];
            entry_control  <= shift[143:128] == REG_CONTROL;
            setting_req    <= shift[143:133] == REG_SETTINGS[15:5];
            entry_answered <= 1'b0;
            state          <= S_WRITE_DATA;
            collect(5'd4);
          end

        S_WRITE_DATA:
          if (unit_done) begin
            remaining  <= remaining - 11'd6;
            entry_last <= rem_below12;
            if (!entry_setting || entry_ok) begin
              reg_wr_en   <= 1'b1;
              reg_wr_addr <= entry_addr;
              reg_wr_data <= shift[143:112];
            end else if (!refused) begin
              refused    <= 1'b1;
              refuse_why <= ans_reason_held;
            end
            if (entry_control) begin
              entry_answered <= 1'b0;
              state          <= S_WRITE_WAIT;
            end else if (rem_below12) begin
              if (refused || (entry_setting && !entry_ok)) state <= S_REFUSE;
              else                                         state <= S_DONE;
            end else begin
              state <= S_WRITE_ADDR;
              collect(5'd2);
            end
          end

        // CONTROL: carried out, or refused while a band renders
        S_WRITE_WAIT:
          if (entry_answered) begin
            if (!entry_ok && !refused) begin
              refused    <= 1'b1;
              refuse_why <= ans_reason_held;
            end
            if (entry_last) begin
              if (refused || !entry_ok) state <= S_REFUSE;
              else                      state <= S_DONE;
            end else begin
              state <= S_WRITE_ADDR;
              collect(5'd2);
            end
          end

        // REG_READ addresses go to the reply builder one at a time
        S_READ_ADDR:
          if (unit_done) begin
            rep_valid <= 1'b1;
            rep_addr  <= shift[143:128];
            rep_last  <= rem_two;
            remaining <= remaining - 11'd2;
            state     <= S_READ_PUSH;
          end

        S_READ_PUSH:
          if (rep_ready) begin
            rep_valid <= 1'b0;
            if (rep_last) begin
              state <= S_DONE;
            end else begin
              state <= S_READ_ADDR;
              collect(5'd2);
            end
          end

        // TABLE_WRITE: type, Iw, Iu, count, then the words
        S_TABLE_HEAD:
          if (unit_done) begin
            table_type  <= shift[119:112];
            table_iw    <= shift[127:120];
            table_iu    <= shift[135:128];
            table_count <= shift[143:136];
            state       <= S_TABLE_NEED;
          end

        S_TABLE_NEED: begin
          table_need <= 13'd4 + ({5'd0, table_count} << 4) + ({5'd0, table_count} << 1);
          state      <= S_TABLE_CHECK;
        end

        S_TABLE_CHECK:
          if (!table_length_ok) begin
            ev_length_error <= 1'b1;
            state           <= S_DONE;
          end else begin
            table_req      <= 1'b1;
            entry_answered <= 1'b0;
            items          <= table_count;
            state          <= S_ANSWER;
          end

        S_TABLE_WORD:
          if (unit_done) begin
            word_valid <= 1'b1;
            items      <= items - 1'b1;
            if (items_one) begin
              state <= S_DONE;
            end else begin
              collect(5'd18);
            end
          end

        // LOAD_END: word count 4, CRC 4
        S_LOAD_END_BODY:
          if (unit_done) begin
            end_count      <= shift[111:80];
            end_crc        <= shift[143:112];
            end_req        <= 1'b1;
            entry_answered <= 1'b0;
            status_after   <= 1'b1;
            state          <= S_ANSWER;
          end

        // answer from the table loader
        S_ANSWER:
          if (entry_answered) begin
            if (!entry_ok) begin
              refuse_why <= ans_reason_held;
              state      <= S_REFUSE;
            end else if (kind[K_TABLE] && !items_zero) begin
              state <= S_TABLE_WORD;
              collect(5'd18);
            end else begin
              state <= S_DONE;
            end
          end

        // FIGURES: count 2, zero 2, then the records
        S_FIG_HEAD:
          if (unit_done) state <= S_FIG_CHECK;

        S_FIG_CHECK: begin
          figure_ok <= figure_length_ok;
          state     <= S_FIG_TOKEN;
        end


        S_FIG_TOKEN: begin
          state    <= S_TOKEN;
          bm_valid <= 1'b1;
          bm_data  <= {112'd0, figure_count};
          if (figure_ok) begin
            bm_kind       <= BM_FIGHDR;
            items         <= figure_count[7:0];
            more_records  <= figure_count != '0;
          end else begin
            bm_kind         <= BM_TRUNC;
            more_records    <= 1'b0;
            ev_length_error <= 1'b1;
          end
        end

        S_RECORD:
          if (unit_done) begin
            items        <= items - 1'b1;
            bm_valid     <= 1'b1;
            bm_kind      <= BM_RECORD;
            bm_data      <= shift[143:16];
            more_records <= !items_one;
            state        <= S_TOKEN;
          end

        // BAND_END: figure count 4, CRC 4, message count 2, zero 2
        S_BAND_END_BODY:
          if (unit_done) begin
            bm_valid     <= 1'b1;
            bm_kind      <= BM_END;
            bm_data      <= {48'd0, shift[127:48]};
            more_records <= 1'b0;
            state        <= S_TOKEN;
          end

        S_TOKEN:
          if (bm_ready) begin
            bm_valid <= 1'b0;
            if (more_records) begin
              state <= S_RECORD;
              collect(5'd16);
            end else begin
              state <= S_DONE;
            end
          end

        S_REFUSE:
          if (!ref_valid) begin
            ref_valid  <= 1'b1;
            ref_type   <= msg_type;
            ref_reason <= refuse_why;
            ref_hfn    <= hfn;
          end else if (ref_ready) begin
            ref_valid    <= 1'b0;
            ev_refused   <= 1'b1;
            status_after <= 1'b1;
            state        <= S_DONE;
          end

        default: begin
          status_request <= status_after;
          state          <= S_IDLE;
        end
      endcase
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) ans_reason_held <= '0;
    else if (ans_valid) ans_reason_held <= ans_reason;

  // CRC feed to the table loader. Every REG_WRITE entry and table word goes
  // into the tentative CRC, and at its end the loader is told to keep it or
  // to drop it. Both come in the cycle the unit is done, a cycle ahead of the
  // first byte of the next entry.
  //
  // Keep and drop are chosen from the state a cycle earlier, which is the
  // same state because unit_done never comes in the first two cycles of a
  // state, and by then the answer to a setting has landed in entry_ok.
  logic entry_kept;
  logic keep_armed;
  logic drop_armed;

  assign entry_kept = entry_setting && entry_ok;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      keep_armed <= 1'b0;
      drop_armed <= 1'b0;
    end else begin
      keep_armed <= state == S_TABLE_WORD || state == S_WRITE_DATA && entry_kept;
      drop_armed <= state == S_WRITE_DATA && !entry_kept;
    end

  assign crc_keep    = unit_done && keep_armed;
  assign crc_drop    = unit_done && drop_armed;
  assign crc_byte_en = take && (state == S_WRITE_ADDR || state == S_WRITE_DATA || state == S_TABLE_WORD);
  assign crc_byte    = byte_data;
  assign word_data   = shift;

  assign bm_band = band;
  assign bm_seq  = seq;
  assign bm_hfn  = hfn;
endmodule
