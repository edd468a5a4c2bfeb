// Latch clock gate model for the proofs

// Stand in for the kit's latch clock gate
// The latch is open while CLK is low, so GCLK rises with CLK when ENA or SE was high in
// the low phase before.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
