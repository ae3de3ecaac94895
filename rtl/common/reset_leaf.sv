// One leaf of a domain's reset tree. It asserts with the domain's reset
// request and releases one cycle after the domain's synchronized reset, so
// every leaf of a domain releases in the same cycle while each drives only
// the registers of one unit, placed beside them.
module reset_leaf (
  input  logic clk,
  input  logic arst_n,    // reset request of the domain, asynchronous
  input  logic rst_n,     // synchronized reset of the domain
  output logic leaf_n
);
  // Kept, because yosys would merge the leaves of one domain into one.
  (* keep *) always_ff @(posedge clk or negedge arst_n)
    if (!arst_n) leaf_n <= 1'b0;
    else         leaf_n <= rst_n;
endmodule
