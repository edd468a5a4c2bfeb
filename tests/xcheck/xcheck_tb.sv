// Reset X check testbench

`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CLK_PERIOD_NS = 0.89;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real HCLK_OFFSET_NS = 0.37;
  localparam int RESET_HCLK_CYCLES = 10;
  localparam int RUN_CLK_CYCLES = 600;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic [9:0]  str_i;
  logic [9:0]  str_q;
  logic        str_valid;
  logic        str_frag;
  logic [63:0] res_data;
  logic        res_valid;
  logic        res_last;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;
  logic [7:0]  scan_out;

  // Drive quiet inputs from the start
  cpt dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .rx_i          (8'd0),
    .rx_q          (8'd0),
    .rx_valid      (1'b0),
    .rx_frag       (1'b0),
    .str_i         (str_i),
    .str_q         (str_q),
    .str_valid     (str_valid),
    .str_frag      (str_frag),
    .res_data      (res_data),
    .res_valid     (res_valid),
    .res_last      (res_last),
    .res_ready     (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // Run both clocks, hclk off the clk grid
  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(HCLK_OFFSET_NS);
    forever #(HCLK_PERIOD_NS / 2) hclk = ~hclk;
  end

  // Keep the sample counts
  string control_names[7] = '{"str_valid", "str_frag", "res_valid", "res_last",
                              "ahb_hreadyout", "ahb_hresp", "irq"};
  int    unknown_after_release[string];
  real   known_since[string];
  bit    released = 1'b0;
  bit    netlist = 1'b0;
  int    clk_samples = 0;
  int    hclk_samples = 0;
  int    stream_unknown = 0;
  int    stream_unknown_valid = 0;
  int    result_unknown = 0;
  int    result_unknown_valid = 0;
  int    read_data_unknown = 0;
  int    scan_out_unknown = 0;
  int    scan_out_high = 0;

  // Record one control output
  function automatic void sample_control(string name, logic value);
    if ($isunknown(value)) begin
      known_since[name] = -1.0;
      if (released) begin
        unknown_after_release[name]++;
      end
    end else if (known_since[name] < 0.0) begin
      known_since[name] = $realtime;
    end
  endfunction

  // Sample the clk outputs half a cycle before each capture
  always @(negedge clk) begin
    sample_control("str_valid", str_valid);
    sample_control("str_frag", str_frag);
    sample_control("res_valid", res_valid);
    sample_control("res_last", res_last);
    if (released) begin
      clk_samples++;
      if ($isunknown({str_i, str_q})) begin
        stream_unknown++;
        if (str_valid !== 1'b0) begin
          stream_unknown_valid++;
        end
      end
      if ($isunknown(res_data)) begin
        result_unknown++;
        if (res_valid !== 1'b0) begin
          result_unknown_valid++;
        end
      end
      if ($isunknown(scan_out)) begin
        scan_out_unknown++;
      end else if (scan_out != 8'd0) begin
        scan_out_high++;
      end
    end
  end

  // Sample the hclk outputs
  always @(negedge hclk) begin
    sample_control("ahb_hreadyout", ahb_hreadyout);
    sample_control("ahb_hresp", ahb_hresp);
    sample_control("irq", irq);
    if (released) begin
      hclk_samples++;
      if ($isunknown(ahb_hrdata)) begin
        read_data_unknown++;
      end
    end
  end

  // Pad a name to one column
  function automatic string column(string name);
    string padded;
    padded = name;
    while (padded.len() < 14) begin
      padded = {padded, " "};
    end
    return padded;
  endfunction

  // Reset, release and run
  initial begin
    int failures;
    failures = 0;
    netlist = $test$plusargs("netlist");
    foreach (control_names[index]) begin
      unknown_after_release[control_names[index]] = 0;
      known_since[control_names[index]] = -1.0;
    end
    $display("xcheck_tb: every flop starts unknown; rst_n and hresetn low for %0d hclk cycles",
             RESET_HCLK_CYCLES);
    repeat (RESET_HCLK_CYCLES) @(posedge hclk);

    // Release hresetn just after an hclk edge, as the fabric drives it, and rst_n with it
    #0.2;
    hresetn = 1'b1;
    rst_n = 1'b1;
    released = 1'b1;
    $display("xcheck_tb: resets released at %0.2f ns; %0d clk cycles with quiet inputs follow",
             $realtime, RUN_CLK_CYCLES);
    repeat (RUN_CLK_CYCLES) @(posedge clk);
    #0.1;
    released = 1'b0;

    // Report the control outputs
    $display("xcheck_tb: control outputs, %0d clk and %0d hclk samples after the release",
             clk_samples, hclk_samples);
    foreach (control_names[index]) begin
      string name;
      name = control_names[index];
      if (unknown_after_release[name] != 0) begin
        $display("xcheck_tb: %s FAIL: unknown in %0d samples after the release",
                 column(name), unknown_after_release[name]);
        failures++;
      end else begin
        $display("xcheck_tb: %s known from %0.2f ns on", column(name), known_since[name]);
      end
    end

    // Report the data outputs
    $display("xcheck_tb: data outputs may be unknown while their valid is low");
    $display("xcheck_tb: str_i, str_q   unknown in %0d of %0d samples, %0d of them with str_valid not low",
             stream_unknown, clk_samples, stream_unknown_valid);
    $display("xcheck_tb: res_data       unknown in %0d of %0d samples, %0d of them with res_valid not low",
             result_unknown, clk_samples, result_unknown_valid);
    $display("xcheck_tb: ahb_hrdata     unknown in %0d of %0d samples (no read is made)",
             read_data_unknown, hclk_samples);
    failures += (stream_unknown_valid != 0) + (result_unknown_valid != 0);

    // Report the scan outputs
    if (netlist) begin
      $display("xcheck_tb: scan_out       unknown in %0d, high in %0d of %0d samples (the chains' last flops, not checked)",
               scan_out_unknown, scan_out_high, clk_samples);
    end else begin
      $display("xcheck_tb: scan_out       unknown in %0d, high in %0d of %0d samples (must be low)",
               scan_out_unknown, scan_out_high, clk_samples);
      failures += (scan_out_unknown != 0) + (scan_out_high != 0);
    end

    if (failures != 0) begin
      $error("xcheck_tb: %0d checks failed", failures);
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
