// Register file of the host interface. Writes come from the message parser
// and take effect two cycles later. A CONTROL write that would change the
// tri-tone bit while a band is loading, ready or rendering is refused
// instead, and every CONTROL write is answered a cycle after it took effect
// or was refused. Reads come from the reply builder and return their data
// three cycles later, because the wide read multiplexer is split over three
// register stages.
module host_regs
  import host_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // access
  input  logic        wr_en,
  input  logic [15:0] wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [15:0] rd_addr,
  output logic        rd_valid,
  output logic [31:0] rd_data,

  // counter increments, one count per unit per cycle
  input  logic [COUNTERS-1:0][1:0] count_add,

  // CONTROL writes against the bands held, registered in host_top
  input  logic        mode_locked,
  output logic        control_done,
  output logic        control_refused,

  // state shown in STATUS and BAND_NEXT
  input  logic        tables_valid,
  input  logic        load_open,
  input  logic        rx_link,
  input  logic        fresh,
  input  logic [1:0]  half0_state,
  input  logic [1:0]  half1_state,
  input  logic [15:0] band_expected,

  // MDIO and flash registers
  output logic        mdio_wr,
  output logic        flash_wr,
  output logic [3:0]  sub_wr_offset,
  output logic [31:0] sub_wr_data,
  output logic [3:0]  sub_rd_offset,
  input  logic [31:0] mdio_rd_data,
  input  logic [31:0] flash_rd_data,

  // settings
  output logic        render_enable,
  output logic        tritone_enable,
  output logic        band_next_write,
  output logic [15:0] band_next_value,
  output logic [47:0] board_mac,
  output logic [31:0] status_period,
  output logic [31:0] line_watchdog,
  output logic [31:0] pause_limit,
  output logic [7:0][17:0] dc,
  output logic [17:0] tbg_re,
  output logic [17:0] tbg_im,
  output logic [17:0] tfig0_re,
  output logic [17:0] tfig0_im,
  output logic [17:0] tfig1_re,
  output logic [17:0] tfig1_im,
  output logic [3:0][17:0] weight
);
  localparam int SETTINGS = 18;

  // settings at 0x0100-0x010D and 0x0110-0x0113
  function automatic logic settings_hit(input logic [15:0] addr);
    return addr[15:5] == REG_SETTINGS[15:5] && (addr[4] ? addr[3:0] < 4'd4 : addr[3:0] < 4'd14);
  endfunction

  function automatic logic [4:0] settings_slot(input logic [4:0] addr);
    return addr[4] ? 5'd14 + {3'd0, addr[1:0]} : {1'b0, addr[3:0]};
  endfunction

  // counter address to index
  function automatic logic [5:0] counter_index(input logic [15:0] addr);
    logic       hit;
    logic [4:0] base;
    logic [3:0] size;
    case (addr[6:4])
      3'd0:    begin base = 5'd0;  size = 4'd6; end
      3'd1:    begin base = 5'd6;  size = 4'd5; end
      3'd2:    begin base = 5'd11; size = 4'd8; end
      3'd3:    begin base = 5'd19; size = 4'd4; end
      3'd4:    begin base = 5'd23; size = 4'd6; end
      default: begin base = 5'd0;  size = 4'd0; end
    endcase
    hit = addr[15:8] == REG_COUNTERS[15:8] && !addr[7] && addr[3:0] < size;
    return {hit, base + {1'b0, addr[3:0]}};
  endfunction

  logic [17:0] settings [SETTINGS];
  logic [31:0] shadow [32];
  logic [31:0] shadow_valid;
  logic [31:0] mac_lo;
  logic [15:0] mac_hi;
  logic        clear;
  logic        wr_setting;

  assign wr_setting = settings_hit(wr_addr);

  // Writes are decoded into one select per register first and carried out a
  // cycle later, which keeps the address compare off the enables of the
  // register flops.
  typedef enum logic [3:0] {
    W_NONE, W_CONTROL, W_BAND_NEXT, W_MAC_LO, W_MAC_HI, W_STATUS_PERIOD,
    W_LINE_WATCHDOG, W_PAUSE_LIMIT, W_SETTING
  } target_t;

  target_t     wr_target;
  logic [SETTINGS-1:0] wr_slot;
  logic [31:0] wr_value;
  logic [4:0]  wr_low;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      wr_target <= W_NONE;
      wr_slot   <= '0;
      wr_value  <= '0;
      wr_low    <= '0;
    end else begin
      wr_value <= wr_data;
      wr_low   <= wr_addr[4:0];
      wr_slot  <= '0;
      if (wr_en && wr_setting) wr_slot[settings_slot(wr_addr[4:0])] <= 1'b1;
      if (!wr_en) wr_target <= W_NONE;
      else if (wr_setting) wr_target <= W_SETTING;
      else
        case (wr_addr)
          REG_CONTROL:       wr_target <= W_CONTROL;
          REG_BAND_NEXT:     wr_target <= W_BAND_NEXT;
          REG_MAC_LO:        wr_target <= W_MAC_LO;
          REG_MAC_HI:        wr_target <= W_MAC_HI;
          REG_STATUS_PERIOD: wr_target <= W_STATUS_PERIOD;
          REG_LINE_WATCHDOG: wr_target <= W_LINE_WATCHDOG;
          REG_PAUSE_LIMIT:   wr_target <= W_PAUSE_LIMIT;
          default:           wr_target <= W_NONE;
        endcase
    end

  // The tri-tone bit may change only while both halves are free. The check
  // sees the half states two cycles late. Messages are parsed in order and
  // a register write takes several cycles to parse, so a BAND_BEGIN before
  // the write has opened its half by then, and one after it opens its half
  // after the write has taken effect.
  logic control_blocked;

  assign control_blocked = mode_locked && wr_value[1] != tritone_enable;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      control_done    <= 1'b0;
      control_refused <= 1'b0;
    end else begin
      control_done    <= wr_target == W_CONTROL;
      control_refused <= wr_target == W_CONTROL && control_blocked;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      render_enable   <= 1'b0;
      tritone_enable  <= 1'b0;
      clear           <= 1'b0;
      band_next_write <= 1'b0;
      band_next_value <= '0;
      mac_lo          <= DEFAULT_MAC[31:0];
      mac_hi          <= DEFAULT_MAC[47:32];
      status_period   <= 32'd100;
      line_watchdog   <= 32'd15360;
      pause_limit     <= 32'd20480;
      for (int i = 0; i < SETTINGS; i++) settings[i] <= '0;
    end else begin
      clear           <= 1'b0;
      band_next_write <= 1'b0;
      case (wr_target)
        W_CONTROL:
          if (!control_blocked) begin
            render_enable  <= wr_value[0];
            tritone_enable <= wr_value[1];
            clear          <= wr_value[2];
          end
        W_BAND_NEXT: begin
          band_next_write <= 1'b1;
          band_next_value <= wr_value[15:0];
        end
        W_MAC_LO:        mac_lo        <= wr_value;
        W_MAC_HI:        mac_hi        <= wr_value[15:0];
        W_STATUS_PERIOD: status_period <= wr_value;
        W_LINE_WATCHDOG: line_watchdog <= wr_value;
        W_PAUSE_LIMIT:   pause_limit   <= wr_value;
        default: ;
      endcase
      for (int i = 0; i < SETTINGS; i++)
        if (wr_slot[i]) settings[i] <= wr_value[17:0];
    end

  // Settings drive their units from 18-bit registers, and a RAM copy of the
  // whole 32-bit words serves the reads. The RAM cannot be reset, so a flag
  // per word keeps it reading as 0 until it is written after a reset.
  always_ff @(posedge clk)
    if (wr_target == W_SETTING) shadow[wr_low] <= wr_value;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                      shadow_valid         <= '0;
    else if (wr_target == W_SETTING) shadow_valid[wr_low] <= 1'b1;

  // MDIO and flash writes are passed on a cycle later
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mdio_wr       <= 1'b0;
      flash_wr      <= 1'b0;
      sub_wr_offset <= '0;
      sub_wr_data   <= '0;
    end else begin
      mdio_wr       <= wr_en && wr_addr[15:1] == REG_MDIO[15:1];
      flash_wr      <= wr_en && wr_addr[15:4] == REG_FLASH[15:4];
      sub_wr_offset <= wr_addr[3:0];
      sub_wr_data   <= wr_data;
    end

  assign board_mac = {mac_hi, mac_lo};

  for (genvar i = 0; i < 8; i++) begin : g_dc
    assign dc[i] = settings[i];
  end
  for (genvar i = 0; i < 4; i++) begin : g_weight
    assign weight[i] = settings[14 + i];
  end
  assign tbg_re   = settings[8];
  assign tbg_im   = settings[9];
  assign tfig0_re = settings[10];
  assign tfig0_im = settings[11];
  assign tfig1_re = settings[12];
  assign tfig1_im = settings[13];

  // counters wrap at 2^32
  logic [4:0]  rd_counter;
  logic [31:0] counter_value;

  counter_bank #(.N(COUNTERS)) u_counters (
    .clk(clk), .rst_n(rst_n), .add(count_add), .clear(clear),
    .rd_index(rd_counter), .rd_value(counter_value)
  );

  // read, stage one decodes the address
  typedef enum logic [2:0] {
    SEL_NONE, SEL_FIXED, SEL_MDIO, SEL_FLASH, SEL_SETTING, SEL_COUNTER
  } select_t;

  logic        rd_en_q;
  logic [4:0]  rd_low;
  logic [3:0]  rd_fixed;
  select_t     rd_select;
  logic        fixed_hit;
  logic [3:0]  fixed_index;
  logic [5:0]  counter_decode;

  assign counter_decode = counter_index(rd_addr);

  always_comb begin
    fixed_hit   = 1'b1;
    fixed_index = 4'd0;
    case (rd_addr)
      REG_ID:            fixed_index = 4'd0;
      REG_VERSION:       fixed_index = 4'd1;
      REG_CONTROL:       fixed_index = 4'd2;
      REG_STATUS:        fixed_index = 4'd3;
      REG_BAND_NEXT:     fixed_index = 4'd4;
      REG_MAC_LO:        fixed_index = 4'd5;
      REG_MAC_HI:        fixed_index = 4'd6;
      REG_STATUS_PERIOD: fixed_index = 4'd7;
      REG_LINE_WATCHDOG: fixed_index = 4'd8;
      REG_PAUSE_LIMIT:   fixed_index = 4'd9;
      default:           fixed_hit   = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rd_en_q    <= 1'b0;
      rd_low     <= '0;
      rd_fixed   <= '0;
      rd_select  <= SEL_NONE;
      rd_counter <= '0;
    end else begin
      rd_en_q    <= rd_en;
      rd_low     <= rd_addr[4:0];
      rd_fixed   <= fixed_index;
      rd_counter <= counter_decode[4:0];
      if (fixed_hit)                                         rd_select <= SEL_FIXED;
      else if (rd_addr[15:1] == REG_MDIO[15:1])              rd_select <= SEL_MDIO;
      else if (rd_addr[15:4] == REG_FLASH[15:4] && !rd_addr[3]) rd_select <= SEL_FLASH;
      else if (settings_hit(rd_addr))                        rd_select <= SEL_SETTING;
      else if (counter_decode[5])                            rd_select <= SEL_COUNTER;
      else                                                   rd_select <= SEL_NONE;
    end

  assign sub_rd_offset = rd_low[3:0];

  // read, stage two gathers each kind of register and stage three picks
  logic [31:0] fixed_value;
  logic [31:0] fixed_q;
  logic [31:0] mdio_q;
  logic [31:0] flash_q;
  logic [31:0] setting_q;
  select_t     select_q;
  logic        rd_en_q2;

  always_comb
    case (rd_fixed)
      4'd0:    fixed_value = ID_VALUE;
      4'd1:    fixed_value = VERSION_VALUE;
      4'd2:    fixed_value = {30'd0, tritone_enable, render_enable};
      4'd3:    fixed_value = {24'd0, half1_state, half0_state, fresh, rx_link, load_open, tables_valid};
      4'd4:    fixed_value = {16'd0, band_expected};
      4'd5:    fixed_value = mac_lo;
      4'd6:    fixed_value = {16'd0, mac_hi};
      4'd7:    fixed_value = status_period;
      4'd8:    fixed_value = line_watchdog;
      default: fixed_value = pause_limit;
    endcase

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rd_en_q2  <= 1'b0;
      select_q  <= SEL_NONE;
      fixed_q   <= '0;
      mdio_q    <= '0;
      flash_q   <= '0;
      setting_q <= '0;
    end else begin
      rd_en_q2  <= rd_en_q;
      select_q  <= rd_select;
      fixed_q   <= fixed_value;
      mdio_q    <= mdio_rd_data;
      flash_q   <= flash_rd_data;
      setting_q <= shadow_valid[rd_low] ? shadow[rd_low] : '0;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_data  <= '0;
    end else begin
      rd_valid <= rd_en_q2;
      case (select_q)
        SEL_FIXED:   rd_data <= fixed_q;
        SEL_MDIO:    rd_data <= mdio_q;
        SEL_FLASH:   rd_data <= flash_q;
        SEL_SETTING: rd_data <= setting_q;
        SEL_COUNTER: rd_data <= counter_value;
        default:     rd_data <= UNDEFINED;
      endcase
    end
endmodule
