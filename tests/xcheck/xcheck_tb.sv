// Reset X check testbench

`timescale 1ns / 1ps

module xcheck_tb;
  import cpt_tb_pkg::*;

  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real HCLK_OFFSET_NS = 0.37;
  localparam int RESET_HCLK_CYCLES = 10;
  localparam int RUN_CLK_CYCLES = 600;
  localparam int FRAGMENT_SPACING = 1000;
  localparam int CORE_RESET_NS = 30;
  localparam int FABRIC_RESET_HCLK_CYCLES = 4;
  localparam int TRAFFIC_HCLK_CYCLES = 300;
  localparam int ACCESS_LIMIT = 100;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic [7:0]  rx_i = '0;
  logic [7:0]  rx_q = '0;
  logic        rx_valid = 1'b0;
  logic        rx_frag = 1'b0;
  logic [9:0]  str_i;
  logic [9:0]  str_q;
  logic        str_valid;
  logic        str_frag;
  logic [63:0] res_data;
  logic        res_valid;
  logic        res_last;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = HTRANS_IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;
  logic [7:0]  scan_out;

  // Drive the scan and size inputs quiet from the start
  cpt dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .rx_i          (rx_i),
    .rx_q          (rx_q),
    .rx_valid      (rx_valid),
    .rx_frag       (rx_frag),
    .str_i         (str_i),
    .str_q         (str_q),
    .str_valid     (str_valid),
    .str_frag      (str_frag),
    .res_data      (res_data),
    .res_valid     (res_valid),
    .res_last      (res_last),
    .res_ready     (1'b1),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (HSIZE_WORD),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // Take the core clock period of the grade under test
  real clk_period_ns = 0.89;
  real clk_high_ns;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk_high_ns = $floor(clk_period_ns * 500.0) / 1000.0;
    $display("xcheck_tb: core clock %0.3f ns", clk_period_ns);
  end

  // Run both clocks, hclk off the clk grid
  // The core clock's halves are whole picoseconds that add up to the period, since halves rounded
  // apart would give 802 ps for 801 ps.
  initial begin
    #0;
    forever begin
      #(clk_high_ns) clk = 1'b1;
      #(clk_period_ns - clk_high_ns) clk = 1'b0;
    end
  end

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

  // Count unknowns in each step of the domain resets
  localparam int STEPS = 5;
  localparam string STEP_NAMES[STEPS] = '{"traffic from reset", "core reset alone",
                                          "arm after core reset", "fabric reset alone",
                                          "arm after fabric reset"};
  int    step = -1;
  int    step_clk_unknown[STEPS];
  int    step_hclk_unknown[STEPS];
  int    step_reads[STEPS];
  int    step_read_unknown[STEPS];
  int    step_words[STEPS];
  int    step_failures = 0;
  int    result_words = 0;
  int    fragments_sent = 0;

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

    // Judge the clk outputs in the reset steps
    if (step >= 0) begin
      if ($isunknown({str_valid, str_frag, res_valid})
          || (str_valid !== 1'b0 && $isunknown({str_i, str_q}))
          || (res_valid !== 1'b0 && $isunknown({res_data, res_last}))) begin
        step_clk_unknown[step]++;
      end
      if (res_valid === 1'b1) begin
        step_words[step]++;
        result_words++;
        if (res_last === 1'b1) fragments_sent++;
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
    if (step >= 0 && $isunknown({ahb_hreadyout, ahb_hresp, irq})) step_hclk_unknown[step]++;
  end

  // Pad a name to one column
  function automatic string column(string name, int width = 14);
    string padded;
    padded = name;
    while (padded.len() < width) begin
      padded = {padded, " "};
    end
    return padded;
  endfunction

  //--------------------------------------------------------------------------
  // Samples and markers
  //--------------------------------------------------------------------------

  bit     samples_on = 1'b0;
  longint sample_count = 0;

  // Drive a sample in every cycle and a marker every FRAGMENT_SPACING samples
  always @(negedge clk) begin
    if (samples_on) begin
      rx_valid <= 1'b1;
      rx_i <= 8'($urandom);
      rx_q <= 8'($urandom);
      rx_frag <= (sample_count % FRAGMENT_SPACING) == 0;
      sample_count <= sample_count + 1;
    end else begin
      rx_valid <= 1'b0;
      rx_frag <= 1'b0;
    end
  end

  //--------------------------------------------------------------------------
  // AHB-Lite master, one transfer at a time
  //--------------------------------------------------------------------------

  bit traffic_on = 1'b0;
  bit traffic_done = 1'b1;
  bit record_written = 1'b0;

  // Run one transfer and report its response
  // Signals change at the falling edge of hclk, where the next rising edge's values are seen.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit error);
    int cycles;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = write;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    error = 1'b0;
    cycles = 0;
    while (ahb_hreadyout !== 1'b1 && cycles < ACCESS_LIMIT && hresetn === 1'b1) begin
      if (ahb_hresp === 1'b1) error = 1'b1;
      @(negedge hclk);
      cycles++;
    end
    read_data = ahb_hrdata;
    error = error | (ahb_hresp === 1'b1);

    // Judge the read data of an OKAY read
    if (step >= 0 && !write && !error && hresetn === 1'b1
        && (address[11:10] == 2'b00 || record_written)) begin
      step_reads[step]++;
      if ($isunknown(read_data)) begin
        step_read_unknown[step]++;
        $display("xcheck_tb: read of 0x%03h returned 0x%08h in step %s", address, read_data,
                 STEP_NAMES[step]);
      end
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    access(1'b1, address, data, ignored, error);
  endtask

  // Poll STATUS until the masked bits match
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    bit error;
    for (int k = 0; k < 200; k++) begin
      access(1'b0, STATUS, 32'h0, status, error);
      if ((status & mask) === value) return;
    end
    $display("xcheck_tb: FAIL: STATUS 0x%08h, waiting for %s", status, what);
    step_failures++;
  endtask

  // Read registers and record 0 in a loop while traffic_on
  task automatic run_traffic();
    logic [31:0] value;
    bit error;
    logic [11:0] addresses[6] = '{STATUS, EVENTS, RECORD_WINDOW, CODE_LENGTH, IRQ_STATUS,
                                  RECORD_WINDOW + 12'h4};
    int k;
    k = 0;
    while (traffic_on) begin
      if (hresetn === 1'b1) access(1'b0, addresses[k % 6], 32'h0, value, error);
      else @(negedge hclk);
      k++;
    end
    traffic_done = 1'b1;
  endtask

  task automatic start_traffic();
    traffic_on = 1'b1;
    traffic_done = 1'b0;
    fork
      run_traffic();
    join_none
  endtask

  // Stop the reads after a number of hclk cycles and let the last one end
  task automatic stop_traffic(input int cycles);
    repeat (cycles) @(negedge hclk);
    traffic_on = 1'b0;
    wait (traffic_done);
  endtask

  // Arm a train of fragments of 16 samples
  task automatic arm_train();
    wait_status(32'h6, 32'h0, "the core out of reset and no command busy");
    write_register(CODE_LENGTH, 32'd8);
    write_register(CHIP_LENGTH, 32'd2);
    write_register(CHIP_ON, 32'd1);
    write_register(SYMBOLS, 32'd1);
    write_register(SPACING, 32'(FRAGMENT_SPACING));
    write_register(NOISE_THRESHOLD, 32'd100);
    write_register(CODE0, 32'h0000_D7DD);
    write_register(IRQ_ENABLE, 32'h1F);
    write_register(CTRL, ARM);
    wait_status(32'h1, 32'h1, "ARMED");
  endtask

  // Wait for a number of whole fragments on the result port
  task automatic wait_fragments(input int count, input string what);
    int target;
    int cycles;
    target = fragments_sent + count;
    cycles = 0;
    while (fragments_sent < target && cycles < 8 * FRAGMENT_SPACING) begin
      @(negedge clk);
      cycles++;
    end
    if (fragments_sent < target) begin
      $display("xcheck_tb: FAIL: no result fragment %s", what);
      step_failures++;
    end
  endtask

  //--------------------------------------------------------------------------
  // Reset of each domain alone
  //--------------------------------------------------------------------------

  // Arm, send fragments, then reset each domain while the other runs
  task automatic run_domain_resets();
    step = 0;
    $display("xcheck_tb: arm a train, drive samples and a marker every %0d cycles",
             FRAGMENT_SPACING);
    arm_train();
    samples_on = 1'b1;
    wait_fragments(1, "after the arm");
    record_written = 1'b1;

    // Reset the core in mid-fragment while the fabric reads
    step = 1;
    wait (sample_count % FRAGMENT_SPACING == 100);
    $display("xcheck_tb: rst_n low for %0d ns at %0.2f ns, fabric reads go on", CORE_RESET_NS,
             $realtime);
    start_traffic();
    repeat (10) @(negedge hclk);
    #(0.3);
    rst_n = 1'b0;
    #(CORE_RESET_NS);
    rst_n = 1'b1;
    stop_traffic(TRAFFIC_HCLK_CYCLES);

    // Reset the fabric while results are sent
    step = 2;
    arm_train();
    wait_fragments(1, "after the core reset");
    wait (res_valid === 1'b1);
    @(negedge hclk);
    step = 3;
    $display("xcheck_tb: hresetn low for %0d hclk cycles at %0.2f ns, results are sent",
             FABRIC_RESET_HCLK_CYCLES, $realtime);
    hresetn = 1'b0;
    repeat (FABRIC_RESET_HCLK_CYCLES) @(negedge hclk);
    hresetn = 1'b1;
    start_traffic();
    stop_traffic(TRAFFIC_HCLK_CYCLES);

    // Arm once more from the reset settings
    step = 4;
    arm_train();
    wait_fragments(1, "after the fabric reset");
    samples_on = 1'b0;
    repeat (20) @(negedge clk);
    step = -1;
  endtask

  // Report each step of the domain resets
  task automatic report_domain_resets();
    $display("xcheck_tb: step                     clk unknown  hclk unknown  reads  unknown reads  result words");
    for (int s = 0; s < STEPS; s++) begin
      $display("xcheck_tb: %s %11d  %12d  %5d  %13d  %12d", column(STEP_NAMES[s], 24),
               step_clk_unknown[s], step_hclk_unknown[s], step_reads[s], step_read_unknown[s],
               step_words[s]);
      step_failures += (step_clk_unknown[s] != 0) + (step_hclk_unknown[s] != 0)
                     + (step_read_unknown[s] != 0);

      // A core reset in mid-fragment may leave no result word to see
      if (step_reads[s] == 0 || (step_words[s] == 0 && s != 1)) begin
        $display("xcheck_tb: FAIL: step %s made no read or no result word", STEP_NAMES[s]);
        step_failures++;
      end
    end
  endtask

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

    // Reset each domain alone while the other runs
    run_domain_resets();
    report_domain_resets();
    failures += step_failures;

    if (failures != 0) begin
      $error("xcheck_tb: %0d checks failed", failures);
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #200000;
    $display("xcheck_tb: watchdog expired");
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
