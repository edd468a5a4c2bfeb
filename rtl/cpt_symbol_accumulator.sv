// Symbol accumulator
module cpt_symbol_accumulator (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        accumulate_valid,
  input  logic        accumulate_first,
  input  logic [9:0]  accumulate_position,
  input  logic [9:0]  sample_i,
  input  logic [9:0]  sample_q,
  input  logic        correlate_read,
  input  logic [8:0]  correlate_address,
  output logic [3:0]  sym_read_enable,
  output logic [6:0]  sym_read_address,
  input  logic [63:0] sym_read_data0,
  input  logic [63:0] sym_read_data1,
  input  logic [63:0] sym_read_data2,
  input  logic [63:0] sym_read_data3,
  output logic [3:0]  sym_write_enable,
  output logic [6:0]  sym_write_address,
  output logic [63:0] sym_write_data
);

  logic        update_read;
  logic        read_valid;
  logic [1:0]  read_bank;
  logic        old_word_clock;
  logic [63:0] old_word;
  logic [63:0] addend;
  logic        write_pair;
  logic        write_clock;
  logic        lookup_valid;
  logic        lookup_odd;
  logic        lookup_first;
  logic [8:0]  lookup_word;
  logic        product_valid;
  logic        product_odd;
  logic        product_first;
  logic [8:0]  product_word;
  logic        round_valid;
  logic        round_odd;
  logic        round_first;
  logic [8:0]  round_word;
  logic [9:0]  even_i;
  logic [9:0]  even_q;

  // Read for later symbols
  assign update_read = accumulate_valid & accumulate_position[0] & ~accumulate_first;

  // Share the read port
  // The passes start after the last update read, so the two never request the port together.
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(correlate_read && update_read));

  always_comb begin
    sym_read_enable = '0;
    if (correlate_read) begin
      sym_read_enable[correlate_address[8:7]] = 1'b1;
      sym_read_address = correlate_address[6:0];
    end else begin
      sym_read_enable[accumulate_position[9:8]] = update_read;
      sym_read_address = accumulate_position[7:1];
    end
  end

  // Follow the derotator stages
  always_ff @(posedge clk) begin
    lookup_odd <= accumulate_position[0];
    lookup_first <= accumulate_first;
    lookup_word <= accumulate_position[9:1];
    product_odd <= lookup_odd;
    product_first <= lookup_first;
    product_word <= lookup_word;
    round_odd <= product_odd;
    round_first <= product_first;
    round_word <= product_word;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      lookup_valid <= 1'b0;
      product_valid <= 1'b0;
      round_valid <= 1'b0;
    end else begin
      read_valid <= update_read;
      lookup_valid <= accumulate_valid;
      product_valid <= lookup_valid;
      round_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= accumulate_position[9:8];
  end

  // Register the old word
  cpt_clock_gate u_old_word_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (old_word_clock)
  );

  always_ff @(posedge old_word_clock) begin
    case (read_bank)
      2'd0: old_word <= sym_read_data0;
      2'd1: old_word <= sym_read_data1;
      2'd2: old_word <= sym_read_data2;
      default: old_word <= sym_read_data3;
    endcase
  end

  // Hold the even sample
  always_ff @(posedge clk) begin
    if (round_valid && !round_odd) begin
      even_i <= sample_i;
      even_q <= sample_q;
    end
  end

  // Add or write the pair
  assign addend = round_first ? 64'd0 : old_word;
  assign write_pair = round_valid & round_odd;

  cpt_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_pair),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    sym_write_data[15:0] <= addend[15:0] + 16'($signed(even_i));
    sym_write_data[31:16] <= addend[31:16] + 16'($signed(even_q));
    sym_write_data[47:32] <= addend[47:32] + 16'($signed(sample_i));
    sym_write_data[63:48] <= addend[63:48] + 16'($signed(sample_q));
    sym_write_address <= round_word[6:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sym_write_enable <= '0;
    end else begin
      sym_write_enable <= '0;
      sym_write_enable[round_word[8:7]] <= write_pair;
    end
  end

endmodule
