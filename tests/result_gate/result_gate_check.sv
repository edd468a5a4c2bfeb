// Result port output gate proof

// Properties on the port's own signals
module result_gate_check (
  input logic        clk,
  input logic        reset,
  input logic        scan_en,
  input logic        result_start,
  input logic        result_busy,
  input logic        res_valid,
  input logic        res_ready,
  input logic        res_last,
  input logic        pop,
  input logic        issue_active,
  input logic [7:0]  word_count,
  input logic        issued,
  input logic        issued_last,
  input logic        loaded,
  input logic        loaded_last,
  input logic [2:0]  buffer_count,
  input logic [1:0]  read_pointer,
  input logic [1:0]  write_pointer,
  input logic [64:0] buffer [0:3]
);

  logic reset_seen = 1'b0;
  logic after_last;
  logic entries_ok;
  logic [1:0] entry;

  // Judge states only after a reset edge
  always_ff @(posedge clk) begin
    if (reset) reset_seen <= 1'b1;
  end

  // Nothing follows the last word
  assign after_last = !issue_active && word_count == 8'd0 && !issued;

  // Only the newest buffered word may be the last, and only when nothing follows it
  always_comb begin
    entries_ok = 1'b1;
    for (int i = 0; i < 4; i++) begin
      entry = read_pointer + 2'(i);
      if (3'(i) < buffer_count && buffer[entry][64]
          && !(3'(i) == buffer_count - 3'd1 && after_last && !loaded)) begin
        entries_ok = 1'b0;
      end
    end
  end

  always_comb begin

    // Hold the environment to what the tracker does
    // The tracker starts results only from IDLE with back_ready, which needs result_busy low.
    assume (!scan_en);
    assume (!result_start || !result_busy);

    if (reset_seen) begin

      // The gate is open at every load of the output register
      assert (!pop || result_busy);

      // Keep the port's bookkeeping consistent
      assert (word_count <= 8'd161);
      assert (issue_active == (word_count != 8'd0));
      assert (buffer_count <= 3'd4);
      assert (3'(issued) + 3'(loaded) + buffer_count + 3'(res_valid) <= 3'd5);
      assert (write_pointer == read_pointer + 2'(buffer_count));
      assert (result_busy || (after_last && !loaded && buffer_count == 3'd0 && !res_valid));
      assert (!issued || issued_last == !issue_active);
      assert (!loaded || loaded_last == (!issue_active && !issued));
      assert (entries_ok);
      assert (!(res_valid && res_last) || (after_last && !loaded && buffer_count == 3'd0));
    end
  end

  // Show that the output register loads through the gate
  always_comb begin
    if (reset_seen) begin
      cover (pop && result_busy && res_valid && res_ready);
    end
  end

endmodule

bind cpt_result_port result_gate_check u_check (.*);
