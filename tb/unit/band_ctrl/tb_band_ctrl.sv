// Unit testbench of band_ctrl with simple stand-ins for the host, binner,
// render path, band buffer and link. Each case replays one of the directed
// cases of the band protocol and checks every line answer and the counters.
// The stand-ins act on the falling edge, so band_ctrl sees their outputs
// settled at the rising edge and they see its registered outputs settled.
`timescale 1ns / 1ps

module tb_band_ctrl;
  import d2db_pkg::*;

  localparam int LINE_GAP = 40;    // cycles between line requests
  localparam int SEND_GAP = 12;    // cycles from an answer to line_sent, by default

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #4 clk = !clk;

  // DUT ports
  logic                render_enable = 1'b1;
  logic                tables_valid = 1'b1;
  logic                load_open = 1'b0;
  logic                band_next_write = 1'b0;
  logic [15:0]         band_next_value = '0;
  logic                sram_up = 1'b1;
  logic                rendering;
  logic [15:0]         band_expected;
  logic [1:0]          half0_state;
  logic [1:0]          half1_state;
  logic                bm_valid = 1'b0;
  logic                bm_ready;
  logic [2:0]          bm_kind = '0;
  logic [15:0]         bm_band = '0;
  logic [15:0]         bm_seq = '0;
  logic [15:0]         bm_hfn = '0;
  logic [127:0]        bm_data = '0;
  logic                fs_valid;
  logic                fs_ready = 1'b0;
  fs_kind_t            fs_kind;
  logic                fs_half;
  logic [127:0]        fs_record;
  logic                bin_done;
  logic                bin_overflow;
  logic                rend_start;
  logic                rend_half;
  logic [15:0]         rend_band;
  logic                rend_abort;
  logic                sched_abort;
  logic                rend_fetched;
  logic                rend_idle;
  logic [1:0]          bb_free;
  logic [1:0]          bb_full;
  logic [1:0][15:0]    bb_slot_band;
  logic [1:0][2:0]     bb_slot_row;
  logic [1:0]          bb_flush;
  logic                lreq_valid = 1'b0;
  logic                lreq_ready;
  logic [15:0]         lreq_band = '0;
  logic [5:0]          lreq_line = '0;
  logic                lrsp_valid;
  logic                lrsp_fault;
  logic                lrsp_slot;
  logic                line_sent;
  logic                sync_lost = 1'b0;
  logic                pause_timeout = 1'b0;
  logic                link_up = 1'b1;
  logic                link_reset = 1'b0;
  logic                cnt_band_duplicates;
  logic                cnt_band_skipped;
  logic                cnt_band_seq_errors;
  logic                cnt_band_end_errors;
  logic                cnt_band_missing_end;
  logic                cnt_band_faults;
  logic                cnt_bands_rendered;
  logic                cnt_stray_messages;
  logic                cnt_underruns;

  band_ctrl dut (.*);

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    $display("ERROR %0t: %s", $time, what);
  endtask

  // ---------------------------------------------------------------------
  // counters

  int duplicates, skipped, seq_errors, end_errors, missing_end, band_faults,
      rendered, strays, underruns;

  always @(negedge clk) begin
    duplicates  += int'(cnt_band_duplicates);
    skipped     += int'(cnt_band_skipped);
    seq_errors  += int'(cnt_band_seq_errors);
    end_errors  += int'(cnt_band_end_errors);
    missing_end += int'(cnt_band_missing_end);
    band_faults += int'(cnt_band_faults);
    rendered    += int'(cnt_bands_rendered);
    strays      += int'(cnt_stray_messages);
    underruns   += int'(cnt_underruns);
  end

  // ---------------------------------------------------------------------
  // host contract: no start in the cycle after load_open was high, and
  // rendering high from the start cycle until the band has left

  logic load_open_sampled = 1'b0;

  always @(posedge clk) load_open_sampled <= load_open;

  always @(negedge clk)
    if (rst_n) begin
      if (dut.start_now && load_open_sampled)
        fail("band started in the cycle after load_open was high");
      if ((dut.start_now || dut.render_busy) && !rendering)
        fail("rendering low while a band starts or renders");
    end

  // ---------------------------------------------------------------------
  // binner stand-in: keeps the records of each half, answers CLOSE and
  // ABORT with bin_done in order

  logic [127:0] half_records [2][$];
  int           open_half;
  int           done_wait [$];
  logic         done_overflow [$];
  int           overflow_band = -1;
  int           done_count = 0;
  // the SRAM goes down for sram_drop_cycles in the cycle of bin_done
  // number sram_drop_done (counted from 0), or never when negative
  int           sram_drop_done = -1;
  int           sram_drop_cycles = 40;
  // or in the cycle in which band sram_drop_band claims row sram_drop_row
  int           sram_drop_band = -1;
  int           sram_drop_row = 0;
  int           sram_down_left = 0;

  always @(negedge clk) begin
    bin_done     = 1'b0;
    bin_overflow = 1'b0;
    // a token offered now is taken at the next rising edge
    fs_ready = ($urandom % 4) != 0;
    if (fs_valid && fs_ready) begin
      case (fs_kind)
        FS_OPEN: begin
          open_half = int'(fs_half);
          half_records[open_half].delete();
        end
        FS_FIG:
          half_records[open_half].push_back(fs_record);
        FS_CLOSE: begin
          done_wait.push_back(10 + $urandom % 20);
          done_overflow.push_back(half_records[open_half].size() > 0
              && int'(half_records[open_half][0][127:112]) == overflow_band);
        end
        FS_ABORT: begin
          done_wait.push_back(10 + $urandom % 20);
          done_overflow.push_back(1'b0);
        end
      endcase
    end
    if (sram_down_left > 0) begin
      sram_down_left--;
      if (sram_down_left == 0) sram_up = 1'b1;
    end
    if (done_wait.size() > 0) begin
      if (done_wait[0] == 0) begin
        bin_done     = 1'b1;
        bin_overflow = done_overflow[0];
        if (done_count == sram_drop_done) begin
          sram_up        = 1'b0;
          sram_down_left = sram_drop_cycles;
        end
        void'(done_wait.pop_front());
        void'(done_overflow.pop_front());
        done_count++;
      end else
        done_wait[0]--;
    end
  end

  // ---------------------------------------------------------------------
  // band buffer stand-in

  typedef struct {
    bit      busy;
    bit      full;
    int      band;
    int      row;
    int      data;
    int      sent;
    bit      bad;
  } slot_t;

  slot_t slots [2];

  always_comb
    for (int k = 0; k < 2; k++) begin
      bb_free[k]      = !slots[k].busy;
      bb_full[k]      = slots[k].busy && slots[k].full;
      bb_slot_band[k] = 16'(slots[k].band);
      bb_slot_row[k]  = 3'(slots[k].row);
    end

  // ---------------------------------------------------------------------
  // render stand-in: rows of a band are claimed in order, each slot filled
  // row_time cycles after its claim. Rows in flight complete after an abort.

  int  expect_records [int];     // band -> records sent for it
  int  row_time [int];           // band -> cycles per row
  int  row_time_default = 80;
  bit  r_busy = 1'b0;
  bit  r_aborted;
  int  r_band;
  int  r_half;
  int  r_next;
  int  r_data;
  int  flight_slot [$];
  int  flight_band [$];
  int  flight_row [$];
  int  flight_left [$];
  int  settle_idle = 0;
  int  starts [$];

  assign rend_idle = !r_busy && flight_slot.size() == 0 && settle_idle == 0;

  always @(negedge clk) begin
    rend_fetched = 1'b0;
    if (settle_idle > 0) settle_idle--;

    // flushes and sent lines
    for (int k = 0; k < 2; k++)
      if (bb_flush[k]) begin
        if (!slots[k].busy) fail($sformatf("flush of free slot %0d", k));
        slots[k].busy = 1'b0;
      end

    // pixels in flight
    for (int i = 0; i < flight_slot.size(); i++) begin
      if (flight_left[i] > 0) flight_left[i]--;
    end
    if (flight_slot.size() > 0 && flight_left[0] == 0) begin
      int k;
      k = flight_slot[0];
      if (slots[k].busy && slots[k].band == flight_band[0] && slots[k].row == flight_row[0])
        slots[k].full = 1'b1;
      else if (slots[k].busy)
        slots[k].bad = 1'b1;
      void'(flight_slot.pop_front());
      void'(flight_band.pop_front());
      void'(flight_row.pop_front());
      void'(flight_left.pop_front());
    end

    if (rend_start) begin
      if (r_busy || flight_slot.size() != 0) fail("rend_start while the render path is busy");
      r_busy    = 1'b1;
      r_aborted = 1'b0;
      r_band    = int'(rend_band);
      r_half    = int'(rend_half);
      r_next    = 0;
      settle_idle = 0;
      starts.push_back(r_band);
      // the half must hold exactly the records of this band
      r_data = r_band;
      if (!expect_records.exists(r_band))
        fail($sformatf("band %0d rendered but never sent", r_band));
      else if (half_records[r_half].size() != expect_records[r_band])
        fail($sformatf("band %0d rendered from %0d records, %0d sent", r_band,
                       half_records[r_half].size(), expect_records[r_band]));
      foreach (half_records[r_half][i])
        if (int'(half_records[r_half][i][127:112]) != r_band) begin
          fail($sformatf("band %0d rendered from a record of band %0d", r_band,
                         int'(half_records[r_half][i][127:112])));
          r_data = -1;
        end
    end
    if (rend_abort) begin
      if (!r_busy) fail("rend_abort with no band rendering");
      r_aborted = 1'b1;
    end

    if (r_busy && !r_aborted && r_next < 8 && !slots[r_next % 2].busy && flight_slot.size() < 2) begin
      int k;
      k = r_next % 2;
      slots[k] = '{busy: 1'b1, full: 1'b0, band: r_band, row: r_next, data: r_data,
                   sent: 0, bad: 1'b0};
      flight_slot.push_back(k);
      flight_band.push_back(r_band);
      flight_row.push_back(r_next);
      flight_left.push_back(row_time.exists(r_band) ? row_time[r_band] : row_time_default);
      if (r_band == sram_drop_band && r_next == sram_drop_row) begin
        sram_up        = 1'b0;
        sram_down_left = sram_drop_cycles;
      end
      r_next++;
      if (r_next == 8) rend_fetched = 1'b1;
    end
    if (r_busy && (r_aborted || r_next == 8) && flight_slot.size() == 0) begin
      r_busy = 1'b0;
      settle_idle = 1;
    end
  end

  // ---------------------------------------------------------------------
  // host

  typedef struct {
    logic [2:0]   kind;
    logic [15:0]  band;
    logic [15:0]  seq;
    logic [127:0] data;
  } token_t;

  token_t tokens [$];
  int     host_hold_band = -1;   // the host waits before this message of this band ...
  logic [2:0] host_hold_kind = 3'd0;
  int     host_hold_seq = 0;
  int     host_hold_until = 0;   // ... until the comparator has requested this many lines
  bit     host_held = 1'b0;
  int     lines_requested = 0;

  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [127:0] data);
    logic [31:0] c;
    c = crc;
    for (int i = 0; i < 128; i++)
      c = (c >> 1) ^ ({32{c[0] ^ data[i]}} & 32'hEDB88320);
    return c;
  endfunction

  function automatic logic [127:0] make_record(input int band, input int index);
    return {16'(band), 80'h0, 32'(index)};
  endfunction

  function automatic token_t token(input logic [2:0] kind, input int band, input int seq,
                                   input logic [127:0] data);
    token_t t;
    t.kind = kind;
    t.band = 16'(band);
    t.seq  = 16'(seq);
    t.data = data;
    return t;
  endfunction

  // one band of two FIGURES messages, with the fault applied on the way
  task automatic queue_band(input int band, input int records, input string fault = "");
    logic [31:0]  crc;
    logic [127:0] rec [$];
    token_t       hdr [2];
    token_t       body [2][$];
    crc = '1;
    for (int i = 0; i < records; i++) begin
      rec.push_back(make_record(band, i));
      crc = crc_step(crc, rec[i]);
    end
    expect_records[band] = records;

    if (fault != "drop_begin") tokens.push_back(token(3'd0, band, 0, '0));
    if (fault == "dup_begin")  tokens.push_back(token(3'd0, band, 0, '0));
    for (int m = 0; m < 2; m++) begin
      int first;
      int count;
      first = m == 0 ? 0 : records / 2;
      count = m == 0 ? records / 2 : records - records / 2;
      hdr[m] = token(3'd1, band, m, 128'(count));
      for (int i = 0; i < count; i++)
        body[m].push_back(token(3'd2, band, m, rec[first + i]));
    end
    for (int n = 0; n < 2; n++) begin
      int m;
      m = fault == "swap_seq" ? 1 - n : n;
      tokens.push_back(hdr[m]);
      if (fault == "trunc" && m == 1)
        tokens.push_back(token(3'd4, band, m, '0));
      else
        foreach (body[m][i]) tokens.push_back(body[m][i]);
    end
    if (fault == "bad_crc") crc = crc ^ 32'h1;
    if (fault != "no_end")
      tokens.push_back(token(3'd3, band, 0, {48'h0, 16'd2, ~crc, 32'(records)}));
  endtask

  initial begin : host
    wait (rst_n);
    forever begin
      @(negedge clk);
      if (tokens.size() == 0) begin
        bm_valid = 1'b0;
        continue;
      end
      if (host_hold_band >= 0 && int'(tokens[0].band) == host_hold_band
          && tokens[0].kind == host_hold_kind && int'(tokens[0].seq) == host_hold_seq) begin
        if (lines_requested < host_hold_until) begin
          bm_valid  = 1'b0;
          host_held = 1'b1;
          continue;
        end
        // a band given up while it loads must have left its half by now
        if (host_held)
          for (int h = 0; h < 2; h++)
            if (dut.half_state[h] != 2'd0 && int'(dut.half_band[h]) == host_hold_band)
              fail($sformatf("band %0d still holds half %0d after the line server gave it up",
                             host_hold_band, h));
        host_held = 1'b0;
      end
      bm_valid = 1'b1;
      bm_kind  = tokens[0].kind;
      bm_band  = tokens[0].band;
      bm_seq   = tokens[0].seq;
      bm_data  = tokens[0].data;
      #1;
      if (bm_ready) void'(tokens.pop_front());
    end
  end

  // ---------------------------------------------------------------------
  // link and comparator

  typedef struct {
    int    band;
    string fault;     // "", "lose_wide", "pause", "pause_with", "reset",
                      // "reset_before", "reset_skip"
    int    at_line;
  } request_band_t;

  request_band_t script [$];
  int  good_lines [int];
  int  fault_lines [int];
  int  first_fault [int];
  logic [1:0] held_at_fault [int];   // slots holding the band at its first faulted line
  int  send_gap = SEND_GAP;
  int  sent_wait [$];
  int  sent_slot [$];

  always @(negedge clk) begin
    line_sent = 1'b0;
    if (sent_wait.size() > 0) begin
      if (sent_wait[0] == 0) begin
        int k;
        k = sent_slot[0];
        line_sent = 1'b1;
        slots[k].sent++;
        if (slots[k].sent == 8) slots[k].busy = 1'b0;
        void'(sent_wait.pop_front());
        void'(sent_slot.pop_front());
      end else
        sent_wait[0]--;
    end
  end

  task automatic pulse(ref logic signal_to_pulse);
    @(negedge clk);
    signal_to_pulse = 1'b1;
    @(negedge clk);
    signal_to_pulse = 1'b0;
  endtask

  // with_pause raises pause_timeout in the cycle in which the request is
  // taken, so band_ctrl must handle the pause first
  task automatic request(input int band, input int line, input bit with_pause = 1'b0);
    bit taken;
    @(negedge clk);
    lreq_valid = 1'b1;
    lreq_band  = 16'(band);
    lreq_line  = 6'(line);
    #1 taken = lreq_ready;
    while (!taken) begin
      @(negedge clk);
      #1 taken = lreq_ready;
    end
    if (with_pause) pause_timeout = 1'b1;
    @(negedge clk);
    lreq_valid    = 1'b0;
    pause_timeout = 1'b0;
    while (!lrsp_valid) @(negedge clk);
    lines_requested++;
    if (lrsp_fault) begin
      fault_lines[band]++;
      if (first_fault[band] > line) begin
        logic [1:0] held;
        for (int k = 0; k < 2; k++)
          held[k] = !bb_free[k] && int'(bb_slot_band[k]) == band;
        first_fault[band]   = line;
        held_at_fault[band] = held;
      end
    end else begin
      int k;
      k = int'(lrsp_slot);
      if (!slots[k].busy || !slots[k].full || slots[k].band != band
          || slots[k].row != line / 8 || slots[k].data != band || slots[k].bad)
        fail($sformatf("band %0d line %0d sent from slot %0d holding band %0d row %0d data %0d%s",
                       band, line, k, slots[k].band, slots[k].row, slots[k].data,
                       slots[k].bad ? " with stray pixels" : ""));
      else
        good_lines[band]++;
      sent_wait.push_back(send_gap);
      sent_slot.push_back(k);
    end
  endtask

  // A link reset as link_ctrl reports it: link_up falls, link_reset
  // pulses two cycles later and the lines not yet sent are lost.
  task automatic reset_link();
    if (sent_wait.size() == 0) fail("link_reset: no line on its way out");
    @(negedge clk);
    link_up = 1'b0;
    sent_wait.delete();
    sent_slot.delete();
    repeat (2) @(negedge clk);
    link_reset = 1'b1;
    @(negedge clk);
    link_reset = 1'b0;
    repeat (6) @(negedge clk);
    link_up = 1'b1;
  endtask

  task automatic run_comparator();
    foreach (script[b]) begin
      bit open;
      open = script[b].fault != "lose_wide";
      good_lines[script[b].band]  = 0;
      fault_lines[script[b].band] = 0;
      first_fault[script[b].band] = 64;
      // between bands, right after the last answer of the band before
      if (script[b].fault == "reset_before")
        reset_link();
      for (int line = 0; line < 64; line++) begin
        if (script[b].fault == "reset" && line == script[b].at_line) begin
          // right after an answer, so its line is lost without line_sent
          reset_link();
          open = 1'b0;
        end
        if (script[b].fault == "reset_skip" && line >= script[b].at_line) begin
          // the comparator was reset too and goes on with the next band
          if (line == script[b].at_line) reset_link();
          fault_lines[script[b].band]++;
          if (first_fault[script[b].band] > line) first_fault[script[b].band] = line;
          continue;
        end
        repeat (LINE_GAP) @(negedge clk);
        if (script[b].fault == "pause" && line == script[b].at_line)
          pulse(pause_timeout);

        if (!open) begin
          // the link answers a sync with no open band itself
          if (line == 1 || (script[b].fault == "reset" && line == script[b].at_line))
            pulse(sync_lost);
          fault_lines[script[b].band]++;
          if (first_fault[script[b].band] > line) first_fault[script[b].band] = line;
          lines_requested++;
        end else
          request(script[b].band, line, script[b].fault == "pause_with" && line == script[b].at_line);
      end
      // the rest of the band's line time before the next wide sync
      if (script[b].fault == "reset_skip")
        repeat (1500) @(negedge clk);
    end
  endtask

  // ---------------------------------------------------------------------
  // cases

  task automatic reset_all();
    tokens.delete();
    script.delete();
    expect_records.delete();
    row_time.delete();
    good_lines.delete();
    fault_lines.delete();
    first_fault.delete();
    held_at_fault.delete();
    starts.delete();
    overflow_band   = -1;
    sram_drop_done  = -1;
    sram_drop_band  = -1;
    send_gap        = SEND_GAP;
    done_count      = 0;
    host_hold_band  = -1;
    host_hold_kind  = 3'd0;
    host_hold_seq   = 0;
    host_held       = 1'b0;
    lines_requested = 0;
    {duplicates, skipped, seq_errors, end_errors, missing_end, band_faults,
     rendered, strays, underruns} = '0;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    for (int k = 0; k < 2; k++) slots[k] = '{busy: 0, full: 0, band: 0, row: 0, data: 0, sent: 0, bad: 0};
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
  endtask

  // each band in want: first faulted line (64 when whole)
  task automatic check_bands(input string name, input int want [int]);
    foreach (want[band]) begin
      if (!first_fault.exists(band))
        fail($sformatf("%s: band %0d never requested", name, band));
      else if (first_fault[band] != want[band])
        fail($sformatf("%s: band %0d first faulted line %0d, expected %0d (%0d good, %0d faulted)",
                       name, band, first_fault[band], want[band], good_lines[band], fault_lines[band]));
      else if (good_lines[band] + fault_lines[band] != 64)
        fail($sformatf("%s: band %0d answered %0d lines", name, band,
                       good_lines[band] + fault_lines[band]));
    end
  endtask

  task automatic check_count(input string name, input string counter, input int got, input int want);
    if (got != want) fail($sformatf("%s: %s is %0d, expected %0d", name, counter, got, want));
  endtask

  task automatic finish_case(input string name);
    string lines;
    repeat (400) @(negedge clk);
    if (tokens.size() != 0) fail($sformatf("%s: %0d host tokens not taken", name, tokens.size()));
    lines = "";
    foreach (first_fault[band])
      lines = {lines, $sformatf(" %0d:%0d/%0d", band, good_lines[band], fault_lines[band])};
    $display("case %-16s good/faulted lines%s, rendered %0d, errors so far %0d",
             name, lines, rendered, errors);
  endtask

  int want [int];

  initial begin : cases
    string name;

    // normal operation
    name = "normal";
    reset_all();
    for (int b = 0; b < 4; b++) queue_band(b, 5);
    for (int b = 0; b < 4; b++) script.push_back('{b, "", 0});
    repeat (300) @(negedge clk);
    run_comparator();
    finish_case(name);
    want = '{0: 64, 1: 64, 2: 64, 3: 64};
    check_bands(name, want);
    check_count(name, "BANDS_RENDERED", rendered, 4);
    check_count(name, "BAND_FAULTS", band_faults, 0);
    check_count(name, "UNDERRUNS", underruns, 0);

    // a pause before the first line costs no band
    name = "early_pause";
    reset_all();
    pulse(pause_timeout);
    for (int b = 0; b < 2; b++) queue_band(b, 5);
    for (int b = 0; b < 2; b++) script.push_back('{b, "", 0});
    repeat (300) @(negedge clk);
    pulse(pause_timeout);
    run_comparator();
    finish_case(name);
    want = '{0: 64, 1: 64};
    check_bands(name, want);
    check_count(name, "BAND_FAULTS", band_faults, 0);

    // lost BEGIN: band 1 becomes a placeholder, its messages are strays
    name = "lost_begin";
    reset_all();
    queue_band(0, 5);
    queue_band(1, 5, "drop_begin");
    queue_band(2, 5);
    queue_band(3, 5);
    for (int b = 0; b < 4; b++) script.push_back('{b, "", 0});
    repeat (300) @(negedge clk);
    run_comparator();
    finish_case(name);
    want = '{0: 64, 1: 0, 2: 64, 3: 64};
    check_bands(name, want);
    check_count(name, "STRAY_MESSAGES", strays, 3);
    check_count(name, "BAND_SKIPPED", skipped, 1);
    check_count(name, "BAND_FAULTS", band_faults, 1);
    check_count(name, "UNDERRUNS", underruns, 0);

    // BEGIN jumps from band 0 to band 4: three placeholders, paid out one
    // count per cycle
    name = "band_jump";
    reset_all();
    queue_band(0, 5);
    queue_band(4, 5);
    for (int b = 0; b < 5; b++) script.push_back('{b, "", 0});
    repeat (300) @(negedge clk);
    run_comparator();
    finish_case(name);
    want = '{0: 64, 1: 0, 2: 0, 3: 0, 4: 64};
    check_bands(name, want);
    check_count(name, "BAND_SKIPPED", skipped, 3);
    check_count(name, "UNDERRUNS", underruns, 0);

    // repeated BEGIN
    name = "repeated_begin";
    reset_all();
    queue_band(0, 5);
    queue_band(1, 5, "dup_begin");
    queue_band(2, 5);
    for (int b = 0; b < 3; b++) script.push_back('{b, "", 0});
    repeat (300) @(negedge clk);
    run_comparator();
    finish_case(name);
    want = '{0: 64, 1: 64, 2: 64};
    check_bands(name, want);
    check_count(name, "BAND_DUPLICATES", duplicates, 1);

    // FIGURES out of order
    name = "sequence_gap";
    reset_all();
    queue_band(0, 5);
    queue_band(1, 5, "swap_seq");
    queue_band(2, 5);
    for (int b = 0; b < 3; b++) script.push_back('{b, "", 0});
    repeat (300) @(negedge clk);
    run_comparator();
    finish_case(name);
    want = '{0: 64, 1: 0, 2: 64};
    check_bands(name, want);
    check_count(name, "BAND_SEQ_ERRORS", seq_errors, 1);
    check_count(name, "BAND_FAULTS", band_faults, 1);
    check_count(name, "UNDERRUNS", underruns, 0);

    // CRC mismatch at END
    name = "end_mismatch";
    reset_all();
    queue_band(0, 5);
    queue_band(1, 6, "bad_crc");
    queue_band(2, 5);
    for (int b = 0; b < 3; b++) script.push_back('{b, "", 0});
    repeat (300) @(negedge clk);
    run_comparator();
    finish_case(name);
    want = '{0: 64, 1: 0, 2: 64};
    check_bands(name, want);
    check_count(name, "BAND_END_ERRORS", end_errors, 1);

    // missing END
    name = "missing_end";
    reset_all();
    queue_band(0, 5);
    queue_band(1, 5, "no_end");
    queue_band(2, 5);
    for (int b = 0; b < 3; b++) script.push_back('{b, "", 0});
    repeat (300) @(negedge clk);
    run_comparator();
    finish_case(name);
    want = '{0: 64, 1: 0, 2: 64};
    check_bands(name, want);
    check_count(name, "BAND_MISSING_END", missing_end, 1);

    // truncated FIGURES frame
    name = "truncated";
    reset_all();
    queue_band(0, 5);
    queue_band(1, 5, "trunc");
    queue_band(2, 5);
    for (int b = 0; b < 3; b++) script.push_back('{b, "", 0});
    repeat (300) @(negedge clk);
    run_comparator();
    finish_case(name);
    want = '{0: 64, 1: 0, 2: 64};
    check_bands(name, want);
    check_count(name, "BAND_SEQ_ERRORS", seq_errors, 1);

    // bin overflow
    name = "bin_overflow";
    reset_all();
    overflow_band = 1;
    for (int b = 0; b < 3; b++) queue_band(b, 5);
    for (int b = 0; b < 3; b++) script.push_back('{b, "", 0});
    repeat (300) @(negedge clk);
    run_comparator();
    finish_case(name);
    want = '{0: 64, 1: 0, 2: 64};
    check_bands(name, want);
    check_count(name, "BANDS_RENDERED", rendered, 2);

    // The SRAM goes down in the cycle of band 0's bin_done (design review
    // R27): the loading half must be freed although bin_done comes once,
    // so both halves are free at the end and the bands after the outage
    // render whole.
    name = "sram_down_at_done";
    reset_all();
    sram_drop_done = 0;
    for (int b = 0; b < 6; b++) queue_band(b, 5);
    for (int b = 0; b < 6; b++) script.push_back('{b, "", 0});
    repeat (300) @(negedge clk);
    run_comparator();
    finish_case(name);
    if (dut.half_state[0] != 2'd0 || dut.half_state[1] != 2'd0)
      fail($sformatf("%s: halves left in states %0d and %0d", name, dut.half_state[0], dut.half_state[1]));
    want = '{4: 64, 5: 64};
    check_bands(name, want);

    // The SRAM goes down while band 0 renders with rows 0 and 1 claimed.
    // Lines leave slowly, so row 1 is still in slot 1 when line 16 finds
    // no row: band 0 faults there without an underrun, and band 1, which
    // was loading, is faulted whole.
    name = "sram_down_slots";
    reset_all();
    sram_drop_band = 0;
    sram_drop_row  = 1;
    send_gap       = 100;
    for (int b = 0; b < 4; b++) queue_band(b, 5);
    for (int b = 0; b < 4; b++) script.push_back('{b, "", 0});
    repeat (300) @(negedge clk);
    run_comparator();
    finish_case(name);
    want = '{0: 16, 1: 0, 2: 64, 3: 64};
    check_bands(name, want);
    check_count(name, "UNDERRUNS", underruns, 0);
    check_count(name, "BAND_FAULTS", band_faults, 2);
    check_count(name, "BANDS_RENDERED", rendered, 2);
    if (!held_at_fault.exists(0) || !held_at_fault[0][1])
      fail($sformatf("%s: slot 1 no longer held band 0 at its first faulted line", name));

    // lost wide sync: only band 1 is lost, band 2 renders in time
    name = "lost_wide_sync";
    reset_all();
    for (int b = 0; b < 4; b++) queue_band(b, 5);
    script.push_back('{0, "", 0});
    script.push_back('{1, "lose_wide", 0});
    script.push_back('{2, "", 0});
    script.push_back('{3, "", 0});
    repeat (300) @(negedge clk);
    run_comparator();
    finish_case(name);
    want = '{0: 64, 1: 0, 2: 64, 3: 64};
    check_bands(name, want);
    check_count(name, "UNDERRUNS", underruns, 0);

    // pause timeout in the last row, with band 2 rendered ahead
    name = "pause_last_row";
    reset_all();
    for (int b = 0; b < 4; b++) queue_band(b, 5);
    script.push_back('{0, "", 0});
    script.push_back('{1, "pause", 60});
    script.push_back('{2, "", 0});
    script.push_back('{3, "", 0});
    repeat (300) @(negedge clk);
    run_comparator();
    finish_case(name);
    want = '{0: 64, 1: 60, 2: 64, 3: 64};
    check_bands(name, want);
    check_count(name, "BAND_FAULTS", band_faults, 1);
    check_count(name, "UNDERRUNS", underruns, 0);

    // link reset in mid-band
    name = "link_reset";
    reset_all();
    for (int b = 0; b < 4; b++) queue_band(b, 5);
    script.push_back('{0, "", 0});
    script.push_back('{1, "reset", 20});
    script.push_back('{2, "", 0});
    script.push_back('{3, "", 0});
    repeat (300) @(negedge clk);
    run_comparator();
    finish_case(name);
    want = '{0: 64, 1: 20, 2: 64, 3: 64};
    check_bands(name, want);

    // link reset between bands: the wide sync of band 2 brings its number
    name = "reset_between";
    reset_all();
    for (int b = 0; b < 4; b++) queue_band(b, 5);
    script.push_back('{0, "", 0});
    script.push_back('{1, "", 0});
    script.push_back('{2, "reset_before", 0});
    script.push_back('{3, "", 0});
    repeat (300) @(negedge clk);
    run_comparator();
    finish_case(name);
    want = '{0: 64, 1: 64, 2: 64, 3: 64};
    check_bands(name, want);
    check_count(name, "BAND_FAULTS", band_faults, 0);
    check_count(name, "UNDERRUNS", underruns, 0);

    // link and comparator reset in mid-band, the comparator goes on with the
    // wide sync of band 2: band 1 is dropped at the reset, so band 2 renders
    name = "reset_skip";
    reset_all();
    for (int b = 0; b < 4; b++) queue_band(b, 5);
    script.push_back('{0, "", 0});
    script.push_back('{1, "reset_skip", 20});
    script.push_back('{2, "", 0});
    script.push_back('{3, "", 0});
    repeat (300) @(negedge clk);
    run_comparator();
    finish_case(name);
    want = '{0: 64, 1: 20, 2: 64, 3: 64};
    check_bands(name, want);
    check_count(name, "UNDERRUNS", underruns, 0);

    // a pause time-out taken with the first request of band 1 came before it
    name = "pause_with_start";
    reset_all();
    for (int b = 0; b < 3; b++) queue_band(b, 5);
    script.push_back('{0, "", 0});
    script.push_back('{1, "pause_with", 0});
    script.push_back('{2, "", 0});
    repeat (300) @(negedge clk);
    run_comparator();
    finish_case(name);
    want = '{0: 64, 1: 64, 2: 64};
    check_bands(name, want);
    check_count(name, "BAND_FAULTS", band_faults, 0);

    // underrun: band 1 renders too slowly
    name = "underrun";
    reset_all();
    for (int b = 0; b < 4; b++) queue_band(b, 5);
    row_time[1] = 900;
    for (int b = 0; b < 4; b++) script.push_back('{b, "", 0});
    repeat (300) @(negedge clk);
    run_comparator();
    finish_case(name);
    check_count(name, "UNDERRUNS", underruns, 1);
    check_count(name, "BAND_FAULTS", band_faults, 1);
    want = '{0: 64, 2: 64, 3: 64};
    check_bands(name, want);
    if (first_fault[1] == 64) fail("underrun: band 1 was not faulted");

    // host late: band 2 is asked for before its BEGIN
    name = "host_late";
    reset_all();
    for (int b = 0; b < 4; b++) queue_band(b, 5);
    host_hold_band  = 2;
    host_hold_until = 64 + 64 + 10;
    for (int b = 0; b < 4; b++) script.push_back('{b, "", 0});
    repeat (300) @(negedge clk);
    run_comparator();
    finish_case(name);
    want = '{0: 64, 1: 64, 2: 0, 3: 64};
    check_bands(name, want);
    check_count(name, "UNDERRUNS", underruns, 1);
    check_count(name, "STRAY_MESSAGES", strays, 3);

    // host stalls in the middle of band 2, which is given up while it loads
    name = "host_stalls";
    reset_all();
    for (int b = 0; b < 4; b++) queue_band(b, 6);
    host_hold_band  = 2;
    host_hold_kind  = 3'd1;
    host_hold_seq   = 1;
    host_hold_until = 64 + 64 + 10;
    for (int b = 0; b < 4; b++) script.push_back('{b, "", 0});
    repeat (300) @(negedge clk);
    run_comparator();
    finish_case(name);
    want = '{0: 64, 1: 64, 2: 0, 3: 64};
    check_bands(name, want);
    check_count(name, "UNDERRUNS", underruns, 1);
    check_count(name, "STRAY_MESSAGES", strays, 0);

    // a load that stays open holds rendering back
    name = "load_open";
    reset_all();
    load_open = 1'b1;
    queue_band(0, 5);
    repeat (600) @(negedge clk);
    if (starts.size() != 0) fail("load_open: a band started while a load was open");
    if (rendering) fail("load_open: rendering while a load was open");
    load_open = 1'b0;
    begin
      bit seen;
      seen = 1'b0;
      repeat (50) begin
        @(negedge clk);
        if (dut.start_now) begin
          seen = 1'b1;
          if (!rendering) fail("load_open: rendering low in the start cycle");
        end
      end
      if (!seen) fail("load_open: no start once the load had closed");
    end
    script.push_back('{0, "", 0});
    run_comparator();
    finish_case(name);
    want = '{0: 64};
    check_bands(name, want);

    // load_open low for a single cycle: the band may start in the cycle
    // after it, and never later while load_open is high again
    name = "load_gap";
    reset_all();
    load_open = 1'b1;
    queue_band(0, 5);
    repeat (400) @(negedge clk);
    if (starts.size() != 0) fail("load_gap: a band started while a load was open");
    load_open = 1'b0;
    @(negedge clk);
    load_open = 1'b1;
    repeat (4) @(negedge clk);
    if (!rendering) fail("load_gap: the band did not start in the one-cycle gap");
    repeat (50) @(negedge clk);
    load_open = 1'b0;
    script.push_back('{0, "", 0});
    run_comparator();
    finish_case(name);
    want = '{0: 64};
    check_bands(name, want);

    if (errors == 0) $display("PASS all cases");
    else $display("FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #200ms;
    $display("FAIL time-out");
    $finish;
  end
endmodule
