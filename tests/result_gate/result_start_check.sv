// Result start proof

// Crossings, fragment control, tracker and result port with free inputs around them
// The settings reach the core units straight from free inputs, which covers every value
// that the command crossing can load.
module result_start_top #(
  parameter int LANES = 35
) (
  input  logic         clk,
  input  logic         hclk,
  input  logic         reset,
  input  logic         hresetn,
  input  logic         scan_en,
  input  logic         send_arm,
  input  logic         send_abort,
  input  logic [417:0] settings,
  input  logic         record_wait,
  input  logic [6:0]   record_index,
  input  logic         fabric_reset,
  input  logic [6:0]  cfg_code_length,
  input  logic [3:0]  cfg_chip_length,
  input  logic [6:0]  cfg_symbols,
  input  logic [23:0] cfg_spacing,
  input  logic [31:0] cfg_freq_seed,
  input  logic [7:0]  cfg_phase_gain,
  input  logic [7:0]  cfg_freq_gain,
  input  logic [4:0]  cfg_freq_shift,
  input  logic [15:0] cfg_slip_threshold,
  input  logic        rx_valid,
  input  logic        rx_frag,
  input  logic        input_valid,
  input  logic        chain_ready,
  input  logic        path_valid,
  input  logic        path_found,
  input  logic [7:0]  path_index,
  input  logic [63:0] tap_word,
  input  logic [63:0] record_ram_read_data,
  input  logic        res_ready,
  output logic        res_valid,
  output logic [63:0] res_data,
  output logic        res_last
);

  logic        arm;
  logic        abort;
  logic        armed;
  logic        core_idle;
  logic [7:0]  record_count;
  logic [7:0]  overrun_count;
  logic [7:0]  spacing_count;
  logic [7:0]  slip_count;
  logic        record_read;
  logic [6:0]  record_read_address;
  logic        record_read_done;
  logic [63:0] record_read_data;
  logic        back_ready;
  logic        record_full;
  logic        fragment_start;
  logic        marker_ignored;
  logic        result_busy;
  logic        result_start;
  logic [63:0] record;
  logic [31:0] prediction;
  logic [31:0] next_freq;

  cpt_cdc u_cdc (
    .hclk, .hresetn, .send_arm, .send_abort,
    .setting_code_length (settings[417:411]), .setting_chip_length (settings[410:407]),
    .setting_chip_on (settings[406:403]), .setting_symbols (settings[402:396]),
    .setting_window_offset (settings[395:386]), .setting_spacing (settings[385:362]),
    .setting_freq_seed (settings[361:330]), .setting_noise_threshold (settings[329:305]),
    .setting_peak_ratio (settings[304:297]), .setting_search_back (settings[296:291]),
    .setting_phase_gain (settings[290:283]), .setting_freq_gain (settings[282:275]),
    .setting_freq_shift (settings[274:270]), .setting_slip_threshold (settings[269:254]),
    .setting_code (settings[253:0]), .command_busy (), .core_reset (), .status_armed (),
    .status_record_count (), .status_overrun_count (), .status_spacing_count (),
    .status_slip_count (), .status_events (), .record_wait, .record_index, .record_done (),
    .record_error (), .record_data (), .clk, .reset, .fabric_reset, .armed, .core_idle,
    .record_count, .overrun_count, .spacing_count, .slip_count, .arm, .abort,
    .cfg_code_length (), .cfg_chip_length (), .cfg_chip_on (), .cfg_symbols (),
    .cfg_window_offset (), .cfg_spacing (), .cfg_freq_seed (), .cfg_noise_threshold (),
    .cfg_peak_ratio (), .cfg_search_back (), .cfg_phase_gain (), .cfg_freq_gain (),
    .cfg_freq_shift (), .cfg_slip_threshold (), .cfg_code (), .record_read,
    .record_read_address, .record_read_done, .record_read_data
  );

  cpt_fragment_ctrl #(.LANES(LANES)) u_ctrl (
    .clk, .reset, .arm, .abort, .fabric_reset, .cfg_code_length, .cfg_chip_length, .cfg_symbols,
    .cfg_spacing, .rx_valid, .rx_frag, .input_valid, .back_ready, .record_full, .chain_ready,
    .marker_accept (), .armed, .core_idle, .overrun_count, .spacing_count,
    .fragment_start, .fragment_first (), .marker_ignored, .accumulate_valid (),
    .accumulate_first (), .accumulate_position (), .correlate_read (), .correlate_address (),
    .correlate_first (), .correlate_copy (), .correlate_copy_first ()
  );

  cpt_phase_tracker u_tracker (
    .clk, .reset, .scan_en, .arm, .fragment_start, .marker_ignored, .cfg_freq_seed, .cfg_spacing,
    .cfg_phase_gain, .cfg_freq_gain, .cfg_freq_shift, .cfg_slip_threshold, .path_valid,
    .path_found, .path_index, .tap_word, .result_busy, .result_start, .record, .prediction,
    .next_phase (), .next_freq, .back_ready, .record_full, .record_count, .slip_count,
    .record_ram_enable (), .record_ram_write_enable (), .record_ram_address (),
    .record_ram_read_data, .record_read, .record_read_address, .record_read_done,
    .record_read_data
  );

  cpt_result_port u_port (
    .clk, .reset, .scan_en, .result_start, .record, .prediction, .frequency (next_freq),
    .tap_read (), .tap_read_address (), .tap_word, .result_busy, .res_valid, .res_data,
    .res_last, .res_ready
  );

  // Check the start against the flag
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) reset_seen <= 1'b1;
  end

  always_comb begin

    // Keep the functional mode
    assume (!scan_en);

    if (reset_seen) begin

      // A result starts only while the port is not busy
      assert (!result_start || !result_busy);

      // Keep fragments and results apart (tracker state 0 is IDLE)
      assert (u_tracker.state == 3'd0 || !result_busy);
      assert (!u_ctrl.marker_ready || (u_tracker.state == 3'd0 && !result_busy && !u_ctrl.busy));
      assert (!fragment_start || (u_tracker.state == 3'd0 && !result_busy
                                  && u_ctrl.busy && !u_ctrl.marker_ready));
      assert (!fragment_start || !(u_ctrl.accumulating || u_ctrl.correlate_pending
                                   || u_ctrl.correlating));
      assert (!u_ctrl.core_idle || (u_tracker.state == 3'd0 && !u_ctrl.busy && !result_busy));
      assert (!arm || (u_tracker.state == 3'd0 && !result_busy));
      assert (!(u_ctrl.accumulating || u_ctrl.correlate_pending || u_ctrl.correlating)
              || u_ctrl.busy);
      assert (!u_ctrl.accumulate_valid || u_ctrl.accumulating);
      assert (!u_ctrl.accumulating || !(u_ctrl.correlate_pending || u_ctrl.correlating));
      assert (!(u_ctrl.correlate_pending && u_ctrl.correlating));
    end
  end

endmodule
