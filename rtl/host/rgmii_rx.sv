// RGMII receive pins to bytes in the rx domain
module rgmii_rx (
  input  logic       rxc,
  input  logic       rx_ctl,
  input  logic [3:0] rxd,
  output logic       rx_dv,
  output logic       rx_er,
  output logic [7:0] rx_data,
  output logic       rx_sfd,
  output logic       rx_preamble
);
  logic [4:0] pins;
  logic [4:0] rise;
  logic [4:0] fall;
  logic [4:0] rise_held;

  assign pins = {rx_ctl, rxd};

  // The PHY centres data on both RXC edges, so the pins go straight into
  // the I/O registers with no delay element.
  for (genvar i = 0; i < 5; i++) begin : g_pin
    IDDRX1F u_ddr (.D(pins[i]), .SCLK(rxc), .RST(1'b0), .Q0(rise[i]), .Q1(fall[i]));
  end

  // Q1 is the falling half after the rising half that Q0 gave one cycle
  // earlier, so the rising half is held for a cycle to pair them.
  // the preamble and delimiter bytes are recognized here, a stage early
  logic [7:0] byte_in;

  assign byte_in = {fall[3:0], rise_held[3:0]};

  // No reset, because the MAC must see the line as it is when its own reset
  // ends, which may be in the middle of a frame.
  always_ff @(posedge rxc) begin
    rise_held   <= rise;
    rx_dv       <= rise_held[4];
    rx_er       <= rise_held[4] ^ fall[4];
    rx_data     <= byte_in;
    rx_sfd      <= byte_in == 8'hD5;
    rx_preamble <= byte_in == 8'h55;
  end
endmodule
