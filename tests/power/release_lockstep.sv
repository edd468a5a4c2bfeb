// Lockstep check against release 1.1 with the FULL interrupt
`timescale 1ns / 1ps

// Compare two values bit for bit in four states
// Unknown bits must be unknown in both copies. Equal values that hold an unknown bit are counted, and counted
// apart after start-up, which ends with the first edge of the comparer's clock that sees both resets released.
package power_compare_pkg;

  localparam int PRINT_LIMIT = 10;

  typedef class comparer;
  comparer comparers[$];

  class comparer;
    string  name;
    longint edges = 0;
    longint accesses = 0;
    longint read_words = 0;
    longint compares = 0;
    longint unknowns = 0;
    longint differences = 0;
    bit     running = 1'b0;
    longint field_unknowns [string];
    longint field_running_unknowns [string];
    realtime field_last_unknown [string];

    function new(input string name);
      this.name = name;
      comparers.push_back(this);
    endfunction

    function automatic void compare(input string field, input logic [63:0] main_value,
                                    input logic [63:0] release_value);
      compares++;
      if (main_value !== release_value) begin
        differences++;
        if (differences <= PRINT_LIMIT) begin
          $error("power lockstep: %s: %0.3f ns: %s is %0h in main, %0h in release 1.1 with FULL", name, $realtime,
                 field, main_value, release_value);
        end
      end else if (^main_value === 1'bx) begin
        unknowns++;
        if (!field_unknowns.exists(field)) begin
          field_unknowns[field] = 0;
          field_running_unknowns[field] = 0;
        end
        field_unknowns[field]++;
        if (running) field_running_unknowns[field]++;
        field_last_unknown[field] = $realtime;
      end
    endfunction
  endclass

endpackage

// Access stream of one SRAM port
module power_stream_compare #(
  parameter string NAME = "",
  parameter bit    READS = 1'b1
) (
  input logic        clk,
  input logic        running,
  input logic        main_enable,
  input logic        main_write,
  input logic [7:0]  main_address,
  input logic [63:0] main_write_data,
  input logic [63:0] main_read_data,
  input logic        release_enable,
  input logic        release_write,
  input logic [7:0]  release_address,
  input logic [63:0] release_write_data,
  input logic [63:0] release_read_data
);

  import power_compare_pkg::*;

  comparer check = new(NAME);
  logic    read_pending = 1'b0;

  // Compare at every clk edge, before the edge's register updates land
  // An enable that is unknown in either copy counts as an access, so that its fields are compared too.
  always @(posedge clk) begin
    check.edges++;
    check.running = running;
    if (read_pending) begin
      check.read_words++;
      check.compare("read data", main_read_data, release_read_data);
    end
    check.compare("enable", 64'(main_enable), 64'(release_enable));
    read_pending = 1'b0;
    if (main_enable !== 1'b0 || release_enable !== 1'b0) begin
      check.accesses++;
      check.compare("write enable", 64'(main_write), 64'(release_write));
      check.compare("address", 64'(main_address), 64'(release_address));
      check.compare("write data", main_write_data, release_write_data);
      read_pending = READS;
    end
  end

endmodule

module power_lockstep_check #(
  parameter int LANES = 35
) (
  input logic        clk,
  input logic        hclk,
  input logic        rst_n,
  input logic        hresetn,
  input logic [7:0]  rx_i,
  input logic [7:0]  rx_q,
  input logic        rx_valid,
  input logic        rx_frag,
  input logic [9:0]  str_i,
  input logic [9:0]  str_q,
  input logic        str_valid,
  input logic        str_frag,
  input logic [63:0] res_data,
  input logic        res_valid,
  input logic        res_last,
  input logic        res_ready,
  input logic        ahb_hsel,
  input logic [11:0] ahb_haddr,
  input logic [1:0]  ahb_htrans,
  input logic        ahb_hwrite,
  input logic [2:0]  ahb_hsize,
  input logic [31:0] ahb_hwdata,
  input logic        ahb_hready,
  input logic [31:0] ahb_hrdata,
  input logic        ahb_hreadyout,
  input logic        ahb_hresp,
  input logic        irq,
  input logic        scan_en,
  input logic        test_mode,
  input logic [7:0]  scan_in,
  input logic [7:0]  scan_out,

  // Macro pins of main, symbol RAMs 3 to 0 from the left
  input logic [3:0]        sym_read_enable,
  input logic [3:0][6:0]   sym_read_address,
  input logic [3:0][63:0]  sym_read_data,
  input logic [3:0]        sym_write_enable,
  input logic [3:0][6:0]   sym_write_address,
  input logic [3:0][63:0]  sym_write_data,
  input logic [3:0][63:0]  sym_write_mask,
  input logic              tap_enable,
  input logic              tap_write,
  input logic [7:0]        tap_address,
  input logic [63:0]       tap_write_data,
  input logic [63:0]       tap_read_data,
  input logic              rec_enable,
  input logic              rec_write,
  input logic [6:0]        rec_address,
  input logic [63:0]       rec_write_data,
  input logic [63:0]       rec_read_data
);

  import power_compare_pkg::*;

  logic [9:0]  release_str_i;
  logic [9:0]  release_str_q;
  logic        release_str_valid;
  logic        release_str_frag;
  logic [63:0] release_res_data;
  logic        release_res_valid;
  logic        release_res_last;
  logic [31:0] release_ahb_hrdata;
  logic        release_ahb_hreadyout;
  logic        release_ahb_hresp;
  logic        release_irq;
  logic [7:0]  release_scan_out;

  // Release 1.1 with FULL on the same inputs
  r11_cpt #(
    .LANES (LANES)
  ) u_release (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .rx_i          (rx_i),
    .rx_q          (rx_q),
    .rx_valid      (rx_valid),
    .rx_frag       (rx_frag),
    .str_i         (release_str_i),
    .str_q         (release_str_q),
    .str_valid     (release_str_valid),
    .str_frag      (release_str_frag),
    .res_data      (release_res_data),
    .res_valid     (release_res_valid),
    .res_last      (release_res_last),
    .res_ready     (res_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (release_ahb_hrdata),
    .ahb_hreadyout (release_ahb_hreadyout),
    .ahb_hresp     (release_ahb_hresp),
    .irq           (release_irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (release_scan_out)
  );

  // Note the end of start-up on each clock
  // The flags change after the edge's compares, so the edge that first sees both resets released still
  // belongs to start-up, since its compares see the values from before it.
  logic core_running = 1'b0;
  logic fabric_running = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && hresetn === 1'b1) core_running <= 1'b1;
  end

  always @(posedge hclk) begin
    if (rst_n === 1'b1 && hresetn === 1'b1) fabric_running <= 1'b1;
  end

  // Compare the outputs of each clock at its rising edge
  comparer core_outputs = new("outputs on clk");
  comparer fabric_outputs = new("outputs on hclk");

  always @(posedge clk) begin
    core_outputs.edges++;
    core_outputs.running = core_running;
    core_outputs.compare("str_i", 64'(str_i), 64'(release_str_i));
    core_outputs.compare("str_q", 64'(str_q), 64'(release_str_q));
    core_outputs.compare("str_valid", 64'(str_valid), 64'(release_str_valid));
    core_outputs.compare("str_frag", 64'(str_frag), 64'(release_str_frag));
    core_outputs.compare("res_data", res_data, release_res_data);
    core_outputs.compare("res_valid", 64'(res_valid), 64'(release_res_valid));
    core_outputs.compare("res_last", 64'(res_last), 64'(release_res_last));
    core_outputs.compare("scan_out", 64'(scan_out), 64'(release_scan_out));
  end

  always @(posedge hclk) begin
    fabric_outputs.edges++;
    fabric_outputs.running = fabric_running;
    fabric_outputs.compare("ahb_hrdata", 64'(ahb_hrdata), 64'(release_ahb_hrdata));
    fabric_outputs.compare("ahb_hreadyout", 64'(ahb_hreadyout), 64'(release_ahb_hreadyout));
    fabric_outputs.compare("ahb_hresp", 64'(ahb_hresp), 64'(release_ahb_hresp));
    fabric_outputs.compare("irq", 64'(irq), 64'(release_irq));
  end

  // Gather the symbol RAM pins of the reference
  logic [3:0]       release_sym_read_enable;
  logic [3:0][6:0]  release_sym_read_address;
  logic [3:0][63:0] release_sym_read_data;
  logic [3:0]       release_sym_write_enable;
  logic [3:0][6:0]  release_sym_write_address;
  logic [3:0][63:0] release_sym_write_data;
  logic [3:0][63:0] release_sym_write_mask;

  assign release_sym_read_enable = {u_release.u_sym_ram3.u_macro.ren_in, u_release.u_sym_ram2.u_macro.ren_in,
                                    u_release.u_sym_ram1.u_macro.ren_in, u_release.u_sym_ram0.u_macro.ren_in};
  assign release_sym_read_address = {u_release.u_sym_ram3.u_macro.raddr_in, u_release.u_sym_ram2.u_macro.raddr_in,
                                     u_release.u_sym_ram1.u_macro.raddr_in, u_release.u_sym_ram0.u_macro.raddr_in};
  assign release_sym_read_data = {u_release.u_sym_ram3.u_macro.rdata_out, u_release.u_sym_ram2.u_macro.rdata_out,
                                  u_release.u_sym_ram1.u_macro.rdata_out, u_release.u_sym_ram0.u_macro.rdata_out};
  assign release_sym_write_enable = {u_release.u_sym_ram3.u_macro.wen_in, u_release.u_sym_ram2.u_macro.wen_in,
                                     u_release.u_sym_ram1.u_macro.wen_in, u_release.u_sym_ram0.u_macro.wen_in};
  assign release_sym_write_address = {u_release.u_sym_ram3.u_macro.waddr_in, u_release.u_sym_ram2.u_macro.waddr_in,
                                      u_release.u_sym_ram1.u_macro.waddr_in, u_release.u_sym_ram0.u_macro.waddr_in};
  assign release_sym_write_data = {u_release.u_sym_ram3.u_macro.wdata_in, u_release.u_sym_ram2.u_macro.wdata_in,
                                   u_release.u_sym_ram1.u_macro.wdata_in, u_release.u_sym_ram0.u_macro.wdata_in};
  assign release_sym_write_mask = {u_release.u_sym_ram3.u_macro.wmask_in, u_release.u_sym_ram2.u_macro.wmask_in,
                                   u_release.u_sym_ram1.u_macro.wmask_in, u_release.u_sym_ram0.u_macro.wmask_in};

  // Compare the access stream of every SRAM port
  // The write mask is ANDed into the symbol RAMs' write data, since the macro writes only the masked bits.
  localparam string READ_NAMES [4] = '{"u_sym_ram0 read", "u_sym_ram1 read", "u_sym_ram2 read", "u_sym_ram3 read"};
  localparam string WRITE_NAMES [4] = '{"u_sym_ram0 write", "u_sym_ram1 write", "u_sym_ram2 write",
                                        "u_sym_ram3 write"};

  for (genvar ram = 0; ram < 4; ram++) begin : symbol
    power_stream_compare #(
      .NAME  (READ_NAMES[ram]),
      .READS (1'b1)
    ) u_read (
      .clk                (clk),
      .running            (core_running),
      .main_enable        (sym_read_enable[ram]),
      .main_write         (1'b0),
      .main_address       (8'(sym_read_address[ram])),
      .main_write_data    (64'd0),
      .main_read_data     (sym_read_data[ram]),
      .release_enable     (release_sym_read_enable[ram]),
      .release_write      (1'b0),
      .release_address    (8'(release_sym_read_address[ram])),
      .release_write_data (64'd0),
      .release_read_data  (release_sym_read_data[ram])
    );

    power_stream_compare #(
      .NAME  (WRITE_NAMES[ram]),
      .READS (1'b0)
    ) u_write (
      .clk                (clk),
      .running            (core_running),
      .main_enable        (sym_write_enable[ram]),
      .main_write         (sym_write_enable[ram]),
      .main_address       (8'(sym_write_address[ram])),
      .main_write_data    (sym_write_data[ram] & sym_write_mask[ram]),
      .main_read_data     (64'd0),
      .release_enable     (release_sym_write_enable[ram]),
      .release_write      (release_sym_write_enable[ram]),
      .release_address    (8'(release_sym_write_address[ram])),
      .release_write_data (release_sym_write_data[ram] & release_sym_write_mask[ram]),
      .release_read_data  (64'd0)
    );
  end

  power_stream_compare #(
    .NAME  ("u_tap_ram"),
    .READS (1'b1)
  ) u_tap (
    .clk                (clk),
    .running            (core_running),
    .main_enable        (tap_enable),
    .main_write         (tap_write),
    .main_address       (tap_address),
    .main_write_data    (tap_write_data),
    .main_read_data     (tap_read_data),
    .release_enable     (u_release.u_tap_ram.u_macro.ce_in),
    .release_write      (u_release.u_tap_ram.u_macro.we_in),
    .release_address    (u_release.u_tap_ram.u_macro.addr_in),
    .release_write_data (u_release.u_tap_ram.u_macro.wd_in),
    .release_read_data  (u_release.u_tap_ram.u_macro.rd_out)
  );

  power_stream_compare #(
    .NAME  ("u_rec_ram"),
    .READS (1'b1)
  ) u_rec (
    .clk                (clk),
    .running            (core_running),
    .main_enable        (rec_enable),
    .main_write         (rec_write),
    .main_address       (8'(rec_address)),
    .main_write_data    (rec_write_data),
    .main_read_data     (rec_read_data),
    .release_enable     (u_release.u_rec_ram.u_macro.ce_in),
    .release_write      (u_release.u_rec_ram.u_macro.we_in),
    .release_address    (8'(u_release.u_rec_ram.u_macro.addr_in)),
    .release_write_data (u_release.u_rec_ram.u_macro.wd_in),
    .release_read_data  (u_release.u_rec_ram.u_macro.rd_out)
  );

  // Report every comparison, the fields that carried unknown bits, and the verdict
  longint  total;
  comparer item;

  final begin
    total = 0;
    foreach (comparers[index]) begin
      item = comparers[index];
      $display("%s, %s", $sformatf("POWER LOCKSTEP %s: %0d edges, %0d accesses, %0d read words", item.name,
                                   item.edges, item.accesses, item.read_words),
               $sformatf("%0d compares, %0d with unknown bits, %0d differences", item.compares, item.unknowns,
                         item.differences));
      foreach (item.field_unknowns[field]) begin
        $display("POWER LOCKSTEP %s: unknown in both: %s, %0d compares, %0d after start-up, the last at %0.3f ns",
                 item.name, field, item.field_unknowns[field], item.field_running_unknowns[field],
                 item.field_last_unknown[field]);
      end
      total += item.differences;
    end
    if (total == 0) $display("POWER LOCKSTEP PASS: %0d comparisons", comparers.size());
    else $display("POWER LOCKSTEP FAIL: %0d differences", total);
  end

endmodule

// Inputs and outputs of cpt, and the pins of its SRAM macros
bind cpt power_lockstep_check #(
  .LANES (LANES)
) u_power_lockstep (
  .clk               (clk),
  .hclk              (hclk),
  .rst_n             (rst_n),
  .hresetn           (hresetn),
  .rx_i              (rx_i),
  .rx_q              (rx_q),
  .rx_valid          (rx_valid),
  .rx_frag           (rx_frag),
  .str_i             (str_i),
  .str_q             (str_q),
  .str_valid         (str_valid),
  .str_frag          (str_frag),
  .res_data          (res_data),
  .res_valid         (res_valid),
  .res_last          (res_last),
  .res_ready         (res_ready),
  .ahb_hsel          (ahb_hsel),
  .ahb_haddr         (ahb_haddr),
  .ahb_htrans        (ahb_htrans),
  .ahb_hwrite        (ahb_hwrite),
  .ahb_hsize         (ahb_hsize),
  .ahb_hwdata        (ahb_hwdata),
  .ahb_hready        (ahb_hready),
  .ahb_hrdata        (ahb_hrdata),
  .ahb_hreadyout     (ahb_hreadyout),
  .ahb_hresp         (ahb_hresp),
  .irq               (irq),
  .scan_en           (scan_en),
  .test_mode         (test_mode),
  .scan_in           (scan_in),
  .scan_out          (scan_out),
  .sym_read_enable   ({u_sym_ram3.u_macro.ren_in, u_sym_ram2.u_macro.ren_in,
                       u_sym_ram1.u_macro.ren_in, u_sym_ram0.u_macro.ren_in}),
  .sym_read_address  ({u_sym_ram3.u_macro.raddr_in, u_sym_ram2.u_macro.raddr_in,
                       u_sym_ram1.u_macro.raddr_in, u_sym_ram0.u_macro.raddr_in}),
  .sym_read_data     ({u_sym_ram3.u_macro.rdata_out, u_sym_ram2.u_macro.rdata_out,
                       u_sym_ram1.u_macro.rdata_out, u_sym_ram0.u_macro.rdata_out}),
  .sym_write_enable  ({u_sym_ram3.u_macro.wen_in, u_sym_ram2.u_macro.wen_in,
                       u_sym_ram1.u_macro.wen_in, u_sym_ram0.u_macro.wen_in}),
  .sym_write_address ({u_sym_ram3.u_macro.waddr_in, u_sym_ram2.u_macro.waddr_in,
                       u_sym_ram1.u_macro.waddr_in, u_sym_ram0.u_macro.waddr_in}),
  .sym_write_data    ({u_sym_ram3.u_macro.wdata_in, u_sym_ram2.u_macro.wdata_in,
                       u_sym_ram1.u_macro.wdata_in, u_sym_ram0.u_macro.wdata_in}),
  .sym_write_mask    ({u_sym_ram3.u_macro.wmask_in, u_sym_ram2.u_macro.wmask_in,
                       u_sym_ram1.u_macro.wmask_in, u_sym_ram0.u_macro.wmask_in}),
  .tap_enable        (u_tap_ram.u_macro.ce_in),
  .tap_write         (u_tap_ram.u_macro.we_in),
  .tap_address       (u_tap_ram.u_macro.addr_in),
  .tap_write_data    (u_tap_ram.u_macro.wd_in),
  .tap_read_data     (u_tap_ram.u_macro.rd_out),
  .rec_enable        (u_rec_ram.u_macro.ce_in),
  .rec_write         (u_rec_ram.u_macro.we_in),
  .rec_address       (u_rec_ram.u_macro.addr_in),
  .rec_write_data    (u_rec_ram.u_macro.wd_in),
  .rec_read_data     (u_rec_ram.u_macro.rd_out)
);
