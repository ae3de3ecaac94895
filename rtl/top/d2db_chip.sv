// Everything below the PLLs and pads
module d2db_chip
  import d2db_pkg::*;
(
  // clocks from the PLLs
  input  logic        clk_core,       // 112.5 MHz
  input  logic        clk_sram,       // 150 MHz
  input  logic        clk_sram_cap,   // 150 MHz, read capture phase
  input  logic        clk_tx,         // 125 MHz
  input  logic        clk_tx90,       // 125 MHz, 90 degrees, for TXC
  input  logic        clk_link,       // 60 MHz
  input  logic        clk_link90,     // 60 MHz, 90 degrees, forwarded clock

  // per-domain reset requests, asynchronous assert
  input  logic        arst_core_n,
  input  logic        arst_sram_n,
  input  logic        arst_tx_n,
  input  logic        arst_rx_n,
  input  logic        arst_link_n,

  // RGMII and management
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  output logic        mdc,
  input  logic        mdio_i,
  output logic        mdio_o,
  output logic        mdio_oe,
  output logic        phy_rst_n,
  input  logic        phy_int_n,

  // NoBL SRAM
  output logic        sram_clk,
  output logic [18:0] sram_a,
  input  logic [35:0] sram_dq_i,
  output logic [35:0] sram_dq_o,
  output logic [35:0] sram_dq_oe_n,   // per bit, low drives the bus
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_adv,
  output logic        sram_oe_n,

  // LVDS link, single-ended here
  output logic        link_clk,
  output logic [1:0]  link_d,
  input  logic        link_sync,
  input  logic        link_pause,

  // SPI flash; the clock leaves through USRMCLK in d2db_top
  output logic        flash_cs_n,
  output logic        flash_sck,
  output logic        flash_mosi,
  input  logic        flash_miso,

  output logic        programn_drive, // high pulls PROGRAMN low
  output logic [3:0]  led
);

  // per-domain resets
  logic rst_core_n;
  logic rst_sram_n;
  logic rst_tx_n;
  logic rst_rx_n;
  logic rst_link_n;
  logic rx_reset_req;

  reset_sync u_rst_core (.clk(clk_core),  .arst_n(arst_core_n), .rst_n(rst_core_n));
  reset_sync u_rst_sram (.clk(clk_sram),  .arst_n(arst_sram_n), .rst_n(rst_sram_n));
  reset_sync u_rst_tx   (.clk(clk_tx),    .arst_n(arst_tx_n),   .rst_n(rst_tx_n));
  reset_sync u_rst_link (.clk(clk_link),  .arst_n(arst_link_n), .rst_n(rst_link_n));
  reset_sync u_rst_rx   (.clk(rgmii_rxc), .arst_n(arst_rx_n && !rx_reset_req), .rst_n(rst_rx_n));

  // Core reset tree: a leaf for each unit, every leaf released a cycle
  // after rst_core_n. The host makes its own leaves.
  localparam int LEAF_DECODE  = 0;
  localparam int LEAF_CLIPPER = 1;
  localparam int LEAF_BINNER  = 2;
  localparam int LEAF_SRAM    = 3;
  localparam int LEAF_FETCH   = 4;
  localparam int LEAF_SCHED   = 5;
  localparam int LEAF_RENDER  = 6;
  localparam int LEAF_BUFFER  = 7;
  localparam int LEAF_LINK    = 8;
  localparam int LEAF_BAND    = 9;
  logic [9:0] core_leaf_n;

  for (genvar i = 0; i < 10; i++) begin : g_core_leaf
    reset_leaf u_leaf (.clk(clk_core), .arst_n(arst_core_n), .rst_n(rst_core_n), .leaf_n(core_leaf_n[i]));
  end

  // band messages
  logic          bm_valid;
  logic          bm_ready;
  logic [2:0]    bm_kind;
  logic [15:0]   bm_band;
  logic [15:0]   bm_seq;
  logic [15:0]   bm_hfn;
  logic [127:0]  bm_data;

  // band state and settings
  logic          rendering;
  logic [15:0]   band_expected;
  logic [1:0]    half0_state;
  logic [1:0]    half1_state;
  logic          tables_valid;
  logic          load_open;
  logic          band_next_write;
  logic [15:0]   band_next_value;
  logic          render_enable;
  logic          tritone_enable;
  logic [7:0][17:0] dc;
  logic [17:0]   tbg_re;
  logic [17:0]   tbg_im;
  logic [17:0]   tfig0_re;
  logic [17:0]   tfig0_im;
  logic [17:0]   tfig1_re;
  logic [17:0]   tfig1_im;
  logic [3:0][17:0] weight;
  logic [31:0]   line_watchdog;
  logic [31:0]   pause_limit;

  // table writes
  logic          tw_valid;
  logic [1:0]    tw_type;
  logic [6:0]    tw_iu;
  logic [5:0]    tw_iw;
  logic [143:0]  tw_data;

  // counter pulses
  logic cnt_figures;
  logic cnt_fig_malformed;
  logic cnt_fig_degenerate;
  logic cnt_bin_overflows;
  logic cnt_pieces;
  logic cnt_band_duplicates;
  logic cnt_band_skipped;
  logic cnt_band_seq_errors;
  logic cnt_band_end_errors;
  logic cnt_band_missing_end;
  logic cnt_band_faults;
  logic cnt_bands_rendered;
  logic cnt_stray_messages;
  logic cnt_underruns;
  logic cnt_sync_lost;
  logic cnt_pause_timeouts;
  logic cnt_lines_sent;
  logic cnt_lines_faulted;
  logic memory_conflict;

  host_top #(.CLK_KHZ(112500)) u_host (
    .clk_core, .arst_core_n, .rst_core_n, .rgmii_rxc, .rst_rx_n, .clk_tx, .clk_tx90, .rst_tx_n, .rx_reset_req,
    .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .mdc, .mdio_i, .mdio_o, .mdio_oe, .phy_rst_n, .phy_int_n,
    .flash_cs_n, .flash_sck, .flash_mosi, .flash_miso, .programn_drive,
    .bm_valid, .bm_ready, .bm_kind, .bm_band, .bm_seq, .bm_hfn, .bm_data,
    .rendering, .band_expected, .half0_state, .half1_state, .tables_valid, .load_open,
    .band_next_write, .band_next_value,
    .tw_valid, .tw_type, .tw_iu, .tw_iw, .tw_data,
    .render_enable, .tritone_enable, .dc, .tbg_re, .tbg_im, .tfig0_re, .tfig0_im,
    .tfig1_re, .tfig1_im, .weight, .line_watchdog, .pause_limit,
    .cnt_figures, .cnt_fig_malformed, .cnt_fig_degenerate, .cnt_bin_overflows, .cnt_pieces,
    .cnt_band_duplicates, .cnt_band_skipped, .cnt_band_seq_errors, .cnt_band_end_errors,
    .cnt_band_missing_end, .cnt_band_faults, .cnt_bands_rendered, .cnt_stray_messages,
    .cnt_sync_lost, .cnt_pause_timeouts, .cnt_underruns, .cnt_lines_sent, .cnt_lines_faulted,
    .cnt_memory_conflicts(memory_conflict)
  );

  // figure stream and binning
  logic          fs_valid;
  logic          fs_ready;
  fs_kind_t      fs_kind;
  logic          fs_half;
  figure_t       fs_record;
  logic          bin_done;
  logic          bin_overflow;

  logic               dec_ready_next;
  logic               dec_valid;
  logic               dec_ready;
  fs_kind_t           dec_kind;
  logic               dec_half;
  logic signed [19:0] dec_xl;
  logic signed [19:0] dec_xr;
  logic signed [19:0] dec_y0;
  logic signed [19:0] dec_y1;
  logic signed [21:0] dec_xl1;
  logic signed [21:0] dec_xr1;
  logic [1:0]         dec_al;
  logic [1:0]         dec_ar;
  logic               dec_layer;

  fig_decode u_decode (
    .clk(clk_core), .rst_n(core_leaf_n[LEAF_DECODE]), .tritone_en(tritone_enable),
    .fs_valid, .fs_ready, .fs_kind, .fs_half, .fs_record,
    .dec_valid, .dec_ready, .dec_ready_next, .dec_kind, .dec_half, .dec_xl, .dec_xr, .dec_y0, .dec_y1,
    .dec_xl1, .dec_xr1, .dec_al, .dec_ar, .dec_layer,
    .cnt_figure(cnt_figures), .cnt_malformed(cnt_fig_malformed), .cnt_degenerate(cnt_fig_degenerate)
  );

  logic     clip_valid;
  logic     clip_ready;
  fs_kind_t clip_kind;
  logic     clip_half;
  logic [2:0] clip_row;
  logic [6:0] clip_col;
  piece_t   clip_piece;

  // the idle flags of the clipper and binner serve their unit tests only
  /* verilator lint_off PINCONNECTEMPTY */
  clipper u_clipper (
    .clk(clk_core), .rst_n(core_leaf_n[LEAF_CLIPPER]),
    .dec_valid, .dec_ready, .dec_ready_next, .dec_kind, .dec_half, .dec_xl, .dec_xr, .dec_y0, .dec_y1,
    .dec_xl1, .dec_xr1, .dec_al, .dec_ar, .dec_layer,
    .clip_valid, .clip_ready, .clip_kind, .clip_half, .clip_row, .clip_col, .clip_piece,
    .idle()
  );

  logic                 wr_valid;
  logic                 wr_ready;
  logic [SRAM_ADDR-1:0] wr_addr;
  logic [SRAM_DATA-1:0] wr_data;
  logic                 fill_half;
  logic [9:0]           fill_bin;
  logic [7:0]           fill_count;

  binner u_binner (
    .clk(clk_core), .rst_n(core_leaf_n[LEAF_BINNER]),
    .clip_valid, .clip_ready, .clip_kind, .clip_half, .clip_row, .clip_col, .clip_piece,
    .wr_valid, .wr_ready, .wr_addr, .wr_data,
    .fill_half, .fill_bin, .fill_count,
    .bin_done, .bin_overflow, .cnt_piece(cnt_pieces), .cnt_overflow(cnt_bin_overflows),
    .idle()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // SRAM
  logic                 rd_valid;
  logic                 rd_ready;
  logic [SRAM_ADDR-1:0] rd_addr;
  logic                 rsp_valid;
  logic                 rsp_ready;
  logic [SRAM_DATA-1:0] rsp_data;
  logic                 sram_up;

  sram_ctrl u_sram (
    .clk_core, .rst_core_n(core_leaf_n[LEAF_SRAM]), .clk_sram, .clk_sram_cap, .rst_sram_n, .arst_core_n, .arst_sram_n,
    .wr_valid, .wr_ready, .wr_addr, .wr_data,
    .rd_valid, .rd_ready, .rd_addr, .rsp_valid, .rsp_ready, .rsp_data, .sram_up,
    .sram_clk, .sram_a, .sram_dq_i, .sram_dq_o, .sram_dq_oe_n,
    .sram_ce_n, .sram_we_n, .sram_adv, .sram_oe_n
  );

  // rendering
  logic        rend_start;
  logic        rend_half;
  logic [15:0] rend_band;
  logic        rend_abort;
  logic        sched_abort;
  logic        rend_fetched;
  logic        rend_idle;
  logic        sched_idle;
  logic        core_idle;

  logic        bb_claim;
  logic [2:0]  bb_row;
  logic [15:0] bb_band;
  logic [1:0]  bb_free;
  logic [1:0]  bb_full;
  logic [1:0][15:0] bb_slot_band;
  logic [1:0][2:0]  bb_slot_row;
  logic [1:0]  bb_flush;

  logic        pc_valid;
  logic        pc_ready;
  logic        pc_head;
  logic [2:0]  pc_row;
  logic [6:0]  pc_col;
  logic [7:0]  pc_count;
  piece_t      pc_piece;

  bin_fetch u_fetch (
    .clk(clk_core), .rst_n(core_leaf_n[LEAF_FETCH]),
    .rend_start, .rend_half, .rend_band, .rend_abort, .rend_fetched, .rend_idle,
    .sched_idle, .core_idle, .sram_up,
    .fill_half, .fill_bin, .fill_count,
    .rd_valid, .rd_ready, .rd_addr, .rsp_valid, .rsp_ready, .rsp_data,
    .bb_claim, .bb_row, .bb_band, .bb_free,
    .pc_valid, .pc_ready, .pc_head, .pc_row, .pc_col, .pc_count, .pc_piece
  );

  logic [1:0] vx_valid;
  logic [1:0] vx_ready;
  vertex_t    vx_data [2];

  group_sched u_sched (
    .clk(clk_core), .rst_n(core_leaf_n[LEAF_SCHED]), .rend_abort(sched_abort),
    .pc_valid, .pc_ready, .pc_head, .pc_row, .pc_col, .pc_count, .pc_piece,
    .vx_valid, .vx_ready, .vx_data, .idle(sched_idle)
  );

  logic               px_valid;
  logic [9:0]         px_x;
  logic [5:0]         px_line;
  logic [15:0]        px_code;
  logic signed [17:0] dc_re [4];
  logic signed [17:0] dc_im [4];
  logic [17:0]        weights [4];

  for (genvar k = 0; k < 4; k++) begin : g_settings
    assign dc_re[k]   = dc[2 * k];
    assign dc_im[k]   = dc[2 * k + 1];
    assign weights[k] = weight[k];
  end

  render_core u_render (
    .clk(clk_core), .rst_n(core_leaf_n[LEAF_RENDER]),
    .vx_valid, .vx_ready, .vx_data,
    .tw_valid, .tw_type, .tw_iu, .tw_iw, .tw_data,
    .dc_re, .dc_im, .tbg_re($signed(tbg_re)), .tbg_im($signed(tbg_im)),
    .tfig0_re($signed(tfig0_re)), .tfig0_im($signed(tfig0_im)),
    .tfig1_re($signed(tfig1_re)), .tfig1_im($signed(tfig1_im)), .weight(weights),
    .px_valid, .px_x, .px_line, .px_code,
    .memory_conflict, .idle(core_idle)
  );

  // band buffer and link
  logic        line_sent;
  logic        line_sent_slot;
  logic        bb_rd_en;
  logic [13:0] bb_rd_addr;
  logic [15:0] bb_rd_data;
  logic        lreq_valid;
  logic        lreq_ready;
  logic [15:0] lreq_band;
  logic [5:0]  lreq_line;
  logic        lrsp_valid;
  logic        lrsp_fault;
  logic        lrsp_slot;
  logic        sync_lost;
  logic        pause_timeout;
  logic        link_up;
  logic        link_reset;

  band_buffer u_band_buffer (
    .clk_core, .rst_core_n(core_leaf_n[LEAF_BUFFER]), .clk_link,
    .px_valid, .px_x, .px_line, .px_code,
    .bb_claim, .bb_row, .bb_band, .bb_free, .bb_full, .bb_slot_band, .bb_slot_row, .bb_flush,
    .line_sent, .line_sent_slot,
    .rd_en(bb_rd_en), .rd_addr(bb_rd_addr), .rd_data(bb_rd_data)
  );

  link_tx u_link (
    .clk_core, .rst_core_n(core_leaf_n[LEAF_LINK]), .clk_link, .clk_link90, .rst_link_n,
    .lreq_valid, .lreq_ready, .lreq_band, .lreq_line, .lrsp_valid, .lrsp_fault, .lrsp_slot,
    .line_sent, .line_sent_slot, .line_faulted(cnt_lines_faulted), .sync_lost, .pause_timeout, .link_up,
    .link_reset,
    .line_watchdog, .pause_limit,
    .bb_rd_en, .bb_rd_addr, .bb_rd_data,
    .link_clk, .link_d, .link_sync, .link_pause
  );

  assign cnt_lines_sent     = line_sent;
  assign cnt_sync_lost      = sync_lost || link_reset;
  assign cnt_pause_timeouts = pause_timeout;

  // band control
  band_ctrl u_band_ctrl (
    .clk(clk_core), .rst_n(core_leaf_n[LEAF_BAND]),
    .render_enable, .tables_valid, .load_open, .band_next_write, .band_next_value, .sram_up,
    .rendering, .band_expected, .half0_state, .half1_state,
    .bm_valid, .bm_ready, .bm_kind, .bm_band, .bm_seq, .bm_hfn, .bm_data,
    .fs_valid, .fs_ready, .fs_kind, .fs_half, .fs_record,
    .bin_done, .bin_overflow,
    .rend_start, .rend_half, .rend_band, .rend_abort, .sched_abort, .rend_fetched, .rend_idle,
    .bb_free, .bb_full, .bb_slot_band, .bb_slot_row, .bb_flush,
    .lreq_valid, .lreq_ready, .lreq_band, .lreq_line, .lrsp_valid, .lrsp_fault, .lrsp_slot,
    .line_sent, .sync_lost, .pause_timeout, .link_up, .link_reset,
    .cnt_band_duplicates, .cnt_band_skipped, .cnt_band_seq_errors, .cnt_band_end_errors,
    .cnt_band_missing_end, .cnt_band_faults, .cnt_bands_rendered, .cnt_stray_messages,
    .cnt_underruns
  );

  // status lights
  assign led = {!rst_rx_n, rendering, load_open, tables_valid};
endmodule
