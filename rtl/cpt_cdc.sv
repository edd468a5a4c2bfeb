// Clock-domain crossings

module cpt_cdc (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         scan_en,
  input  logic         send_arm,
  input  logic         send_abort,
  input  logic [6:0]   setting_code_length,
  input  logic [3:0]   setting_chip_length,
  input  logic [3:0]   setting_chip_on,
  input  logic [6:0]   setting_symbols,
  input  logic [9:0]   setting_window_offset,
  input  logic [23:0]  setting_spacing,
  input  logic [31:0]  setting_freq_seed,
  input  logic [24:0]  setting_noise_threshold,
  input  logic [7:0]   setting_peak_ratio,
  input  logic [5:0]   setting_search_back,
  input  logic [7:0]   setting_phase_gain,
  input  logic [7:0]   setting_freq_gain,
  input  logic [4:0]   setting_freq_shift,
  input  logic [15:0]  setting_slip_threshold,
  input  logic [253:0] setting_code,
  output logic         command_busy,
  output logic         core_reset,
  output logic         status_armed,
  output logic [7:0]   status_record_count,
  output logic [7:0]   status_overrun_count,
  output logic [7:0]   status_spacing_count,
  output logic [7:0]   status_slip_count,
  output logic [5:0]   status_events,
  input  logic         record_wait,
  input  logic [6:0]   record_index,
  output logic         record_done,
  output logic         record_error,
  output logic [63:0]  record_data,
  input  logic         clk,
  input  logic         reset,
  input  logic         fabric_reset,
  input  logic         armed,
  input  logic         core_idle,
  input  logic [7:0]   record_count,
  input  logic [7:0]   overrun_count,
  input  logic [7:0]   spacing_count,
  input  logic [7:0]   slip_count,
  output logic         arm,
  output logic         abort,
  output logic [6:0]   cfg_code_length,
  output logic [3:0]   cfg_chip_length,
  output logic [3:0]   cfg_chip_on,
  output logic [6:0]   cfg_symbols,
  output logic [9:0]   cfg_window_offset,
  output logic [23:0]  cfg_spacing,
  output logic [31:0]  cfg_freq_seed,
  output logic [24:0]  cfg_noise_threshold,
  output logic [7:0]   cfg_peak_ratio,
  output logic [5:0]   cfg_search_back,
  output logic [7:0]   cfg_phase_gain,
  output logic [7:0]   cfg_freq_gain,
  output logic [4:0]   cfg_freq_shift,
  output logic [15:0]  cfg_slip_threshold,
  output logic [253:0] cfg_code,
  output logic         record_read,
  output logic [6:0]   record_read_address,
  input  logic         record_read_done,
  input  logic [63:0]  record_read_data
);

  localparam int SETTINGS_WIDTH = 418;
  localparam int STATUS_WIDTH = 34;

  logic                      command_request;
  logic                      command_request_sync;
  logic                      command_acknowledge;
  logic                      command_acknowledge_sync;
  logic                      command_is_abort;
  logic [SETTINGS_WIDTH-1:0] command_settings;
  logic                      command_take;
  logic                      command_load;
  logic                      status_request;
  logic                      status_request_sync;
  logic                      status_acknowledge;
  logic                      status_acknowledge_sync;
  logic                      status_ready;
  logic                      status_capture;
  logic [STATUS_WIDTH-1:0]   status_payload;
  logic                      train_parity;
  logic                      status_parity;
  logic                      status_taken;
  logic                      previous_armed;
  logic [7:0]                previous_record_count;
  logic [7:0]                previous_overrun_count;
  logic [7:0]                previous_spacing_count;
  logic [7:0]                previous_slip_count;
  logic                      previous_parity;
  logic                      previous_taken;
  logic                      new_train;
  logic [7:0]                base_record_count;
  logic [7:0]                base_overrun_count;
  logic [7:0]                base_spacing_count;
  logic [7:0]                base_slip_count;
  logic                      record_request;
  logic                      record_request_sync;
  logic                      record_acknowledge;
  logic                      record_acknowledge_sync;
  logic                      record_launch;
  logic [6:0]                record_address;
  logic                      record_take;
  logic                      record_reading;
  logic                      record_abandoned;
  logic                      record_return;
  logic [63:0]               record_payload;
  logic                      command_send;
  logic                      command_clock;
  logic                      settings_clock;
  logic                      status_load;
  logic                      status_clock;
  logic                      record_address_clock;
  logic                      record_take_clock;
  logic                      record_return_clock;

  // Synchronize the controls
  cpt_sync u_command_request_sync (
    .clk (clk),
    .d   (command_request),
    .q   (command_request_sync)
  );

  cpt_sync u_command_acknowledge_sync (
    .clk (hclk),
    .d   (command_acknowledge),
    .q   (command_acknowledge_sync)
  );

  cpt_sync u_status_request_sync (
    .clk (hclk),
    .d   (status_request),
    .q   (status_request_sync)
  );

  cpt_sync u_status_acknowledge_sync (
    .clk (clk),
    .d   (status_acknowledge),
    .q   (status_acknowledge_sync)
  );

  cpt_sync u_record_request_sync (
    .clk (clk),
    .d   (record_request),
    .q   (record_request_sync)
  );

  cpt_sync u_record_acknowledge_sync (
    .clk (hclk),
    .d   (record_acknowledge),
    .q   (record_acknowledge_sync)
  );

  cpt_sync u_core_reset_sync (
    .clk (hclk),
    .d   (reset),
    .q   (core_reset)
  );

  // Send the command
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      command_request <= 1'b0;
    end else if (send_arm || send_abort) begin
      command_request <= 1'b1;
    end else if (command_acknowledge_sync || core_reset) begin
      command_request <= 1'b0;
    end
  end

  // Hold the command payload
  // The holding registers of every crossing are clocked only when they load. The synchronizer stages and
  // the handshake registers stay on the free clock.
  assign command_send = send_arm | send_abort;

  cpt_clock_gate u_command_gate (
    .clk         (hclk),
    .enable      (command_send),
    .test_enable (scan_en),
    .gated_clk   (command_clock)
  );

  always_ff @(posedge command_clock) begin
    if (command_send) begin
      command_is_abort <= send_abort;
    end
    if (send_arm) begin
      command_settings <= {setting_code_length, setting_chip_length, setting_chip_on, setting_symbols,
                           setting_window_offset, setting_spacing, setting_freq_seed,
                           setting_noise_threshold, setting_peak_ratio, setting_search_back,
                           setting_phase_gain, setting_freq_gain, setting_freq_shift,
                           setting_slip_threshold, setting_code};
    end
  end

  assign command_busy = command_request | command_acknowledge_sync;

  // Take the command in the core
  // An abort and an arm while armed are taken at once. An arm from the
  // disarmed state waits until the core is idle.
  assign command_take = command_request_sync & ~command_acknowledge & ~fabric_reset
                      & (command_is_abort | armed | core_idle);
  assign command_load = command_take & ~command_is_abort & ~armed;

  always_ff @(posedge clk) begin
    if (reset) begin
      command_acknowledge <= 1'b0;
      arm <= 1'b0;
      abort <= 1'b0;
    end else begin
      command_acknowledge <= command_request_sync & (command_acknowledge | command_take);
      arm <= command_load;
      abort <= command_take & command_is_abort;
    end
  end

  // Load the core settings
  cpt_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (command_load),
    .test_enable (scan_en),
    .gated_clk   (settings_clock)
  );

  always_ff @(posedge settings_clock) begin
    if (command_load) begin
      {cfg_code_length, cfg_chip_length, cfg_chip_on, cfg_symbols,
       cfg_window_offset, cfg_spacing, cfg_freq_seed,
       cfg_noise_threshold, cfg_peak_ratio, cfg_search_back,
       cfg_phase_gain, cfg_freq_gain, cfg_freq_shift,
       cfg_slip_threshold, cfg_code} <= command_settings;
    end
  end

  // Repeat the status request
  always_ff @(posedge clk) begin
    if (reset) begin
      status_request <= 1'b0;
    end else begin
      status_request <= ~status_acknowledge_sync & ~fabric_reset;
    end
  end

  // Mark each train
  // The parity flips at the edge at which the core takes an arm and clears its counts, so every payload
  // tells the fabric which train its counts belong to. Two arms take at least two command handshakes, more
  // than one snapshot interval, so one bit is enough.
  always_ff @(posedge clk) begin
    if (reset) begin
      train_parity <= 1'b0;
    end else begin
      train_parity <= train_parity ^ arm;
    end
  end

  // Hold the status payload
  // The payload is not loaded during the core reset, because the fabric may
  // still see the request from before the reset and capture it.
  assign status_load = ~reset & ~status_request & ~status_acknowledge_sync & ~fabric_reset;

  cpt_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (status_load),
    .test_enable (scan_en),
    .gated_clk   (status_clock)
  );

  always_ff @(posedge status_clock) begin
    if (status_load) begin
      status_payload <= {train_parity, armed, record_count, overrun_count, spacing_count, slip_count};
    end
  end

  // Acknowledge the status
  // After a fabric reset the request is taken only once it has been seen low,
  // because a request still high from before the reset may meet a payload
  // that the core is rewriting.
  assign status_capture = status_request_sync & ~status_acknowledge & status_ready;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      status_acknowledge <= 1'b0;
      status_ready <= 1'b0;
    end else begin
      status_acknowledge <= status_request_sync & (status_acknowledge | status_capture);
      status_ready <= status_ready | ~status_request_sync;
    end
  end

  // Keep the status snapshot
  always_ff @(posedge hclk) begin
    if (!hresetn || core_reset) begin
      {status_parity, status_armed, status_record_count, status_overrun_count, status_spacing_count,
       status_slip_count} <= '0;
      status_taken <= 1'b0;
    end else if (status_capture) begin
      {status_parity, status_armed, status_record_count, status_overrun_count, status_spacing_count,
       status_slip_count} <= status_payload;
      status_taken <= 1'b1;
    end
  end

  // Compare with the previous snapshot
  // These registers need no reset, because hresetn stays low for at least two
  // cycles and clears them through the snapshot.
  always_ff @(posedge hclk) begin
    previous_parity <= status_parity;
    previous_taken <= status_taken;
    previous_armed <= status_armed;
    previous_record_count <= status_record_count;
    previous_overrun_count <= status_overrun_count;
    previous_spacing_count <= status_spacing_count;
    previous_slip_count <= status_slip_count;
  end

  // Compare a new train's counts with zero
  // A capture whose parity differs from the previous capture's is the first of a train that the core armed in
  // between, and the previous train ended before that arm. A cleared snapshot and the first capture after it
  // are compared as they stand, so a reset starts no train.
  assign new_train = status_taken & previous_taken & (status_parity ^ previous_parity);
  assign base_record_count = new_train ? 8'd0 : previous_record_count;
  assign base_overrun_count = new_train ? 8'd0 : previous_overrun_count;
  assign base_spacing_count = new_train ? 8'd0 : previous_spacing_count;
  assign base_slip_count = new_train ? 8'd0 : previous_slip_count;

  assign status_events[0] = status_record_count > base_record_count;
  assign status_events[1] = status_overrun_count > base_overrun_count;
  assign status_events[2] = status_spacing_count > base_spacing_count;
  assign status_events[3] = status_slip_count > base_slip_count;
  assign status_events[4] = new_train ? previous_armed | ~status_armed : previous_armed & ~status_armed;
  // The record space is full once the count reaches 128, the only count with bit 7 set.
  assign status_events[5] = status_record_count[7] & ~base_record_count[7];

  // Request the record
  assign record_launch = record_wait & ~record_request & ~record_acknowledge_sync & ~core_reset;
  assign record_done = record_wait & record_request & record_acknowledge_sync;
  assign record_error = record_wait & core_reset & ~record_done;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      record_request <= 1'b0;
    end else begin
      record_request <= record_launch | (record_request & ~record_acknowledge_sync & ~core_reset);
    end
  end

  cpt_clock_gate u_record_address_gate (
    .clk         (hclk),
    .enable      (record_launch),
    .test_enable (scan_en),
    .gated_clk   (record_address_clock)
  );

  always_ff @(posedge record_address_clock) begin
    if (record_launch) begin
      record_address <= record_index;
    end
  end

  assign record_data = record_payload;

  // Read the record in the core
  // A read that is under way when the fabric enters reset still waits for its
  // data, so that the next request cannot meet a late record_read_done, but it
  // is not acknowledged.
  assign record_take = record_request_sync & ~record_acknowledge & ~record_reading & ~fabric_reset;
  assign record_return = record_reading & record_read_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      record_read <= 1'b0;
      record_reading <= 1'b0;
      record_abandoned <= 1'b0;
      record_acknowledge <= 1'b0;
    end else begin
      record_read <= record_take;
      record_reading <= record_take | (record_reading & ~record_read_done);
      record_abandoned <= record_reading & ~record_read_done & (record_abandoned | fabric_reset);
      record_acknowledge <= record_request_sync
                          & (record_acknowledge | (record_return & ~record_abandoned & ~fabric_reset));
    end
  end

  cpt_clock_gate u_record_take_gate (
    .clk         (clk),
    .enable      (record_take),
    .test_enable (scan_en),
    .gated_clk   (record_take_clock)
  );

  cpt_clock_gate u_record_return_gate (
    .clk         (clk),
    .enable      (record_return),
    .test_enable (scan_en),
    .gated_clk   (record_return_clock)
  );

  always_ff @(posedge record_take_clock) begin
    if (record_take) begin
      record_read_address <= record_address;
    end
  end

  always_ff @(posedge record_return_clock) begin
    if (record_return) begin
      record_payload <= record_read_data;
    end
  end

endmodule
