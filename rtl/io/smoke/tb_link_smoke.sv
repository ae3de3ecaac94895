// Smoke test of link_tx and band_buffer with a comparator model
`timescale 1ns / 1ps
module tb_link_smoke;
  localparam real T_CORE = 8.889;
  localparam real T_LINK = 16.667;

  parameter int WATCHDOG = 12000;
  parameter int PAUSE    = 600;
  parameter int BAND     = 16'h0A57;

  logic clk_core = 0;
  logic clk_link = 0;
  logic clk_link90;
  logic rst_core_n = 0;
  logic rst_link_n = 0;

  always #(T_CORE / 2) clk_core = !clk_core;
  always #(T_LINK / 2) clk_link = !clk_link;
  always @(clk_link) clk_link90 <= #(T_LINK / 4) clk_link;

  // band buffer
  logic             px_valid = 0;
  logic [9:0]       px_x = '0;
  logic [5:0]       px_line = '0;
  logic [15:0]      px_code = '0;
  logic             bb_claim = 0;
  logic [2:0]       bb_row = '0;
  logic [15:0]      bb_band = '0;
  logic [1:0]       bb_free;
  logic [1:0]       bb_full;
  logic [1:0][15:0] bb_slot_band;
  logic [1:0][2:0]  bb_slot_row;
  logic [1:0]       bb_flush = 2'b00;
  logic             bb_rd_en;
  logic [13:0]      bb_rd_addr;
  logic [15:0]      bb_rd_data;

  // line server
  logic        lreq_valid;
  logic        lreq_ready = 1;
  logic [15:0] lreq_band;
  logic [5:0]  lreq_line;
  logic        lrsp_valid = 0;
  logic        lrsp_fault = 0;
  logic        lrsp_slot = 0;
  logic        line_sent;
  logic        line_sent_slot;
  logic        line_faulted;
  logic        sync_lost;
  logic        link_reset;
  logic        pause_timeout;

  logic        link_clk;
  logic [1:0]  link_d;
  logic        link_sync = 0;
  logic        link_pause = 0;

  band_buffer u_bb (
    .clk_core, .rst_core_n, .clk_link,
    .px_valid, .px_x, .px_line, .px_code,
    .bb_claim, .bb_row, .bb_band, .bb_free, .bb_full, .bb_slot_band, .bb_slot_row,
    .bb_flush, .line_sent, .line_sent_slot,
    .rd_en(bb_rd_en), .rd_addr(bb_rd_addr), .rd_data(bb_rd_data)
  );

  link_tx dut (
    .clk_core, .rst_core_n, .clk_link, .clk_link90, .rst_link_n,
    .lreq_valid, .lreq_ready, .lreq_band, .lreq_line,
    .lrsp_valid, .lrsp_fault, .lrsp_slot,
    .line_sent, .line_sent_slot, .line_faulted, .sync_lost, .pause_timeout, .link_up(), .link_reset,
    .line_watchdog(32'(WATCHDOG)), .pause_limit(32'(PAUSE)),
    .bb_rd_en, .bb_rd_addr, .bb_rd_data,
    .link_clk, .link_d, .link_sync, .link_pause
  );

  int errors = 0;

  function automatic logic [15:0] pixel(input int line, input int x);
    return 16'((line * 1031 + x * 7 + 5) ^ (x << 9));
  endfunction

  // band_ctrl stand-in: lines of rows 0 and 1 come from the slots, line
  // FAULT_LINE is answered as faulted
  int fault_line = 9;
  logic [5:0] answered [$];

  always @(posedge clk_core) begin
    lrsp_valid <= 1'b0;
    if (lreq_valid && lreq_ready) begin
      if (lreq_band != BAND[15:0]) begin
        $display("%t tb: request for band %h", $realtime, lreq_band);
        errors++;
      end
      lrsp_valid <= 1'b1;
      lrsp_fault <= lreq_line == 6'(fault_line) || lreq_line >= 6'd16;
      lrsp_slot  <= lreq_line[3];
      answered.push_back(lreq_line);
    end
  end

  // counters
  int sent [2] = '{0, 0};
  int faulted = 0;
  int lost = 0;
  int timeouts = 0;

  always @(posedge clk_core) begin
    if (line_sent) sent[line_sent_slot]++;
    if (line_faulted) faulted++;
    if (sync_lost || link_reset) lost++;
    if (pause_timeout) timeouts++;
  end

  // comparator receiver, both edges of the forwarded clock
  logic [15:0] shift = '1;
  logic [1:0]  rise_bits;
  int          nibbles = 0;
  int          word_index = -1;
  logic [15:0] words [1028];
  int          frames = 0;
  int          frames_ok = 0;
  int          expect_line = 0;
  bit          mid_frame_ok = 1;

  function automatic logic [15:0] crc16(input int first, input int last);
    logic [15:0] c;
    c = 16'hFFFF;
    for (int w = first; w <= last; w++)
      for (int b = 15; b >= 0; b--)
        c = {c[14:0], 1'b0} ^ ((c[15] ^ words[w][b]) ? 16'h1021 : 16'h0);
    return c;
  endfunction

  // +flip_bit inverts one received bit in the second frame, to show that
  // the frame checks catch it
  logic [1:0] flip = '0;

  initial
    if ($test$plusargs("flip_bit")) begin
      wait (frames == 1 && word_index == 500);
      @(posedge link_clk) flip = 2'b01;
      @(negedge link_clk) flip = 2'b00;
    end

  always @(posedge link_clk) rise_bits = link_d ^ flip;

  always @(negedge link_clk) begin
    shift = {shift[11:0], rise_bits[0], link_d[0], rise_bits[1], link_d[1]};
    nibbles++;
    if (word_index < 0) begin
      if (shift == 16'hD2DB) begin
        word_index = 1;
        nibbles = 0;
        words[0] = shift;
      end
    end else if (nibbles == 4) begin
      nibbles = 0;
      words[word_index] = shift;
      word_index++;
      if (word_index == 1028) begin
        word_index = -1;
        check_frame();
      end
    end
  end

  task automatic check_frame;
    int line;
    bit bad;
    frames++;
    bad = 0;
    line = words[2][5:0];
    if (crc16(1, 1026) !== words[1027]) begin
      $display("%t tb: frame %0d CRC %h, expected %h", $realtime, frames, words[1027], crc16(1, 1026));
      bad = 1;
    end
    if (words[1] !== BAND[15:0] || words[2][14:6] !== '0) begin
      $display("%t tb: frame %0d header %h %h", $realtime, frames, words[1], words[2]);
      bad = 1;
    end
    if (mid_frame_ok && line != expect_line) begin
      $display("%t tb: frame for line %0d, expected %0d", $realtime, line, expect_line);
      bad = 1;
    end
    for (int x = 0; x < 1024; x++) begin
      logic [15:0] want;
      want = words[2][15] ? 16'h0 : pixel(line, x);
      if (words[3 + x] !== want) begin
        if (!bad) $display("%t tb: line %0d pixel %0d is %h, expected %h", $realtime, line, x, words[3 + x], want);
        bad = 1;
      end
    end
    if (words[2][15] != (line == fault_line)) begin
      $display("%t tb: line %0d fault flag %b", $realtime, line, words[2][15]);
      bad = 1;
    end
    if (bad) errors++;
    else frames_ok++;
    expect_line = line + 1;
  endtask

  // comparator syncs
  task automatic pulse(input int high);
    @(posedge clk_link) link_sync <= 1;
    repeat (high) @(posedge clk_link);
    link_sync <= 0;
  endtask

  task automatic wide_sync(input logic [15:0] band);
    pulse(19);
    repeat (4) @(posedge clk_link);
    for (int b = 15; b >= 0; b--) begin
      link_sync <= band[b];
      repeat (4) @(posedge clk_link);
    end
    link_sync <= 0;
  endtask

  task automatic fill_row(input int row);
    @(posedge clk_core);
    bb_claim <= 1; bb_row <= 3'(row); bb_band <= BAND[15:0];
    @(posedge clk_core);
    bb_claim <= 0;

    // the band buffer registers the claim, so its slot takes pixels from
    // the second cycle after the pulse
    @(posedge clk_core);
    for (int line = 8 * row; line < 8 * row + 8; line++)
      for (int x = 1023; x >= 0; x--) begin
        px_valid <= 1; px_line <= 6'(line); px_x <= 10'(x); px_code <= pixel(line, x);
        @(posedge clk_core);
      end
    px_valid <= 0;
    @(posedge clk_core);
  endtask

  int line_period = 4400;

  initial begin
    repeat (4) @(posedge clk_core);
    rst_core_n = 1;
    rst_link_n = 1;
    repeat (20) @(posedge clk_core);
    if ($isunknown(lreq_valid) || $isunknown(line_sent) || $isunknown(line_faulted)
        || $isunknown(sync_lost) || $isunknown(pause_timeout) || $isunknown(bb_free)
        || $isunknown(bb_full) || $isunknown(bb_rd_en) || $isunknown(link_clk)
        || $isunknown(link_d)) begin
      $display("%t tb: unknown control output after reset", $realtime);
      errors++;
    end

    // two rows rendered
    fill_row(0);
    fill_row(1);
    repeat (2) @(posedge clk_core);
    if (bb_full !== 2'b11 || bb_free !== 2'b00 || bb_slot_band[1] !== BAND[15:0] || bb_slot_row[1] !== 3'd1) begin
      $display("tb: slots after fill full %b free %b", bb_full, bb_free);
      errors++;
    end

    // band start and lines 1 to 9, a pause across line 3
    wide_sync(BAND[15:0]);
    repeat (line_period) @(posedge clk_link);
    for (int line = 1; line <= 9; line++) begin
      pulse(5);
      if (line == 3) begin
        link_pause <= 1;
        repeat (PAUSE + 200) @(posedge clk_link);
        link_pause <= 0;
        if (frames != 3) begin
          $display("tb: a frame started during pause (%0d frames)", frames);
          errors++;
        end
      end
      repeat (line_period) @(posedge clk_link);
    end
    if (sent[0] != 8 || sent[1] != 1 || faulted != 1 || bb_free !== 2'b01) begin
      $display("tb: sent %0d %0d faulted %0d free %b", sent[0], sent[1], faulted, bb_free);
      errors++;
    end
    if (timeouts != 1) begin
      $display("tb: %0d pause timeouts", timeouts);
      errors++;
    end

    // syncs stop: one lost sync
    repeat (WATCHDOG + 100) @(posedge clk_link);
    if (lost != 1) begin
      $display("tb: %0d lost syncs after the watchdog", lost);
      errors++;
    end

    // link reset in mid-frame, then a new band start and its first line
    pulse(5);
    repeat (1500) @(posedge clk_link);
    rst_link_n = 0;
    repeat (3) @(posedge clk_link);
    rst_link_n = 1;
    repeat (20) @(posedge clk_core);
    if (lost != 2) begin
      $display("tb: %0d lost syncs after the link reset", lost);
      errors++;
    end
    word_index = -1;
    mid_frame_ok = 0;
    repeat (line_period) @(posedge clk_link);
    mid_frame_ok = 1;
    expect_line = 0;
    fault_line = 0;
    wide_sync(BAND[15:0]);
    repeat (line_period) @(posedge clk_link);

    $display("tb: %0d frames, %0d good, %0d lines answered", frames, frames_ok, answered.size());
    if (frames_ok != 11) begin
      $display("tb: expected 11 good frames");
      errors++;
    end
    if (errors == 0) $display("PASS tb_link_smoke");
    else $display("FAIL tb_link_smoke: %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL tb_link_smoke: time-out");
    $finish;
  end
endmodule
