// Register tree from the middle of the render core to the four columns of
// the floorplan: a copy for each half of the device, then one for each
// column, two cycles in all. Column c serves lane parts 2c and 2c + 1.
// A copy with loads on two sides is placed between them, which a chain of
// single copies is not, so every hop stays about a quarter of the device
// wide. Synthesis would merge the copies, hence keep.
module render_spread #(
  parameter int WIDTH = 1
) (
  input  logic                  clk,
  input  logic [WIDTH-1:0]      d,
  output logic [3:0][WIDTH-1:0] q
);
  logic [1:0][WIDTH-1:0] half;

  for (genvar h = 0; h < 2; h++) begin : g_half
    (* keep *)
    always_ff @(posedge clk)
      half[h] <= d;
  end

  for (genvar c = 0; c < 4; c++) begin : g_column
    (* keep *)
    always_ff @(posedge clk)
      q[c] <= half[c/2];
  end
endmodule
