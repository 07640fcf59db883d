// Clock gate model that counts its enabled cycles: a latch open while CLK is low, ANDed with CLK.
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg open_q;
  longint unsigned cycles = 0;
  longint unsigned enabled = 0;
  longint unsigned changes = 0;
  reg              last_q = 1'b0;

  always @(CLK or ENA or SE)
    if (!CLK)
      open_q = ENA | SE;

  assign GCLK = CLK & open_q;

  always @(posedge CLK) begin
    cycles++;
    if (open_q === 1'b1)
      enabled++;
    if ((open_q === 1'b1) != last_q)
      changes++;
    last_q = (open_q === 1'b1);
  end

  final $display("GATE %m enabled %0d changes %0d cycles %0d", enabled, changes, cycles);

endmodule
