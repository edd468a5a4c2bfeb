// Correlator
module cpt_correlator #(
  parameter int LANES = 40
) (
  input  logic           clk,
  input  logic           reset,
  input  logic           scan_en,
  input  logic           correlate_read,
  input  logic [1:0]     correlate_bank,
  input  logic           correlate_first,
  input  logic           correlate_copy,
  input  logic           correlate_copy_first,
  input  logic [63:0]    sym_read_data0,
  input  logic [63:0]    sym_read_data1,
  input  logic [63:0]    sym_read_data2,
  input  logic [63:0]    sym_read_data3,
  input  logic [LANES:0] chain_enable,
  input  logic [LANES:0] chain_negate,
  output logic           tap_valid,
  output logic [7:0]     tap_index,
  output logic [23:0]    tap_i,
  output logic [23:0]    tap_q
);

  // Eight lanes share a word copy, so that no word register drives more than 16 loads.
  localparam int GROUP_LANES = 8;
  localparam int GROUPS = (LANES + GROUP_LANES - 1) / GROUP_LANES;
  localparam logic [5:0] LAST_LANE = 6'(LANES - 1);

  logic              fetch_valid;
  logic [1:0]        fetch_bank;
  logic              fetch_first;
  logic              fetch_copy;
  logic              fetch_copy_first;
  logic              feed_clock;
  logic [63:0]       feed_word;
  logic              feed_valid;
  logic              feed_copy;
  logic              feed_copy_first;
  logic [GROUPS-1:0] first_copy;
  logic              copy_now;
  logic              copy_first_now;
  logic [GROUPS-1:0] valid_copy;
  logic [GROUPS-1:0] load_copy;
  logic [GROUPS-1:0] hold_enable;
  logic [GROUPS-1:0] hold_enable_next;
  logic [GROUPS-1:0] word_clock;
  logic [GROUPS-1:0] accumulate_clock;
  logic [GROUPS-1:0] hold_clock;
  logic [63:0]       group_word [GROUPS];
  logic [47:0]       hold [LANES+1];
  logic              unloading;
  logic              unloading_next;
  logic [5:0]        unload_count;
  logic [5:0]        unload_count_next;
  logic [7:0]        tap_index_next;

  // Register the pass flags
  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
      fetch_first <= 1'b0;
      fetch_copy <= 1'b0;
      fetch_copy_first <= 1'b0;
    end else begin
      fetch_valid <= correlate_read;
      fetch_first <= correlate_first;
      fetch_copy <= correlate_copy;
      fetch_copy_first <= correlate_copy_first;
    end
  end

  always_ff @(posedge clk) begin
    fetch_bank <= correlate_bank;
  end

  // Fill the feed register
  cpt_clock_gate u_feed_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (scan_en),
    .gated_clk   (feed_clock)
  );

  always_ff @(posedge feed_clock) begin
    case (fetch_bank)
      2'd0: feed_word <= sym_read_data0;
      2'd1: feed_word <= sym_read_data1;
      2'd2: feed_word <= sym_read_data2;
      default: feed_word <= sym_read_data3;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      feed_valid <= 1'b0;
      feed_copy <= 1'b0;
      feed_copy_first <= 1'b0;
      first_copy <= '0;
    end else begin
      feed_valid <= fetch_valid;
      feed_copy <= fetch_copy;
      feed_copy_first <= fetch_copy_first;
      first_copy <= {GROUPS{fetch_first}};
    end
  end

  // Unload one tap per cycle
  always_comb begin
    unloading_next = unloading;
    unload_count_next = unload_count;
    tap_index_next = tap_index;
    if (copy_now) begin
      unloading_next = 1'b1;
      unload_count_next = '0;
      tap_index_next = copy_first_now ? 8'd0 : tap_index + 8'd1;
    end else if (unloading && unload_count != LAST_LANE) begin
      unload_count_next = unload_count + 6'd1;
      tap_index_next = tap_index + 8'd1;
    end else begin
      unloading_next = 1'b0;
    end
  end

  // Gate the hold shifts
  // A group shifts only while taps remain in it or above it.
  for (genvar g = 0; g < GROUPS; g++) begin : g_hold_enable
    assign hold_enable_next[g] = feed_copy | (unloading_next & (7'(unload_count_next) + 7'(g * GROUP_LANES) < 7'(LAST_LANE)));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      copy_now <= 1'b0;
      copy_first_now <= 1'b0;
      valid_copy <= '0;
      load_copy <= '0;
      hold_enable <= '0;
      unloading <= 1'b0;
      unload_count <= '0;
      tap_index <= '0;
      tap_valid <= 1'b0;
    end else begin
      copy_now <= feed_copy;
      copy_first_now <= feed_copy_first;
      valid_copy <= {GROUPS{feed_valid}};
      load_copy <= {GROUPS{feed_copy}};
      hold_enable <= hold_enable_next;
      unloading <= unloading_next;
      unload_count <= unload_count_next;
      tap_index <= tap_index_next;
      tap_valid <= unloading_next & (tap_index_next < 8'd160);
    end
  end

  // Broadcast the word
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    cpt_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (feed_valid),
      .test_enable (scan_en),
      .gated_clk   (word_clock[g])
    );

    cpt_clock_gate u_accumulate_gate (
      .clk         (clk),
      .enable      (valid_copy[g]),
      .test_enable (scan_en),
      .gated_clk   (accumulate_clock[g])
    );

    cpt_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (hold_enable[g]),
      .test_enable (scan_en),
      .gated_clk   (hold_clock[g])
    );

    logic [63:0] word_copy;

    always_ff @(posedge word_clock[g]) begin
      word_copy <= feed_word;
    end

    assign group_word[g] = word_copy;
  end

  // Place the lanes
  // Lane j correlates lag WINDOW_OFFSET + pass x LANES + j.
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    cpt_lag_lane u_lane (
      .word_clock          (word_clock[j / GROUP_LANES]),
      .accumulate_clock    (accumulate_clock[j / GROUP_LANES]),
      .hold_clock          (hold_clock[j / GROUP_LANES]),
      .clear_request       (first_copy[j / GROUP_LANES]),
      .word                (group_word[j / GROUP_LANES]),
      .even_enable_request (chain_enable[j + 1]),
      .even_negate_request (chain_negate[j + 1]),
      .odd_enable_request  (chain_enable[j]),
      .odd_negate_request  (chain_negate[j]),
      .load                (load_copy[j / GROUP_LANES]),
      .shift_in            (hold[j + 1]),
      .hold                (hold[j])
    );
  end

  // Close the unload chain
  assign hold[LANES] = '0;

  assign tap_i = hold[0][47:24];
  assign tap_q = hold[0][23:0];

endmodule
