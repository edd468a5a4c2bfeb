// Fragment control
module cpt_fragment_ctrl #(
  parameter int LANES = 40
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        arm,
  input  logic        abort,
  input  logic        fabric_reset,
  input  logic [6:0]  cfg_code_length,
  input  logic [3:0]  cfg_chip_length,
  input  logic [6:0]  cfg_symbols,
  input  logic [23:0] cfg_spacing,
  input  logic        rx_valid,
  input  logic        rx_frag,
  input  logic        input_valid,
  input  logic        back_ready,
  input  logic        record_full,
  input  logic        chain_ready,
  output logic        marker_accept,
  output logic        armed,
  output logic        core_idle,
  output logic [7:0]  overrun_count,
  output logic [7:0]  spacing_count,
  output logic        fragment_start,
  output logic        fragment_first,
  output logic        marker_ignored,
  output logic        accumulate_valid,
  output logic        accumulate_first,
  output logic [9:0]  accumulate_position,
  output logic        correlate_read,
  output logic [8:0]  correlate_address,
  output logic        correlate_first,
  output logic        correlate_copy,
  output logic        correlate_copy_first
);

  localparam int PASSES = (160 + LANES - 1) / LANES;
  localparam logic [2:0] UNLOAD_PASS = 3'(PASSES);
  localparam logic [8:0] LANES_WIDE = 9'(LANES);
  // The final pass only copies and unloads, and ends after the pipeline and the unload chain.
  localparam logic [8:0] UNLOAD_LAST = 9'(LANES + 3);

  logic [9:0]  symbol_length;
  logic [9:0]  symbol_length_last;
  logic [8:0]  word_last;
  logic [8:0]  pass_last;
  logic [6:0]  symbols_last;
  logic [23:0] spacing_last;
  logic [23:0] spacing_low;
  logic        marker_at_pins;
  logic        marker_ready;
  logic        marker_ignoring;
  logic        addition_waiting;
  logic        stopping;
  logic        armed_next;
  logic        busy;
  logic        busy_next;
  logic        first_pending;
  logic        spacing_error;
  logic [23:0] spacing_counter;
  logic        accumulating;
  logic [6:0]  accumulate_symbol;
  logic        position_end;
  logic        final_sample;
  logic        advance;
  logic        correlate_pending;
  logic        correlating;
  logic        correlate_start;
  logic [2:0]  pass_index;
  logic [8:0]  pass_cycle;
  logic        pass_end;
  logic        correlating_next;
  logic [2:0]  pass_index_next;
  logic [8:0]  pass_cycle_next;
  logic        pass_begins;

  // Derive the geometry
  always_ff @(posedge clk) begin
    symbol_length <= 10'(cfg_code_length) * 10'(cfg_chip_length);
    symbols_last <= cfg_symbols - 7'd1;
    spacing_last <= cfg_spacing - 24'd1;
    spacing_low <= cfg_spacing - 24'd8;
  end

  always_ff @(posedge clk) begin
    symbol_length_last <= symbol_length - 10'd1;
    word_last <= symbol_length[9:1] - 9'd1;
    pass_last <= (symbol_length[9:1] > LANES_WIDE) ? symbol_length[9:1] - 9'd1 : LANES_WIDE - 9'd1;
  end

  // Accept markers from the pins
  assign marker_at_pins = rx_valid & rx_frag;
  assign marker_accept = marker_at_pins & marker_ready;
  assign marker_ignoring = marker_at_pins & armed & ~marker_ready;

  // Hold the core while an ignored marker's phase addition is on its way
  // The tracker counts an ignored marker two cycles after it, so back_ready alone would let a marker in
  // ahead of that addition.
  assign addition_waiting = marker_ignoring | marker_ignored;

  // Arm and disarm
  // A stop disarms at once, so later markers are not counted, while the fragment in progress runs to its end.
  assign stopping = abort | record_full | fabric_reset;
  assign armed_next = arm | (armed & ~stopping);
  assign busy_next = marker_accept | (busy & ~(correlating & ~correlating_next));

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
      busy <= 1'b0;
      marker_ready <= 1'b0;
      core_idle <= 1'b0;
      first_pending <= 1'b0;
    end else begin
      armed <= armed_next;
      busy <= busy_next;
      marker_ready <= armed_next & ~busy_next & back_ready & ~addition_waiting;
      core_idle <= ~armed_next & ~busy_next & back_ready & ~addition_waiting;
      first_pending <= arm | (first_pending & ~marker_accept);
    end
  end

  // Report accepted and ignored markers
  always_ff @(posedge clk) begin
    if (reset) begin
      fragment_start <= 1'b0;
      fragment_first <= 1'b0;
      marker_ignored <= 1'b0;
    end else begin
      fragment_start <= marker_accept;
      fragment_first <= marker_accept & first_pending;
      marker_ignored <= marker_ignoring;
    end
  end

  // Count cycles modulo the spacing
  always_ff @(posedge clk) begin
    if (fragment_start) begin
      spacing_counter <= 24'd1;
    end else if (spacing_counter == spacing_last) begin
      spacing_counter <= '0;
    end else begin
      spacing_counter <= spacing_counter + 24'd1;
    end
  end

  // Check the marker spacing
  always_ff @(posedge clk) begin
    if (reset) begin
      spacing_error <= 1'b0;
    end else begin
      spacing_error <= fragment_start & ~fragment_first & (spacing_counter > 24'd8) & (spacing_counter < spacing_low);
    end
  end

  // Count overruns and spacing errors
  always_ff @(posedge clk) begin
    if (reset) begin
      overrun_count <= '0;
      spacing_count <= '0;
    end else if (arm) begin
      overrun_count <= '0;
      spacing_count <= '0;
    end else begin
      if (marker_ignored && overrun_count != 8'hff) begin
        overrun_count <= overrun_count + 8'd1;
      end
      if (spacing_error && spacing_count != 8'hff) begin
        spacing_count <= spacing_count + 8'd1;
      end
    end
  end

  // Count samples and symbols
  assign position_end = accumulate_position == symbol_length_last;
  assign final_sample = accumulate_valid & position_end & (accumulate_symbol == symbols_last);
  assign advance = input_valid & accumulating & ~final_sample;

  always_ff @(posedge clk) begin
    if (reset) begin
      accumulating <= 1'b0;
      accumulate_valid <= 1'b0;
      accumulate_first <= 1'b0;
      accumulate_position <= '0;
      accumulate_symbol <= '0;
    end else if (fragment_start) begin
      accumulating <= 1'b1;
      accumulate_valid <= 1'b1;
      accumulate_first <= 1'b1;
      accumulate_position <= '0;
      accumulate_symbol <= '0;
    end else begin
      accumulating <= accumulating & ~final_sample;
      accumulate_valid <= advance;
      if (advance && position_end) begin
        accumulate_first <= 1'b0;
        accumulate_position <= '0;
        accumulate_symbol <= accumulate_symbol + 7'd1;
      end else if (advance) begin
        accumulate_position <= accumulate_position + 10'd1;
      end
    end
  end

  // Sequence the passes
  // Pass 0 starts right after the last sample's read. Its reads trail the last writes, so every word is read after its final write.
  assign correlate_start = (final_sample | correlate_pending) & chain_ready;
  assign pass_end = (pass_index == UNLOAD_PASS) ? (pass_cycle == UNLOAD_LAST) : (pass_cycle == pass_last);

  always_comb begin
    correlating_next = correlating;
    pass_index_next = pass_index;
    pass_cycle_next = pass_cycle;
    if (correlate_start) begin
      correlating_next = 1'b1;
      pass_index_next = '0;
      pass_cycle_next = '0;
    end else if (correlating && pass_end && pass_index == UNLOAD_PASS) begin
      correlating_next = 1'b0;
    end else if (correlating && pass_end) begin
      pass_index_next = pass_index + 3'd1;
      pass_cycle_next = '0;
    end else if (correlating) begin
      pass_cycle_next = pass_cycle + 9'd1;
    end
  end

  assign pass_begins = correlating_next & (pass_cycle_next == 9'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      correlate_pending <= 1'b0;
      correlating <= 1'b0;
      pass_index <= '0;
      pass_cycle <= '0;
      correlate_read <= 1'b0;
      correlate_first <= 1'b0;
      correlate_copy <= 1'b0;
      correlate_copy_first <= 1'b0;
    end else begin
      correlate_pending <= (final_sample | correlate_pending) & ~chain_ready;
      correlating <= correlating_next;
      pass_index <= pass_index_next;
      pass_cycle <= pass_cycle_next;
      correlate_read <= correlating_next & (pass_index_next != UNLOAD_PASS) & (pass_cycle_next <= word_last);
      correlate_first <= pass_begins & (pass_index_next != UNLOAD_PASS);
      correlate_copy <= pass_begins & (pass_index_next != 3'd0);
      correlate_copy_first <= pass_begins & (pass_index_next == 3'd1);
    end
  end

  assign correlate_address = pass_cycle;

endmodule
