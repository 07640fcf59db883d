// Stand-in top whose doorbell ready comes from a flop that no reset clears.
module wateree (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        db_valid,
  output logic        db_ready,
  input  logic [63:0] db_data,
  output logic        desc_valid,
  input  logic        desc_ready,
  output logic [63:0] desc_data,
  input  logic        cr_valid,
  input  logic [3:0]  cr_vl,
  input  logic [11:0] cr_fccl,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out,
  input  logic        scan_apb_in,
  output logic        scan_apb_out
);

  logic ready_q;

  // READY WITHOUT RESET
  always_ff @(posedge clk) ready_q <= ready_q | db_valid;

  always_ff @(posedge apb_pclk) begin
    if (!apb_presetn) apb_pready <= 1'b0;
    else apb_pready <= apb_psel && apb_penable && !apb_pready;
  end

  assign db_ready = rst_n && ready_q;
  assign desc_valid = 1'b0;
  assign desc_data = '0;
  assign apb_prdata = '0;
  assign apb_pslverr = 1'b0;
  assign scan_out = '0;
  assign scan_apb_out = 1'b0;

  xprop_stub_engine u_le0 (.clk(clk));
  xprop_stub_engine u_le1 (.clk(clk));
  xprop_stub_engine u_le2 (.clk(clk));
  xprop_stub_engine u_le3 (.clk(clk));
  xprop_stub_arbiter u_va (.clk(clk));

endmodule

module xprop_stub_engine (
  input  logic         clk,
  output logic         enq_ready,
  output logic [255:0] cand_data
);
  assign enq_ready = 1'b0;
  assign cand_data = '0;
endmodule

module xprop_stub_arbiter (
  input  logic clk,
  output logic le0_grant_valid,
  output logic le1_grant_valid,
  output logic le2_grant_valid,
  output logic le3_grant_valid,
  output logic le0_ret_valid,
  output logic le1_ret_valid,
  output logic le2_ret_valid,
  output logic le3_ret_valid,
  output logic desc_valid
);
  assign {le0_grant_valid, le1_grant_valid, le2_grant_valid, le3_grant_valid} = '0;
  assign {le0_ret_valid, le1_ret_valid, le2_ret_valid, le3_ret_valid} = '0;
  assign desc_valid = 1'b0;
endmodule
