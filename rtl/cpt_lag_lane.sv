// Correlator lag lane
module cpt_lag_lane (
  input  logic        word_clock,
  input  logic        accumulate_clock,
  input  logic        hold_clock,
  input  logic        clear_request,
  input  logic [63:0] word,
  input  logic        even_enable_request,
  input  logic        even_negate_request,
  input  logic        odd_enable_request,
  input  logic        odd_negate_request,
  input  logic        load,
  input  logic [47:0] shift_in,
  output logic [47:0] hold
);

  logic        clear;
  logic        even_enable;
  logic        even_negate;
  logic        odd_enable;
  logic        odd_negate;
  logic [25:0] accumulator_i;
  logic [25:0] accumulator_q;
  logic [25:0] base_i;
  logic [25:0] base_q;
  logic [25:0] even_i;
  logic [25:0] even_q;
  logic [25:0] odd_i;
  logic [25:0] odd_q;
  logic [25:0] save_i;
  logic [25:0] save_q;
  logic [24:0] carry_i;
  logic [24:0] carry_q;

  // Register the code
  always_ff @(posedge word_clock) begin
    clear <= clear_request;
    even_enable <= even_enable_request;
    even_negate <= even_negate_request;
    odd_enable <= odd_enable_request;
    odd_negate <= odd_negate_request;
  end

  // Weight the samples
  assign even_i = 26'($signed((word[15:0] & {16{even_enable}}) ^ {16{even_negate}}));
  assign even_q = 26'($signed((word[31:16] & {16{even_enable}}) ^ {16{even_negate}}));
  assign odd_i = 26'($signed((word[47:32] & {16{odd_enable}}) ^ {16{odd_negate}}));
  assign odd_q = 26'($signed((word[63:48] & {16{odd_enable}}) ^ {16{odd_negate}}));

  // Restart a pass
  // Starting from 2 rounds each tap to nearest at the copy.
  assign base_i = clear ? 26'd2 : accumulator_i;
  assign base_q = clear ? 26'd2 : accumulator_q;

  // Save the carries
  assign save_i = base_i ^ even_i ^ odd_i;
  assign save_q = base_q ^ even_q ^ odd_q;
  assign carry_i = (base_i[24:0] & even_i[24:0]) | (base_i[24:0] & odd_i[24:0]) | (even_i[24:0] & odd_i[24:0]);
  assign carry_q = (base_q[24:0] & even_q[24:0]) | (base_q[24:0] & odd_q[24:0]) | (even_q[24:0] & odd_q[24:0]);

  // Propagate the sum
  always_ff @(posedge accumulate_clock) begin
    accumulator_i <= save_i + {carry_i, odd_negate} + 26'(even_negate);
    accumulator_q <= save_q + {carry_q, odd_negate} + 26'(even_negate);
  end

  // Copy, then shift out
  always_ff @(posedge hold_clock) begin
    if (load) begin
      hold <= {accumulator_i[25:2], accumulator_q[25:2]};
    end else begin
      hold <= shift_in;
    end
  end

endmodule
