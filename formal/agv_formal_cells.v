// Behavioural models of the two kit cells that the RTL instantiates, for the
// mutant equivalence proofs only (scripts/mutant_miter.sh). The clock gate is a
// latch that is open while the clock is low and an AND gate, as the kit's
// ICGx1 works; the buffer passes its input.
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
  reg enable_latch;
  always @* begin
    if (!CLK) enable_latch = ENA | SE;
  end
  assign GCLK = CLK & enable_latch;
endmodule

module BUFx2_ASAP7_75t_R (
  input  A,
  output Y
);
  assign Y = A;
endmodule
