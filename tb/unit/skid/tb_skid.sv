// Unit bench of skid_buffer against a two-entry reference queue

module skid_bench #(
  parameter int WIDTH = 32,
  parameter int SEEDS = 4,
  parameter int PHASE_CYCLES = 2000
) (
  output logic done,
  output int   errors
);
  logic             clk = 1'b0;
  logic             rst_n = 1'b1;
  logic             clear = 1'b0;
  logic             in_valid = 1'b0;
  logic             in_ready;
  logic [WIDTH-1:0] in_data = '0;
  logic             out_valid;
  logic             out_ready = 1'b0;
  logic [WIDTH-1:0] out_data;

  skid_buffer #(.WIDTH(WIDTH)) dut (.*);

  // reference queue and counts
  logic [WIDTH-1:0] held[$];
  longint           accepted;
  longint           delivered;
  longint           flushed;
  longint           cycles;
  int               seed;
  int unsigned      rng;

  // what moved at the last edge
  bit               moved_in;
  bit               moved_out;
  logic [WIDTH-1:0] out_word;

  // coverage of the states that matter
  longint           stalled_full;
  longint           pass_through;
  longint           refill_from_spare;
  longint           clear_full;
  longint           clear_taking;
  longint           reset_holding;

  initial begin
    done = 1'b0;
    errors = 0;
  end

  function automatic void fail(string what);
    errors++;
    if (errors <= 10)
      $display("FAIL width %0d seed %0d cycle %0d: %s", WIDTH, seed, cycles, what);
  endfunction

  // xorshift32, so every seed gives the same run on any simulator
  function automatic int unsigned rand32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic bit chance(int percent);
    return rand32() % 100 < percent;
  endfunction

  function automatic logic [WIDTH-1:0] random_word();
    logic [63:0] bits = {rand32(), rand32()};
    return bits[WIDTH-1:0];
  endfunction

  function automatic void check_outputs(string at);
    if (out_valid !== (held.size() > 0))
      fail($sformatf("%s: out_valid %b with %0d held", at, out_valid, held.size()));
    if (in_ready !== (held.size() < 2))
      fail($sformatf("%s: in_ready %b with %0d held", at, in_ready, held.size()));
    if (held.size() > 0 && out_data !== held[0])
      fail($sformatf("%s: out_data %h, expected %h", at, out_data, held[0]));
  endfunction

  // One clock cycle. The inputs are first driven to other values with the
  // clock held, and the outputs must not follow them; the real values are
  // then set up before the rising edge and the model takes the same moves.
  task automatic cycle(bit valid, logic [WIDTH-1:0] data, bit ready, bit flush);
    logic [WIDTH-1:0] data_after_edge;

    check_outputs("after edge");
    data_after_edge = out_data;

    for (int k = 0; k < 3; k++) begin
      in_valid = k == 0 ? 1'b1 : k == 1 ? 1'b0 : chance(50);
      out_ready = k == 0 ? 1'b1 : k == 1 ? 1'b0 : chance(50);
      clear = k == 0 ? 1'b1 : k == 1 ? 1'b0 : chance(50);
      in_data = k == 0 ? '1 : k == 1 ? '0 : random_word();
      #1;
      check_outputs("inputs moved between edges");
      if (out_data !== data_after_edge) fail("inputs moved between edges: out_data followed them");
    end

    in_valid = valid;
    in_data = data;
    out_ready = ready;
    clear = flush;
    #1;
    check_outputs("inputs set");
    if (out_data !== data_after_edge) fail("inputs set: out_data followed them");
    moved_in = in_valid && in_ready;
    moved_out = out_valid && out_ready;
    out_word = out_data;

    if (held.size() == 2 && !ready) stalled_full++;
    if (held.size() == 1 && moved_in && moved_out) pass_through++;
    if (held.size() == 2 && moved_out && !flush) refill_from_spare++;
    if (flush && held.size() == 2) clear_full++;
    if (flush && moved_in) clear_taking++;

    clk = 1'b1;
    cycles++;
    if (moved_out) begin
      void'(held.pop_front());
      delivered++;
    end
    if (moved_in) begin
      held.push_back(data);
      accepted++;
    end
    if (flush) begin
      flushed += longint'(held.size());
      held.delete();
    end
    if (held.size() > 2) begin
      fail($sformatf("%0d words held", held.size()));
      void'(held.pop_back());
    end
    #2;
    clk = 1'b0;
    #2;
  endtask

  task automatic idle(int count, bit ready);
    repeat (count) cycle(1'b0, random_word(), ready, 1'b0);
  endtask

  task automatic drain();
    for (int i = 0; i < 4 && held.size() > 0; i++)
      idle(1, 1'b1);
    idle(2, 1'b1);
    if (held.size() != 0) fail("buffer did not drain");
    check_outputs("drained");
  endtask

  // Reset asserted and released between edges, so an asynchronous reset is
  // the only way the outputs can follow it.
  task automatic reset_pulse(bit ready);
    if (held.size() > 0) reset_holding++;
    in_valid = 1'b0;
    out_ready = ready;
    clear = 1'b0;
    rst_n = 1'b0;
    #1;
    if (out_valid !== 1'b0 || in_ready !== 1'b1)
      fail($sformatf("in reset, no edge: out_valid %b in_ready %b", out_valid, in_ready));
    flushed += longint'(held.size());
    held.delete();

    repeat (2) begin
      clk = 1'b1;
      #2;
      clk = 1'b0;
      #2;
      if (out_valid !== 1'b0 || in_ready !== 1'b1)
        fail($sformatf("in reset: out_valid %b in_ready %b", out_valid, in_ready));
    end

    rst_n = 1'b1;
    #2;
    check_outputs("after reset");
  endtask

  // directed: a word every cycle with the sink always ready
  task automatic throughput_check();
    logic [WIDTH-1:0] words[64];

    drain();
    foreach (words[i]) begin
      words[i] = random_word();
      cycle(1'b1, words[i], 1'b1, 1'b0);
      if (!moved_in) fail($sformatf("throughput: word %0d refused", i));
      if (i > 0 && !(moved_out && out_word === words[i-1]))
        fail($sformatf("throughput: word %0d not passed on the next cycle", i - 1));
    end

    cycle(1'b0, '0, 1'b1, 1'b0);
    if (!(moved_out && out_word === words[63])) fail("throughput: last word not passed");
    check_outputs("throughput end");
  endtask

  // directed: two words held while the sink stalls, and no more
  task automatic occupancy_check();
    logic [WIDTH-1:0] first, second, third;

    drain();
    first = random_word();
    second = random_word();
    third = random_word();

    cycle(1'b1, first, 1'b0, 1'b0);
    if (!moved_in) fail("occupancy: first word refused when empty");
    if (!(out_valid && out_data === first && in_ready))
      fail("occupancy: output register full, spare empty, but in_ready low");

    cycle(1'b1, second, 1'b0, 1'b0);
    if (!moved_in) fail("occupancy: second word refused with the spare empty");
    if (in_ready !== 1'b0) fail("occupancy: in_ready high with both registers full");

    repeat (40) begin
      cycle(1'b1, third, 1'b0, 1'b0);
      if (moved_in) fail("occupancy: a third word taken");
      if (!(out_valid && out_data === first)) fail("occupancy: output word changed during the stall");
    end

    cycle(1'b1, third, 1'b1, 1'b0);
    if (!(moved_out && out_word === first) || moved_in)
      fail("occupancy: wrong moves when the sink takes the first word");
    if (!(in_ready && out_valid && out_data === second))
      fail("occupancy: spare not moved up when the sink took a word");

    cycle(1'b1, third, 1'b0, 1'b0);
    if (!moved_in || in_ready !== 1'b0) fail("occupancy: spare not refilled");

    cycle(1'b0, '0, 1'b1, 1'b0);
    if (!(moved_out && out_word === second)) fail("occupancy: second word lost");
    cycle(1'b0, '0, 1'b1, 1'b0);
    if (!(moved_out && out_word === third)) fail("occupancy: third word lost");
    if (out_valid !== 1'b0 || in_ready !== 1'b1) fail("occupancy: not empty at the end");
  endtask

  // directed: one cycle from the input handshake to out_valid
  task automatic latency_check();
    logic [WIDTH-1:0] word;

    for (int ready = 0; ready < 2; ready++) begin
      drain();
      word = random_word();
      if (out_valid !== 1'b0) fail("latency: out_valid high when empty");
      cycle(1'b1, word, ready[0], 1'b0);
      if (!moved_in || moved_out) fail("latency: wrong moves on the input edge");
      if (!(out_valid && out_data === word))
        fail($sformatf("latency: word not at the output one edge later, sink ready %0d", ready));
      cycle(1'b0, '0, 1'b1, 1'b0);
      if (!(moved_out && out_word === word)) fail("latency: word not taken");
    end
  endtask

  // Directed clear cases: empty, one held, two held, each with a word
  // offered and with the sink ready or not. Nothing from before the clear
  // may come out afterwards.
  task automatic clear_check();
    for (int fill = 0; fill <= 2; fill++) begin
      for (int ready = 0; ready < 2; ready++) begin
        drain();
        repeat (fill) cycle(1'b1, random_word(), 1'b0, 1'b0);
        cycle(1'b1, random_word(), ready[0], 1'b1);
        if (out_valid !== 1'b0 || in_ready !== 1'b1)
          fail($sformatf("clear with %0d held: out_valid %b in_ready %b", fill, out_valid, in_ready));
        repeat (6) begin
          cycle(1'b0, '0, 1'b1, 1'b0);
          if (moved_out) fail($sformatf("clear with %0d held: a word came out after it", fill));
        end
      end
    end
  endtask

  task automatic random_run(int in_percent, int out_percent, int clear_per_mille,
                            bit in_bursts, bit out_bursts);
    bit valid = 1'b0;
    bit ready = 1'b0;
    int in_left = 0;
    int out_left = 0;

    for (int i = 0; i < PHASE_CYCLES; i++) begin
      if (in_bursts) begin
        if (in_left == 0) begin
          valid = !valid;
          in_left = valid ? 1 + rand32() % 40 : 10 + rand32() % 100;
        end
        in_left--;
      end else begin
        valid = chance(in_percent);
      end

      if (out_bursts) begin
        if (out_left == 0) begin
          ready = !ready;
          out_left = ready ? 1 + rand32() % 30 : 20 + rand32() % 180;
        end
        out_left--;
      end else begin
        ready = chance(out_percent);
      end

      cycle(valid, random_word(), ready, rand32() % 1000 < clear_per_mille);
    end
  endtask

  initial begin
    #1;
    seed = 0;
    rng = 32'h9e3779b9 ^ WIDTH;
    reset_pulse(1'b0);

    latency_check();
    throughput_check();
    occupancy_check();
    clear_check();

    for (seed = 1; seed <= SEEDS; seed++) begin
      rng = 32'h9e3779b9 * seed + WIDTH;
      random_run(100, 100, 0, 1'b0, 1'b0);
      random_run(100, 100, 10, 1'b0, 1'b0);
      random_run(50, 50, 10, 1'b0, 1'b0);
      random_run(90, 30, 10, 1'b0, 1'b0);
      random_run(25, 90, 10, 1'b0, 1'b0);
      random_run(80, 0, 5, 1'b0, 1'b1);
      random_run(0, 70, 5, 1'b1, 1'b0);
      random_run(0, 0, 5, 1'b1, 1'b1);
      random_run(100, 50, 10, 1'b0, 1'b0);
      reset_pulse(chance(50));
      random_run(70, 70, 20, 1'b0, 1'b0);
      drain();
    end

    if (accepted != delivered + flushed)
      fail($sformatf("%0d words taken, %0d given out, %0d flushed", accepted, delivered, flushed));
    if (stalled_full == 0 || pass_through == 0 || refill_from_spare == 0 || clear_full == 0
        || clear_taking == 0 || reset_holding == 0)
      fail($sformatf("not covered: stall %0d, pass %0d, refill %0d, clear full %0d, clear taking %0d, reset %0d",
                     stalled_full, pass_through, refill_from_spare, clear_full, clear_taking, reset_holding));
    $display("width %0d: %0d cycles, %0d words in, %0d out, %0d flushed, %0d stalled full, %0d errors",
             WIDTH, cycles, accepted, delivered, flushed, stalled_full, errors);
    done = 1'b1;
  end
endmodule

module tb_skid;
  logic done_narrow;
  logic done_wide;
  int   errors_narrow;
  int   errors_wide;

  skid_bench #(.WIDTH(1))  narrow (.done(done_narrow), .errors(errors_narrow));
  skid_bench #(.WIDTH(36)) wide (.done(done_wide), .errors(errors_wide));

  initial begin
    wait (done_narrow && done_wide);
    if (errors_narrow + errors_wide != 0)
      $fatal(1, "FAIL skid_buffer: %0d errors", errors_narrow + errors_wide);
    $display("PASS skid_buffer: widths 1 and 36, no errors");
    $finish;
  end

  initial begin
    #10_000_000;
    $fatal(1, "FAIL skid_buffer: bench did not finish");
  end
endmodule
