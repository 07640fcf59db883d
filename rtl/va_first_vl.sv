// VL of the lowest requesting table entry, through a tree of priority selects.
module va_first_vl (
  input  logic [63:0]     request,
  input  logic [63:0][2:0] entry_vl,
  output logic            any,
  output logic [2:0]      first_vl
);

  // level k holds 64 >> k nodes, each the lower requesting half of its pair
  logic [63:0]      node_any [7];
  logic [63:0][2:0] node_vl  [7];

  always_comb begin
    node_any[0] = request;
    node_vl[0]  = entry_vl;
    for (int k = 1; k < 7; k++) begin
      node_any[k] = '0;
      node_vl[k]  = '0;
      for (int n = 0; n < (64 >> k); n++) begin
        node_any[k][n] = node_any[k-1][2*n] | node_any[k-1][2*n+1];
        node_vl[k][n]  = node_any[k-1][2*n] ? node_vl[k-1][2*n] : node_vl[k-1][2*n+1];
      end
    end
  end

  assign any      = node_any[6][0];
  assign first_vl = node_vl[6][0];

endmodule
