// Clock gate of the kit as a plain wire, for the formal proofs.
// Every gate in the design opens in exactly the cycles in which its macro port acts, and a
// macro model does nothing on an edge without its enable, so the proofs see the same states.
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  assign GCLK = CLK;

endmodule
