// Bench of the render path: bin fetch and group scheduler on an SRAM model
// with latency, random stalls and an optional abort in the first band, at a
// given cycle or when one group's output holds a pixel unit in a given state
module render_tb;
  import d2db_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  logic        rend_start = 1'b0, rend_half = 1'b0, rend_abort, rend_abort_at = 1'b0;
  logic        rend_abort_when = 1'b0;
  logic [15:0] rend_band = '0;
  logic        rend_fetched, rend_idle, sched_idle;
  logic        core_idle = 1'b1;
  logic        sram_up   = 1'b1;
  logic        fill_half;
  logic [9:0]  fill_bin;
  logic [7:0]  fill_count;
  logic        rd_valid, rd_ready, rsp_valid = 1'b0, rsp_ready;
  logic [18:0] rd_addr;
  logic [35:0] rsp_data;
  logic        bb_claim;
  logic [2:0]  bb_row;
  logic [15:0] bb_band;
  logic [1:0]  bb_free = 2'b11;
  logic        pc_valid, pc_ready, pc_head;
  logic [2:0]  pc_row;
  logic [6:0]  pc_col;
  logic [7:0]  pc_count;
  piece_t      pc_piece;
  logic [1:0]  vx_valid, vx_ready;
  vertex_t     vx_data [2];

  assign rend_abort = rend_abort_at || rend_abort_when;

  bin_fetch  u_fetch (.*);
  group_sched u_sched (.idle(sched_idle), .*);

  int latency, stall_rd, stall_rsp, stall_vx, abort_at, abort_when, abort_group, out;
  longint cycle = 0;
  logic [35:0] sram [1 << 19];
  logic [7:0]  counts [2048];

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge clk) fill_count <= counts[{fill_half, fill_bin}];

  // SRAM reads answered in order after a fixed latency
  typedef struct { longint due; logic [35:0] data; } answer_t;
  answer_t answers [$];

  always @(posedge clk) begin
    rd_ready <= $urandom_range(99) >= stall_rd;
    if (rd_valid && rd_ready) answers.push_back('{cycle + latency, sram[rd_addr]});
    if (rsp_valid && rsp_ready) void'(answers.pop_front());
    if (!(rsp_valid && !rsp_ready)) begin
      if (answers.size() > 0 && answers[0].due <= cycle && $urandom_range(99) >= stall_rsp) begin
        rsp_valid <= 1'b1;
        rsp_data  <= answers[0].data;
      end else begin
        rsp_valid <= 1'b0;
      end
    end
  end

  // band buffer slots come free some time after their claim
  int slot_timer [2];
  always @(posedge clk)
    for (int k = 0; k < 2; k++) begin
      if (bb_claim && bb_row[0] == k[0]) begin
        bb_free[k]    <= 1'b0;
        slot_timer[k] <= 200 + $urandom_range(2000);
      end else if (slot_timer[k] > 0) begin
        slot_timer[k] <= slot_timer[k] - 1;
        if (slot_timer[k] == 1) bb_free[k] <= 1'b1;
      end
    end

  // Pixel unit state of each group's output queue, from the tokens pushed
  // into it: 0 between pixel units, 1 a layer-1 unit open, 2 the layer-1
  // unit closed and its layer-0 unit not begun, 3 that layer-0 unit open,
  // 4 a layer-0 unit open without a layer-1 unit. The state in the cycle in
  // which a group takes the abort (X) and every token it pushes after that
  // until the next band (P) are logged, so that its closing tokens can be
  // checked against the abort rule.
  logic [1:0] pushed, room, slice_ready, taking_abort;
  vertex_t    pushed_token [2];
  vertex_t    newest [2];
  int         state [2] = '{0, 0};
  logic [1:0] after_abort = '0;
  logic [1:0] hold = '0;
  logic       armed = 1'b0, fired = 1'b0;
  int         held_for = 0;

  assign pushed[0]       = u_sched.g_group[0].out_push;
  assign pushed[1]       = u_sched.g_group[1].out_push;
  assign pushed_token[0] = u_sched.g_group[0].out_in;
  assign pushed_token[1] = u_sched.g_group[1].out_in;
  assign room[0]         = u_sched.g_group[0].lead_room;
  assign room[1]         = u_sched.g_group[1].lead_room;
  assign slice_ready[0]  = u_sched.g_group[0].lane_ready;
  assign slice_ready[1]  = u_sched.g_group[1].lane_ready;
  assign taking_abort[0] = u_sched.g_group[0].group_abort;
  assign taking_abort[1] = u_sched.g_group[1].group_abort;

  function automatic int next_state(int now, vertex_t t);
    if (t.layer) return t.last ? 2 : 1;
    if (t.last) return 0;
    return now == 2 || now == 3 ? 3 : 4;
  endfunction

  always @(posedge clk)
    if (rst_n)
      for (int k = 0; k < 2; k++) begin
        if (taking_abort[k]) begin
          $fdisplay(out, "X %0d %0d %0d %0d", k, state[k], newest[k].px, newest[k].line);
          after_abort[k] = 1'b1;
        end
        if (pushed[k]) begin
          if (after_abort[k])
            $fdisplay(out, "P %0d %0d %0d %0d %0d %0d %0d", k, pushed_token[k].last, pushed_token[k].empty,
                      pushed_token[k].mask, pushed_token[k].layer, pushed_token[k].px, pushed_token[k].line);
          state[k]  = next_state(state[k], pushed_token[k]);
          newest[k] = pushed_token[k];
        end
      end

  // With abort_when, the abort is given once the state of abort_group is
  // abort_when and that group can push no token, its output queue full
  // and its slice stalled. The slice is then held, so the group takes the
  // abort in exactly that state.
  always @(posedge clk) begin
    automatic int g = abort_group;
    rend_abort_when <= 1'b0;
    if (armed && !fired) begin
      hold[g] <= state[g] == abort_when;
      if (state[g] == abort_when && hold[g] && !vx_ready[g] && !room[g] && !slice_ready[g]) begin
        rend_abort_when <= 1'b1;
        fired           <= 1'b1;
        held_for        <= 4;
        $fdisplay(out, "A %0d", cycle);
        $fdisplay(out, "F %0d %0d", g, abort_when);
      end
    end else if (held_for > 0) begin
      held_for <= held_for - 1;
    end else begin
      hold <= '0;
    end
  end

  always @(posedge clk) begin
    vx_ready[0] <= !hold[0] && $urandom_range(99) >= stall_vx;
    vx_ready[1] <= !hold[1] && $urandom_range(99) >= stall_vx;
  end

  longint tokens;
  always @(posedge clk)
    if (rst_n) begin
      for (int g = 0; g < 2; g++)
        if (vx_valid[g] && vx_ready[g]) begin
          tokens++;
          $fdisplay(out, "T %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", cycle, g,
                    vx_data[g].last, vx_data[g].empty, vx_data[g].mask, vx_data[g].px,
                    vx_data[g].line, vx_data[g].layer, vx_data[g].neg, vx_data[g].vtype,
                    vx_data[g].dy, vx_data[g].dx);
        end
      if (bb_claim) $fdisplay(out, "B %0d %0d", bb_row, bb_band);
      // loading time of every bin, from its header to its last cancel bit,
      // and the cycles in it that waited for a piece from bin fetch
      if (u_sched.take_head) $fdisplay(out, "H %0d %0d", cycle, pc_count);
      if (u_sched.load_done) $fdisplay(out, "L %0d %0d", cycle, starved);
    end

  int starved;
  always @(posedge clk)
    if (u_sched.take_head) starved <= 0;
    else if (u_sched.loading && !pc_valid) starved <= starved + 1;

  initial begin
    if (!$value$plusargs("latency=%d", latency)) latency = 20;
    if (!$value$plusargs("stall_rd=%d", stall_rd)) stall_rd = 20;
    if (!$value$plusargs("stall_rsp=%d", stall_rsp)) stall_rsp = 10;
    if (!$value$plusargs("stall_vx=%d", stall_vx)) stall_vx = 20;
    if (!$value$plusargs("abort_at=%d", abort_at)) abort_at = -1;
    if (!$value$plusargs("abort_when=%d", abort_when)) abort_when = 0;
    if (!$value$plusargs("abort_group=%d", abort_group)) abort_group = 0;
    $readmemh("sram.hex", sram);
    $readmemh("counts.hex", counts);
    out = $fopen("render_out.txt", "w");
    tokens = 0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    for (int b = 0; b < 2; b++) begin
      longint start;
      rend_start <= 1'b1;
      rend_half  <= b[0];
      rend_band  <= 16'(100 + b);
      @(posedge clk);
      rend_start <= 1'b0;
      start = cycle;
      $fdisplay(out, "S %0d %0d", b, cycle);
      after_abort = '0;
      if (b == 0 && abort_when > 0) begin
        // from abort_at on, the first time the state is reached
        repeat (abort_at) @(posedge clk);
        armed <= 1'b1;
      end else if (b == 0 && abort_at >= 0) begin
        repeat (abort_at) @(posedge clk);
        rend_abort_at <= 1'b1;
        $fdisplay(out, "A %0d", cycle);
        @(posedge clk);
        rend_abort_at <= 1'b0;
      end
      @(posedge clk);
      while (!rend_idle || rend_abort_when) @(posedge clk);
      armed <= 1'b0;
      $fdisplay(out, "E %0d %0d %0d %0d", b, cycle, cycle - start, tokens);
    end
    $fclose(out);
    $finish;
  end

  // ten million cycles, about seven times the longest run
  initial begin
    #100_000_000;
    $fatal(1, "time-out");
  end
endmodule
