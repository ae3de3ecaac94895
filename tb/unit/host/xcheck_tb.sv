// Four-state run of host_top from reset
`timescale 1ps / 1ps
module xcheck_tb;
  logic clk_core = 0, rxc = 0, clk_tx = 0, clk_tx90 = 0;
  always #4444 clk_core = ~clk_core;
  always #4000 rxc = ~rxc;
  always #4000 clk_tx = ~clk_tx;
  initial begin #2000; forever #4000 clk_tx90 = ~clk_tx90; end
  logic arst_n = 0;
  logic rst_core_n, rst_rx_n, rst_tx_n, rx_reset_req;
  reset_sync a (.clk(clk_core), .arst_n(arst_n), .rst_n(rst_core_n));
  reset_sync b (.clk(rxc), .arst_n(arst_n & !rx_reset_req), .rst_n(rst_rx_n));
  reset_sync c (.clk(clk_tx), .arst_n(arst_n), .rst_n(rst_tx_n));
  wire txc, tx_ctl, mdc, mdio_o, mdio_oe, phy_rst_n, cs_n, sck, mosi, prog, bm_valid, tables_valid, load_open, bnw, tw_valid, re, te;
  wire [3:0] txd;
  wire [2:0] bm_kind;
  host_top #(.PHY_RESET_CYCLES(64)) dut (
    .clk_core(clk_core), .arst_core_n(rst_core_n), .rst_core_n(rst_core_n), .rgmii_rxc(rxc), .rst_rx_n(rst_rx_n),
    .clk_tx(clk_tx), .clk_tx90(clk_tx90), .rst_tx_n(rst_tx_n), .rx_reset_req(rx_reset_req),
    .rgmii_rx_ctl(1'b0), .rgmii_rxd(4'h0), .rgmii_txc(txc), .rgmii_tx_ctl(tx_ctl), .rgmii_txd(txd),
    .mdc(mdc), .mdio_i(1'b1), .mdio_o(mdio_o), .mdio_oe(mdio_oe), .phy_rst_n(phy_rst_n), .phy_int_n(1'b1),
    .flash_cs_n(cs_n), .flash_sck(sck), .flash_mosi(mosi), .flash_miso(1'b0), .programn_drive(prog),
    .bm_valid(bm_valid), .bm_ready(1'b1), .bm_kind(bm_kind), .bm_band(), .bm_seq(), .bm_hfn(), .bm_data(),
    .rendering(1'b0), .band_expected(16'd0), .half0_state(2'd0), .half1_state(2'd0),
    .tables_valid(tables_valid), .load_open(load_open), .band_next_write(bnw), .band_next_value(),
    .tw_valid(tw_valid), .tw_type(), .tw_iu(), .tw_iw(), .tw_data(),
    .render_enable(re), .tritone_enable(te), .dc(), .tbg_re(), .tbg_im(), .tfig0_re(), .tfig0_im(),
    .tfig1_re(), .tfig1_im(), .weight(), .line_watchdog(), .pause_limit(),
    .cnt_figures(1'b0), .cnt_fig_malformed(1'b0), .cnt_fig_degenerate(1'b0), .cnt_bin_overflows(1'b0),
    .cnt_pieces(1'b0), .cnt_band_duplicates(1'b0), .cnt_band_skipped(1'b0), .cnt_band_seq_errors(1'b0),
    .cnt_band_end_errors(1'b0), .cnt_band_missing_end(1'b0), .cnt_band_faults(1'b0),
    .cnt_bands_rendered(1'b0), .cnt_stray_messages(1'b0), .cnt_sync_lost(1'b0), .cnt_pause_timeouts(1'b0),
    .cnt_underruns(1'b0), .cnt_lines_sent(1'b0), .cnt_lines_faulted(1'b0), .cnt_memory_conflicts(1'b0));
  integer bad = 0, frames = 0;
  logic last_ctl = 0;
  always @(posedge clk_core) if (rst_core_n) begin
    if ($isunknown({tx_ctl, txd, mdc, mdio_oe, phy_rst_n, cs_n, sck, prog, bm_valid, tables_valid, load_open, bnw, tw_valid, re, te, rx_reset_req})) begin
      bad = bad + 1;
      if (bad < 5) $display("X at %0t: ctl %b txd %b mdc %b oe %b rst %b cs %b sck %b prog %b bm %b tv %b lo %b bnw %b tw %b req %b", $time, tx_ctl, txd, mdc, mdio_oe, phy_rst_n, cs_n, sck, prog, bm_valid, tables_valid, load_open, bnw, tw_valid, rx_reset_req);
    end
  end
  always @(posedge txc) begin if (tx_ctl && !last_ctl) frames = frames + 1; last_ctl = tx_ctl; end
  initial begin
    #50000 arst_n = 1;
    #40000000;
    $display("%s: %0d cycles with an unknown output, %0d frames started",
             bad == 0 && frames != 0 ? "PASS" : "FAIL", bad, frames);
    $finish;
  end
endmodule
