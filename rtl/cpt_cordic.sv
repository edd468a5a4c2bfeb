// Vectoring CORDIC

module cpt_cordic (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        tap_valid,
  input  logic [7:0]  tap_index,
  input  logic [23:0] tap_i,
  input  logic [23:0] tap_q,
  output logic        tap_write,
  output logic [7:0]  tap_write_address,
  output logic [63:0] tap_write_data
);

  // Arctangent table
  // Entry 15 is 0, so stage 15 would change nothing and is left out.
  localparam logic [15:0] ARCTANGENT [0:14] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81,
    16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1, 16'd1
  };

  logic [14:0]        valid;
  logic               pipeline_enable;
  logic               pipeline_clock;
  logic signed [26:0] x [0:13];
  logic signed [26:0] y [0:13];
  logic [15:0]        z [0:14];
  logic               y_negative;
  logic [7:0]         index [0:14];
  logic [23:0]        in_phase [0:14];
  logic [23:0]        quadrature [0:14];
  logic signed [26:0] start_x;
  logic signed [26:0] start_y;
  logic signed [26:0] last_y;

  // Track occupied stages
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      tap_write <= 1'b0;
    end else begin
      valid <= {valid[13:0], tap_valid};
      tap_write <= valid[14];
    end
  end

  // Gate the idle pipeline
  assign pipeline_enable = tap_valid | (|valid);

  cpt_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clock)
  );

  // Widen the tap
  assign start_x = {{3{tap_i[23]}}, tap_i};
  assign start_y = {{3{tap_q[23]}}, tap_q};

  // Find the last sign of y
  // Stage 14 needs only the sign of y, so x and y are not kept after stage 13.
  assign last_y = (y[13] < 0) ? y[13] + (x[13] >>> 13) : y[13] - (x[13] >>> 13);

  always_ff @(posedge pipeline_clock) begin
    // Rotate the left half plane
    if (tap_i[23]) begin
      x[0] <= -start_x;
      y[0] <= -start_y;
      z[0] <= 16'h8000;
    end else begin
      x[0] <= start_x;
      y[0] <= start_y;
      z[0] <= 16'h0000;
    end
    index[0] <= tap_index;
    in_phase[0] <= tap_i;
    quadrature[0] <= tap_q;

    // Run stages 0 to 13
    for (int i = 0; i < 14; i++) begin
      if (y[i] < 0) begin
        z[i + 1] <= z[i] - ARCTANGENT[i];
      end else begin
        z[i + 1] <= z[i] + ARCTANGENT[i];
      end
      index[i + 1] <= index[i];
      in_phase[i + 1] <= in_phase[i];
      quadrature[i + 1] <= quadrature[i];
    end
    for (int i = 0; i < 13; i++) begin
      if (y[i] < 0) begin
        x[i + 1] <= x[i] - (y[i] >>> i);
        y[i + 1] <= y[i] + (x[i] >>> i);
      end else begin
        x[i + 1] <= x[i] + (y[i] >>> i);
        y[i + 1] <= y[i] - (x[i] >>> i);
      end
    end
    y_negative <= last_y < 0;

    // Run stage 14
    if (y_negative) begin
      tap_write_data[15:0] <= z[14] - ARCTANGENT[14];
    end else begin
      tap_write_data[15:0] <= z[14] + ARCTANGENT[14];
    end
    tap_write_data[63:40] <= in_phase[14];
    tap_write_data[39:16] <= quadrature[14];
    tap_write_address <= index[14];
  end

endmodule
