// Carrier-phase ranging receiver

module cpt #(
  parameter int LANES = 35
) (
  input  logic        clk,
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        hresetn,

  input  logic [7:0]  rx_i,
  input  logic [7:0]  rx_q,
  input  logic        rx_valid,
  input  logic        rx_frag,

  output logic [9:0]  str_i,
  output logic [9:0]  str_q,
  output logic        str_valid,
  output logic        str_frag,

  output logic [63:0] res_data,
  output logic        res_valid,
  output logic        res_last,
  input  logic        res_ready,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        irq,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Refuse lane counts that miss the result latency bound
  localparam bit LANES_ALLOWED = (LANES == 24) || (LANES == 25) ||
                                 (LANES >= 27 && LANES <= 29) ||
                                 (LANES >= 32 && LANES <= 35) ||
                                 (LANES >= 40 && LANES <= 43) ||
                                 (LANES >= 54 && LANES <= 56);

  generate
    if (!LANES_ALLOWED) begin : lanes_refused
      $error("LANES = %0d misses the result latency bound", LANES);
    end
  endgenerate

  // Nets between units
  logic               armed;
  logic               core_idle;
  logic [7:0]         overrun_count;
  logic [7:0]         spacing_count;
  logic [7:0]         record_count;
  logic [7:0]         slip_count;
  logic               record_read_done;
  logic [63:0]        record_read_data;
  logic               fragment_start;
  logic               fragment_first;
  logic               marker_ignored;
  logic               tap_valid;
  logic [7:0]         tap_index;
  logic [23:0]        tap_i;
  logic [23:0]        tap_q;
  logic [31:0]        next_phase;
  logic [31:0]        next_freq;
  logic               back_ready;
  logic               record_full;
  logic               reset;
  logic               fabric_reset_n;
  logic               fabric_reset;
  logic               access_error;
  logic               access_command;
  logic               access_record;
  logic [31:0]        read_data;
  logic [9:0]         data_address;
  logic               register_write;
  logic               command_write;
  logic               command_error;
  logic               record_wait;
  logic               record_done;
  logic               record_error;
  logic [63:0]        record_data;
  logic               send_arm;
  logic               send_abort;
  logic               command_busy;
  logic               core_reset;
  logic               status_armed;
  logic [7:0]         status_record_count;
  logic [7:0]         status_overrun_count;
  logic [7:0]         status_spacing_count;
  logic [7:0]         status_slip_count;
  logic [5:0]         status_events;
  logic [6:0]         setting_code_length;
  logic [3:0]         setting_chip_length;
  logic [3:0]         setting_chip_on;
  logic [6:0]         setting_symbols;
  logic [9:0]         setting_window_offset;
  logic [23:0]        setting_spacing;
  logic [31:0]        setting_freq_seed;
  logic [24:0]        setting_noise_threshold;
  logic [7:0]         setting_peak_ratio;
  logic [5:0]         setting_search_back;
  logic [7:0]         setting_phase_gain;
  logic [7:0]         setting_freq_gain;
  logic [4:0]         setting_freq_shift;
  logic [15:0]        setting_slip_threshold;
  logic [253:0]       setting_code;
  logic               arm;
  logic               abort;
  logic [6:0]         cfg_code_length;
  logic [3:0]         cfg_chip_length;
  logic [3:0]         cfg_chip_on;
  logic [6:0]         cfg_symbols;
  logic [9:0]         cfg_window_offset;
  logic [23:0]        cfg_spacing;
  logic [31:0]        cfg_freq_seed;
  logic [24:0]        cfg_noise_threshold;
  logic [7:0]         cfg_peak_ratio;
  logic [5:0]         cfg_search_back;
  logic [7:0]         cfg_phase_gain;
  logic [7:0]         cfg_freq_gain;
  logic [4:0]         cfg_freq_shift;
  logic [15:0]        cfg_slip_threshold;
  logic [253:0]       cfg_code;
  logic               record_read;
  logic [6:0]         record_read_address;
  logic               marker_accept;
  logic               input_valid;
  logic [9:0]         sample_i;
  logic [9:0]         sample_q;
  logic               accumulate_valid;
  logic               accumulate_first;
  logic [9:0]         accumulate_position;
  logic               correlate_read;
  logic [8:0]         correlate_address;
  logic               correlate_first;
  logic               correlate_copy;
  logic               correlate_copy_first;
  logic               chain_ready;
  logic [LANES:0]     chain_enable;
  logic [LANES:0]     chain_negate;
  logic [3:0]         sym_read_enable;
  logic [6:0]         sym_read_address;
  logic [63:0]        sym_read_data0;
  logic [63:0]        sym_read_data1;
  logic [63:0]        sym_read_data2;
  logic [63:0]        sym_read_data3;
  logic [3:0]         sym_write_enable;
  logic [6:0]         sym_write_address;
  logic [63:0]        sym_write_data;
  logic               tap_write;
  logic [7:0]         tap_write_address;
  logic [63:0]        tap_write_data;
  logic               tap_read;
  logic [7:0]         tap_read_address;
  logic               tap_ram_enable;
  logic               tap_ram_write_enable;
  logic [7:0]         tap_ram_address;
  logic [63:0]        tap_ram_read_data;
  logic [63:0]        tap_word;
  logic               path_valid;
  logic               path_found;
  logic [7:0]         path_index;
  logic               result_start;
  logic               result_busy;
  logic [63:0]        record;
  logic [31:0]        prediction;
  logic               record_ram_enable;
  logic               record_ram_write_enable;
  logic [6:0]         record_ram_address;
  logic [63:0]        record_ram_read_data;

  cpt_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset     (reset)
  );

  // Fabric reset seen in the core

  cpt_sync u_fabric_reset_sync (
    .clk (clk),
    .d   (hresetn),
    .q   (fabric_reset_n)
  );

  assign fabric_reset = ~fabric_reset_n;

  // Slave to register file and crossings

  // Register file to crossings

  // Crossings to the core units

  cpt_ahb_slave u_ahb_slave (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .access_error   (access_error),
    .access_command (access_command),
    .access_record  (access_record),
    .read_data      (read_data),
    .data_address   (data_address),
    .register_write (register_write),
    .command_write  (command_write),
    .command_error  (command_error),
    .record_wait    (record_wait),
    .record_done    (record_done),
    .record_error   (record_error),
    .record_data    (record_data)
  );

  cpt_regs #(
    .LANES (LANES)
  ) u_regs (
    .hclk                    (hclk),
    .hresetn                 (hresetn),
    .scan_en                 (scan_en),
    .access_address          (ahb_haddr[11:2]),
    .access_write            (ahb_hwrite),
    .access_error            (access_error),
    .access_command          (access_command),
    .access_record           (access_record),
    .read_data               (read_data),
    .data_address            (data_address),
    .write_data              (ahb_hwdata),
    .register_write          (register_write),
    .command_write           (command_write),
    .command_error           (command_error),
    .send_arm                (send_arm),
    .send_abort              (send_abort),
    .command_busy            (command_busy),
    .core_reset              (core_reset),
    .status_armed            (status_armed),
    .status_record_count     (status_record_count),
    .status_overrun_count    (status_overrun_count),
    .status_spacing_count    (status_spacing_count),
    .status_slip_count       (status_slip_count),
    .status_events           (status_events),
    .setting_code_length     (setting_code_length),
    .setting_chip_length     (setting_chip_length),
    .setting_chip_on         (setting_chip_on),
    .setting_symbols         (setting_symbols),
    .setting_window_offset   (setting_window_offset),
    .setting_spacing         (setting_spacing),
    .setting_freq_seed       (setting_freq_seed),
    .setting_noise_threshold (setting_noise_threshold),
    .setting_peak_ratio      (setting_peak_ratio),
    .setting_search_back     (setting_search_back),
    .setting_phase_gain      (setting_phase_gain),
    .setting_freq_gain       (setting_freq_gain),
    .setting_freq_shift      (setting_freq_shift),
    .setting_slip_threshold  (setting_slip_threshold),
    .setting_code            (setting_code),
    .irq                     (irq)
  );

  cpt_cdc u_cdc (
    .hclk                    (hclk),
    .hresetn                 (hresetn),
    .scan_en                 (scan_en),
    .send_arm                (send_arm),
    .send_abort              (send_abort),
    .setting_code_length     (setting_code_length),
    .setting_chip_length     (setting_chip_length),
    .setting_chip_on         (setting_chip_on),
    .setting_symbols         (setting_symbols),
    .setting_window_offset   (setting_window_offset),
    .setting_spacing         (setting_spacing),
    .setting_freq_seed       (setting_freq_seed),
    .setting_noise_threshold (setting_noise_threshold),
    .setting_peak_ratio      (setting_peak_ratio),
    .setting_search_back     (setting_search_back),
    .setting_phase_gain      (setting_phase_gain),
    .setting_freq_gain       (setting_freq_gain),
    .setting_freq_shift      (setting_freq_shift),
    .setting_slip_threshold  (setting_slip_threshold),
    .setting_code            (setting_code),
    .command_busy            (command_busy),
    .core_reset              (core_reset),
    .status_armed            (status_armed),
    .status_record_count     (status_record_count),
    .status_overrun_count    (status_overrun_count),
    .status_spacing_count    (status_spacing_count),
    .status_slip_count       (status_slip_count),
    .status_events           (status_events),
    .record_wait             (record_wait),
    .record_index            (data_address[7:1]),
    .record_done             (record_done),
    .record_error            (record_error),
    .record_data             (record_data),
    .clk                     (clk),
    .reset                   (reset),
    .fabric_reset            (fabric_reset),
    .armed                   (armed),
    .core_idle               (core_idle),
    .record_count            (record_count),
    .overrun_count           (overrun_count),
    .spacing_count           (spacing_count),
    .slip_count              (slip_count),
    .arm                     (arm),
    .abort                   (abort),
    .cfg_code_length         (cfg_code_length),
    .cfg_chip_length         (cfg_chip_length),
    .cfg_chip_on             (cfg_chip_on),
    .cfg_symbols             (cfg_symbols),
    .cfg_window_offset       (cfg_window_offset),
    .cfg_spacing             (cfg_spacing),
    .cfg_freq_seed           (cfg_freq_seed),
    .cfg_noise_threshold     (cfg_noise_threshold),
    .cfg_peak_ratio          (cfg_peak_ratio),
    .cfg_search_back         (cfg_search_back),
    .cfg_phase_gain          (cfg_phase_gain),
    .cfg_freq_gain           (cfg_freq_gain),
    .cfg_freq_shift          (cfg_freq_shift),
    .cfg_slip_threshold      (cfg_slip_threshold),
    .cfg_code                (cfg_code),
    .record_read             (record_read),
    .record_read_address     (record_read_address),
    .record_read_done        (record_read_done),
    .record_read_data        (record_read_data)
  );

  cpt_fragment_ctrl #(
    .LANES (LANES)
  ) u_fragment_ctrl (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .arm                  (arm),
    .abort                (abort),
    .fabric_reset         (fabric_reset),
    .cfg_code_length      (cfg_code_length),
    .cfg_chip_length      (cfg_chip_length),
    .cfg_symbols          (cfg_symbols),
    .cfg_spacing          (cfg_spacing),
    .rx_valid             (rx_valid),
    .rx_frag              (rx_frag),
    .input_valid          (input_valid),
    .back_ready           (back_ready),
    .record_full          (record_full),
    .chain_ready          (chain_ready),
    .marker_accept        (marker_accept),
    .armed                (armed),
    .core_idle            (core_idle),
    .overrun_count        (overrun_count),
    .spacing_count        (spacing_count),
    .fragment_start       (fragment_start),
    .fragment_first       (fragment_first),
    .marker_ignored       (marker_ignored),
    .accumulate_valid     (accumulate_valid),
    .accumulate_first     (accumulate_first),
    .accumulate_position  (accumulate_position),
    .correlate_read       (correlate_read),
    .correlate_address    (correlate_address),
    .correlate_first      (correlate_first),
    .correlate_copy       (correlate_copy),
    .correlate_copy_first (correlate_copy_first)
  );

  // Derotator, input register at the west pins, output register at the east pins
  cpt_derotator u_derotator (
    .clk           (clk),
    .reset         (reset),
    .rx_i          (rx_i),
    .rx_q          (rx_q),
    .rx_valid      (rx_valid),
    .rx_frag       (rx_frag),
    .marker_accept (marker_accept),
    .next_phase    (next_phase),
    .next_freq     (next_freq),
    .input_valid   (input_valid),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .str_i         (str_i),
    .str_q         (str_q),
    .str_valid     (str_valid),
    .str_frag      (str_frag)
  );

  // Symbol accumulator, owns the symbol RAM ports
  cpt_symbol_accumulator u_symbol_accumulator (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .accumulate_valid    (accumulate_valid),
    .accumulate_first    (accumulate_first),
    .accumulate_position (accumulate_position),
    .sample_i            (sample_i),
    .sample_q            (sample_q),
    .correlate_read      (correlate_read),
    .correlate_address   (correlate_address),
    .sym_read_enable     (sym_read_enable),
    .sym_read_address    (sym_read_address),
    .sym_read_data0      (sym_read_data0),
    .sym_read_data1      (sym_read_data1),
    .sym_read_data2      (sym_read_data2),
    .sym_read_data3      (sym_read_data3),
    .sym_write_enable    (sym_write_enable),
    .sym_write_address   (sym_write_address),
    .sym_write_data      (sym_write_data)
  );

  // Code sequencer
  cpt_code_sequencer #(
    .LANES (LANES)
  ) u_code_sequencer (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .arm               (arm),
    .cfg_code_length   (cfg_code_length),
    .cfg_chip_length   (cfg_chip_length),
    .cfg_chip_on       (cfg_chip_on),
    .cfg_window_offset (cfg_window_offset),
    .cfg_code          (cfg_code),
    .correlate_read    (correlate_read),
    .correlate_first   (correlate_first),
    .chain_ready       (chain_ready),
    .chain_enable      (chain_enable),
    .chain_negate      (chain_negate)
  );

  // Correlator, feed register beside the symbol RAMs
  cpt_correlator #(
    .LANES (LANES)
  ) u_correlator (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .correlate_read       (correlate_read),
    .correlate_bank       (correlate_address[8:7]),
    .correlate_first      (correlate_first),
    .correlate_copy       (correlate_copy),
    .correlate_copy_first (correlate_copy_first),
    .sym_read_data0       (sym_read_data0),
    .sym_read_data1       (sym_read_data1),
    .sym_read_data2       (sym_read_data2),
    .sym_read_data3       (sym_read_data3),
    .chain_enable         (chain_enable),
    .chain_negate         (chain_negate),
    .tap_valid            (tap_valid),
    .tap_index            (tap_index),
    .tap_i                (tap_i),
    .tap_q                (tap_q)
  );

  // Symbol RAMs, words 0 to 127, 128 to 255, 256 to 383, 384 to 507
  cpt_sram_1r1w_128x64 u_sym_ram0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (sym_read_enable[0]),
    .read_address  (sym_read_address),
    .read_data     (sym_read_data0),
    .write_enable  (sym_write_enable[0]),
    .write_address (sym_write_address),
    .write_data    (sym_write_data)
  );

  cpt_sram_1r1w_128x64 u_sym_ram1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (sym_read_enable[1]),
    .read_address  (sym_read_address),
    .read_data     (sym_read_data1),
    .write_enable  (sym_write_enable[1]),
    .write_address (sym_write_address),
    .write_data    (sym_write_data)
  );

  cpt_sram_1r1w_128x64 u_sym_ram2 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (sym_read_enable[2]),
    .read_address  (sym_read_address),
    .read_data     (sym_read_data2),
    .write_enable  (sym_write_enable[2]),
    .write_address (sym_write_address),
    .write_data    (sym_write_data)
  );

  cpt_sram_1r1w_128x64 u_sym_ram3 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (sym_read_enable[3]),
    .read_address  (sym_read_address),
    .read_data     (sym_read_data3),
    .write_enable  (sym_write_enable[3]),
    .write_address (sym_write_address),
    .write_data    (sym_write_data)
  );

  cpt_cordic u_cordic (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .tap_valid         (tap_valid),
    .tap_index         (tap_index),
    .tap_i             (tap_i),
    .tap_q             (tap_q),
    .tap_write         (tap_write),
    .tap_write_address (tap_write_address),
    .tap_write_data    (tap_write_data)
  );

  cpt_first_path u_first_path (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .fragment_start       (fragment_start),
    .tap_valid            (tap_valid),
    .tap_index            (tap_index),
    .tap_i                (tap_i),
    .tap_q                (tap_q),
    .cfg_noise_threshold  (cfg_noise_threshold),
    .cfg_peak_ratio       (cfg_peak_ratio),
    .cfg_search_back      (cfg_search_back),
    .tap_write            (tap_write),
    .tap_write_address    (tap_write_address),
    .tap_read             (tap_read),
    .tap_read_address     (tap_read_address),
    .tap_ram_enable       (tap_ram_enable),
    .tap_ram_write_enable (tap_ram_write_enable),
    .tap_ram_address      (tap_ram_address),
    .tap_ram_read_data    (tap_ram_read_data),
    .tap_word             (tap_word),
    .path_valid           (path_valid),
    .path_found           (path_found),
    .path_index           (path_index)
  );

  cpt_sram_sp_256x64 u_tap_ram (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (tap_ram_enable),
    .write_enable (tap_ram_write_enable),
    .address      (tap_ram_address),
    .write_data   (tap_write_data),
    .read_data    (tap_ram_read_data)
  );

  cpt_phase_tracker u_phase_tracker (
    .clk                     (clk),
    .reset                   (reset),
    .scan_en                 (scan_en),
    .arm                     (arm),
    .fragment_start          (fragment_start),
    .marker_ignored          (marker_ignored),
    .cfg_freq_seed           (cfg_freq_seed),
    .cfg_spacing             (cfg_spacing),
    .cfg_phase_gain          (cfg_phase_gain),
    .cfg_freq_gain           (cfg_freq_gain),
    .cfg_freq_shift          (cfg_freq_shift),
    .cfg_slip_threshold      (cfg_slip_threshold),
    .path_valid              (path_valid),
    .path_found              (path_found),
    .path_index              (path_index),
    .tap_word                (tap_word),
    .result_busy             (result_busy),
    .result_start            (result_start),
    .record                  (record),
    .prediction              (prediction),
    .next_phase              (next_phase),
    .next_freq               (next_freq),
    .back_ready              (back_ready),
    .record_full             (record_full),
    .record_count            (record_count),
    .slip_count              (slip_count),
    .record_ram_enable       (record_ram_enable),
    .record_ram_write_enable (record_ram_write_enable),
    .record_ram_address      (record_ram_address),
    .record_ram_read_data    (record_ram_read_data),
    .record_read             (record_read),
    .record_read_address     (record_read_address),
    .record_read_done        (record_read_done),
    .record_read_data        (record_read_data)
  );

  cpt_sram_sp_128x64 u_rec_ram (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (record_ram_enable),
    .write_enable (record_ram_write_enable),
    .address      (record_ram_address),
    .write_data   (record),
    .read_data    (record_ram_read_data)
  );

  cpt_result_port u_result_port (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .result_start     (result_start),
    .record           (record),
    .prediction       (prediction),
    .frequency        (next_freq),
    .tap_read         (tap_read),
    .tap_read_address (tap_read_address),
    .tap_word         (tap_word),
    .result_busy      (result_busy),
    .res_valid        (res_valid),
    .res_data         (res_data),
    .res_last         (res_last),
    .res_ready        (res_ready)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
