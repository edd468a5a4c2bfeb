// Core reset synchronizer

module cpt_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic rst_n_sync;
  logic reset_register;

  // Sample rst_n on clk
  // The synchronizer flops have no reset, so the fall of rst_n is sampled like
  // its rise and the core enters reset on a clk edge as well as leaving it.
  cpt_sync u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  // Register the reset
  always_ff @(posedge clk) begin
    reset_register <= ~rst_n_sync;
  end

  // Release the reset in test mode
  assign reset = reset_register & ~test_mode;

endmodule
