// Host interface constants and the CRC-32 byte step
package host_pkg;

  // receive buffer
  localparam int SLOTS      = 8;
  localparam int SLOT_BYTES = 1536;
  localparam int BUF_ADDR   = 14;

  // Ethernet
  localparam int MIN_PAYLOAD = 46;
  localparam logic [47:0] DEFAULT_MAC = 48'h02D2_DB00_0001;
  localparam logic [31:0] FCS_RESIDUE = 32'hDEBB_20E3;

  // registers
  localparam logic [31:0] ID_VALUE      = 32'hD2DB_0001;
  localparam logic [31:0] VERSION_VALUE = 32'h0000_0002;
  localparam logic [31:0] UNDEFINED     = 32'hBAD0_ADD5;

  localparam logic [15:0] REG_ID            = 16'h0000;
  localparam logic [15:0] REG_VERSION       = 16'h0001;
  localparam logic [15:0] REG_CONTROL       = 16'h0002;
  localparam logic [15:0] REG_STATUS        = 16'h0003;
  localparam logic [15:0] REG_BAND_NEXT     = 16'h0004;
  localparam logic [15:0] REG_MAC_LO        = 16'h0005;
  localparam logic [15:0] REG_MAC_HI        = 16'h0006;
  localparam logic [15:0] REG_STATUS_PERIOD = 16'h0007;
  localparam logic [15:0] REG_LINE_WATCHDOG = 16'h0010;
  localparam logic [15:0] REG_PAUSE_LIMIT   = 16'h0011;
  localparam logic [15:0] REG_MDIO          = 16'h0020;
  localparam logic [15:0] REG_SETTINGS      = 16'h0100;
  localparam logic [15:0] REG_COUNTERS      = 16'h0200;
  localparam logic [15:0] REG_FLASH         = 16'h0300;

  localparam int COUNTERS = 29;
  localparam int STATUS_COUNTERS = 80;

  // counter index, in address order
  localparam int CNT_RX_FRAMES         = 0;
  localparam int CNT_RX_FCS_ERRORS     = 1;
  localparam int CNT_RX_LENGTH_ERRORS  = 2;
  localparam int CNT_RX_DROPPED        = 3;
  localparam int CNT_RX_OVERFLOWS      = 4;
  localparam int CNT_TX_FRAMES         = 5;
  localparam int CNT_FIGURES           = 6;
  localparam int CNT_FIG_MALFORMED     = 7;
  localparam int CNT_FIG_DEGENERATE    = 8;
  localparam int CNT_BIN_OVERFLOWS     = 9;
  localparam int CNT_PIECES            = 10;
  localparam int CNT_BAND_DUPLICATES   = 11;
  localparam int CNT_BAND_SKIPPED      = 12;
  localparam int CNT_BAND_SEQ_ERRORS   = 13;
  localparam int CNT_BAND_END_ERRORS   = 14;
  localparam int CNT_BAND_MISSING_END  = 15;
  localparam int CNT_BAND_FAULTS       = 16;
  localparam int CNT_BANDS_RENDERED    = 17;
  localparam int CNT_STRAY_MESSAGES    = 18;
  localparam int CNT_REFUSED           = 19;
  localparam int CNT_LOAD_FAILURES     = 20;
  localparam int CNT_LOADS             = 21;
  localparam int CNT_CONTROL_REFUSED   = 22;
  localparam int CNT_SYNC_LOST         = 23;
  localparam int CNT_PAUSE_TIMEOUTS    = 24;
  localparam int CNT_UNDERRUNS         = 25;
  localparam int CNT_LINES_SENT        = 26;
  localparam int CNT_LINES_FAULTED     = 27;
  localparam int CNT_MEMORY_CONFLICTS  = 28;

  // REFUSED reasons
  localparam logic [7:0] WHY_RENDERING   = 8'd1;
  localparam logic [7:0] WHY_NO_LOAD     = 8'd2;
  localparam logic [7:0] WHY_MISMATCH    = 8'd3;
  localparam logic [7:0] WHY_LOAD_FAILED = 8'd4;
  localparam logic [7:0] WHY_BAD_INDEX   = 8'd5;
  localparam logic [7:0] WHY_TOO_LONG    = 8'd6;

  // band message kinds
  localparam logic [2:0] BM_BEGIN  = 3'd0;
  localparam logic [2:0] BM_FIGHDR = 3'd1;
  localparam logic [2:0] BM_RECORD = 3'd2;
  localparam logic [2:0] BM_END    = 3'd3;
  localparam logic [2:0] BM_TRUNC  = 3'd4;

  // Reflected CRC-32 (polynomial 0x04C11DB7), one byte, register not inverted
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++)
      c = c[0] ? (c >> 1) ^ 32'hEDB8_8320 : c >> 1;
    return c;
  endfunction

endpackage
