// AHB-Lite slave

module cpt_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  input  logic        access_error,
  input  logic        access_command,
  input  logic        access_record,
  input  logic [31:0] read_data,
  output logic [9:0]  data_address,
  output logic        register_write,
  output logic        command_write,
  input  logic        command_error,
  output logic        record_wait,
  input  logic        record_done,
  input  logic        record_error,
  input  logic [63:0] record_data
);

  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;

  logic transfer;
  logic transfer_error;
  logic address_phase;

  // Qualify the address phase
  assign transfer = ahb_hsel && (ahb_htrans == TRANS_NONSEQ || ahb_htrans == TRANS_SEQ) && ahb_hready;
  assign address_phase = ahb_hreadyout & transfer;
  assign transfer_error = access_error | (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00);

  // Sequence the response
  // A CTRL write takes one wait state, because its write data decides between
  // OKAY and ERROR and the response comes from registers.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      register_write <= 1'b0;
      command_write <= 1'b0;
      record_wait <= 1'b0;
    end else if (ahb_hreadyout) begin
      ahb_hreadyout <= !(transfer && (transfer_error || access_command || access_record));
      ahb_hresp <= transfer && transfer_error;
      register_write <= transfer && !transfer_error && ahb_hwrite && !access_command;
      command_write <= transfer && !transfer_error && access_command;
      record_wait <= transfer && !transfer_error && access_record;
    end else if (command_write) begin
      ahb_hreadyout <= !command_error;
      ahb_hresp <= command_error;
      command_write <= 1'b0;
    end else if (record_wait) begin
      ahb_hreadyout <= record_done;
      ahb_hresp <= record_error;
      record_wait <= !(record_done || record_error);
    end else begin
      ahb_hreadyout <= 1'b1;
    end
  end

  // Hold the data-phase address
  always_ff @(posedge hclk) begin
    if (address_phase) begin
      data_address <= ahb_haddr[11:2];
    end
  end

  // Load the read data
  always_ff @(posedge hclk) begin
    if (address_phase && !ahb_hwrite) begin
      ahb_hrdata <= read_data;
    end else if (record_done) begin
      ahb_hrdata <= data_address[0] ? record_data[63:32] : record_data[31:0];
    end
  end

endmodule
