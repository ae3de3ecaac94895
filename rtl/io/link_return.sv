// Return pairs: line sync decoder, line watchdog and pause limit
//
// A line sync is classified by its high time when it falls. A narrow sync
// requests the next line of the open band. A wide sync is followed by four
// low clocks and the band number, sixteen bits of four clocks each, and
// requests line 0 of that band once the last bit has been sampled. Pulses of
// any other width are ignored, and so are all pulses after a reset until the
// pair has stayed low longer than any run of zeros in a band number. A narrow
// sync with no band open opens a local band whose lines the link answers
// faulted by itself.
module link_return (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        link_sync,
  input  logic        link_pause,

  input  logic [31:0] line_watchdog,   // 0 disables
  input  logic [31:0] pause_limit,     // 0 disables

  output logic        req_valid,
  output logic [15:0] req_band,
  output logic [5:0]  req_line,
  output logic        req_local,       // no band open: answer with a faulted line here
  output logic        pause,
  output logic        sync_lost,
  output logic        pause_timeout
);
  logic sync_s;
  logic pause_s;

  cdc_sync #(.WIDTH(2)) u_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    ({link_sync, link_pause}),
    .q    ({sync_s, pause_s})
  );

  assign pause = pause_s;

  // After a reset the pair may be in the middle of a band number, whose bits
  // look like syncs. We take no pulse until the pair has been low for 68
  // samples: a band number holds at most 64 low clocks before a high bit,
  // the synchronizer can stretch them by one, and its reset value adds two.
  logic [6:0] quiet_time;
  logic       listening;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      quiet_time <= '0;
      listening  <= 1'b0;
    end else if (!listening) begin
      quiet_time <= sync_s ? 7'd0 : quiet_time + 1'b1;
      if (!sync_s && quiet_time == 7'd67) listening <= 1'b1;
    end

  // pulse width; the band number bits are not pulses
  logic       serial;
  logic       sync_d;
  logic [4:0] high_time;
  logic       fell;
  logic       narrow;
  logic       wide;

  assign fell   = sync_d && !sync_s;
  assign narrow = high_time >= 5'd4 && high_time <= 5'd7;
  assign wide   = high_time >= 5'd16 && high_time <= 5'd23;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sync_d    <= 1'b0;
      high_time <= '0;
    end else begin
      sync_d <= sync_s;
      if (!sync_s || serial || !listening) high_time <= '0;
      else if (high_time != '1)           high_time <= high_time + 1'b1;
    end

  // band number after a wide sync; bit 15 is sampled 6 clocks after the
  // fall and bit 0 at 66, each in the middle of its 4-clock slot
  logic [6:0]  serial_time;
  logic [15:0] serial_band;
  logic        serial_done;

  assign serial_done = serial && serial_time == 7'd67;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      serial      <= 1'b0;
      serial_time <= '0;
      serial_band <= '0;
    end else if (!serial) begin
      serial_time <= 7'd1;
      if (fell && wide) serial <= 1'b1;
    end else begin
      serial_time <= serial_time + 1'b1;
      if (serial_time >= 7'd6 && serial_time[1:0] == 2'd2)
        serial_band <= {serial_band[14:0], sync_s};
      if (serial_done) serial <= 1'b0;
    end

  // line requests
  logic band_open;
  logic band_local;
  logic next_line;
  logic stray_line;
  logic watchdog_fire;

  assign next_line  = !serial && fell && narrow && band_open && req_line != 6'd63;
  assign stray_line = !serial && fell && narrow && (!band_open || req_line == 6'd63);

  // A narrow sync with no band open still gets a frame, so both boards stay
  // aligned. Its band is taken as the one after the last, and its line is
  // answered with the fault flag by the link itself.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      band_open  <= 1'b0;
      band_local <= 1'b0;
      req_valid  <= 1'b0;
      req_band   <= '0;
      req_line   <= '0;
    end else begin
      req_valid <= serial_done || next_line || stray_line;
      if (serial_done) begin
        band_open  <= 1'b1;
        band_local <= 1'b0;
        req_band   <= serial_band;
        req_line   <= '0;
      end else if (stray_line) begin
        band_open  <= 1'b1;
        band_local <= 1'b1;
        req_band   <= band_open ? req_band + 16'd1 : req_band;
        req_line   <= '0;
      end else if (next_line) begin
        req_line <= req_line + 1'b1;
      end else if (watchdog_fire && band_open && req_line != 6'd63) begin
        // the sync that did not come counts as one line, so later line
        // numbers stay those of the comparator
        req_line <= req_line + 1'b1;
      end
    end

  assign req_local = band_local;

  // The first such sync after a band also means that the wide sync of the
  // next band was lost. It is reported once, so band control drops the band
  // it would have served and the band after it can render in time.
  logic stray_seen;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)           stray_seen <= 1'b0;
    else if (serial_done) stray_seen <= 1'b0;
    else if (stray_line)  stray_seen <= 1'b1;

  // line watchdog, armed while the open band expects another sync
  logic [31:0] since_sync;
  logic        armed;

  assign watchdog_fire = armed && line_watchdog != '0 && since_sync == line_watchdog - 1'b1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      since_sync <= '0;
      armed      <= 1'b0;
      sync_lost  <= 1'b0;
    end else begin
      sync_lost <= stray_line && !stray_seen;
      if (serial_done || next_line) begin
        since_sync <= '0;
        armed      <= serial_done || (req_line != 6'd62 && !band_local);
      end else if (armed) begin
        since_sync <= since_sync + 1'b1;
        if (watchdog_fire) begin
          sync_lost <= 1'b1;
          armed     <= 1'b0;
        end
      end
    end

  // pause limit, once per pause
  logic [31:0] paused_for;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      paused_for    <= '0;
      pause_timeout <= 1'b0;
    end else begin
      pause_timeout <= pause_s && pause_limit != '0 && paused_for == pause_limit - 1'b1;
      if (!pause_s)               paused_for <= '0;
      else if (paused_for != '1) paused_for <= paused_for + 1'b1;
    end
endmodule
