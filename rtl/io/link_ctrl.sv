// Link logic without the output DDR cells
//
// Line syncs decoded in the link domain become requests to band_ctrl through
// a FIFO, and a copy of each request waits in the link domain for its answer,
// which comes back through a second FIFO. A third FIFO carries sent and
// faulted lines and the watchdog events to the core domain. Every FIFO
// flushes when either domain resets, and the link-side copies reset with
// them, so requests and answers never pair up across a reset.
module link_ctrl (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_link,
  input  logic        rst_link_n,

  // line server, core domain
  output logic        lreq_valid,
  input  logic        lreq_ready,
  output logic [15:0] lreq_band,
  output logic [5:0]  lreq_line,
  input  logic        lrsp_valid,
  input  logic        lrsp_fault,
  input  logic        lrsp_slot,
  output logic        line_sent,
  output logic        line_sent_slot,
  output logic        line_faulted,
  output logic        sync_lost,
  output logic        pause_timeout,
  output logic        link_up,          // core domain, low while the link side is in reset
  output logic        link_reset,       // core domain, pulse when the link side goes into reset

  // settings, core domain
  input  logic [31:0] line_watchdog,
  input  logic [31:0] pause_limit,

  // return pairs, asynchronous
  input  logic        link_sync,
  input  logic        link_pause,

  // band buffer, link domain
  output logic        bb_rd_en,
  output logic [13:0] bb_rd_addr,
  input  logic [15:0] bb_rd_data,

  // output nibble, link domain
  output logic [3:0]  tx_nibble
);
  localparam int OUTSTANDING = 3;

  // FIFO levels are not needed here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0] requests_level;
  logic [2:0] answers_level;
  logic [2:0] events_level;
  /* verilator lint_on UNUSEDSIGNAL */

  logic both_n;
  logic link_live_n;

  assign both_n = rst_core_n & rst_link_n;

  reset_sync u_link_live (.clk(clk_link), .arst_n(both_n), .rst_n(link_live_n));

  // settings into the link domain, sent again after a reset of either side
  logic        link_up_d;
  logic [63:0] settings;
  logic [63:0] settings_last;
  logic [63:0] settings_sent;
  logic        settings_ok;
  logic        settings_ready;
  logic        settings_send;
  logic        settings_sent_load;
  logic        settings_load;
  logic [63:0] settings_link;
  logic [31:0] watchdog_link;
  logic [31:0] pause_limit_link;

  logic        link_alive;

  always_ff @(posedge clk_link or negedge rst_link_n)
    if (!rst_link_n) link_alive <= 1'b0;
    else             link_alive <= 1'b1;

  cdc_sync u_link_up (.clk(clk_core), .rst_n(rst_core_n), .d(link_alive), .q(link_up));

  // The compare of the settings with the word last sent is registered, so
  // that the handshake's request does not wait for a 64-bit compare of
  // registers that sit in the host. It lags the sent copy by two cycles
  // after a send, while the handshake is still busy (checked below).
  logic settings_differ;

  assign settings      = {line_watchdog, pause_limit};
  assign settings_send = link_up && (!settings_ok || settings_differ);

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      link_up_d          <= 1'b0;
      settings_ok        <= 1'b0;
      settings_sent_load <= 1'b0;
      settings_differ    <= 1'b0;
    end else begin
      link_up_d          <= link_up;
      settings_sent_load <= settings_ready && settings_send;
      settings_differ    <= settings != settings_sent;
      if (!link_up)
        settings_ok <= 1'b0;
      else if (settings_ready && settings_send)
        settings_ok <= 1'b1;
    end

  // The copy of the sent word is written a cycle after the handshake takes
  // it, from a register of the input, so the wide enable is a flop and not
  // the compare. The copy is read only while settings_ready is high, which
  // is never the cycle after a send.
  always_ff @(posedge clk_core)
    settings_last <= settings;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n)             settings_sent <= '0;
    else if (settings_sent_load) settings_sent <= settings_last;

`ifndef SYNTHESIS
  // settings_differ is stale for two cycles after a send, so the handshake
  // must not take a word in either of them
  logic settings_sent_load_d;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) settings_sent_load_d <= 1'b0;
    else             settings_sent_load_d <= settings_sent_load;

  always_ff @(posedge clk_core)
    if (settings_ready && (settings_sent_load || settings_sent_load_d))
      $error("link_ctrl: settings handshake ready within two cycles of a send");
`endif

  cdc_handshake #(.WIDTH(64)) u_settings (
    .src_clk  (clk_core),
    .src_rst_n(rst_core_n),
    .src_valid(settings_send),
    .src_ready(settings_ready),
    .src_data (settings),
    .dst_clk  (clk_link),
    .dst_rst_n(rst_link_n),
    .dst_valid(settings_load),
    .dst_data (settings_link)
  );

  always_ff @(posedge clk_link or negedge rst_link_n)
    if (!rst_link_n) begin
      watchdog_link    <= '0;
      pause_limit_link <= '0;
    end else if (settings_load) begin
      {watchdog_link, pause_limit_link} <= settings_link;
    end

  // return pairs
  logic        req_valid;
  logic [15:0] req_band;
  logic [5:0]  req_line;
  logic        req_local;
  logic        pause;
  logic        watchdog_expired;
  logic        pause_expired;

  link_return u_return (
    .clk          (clk_link),
    .rst_n        (rst_link_n),
    .link_sync    (link_sync),
    .link_pause   (link_pause),
    .line_watchdog(watchdog_link),
    .pause_limit  (pause_limit_link),
    .req_valid    (req_valid),
    .req_band     (req_band),
    .req_line     (req_line),
    .req_local    (req_local),
    .pause        (pause),
    .sync_lost    (watchdog_expired),
    .pause_timeout(pause_expired)
  );

  // requests, to the core and a copy kept here; local ones stay here
  logic        cross_ready;
  logic        copy_room;
  logic        copy_valid;
  logic        copy_take;
  logic [22:0] copy_data;
  logic [2:0]  copy_level;
  logic        accept;
  logic        overrun;
  logic        copy_local;

  assign accept  = req_valid && (cross_ready || req_local) && copy_room && copy_level < 3'(OUTSTANDING);
  assign overrun = req_valid && !accept;

  async_fifo #(.WIDTH(22), .ADDR(2)) u_requests (
    .wr_clk  (clk_link),
    .wr_rst_n(rst_link_n),
    .wr_valid(accept && !req_local),
    .wr_ready(cross_ready),
    .wr_data ({req_band, req_line}),
    .wr_level(requests_level),
    .rd_clk  (clk_core),
    .rd_rst_n(rst_core_n),
    .rd_valid(lreq_valid),
    .rd_ready(lreq_ready),
    .rd_data ({lreq_band, lreq_line})
  );

  sync_fifo #(.WIDTH(23), .ADDR(2)) u_copies (
    .clk     (clk_link),
    .rst_n   (link_live_n),
    .wr_valid(accept),
    .wr_ready(copy_room),
    .wr_data ({req_local, req_band, req_line}),
    .rd_valid(copy_valid),
    .rd_ready(copy_take),
    .rd_data (copy_data),
    .level   (copy_level)
  );

  assign copy_local = copy_data[22];

  // answers
  logic answer_ready;
  logic answer_valid;
  logic answer_fault;
  logic answer_slot;

  async_fifo #(.WIDTH(2), .ADDR(2)) u_answers (
    .wr_clk  (clk_core),
    .wr_rst_n(rst_core_n),
    .wr_valid(lrsp_valid),
    .wr_ready(answer_ready),
    .wr_data ({lrsp_fault, lrsp_slot}),
    .wr_level(answers_level),
    .rd_clk  (clk_link),
    .rd_rst_n(rst_link_n),
    .rd_valid(answer_valid),
    .rd_ready(copy_take && !copy_local),
    .rd_data ({answer_fault, answer_slot})
  );

  // frames
  logic done;
  logic done_fault;
  logic done_slot;

  link_framer u_framer (
    .clk        (clk_link),
    .rst_n      (rst_link_n),
    .line_valid (copy_valid && (answer_valid || copy_local)),
    .line_take  (copy_take),
    .line_band  (copy_data[21:6]),
    .line_number(copy_data[5:0]),
    .line_fault (answer_fault || copy_local),
    .line_slot  (answer_slot && !copy_local),
    .pause      (pause),
    .rd_en      (bb_rd_en),
    .rd_addr    (bb_rd_addr),
    .rd_data    (bb_rd_data),
    .done       (done),
    .done_fault (done_fault),
    .done_slot  (done_slot),
    .nibble     (tx_nibble)
  );

  // events to the core
  logic [4:0] event_in;
  logic       event_push;
  logic       event_room;
  logic       event_valid;
  logic [4:0] event_out;

  assign event_in = {done && !done_fault, done && done_fault, done_slot,
                     watchdog_expired || overrun, pause_expired};
  assign event_push = done || watchdog_expired || overrun || pause_expired;

  async_fifo #(.WIDTH(5), .ADDR(2)) u_events (
    .wr_clk  (clk_link),
    .wr_rst_n(rst_link_n),
    .wr_valid(event_push),
    .wr_ready(event_room),
    .wr_data (event_in),
    .wr_level(events_level),
    .rd_clk  (clk_core),
    .rd_rst_n(rst_core_n),
    .rd_valid(event_valid),
    .rd_ready(1'b1),
    .rd_data (event_out)
  );

  // A reset of the link alone loses the line in progress and the band
  // number. The core learns it apart from a lost sync, because between two
  // bands it costs nothing.
  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      line_sent      <= 1'b0;
      line_sent_slot <= 1'b0;
      line_faulted   <= 1'b0;
      sync_lost      <= 1'b0;
      pause_timeout  <= 1'b0;
      link_reset     <= 1'b0;
    end else begin
      line_sent      <= event_valid && event_out[4];
      line_faulted   <= event_valid && event_out[3];
      line_sent_slot <= event_out[2];
      sync_lost      <= event_valid && event_out[1];
      pause_timeout  <= event_valid && event_out[0];
      link_reset     <= link_up_d && !link_up;
    end

`ifndef SYNTHESIS
  // A FIFO drops its writes while either side is in reset, so each check
  // waits for a copy of its FIFO's live flag. link_up lags a link reset by
  // two core cycles, in which an answer is dropped too. link_live_n drives
  // resets and stays out of logic.
  logic answers_live_n;
  logic events_live_n;

  reset_sync u_answers_live (.clk(clk_core), .arst_n(both_n), .rst_n(answers_live_n));
  reset_sync u_events_live (.clk(clk_link), .arst_n(both_n), .rst_n(events_live_n));

  always_ff @(posedge clk_core)
    if (answers_live_n && lrsp_valid && !answer_ready)
      $error("link_ctrl: answer with no request outstanding");

  always_ff @(posedge clk_link)
    if (events_live_n && event_push && !event_room)
      $error("link_ctrl: event lost");
`endif
endmodule
