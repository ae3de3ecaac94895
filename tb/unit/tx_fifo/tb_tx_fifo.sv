// Unit bench of tx_fifo with mixed samples of the commit crossing
`timescale 1ps / 1ps

module tb_tx_fifo;
  localparam int CORE_HALF = 4444;
  localparam int TX_HALF   = 4000;

  // Every run starts on the same phase of the two clocks (they line up
  // every 8.888 us), so a forced run repeats the plain run edge for edge
  // until a forced cycle changes something.
  localparam longint ALIGN = 64'd8_888_000;

  localparam int MAX_FRAMES  = 256;
  localparam int MAX_CHANGES = 32768;
  localparam int MAX_CASES   = 65536;

  // mac_tx: a cycle in IDLE, 7 of preamble, then a byte every cycle, then
  // 4 of FCS and 12 of gap
  localparam int PREAMBLE_CYCLES = 7;
  localparam int TAIL_CYCLES     = 16;

  // In the forced runs the reader starts a frame only once the two frames
  // after it are written, so the commit of the next frame has crossed
  // before the frame starts and its whole read can be forced.
  localparam int BACKLOG = 3;

  logic clk_core = 1'b0;
  logic clk_tx   = 1'b0;

  always #CORE_HALF clk_core = !clk_core;
  always #TX_HALF   clk_tx   = !clk_tx;

  logic       wr_rst_n = 1'b0;
  logic       rd_rst_n = 1'b0;
  logic       wr_live;
  logic       wr_valid = 1'b0;
  logic       wr_ready;
  logic [7:0] wr_data = '0;
  logic       wr_last = 1'b0;
  logic       rd_valid;
  logic       rd_ready = 1'b0;
  logic [7:0] rd_data;
  logic       rd_last;

  tx_fifo dut (
    .wr_clk  (clk_core),
    .wr_rst_n(wr_rst_n),
    .wr_live (wr_live),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_data (wr_data),
    .wr_last (wr_last),
    .rd_clk  (clk_tx),
    .rd_rst_n(rd_rst_n),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_data (rd_data),
    .rd_last (rd_last)
  );

  // the crossing, whatever its width
  wire [31:0] commit_d = 32'(dut.u_commit.d);
  wire [31:0] commit_q = 32'(dut.u_commit.q);

  // ---------------------------------------------------------------------
  // traffic

  int          seed = 1;
  int          min_bytes = 4700;
  bit          short_frames;
  int          frames;
  int          length [MAX_FRAMES];
  int unsigned rng;

  // xorshift32, so a seed gives the same frames on any simulator
  function automatic int unsigned rand32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic logic [7:0] frame_byte(int frame, int index);
    int unsigned mix;
    mix = frame * 32'h9E3779B1 + index * 32'h85EBCA77 + 32'h165667B1;
    mix ^= mix >> 15;
    mix *= 32'h2C1B3C6D;
    mix ^= mix >> 12;
    return mix[7:0];
  endfunction

  // ---------------------------------------------------------------------
  // run state and results

  bit running = 1'b0;
  bit recording;
  bit eager;
  int run_slot;
  int run_phase;
  int run_frames;
  int run_errors;
  int inject_frame = -1;
  int other_errors = 0;
  int bench_errors = 0;

  int          case_forced [MAX_CASES];
  bit          case_failed [MAX_CASES];
  int          case_change [MAX_CASES];
  int          cases;
  int          current_case;
  int          shown_cases = 0;
  logic [31:0] force_code;

  function automatic void bench_fail(string what);
    bench_errors++;
    if (bench_errors <= 10) $display("FAIL bench: %s", what);
  endfunction

  // ---------------------------------------------------------------------
  // writer: frames back to back, a byte per clk_core cycle when ready

  int write_frame;
  int write_index;

  always @(posedge clk_core)
    if (!running) begin
      wr_valid <= 1'b0;
      wr_last  <= 1'b0;
    end else begin
      if (wr_valid && wr_ready) begin
        write_index++;
        if (write_index == length[write_frame]) begin
          write_frame++;
          write_index = 0;
        end
      end
      if (write_frame < run_frames) begin
        wr_valid <= 1'b1;
        wr_data  <= frame_byte(write_frame, write_index);
        wr_last  <= write_index == length[write_frame] - 1;
      end else begin
        wr_valid <= 1'b0;
        wr_last  <= 1'b0;
      end
    end

  // ---------------------------------------------------------------------
  // Changes of the crossing, counted from reset. The recorded run keeps
  // them and every forced run must see the same ones. Each change is tied
  // to the frame before the one just written, which the reader sends while
  // the change crosses.

  int          changes;
  int          recorded_changes;
  logic [31:0] last_d;
  logic [31:0] change_old [MAX_CHANGES];
  logic [31:0] change_new [MAX_CHANGES];
  int          change_frame [MAX_CHANGES];
  int          change_codes [MAX_CHANGES];
  int          case_base [MAX_CHANGES];

  always @(posedge clk_core) begin
    #1;
    if (running && wr_live && commit_d !== last_d) begin
      if (changes == MAX_CHANGES) begin
        bench_fail("more changes than the bench can hold");
      end else if (recording) begin
        change_old[changes]   = last_d;
        change_new[changes]   = commit_d;
        change_frame[changes] = write_frame - 2;
        changes++;
      end else if (!eager) begin
        if (changes >= recorded_changes || change_old[changes] !== last_d || change_new[changes] !== commit_d)
          bench_fail($sformatf("change %0d, %h to %h, differs from the recorded run", changes, last_d, commit_d));
        changes++;
      end
      last_d = commit_d;
    end
  end

  function automatic int count_bits(logic [31:0] value);
    int count = 0;
    for (int b = 0; b < 32; b++) count += int'(value[b]);
    return count;
  endfunction

  // Code j of a change: bit p of j + 1 takes the p-th changed bit, counted
  // from bit 0, from the new value. Codes 0 and all-ones are the old and
  // new values, so they are left out.
  function automatic logic [31:0] mixed_code(int change, int code);
    logic [31:0] value = change_old[change];
    logic [31:0] moved = change_old[change] ^ change_new[change];
    int          pick = code + 1;
    int          p = 0;
    for (int b = 0; b < 32; b++)
      if (moved[b]) begin
        if (pick[p]) value[b] = change_new[change][b];
        p++;
      end
    return value;
  endfunction

  // ---------------------------------------------------------------------
  // reader with the timing of mac_tx

  typedef enum int {IDLE, PREAMBLE, DATA, TAIL} read_state_t;

  read_state_t read_state;
  int          read_frame;
  int          read_index;
  int          read_count;
  int          window_cycle;
  int          window_length [MAX_FRAMES];

  task automatic read_fail(string what);
    run_errors++;
    if (current_case >= 0) begin
      if (!case_failed[current_case] && shown_cases < 10) begin
        $display("FAIL case %0d: code %h of change %0d (%h to %h) in frame %0d, byte %0d: %s",
                 current_case, force_code, case_change[current_case], change_old[case_change[current_case]],
                 change_new[case_change[current_case]], read_frame, read_index, what);
        shown_cases++;
      end
      case_failed[current_case] = 1'b1;
    end else begin
      other_errors++;
      if (other_errors <= 10)
        $display("FAIL %s run: frame %0d, byte %0d: %s", eager ? "eager" : recording ? "recorded" : "forced",
                 read_frame, read_index, what);
    end
  endtask

  function automatic logic [7:0] expected_byte(int frame, int index);
    return frame_byte(frame, index) ^ 8'(frame == inject_frame && index == 10);
  endfunction

  always @(posedge clk_tx)
    if (!running) begin
      read_state = IDLE;
      rd_ready  <= 1'b0;
    end else begin
      case (read_state)
        IDLE:
          if (rd_valid === 1'b1 && (eager || write_frame >= read_frame + BACKLOG || write_frame == run_frames)) begin
            read_state   = PREAMBLE;
            read_count   = 0;
            window_cycle = 0;
          end

        PREAMBLE: begin
          read_count++;
          if (read_count == PREAMBLE_CYCLES) begin
            read_state = DATA;
            rd_ready  <= 1'b1;
          end
        end

        DATA:
          if (rd_valid !== 1'b1) begin
            read_fail("rd_valid low inside the frame");
          end else if (read_frame >= run_frames) begin
            read_fail("a byte after the last frame");
          end else begin
            if (rd_data !== expected_byte(read_frame, read_index)
                || rd_last !== (read_index == length[read_frame] - 1))
              read_fail($sformatf("read %h last %b, expected %h last %b", rd_data, rd_last,
                                  expected_byte(read_frame, read_index), read_index == length[read_frame] - 1));
            read_index++;
            if (read_index == length[read_frame]) begin
              if (recording) window_length[read_frame] = window_cycle;
              read_frame++;
              read_index = 0;
              read_state = TAIL;
              read_count = 0;
              rd_ready  <= 1'b0;
            end
          end

        TAIL: begin
          read_count++;
          if (read_count == TAIL_CYCLES) read_state = IDLE;
        end
      endcase
      window_cycle++;
    end

  // ---------------------------------------------------------------------
  // Forcing. A forced run takes one case of each frame window and forces
  // its code for one cycle on every second cycle of the window, from the
  // start of the preamble to the last byte; the other phase is a second
  // run. A code can only match the reader at one point of the frame, so
  // each one-cycle force meets the same reader state as it would alone.

  int q_change;
  int window_first [MAX_FRAMES];
  int window_cases [MAX_FRAMES];
  int slots;

  function automatic int window_case(int frame, int slot);
    if (frame < 0 || frame >= frames || slot >= window_cases[frame]) return -1;
    return window_first[frame] + slot;
  endfunction

  always @(posedge clk_tx) begin
    #1;
    if (running) begin
      // follow the synchronized value through the recorded changes
      for (int k = q_change + 1; k < changes && k <= q_change + 64; k++)
        if (commit_q === change_new[k]) begin
          q_change = k;
          break;
        end

      current_case = -1;
      if (!recording && !eager && (read_state == PREAMBLE || read_state == DATA))
        current_case = window_case(read_frame, run_slot);

      if (current_case >= 0 && window_cycle % 2 == run_phase && q_change >= case_change[current_case]) begin
        force_code = mixed_code(case_change[current_case], current_case - case_base[case_change[current_case]]);
        /* verilator lint_off WIDTHTRUNC */
        force dut.u_commit.q = force_code;
        /* verilator lint_on WIDTHTRUNC */
        case_forced[current_case]++;
        // Released just before the next edge. The output keeps the code
        // until the synchronizer assigns it at that edge, so the design
        // samples the code at exactly one edge.
        #(2 * TX_HALF - 2);
        release dut.u_commit.q;
      end
    end
  end

  // ---------------------------------------------------------------------
  // one run from reset

  task automatic run(bit record_run, bit eager_run, int slot, int phase, int frame_count);
    int budget;

    /* verilator lint_off ZERODLY */
    #(ALIGN - $time % ALIGN + 1000);
    /* verilator lint_on ZERODLY */
    recording    = record_run;
    eager        = eager_run;
    run_slot     = slot;
    run_phase    = phase;
    run_frames   = frame_count;
    run_errors   = 0;
    write_frame  = 0;
    write_index  = 0;
    read_frame   = 0;
    read_index   = 0;
    changes      = 0;
    q_change     = -1;
    current_case = -1;

    wr_rst_n = 1'b0;
    rd_rst_n = 1'b0;
    #100_000;
    last_d  = commit_d;
    running = 1'b1;
    #20_000;
    wr_rst_n = 1'b1;
    rd_rst_n = 1'b1;

    // twice the bytes and gaps in tx cycles
    budget = 500;
    for (int f = 0; f < frame_count; f++) budget += 2 * (length[f] + PREAMBLE_CYCLES + TAIL_CYCLES + 1);
    while (read_frame != frame_count && budget > 0) begin
      @(posedge clk_tx);
      budget--;
    end
    #2;
    current_case = -1;
    if (read_frame != frame_count) read_fail($sformatf("%0d of %0d frames read", read_frame, frame_count));
    if (write_frame != frame_count) read_fail($sformatf("%0d of %0d frames written", write_frame, frame_count));

    // nothing more may come out
    repeat (200) begin
      @(posedge clk_tx);
      if (rd_valid !== 1'b0) begin
        read_fail("rd_valid high after the last frame");
        break;
      end
    end
    running = 1'b0;
    #50_000;
  endtask

  // ---------------------------------------------------------------------

  initial begin
    int total_bytes;
    int bits;
    int most_bits;
    int frame_count;
    int failed_cases;
    int failed_changes;
    int short_cases;
    int forced_cycles;
    bit any_failed;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("bytes=%d", min_bytes));
    void'($value$plusargs("inject=%d", inject_frame));
    short_frames = $test$plusargs("short");

    // the frames of the example in the fault description first, then random
    rng = 32'h2545F491 ^ (seed * 32'h9E3779B9);
    length[0] = 100;
    length[1] = 64;
    frames = 2;
    total_bytes = 164;
    while (total_bytes < min_bytes && frames < MAX_FRAMES) begin
      length[frames] = short_frames ? 1 + rand32() % 3 : 60 + rand32() % 241;
      total_bytes += length[frames];
      frames++;
    end

    // plain runs: a reader that starts each frame at once, then the
    // recorded run with the backlog the forced runs use
    run(1'b0, 1'b1, 0, 0, frames);
    run(1'b1, 1'b0, 0, 0, frames);
    recorded_changes = changes;

    // cases of each frame window; the last two windows have no backlog
    cases = 0;
    most_bits = 0;
    for (int f = 0; f < frames; f++) window_cases[f] = 0;
    for (int c = 0; c < recorded_changes; c++) begin
      bits = count_bits(change_old[c] ^ change_new[c]);
      if (bits > most_bits) most_bits = bits;
      if (bits > 16) bench_fail($sformatf("change %0d moves %0d bits", c, bits));
      change_codes[c] = bits >= 2 && bits <= 16 && change_frame[c] >= 0 && change_frame[c] < frames - 2
                        ? (1 << bits) - 2 : 0;
      case_base[c] = cases;
      if (change_codes[c] > 0) begin
        if (window_cases[change_frame[c]] == 0) window_first[change_frame[c]] = cases;
        window_cases[change_frame[c]] += change_codes[c];
      end
      for (int k = 0; k < change_codes[c] && cases + k < MAX_CASES; k++) case_change[cases + k] = c;
      cases += change_codes[c];
    end
    slots = 0;
    for (int f = 0; f < frames; f++)
      if (window_cases[f] > slots) slots = window_cases[f];
    if (cases > MAX_CASES) begin
      bench_fail($sformatf("%0d cases, more than the bench can hold", cases));
      slots = 0;
    end

    // forced runs, each as far as its last window needs
    if ($test$plusargs("plain")) slots = 0;
    for (int s = 0; s < slots; s++) begin
      frame_count = 0;
      for (int f = 0; f < frames; f++)
        if (window_cases[f] > s) frame_count = f + BACKLOG;
      for (int phase = 0; phase < 2; phase++) run(1'b0, 1'b0, s, phase, frame_count);
    end

    // every case must have met every cycle of its window
    failed_cases = 0;
    failed_changes = 0;
    short_cases = 0;
    forced_cycles = 0;
    for (int c = 0; c < recorded_changes; c++) begin
      any_failed = 1'b0;
      for (int k = case_base[c]; k < case_base[c] + change_codes[c] && slots > 0; k++) begin
        failed_cases += int'(case_failed[k]);
        any_failed |= case_failed[k];
        short_cases += int'(case_forced[k] < window_length[change_frame[c]]);
        forced_cycles += case_forced[k];
      end
      failed_changes += int'(any_failed);
    end
    if (short_cases != 0) bench_fail($sformatf("%0d cases not forced on every cycle of their window", short_cases));

    $display("%0d frames, %0d bytes, %0d changes of up to %0d bits, %0d cases in %0d forced runs, %0d forced cycles",
             frames, total_bytes, recorded_changes, most_bits, slots == 0 ? 0 : cases, 2 * slots, forced_cycles);
    if (bench_errors != 0 || other_errors != 0 || failed_cases != 0)
      $display("FAIL tx_fifo seed %0d: %0d of %0d cases failed, in %0d changes, %0d other errors, %0d bench errors",
               seed, failed_cases, slots == 0 ? 0 : cases, failed_changes, other_errors, bench_errors);
    else
      $display("PASS tx_fifo seed %0d: %0d cases", seed, slots == 0 ? 0 : cases);
    $finish;
  end
endmodule
