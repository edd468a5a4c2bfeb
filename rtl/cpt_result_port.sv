// Result port

module cpt_result_port (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        result_start,
  input  logic [63:0] record,
  input  logic [31:0] prediction,
  input  logic [31:0] frequency,
  output logic        tap_read,
  output logic [7:0]  tap_read_address,
  input  logic [63:0] tap_word,
  output logic        result_busy,
  output logic        res_valid,
  output logic [63:0] res_data,
  output logic        res_last,
  input  logic        res_ready
);

  // Five words cover the four cycles from a read to the output register.
  localparam int CREDITS = 5;

  logic        issue_active;
  logic [7:0]  word_count;
  logic [2:0]  owned;
  logic        issue;
  logic        issued;
  logic        issued_record;
  logic        issued_prediction;
  logic        issued_last;
  logic        loaded;
  logic        loaded_record;
  logic        loaded_prediction;
  logic        loaded_last;
  logic [63:0] loaded_word;
  logic [64:0] buffer [0:3];
  logic [3:0]  buffer_clock;
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  buffer_count;
  logic        advance;
  logic        pop;
  logic        output_clock;

  // Issue words on credit
  assign owned = 3'(issued) + 3'(loaded) + buffer_count + 3'(res_valid);
  assign issue = (result_start || issue_active) && owned < 3'(CREDITS);
  assign tap_read = issue && word_count >= 8'd2;
  assign tap_read_address = word_count - 8'd2;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_active <= 1'b0;
      word_count <= '0;
      issued <= 1'b0;
      loaded <= 1'b0;
      result_busy <= 1'b0;
    end else begin
      issued <= issue;
      loaded <= issued;
      if (issue) begin
        if (word_count == 8'd161) begin
          issue_active <= 1'b0;
          word_count <= '0;
        end else begin
          issue_active <= 1'b1;
          word_count <= word_count + 8'd1;
        end
      end
      if (result_start) begin
        result_busy <= 1'b1;
      end else if (res_valid && res_ready && res_last) begin
        result_busy <= 1'b0;
      end
    end
  end

  // Tag the words in flight
  always_ff @(posedge clk) begin
    issued_record <= word_count == 8'd0;
    issued_prediction <= word_count == 8'd1;
    issued_last <= word_count == 8'd161;
    loaded_record <= issued_record;
    loaded_prediction <= issued_prediction;
    loaded_last <= issued_last;
  end

  // Pick the arriving word
  always_comb begin
    if (loaded_record) begin
      loaded_word = record;
    end else if (loaded_prediction) begin
      loaded_word = {prediction, frequency};
    end else begin
      loaded_word = tap_word;
    end
  end

  // Buffer the words
  for (genvar e = 0; e < 4; e++) begin : g_entry
    cpt_clock_gate u_gate (
      .clk         (clk),
      .enable      (loaded && write_pointer == 2'(e)),
      .test_enable (scan_en),
      .gated_clk   (buffer_clock[e])
    );

    logic [64:0] entry;

    always_ff @(posedge buffer_clock[e]) begin
      entry <= {loaded_last, loaded_word};
    end

    assign buffer[e] = entry;
  end

  // Load the output register
  assign advance = !res_valid || res_ready;
  assign pop = advance && buffer_count != 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      buffer_count <= '0;
      res_valid <= 1'b0;
      res_last <= 1'b0;
    end else begin
      buffer_count <= buffer_count + 3'(loaded) - 3'(pop);
      if (loaded) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (advance) begin
        res_valid <= pop;
        res_last <= pop && buffer[read_pointer][64];
      end
    end
  end

  // Gate the idle output
  cpt_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (result_busy),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (pop) begin
      res_data <= buffer[read_pointer][63:0];
    end
  end

endmodule
