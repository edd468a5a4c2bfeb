// Code sequencer
module cpt_code_sequencer #(
  parameter int LANES = 40
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             arm,
  input  logic [6:0]       cfg_code_length,
  input  logic [3:0]       cfg_chip_length,
  input  logic [3:0]       cfg_chip_on,
  input  logic [9:0]       cfg_window_offset,
  input  logic [253:0]     cfg_code,
  input  logic             correlate_read,
  input  logic             correlate_first,
  output logic             chain_ready,
  output logic [LANES:0]   chain_enable,
  output logic [LANES:0]   chain_negate
);

  localparam int PASSES = (160 + LANES - 1) / LANES;
  localparam logic [2:0] LAST_PASS = 3'(PASSES - 1);
  // A chain preload ends with the pass's first code at entry 0, so it starts this far below it.
  localparam int SPAN = LANES - LANES % 2;
  localparam logic [5:0] PRELOAD_STEPS = 6'(LANES / 2 + 1);
  localparam int COPIES = LANES / 8 + 1;

  logic [6:0]        chip_last;
  logic [255:0]      code;
  logic [6:0]        window_chips;
  logic [9:0]        window_base;
  logic [2:0]        window_offset;
  logic [4:0]        span_chips;
  logic [2:0]        span_offset;
  logic [4:0]        lanes_chips;
  logic [2:0]        lanes_offset;
  logic [6:0]        span_chips_wrapped;
  logic [6:0]        lanes_chips_wrapped;
  logic [3:0]        init_step;
  logic [6:0]        minuend_chips;
  logic [2:0]        minuend_offset;
  logic [6:0]        subtrahend_chips;
  logic [2:0]        subtrahend_offset;
  logic [3:0]        offset_difference;
  logic [7:0]        chips_difference;
  logic [6:0]        start_chips;
  logic [2:0]        start_offset;
  logic [6:0]        first_chips;
  logic [2:0]        first_offset;
  logic [6:0]        next_chips;
  logic [2:0]        next_offset;
  logic [2:0]        preload_pass;
  logic [5:0]        preload_count;
  logic              begin_preload;
  logic              live_read;
  logic              transfer;
  logic [COPIES-1:0] transfer_copy;
  logic              shadow_clock;
  logic              live_clock;
  logic [6:0]        shadow_chip;
  logic [6:0]        shadow_chip_next;
  logic [2:0]        shadow_offset;
  logic [1:0]        shadow_enable_pair;
  logic [1:0]        shadow_negate_pair;
  logic [LANES:0]    shadow_enable;
  logic [LANES:0]    shadow_negate;
  logic [6:0]        live_chip;
  logic [6:0]        live_chip_next;
  logic [2:0]        live_offset;
  logic [1:0]        live_enable_pair;
  logic [1:0]        live_negate_pair;
  logic [LANES:0]    live_shift_enable;
  logic [LANES:0]    live_shift_negate;

  // Pad the code
  assign code = {2'b00, cfg_code};

  // Derive chip counts
  always_ff @(posedge clk) begin
    chip_last <= cfg_code_length - 7'd1;
    case (cfg_chip_length)
      4'd2: begin
        window_chips <= cfg_window_offset[7:1];
        span_chips <= 5'(SPAN / 2);
        span_offset <= 3'(SPAN % 2);
        lanes_chips <= 5'(LANES / 2);
        lanes_offset <= 3'(LANES % 2);
      end
      4'd4: begin
        window_chips <= cfg_window_offset[8:2];
        span_chips <= 5'(SPAN / 4);
        span_offset <= 3'(SPAN % 4);
        lanes_chips <= 5'(LANES / 4);
        lanes_offset <= 3'(LANES % 4);
      end
      4'd6: begin
        // Divide by 3 as a multiply by 171 / 512, which is exact below 512.
        window_chips <= 7'((17'(cfg_window_offset[9:1]) * 17'd171) >> 9);
        span_chips <= 5'(SPAN / 6);
        span_offset <= 3'(SPAN % 6);
        lanes_chips <= 5'(LANES / 6);
        lanes_offset <= 3'(LANES % 6);
      end
      default: begin
        window_chips <= cfg_window_offset[9:3];
        span_chips <= 5'(SPAN / 8);
        span_offset <= 3'(SPAN % 8);
        lanes_chips <= 5'(LANES / 8);
        lanes_offset <= 3'(LANES % 8);
      end
    endcase
  end

  // Reduce modulo the symbol
  assign window_base = 10'(window_chips) * 10'(cfg_chip_length);

  always_ff @(posedge clk) begin
    window_offset <= 3'(cfg_window_offset - window_base);
    span_chips_wrapped <= wrap(7'(span_chips), chip_last);
    lanes_chips_wrapped <= wrap(7'(lanes_chips), chip_last);
  end

  // Step the arm sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      init_step <= '0;
    end else if (arm) begin
      init_step <= 4'd1;
    end else if (init_step == 4'd8) begin
      init_step <= '0;
    end else if (init_step != 4'd0) begin
      init_step <= init_step + 4'd1;
    end
  end

  // Subtract modulo the symbol
  always_comb begin
    minuend_chips = next_chips;
    minuend_offset = next_offset;
    subtrahend_chips = lanes_chips_wrapped;
    subtrahend_offset = lanes_offset;
    if (init_step == 4'd3) begin
      minuend_chips = '0;
      minuend_offset = '0;
      subtrahend_chips = window_chips;
      subtrahend_offset = window_offset;
    end else if (init_step == 4'd5) begin
      subtrahend_chips = span_chips_wrapped;
      subtrahend_offset = span_offset;
    end
  end

  always_ff @(posedge clk) begin
    offset_difference <= 4'(minuend_offset) - 4'(subtrahend_offset);
    chips_difference <= 8'(minuend_chips) - 8'(subtrahend_chips) - 8'(minuend_offset < subtrahend_offset);
  end

  assign start_offset = offset_difference[3] ? 3'(offset_difference + cfg_chip_length) : offset_difference[2:0];
  assign start_chips = chips_difference[7] ? 7'(chips_difference + 8'(chip_last) + 8'd1) : chips_difference[6:0];

  // Keep the pass starts
  // The start of pass 0 is minus the window offset minus the span, and each pass starts LANES lower.
  assign begin_preload = (init_step == 4'd8) | transfer;

  always_ff @(posedge clk) begin
    if (init_step == 4'd4) begin
      next_chips <= start_chips;
      next_offset <= start_offset;
    end else if (init_step == 4'd6) begin
      next_chips <= start_chips;
      next_offset <= start_offset;
      first_chips <= start_chips;
      first_offset <= start_offset;
    end else if (begin_preload && preload_pass == LAST_PASS) begin
      next_chips <= first_chips;
      next_offset <= first_offset;
    end else if (begin_preload) begin
      next_chips <= start_chips;
      next_offset <= start_offset;
    end
  end

  // Count the preload steps
  always_ff @(posedge clk) begin
    if (reset) begin
      preload_pass <= '0;
      preload_count <= '0;
      chain_ready <= 1'b0;
    end else if (arm) begin
      preload_pass <= '0;
      preload_count <= '0;
      chain_ready <= 1'b0;
    end else if (begin_preload) begin
      preload_pass <= (preload_pass == LAST_PASS) ? 3'd0 : preload_pass + 3'd1;
      preload_count <= PRELOAD_STEPS;
      chain_ready <= 1'b0;
    end else if (preload_count != 6'd0) begin
      preload_count <= preload_count - 6'd1;
      chain_ready <= preload_count == 6'd1;
    end
  end

  // Delay the pass flags
  // The live chain runs a cycle ahead of the broadcast word, since the lanes register their code.
  always_ff @(posedge clk) begin
    if (reset) begin
      live_read <= 1'b0;
      transfer <= 1'b0;
      transfer_copy <= '0;
    end else begin
      live_read <= correlate_read;
      transfer <= correlate_first;
      transfer_copy <= {COPIES{correlate_first}};
    end
  end

  // Fill the shadow chain
  cpt_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (begin_preload | (preload_count != 6'd0)),
    .test_enable (scan_en),
    .gated_clk   (shadow_clock)
  );

  assign {shadow_negate_pair, shadow_enable_pair} = code_pair(code, cfg_chip_length, cfg_chip_on, shadow_chip, shadow_chip_next, shadow_offset);

  always_ff @(posedge shadow_clock) begin
    if (begin_preload) begin
      shadow_chip <= next_chips;
      shadow_chip_next <= (next_chips == chip_last) ? 7'd0 : next_chips + 7'd1;
      shadow_offset <= next_offset;
    end else begin
      {shadow_chip, shadow_chip_next, shadow_offset} <= step(cfg_chip_length, chip_last, shadow_chip, shadow_chip_next, shadow_offset);
    end
    shadow_enable <= {shadow_enable[LANES-2:0], shadow_enable_pair};
    shadow_negate <= {shadow_negate[LANES-2:0], shadow_negate_pair};
  end

  // Run the live chain
  cpt_clock_gate u_live_gate (
    .clk         (clk),
    .enable      (live_read),
    .test_enable (scan_en),
    .gated_clk   (live_clock)
  );

  assign {live_negate_pair, live_enable_pair} = code_pair(code, cfg_chip_length, cfg_chip_on, live_chip, live_chip_next, live_offset);

  always_ff @(posedge live_clock) begin
    if (transfer) begin
      live_chip <= shadow_chip;
      live_chip_next <= shadow_chip_next;
      live_offset <= shadow_offset;
    end else begin
      {live_chip, live_chip_next, live_offset} <= step(cfg_chip_length, chip_last, live_chip, live_chip_next, live_offset);
    end
  end

  // Load the live chain
  assign live_shift_enable = {chain_enable[LANES-2:0], live_enable_pair};
  assign live_shift_negate = {chain_negate[LANES-2:0], live_negate_pair};

  for (genvar k = 0; k <= LANES; k++) begin : g_entry
    always_ff @(posedge live_clock) begin
      if (transfer_copy[k / 8]) begin
        chain_enable[k] <= shadow_enable[k];
        chain_negate[k] <= shadow_negate[k];
      end else begin
        chain_enable[k] <= live_shift_enable[k];
        chain_negate[k] <= live_shift_negate[k];
      end
    end
  end

  // Reduce a chip count
  function automatic logic [6:0] wrap(input logic [6:0] chips, input logic [6:0] last);
    logic [7:0] length;
    logic [7:0] reduced;
    length = 8'(last) + 8'd1;
    reduced = 8'(chips);
    if (reduced >= 8'(length << 1)) begin
      reduced = reduced - 8'(length << 1);
    end
    if (reduced >= length) begin
      reduced = reduced - length;
    end
    wrap = reduced[6:0];
  endfunction

  // Advance two samples
  function automatic logic [16:0] step(input logic [3:0] chip_length, input logic [6:0] last, input logic [6:0] chip,
                                       input logic [6:0] chip_next, input logic [2:0] offset);
    logic [3:0] advanced;
    advanced = 4'(offset) + 4'd2;
    if (advanced >= chip_length) begin
      step = {chip_next, (chip_next == last) ? 7'd0 : chip_next + 7'd1, 3'(advanced - chip_length)};
    end else begin
      step = {chip, chip_next, advanced[2:0]};
    end
  endfunction

  // Expand two code samples
  // Bit 0 is the later sample, which enters chain entry 0. Negate implies enable.
  function automatic logic [3:0] code_pair(input logic [255:0] chips, input logic [3:0] chip_length, input logic [3:0] chip_on,
                                           input logic [6:0] chip, input logic [6:0] chip_next, input logic [2:0] offset);
    logic [1:0] this_chip;
    logic [1:0] later_chip;
    logic       this_on;
    logic       later_on;
    this_chip = chips[2 * chip +: 2];
    this_on = 4'(offset) < chip_on;
    if (4'(offset) + 4'd1 < chip_length) begin
      later_chip = this_chip;
      later_on = 4'(offset) + 4'd1 < chip_on;
    end else begin
      later_chip = chips[2 * chip_next +: 2];
      later_on = 1'b1;
    end
    code_pair = {this_on & (&this_chip), later_on & (&later_chip), this_on & this_chip[0], later_on & later_chip[0]};
  endfunction

endmodule
