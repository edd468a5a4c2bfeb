// SRAM clock gate check
`timescale 1ns / 1ps

module power_gate_port #(
  parameter string NAME = ""
) (
  input  logic   clk,
  input  logic   reset,
  input  logic   scan_en,
  input  logic   enable,
  input  logic   pin,
  output longint edges,
  output longint accesses,
  output longint pin_edges,
  output longint unknown_edges,
  output longint faults
);

  localparam int PRINT_LIMIT = 10;

  realtime clock_rise = -1.0;
  realtime pin_rise = -1.0;
  int      rises = 0;
  logic    pin_known = 1'b1;
  logic    enable_at_edge;
  logic    scan_at_edge;
  logic    reset_at_edge;
  logic    pending = 1'b0;
  logic    rose;

  initial begin
    edges = 0;
    accesses = 0;
    pin_edges = 0;
    unknown_edges = 0;
    faults = 0;
  end

  function automatic void fault(input string message);
    faults++;
    if (faults <= PRINT_LIMIT) begin
      $error("power gate: %s: clk edge at %0.3f ns: %s", NAME, clock_rise, message);
    end
  endfunction

  // Take the values that the gate and the macro see at the clk edge
  // The enables come from registers on clk, whose new values land only after every process of the edge has run.
  always @(posedge clk) begin
    clock_rise = $realtime;
    enable_at_edge = enable;
    scan_at_edge = scan_en;
    reset_at_edge = reset;
    pending = 1'b1;
  end

  // Note every rise of the macro's clock pin
  always @(posedge pin) begin
    rises++;
    pin_rise = $realtime;
    pin_known = pin_known & (pin === 1'b1);
  end

  // Judge the edge once clk has fallen
  // Times rather than the order of processes tell whether the pin rose with clk. An unknown enable is
  // counted, and is a fault only where the core reset is known to be off.
  always @(negedge clk) begin
    if (pending) begin
      edges++;
      rose = rises > 0 && pin_rise == clock_rise;
      if (rose && pin_known) pin_edges++;
      if (enable_at_edge === 1'b1) accesses++;
      if (rises > 1) begin
        fault($sformatf("clock pin rose %0d times in one cycle", rises));
      end
      if (rises > 0 && pin_rise != clock_rise) begin
        fault($sformatf("clock pin rose at %0.3f ns, off the clk edge", pin_rise));
      end
      if (enable_at_edge === 1'b1 || scan_at_edge === 1'b1) begin
        if (!rose) fault($sformatf("access lost: enable %b, scan_en %b, clock pin did not rise",
                                   enable_at_edge, scan_at_edge));
        else if (!pin_known) fault($sformatf("clock pin went unknown with enable %b, scan_en %b",
                                             enable_at_edge, scan_at_edge));
      end else if (enable_at_edge === 1'b0 && scan_at_edge === 1'b0) begin
        if (rose) fault("clock pin rose with enable 0 and scan_en 0");
      end else begin
        unknown_edges++;
        if (reset_at_edge === 1'b0) begin
          fault($sformatf("enable %b, scan_en %b unknown out of reset", enable_at_edge, scan_at_edge));
        end
      end
      pending = 1'b0;
      rises = 0;
      pin_known = 1'b1;
    end
  end

endmodule

module power_gate_check (
  input logic       clk,
  input logic       reset,
  input logic       scan_en,
  input logic [9:0] enables,
  input logic [9:0] pins
);

  localparam int PORTS = 10;
  localparam string NAMES [PORTS] = '{
    "u_sym_ram0 read", "u_sym_ram0 write", "u_sym_ram1 read", "u_sym_ram1 write",
    "u_sym_ram2 read", "u_sym_ram2 write", "u_sym_ram3 read", "u_sym_ram3 write",
    "u_tap_ram", "u_rec_ram"
  };

  longint edges [PORTS];
  longint accesses [PORTS];
  longint pin_edges [PORTS];
  longint unknown_edges [PORTS];
  longint faults [PORTS];
  longint total;
  real    access_rate;
  real    clock_rate;

  for (genvar port = 0; port < PORTS; port++) begin : ports
    power_gate_port #(
      .NAME (NAMES[port])
    ) u_port (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .enable        (enables[port]),
      .pin           (pins[port]),
      .edges         (edges[port]),
      .accesses      (accesses[port]),
      .pin_edges     (pin_edges[port]),
      .unknown_edges (unknown_edges[port]),
      .faults        (faults[port])
    );
  end

  // Report each port's rates and the verdict
  final begin
    total = 0;
    for (int port = 0; port < PORTS; port++) begin
      access_rate = 100.0 * accesses[port] / (edges[port] > 0 ? edges[port] : 1);
      clock_rate = 100.0 * pin_edges[port] / (edges[port] > 0 ? edges[port] : 1);
      $display("%s, %s", $sformatf("POWER GATE %s: %0d clk edges, %0d accesses (%0.2f%%)", NAMES[port], edges[port],
                                   accesses[port], access_rate),
               $sformatf("%0d clock edges (%0.2f%%), %0d unknown, %0d faults", pin_edges[port], clock_rate,
                         unknown_edges[port], faults[port]));
      total += faults[port];
    end
    if (total == 0) $display("POWER GATE PASS: %0d ports", PORTS);
    else $display("POWER GATE FAIL: %0d faults", total);
  end

endmodule

// Enables and clock pins at the macros, in the order of NAMES
bind cpt power_gate_check u_power_gate_check (
  .clk     (clk),
  .reset   (reset),
  .scan_en (scan_en),
  .enables ({u_rec_ram.u_macro.ce_in, u_tap_ram.u_macro.ce_in,
             u_sym_ram3.u_macro.wen_in, u_sym_ram3.u_macro.ren_in,
             u_sym_ram2.u_macro.wen_in, u_sym_ram2.u_macro.ren_in,
             u_sym_ram1.u_macro.wen_in, u_sym_ram1.u_macro.ren_in,
             u_sym_ram0.u_macro.wen_in, u_sym_ram0.u_macro.ren_in}),
  .pins    ({u_rec_ram.u_macro.clk, u_tap_ram.u_macro.clk,
             u_sym_ram3.u_macro.wclk, u_sym_ram3.u_macro.rclk,
             u_sym_ram2.u_macro.wclk, u_sym_ram2.u_macro.rclk,
             u_sym_ram1.u_macro.wclk, u_sym_ram1.u_macro.rclk,
             u_sym_ram0.u_macro.wclk, u_sym_ram0.u_macro.rclk})
);
