// Unit bench of link_return: line syncs in normal operation and after a link
// reset released inside a wide sync or its band number
`timescale 1ps / 1ps

module tb_link_return;
  localparam int LINK_HALF = 8333;
  localparam int LINK_PERIOD = 2 * LINK_HALF;

  // comparator pulses, in its own clocks
  localparam int NARROW = 5;
  localparam int WIDE = 19;
  localparam int WIDE_LENGTH = WIDE + 4 + 16 * 4;
  localparam int SYNC_GAP = 100;

  localparam int MAX_SYNCS = 512;
  localparam int MAX_REQUESTS = 1024;

  logic clk = 1'b0;
  always #LINK_HALF clk = !clk;

  logic        rst_n = 1'b0;
  logic        link_sync = 1'b0;
  logic        req_valid;
  logic [15:0] req_band;
  logic [5:0]  req_line;
  logic        req_local;
  logic        pause;
  logic        sync_lost;
  logic        pause_timeout;

  link_return dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .link_sync    (link_sync),
    .link_pause   (1'b0),
    .line_watchdog(32'd0),
    .pause_limit  (32'd0),
    .req_valid    (req_valid),
    .req_band     (req_band),
    .req_line     (req_line),
    .req_local    (req_local),
    .pause        (pause),
    .sync_lost    (sync_lost),
    .pause_timeout(pause_timeout)
  );

  int          seed = 1;
  int unsigned rng;

  function automatic int unsigned rand32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  // ---------------------------------------------------------------------
  // comparator

  int comparator_period = LINK_PERIOD;

  task automatic comparator_clocks(int count);
    #(longint'(count) * comparator_period);
  endtask

  // what the comparator sent, with what each sync must get: a line of the
  // given band, or a line the link answers itself
  int     syncs;
  longint sync_rise [MAX_SYNCS];
  bit     sync_wide [MAX_SYNCS];
  int     sync_band [MAX_SYNCS];
  int     sync_line [MAX_SYNCS];
  bit     sync_local [MAX_SYNCS];
  bit     sync_loses [MAX_SYNCS];

  task automatic expect_sync(bit wide, int band, int line, bit local_line, bit loses);
    if (syncs < MAX_SYNCS) begin
      sync_rise[syncs]  = $time;
      sync_wide[syncs]  = wide;
      sync_band[syncs]  = band;
      sync_line[syncs]  = line;
      sync_local[syncs] = local_line;
      sync_loses[syncs] = loses;
    end
    syncs++;
  endtask

  task automatic send_narrow(int high);
    link_sync = 1'b1;
    comparator_clocks(high);
    link_sync = 1'b0;
  endtask

  task automatic send_wide(logic [15:0] band, int high);
    link_sync = 1'b1;
    comparator_clocks(high);
    link_sync = 1'b0;
    comparator_clocks(4);
    for (int b = 15; b >= 0; b--) begin
      link_sync = band[b];
      comparator_clocks(4);
    end
    link_sync = 1'b0;
  endtask

  // ---------------------------------------------------------------------
  // what the decoder gave

  bit     watching = 1'b0;
  int     requests;
  longint request_time [MAX_REQUESTS];
  int     request_band [MAX_REQUESTS];
  int     request_line [MAX_REQUESTS];
  bit     request_local [MAX_REQUESTS];
  int     losses;
  longint loss_time [MAX_REQUESTS];
  int     unknowns;

  always @(posedge clk)
    if (watching && rst_n === 1'b1) begin
      // Icarus gives $isunknown of a concatenation as 1, so reduce instead
      if ((^{req_valid, sync_lost}) === 1'bx || req_valid === 1'b1 && (^{req_band, req_line, req_local}) === 1'bx)
        unknowns++;
      if (req_valid === 1'b1 && requests < MAX_REQUESTS) begin
        request_time[requests]  = $time;
        request_band[requests]  = req_band;
        request_line[requests]  = req_line;
        request_local[requests] = req_local;
        requests++;
      end
      if (sync_lost === 1'b1 && losses < MAX_REQUESTS) begin
        loss_time[losses] = $time;
        losses++;
      end
    end

  task automatic start_watch();
    syncs    = 0;
    requests = 0;
    losses   = 0;
    unknowns = 0;
    watching = 1'b1;
  endtask

  // ---------------------------------------------------------------------
  // Matching. Each sync owns the time from its rise to the next rise, and
  // must get exactly one request there. A request before the first sync is
  // one that no sync asked for.

  int     errors;
  int     foreign;
  int     unasked;
  string  first_error;
  int     allowed_band [2];

  function automatic void case_error(string what);
    if (errors == 0) first_error = what;
    errors++;
  endfunction

  function automatic int owner(longint at);
    int found = -1;
    for (int s = 0; s < syncs && s < MAX_SYNCS; s++)
      if (sync_rise[s] <= at) found = s;
    return found;
  endfunction

  task automatic check_case();
    int got [MAX_SYNCS];
    int lost [MAX_SYNCS];
    int s;

    watching = 1'b0;
    errors   = 0;
    foreign  = 0;
    unasked  = 0;
    if (syncs > MAX_SYNCS || requests == MAX_REQUESTS || losses == MAX_REQUESTS)
      case_error("more events than the bench can hold");
    if (unknowns != 0) case_error($sformatf("%0d cycles with an unknown output", unknowns));

    for (int k = 0; k < syncs && k < MAX_SYNCS; k++) begin
      got[k]  = 0;
      lost[k] = 0;
    end

    for (int r = 0; r < requests; r++) begin
      if (allowed_band[0] >= 0 && !request_local[r]
          && request_band[r] != allowed_band[0] && request_band[r] != allowed_band[1]) begin
        foreign++;
        case_error($sformatf("request of band %h line %0d", request_band[r], request_line[r]));
      end
      s = owner(request_time[r]);
      if (s < 0) begin
        unasked++;
        case_error($sformatf("request of band %h line %0d local %b before any sync",
                             request_band[r], request_line[r], request_local[r]));
      end else begin
        got[s]++;
        if (got[s] > 1)
          case_error($sformatf("sync %0d: a second request, band %h line %0d local %b",
                               s, request_band[r], request_line[r], request_local[r]));
        else if (sync_local[s] && !request_local[r])
          case_error($sformatf("sync %0d: band %h line %0d, expected a local line",
                               s, request_band[r], request_line[r]));
        else if (!sync_local[s] && (request_local[r] || request_band[r] != sync_band[s] || request_line[r] != sync_line[s]))
          case_error($sformatf("sync %0d: band %h line %0d local %b, expected band %h line %0d",
                               s, request_band[r], request_line[r], request_local[r], sync_band[s], sync_line[s]));
      end
    end

    for (int k = 0; k < syncs && k < MAX_SYNCS; k++)
      if (got[k] == 0) case_error($sformatf("sync %0d (%s) got no request", k, sync_wide[k] ? "wide" : "narrow"));

    for (int l = 0; l < losses; l++) begin
      s = owner(loss_time[l]);
      if (s < 0) case_error("sync_lost before any sync");
      else lost[s]++;
    end
    for (int k = 0; k < syncs && k < MAX_SYNCS; k++)
      if (lost[k] != int'(sync_loses[k]))
        case_error($sformatf("sync %0d: %0d sync_lost pulses, expected %0d", k, lost[k], sync_loses[k]));
  endtask

  // ---------------------------------------------------------------------
  // normal operation: bands with 0 to 63 narrow syncs, widths of 5 or 6
  // and 19 or 20 clocks, on a comparator clock 0.3% faster than the link

  int normal_errors = 0;
  int normal_syncs = 0;
  bit inject = 1'b0;

  task automatic normal_run(int bands);
    logic [15:0] band;
    int          lines;

    rst_n = 1'b0;
    #(10 * LINK_PERIOD + 1234);
    @(posedge clk);
    rst_n <= 1'b1;
    comparator_period = LINK_PERIOD - 50;
    comparator_clocks(200);
    start_watch();
    allowed_band[0] = -1;
    allowed_band[1] = -1;

    for (int n = 0; n < bands; n++) begin
      band = 16'(rand32());
      lines = n == 0 ? 63 : rand32() % 64;
      expect_sync(1'b1, band, 0, 1'b0, 1'b0);
      send_wide(band, WIDE + int'(rand32() % 2));
      comparator_clocks(20 + rand32() % 200);
      for (int line = 1; line <= lines; line++) begin
        expect_sync(1'b0, band, line + int'(inject && n == 1 && line == 1), 1'b0, 1'b0);
        send_narrow(NARROW + int'(rand32() % 2));
        comparator_clocks(20 + rand32() % 200);
      end
    end
    comparator_clocks(SYNC_GAP);

    check_case();
    normal_syncs = syncs;
    normal_errors = errors;
    if (errors != 0) $display("FAIL normal operation: %0d errors, first: %s", errors, first_error);
    comparator_period = LINK_PERIOD;
  endtask

  // ---------------------------------------------------------------------
  // A link reset asserted between syncs and released at link clock edge
  // `release_edge` after the rise of band B's wide sync, then two narrow
  // syncs, then band C's wide sync and seven narrow syncs.

  task automatic release_case(logic [15:0] band_b, int release_edge);
    logic [15:0] band_c;

    band_c = band_b + 16'd1;
    allowed_band[0] = band_b;
    allowed_band[1] = band_c;

    // the band before, with the link running
    @(negedge clk);
    send_wide(band_b - 16'd1, WIDE);
    comparator_clocks(40);
    send_narrow(NARROW);
    comparator_clocks(60);
    send_narrow(NARROW);
    comparator_clocks(30);
    #(LINK_HALF / 3);
    rst_n = 1'b0;
    @(negedge clk);
    comparator_clocks(30);

    // B's wide sync, the release on a rising edge as reset_sync gives it
    fork
      begin
        repeat (release_edge + 1) @(posedge clk);
        rst_n <= 1'b1;
        start_watch();
      end
    join_none
    send_wide(band_b, WIDE);

    comparator_clocks(SYNC_GAP);
    expect_sync(1'b0, 0, 0, 1'b1, 1'b1);
    send_narrow(NARROW);
    comparator_clocks(SYNC_GAP - NARROW);
    expect_sync(1'b0, 0, 0, 1'b1, 1'b0);
    send_narrow(NARROW);
    comparator_clocks(SYNC_GAP - NARROW);
    expect_sync(1'b1, band_c, 0, 1'b0, 1'b0);
    send_wide(band_c, WIDE);
    for (int line = 1; line <= 7; line++) begin
      comparator_clocks(SYNC_GAP);
      expect_sync(1'b0, band_c, line, 1'b0, 1'b0);
      send_narrow(NARROW);
    end
    comparator_clocks(SYNC_GAP);
    check_case();
  endtask

  // ---------------------------------------------------------------------

  localparam int BANDS = 8;
  localparam int RELEASE_EDGES = WIDE_LENGTH + 1;

  initial begin
    logic [15:0] band_b [BANDS];
    int          failed [BANDS];
    int          failed_total;
    int          foreign_total;
    int          unasked_total;
    int          shown;
    int          cases;
    string       points;

    failed_total  = 0;
    foreign_total = 0;
    unasked_total = 0;
    shown         = 0;
    cases         = 0;
    void'($value$plusargs("seed=%d", seed));
    inject = $test$plusargs("inject");
    rng = 32'h6A09E667 ^ (seed * 32'h9E3779B9);

    // B from the fault description, the two ends of the range, the longest
    // low run before a lone high bit, then random
    band_b[0] = 16'h1F4B;
    band_b[1] = 16'hFFFF;
    band_b[2] = 16'h0000;
    band_b[3] = 16'h0001;
    for (int b = 4; b < BANDS; b++) band_b[b] = 16'(rand32());

    normal_run(6);

    for (int b = 0; b < BANDS && !$test$plusargs("normal"); b++) begin
      failed[b] = 0;
      points = "";
      for (int edge_number = 0; edge_number < RELEASE_EDGES; edge_number++) begin
        release_case(band_b[b], edge_number);
        cases++;
        foreign_total += int'(foreign != 0);
        unasked_total += int'(unasked != 0);
        points = {points, errors != 0 ? "x" : "."};
        if (errors != 0) begin
          failed[b]++;
          if (shown < 12) begin
            $display("FAIL release at edge %0d of band %h: %0d errors, first: %s", edge_number, band_b[b], errors, first_error);
            shown++;
          end
        end
      end
      failed_total += failed[b];
      $display("band B %h, C %h: %0d of %0d release points failed %s", band_b[b], band_b[b] + 16'd1, failed[b],
               RELEASE_EDGES, points);
    end

    $display("normal operation: %0d syncs, %0d errors", normal_syncs, normal_errors);
    $display("release points: %0d of %0d failed, %0d with a request of another band, %0d with a request no sync asked for",
             failed_total, cases, foreign_total, unasked_total);
    if (failed_total != 0 || normal_errors != 0 || normal_syncs == 0)
      $display("FAIL link_return seed %0d", seed);
    else
      $display("PASS link_return seed %0d", seed);
    $finish;
  end
endmodule
