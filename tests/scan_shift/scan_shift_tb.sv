// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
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
  string       pattern;

  cpt dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (1'b1),
    .hresetn       (1'b1),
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
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Shift one pattern bit into every chain per cycle
  // Both clocks rise together at the tester's 5 ns period. The outputs are
  // printed just before each rising edge, so cycle n shows what n edges left.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern)) begin
      $fatal(1, "scan_shift_tb: no +pattern");
    end
    $display("scan_shift_tb: shifting %0d bits", pattern.len());
    for (int cycle = 0; cycle < pattern.len(); cycle++) begin
      scan_in = {8{pattern[cycle] == "1"}};
      #2.0;
      $display("shift %0d %b", cycle, scan_out);
      #0.5;
      clk = 1'b1;
      hclk = 1'b1;
      #2.5;
      clk = 1'b0;
      hclk = 1'b0;
    end
    $display("shift done");
    $finish;
  end

endmodule
