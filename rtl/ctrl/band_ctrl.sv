// Band protocol, half ownership and line server
//
// Band messages are taken in strict band order. The band being loaded is
// checked (sequence numbers, record and message counts, CRC-32) and fed to
// the binner through the figure stream. Each SRAM half goes from free through
// loading and ready to rendering, and ready bands render in band order. The
// line server answers each request from a band buffer slot only when the slot
// holds exactly the requested row of the requested band. A band that the line
// server has passed or given up on is dead, and is dropped wherever it still
// is (load, ready half, render, slots), so the next band starts clean.
// Every output leaves from a flop, and the start decision is registered, so
// no path runs through band_ctrl from one unit into another.
module band_ctrl
  import d2db_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // settings and load state
  input  logic                render_enable,
  input  logic                tables_valid,
  input  logic                load_open,
  input  logic                band_next_write,
  input  logic [15:0]         band_next_value,
  input  logic                sram_up,
  output logic                rendering,
  output logic [15:0]         band_expected,
  output logic [1:0]          half0_state,
  output logic [1:0]          half1_state,

  // band messages from host_top
  input  logic                bm_valid,
  output logic                bm_ready,
  input  logic [2:0]          bm_kind,
  input  logic [15:0]         bm_band,
  input  logic [15:0]         bm_seq,
  // band_ctrl has no use for the frame number, which host_top keeps for STATUS
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]         bm_hfn,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [127:0]        bm_data,

  // figure stream to fig_decode
  output logic                fs_valid,
  input  logic                fs_ready,
  output fs_kind_t            fs_kind,
  output logic                fs_half,
  output logic [127:0]        fs_record,
  input  logic                bin_done,
  input  logic                bin_overflow,

  // render control
  output logic                rend_start,
  output logic                rend_half,
  output logic [15:0]         rend_band,
  output logic                rend_abort,
  output logic                sched_abort,      // rend_abort, a copy for the scheduler
  input  logic                rend_fetched,
  input  logic                rend_idle,

  // band buffer slots
  input  logic [1:0]          bb_free,
  input  logic [1:0]          bb_full,
  input  logic [1:0][15:0]    bb_slot_band,
  input  logic [1:0][2:0]     bb_slot_row,
  output logic [1:0]          bb_flush,

  // line server
  input  logic                lreq_valid,
  output logic                lreq_ready,
  input  logic [15:0]         lreq_band,
  input  logic [5:0]          lreq_line,
  output logic                lrsp_valid,
  output logic                lrsp_fault,
  output logic                lrsp_slot,
  input  logic                line_sent,
  input  logic                sync_lost,
  input  logic                pause_timeout,
  input  logic                link_up,
  input  logic                link_reset,

  // counter pulses
  output logic                cnt_band_duplicates,
  output logic                cnt_band_skipped,
  output logic                cnt_band_seq_errors,
  output logic                cnt_band_end_errors,
  output logic                cnt_band_missing_end,
  output logic                cnt_band_faults,
  output logic                cnt_bands_rendered,
  output logic                cnt_stray_messages,
  output logic                cnt_underruns
);

  localparam logic [2:0] BM_BEGIN  = 3'd0;
  localparam logic [2:0] BM_FIGHDR = 3'd1;
  localparam logic [2:0] BM_RECORD = 3'd2;
  localparam logic [2:0] BM_END    = 3'd3;
  localparam logic [2:0] BM_TRUNC  = 3'd4;

  localparam logic [1:0] HALF_FREE      = 2'd0;
  localparam logic [1:0] HALF_LOADING   = 2'd1;
  localparam logic [1:0] HALF_READY     = 2'd2;
  localparam logic [1:0] HALF_RENDERING = 2'd3;

  localparam logic [2:0] SETTLE     = 3'd4;
  localparam int         SENT_DEPTH = 4;

  typedef enum logic [1:0] {
    LOAD_IDLE,
    LOAD_ACTIVE,
    LOAD_FAULTED
  } load_state_t;

  // Band numbers wrap at 2^16. A band is earlier when it lies in the half
  // of the circle behind the reference.
  function automatic logic earlier(input logic [15:0] band, input logic [15:0] reference);
    return 16'(band - reference) >= 16'h8000;
  endfunction

  // Ethernet CRC-32, reflected. A record enters as four 32-bit words, byte 0
  // first. The step is written as a constant XOR matrix, which maps to far
  // fewer LUTs than the bit-serial loop unrolled.
  typedef logic [31:0][63:0] crc_matrix_t;

  function automatic crc_matrix_t crc_matrix();
    crc_matrix_t matrix;
    logic [31:0] c;
    logic [31:0] d;
    matrix = '0;
    for (int k = 0; k < 64; k++) begin
      c = '0;
      d = '0;
      if (k < 32) c[k] = 1'b1;
      else        d[k-32] = 1'b1;
      for (int i = 0; i < 32; i++)
        c = (c >> 1) ^ ({32{c[0] ^ d[i]}} & 32'hEDB88320);
      for (int j = 0; j < 32; j++)
        matrix[j][k] = c[j];
    end
    return matrix;
  endfunction

  localparam crc_matrix_t CRC_MATRIX = crc_matrix();

  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [31:0] data);
    logic [31:0] next;
    for (int j = 0; j < 32; j++)
      next[j] = ^(CRC_MATRIX[j] & {data, crc});
    return next;
  endfunction

  // ---------------------------------------------------------------------
  // state

  logic [15:0]       expected;
  load_state_t       load_state;
  logic [15:0]       load_band;
  logic              load_half;
  logic [15:0]       load_seq;
  logic [31:0]       load_count;
  logic [31:0]       load_crc;
  logic              records_wanted;
  logic [2:0]        crc_left;        // words of the last record still to enter the CRC

  logic [1:0][1:0]   half_state;
  logic [1:0][15:0]  half_band;
  logic [1:0]        half_fault;
  logic [1:0]        done_valid;      // halves waiting for bin_done, entry 0 oldest
  logic [1:0]        done_half;

  logic              render_busy;
  logic              render_aborted;
  logic              render_fetched;
  logic              render_half;
  logic [15:0]       render_band;
  logic [2:0]        settle;

  logic [15:0]       serve_band;
  logic [6:0]        serve_line;      // next line expected, 64 when done
  logic              serve_done;      // serve_line == 64
  logic              serve_begun;     // serve_line != 0
  logic              serve_fault;
  logic              serve_counted;
  logic              request_held;   // taken, then checked, then answered
  logic [15:0]       request_band;
  logic [5:0]        request_line;
  logic              lost_held;
  logic              pause_held;
  logic              reset_held;
  logic [SENT_DEPTH-1:0] sent_valid;  // slot answers not yet sent, entry 0 oldest
  logic [SENT_DEPTH-1:0] sent_slot;
  logic [1:0]        flush_hold;
  logic [1:0]        slot_fault;      // slot holds rows of a band whose render was aborted
  logic              bands_idle;

  // SRAM state, fill results and render state, registered here because
  // they come from across the die
  logic              sram_live;
  logic              fill_done_q;
  logic              fill_overflow_q;
  logic              idle_q;
  logic              fetched_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sram_live       <= 1'b0;
      fill_done_q     <= 1'b0;
      fill_overflow_q <= 1'b0;
      idle_q          <= 1'b0;
      fetched_q       <= 1'b0;
    end else begin
      sram_live       <= sram_up;
      fill_done_q     <= bin_done;
      fill_overflow_q <= bin_overflow;
      idle_q          <= rend_idle;
      fetched_q       <= rend_fetched;
    end

  // ---------------------------------------------------------------------
  // dead bands

  function automatic logic dead(input logic [15:0] band);
    return earlier(band, serve_band) || (band == serve_band && (serve_fault || serve_done));
  endfunction

  // A band that could still bring pixels, so a request that finds no row
  // for it is an underrun rather than a placeholder or a faulted band. The
  // band is alive when any of these places holds it, and the terms are
  // registered apart and joined in the answer. A band that band_ctrl has
  // faulted itself is left out of every term, including the slots that
  // still hold its rows.
  function automatic logic [5:0] alive_terms(input logic [15:0] band);
    alive_terms[0] = !earlier(band, expected);
    for (int h = 0; h < 2; h++)
      alive_terms[1+h] = half_state[h] != HALF_FREE && half_band[h] == band && !half_fault[h];
    for (int k = 0; k < 2; k++)
      alive_terms[3+k] = !bb_free[k] && bb_slot_band[k] == band && !slot_fault[k];
    alive_terms[5] = render_busy && !render_aborted && render_band == band;
  endfunction

  // ---------------------------------------------------------------------
  // message intake
  //
  // The comparisons for the token at the head of the stream are registered
  // in one cycle (decode), turned into a plan in the next (classify),
  // found to have room in a later one (go) and acted on in the cycle after
  // that, and bm_ready follows from a flop in the cycle after, so a token
  // takes at least five cycles. Only a fault of the band being loaded
  // changes the load state between classify and act, and it makes the token
  // be classified again. Flags that the line server can change meanwhile
  // only ever turn a band dead, and a band that dies just after it was
  // opened is aborted by the check on the band being loaded. The free-half
  // flags are a cycle old, which is safe because the next token acts no
  // sooner than five cycles after an OPEN.

  logic        stream_free;
  logic        free_found;
  logic        free_pick;
  logic        mine;
  logic        ignored;
  logic        crc_free;
  logic        crc_zero;
  logic        free_found_q;
  logic        free_pick_q;
  logic        open_q;
  logic        open_half_q;

  typedef struct packed {
    logic     take;
    logic     stream;
    logic     open;
    logic     placeholder;
    logic     fault;
    logic     close;
    logic     header;
    logic     record;
    logic     drop_records;
    logic     duplicate;
    logic     skipped;
    logic     seq_error;
    logic     end_error;
    logic     missing_end;
    logic     stray;
    fs_kind_t kind;
  } plan_t;

  logic        decoded;
  logic [5:0]  kind_q;
  logic        classified;
  plan_t       plan;
  plan_t       plan_q;
  logic        match_q;
  logic        duplicate_q;
  logic        dead_q;
  logic        seq_ok_q;
  logic        end_count_q;
  logic        end_crc_q;
  logic        end_seq_q;
  logic        end_good;
  logic        skipped_q;
  logic [15:0] skip_q;
  logic        load_dead_q;
  logic        load_fresh_q;

  logic        take;
  logic        emit;
  fs_kind_t    emit_kind;
  logic        emit_half;
  logic        do_open;
  logic        do_placeholder;
  logic        do_fault;
  logic        do_close;
  logic        do_header;
  logic        do_record;
  logic        do_drop_records;
  logic        ev_duplicate;
  logic        ev_skipped;
  logic        ev_seq_error;
  logic        ev_end_error;
  logic        ev_missing_end;
  logic        ev_stray;

  // A token is emitted only into an empty output register, which keeps
  // fs_ready out of the decision. Tokens take five cycles anyway.
  assign stream_free = !fs_valid;
  assign free_found  = half_state[0] == HALF_FREE || half_state[1] == HALF_FREE;
  assign free_pick   = half_state[0] != HALF_FREE;
  assign mine        = load_state == LOAD_ACTIVE && match_q;
  assign ignored     = load_state == LOAD_FAULTED && match_q;

  // decode, where an END waits until the last record is in the CRC
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      decoded      <= 1'b0;
      load_dead_q  <= 1'b0;
      load_fresh_q <= 1'b0;
      free_found_q <= 1'b0;
      free_pick_q  <= 1'b0;
    end else begin
      load_dead_q  <= dead(load_band);
      load_fresh_q <= open_q;
      free_found_q <= free_found;
      free_pick_q  <= free_pick;
      if (bm_ready || band_next_write)
        decoded <= 1'b0;
      else if (bm_valid && !decoded && !(bm_kind == BM_END && !crc_zero))
        decoded <= 1'b1;
    end

  // The flags load in every cycle until decoded rises, so the message
  // handshake stays off their enables. Nothing reads them while decoded is
  // low, and the last load is the one of the decode cycle.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      kind_q      <= '0;
      match_q     <= 1'b0;
      duplicate_q <= 1'b0;
      dead_q      <= 1'b0;
      seq_ok_q    <= 1'b0;
      end_count_q <= 1'b0;
      end_crc_q   <= 1'b0;
      end_seq_q   <= 1'b0;
      skipped_q   <= 1'b0;
      skip_q      <= '0;
    end else if (!decoded) begin
      kind_q      <= '0;
      kind_q[bm_kind > BM_TRUNC ? 3'd5 : bm_kind] <= 1'b1;
      match_q     <= bm_band == load_band;
      duplicate_q <= earlier(bm_band, expected);
      dead_q      <= dead(bm_band);
      seq_ok_q    <= bm_seq == load_seq;
      end_count_q <= bm_data[31:0] == load_count;
      end_crc_q   <= bm_data[63:32] == ~load_crc;
      end_seq_q   <= bm_data[79:64] == load_seq;
      skipped_q   <= bm_band != expected;
      skip_q      <= bm_band - expected;
    end

  assign end_good = end_count_q && end_crc_q && end_seq_q;

  // classify: what the token will do, from the flags above and the load
  // state, while the act stage below only waits for room
  always_comb begin
    plan = '0;
    plan.kind = FS_ABORT;
    case (1'b1)
      kind_q[BM_BEGIN]:
        if (duplicate_q) begin
          plan.take      = 1'b1;
          plan.duplicate = 1'b1;
        end else if (load_state == LOAD_ACTIVE) begin
          // missing end, and the BEGIN is classified again after the fault
          plan.stream      = 1'b1;
          plan.fault       = 1'b1;
          plan.missing_end = 1'b1;
        end else if (dead_q) begin
          plan.take        = 1'b1;
          plan.placeholder = 1'b1;
          plan.skipped     = skipped_q;
        end else begin
          plan.take    = 1'b1;
          plan.stream  = 1'b1;
          plan.open    = 1'b1;
          plan.kind    = FS_OPEN;
          plan.skipped = skipped_q;
        end

      kind_q[BM_FIGHDR]:
        if (mine && !seq_ok_q) begin
          plan.take         = 1'b1;
          plan.stream       = 1'b1;
          plan.fault        = 1'b1;
          plan.seq_error    = 1'b1;
          plan.drop_records = 1'b1;
        end else if (mine) begin
          plan.take   = 1'b1;
          plan.header = 1'b1;
        end else begin
          plan.take         = 1'b1;
          plan.drop_records = 1'b1;
          plan.stray        = !ignored;
        end

      kind_q[BM_RECORD]: begin
        plan.take = 1'b1;
        if (mine && records_wanted) begin
          plan.stream = 1'b1;
          plan.record = 1'b1;
          plan.kind   = FS_FIG;
        end
      end

      kind_q[BM_END]: begin
        plan.take = 1'b1;
        if (mine) begin
          plan.stream    = 1'b1;
          plan.kind      = end_good ? FS_CLOSE : FS_ABORT;
          plan.close     = end_good;
          plan.fault     = !end_good;
          plan.end_error = !end_good;
        end else begin
          plan.stray = !ignored;
        end
      end

      kind_q[BM_TRUNC]: begin
        plan.take = 1'b1;
        if (mine) begin
          plan.stream    = 1'b1;
          plan.fault     = 1'b1;
          plan.seq_error = 1'b1;
        end
      end

      default:
        plan.take = 1'b1;
    endcase
  end

  // An act that changes the load state without taking the token (a fault of
  // the band being loaded) makes the token be classified again.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      classified <= 1'b0;
      plan_q     <= '0;
    end else begin
      if (bm_ready || band_next_write || (emit && !take))
        classified <= 1'b0;
      else if (decoded && !classified)
        classified <= 1'b1;
      if (decoded && !classified)
        plan_q <= plan;
    end

  // act, where a fault of the band being loaded goes first: the line server
  // has passed it, or its writes may have been lost in an SRAM reset.
  //
  // Whether the token can act is decided in one cycle (go) and carried out
  // in the next, and the fault is found in one cycle (load_fault_q) and its
  // ABORT emitted from the next on, so that only registers drive the enables
  // that an act or a fault sets. Neither can meet the other: go needs no
  // fault found in its deciding cycle, and a fault found in the cycle of an
  // act is dropped and found again from the load state that the act left.
  // What go decided from stays true in the act cycle: the stream register,
  // the CRC and the free half are taken only by acts, the plan loads only
  // while unclassified, and go is never high twice in a row. A band whose
  // SRAM fell in the deciding cycle is opened and then aborted, as one whose
  // SRAM falls just after the act would be.
  //
  // The act flags (acting) are the plan registered with go, which is exact
  // because the plan does not change between go_ok and the act. The fault
  // ABORT flag (load_fault_emit) is load_fault_q && stream_free formed a
  // cycle ahead from the next fs_valid. emit_kind is read only with emit.
  logic  load_fault_now;
  logic  load_fault_q;
  logic  load_fault_emit;
  logic  go_ok;
  logic  go;
  logic  act;
  plan_t acting;

  assign load_fault_now = load_state == LOAD_ACTIVE && ((load_dead_q && !load_fresh_q) || !sram_live);
  assign go_ok = classified && !go && !bm_ready && !band_next_write && !load_fault_now && !load_fault_q
              && (!plan_q.stream || (stream_free && (!plan_q.open || (free_found_q && sram_live))
                                     && (!plan_q.record || crc_free)));
  assign act   = go;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      go              <= 1'b0;
      acting          <= '0;
      load_fault_q    <= 1'b0;
      load_fault_emit <= 1'b0;
    end else begin
      go              <= go_ok;
      acting          <= go_ok ? plan_q : '0;
      load_fault_q    <= load_fault_now && !act && !load_fault_emit;
      load_fault_emit <= load_fault_now && !act && !load_fault_emit && (!fs_valid || fs_ready);
    end

  assign take            = acting.take;
  assign emit            = load_fault_emit || acting.stream;
  assign emit_kind       = load_fault_emit ? FS_ABORT : acting.kind;
  assign emit_half       = plan_q.open ? free_pick_q : load_half;
  assign do_open         = acting.open;
  assign do_placeholder  = acting.placeholder;
  assign do_fault        = load_fault_emit || acting.fault;
  assign do_close        = acting.close;
  assign do_header       = acting.header;
  assign do_record       = acting.record;
  assign do_drop_records = acting.drop_records;
  assign ev_duplicate    = acting.duplicate;
  assign ev_skipped      = acting.skipped;
  assign ev_seq_error    = acting.seq_error;
  assign ev_end_error    = acting.end_error;
  assign ev_missing_end  = acting.missing_end;
  assign ev_stray        = acting.stray;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) bm_ready <= 1'b0;
    else        bm_ready <= take;

  // An OPEN sets up the band a cycle after its token goes out, while the
  // parser still holds the BEGIN, which keeps do_open's fanout small. The
  // next token acts five cycles later at the earliest.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      open_q      <= 1'b0;
      open_half_q <= 1'b0;
    end else begin
      open_q <= do_open;
      if (do_open) open_half_q <= free_pick_q;
    end

  // Figure stream output register. The record register loads whenever it is
  // neither offered nor still feeding the CRC, which keeps the emit decision
  // off its 128 enables. That condition is formed a cycle ahead, in four
  // kept copies (record_load) of 32 enables each.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fs_valid  <= 1'b0;
      fs_kind   <= FS_OPEN;
      fs_half   <= 1'b0;
    end else if (emit) begin
      fs_valid  <= 1'b1;
      fs_kind   <= emit_kind;
      fs_half   <= emit_half;
    end else if (fs_ready) begin
      fs_valid <= 1'b0;
    end

  logic       crc_free_next;
  logic       crc_zero_next;
  logic [3:0] record_load;

  assign crc_free_next = !do_record && (open_q || do_fault || crc_left <= 3'd2);
  assign crc_zero_next = !do_record && (open_q || do_fault || crc_left <= 3'd1);

  for (genvar w = 0; w < 4; w++) begin : g_record
    (* keep *) always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) record_load[w] <= 1'b1;
      else        record_load[w] <= !emit && (!fs_valid || fs_ready) && crc_free_next;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)              fs_record[32*w +: 32] <= '0;
      else if (record_load[w]) fs_record[32*w +: 32] <= bm_data[32*w +: 32];
  end

  // band being loaded
  //
  // bm_band holds from decode until the token is taken, a cycle after its
  // act, so band_after is the token's band + 1 in its act and open cycles.
  // crc_data is the record word that enters the CRC in the cycle, picked a
  // cycle ahead.
  logic [15:0] band_after;
  logic [31:0] crc_data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      band_after <= 16'd1;
      crc_data   <= '0;
    end else begin
      band_after <= bm_band + 16'd1;
      if (do_record)
        crc_data <= bm_data[31:0];
      else
        crc_data <= fs_record[{2'(3'd5 - crc_left), 5'd0} +: 32];
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      expected       <= '0;
      load_state     <= LOAD_IDLE;
      load_band      <= '0;
      load_half      <= 1'b0;
      load_seq       <= '0;
      load_count     <= '0;
      load_crc       <= '1;
      records_wanted <= 1'b0;
      crc_left       <= '0;
      crc_free       <= 1'b1;
      crc_zero       <= 1'b1;
    end else begin
      // crc_free and crc_zero are crc_left <= 1 and crc_left == 0 of the
      // next cycle, registered
      crc_free <= crc_free_next;
      crc_zero <= crc_zero_next;

      // the record sits in fs_record until the next token is emitted, and
      // no token but a fault follows before its four words are in
      if (crc_left != '0) begin
        load_crc <= crc_word(load_crc, crc_data);
        crc_left <= crc_left - 3'd1;
      end

      if (band_next_write && bands_idle)
        expected <= band_next_value;

      if (open_q) begin
        expected       <= band_after;
        load_state     <= LOAD_ACTIVE;
        load_band      <= bm_band;
        load_half      <= open_half_q;
        load_seq       <= '0;
        load_count     <= '0;
        load_crc       <= '1;
        records_wanted <= 1'b0;
        crc_left       <= '0;
      end
      if (do_placeholder) begin
        expected   <= band_after;
        load_state <= LOAD_IDLE;
      end
      if (do_fault) begin
        load_state <= LOAD_FAULTED;
        crc_left   <= '0;
      end
      if (do_close)
        load_state <= LOAD_IDLE;
      if (do_header) begin
        load_seq       <= load_seq + 16'd1;
        records_wanted <= 1'b1;
      end
      if (do_drop_records)
        records_wanted <= 1'b0;
      if (do_record) begin
        load_count <= load_count + 32'd1;
        crc_left   <= 3'd4;
      end
    end

  // ---------------------------------------------------------------------
  // halves

  logic       start_ok;
  logic       start_now;
  logic       start_choice;
  logic       start_pick;
  logic [1:0] ready_ok;
  logic       abort_now;
  logic       idle_seen;
  logic [1:0] half_dead_q;
  logic       half1_first_q;
  logic       render_dead_q;

  // Registered a cycle late, which is safe: a band stays dead once it is,
  // a half keeps its band while loaded or ready, and a render is not
  // aborted until settle has run out after its start.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      half_dead_q   <= '0;
      half1_first_q <= 1'b0;
      render_dead_q <= 1'b0;
    end else begin
      half_dead_q[0] <= dead(half_band[0]);
      half_dead_q[1] <= dead(half_band[1]);
      half1_first_q  <= earlier(half_band[1], half_band[0]);
      render_dead_q  <= dead(render_band);
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      half_state <= '0;
      half_band  <= '0;
      half_fault <= '0;
      done_valid <= '0;
      done_half  <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        case (half_state[h])
          HALF_FREE:
            if (open_q && open_half_q == h[0]) begin
              half_state[h] <= HALF_LOADING;
              half_band[h]  <= bm_band;
              half_fault[h] <= 1'b0;
            end
          // A fault in the cycle of bin_done frees the half at once,
          // since bin_done is not repeated.
          HALF_LOADING:
            if (fill_done_q && done_half[0] == h[0])
              half_state[h] <= half_fault[h] || fill_overflow_q || half_dead_q[h]
                               || (do_fault && load_half == h[0]) || !sram_live
                               ? HALF_FREE : HALF_READY;
            else if ((do_fault && load_half == h[0]) || !sram_live)
              half_fault[h] <= 1'b1;
          HALF_READY:
            // A start decided a cycle ago goes ahead even if the band has
            // died or the SRAM has gone down since, and the render is then
            // aborted. Writes still queued in the SRAM controller are lost
            // in its reset.
            if (start_now && start_pick == h[0])
              half_state[h] <= HALF_RENDERING;
            else if (half_dead_q[h] || !sram_live)
              half_state[h] <= HALF_FREE;
          HALF_RENDERING:
            if (render_half == h[0] && !render_aborted && fetched_q)
              half_state[h] <= HALF_FREE;
            else if (render_half == h[0] && render_aborted && idle_seen)
              half_state[h] <= HALF_FREE;
            else if (render_half == h[0] && abort_now)
              half_fault[h] <= 1'b1;
        endcase
      end

      // bin_done arrives in the order of CLOSE and ABORT
      if (fill_done_q) begin
        done_valid <= {1'b0, done_valid[1]};
        done_half  <= {1'b0, done_half[1]};
      end
      if (emit && emit_kind != FS_OPEN && emit_kind != FS_FIG) begin
        if (fill_done_q ? !done_valid[1] : !done_valid[0]) begin
          done_valid[0] <= 1'b1;
          done_half[0]  <= load_half;
        end else begin
          done_valid[1] <= 1'b1;
          done_half[1]  <= load_half;
        end
      end
    end

  // ---------------------------------------------------------------------
  // rendering

  // The start is decided from the inputs of one cycle and carried out in the
  // next (start_now), so no input of another unit reaches the many flops
  // that a start sets. A band therefore never starts in the cycle after one
  // with load_open high, and rendering is high from the start cycle on.
  assign ready_ok[0]  = half_state[0] == HALF_READY && !half_dead_q[0];
  assign ready_ok[1]  = half_state[1] == HALF_READY && !half_dead_q[1];
  assign start_choice = ready_ok[1] && !(ready_ok[0] && !half1_first_q);
  assign start_ok     = !render_busy && !start_now && |ready_ok && idle_q && sram_live
                     && tables_valid && !load_open && render_enable;
  assign abort_now    = render_busy && !render_aborted && !render_fetched && !fetched_q
                     && ((render_dead_q && settle == '0) || !sram_live);
  assign idle_seen    = render_busy && (render_aborted || render_fetched)
                     && settle == '0 && idle_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      start_now  <= 1'b0;
      start_pick <= 1'b0;
      rendering  <= 1'b0;
    end else begin
      start_now  <= start_ok;
      start_pick <= start_choice;
      rendering  <= start_ok || start_now || (render_busy && !idle_seen);
    end

  // The scheduler takes the abort into eleven registers spread along the
  // bottom of the device, so it gets a copy of its own, kept, that can be
  // placed on the way there.
  (* keep *) always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) sched_abort <= 1'b0;
    else        sched_abort <= abort_now;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      render_busy    <= 1'b0;
      render_aborted <= 1'b0;
      render_fetched <= 1'b0;
      render_half    <= 1'b0;
      render_band    <= '0;
      settle         <= '0;
      rend_start     <= 1'b0;
      rend_half      <= 1'b0;
      rend_band      <= '0;
      rend_abort     <= 1'b0;
    end else begin
      rend_start <= start_now;
      rend_abort <= abort_now;
      if (settle != '0)
        settle <= settle - 3'd1;

      if (start_now) begin
        render_busy    <= 1'b1;
        render_aborted <= 1'b0;
        render_fetched <= 1'b0;
        render_half    <= start_pick;
        render_band    <= half_band[start_pick];
        rend_half      <= start_pick;
        rend_band      <= half_band[start_pick];
        // rend_start reaches bin fetch's input register in the second
        // cycle, rend_idle falls in the third and idle_q in the fourth; it
        // is trusted from the fifth, one cycle to spare
        settle         <= SETTLE;
      end
      if (abort_now) begin
        render_aborted <= 1'b1;
        settle         <= SETTLE;
      end
      if (render_busy && !render_aborted && fetched_q)
        render_fetched <= 1'b1;
      if (idle_seen)
        render_busy <= 1'b0;
    end

  // ---------------------------------------------------------------------
  // line server

  logic        answer;
  logic        request_checked;
  logic        earlier_q;
  logic        same_q;
  logic        done_q;
  logic        fault_q;
  logic        counted_q;
  logic        line_next_q;
  logic        line_zero_q;
  logic        request_later;
  logic        passed;
  logic        line_ok;
  logic        hit_q;
  logic [5:0]  alive_q;
  logic        was_fault;
  logic        was_counted;
  logic        slot;
  logic        hit;
  logic        answer_fault;
  logic        newly_faulted;
  logic        underrun;
  logic        push_sent;
  logic [1:0]  in_flight;
  logic        event_held;
  logic        check;
  logic        request_next;
  logic [SENT_DEPTH-1:0] sent_valid_next;
  logic [SENT_DEPTH-1:0] sent_slot_next;
  logic        placed;

  // A request is compared in the cycle after it is taken and answered in
  // the next. Nothing that changes the compared state can happen between:
  // line events wait, BAND_NEXT waits for the request, and a slot that holds
  // the row is of a live band. The compare registers every flag the answer
  // needs, so the answer is a few LUTs deep. An event that came before the
  // request or with it holds the compare until the event has been handled,
  // so events and requests act in the order they arrived. The compare flags
  // load in every cycle, since only the answer in the cycle after a check
  // reads them.
  assign event_held      = lost_held || reset_held || pause_held;
  assign check           = request_held && !request_checked && !event_held;
  assign answer          = request_checked;
  assign request_later   = !earlier_q && !same_q;
  assign passed          = earlier_q || (same_q && done_q);
  assign was_fault       = same_q && fault_q;
  assign was_counted     = same_q && counted_q;
  assign line_ok         = request_later ? line_zero_q : line_next_q;
  assign slot            = request_line[3];
  assign hit             = bb_full[slot] && bb_slot_band[slot] == request_band
                        && bb_slot_row[slot] == request_line[5:3];

  always_comb begin
    answer_fault  = 1'b1;
    newly_faulted = 1'b0;
    underrun      = 1'b0;
    if (passed) begin
      // a band already passed or finished
    end else if (was_fault) begin
      // faulted band
    end else if (!line_ok) begin
      newly_faulted = 1'b1;
    end else if (hit_q) begin
      answer_fault = 1'b0;
    end else begin
      newly_faulted = 1'b1;
      underrun      = alive_q != '0;
    end
  end

  assign push_sent    = answer && !answer_fault;
  assign request_next = (request_held && !answer) || (lreq_valid && lreq_ready);

  always_comb begin
    in_flight = '0;
    for (int i = 0; i < SENT_DEPTH; i++)
      if (sent_valid[i])
        in_flight[sent_slot[i]] = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      serve_band    <= '0;
      serve_line    <= '0;
      serve_done    <= 1'b0;
      serve_begun   <= 1'b0;
      serve_fault   <= 1'b0;
      serve_counted <= 1'b0;
      request_held  <= 1'b0;
      request_band  <= '0;
      request_line  <= '0;
      request_checked <= 1'b0;
      earlier_q     <= 1'b0;
      same_q        <= 1'b0;
      done_q        <= 1'b0;
      fault_q       <= 1'b0;
      counted_q     <= 1'b0;
      line_next_q   <= 1'b0;
      line_zero_q   <= 1'b0;
      hit_q         <= 1'b0;
      alive_q       <= '0;
      lost_held     <= 1'b0;
      pause_held    <= 1'b0;
      reset_held    <= 1'b0;
      lreq_ready    <= 1'b0;
      lrsp_valid    <= 1'b0;
      lrsp_fault    <= 1'b0;
      lrsp_slot     <= 1'b0;
    end else begin
      lrsp_valid <= answer;
      lreq_ready <= !request_next && !(link_up && sent_valid_next[SENT_DEPTH-1]);

      if (lreq_valid && lreq_ready) begin
        request_held <= 1'b1;
        request_band <= lreq_band;
        request_line <= lreq_line;
      end

      request_checked <= check;
      earlier_q       <= earlier(request_band, serve_band);
      same_q          <= request_band == serve_band;
      done_q          <= serve_done;
      fault_q         <= serve_fault;
      counted_q       <= serve_counted;
      line_next_q     <= 7'(request_line) == serve_line;
      line_zero_q     <= request_line == '0;
      hit_q           <= hit;
      alive_q         <= alive_terms(request_band);

      if (answer) begin
        request_held <= 1'b0;
        lrsp_fault   <= answer_fault;
        lrsp_slot    <= slot;
        if (!passed) begin
          serve_band    <= request_band;
          serve_line    <= 7'(request_line) + 7'd1;
          serve_done    <= request_line == 6'(BAND_LINES - 1);
          serve_begun   <= 1'b1;
          serve_fault   <= was_fault || newly_faulted;
          serve_counted <= was_counted || answer_fault;
        end
      end else if (lost_held) begin
        // The watchdog expired, or a narrow sync came with no open band.
        // After a finished band the comparator is in the next one.
        lost_held <= 1'b0;
        if (serve_done) begin
          serve_band    <= serve_band + 16'd1;
          serve_line    <= '0;
          serve_done    <= 1'b0;
          serve_begun   <= 1'b0;
          serve_counted <= 1'b0;
        end
        serve_fault <= 1'b1;
      end else if (reset_held) begin
        // The link has lost the band number, so a band with lines answered
        // and lines left gets no more pixels. Between bands nothing is lost,
        // because the next wide sync brings its band number again.
        reset_held <= 1'b0;
        if (!serve_done && serve_begun)
          serve_fault <= 1'b1;
      end else if (pause_held) begin
        // a pause can only stall a band that has started and not finished
        pause_held <= 1'b0;
        if (!serve_done && serve_begun)
          serve_fault <= 1'b1;
      end

      // set after the handling above, so a second event in its cycle waits
      if (sync_lost)
        lost_held <= 1'b1;
      if (link_reset)
        reset_held <= 1'b1;
      if (pause_timeout)
        pause_held <= 1'b1;

      if (band_next_write && bands_idle) begin
        serve_band    <= band_next_value;
        serve_line    <= '0;
        serve_done    <= 1'b0;
        serve_begun   <= 1'b0;
        serve_fault   <= 1'b0;
        serve_counted <= 1'b0;
      end
    end

  // slot answers waiting for line_sent, in answer order
  always_comb begin
    sent_valid_next = sent_valid;
    sent_slot_next  = sent_slot;
    placed          = 1'b0;
    if (line_sent) begin
      sent_valid_next = sent_valid >> 1;
      sent_slot_next  = sent_slot >> 1;
    end
    for (int i = 0; i < SENT_DEPTH; i++)
      if (push_sent && !placed && !sent_valid_next[i]) begin
        sent_valid_next[i] = 1'b1;
        sent_slot_next[i]  = slot;
        placed             = 1'b1;
      end
  end

  // A reset of the link domain drops the lines it has not sent, and no
  // line_sent comes for them. Nothing reads the band buffer while it lasts,
  // so the answers still counted as outgoing are forgotten.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sent_valid <= '0;
      sent_slot  <= '0;
    end else begin
      sent_valid <= link_up ? sent_valid_next : '0;
      sent_slot  <= sent_slot_next;
    end

  // ---------------------------------------------------------------------
  // slot flush: a slot of a dead band is freed once no line of it is on its
  // way out and no pixel of it can still arrive

  logic [1:0] flush_now;

  always_comb
    for (int k = 0; k < 2; k++)
      flush_now[k] = !bb_free[k] && dead(bb_slot_band[k]) && !in_flight[k]
                  && !(render_busy && render_band == bb_slot_band[k])
                  && !bb_flush[k] && !flush_hold[k];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      bb_flush   <= '0;
      flush_hold <= '0;
    end else begin
      bb_flush   <= flush_now;
      flush_hold <= bb_flush;
    end

  // slots of an aborted render
  //
  // Bin fetch can still claim a slot a few cycles after the abort, so the
  // band is compared until the next start. The mark clears when the slot is
  // freed or flushed, because a claim can take a flushed slot in the same
  // cycle.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      slot_fault <= '0;
    else
      for (int k = 0; k < 2; k++)
        slot_fault[k] <= !bb_free[k] && !bb_flush[k]
                      && (slot_fault[k]
                          || ((abort_now || render_aborted) && render_band == bb_slot_band[k]));

  // ---------------------------------------------------------------------
  // status and counters

  assign band_expected = expected;
  assign half0_state   = half_state[0];
  assign half1_state   = half_state[1];
  assign bands_idle    = half_state == '0 && load_state != LOAD_ACTIVE && !render_busy
                      && !start_now && done_valid == '0 && !fs_valid && &bb_free
                      && sent_valid == '0 && !request_held;

  // BAND_SKIPPED counts one per placeholder, so a jump of many bands is
  // paid out one pulse per cycle while the messages go on. A cycle that adds
  // a jump pays nothing, so the counter never adds and subtracts at once,
  // and skip_due follows skip_left != 0 without a compare on the sum. Jumps
  // stop adding above 2^16 bands left, far beyond any real host.
  logic [16:0] skip_left;
  logic [15:0] skip_add;
  logic        skip_adding;
  logic        skip_due;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      skip_add    <= '0;
      skip_adding <= 1'b0;
      skip_left   <= '0;
      skip_due    <= 1'b0;
    end else begin
      skip_add    <= skip_q;
      skip_adding <= take && ev_skipped;
      if (skip_adding && !skip_left[16]) begin
        skip_left <= skip_left + 17'(skip_add);
        skip_due  <= 1'b1;
      end else if (skip_due && !skip_adding) begin
        skip_left <= skip_left - 17'd1;
        skip_due  <= skip_left != 17'd1;
      end
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cnt_band_duplicates  <= 1'b0;
      cnt_band_skipped     <= 1'b0;
      cnt_band_seq_errors  <= 1'b0;
      cnt_band_end_errors  <= 1'b0;
      cnt_band_missing_end <= 1'b0;
      cnt_band_faults      <= 1'b0;
      cnt_bands_rendered   <= 1'b0;
      cnt_stray_messages   <= 1'b0;
      cnt_underruns        <= 1'b0;
    end else begin
      cnt_band_duplicates  <= take && ev_duplicate;
      cnt_band_skipped     <= skip_due && !skip_adding;
      cnt_band_seq_errors  <= ev_seq_error && emit;
      cnt_band_end_errors  <= ev_end_error && emit;
      cnt_band_missing_end <= ev_missing_end && emit;
      cnt_band_faults      <= answer && answer_fault && !passed && !was_counted;
      cnt_bands_rendered   <= render_busy && !render_aborted && !render_fetched && fetched_q;
      cnt_stray_messages   <= take && ev_stray;
      cnt_underruns        <= answer && underrun;
    end

endmodule
