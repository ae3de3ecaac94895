// Host interface: RGMII, MACs, receive buffer, message parser, registers,
// table loader, reply and status frames, MDIO and the flash controller.
// Received frames cross from rx to core through the slot buffer, and reply
// frames from core to tx through a frame FIFO. The core domain watches RXC
// and asks for the rx reset while it is missing.
module host_top
  import d2db_pkg::*;
  import host_pkg::*;
#(
  parameter int CLK_KHZ          = 125000,
  parameter int PHY_RESET_CYCLES = 1 << 21,
  parameter int MDC_HALF         = 32,
  parameter int SCK_HALF         = 4
) (
  // clocks and resets, each reset released in its own clock
  input  logic          clk_core,
  input  logic          arst_core_n,    // request, for the leaves of the core reset
  input  logic          rst_core_n,
  input  logic          rgmii_rxc,
  input  logic          rst_rx_n,
  input  logic          clk_tx,
  input  logic          clk_tx90,
  input  logic          rst_tx_n,
  output logic          rx_reset_req,

  // RGMII and management
  input  logic          rgmii_rx_ctl,
  input  logic [3:0]    rgmii_rxd,
  output logic          rgmii_txc,
  output logic          rgmii_tx_ctl,
  output logic [3:0]    rgmii_txd,
  output logic          mdc,
  input  logic          mdio_i,
  output logic          mdio_o,
  output logic          mdio_oe,
  output logic          phy_rst_n,
  input  logic          phy_int_n,

  // configuration flash
  output logic          flash_cs_n,
  output logic          flash_sck,
  output logic          flash_mosi,
  input  logic          flash_miso,
  output logic          programn_drive,

  // band messages to band_ctrl
  output logic          bm_valid,
  input  logic          bm_ready,
  output logic [2:0]    bm_kind,
  output logic [15:0]   bm_band,
  output logic [15:0]   bm_seq,
  output logic [15:0]   bm_hfn,
  output logic [127:0]  bm_data,

  // band state
  input  logic          rendering,
  input  logic [15:0]   band_expected,
  input  logic [1:0]    half0_state,
  input  logic [1:0]    half1_state,
  output logic          tables_valid,
  output logic          load_open,
  output logic          band_next_write,
  output logic [15:0]   band_next_value,

  // table writes to render_core
  output logic          tw_valid,
  output logic [1:0]    tw_type,
  output logic [6:0]    tw_iu,
  output logic [5:0]    tw_iw,
  output logic [143:0]  tw_data,

  // settings
  output logic          render_enable,
  output logic          tritone_enable,
  output logic [7:0][17:0] dc,
  output logic [17:0]   tbg_re,
  output logic [17:0]   tbg_im,
  output logic [17:0]   tfig0_re,
  output logic [17:0]   tfig0_im,
  output logic [17:0]   tfig1_re,
  output logic [17:0]   tfig1_im,
  output logic [3:0][17:0] weight,
  output logic [31:0]   line_watchdog,
  output logic [31:0]   pause_limit,

  // counter pulses from the other units
  input  logic          cnt_figures,
  input  logic          cnt_fig_malformed,
  input  logic          cnt_fig_degenerate,
  input  logic          cnt_bin_overflows,
  input  logic          cnt_pieces,
  input  logic          cnt_band_duplicates,
  input  logic          cnt_band_skipped,
  input  logic          cnt_band_seq_errors,
  input  logic          cnt_band_end_errors,
  input  logic          cnt_band_missing_end,
  input  logic          cnt_band_faults,
  input  logic          cnt_bands_rendered,
  input  logic          cnt_stray_messages,
  input  logic          cnt_sync_lost,
  input  logic          cnt_pause_timeouts,
  input  logic          cnt_underruns,
  input  logic          cnt_lines_sent,
  input  logic          cnt_lines_faulted,
  input  logic          cnt_memory_conflicts
);
  // Core reset leaves, one for each part of the host. The core reset of the
  // whole chip reaches thousands of registers, which one net cannot do in
  // a cycle of the core clock.
  localparam int LEAF_RX     = 0;
  localparam int LEAF_PARSE  = 1;
  localparam int LEAF_LOADER = 2;
  localparam int LEAF_REGS   = 3;
  localparam int LEAF_TX     = 4;
  localparam int LEAF_MDIO   = 5;
  localparam int LEAF_FLASH  = 6;
  logic [6:0] leaf_n;

  for (genvar i = 0; i < 7; i++) begin : g_leaf
    reset_leaf u_leaf (.clk(clk_core), .arst_n(arst_core_n), .rst_n(rst_core_n), .leaf_n(leaf_n[i]));
  end

  // core reset as seen in rx and tx
  logic core_rst_rx_n;
  logic core_rst_tx_n;
  logic mac_rx_rst_n;

  reset_sync u_core_rst_rx (.clk(rgmii_rxc), .arst_n(leaf_n[LEAF_RX]), .rst_n(core_rst_rx_n));
  reset_sync u_core_rst_tx (.clk(clk_tx), .arst_n(leaf_n[LEAF_TX]), .rst_n(core_rst_tx_n));

  assign mac_rx_rst_n = rst_rx_n & core_rst_rx_n;

  // RXC watchdog
  logic rx_link;

  rx_clock_monitor u_rx_monitor (
    .rx_clk(rgmii_rxc), .clk(clk_core), .rst_n(leaf_n[LEAF_RX]),
    .rx_reset_req(rx_reset_req), .rx_link(rx_link)
  );

  // board address into rx
  logic [47:0] board_mac;
  logic [47:0] mac_sent;
  logic        mac_ready;
  logic [47:0] board_mac_rx;

  // the handshake holds its last word, so its strobe is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  logic        mac_moved;
  /* verilator lint_on UNUSEDSIGNAL */

  logic        mac_dirty;

  cdc_handshake #(.WIDTH(48)) u_mac_cross (
    .src_clk(clk_core), .src_rst_n(leaf_n[LEAF_RX]), .src_valid(mac_dirty),
    .src_ready(mac_ready), .src_data(board_mac),
    .dst_clk(rgmii_rxc), .dst_rst_n(core_rst_rx_n), .dst_valid(mac_moved), .dst_data(board_mac_rx)
  );

  // a change is seen a cycle late, which the handshake does not mind
  always_ff @(posedge clk_core or negedge leaf_n[LEAF_RX])
    if (!leaf_n[LEAF_RX]) begin
      mac_sent  <= '0;
      mac_dirty <= 1'b0;
    end else begin
      mac_dirty <= board_mac != mac_sent;
      if (mac_ready && mac_dirty) mac_sent <= board_mac;
    end

  // receive path
  logic        rx_dv;
  logic        rx_er;
  logic [7:0]  rx_data;
  logic        rx_sfd;
  logic        rx_preamble;
  logic        slot_free;
  logic        store_en;
  logic [10:0] store_offset;
  logic [7:0]  store_data;
  logic        commit;
  logic [10:0] commit_length;
  logic [15:0] commit_hfn;
  logic        rx_frame;
  logic        rx_fcs_error;
  logic        rx_length_error;
  logic        rx_dropped;
  logic        rx_overflow;

  rgmii_rx u_rgmii_rx (
    .rxc(rgmii_rxc), .rx_ctl(rgmii_rx_ctl), .rxd(rgmii_rxd),
    .rx_dv(rx_dv), .rx_er(rx_er), .rx_data(rx_data), .rx_sfd(rx_sfd), .rx_preamble(rx_preamble)
  );

  mac_rx u_mac_rx (
    .clk(rgmii_rxc), .rst_n(mac_rx_rst_n),
    .rx_dv(rx_dv), .rx_er(rx_er), .rx_data(rx_data), .rx_sfd(rx_sfd), .rx_preamble(rx_preamble),
    .board_mac(board_mac_rx), .slot_free(slot_free),
    .store_en(store_en), .store_offset(store_offset), .store_data(store_data),
    .commit(commit), .commit_length(commit_length), .commit_hfn(commit_hfn),
    .ev_frame(rx_frame), .ev_fcs_error(rx_fcs_error), .ev_length_error(rx_length_error),
    .ev_dropped(rx_dropped), .ev_overflow(rx_overflow)
  );

  logic        frame_valid;
  logic [10:0] frame_length;
  logic        frame_release;
  logic        byte_valid;
  logic        byte_ready;
  logic [7:0]  byte_data;
  logic [3:0]  used_slots;
  logic [15:0] last_hfn;
  logic        fresh;

  rx_buffer u_rx_buffer (
    .rx_clk(rgmii_rxc), .rx_rst_n(core_rst_rx_n),
    .store_en(store_en), .store_offset(store_offset), .store_data(store_data),
    .commit(commit), .commit_length(commit_length), .commit_hfn(commit_hfn), .slot_free(slot_free),
    .clk(clk_core), .rst_n(leaf_n[LEAF_RX]),
    .frame_valid(frame_valid), .frame_length(frame_length), .frame_release(frame_release),
    .byte_valid(byte_valid), .byte_ready(byte_ready), .byte_data(byte_data),
    .used_slots(used_slots), .last_hfn(last_hfn), .fresh(fresh)
  );

  // rx events into the core; the toggles follow the core reset only, so an
  // rx reset alone cannot make a false count
  logic [4:0] rx_events;
  logic [4:0] rx_counted;

  assign rx_events = {rx_overflow, rx_dropped, rx_length_error, rx_fcs_error, rx_frame};

  for (genvar i = 0; i < 5; i++) begin : g_rx_event
    cdc_pulse u_event (
      .src_clk(rgmii_rxc), .src_rst_n(core_rst_rx_n), .src_pulse(rx_events[i]),
      .dst_clk(clk_core), .dst_rst_n(leaf_n[LEAF_RX]), .dst_pulse(rx_counted[i])
    );
  end

  // band_ctrl sits across the die, so its rendering flag is registered here
  logic rendering_q;

  always_ff @(posedge clk_core or negedge leaf_n[LEAF_LOADER])
    if (!leaf_n[LEAF_LOADER]) rendering_q <= 1'b0;
    else             rendering_q <= rendering;

  // The decoder reads the tri-tone bit for every record of a loading band,
  // and the render core adds layer-1 sums whenever a band holds them, so the
  // bit stays as it is while any half is loading, ready or rendering.
  logic mode_locked;

  always_ff @(posedge clk_core or negedge leaf_n[LEAF_REGS])
    if (!leaf_n[LEAF_REGS]) mode_locked <= 1'b0;
    else mode_locked <= rendering || half0_state != 2'd0 || half1_state != 2'd0;

  // parser, loader and registers
  logic         reg_wr_en;
  logic [15:0]  reg_wr_addr;
  logic [31:0]  reg_wr_data;
  logic         begin_req;
  logic         end_req;
  logic [31:0]  end_count;
  logic [31:0]  end_crc;
  logic         table_req;
  logic [7:0]   table_type;
  logic [7:0]   table_iw;
  logic [7:0]   table_iu;
  logic [7:0]   table_count;
  logic         setting_req;
  logic         ans_valid;
  logic         ans_ok;
  logic [7:0]   ans_reason;
  logic         load_ans_valid;
  logic         load_ans_ok;
  logic [7:0]   load_ans_reason;
  logic         control_done;
  logic         control_refused;
  logic         crc_drop;
  logic         crc_byte_en;
  logic [7:0]   crc_byte;
  logic         crc_keep;
  logic         word_valid;
  logic [143:0] word_data;
  logic         rep_valid;
  logic         rep_ready;
  logic [15:0]  rep_addr;
  logic         rep_last;
  logic         ref_valid;
  logic         ref_ready;
  logic [7:0]   ref_type;
  logic [7:0]   ref_reason;
  logic [15:0]  ref_hfn;
  logic         status_request;
  logic [47:0]  host_mac;
  logic         parse_length_error;
  logic         parse_dropped;
  logic         parse_refused;
  logic         ev_load;
  logic         ev_load_failure;

  msg_parse u_parse (
    .clk(clk_core), .rst_n(leaf_n[LEAF_PARSE]),
    .frame_valid(frame_valid), .frame_length(frame_length), .frame_release(frame_release),
    .byte_valid(byte_valid), .byte_ready(byte_ready), .byte_data(byte_data),
    .reg_wr_en(reg_wr_en), .reg_wr_addr(reg_wr_addr), .reg_wr_data(reg_wr_data),
    .begin_req(begin_req), .end_req(end_req), .end_count(end_count), .end_crc(end_crc),
    .table_req(table_req), .table_type(table_type), .table_iw(table_iw), .table_iu(table_iu),
    .table_count(table_count), .setting_req(setting_req),
    .ans_valid(ans_valid), .ans_ok(ans_ok), .ans_reason(ans_reason),
    .crc_drop(crc_drop), .crc_byte_en(crc_byte_en), .crc_byte(crc_byte), .crc_keep(crc_keep),
    .word_valid(word_valid), .word_data(word_data),
    .rep_valid(rep_valid), .rep_ready(rep_ready), .rep_addr(rep_addr), .rep_last(rep_last),
    .ref_valid(ref_valid), .ref_ready(ref_ready), .ref_type(ref_type), .ref_reason(ref_reason),
    .ref_hfn(ref_hfn), .status_request(status_request), .host_mac(host_mac),
    .bm_valid(bm_valid), .bm_ready(bm_ready), .bm_kind(bm_kind), .bm_band(bm_band),
    .bm_seq(bm_seq), .bm_hfn(bm_hfn), .bm_data(bm_data),
    .ev_length_error(parse_length_error), .ev_dropped(parse_dropped), .ev_refused(parse_refused)
  );

  table_loader u_loader (
    .clk(clk_core), .rst_n(leaf_n[LEAF_LOADER]), .rendering(rendering_q),
    .tables_valid(tables_valid), .load_open(load_open),
    .begin_req(begin_req), .end_req(end_req), .end_count(end_count), .end_crc(end_crc),
    .table_req(table_req), .table_type(table_type), .table_iw(table_iw), .table_iu(table_iu),
    .table_count(table_count), .setting_req(setting_req),
    .ans_valid(load_ans_valid), .ans_ok(load_ans_ok), .ans_reason(load_ans_reason),
    .crc_drop(crc_drop), .crc_byte_en(crc_byte_en), .crc_byte(crc_byte), .crc_keep(crc_keep),
    .word_valid(word_valid), .word_data(word_data),
    .tw_valid(tw_valid), .tw_type(tw_type), .tw_iu(tw_iu), .tw_iw(tw_iw), .tw_data(tw_data),
    .ev_load(ev_load), .ev_load_failure(ev_load_failure)
  );

  // The parser asks one question at a time, so the answers of the loader
  // and of a CONTROL write never meet.
  assign ans_valid  = load_ans_valid || control_done;
  assign ans_ok     = load_ans_ok || (control_done && !control_refused);
  assign ans_reason = control_refused ? WHY_RENDERING : load_ans_reason;

  logic tx_sent;
  logic [COUNTERS-1:0][1:0] count_add;

  assign count_add[CNT_RX_FRAMES]               = {1'b0, rx_counted[0]};
  assign count_add[CNT_RX_FCS_ERRORS]           = {1'b0, rx_counted[1]};
  assign count_add[CNT_RX_LENGTH_ERRORS]        = {1'b0, rx_counted[2]} + {1'b0, parse_length_error};
  assign count_add[CNT_RX_DROPPED]              = {1'b0, rx_counted[3]} + {1'b0, parse_dropped};
  assign count_add[CNT_RX_OVERFLOWS]            = {1'b0, rx_counted[4]};
  assign count_add[CNT_TX_FRAMES]               = {1'b0, tx_sent};
  assign count_add[CNT_FIGURES]                 = {1'b0, cnt_figures};
  assign count_add[CNT_FIG_MALFORMED]           = {1'b0, cnt_fig_malformed};
  assign count_add[CNT_FIG_DEGENERATE]          = {1'b0, cnt_fig_degenerate};
  assign count_add[CNT_BIN_OVERFLOWS]           = {1'b0, cnt_bin_overflows};
  assign count_add[CNT_PIECES]                  = {1'b0, cnt_pieces};
  assign count_add[CNT_BAND_DUPLICATES]         = {1'b0, cnt_band_duplicates};
  assign count_add[CNT_BAND_SKIPPED]            = {1'b0, cnt_band_skipped};
  assign count_add[CNT_BAND_SEQ_ERRORS]         = {1'b0, cnt_band_seq_errors};
  assign count_add[CNT_BAND_END_ERRORS]         = {1'b0, cnt_band_end_errors};
  assign count_add[CNT_BAND_MISSING_END]        = {1'b0, cnt_band_missing_end};
  assign count_add[CNT_BAND_FAULTS]             = {1'b0, cnt_band_faults};
  assign count_add[CNT_BANDS_RENDERED]          = {1'b0, cnt_bands_rendered};
  assign count_add[CNT_STRAY_MESSAGES]          = {1'b0, cnt_stray_messages};
  assign count_add[CNT_REFUSED]                 = {1'b0, parse_refused};
  assign count_add[CNT_LOAD_FAILURES]           = {1'b0, ev_load_failure};
  assign count_add[CNT_LOADS]                   = {1'b0, ev_load};
  assign count_add[CNT_CONTROL_REFUSED]         = {1'b0, control_refused};
  assign count_add[CNT_SYNC_LOST]               = {1'b0, cnt_sync_lost};
  assign count_add[CNT_PAUSE_TIMEOUTS]          = {1'b0, cnt_pause_timeouts};
  assign count_add[CNT_UNDERRUNS]               = {1'b0, cnt_underruns};
  assign count_add[CNT_LINES_SENT]              = {1'b0, cnt_lines_sent};
  assign count_add[CNT_LINES_FAULTED]           = {1'b0, cnt_lines_faulted};
  assign count_add[CNT_MEMORY_CONFLICTS]        = {1'b0, cnt_memory_conflicts};

  logic        rd_en;
  logic [15:0] rd_addr;
  logic        rd_valid;
  logic [31:0] rd_data;
  logic        mdio_wr;
  logic        flash_wr;
  logic [3:0]  sub_wr_offset;
  logic [31:0] sub_wr_data;
  logic [3:0]  sub_rd_offset;
  logic [31:0] mdio_rd_data;
  logic [31:0] flash_rd_data;
  logic [31:0] status_period;

  host_regs u_regs (
    .clk(clk_core), .rst_n(leaf_n[LEAF_REGS]),
    .wr_en(reg_wr_en), .wr_addr(reg_wr_addr), .wr_data(reg_wr_data),
    .rd_en(rd_en), .rd_addr(rd_addr), .rd_valid(rd_valid), .rd_data(rd_data),
    .count_add(count_add),
    .mode_locked(mode_locked), .control_done(control_done), .control_refused(control_refused),
    .tables_valid(tables_valid), .load_open(load_open), .rx_link(rx_link), .fresh(fresh),
    .half0_state(half0_state), .half1_state(half1_state), .band_expected(band_expected),
    .mdio_wr(mdio_wr), .flash_wr(flash_wr), .sub_wr_offset(sub_wr_offset), .sub_wr_data(sub_wr_data),
    .sub_rd_offset(sub_rd_offset), .mdio_rd_data(mdio_rd_data), .flash_rd_data(flash_rd_data),
    .render_enable(render_enable), .tritone_enable(tritone_enable),
    .band_next_write(band_next_write), .band_next_value(band_next_value),
    .board_mac(board_mac), .status_period(status_period),
    .line_watchdog(line_watchdog), .pause_limit(pause_limit),
    .dc(dc), .tbg_re(tbg_re), .tbg_im(tbg_im), .tfig0_re(tfig0_re), .tfig0_im(tfig0_im),
    .tfig1_re(tfig1_re), .tfig1_im(tfig1_im), .weight(weight)
  );

  // replies and status; fifo_live is the FIFO's own synchronized reset, and
  // the builder also reads it as data to drop a frame cut by a flush
  /* verilator lint_off SYNCASYNCNET */
  logic       fifo_live;
  /* verilator lint_on SYNCASYNCNET */
  logic       fifo_valid;
  logic       fifo_ready;
  logic [7:0] fifo_data;
  logic       fifo_last;
  logic [7:0] free_slots;

  // registered, because the subtraction would otherwise sit in front of the
  // builder's field multiplexer
  always_ff @(posedge clk_core or negedge leaf_n[LEAF_TX])
    if (!leaf_n[LEAF_TX]) free_slots <= 8'(SLOTS);
    else             free_slots <= 8'(SLOTS) - {4'd0, used_slots};

  tx_build #(.CLK_KHZ(CLK_KHZ)) u_build (
    .clk(clk_core), .rst_n(leaf_n[LEAF_TX]),
    .board_mac(board_mac), .host_mac(host_mac), .status_period(status_period),
    .rep_valid(rep_valid), .rep_ready(rep_ready), .rep_addr(rep_addr), .rep_last(rep_last),
    .ref_valid(ref_valid), .ref_ready(ref_ready), .ref_type(ref_type), .ref_reason(ref_reason),
    .ref_hfn(ref_hfn), .status_request(status_request),
    .last_hfn(last_hfn), .free_slots(free_slots),
    .flags({4'd0, fresh, rx_link, load_open, tables_valid}),
    .expected_band(band_expected), .band_states({12'd0, half1_state, half0_state}),
    .rd_en(rd_en), .rd_addr(rd_addr), .rd_valid(rd_valid), .rd_data(rd_data),
    .fifo_live(fifo_live), .fifo_valid(fifo_valid), .fifo_ready(fifo_ready),
    .fifo_data(fifo_data), .fifo_last(fifo_last)
  );

  // transmit path
  logic       tx_valid;
  logic       tx_ready;
  logic [7:0] tx_byte;
  logic       tx_last;
  logic       tx_en;
  logic       tx_er;
  logic [7:0] tx_data;
  logic       tx_done;

  tx_fifo u_tx_fifo (
    .wr_clk(clk_core), .wr_rst_n(leaf_n[LEAF_TX]), .wr_live(fifo_live),
    .wr_valid(fifo_valid), .wr_ready(fifo_ready), .wr_data(fifo_data), .wr_last(fifo_last),
    .rd_clk(clk_tx), .rd_rst_n(rst_tx_n),
    .rd_valid(tx_valid), .rd_ready(tx_ready), .rd_data(tx_byte), .rd_last(tx_last)
  );

  mac_tx u_mac_tx (
    .clk(clk_tx), .rst_n(rst_tx_n),
    .fifo_valid(tx_valid), .fifo_ready(tx_ready), .fifo_data(tx_byte), .fifo_last(tx_last),
    .tx_en(tx_en), .tx_er(tx_er), .tx_data(tx_data), .ev_sent(tx_done)
  );

  rgmii_tx u_rgmii_tx (
    .clk(clk_tx), .clk90(clk_tx90), .rst_n(rst_tx_n),
    .tx_en(tx_en), .tx_er(tx_er), .tx_data(tx_data),
    .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd)
  );

  cdc_pulse u_tx_event (
    .src_clk(clk_tx), .src_rst_n(core_rst_tx_n), .src_pulse(tx_done),
    .dst_clk(clk_core), .dst_rst_n(leaf_n[LEAF_TX]), .dst_pulse(tx_sent)
  );

  // management
  mdio_master #(.MDC_HALF(MDC_HALF), .RESET_CYCLES(PHY_RESET_CYCLES)) u_mdio (
    .clk(clk_core), .rst_n(leaf_n[LEAF_MDIO]),
    .reg_wr(mdio_wr), .reg_offset(sub_wr_offset), .reg_data(sub_wr_data[26:0]),
    .rd_offset(sub_rd_offset), .rd_data(mdio_rd_data),
    .mdc(mdc), .mdio_i(mdio_i), .mdio_o(mdio_o), .mdio_oe(mdio_oe),
    .phy_rst_n(phy_rst_n), .phy_int_n(phy_int_n)
  );

  flash_ctrl #(.SCK_HALF(SCK_HALF)) u_flash (
    .clk(clk_core), .rst_n(leaf_n[LEAF_FLASH]),
    .reg_wr(flash_wr), .reg_offset(sub_wr_offset), .reg_data(sub_wr_data),
    .rd_offset(sub_rd_offset), .rd_data(flash_rd_data),
    .flash_cs_n(flash_cs_n), .flash_sck(flash_sck), .flash_mosi(flash_mosi), .flash_miso(flash_miso),
    .programn_drive(programn_drive)
  );
endmodule
