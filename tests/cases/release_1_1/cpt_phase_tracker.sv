// Phase tracker

module cpt_phase_tracker (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        arm,
  input  logic        fragment_start,
  input  logic        marker_ignored,
  input  logic [31:0] cfg_freq_seed,
  input  logic [23:0] cfg_spacing,
  input  logic [7:0]  cfg_phase_gain,
  input  logic [7:0]  cfg_freq_gain,
  input  logic [4:0]  cfg_freq_shift,
  input  logic [15:0] cfg_slip_threshold,
  input  logic        path_valid,
  input  logic        path_found,
  input  logic [7:0]  path_index,
  input  logic [63:0] tap_word,
  input  logic        result_busy,
  output logic        result_start,
  output logic [63:0] record,
  output logic [31:0] prediction,
  output logic [31:0] next_phase,
  output logic [31:0] next_freq,
  output logic        back_ready,
  output logic        record_full,
  output logic [7:0]  record_count,
  output logic [7:0]  slip_count,
  output logic        record_ram_enable,
  output logic        record_ram_write_enable,
  output logic [6:0]  record_ram_address,
  input  logic [63:0] record_ram_read_data,
  input  logic        record_read,
  input  logic [6:0]  record_read_address,
  output logic        record_read_done,
  output logic [63:0] record_read_data
);

  typedef enum logic [2:0] {
    IDLE,
    LOCATE,
    ERROR,
    CORRECT,
    MULTIPLY,
    PREDICT
  } state_t;

  state_t             state;
  logic [7:0]         record_index;
  logic [15:0]        reference;
  logic               reference_valid;
  logic               measured;
  logic signed [15:0] phase_error;
  logic [15:0]        error_magnitude;
  logic               slip;
  logic               correct;
  logic signed [23:0] phase_product;
  logic signed [23:0] frequency_product;
  logic signed [31:0] frequency_step;
  logic [31:0]        corrected_phase;
  logic [31:0]        spacing_advance;
  logic [31:0]        double_frequency;
  logic [31:0]        single_frequency;
  logic [31:0]        advance_sum;
  logic [3:0]         multiply_step;
  logic [1:0]         spacing_pair;
  logic               ignored_since_fragment;
  logic               skip_frequency;
  logic [16:0]        pending_count;
  logic [16:0]        pending_next;
  logic               pending_zero;
  logic               adding;
  logic [18:0]        rounded_i;
  logic [18:0]        rounded_q;
  logic               record_write;
  logic               read_waiting;
  logic [6:0]         read_address;
  logic               read_issue;
  logic               read_issued;
  logic               read_clock;

  // Drive the status outputs
  assign record_count = record_index;
  assign record_full = record_index[7];
  assign result_start = state == PREDICT;
  assign back_ready = state == IDLE && !result_busy && pending_zero;

  // Round the path tap
  assign rounded_i = 19'((25'($signed(tap_word[63:40])) + 25'sd16) >>> 5);
  assign rounded_q = 19'((25'($signed(tap_word[39:16])) + 25'sd16) >>> 5);

  // Measure the error magnitude
  assign error_magnitude = phase_error[15] ? 16'(-phase_error) : phase_error;

  // Scale the frequency correction
  assign frequency_step = 32'(frequency_product) >>> cfg_freq_shift;

  // Multiply f by T
  assign spacing_pair = 2'(cfg_spacing >> {multiply_step, 1'b0});
  assign double_frequency = spacing_pair[1] ? {next_freq[30:0], 1'b0} : 32'd0;
  assign single_frequency = spacing_pair[0] ? next_freq : 32'd0;
  assign advance_sum = {spacing_advance[29:0], 2'b00} + double_frequency + single_frequency;

  // Count pending additions
  // Up to one fragment and its tail of samples can pass before the prediction is known, hence 17 bits.
  assign adding = state == IDLE && !pending_zero;
  assign pending_next = pending_count + 17'(marker_ignored) - 17'(adding);

  // Sequence the update
  // A train ends at 128 records, so the slip count cannot reach its saturation value of 255.
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      next_phase <= '0;
      next_freq <= '0;
      record_index <= '0;
      slip_count <= '0;
      reference_valid <= 1'b0;
      ignored_since_fragment <= 1'b0;
      skip_frequency <= 1'b0;
      pending_count <= '0;
      pending_zero <= 1'b1;
    end else begin
      pending_count <= pending_next;
      pending_zero <= pending_next == '0;
      if (marker_ignored) begin
        ignored_since_fragment <= 1'b1;
      end
      if (arm) begin
        next_phase <= '0;
        next_freq <= cfg_freq_seed;
        record_index <= '0;
        slip_count <= '0;
        reference_valid <= 1'b0;
        ignored_since_fragment <= 1'b0;
      end else begin
        unique case (state)
          IDLE: begin
            if (fragment_start) begin
              state <= LOCATE;
              skip_frequency <= ignored_since_fragment;
              ignored_since_fragment <= 1'b0;
            end
            if (adding) begin
              next_phase <= next_phase + spacing_advance;
            end
          end
          LOCATE: begin
            if (path_valid) begin
              state <= ERROR;
              if (path_found && !reference_valid) begin
                reference_valid <= 1'b1;
              end
            end
          end
          ERROR: begin
            state <= CORRECT;
            if (slip) begin
              slip_count <= slip_count + 8'd1;
            end
          end
          CORRECT: begin
            state <= MULTIPLY;
            if (correct && !skip_frequency) begin
              next_freq <= next_freq + frequency_step;
            end
          end
          MULTIPLY: begin
            if (multiply_step == 4'd0) begin
              state <= PREDICT;
            end
          end
          PREDICT: begin
            state <= IDLE;
            next_phase <= corrected_phase + spacing_advance;
            record_index <= record_index + 8'd1;
          end
        endcase
      end
    end
  end

  // Detect a slip
  assign slip = measured && error_magnitude > cfg_slip_threshold;

  always_ff @(posedge clk) begin
    // Capture the path tap
    if (state == LOCATE && path_valid) begin
      record[63] <= path_found;
      record[61:54] <= path_index;
      record[53:38] <= tap_word[15:0];
      record[37:19] <= rounded_i;
      record[18:0] <= rounded_q;
      phase_error <= tap_word[15:0] - reference;
      measured <= path_found && reference_valid;
      if (path_found && !reference_valid) begin
        reference <= tap_word[15:0];
      end
    end

    // Weigh the error
    if (state == ERROR) begin
      record[62] <= slip;
      correct <= measured && !slip;
      phase_product <= phase_error * $signed({1'b0, cfg_phase_gain});
      frequency_product <= phase_error * $signed({1'b0, cfg_freq_gain});
    end

    // Correct the phase
    if (state == CORRECT) begin
      if (correct) begin
        corrected_phase <= next_phase + {phase_product, 8'h00};
      end else begin
        corrected_phase <= next_phase;
      end
      spacing_advance <= '0;
      multiply_step <= 4'd11;
    end

    // Accumulate f times T
    if (state == MULTIPLY) begin
      spacing_advance <= advance_sum;
      multiply_step <= multiply_step - 4'd1;
    end

    // Predict the next phase
    if (state == PREDICT) begin
      prediction <= corrected_phase + spacing_advance;
    end
  end

  // Share the record RAM port
  // A record read that meets the tracker's write waits one cycle.
  assign record_write = state == PREDICT;
  assign read_issue = read_waiting && !record_write;
  assign record_ram_enable = record_write || read_issue;
  assign record_ram_write_enable = record_write;
  assign record_ram_address = record_write ? record_index[6:0] : read_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_waiting <= 1'b0;
      read_issued <= 1'b0;
      record_read_done <= 1'b0;
    end else begin
      read_issued <= read_issue;
      record_read_done <= read_issued;
      if (record_read) begin
        read_waiting <= 1'b1;
      end else if (read_issue) begin
        read_waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (record_read) begin
      read_address <= record_read_address;
    end
  end

  // Register the read data
  cpt_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    record_read_data <= record_ram_read_data;
  end

endmodule
