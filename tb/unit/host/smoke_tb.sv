// Smoke test of host_top on its own
`timescale 1ps / 1ps

module smoke_tb;
  import d2db_pkg::*;

  // clocks
  logic clk_core = 0;
  logic rgmii_rxc = 0;
  logic clk_tx = 0;
  logic clk_tx90 = 0;
  logic rxc_run = 1;

  always #4444 clk_core = ~clk_core;
  always #4000 if (rxc_run) rgmii_rxc = ~rgmii_rxc;
  initial begin
    #2000;
    forever #4000 clk_tx90 = ~clk_tx90;
  end
  always #4000 clk_tx = ~clk_tx;

  // resets as d2db_chip makes them
  logic arst_n = 0;
  logic arst_core_n = 1;
  logic arst_tx_n = 1;
  logic rst_core_n;
  logic rst_rx_n;
  logic rst_tx_n;
  logic rx_reset_req;

  reset_sync u_core_sync (.clk(clk_core), .arst_n(arst_n & arst_core_n), .rst_n(rst_core_n));
  reset_sync u_rx_sync (.clk(rgmii_rxc), .arst_n(arst_n & !rx_reset_req), .rst_n(rst_rx_n));
  reset_sync u_tx_sync (.clk(clk_tx), .arst_n(arst_n & arst_tx_n), .rst_n(rst_tx_n));

  // DUT
  logic         rgmii_rx_ctl = 0;
  logic [3:0]   rgmii_rxd = 0;
  logic         rgmii_txc;
  logic         rgmii_tx_ctl;
  logic [3:0]   rgmii_txd;
  logic         mdc;
  logic         mdio_i;
  logic         mdio_o;
  logic         mdio_oe;
  logic         phy_rst_n;
  logic         flash_cs_n;
  logic         flash_sck;
  logic         flash_mosi;
  logic         flash_miso;
  logic         programn_drive;
  logic         bm_valid;
  logic         bm_ready = 1;
  logic [2:0]   bm_kind;
  logic [15:0]  bm_band;
  logic [15:0]  bm_seq;
  logic [15:0]  bm_hfn;
  logic [127:0] bm_data;
  logic         rendering = 0;
  logic         tables_valid;
  logic         load_open;
  logic         band_next_write;
  logic [15:0]  band_next_value;
  logic         tw_valid;
  logic [1:0]   tw_type;
  logic [6:0]   tw_iu;
  logic [5:0]   tw_iw;
  logic [143:0] tw_data;
  logic         render_enable;
  logic         tritone_enable;
  logic [7:0][17:0] dc;
  logic [17:0]  tbg_re, tbg_im, tfig0_re, tfig0_im, tfig1_re, tfig1_im;
  logic [3:0][17:0] weight;
  logic [31:0]  line_watchdog;
  logic [31:0]  pause_limit;
  logic         cnt_sync = 0;
  logic         cnt_memory = 0;

  host_top #(.CLK_KHZ(112500), .PHY_RESET_CYCLES(64), .MDC_HALF(4), .SCK_HALF(2)) dut (
    .clk_core, .arst_core_n(rst_core_n), .rst_core_n, .rgmii_rxc, .rst_rx_n, .clk_tx, .clk_tx90, .rst_tx_n, .rx_reset_req,
    .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .mdc, .mdio_i, .mdio_o, .mdio_oe, .phy_rst_n, .phy_int_n(1'b1),
    .flash_cs_n, .flash_sck, .flash_mosi, .flash_miso, .programn_drive,
    .bm_valid, .bm_ready, .bm_kind, .bm_band, .bm_seq, .bm_hfn, .bm_data,
    .rendering, .band_expected(16'd7), .half0_state(2'd1), .half1_state(2'd3),
    .tables_valid, .load_open, .band_next_write, .band_next_value,
    .tw_valid, .tw_type, .tw_iu, .tw_iw, .tw_data,
    .render_enable, .tritone_enable, .dc, .tbg_re, .tbg_im, .tfig0_re, .tfig0_im,
    .tfig1_re, .tfig1_im, .weight, .line_watchdog, .pause_limit,
    .cnt_figures(1'b0), .cnt_fig_malformed(1'b0), .cnt_fig_degenerate(1'b0),
    .cnt_bin_overflows(1'b0), .cnt_pieces(1'b0), .cnt_band_duplicates(1'b0),
    .cnt_band_skipped(1'b0), .cnt_band_seq_errors(1'b0), .cnt_band_end_errors(1'b0),
    .cnt_band_missing_end(1'b0), .cnt_band_faults(1'b0), .cnt_bands_rendered(1'b0),
    .cnt_stray_messages(1'b0), .cnt_sync_lost(cnt_sync), .cnt_pause_timeouts(1'b0),
    .cnt_underruns(1'b0), .cnt_lines_sent(1'b0), .cnt_lines_faulted(1'b0),
    .cnt_memory_conflicts(cnt_memory)
  );

  // checking
  int errors = 0;
  int checks = 0;

  task automatic expect_eq(input string what, input longint got, input longint want);
    checks++;
    if ($test$plusargs("verbose")) $display("check %s: got 0x%0h", what, got);
    if (got !== want) begin
      errors++;
      $display("FAIL %s: got 0x%0h, want 0x%0h", what, got, want);
    end
  endtask

  function automatic logic [31:0] crc_add(input logic [31:0] crc, input byte unsigned b);
    logic [31:0] c;
    c = crc ^ {24'd0, b};
    for (int i = 0; i < 8; i++) c = c[0] ? (c >> 1) ^ 32'hEDB88320 : c >> 1;
    return c;
  endfunction

  typedef byte unsigned bytes_t[$];

  function automatic logic [31:0] crc_of(input bytes_t data);
    logic [31:0] c = '1;
    foreach (data[i]) c = crc_add(c, data[i]);
    return ~c;
  endfunction

  // host side of RGMII receive
  typedef struct packed {
    logic [7:0] data;
    logic       dv;
    logic       er;
  } symbol_t;

  symbol_t line_symbols[$];
  byte unsigned board_mac[6] = '{8'h02, 8'hD2, 8'hDB, 8'h00, 8'h00, 8'h01};
  byte unsigned host_mac[6]  = '{8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h42};
  int unsigned hfn = 1;
  int good_frames = 0;

  initial forever begin
    symbol_t s;
    @(negedge rgmii_rxc);
    #2000;
    s = line_symbols.size() != 0 ? line_symbols.pop_front() : symbol_t'{8'hDD, 1'b0, 1'b0};
    rgmii_rxd    = s.data[3:0];
    rgmii_rx_ctl = s.dv;
    @(posedge rgmii_rxc);
    #2000;
    rgmii_rxd    = s.data[7:4];
    rgmii_rx_ctl = s.dv ^ s.er;
  end

  task automatic send_raw(input bytes_t frame, input bit bad_fcs = 0, input bit rx_error = 0);
    logic [31:0] fcs;
    while (frame.size() < 60) frame.push_back(8'h00);
    fcs = crc_of(frame);
    if (bad_fcs) fcs ^= 32'h0000_5A00;
    for (int i = 0; i < 4; i++) frame.push_back(fcs[8*i +: 8]);
    for (int i = 0; i < 7; i++) line_symbols.push_back(symbol_t'{8'h55, 1'b1, 1'b0});
    line_symbols.push_back(symbol_t'{8'hD5, 1'b1, 1'b0});
    foreach (frame[i]) line_symbols.push_back(symbol_t'{frame[i], 1'b1, rx_error && i == 20});
    for (int i = 0; i < 12; i++) line_symbols.push_back(symbol_t'{8'hDD, 1'b0, 1'b0});
  endtask

  task automatic send_msg(input byte unsigned kind, input int unsigned band, input int unsigned seq,
                          input bytes_t body, input bit bad_fcs = 0, input bit wrong_dest = 0);
    bytes_t f;
    for (int i = 0; i < 6; i++) f.push_back(wrong_dest && i == 5 ? 8'h77 : board_mac[i]);
    for (int i = 0; i < 6; i++) f.push_back(host_mac[i]);
    f.push_back(8'h88);
    f.push_back(8'hB5);
    f.push_back(kind);
    f.push_back(8'h00);
    f.push_back(hfn[7:0]);
    f.push_back(hfn[15:8]);
    f.push_back(band[7:0]);
    f.push_back(band[15:8]);
    f.push_back(seq[7:0]);
    f.push_back(seq[15:8]);
    foreach (body[i]) f.push_back(body[i]);
    hfn++;
    if (!bad_fcs && !wrong_dest) good_frames++;
    send_raw(f, bad_fcs);
  endtask

  function automatic void put16(ref bytes_t b, input int unsigned v);
    b.push_back(v[7:0]);
    b.push_back(v[15:8]);
  endfunction

  function automatic void put32(ref bytes_t b, input logic [31:0] v);
    for (int i = 0; i < 4; i++) b.push_back(v[8*i +: 8]);
  endfunction

  task automatic reg_write(input int unsigned addr, input logic [31:0] value);
    bytes_t body;
    // repeated to the minimum frame, as a host would
    for (int i = 0; i < 7; i++) begin
      put16(body, addr);
      put32(body, value);
    end
    send_msg(MSG_REG_WRITE, 0, 0, body);
  endtask

  // board frames seen on RGMII transmit
  bytes_t rx_frames[$];
  bytes_t current;
  logic [3:0] low_nibble;
  logic low_en;
  int tx_bad = 0;
  int tx_aborted = 0;
  int tx_cut = 0;
  bit allow_cut = 0;
  bit corrupt_tx = 0;
  bit frame_error = 0;

  always @(posedge rgmii_txc) begin
    low_nibble = rgmii_txd ^ {3'b000, corrupt_tx};
    low_en     = rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) begin
    if (low_en) begin
      current.push_back({rgmii_txd, low_nibble});
      if (rgmii_tx_ctl != low_en) frame_error = 1;
    end else begin
      if (rgmii_tx_ctl) tx_bad++;
      if (current.size() != 0) begin
        if (frame_error) tx_aborted++;
        else check_tx(current);
        current = {};
        frame_error = 0;
      end
    end
  end

  task automatic check_tx(input bytes_t w);
    bytes_t f;
    logic [31:0] fcs;
    checks++;
    if (allow_cut && w.size() < 72) begin
      tx_cut++;
      return;
    end
    if (w.size() < 72 || w[7] != 8'hD5 || w[0] != 8'h55) begin
      errors++;
      $display("FAIL transmit frame framing, %0d bytes", w.size());
      return;
    end
    for (int i = 8; i < w.size() - 4; i++) f.push_back(w[i]);
    fcs = {w[w.size()-1], w[w.size()-2], w[w.size()-3], w[w.size()-4]};
    if (crc_of(f) != fcs) begin
      if (allow_cut) begin
        tx_cut++;
        return;
      end
      errors++;
      $display("FAIL transmit FCS");
      return;
    end
    rx_frames.push_back(f);
  endtask

  // next board frame of a type, payload only
  task automatic wait_frame(input byte unsigned kind, output bytes_t payload, input int timeout_us = 400);
    for (int t = 0; t < timeout_us * 10; t++) begin
      while (rx_frames.size() != 0) begin
        bytes_t f = rx_frames.pop_front();
        if (f[14] == kind) begin
          payload = {};
          for (int i = 14; i < f.size(); i++) payload.push_back(f[i]);
          return;
        end
      end
      #100000;
    end
    errors++;
    $display("FAIL no frame of type 0x%0h", kind);
    payload = {};
  endtask

  function automatic logic [31:0] get32(input bytes_t b, input int at);
    return {b[at+3], b[at+2], b[at+1], b[at]};
  endfunction

  function automatic logic [15:0] get16(input bytes_t b, input int at);
    return {b[at+1], b[at]};
  endfunction

  // one REG_READ, answers in order
  task automatic reg_read(input int unsigned addrs[$], output logic [31:0] values[$]);
    bytes_t body;
    bytes_t reply;
    int n = addrs.size();
    while (addrs.size() < 19) addrs.push_back(addrs[addrs.size() - 1]);
    foreach (addrs[i]) put16(body, addrs[i]);
    rx_frames = {};
    send_msg(MSG_REG_READ, 0, 0, body);
    wait_frame(MSG_REG_REPLY, reply);
    values = {};
    if (reply.size() < 8 + 6 * addrs.size()) return;
    for (int i = 0; i < n; i++) begin
      expect_eq("reply address", get16(reply, 8 + 6 * i), addrs[i]);
      values.push_back(get32(reply, 10 + 6 * i));
    end
  endtask

  // one REG_WRITE of the given entries, zero padded to the minimum frame
  task automatic write_entries(input int unsigned addrs[$], input logic [31:0] values[$]);
    bytes_t body;
    foreach (addrs[i]) begin
      put16(body, addrs[i]);
      put32(body, values[i]);
    end
    send_msg(MSG_REG_WRITE, 0, 0, body);
  endtask

  // A CONTROL write with rendering raised a set number of cycles after the
  // cycle in which the parser hands the write to the registers. The write
  // takes effect one cycle later.
  task automatic control_race(input int delay, input logic [31:0] value);
    fork
      begin
        @(negedge clk_core iff (dut.reg_wr_en && dut.reg_wr_addr == 16'h0002));
        repeat (delay) @(negedge clk_core);
        rendering = 1;
      end
    join_none
    rx_frames = {};
    write_entries('{16'h0002}, '{value});
  endtask

  task automatic read_one(input int unsigned addr, output logic [31:0] value);
    logic [31:0] v[$];
    reg_read('{addr}, v);
    value = v.size() != 0 ? v[0] : 32'hDEAD_DEAD;
  endtask

  // band tokens and table writes seen
  typedef struct {
    logic [2:0]   kind;
    logic [15:0]  band;
    logic [15:0]  seq;
    logic [127:0] data;
  } token_t;

  token_t tokens[$];
  int tw_count = 0;
  logic [6:0] tw_last_iu;
  logic [5:0] tw_last_iw;
  logic [1:0] tw_last_type;
  logic [143:0] tw_last_data;

  always @(posedge clk_core) begin
    if (bm_valid && bm_ready) tokens.push_back('{bm_kind, bm_band, bm_seq, bm_data});
    if (tw_valid) begin
      tw_count++;
      tw_last_iu   = tw_iu;
      tw_last_iw   = tw_iw;
      tw_last_type = tw_type;
      tw_last_data = tw_data;
    end
  end

  // PHY management model, registers start at 0x1000 + index
  logic [15:0] phy_regs[32];
  logic        phy_drive = 0;
  logic        phy_bit = 1;
  assign mdio_i = phy_drive ? phy_bit : (mdio_oe ? mdio_o : 1'b1);

  initial begin
    logic [33:0] history;
    logic [11:0] head;
    logic [17:0] data;
    foreach (phy_regs[i]) phy_regs[i] = 16'h1000 + 16'(i);
    forever begin
      history = '0;
      while (history != {32'hFFFF_FFFF, 2'b01}) begin
        @(posedge mdc);
        history = {history[32:0], mdio_i};
      end
      for (int i = 0; i < 12; i++) begin
        @(posedge mdc);
        head = {head[10:0], mdio_i};
      end
      if (head[11:10] == 2'b10) begin
        @(negedge mdc);
        @(negedge mdc);
        phy_drive = 1;
        phy_bit   = 0;
        for (int i = 15; i >= 0; i--) begin
          @(negedge mdc);
          phy_bit = phy_regs[head[4:0]][i];
        end
        @(negedge mdc);
        phy_drive = 0;
      end else begin
        for (int i = 0; i < 18; i++) begin
          @(posedge mdc);
          data = {data[16:0], mdio_i};
        end
        phy_regs[head[4:0]] = data[15:0];
      end
    end
  end

  // SPI flash model, mode 0: read ID, read, write enable, status, 4 KB
  // erase and page program
  byte unsigned flash_mem[65536];
  logic        flash_wel = 0;
  int          flash_busy = 0;
  logic        miso_bit = 0;
  int          spi_bits = 0;
  byte unsigned spi_in;
  byte unsigned spi_out = 0;
  byte unsigned opcode;
  logic [23:0] spi_addr;

  assign flash_miso = miso_bit;

  initial foreach (flash_mem[i]) flash_mem[i] = 8'(i * 7 + 3);

  always @(negedge flash_cs_n) spi_bits = 0;

  always @(posedge flash_sck) if (!flash_cs_n) begin
    int count;
    spi_in = {spi_in[6:0], flash_mosi};
    spi_bits++;
    if (spi_bits % 8 == 0) begin
      count = spi_bits / 8;
      if (count == 1) opcode = spi_in;
      else if (count <= 4) spi_addr = {spi_addr[15:0], spi_in};
      else if (opcode == 8'h02) flash_mem[{spi_addr[15:8], 8'(spi_addr[7:0] + 8'(count - 5))}] &= spi_in;
      if (count == 1 && opcode == 8'h06) flash_wel = 1;
      if (count == 4 && (opcode == 8'h02 || opcode == 8'h20)) begin
        if (!flash_wel) begin
          errors++;
          $display("FAIL flash write without WREN");
        end
        flash_wel  = 0;
        flash_busy = 5;
        if (opcode == 8'h20) for (int i = 0; i < 4096; i++) flash_mem[{spi_addr[15:12], 12'd0} + i] = 8'hFF;
      end
      spi_out = 8'h00;
      if (opcode == 8'h9F) spi_out = count == 1 ? 8'hEF : count == 2 ? 8'h40 : 8'h18;
      if (opcode == 8'h05) begin
        spi_out = {7'd0, flash_busy != 0};
        if (flash_busy != 0) flash_busy--;
      end
      if (opcode == 8'h03 && count >= 4) spi_out = flash_mem[16'(spi_addr + 24'(count - 4))];
    end
  end

  always @(negedge flash_sck) if (!flash_cs_n) miso_bit = spi_out[7 - spi_bits % 8];

  // flash register helpers
  task automatic flash_command(input int code);
    logic [31:0] s;
    reg_write(16'h0300, 32'(code));
    repeat (200) begin
      #20000000;
      read_one(16'h0300, s);
      if (!s[0]) return;
    end
    errors++;
    $display("FAIL flash command %0d stays busy", code);
  endtask

  // the test
  initial begin
    bytes_t p;
    bytes_t body;
    logic [31:0] v;
    logic [31:0] values[$];
    logic [31:0] load_crc;
    bytes_t none;

    if ($test$plusargs("corrupt_tx")) corrupt_tx = 1;

    #100000;
    arst_n = 1;

    // status at start, before any frame
    wait_frame(MSG_STATUS, p);
    if (p.size() >= 16 + 320) begin
      expect_eq("first status last hfn", get16(p, 8), 0);
      expect_eq("first status free slots", p[10], 8);
      expect_eq("first status flags", p[11], 8'h0C);
      expect_eq("first status band", get16(p, 12), 7);
      expect_eq("first status band states", get16(p, 14), 16'h000D);
      expect_eq("first status RX_FRAMES", get32(p, 16), 0);
      expect_eq("status gap is undefined", get32(p, 16 + 4 * 6), 32'hBAD0ADD5);
    end else begin
      expect_eq("first status length", p.size(), 336);
    end

    // register round trip
    reg_write(16'h0007, 32'd30);
    reg_write(16'h0011, 32'hCAFE_F00D);
    reg_read('{16'h0000, 16'h0001, 16'h0011, 16'h0007, 16'h0042, 16'h0005, 16'h0006,
               16'h0108, 16'h0113}, values);
    if (values.size() == 9) begin
      expect_eq("ID", values[0], 32'hD2DB0001);
      expect_eq("VERSION", values[1], 32'h1);
      expect_eq("PAUSE_LIMIT", values[2], 32'hCAFEF00D);
      expect_eq("STATUS_PERIOD", values[3], 30);
      expect_eq("undefined", values[4], 32'hBAD0ADD5);
      expect_eq("MAC_ADDR_LO", values[5], 32'hDB000001);
      expect_eq("MAC_ADDR_HI", values[6], 32'h000002D2);
      expect_eq("TBG_RE at power-up", values[7], 0);
      expect_eq("WEIGHT3 at power-up", values[8], 0);
    end
    expect_eq("pause_limit port", pause_limit, 32'hCAFEF00D);

    // bad FCS, RX_ER and a wrong destination are dropped and counted
    begin
      bytes_t b;
      for (int i = 0; i < 7; i++) begin
        put16(b, 16'h0010);
        put32(b, 32'h1111);
      end
      send_msg(MSG_REG_WRITE, 0, 0, b, 1'b1);
      send_msg(MSG_REG_WRITE, 0, 0, b, 1'b0, 1'b1);
      send_raw('{8'h02, 8'hD2, 8'hDB, 8'h00, 8'h00, 8'h01, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h42,
                 8'h88, 8'hB5, 8'h01, 8'h00}, 1'b0, 1'b1);
      send_msg(8'h07, 0, 0, b);
      // seven entries and a stray byte
      b.push_back(8'h00);
      send_msg(MSG_REG_WRITE, 0, 0, b);
    end
    reg_read('{16'h0200, 16'h0201, 16'h0202, 16'h0203, 16'h0010}, values);
    if (values.size() == 5) begin
      expect_eq("RX_FRAMES", values[0], 6);
      expect_eq("RX_FCS_ERRORS", values[1], 2);
      expect_eq("RX_LENGTH_ERRORS", values[2], 1);
      expect_eq("RX_DROPPED", values[3], 2);
      expect_eq("LINE_WATCHDOG untouched", values[4], 15360);
    end

    // a status arrives within the period that was set
    rx_frames = {};
    wait_frame(MSG_STATUS, p, 60);
    if (p.size() >= 12) begin
      expect_eq("status last hfn", get16(p, 8), hfn - 1);
      expect_eq("status free", p[10], 8);
      expect_eq("status flags", p[11], 8'h04);
    end

    // table load: two type 1 words across a row end, and one setting
    send_msg(MSG_LOAD_BEGIN, 0, 0, none);
    load_crc = '1;
    body = '{8'd1, 8'd3, 8'd112, 8'd2};
    for (int w = 0; w < 2; w++)
      for (int i = 0; i < 18; i++) begin
        body.push_back(8'(w * 40 + i));
        load_crc = crc_add(load_crc, 8'(w * 40 + i));
      end
    send_msg(MSG_TABLE_WRITE, 0, 0, body);
    // a register that is not a setting comes first and stays out of the CRC
    body = {};
    put16(body, 16'h0108);
    put32(body, 32'h0001_2345);
    put16(body, 16'h0109);
    put32(body, 32'hFFFF_FFFE);
    foreach (body[i]) load_crc = crc_add(load_crc, body[i]);
    begin
      bytes_t entries;
      put16(entries, 16'h0007);
      put32(entries, 32'd30);
      foreach (body[i]) entries.push_back(body[i]);
      send_msg(MSG_REG_WRITE, 0, 0, entries);
    end
    body = {};
    put32(body, 32'd2);
    put32(body, ~load_crc);
    rx_frames = {};
    send_msg(MSG_LOAD_END, 0, 0, body);
    wait_frame(MSG_STATUS, p);
    expect_eq("no refusal of a good load", rx_frames.size() != 0 && rx_frames[0][14] == MSG_REFUSED, 0);
    expect_eq("words written", tw_count, 2);
    expect_eq("last word Iu", tw_last_iu, 1);
    expect_eq("last word Iw", tw_last_iw, 4);
    expect_eq("last word type", tw_last_type, 1);
    expect_eq("last word data", tw_last_data[15:0], 16'h2928);
    expect_eq("tables valid", tables_valid, 1);
    expect_eq("load closed", load_open, 0);
    expect_eq("TBG_RE port", tbg_re, 18'h12345);
    expect_eq("TBG_IM port", tbg_im, 18'h3FFFE);

    // one word with a count of two is refused at LOAD_END
    send_msg(MSG_LOAD_BEGIN, 0, 0, none);
    body = '{8'd0, 8'd56, 8'd56, 8'd1};
    load_crc = '1;
    for (int i = 0; i < 18; i++) begin
      body.push_back(8'(i));
      load_crc = crc_add(load_crc, 8'(i));
    end
    send_msg(MSG_TABLE_WRITE, 0, 0, body);
    body = {};
    put32(body, 32'd2);
    put32(body, ~load_crc);
    rx_frames = {};
    send_msg(MSG_LOAD_END, 0, 0, body);
    wait_frame(MSG_REFUSED, p);
    expect_eq("mismatched load refused reason", p.size() >= 10 ? p[9] : 0, 3);
    expect_eq("tables invalid", tables_valid, 0);
    expect_eq("corner word", {tw_last_type, tw_last_iw, tw_last_iu}, {2'd0, 6'd56, 7'd56});

    // table word past the end of type 0 is refused
    send_msg(MSG_LOAD_BEGIN, 0, 0, none);
    body = '{8'd0, 8'd56, 8'd56, 8'd2};
    for (int i = 0; i < 36; i++) body.push_back(8'(i));
    rx_frames = {};
    send_msg(MSG_TABLE_WRITE, 0, 0, body);
    wait_frame(MSG_REFUSED, p);
    expect_eq("bad index reason", p.size() >= 10 ? p[9] : 0, 5);

    // settings outside a load, and LOAD_BEGIN while rendering
    body = {};
    put16(body, 16'h0110);
    put32(body, 32'h7);
    rendering = 1;
    rx_frames = {};
    send_msg(MSG_LOAD_BEGIN, 0, 0, none);
    wait_frame(MSG_REFUSED, p);
    expect_eq("begin while rendering", p.size() >= 10 ? p[9] : 0, 1);
    rendering = 0;
    rx_frames = {};
    send_msg(MSG_LOAD_END, 0, 0, '{0, 0, 0, 0, 0, 0, 0, 0});
    wait_frame(MSG_REFUSED, p);
    expect_eq("end of a failed load", p.size() >= 10 ? p[9] : 0, 4);
    rx_frames = {};
    send_msg(MSG_REG_WRITE, 0, 0, body);
    wait_frame(MSG_REFUSED, p);
    expect_eq("setting outside load", p.size() >= 10 ? p[9] : 0, 2);
    reg_read('{16'h0230, 16'h0231, 16'h0232, 16'h0110, 16'h0108}, values);
    if (values.size() == 5) begin
      expect_eq("REFUSED", values[0], 5);
      expect_eq("LOAD_FAILURES", values[1], 2);
      expect_eq("LOADS", values[2], 1);
      expect_eq("WEIGHT0 unchanged", values[3], 0);
      expect_eq("TBG_RE read back", values[4], 32'h00012345);
    end

    // tri-tone: a CONTROL write that changes bit 1 is refused while a band
    // renders and counted in CONTROL_REFUSED, other CONTROL writes go ahead
    write_entries('{16'h0002}, '{32'h1});
    #2000000;
    expect_eq("render enable set", render_enable, 1);
    rendering = 1;
    rx_frames = {};
    write_entries('{16'h0002}, '{32'h3});
    wait_frame(MSG_REFUSED, p);
    expect_eq("tri-tone while rendering type", p.size() >= 10 ? p[8] : 0, MSG_REG_WRITE);
    expect_eq("tri-tone while rendering reason", p.size() >= 10 ? p[9] : 0, 1);
    expect_eq("tri-tone unchanged", tritone_enable, 0);
    expect_eq("render enable unchanged by the refused write", render_enable, 1);
    rx_frames = {};
    write_entries('{16'h0002}, '{32'h0});
    wait_frame(MSG_STATUS, p, 60);
    expect_eq("bit 1 unchanged while rendering is not refused",
              rx_frames.size() != 0 && rx_frames[0][14] == MSG_REFUSED, 0);
    expect_eq("render enable cleared while rendering", render_enable, 0);
    rx_frames = {};
    write_entries('{16'h0002, 16'h0007, 16'h0002}, '{32'h2, 32'd40, 32'h3});
    wait_frame(MSG_REFUSED, p);
    expect_eq("two refused entries reason", p.size() >= 10 ? p[9] : 0, 1);
    rendering = 0;
    write_entries('{16'h0002}, '{32'h3});
    #2000000;
    expect_eq("tri-tone set once no band renders", tritone_enable, 1);
    reg_read('{16'h0002, 16'h0007, 16'h0230, 16'h0231, 16'h0233}, values);
    if (values.size() == 5) begin
      expect_eq("CONTROL read back", values[0], 3);
      expect_eq("entry between two refused ones", values[1], 40);
      expect_eq("REFUSED, one per message", values[2], 7);
      expect_eq("LOAD_FAILURES unchanged", values[3], 2);
      expect_eq("CONTROL_REFUSED, one per entry", values[4], 3);
    end

    // a write checked in the cycle that rendering rises is carried out, one
    // checked a cycle after it is refused
    control_race(1, 32'h1);
    #2000000;
    expect_eq("write before the start", tritone_enable, 0);
    rendering = 0;
    control_race(0, 32'h3);
    wait_frame(MSG_REFUSED, p);
    expect_eq("write after the start", tritone_enable, 0);
    rendering = 0;

    // counter addresses after the new one, and the memory conflict pulse
    @(negedge clk_core);
    cnt_sync = 1;
    cnt_memory = 1;
    @(negedge clk_core);
    cnt_sync = 0;
    @(negedge clk_core);
    cnt_memory = 0;
    #1000000;
    reg_read('{16'h0233, 16'h0240, 16'h0245, 16'h0234}, values);
    if (values.size() == 4) begin
      expect_eq("CONTROL_REFUSED after the race", values[0], 4);
      expect_eq("SYNC_LOST", values[1], 1);
      expect_eq("MEMORY_CONFLICTS", values[2], 2);
      expect_eq("after CONTROL_REFUSED undefined", values[3], 32'hBAD0ADD5);
    end
    write_entries('{16'h0007}, '{32'd30});

    // band tokens
    tokens = {};
    send_msg(MSG_BAND_BEGIN, 5, 0, none);
    body = {};
    put16(body, 2);
    put16(body, 0);
    for (int i = 0; i < 32; i++) body.push_back(8'(i + 1));
    send_msg(MSG_FIGURES, 5, 0, body);
    body = {};
    put16(body, 3);
    put16(body, 0);
    for (int i = 0; i < 32; i++) body.push_back(8'(i + 1));
    send_msg(MSG_FIGURES, 5, 1, body);
    body = {};
    put32(body, 32'd2);
    put32(body, 32'hABCD_1234);
    put16(body, 1);
    put16(body, 0);
    rx_frames = {};
    send_msg(MSG_BAND_END, 5, 0, body);
    wait_frame(MSG_STATUS, p);
    expect_eq("token count", tokens.size(), 6);
    if (tokens.size() == 6) begin
      expect_eq("BEGIN", tokens[0].kind, 0);
      expect_eq("BEGIN band", tokens[0].band, 5);
      expect_eq("FIGHDR", tokens[1].kind, 1);
      expect_eq("FIGHDR count", tokens[1].data[15:0], 2);
      expect_eq("RECORD", tokens[2].kind, 2);
      expect_eq("RECORD bytes", tokens[2].data[31:0], 32'h04030201);
      expect_eq("second RECORD", tokens[3].data[127:96], 32'h201F1E1D);
      expect_eq("TRUNC", tokens[4].kind, 4);
      expect_eq("TRUNC seq", tokens[4].seq, 1);
      expect_eq("END", tokens[5].kind, 3);
      expect_eq("END data", tokens[5].data[79:0], 80'h0001_ABCD1234_00000002);
    end

    // RXC stops in the middle of a frame, then comes back
    begin
      bytes_t b;
      for (int i = 0; i < 200; i++) b.push_back(8'(i));
      send_msg(8'h07, 0, 0, b);
      good_frames--;
    end
    #300000;
    rxc_run = 0;
    #3000000;
    expect_eq("rx reset asked", rx_reset_req, 1);
    line_symbols = {};
    rxc_run = 1;
    #12000000;
    expect_eq("rx reset released", rx_reset_req, 0);
    read_one(16'h0003, v);
    expect_eq("STATUS register", v, 32'h000000D4);
    reg_read('{16'h0200, 16'h0201, 16'h0203}, values);
    if (values.size() == 3) begin
      expect_eq("RX_FRAMES after RXC loss", values[0], good_frames);
      expect_eq("no error from the cut frame", values[1], 2);
      expect_eq("no drop from the cut frame", values[2], 2);
    end

    // counter clear
    reg_write(16'h0002, 32'h5);
    #5000000;
    read_one(16'h0200, v);
    expect_eq("RX_FRAMES after clear", v, 1);
    expect_eq("render enable", render_enable, 1);

    // MDIO write then read
    reg_write(16'h0020, {5'd0, 1'b0, 5'd1, 5'd4, 16'hBEEF});
    #20000000;
    reg_write(16'h0020, {5'd0, 1'b1, 5'd1, 5'd2, 16'h0000});
    #20000000;
    read_one(16'h0020, v);
    expect_eq("MDIO read", v, 32'h00001002);
    expect_eq("MDIO write", phy_regs[4], 16'hBEEF);

    // flash: ID, CRC, refused and accepted reboot
    flash_command(1);
    read_one(16'h0303, v);
    expect_eq("flash ID", v, 32'h001840EF);
    reg_write(16'h0301, 32'h000100);
    reg_write(16'h0302, 32'd300);
    flash_command(5);
    begin
      bytes_t image;
      for (int i = 0; i < 300; i++) image.push_back(flash_mem[16'h100 + i]);
      read_one(16'h0304, v);
      expect_eq("flash CRC", v, crc_of(image));
      reg_write(16'h0305, crc_of(image) ^ 32'h1);
      reg_write(16'h0300, 32'd6);
      read_one(16'h0300, v);
      expect_eq("reboot refused", v[2:0], 3'b100);
      expect_eq("no PROGRAMN", programn_drive, 0);
      // erase and program a page, then check it reads back
      reg_write(16'h0301, 32'h002000);
      flash_command(3);
      // the data register steps its index, so each message carries eight
      // different words and no repeats
      reg_write(16'h0306, 32'd0);
      for (int m = 0; m < 8; m++) begin
        body = {};
        for (int i = 0; i < 8; i++) begin
          put16(body, 16'h0307);
          put32(body, 32'hA5000000 + 32'(8 * m + i));
        end
        send_msg(MSG_REG_WRITE, 0, 0, body);
      end
      flash_command(4);
      expect_eq("flash page byte 0", flash_mem[16'h2000], 8'h00);
      expect_eq("flash page byte 4", flash_mem[16'h2004], 8'h01);
      expect_eq("flash page byte 255", flash_mem[16'h20FF], 8'hA5);
      reg_write(16'h0302, 32'd300);
      reg_write(16'h0301, 32'h000100);
      flash_command(5);
      reg_write(16'h0305, crc_of(image));
      reg_write(16'h0300, 32'd6);
      #2000000;
      expect_eq("PROGRAMN driven", programn_drive, 1);
    end

    // band_ctrl stalls: eight frames wait, the next two overflow
    reg_write(16'h0002, 32'h4);
    #5000000;
    bm_ready = 0;
    send_msg(MSG_BAND_BEGIN, 6, 0, none);
    for (int i = 0; i < 9; i++) send_msg(MSG_BAND_BEGIN, 7 + i, 0, none);
    #8000000;
    rx_frames = {};
    wait_frame(MSG_STATUS, p);
    if (p.size() >= 12) begin
      expect_eq("credits: last hfn", get16(p, 8), hfn - 3);
      expect_eq("credits: free", p[10], 0);
    end
    bm_ready = 1;
    #4000000;
    reg_read('{16'h0200, 16'h0204}, values);
    if (values.size() == 2) begin
      expect_eq("frames in", values[0], 9);
      expect_eq("RX_OVERFLOWS", values[1], 2);
    end

    // a full FIGURES message of 90 records
    tokens = {};
    body = {};
    put16(body, 90);
    put16(body, 0);
    for (int i = 0; i < 90 * 16; i++) body.push_back(8'(i / 16));
    send_msg(MSG_FIGURES, 6, 0, body);
    #40000000;
    expect_eq("90 records", tokens.size(), 91);
    if (tokens.size() == 91) expect_eq("last record", tokens[90].data[7:0], 89);

    // tx reset alone under a status frame
    rx_frames = {};
    wait_frame(MSG_STATUS, p);
    allow_cut = 1;
    #1000000;
    wait (rgmii_tx_ctl);
    #1000000;
    arst_tx_n = 0;
    #200000;
    arst_tx_n = 1;
    #1000000;
    allow_cut = 0;
    expect_eq("cut frame seen", tx_cut + tx_aborted, 1);
    read_one(16'h0000, v);
    expect_eq("ID after tx reset", v, 32'hD2DB0001);

    // core reset alone under a status frame: the frame ends with TX_ER, and
    // a frame that starts right after the release is taken
    rx_frames = {};
    wait_frame(MSG_STATUS, p);
    allow_cut = 1;
    tx_cut = 0;
    tx_aborted = 0;
    wait (rgmii_tx_ctl);
    #1000000;
    arst_core_n = 0;
    #200000;
    arst_core_n = 1;
    reg_read('{16'h0000, 16'h0200, 16'h0007, 16'h0108}, values);
    allow_cut = 0;
    expect_eq("aborted frame seen", tx_aborted, 1);
    if (values.size() == 4) begin
      expect_eq("ID right after core reset", values[0], 32'hD2DB0001);
      expect_eq("RX_FRAMES after core reset", values[1], 1);
      expect_eq("STATUS_PERIOD back to its reset value", values[2], 100);
      expect_eq("TBG_RE back to its reset value", values[3], 0);
    end

    expect_eq("transmit symbols", tx_bad, 0);
    $display("%s: %0d checks, %0d failed", errors == 0 ? "PASS" : "FAIL", checks, errors);
    $finish;
  end

  initial begin
    #200000000000;
    $display("FAIL time-out");
    $finish;
  end
endmodule
