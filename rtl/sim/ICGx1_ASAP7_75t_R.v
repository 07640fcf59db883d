// Behavioural model of the kit's integrated clock gate, for the project's own simulators.
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg open_q;

  always @(CLK or ENA or SE)
    if (!CLK) open_q = ENA | SE;

  assign GCLK = CLK & open_q;

endmodule
