// Receive MAC. It finds the start-of-frame delimiter, runs the FCS over the
// frame and checks length, destination and EtherType while the frame is
// stored from its source address on into the buffer slot claimed at the
// delimiter. When the frame ends, the first failed check names its one event
// pulse, and a frame that passes them all is committed with its payload
// length and hfn.
module mac_rx
  import d2db_pkg::*;
  import host_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rx_dv,
  input  logic        rx_er,
  input  logic [7:0]  rx_data,
  input  logic        rx_sfd,
  input  logic        rx_preamble,
  input  logic [47:0] board_mac,
  input  logic        slot_free,

  output logic        store_en,
  output logic [10:0] store_offset,
  output logic [7:0]  store_data,
  output logic        commit,
  output logic [10:0] commit_length,
  output logic [15:0] commit_hfn,

  output logic        ev_frame,
  output logic        ev_fcs_error,
  output logic        ev_length_error,
  output logic        ev_dropped,
  output logic        ev_overflow
);
  typedef enum logic [2:0] {IDLE, PREAMBLE, DATA, CHECK, VERDICT, DISCARD} state_t;

  state_t      state;
  logic [10:0] index;
  logic [17:0] position;
  logic        in_dest;
  logic        window;
  logic [31:0] crc;
  logic [7:0]  expect_byte;
  logic        dest_ok;
  logic        type_ok;
  logic        error_seen;
  logic        have_slot;
  logic [15:0] hfn;

  // Header bytes are found by a one-hot position, and the destination byte
  // to compare is picked a byte ahead, to keep the per-byte logic shallow.
  function automatic logic [7:0] mac_byte(input logic [47:0] mac, input logic [17:0] at);
    logic [7:0] b;
    b = '0;
    for (int k = 0; k < 6; k++) if (at[k]) b = mac[47 - 8*k -: 8];
    return b;
  endfunction

  // The line is past its preamble from the first byte other than 0x55 until
  // RX_DV falls. This runs through the MAC's reset, so that a frame whose
  // delimiter went by in the reset is dropped even when its data holds
  // 0x55 and 0xD5 bytes that look like a preamble and delimiter.
  logic line_body;

  always_ff @(posedge clk)
    if (!rx_dv)            line_body <= 1'b0;
    else if (!rx_preamble) line_body <= 1'b1;

  // frame walk
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state       <= IDLE;
      index       <= '0;
      position    <= '0;
      in_dest     <= 1'b0;
      window      <= 1'b0;
      crc         <= '1;
      expect_byte <= '0;
      dest_ok     <= 1'b0;
      type_ok     <= 1'b0;
      error_seen  <= 1'b0;
      have_slot   <= 1'b0;
      hfn         <= '0;
    end else begin
      case (state)
        IDLE, PREAMBLE:
          if (rx_dv) begin
            if (line_body) begin
              state <= DISCARD;
            end else if (rx_sfd) begin
              state       <= DATA;
              index       <= '0;
              position    <= 18'd1;
              in_dest     <= 1'b1;
              window      <= 1'b0;
              crc         <= '1;
              expect_byte <= board_mac[47:40];
              dest_ok     <= 1'b1;
              type_ok     <= 1'b1;
              error_seen  <= rx_er;
              have_slot   <= slot_free;
            end else if (rx_preamble) begin
              state <= PREAMBLE;
            end else begin
              state <= DISCARD;
            end
          end else begin
            state <= IDLE;
          end

        DATA:
          if (!rx_dv) begin
            state <= CHECK;
          end else begin
            crc         <= crc32_byte(crc, rx_data);
            position    <= position << 1;
            in_dest     <= |position[4:0];
            expect_byte <= mac_byte(board_mac, position << 1);
            if (index != '1) index <= index + 1'b1;
            if (rx_er) error_seen <= 1'b1;
            if (in_dest && rx_data != expect_byte) dest_ok <= 1'b0;
            if (position[12] && rx_data != ETHERTYPE[15:8]) type_ok <= 1'b0;
            if (position[13] && rx_data != ETHERTYPE[7:0]) type_ok <= 1'b0;
            if (position[16]) hfn[7:0]  <= rx_data;
            if (position[17]) hfn[15:8] <= rx_data;
            // bytes 6 to 6 + SLOT_BYTES - 1 go into the slot
            if (position[5]) window <= 1'b1;
            if (index == 11'(5 + SLOT_BYTES)) window <= 1'b0;
          end

        CHECK:
          state <= VERDICT;

        VERDICT:
          state <= IDLE;

        default:
          if (!rx_dv) state <= IDLE;
      endcase
    end

  // store into the slot
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      store_en     <= 1'b0;
      store_offset <= '0;
      store_data   <= '0;
    end else begin
      store_en     <= state == DATA && rx_dv && have_slot && window;
      store_offset <= index - 11'd6;
      store_data   <= rx_data;
    end

  // verdict, the checks in one cycle and the first failed one in the next
  logic fcs_bad;
  logic length_bad;
  logic address_bad;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fcs_bad     <= 1'b0;
      length_bad  <= 1'b0;
      address_bad <= 1'b0;
    end else if (state == CHECK) begin
      fcs_bad     <= error_seen || crc != FCS_RESIDUE;
      length_bad  <= index < 11'd64 || index > 11'd1518;
      address_bad <= !dest_ok || !type_ok;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      commit          <= 1'b0;
      commit_length   <= '0;
      commit_hfn      <= '0;
      ev_frame        <= 1'b0;
      ev_fcs_error    <= 1'b0;
      ev_length_error <= 1'b0;
      ev_dropped      <= 1'b0;
      ev_overflow     <= 1'b0;
    end else begin
      commit          <= 1'b0;
      ev_frame        <= 1'b0;
      ev_fcs_error    <= 1'b0;
      ev_length_error <= 1'b0;
      ev_dropped      <= 1'b0;
      ev_overflow     <= 1'b0;
      if (state == VERDICT) begin
        commit_length <= index - 11'd18;
        commit_hfn    <= hfn;
        if (fcs_bad)          ev_fcs_error    <= 1'b1;
        else if (length_bad)  ev_length_error <= 1'b1;
        else if (address_bad) ev_dropped      <= 1'b1;
        else if (!have_slot)  ev_overflow     <= 1'b1;
        else begin
          commit   <= 1'b1;
          ev_frame <= 1'b1;
        end
      end
    end
endmodule
