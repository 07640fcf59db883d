// East port stage: descriptor skid buffer towards the packet builder and the credit update stage towards the arbiter.
module top_port_east (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,        // reset synchronizer output, clears desc_valid at once
  input  logic        arb_rst_n,         // the arbiter's reset, as its rst_n port sees it

  // FROM THE ARBITER
  input  logic        arb_desc_valid,
  output logic        arb_desc_ready,
  input  logic [63:0] arb_desc_data,

  // DESCRIPTOR PORT
  output logic        desc_valid,
  input  logic        desc_ready,
  output logic [63:0] desc_data,

  // CREDIT UPDATES
  input  logic        cr_valid,
  input  logic [3:0]  cr_vl,
  input  logic [11:0] cr_fccl,
  output logic        arb_cr_valid,
  output logic [3:0]  arb_cr_vl,
  output logic [11:0] arb_cr_fccl
);

  logic        skid_valid;
  logic        update_valid;
  logic [15:0] update;                 // VL [15:12], FCCL [11:0]
  logic [3:0]  line_valid;
  logic [15:0] line [4];
  logic        direct;

  // DESCRIPTORS
  top_fifo #(
    .WIDTH (64),
    .DEPTH (2)
  ) u_desc_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_enable (1'b1),
    .in_valid  (arb_desc_valid),
    .in_ready  (arb_desc_ready),
    .in_data   (arb_desc_data),
    .out_valid (skid_valid),
    .out_ready (desc_ready & port_rst_n),
    .out_data  (desc_data)
  );

  assign desc_valid = skid_valid & port_rst_n;

  // CREDIT UPDATES
  // An update in the first cycle after rst_n rises arrives while the arbiter is still in
  // reset. While the arbiter is in reset, and until the line has drained, updates take a
  // four-stage delay line instead of the direct path, so none is lost and none overtakes
  // an earlier one. The input register and the line have no reset, because the
  // synchronized reset is still asserted when that first update is taken. They hold
  // nothing longer than four cycles, so power-up values are gone before the reset ends.
  always_ff @(posedge clk) begin
    update_valid <= cr_valid;
    update       <= {cr_vl, cr_fccl};
    line_valid   <= {line_valid[2:0], update_valid & ~direct};
    line[0]      <= update;
    line[1]      <= line[0];
    line[2]      <= line[1];
    line[3]      <= line[2];
  end

  assign direct       = arb_rst_n & ~(|line_valid);
  assign arb_cr_valid = direct ? update_valid : line_valid[3];
  assign {arb_cr_vl, arb_cr_fccl} = direct ? update : line[3];

endmodule
