// Register file

module cpt_regs #(
  parameter int LANES = 40
) (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         scan_en,
  input  logic [9:0]   access_address,
  input  logic         access_write,
  output logic         access_error,
  output logic         access_command,
  output logic         access_record,
  output logic [31:0]  read_data,
  input  logic [9:0]   data_address,
  input  logic [31:0]  write_data,
  input  logic         register_write,
  input  logic         command_write,
  output logic         command_error,
  output logic         send_arm,
  output logic         send_abort,
  input  logic         command_busy,
  input  logic         core_reset,
  input  logic         status_armed,
  input  logic [7:0]   status_record_count,
  input  logic [7:0]   status_overrun_count,
  input  logic [7:0]   status_spacing_count,
  input  logic [7:0]   status_slip_count,
  input  logic [5:0]   status_events,
  output logic [6:0]   setting_code_length,
  output logic [3:0]   setting_chip_length,
  output logic [3:0]   setting_chip_on,
  output logic [6:0]   setting_symbols,
  output logic [9:0]   setting_window_offset,
  output logic [23:0]  setting_spacing,
  output logic [31:0]  setting_freq_seed,
  output logic [24:0]  setting_noise_threshold,
  output logic [7:0]   setting_peak_ratio,
  output logic [5:0]   setting_search_back,
  output logic [7:0]   setting_phase_gain,
  output logic [7:0]   setting_freq_gain,
  output logic [4:0]   setting_freq_shift,
  output logic [15:0]  setting_slip_threshold,
  output logic [253:0] setting_code,
  output logic         irq
);

  // Map the word addresses
  localparam logic [9:0] ADDRESS_CTRL            = 10'h000;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE      = 10'h001;
  localparam logic [9:0] ADDRESS_IRQ_STATUS      = 10'h002;
  localparam logic [9:0] ADDRESS_STATUS          = 10'h003;
  localparam logic [9:0] ADDRESS_EVENTS          = 10'h004;
  localparam logic [9:0] ADDRESS_CONFIG          = 10'h005;
  localparam logic [9:0] ADDRESS_CODE_LENGTH     = 10'h008;
  localparam logic [9:0] ADDRESS_CHIP_LENGTH     = 10'h009;
  localparam logic [9:0] ADDRESS_CHIP_ON         = 10'h00A;
  localparam logic [9:0] ADDRESS_SYMBOLS         = 10'h00B;
  localparam logic [9:0] ADDRESS_WINDOW_OFFSET   = 10'h00C;
  localparam logic [9:0] ADDRESS_SPACING         = 10'h00D;
  localparam logic [9:0] ADDRESS_FREQ_SEED       = 10'h00E;
  localparam logic [9:0] ADDRESS_NOISE_THRESHOLD = 10'h00F;
  localparam logic [9:0] ADDRESS_PEAK_RATIO      = 10'h010;
  localparam logic [9:0] ADDRESS_SEARCH_BACK     = 10'h011;
  localparam logic [9:0] ADDRESS_GAINS           = 10'h012;
  localparam logic [9:0] ADDRESS_SLIP_THRESHOLD  = 10'h013;
  localparam logic [6:0] ADDRESS_CODE            = 7'h04;
  localparam logic [1:0] ADDRESS_RECORD          = 2'b01;

  logic [5:0]   irq_enable;
  logic [5:0]   irq_status;
  logic [5:0]   irq_enable_next;
  logic [5:0]   irq_status_next;
  logic [5:0]   irq_clear;
  logic [6:0]   code_length_next;
  logic [3:0]   chip_length_next;
  logic [3:0]   chip_on_next;
  logic [6:0]   symbols_next;
  logic [9:0]   window_offset_next;
  logic [23:0]  spacing_next;
  logic [31:0]  freq_seed_next;
  logic [24:0]  noise_threshold_next;
  logic [7:0]   peak_ratio_next;
  logic [5:0]   search_back_next;
  logic [7:0]   phase_gain_next;
  logic [7:0]   freq_gain_next;
  logic [4:0]   freq_shift_next;
  logic [15:0]  slip_threshold_next;
  logic [253:0] code_next;
  logic         access_mapped;
  logic         access_read_only;
  logic         record_unwritten;
  logic [10:0]  symbol_length;
  logic         settings_valid;
  logic         ctrl_arm;
  logic         ctrl_abort;
  logic         settings_load;
  logic         settings_clock;

  // Merge the data-phase write
  always_comb begin
    irq_enable_next = irq_enable;
    irq_clear = 6'd0;
    code_length_next = setting_code_length;
    chip_length_next = setting_chip_length;
    chip_on_next = setting_chip_on;
    symbols_next = setting_symbols;
    window_offset_next = setting_window_offset;
    spacing_next = setting_spacing;
    freq_seed_next = setting_freq_seed;
    noise_threshold_next = setting_noise_threshold;
    peak_ratio_next = setting_peak_ratio;
    search_back_next = setting_search_back;
    phase_gain_next = setting_phase_gain;
    freq_gain_next = setting_freq_gain;
    freq_shift_next = setting_freq_shift;
    slip_threshold_next = setting_slip_threshold;
    code_next = setting_code;
    if (register_write) begin
      case (data_address)
        ADDRESS_IRQ_ENABLE: irq_enable_next = write_data[5:0];
        ADDRESS_IRQ_STATUS: irq_clear = write_data[5:0];
        ADDRESS_CODE_LENGTH: code_length_next = write_data[6:0];
        ADDRESS_CHIP_LENGTH: chip_length_next = write_data[3:0];
        ADDRESS_CHIP_ON: chip_on_next = write_data[3:0];
        ADDRESS_SYMBOLS: symbols_next = write_data[6:0];
        ADDRESS_WINDOW_OFFSET: window_offset_next = write_data[9:0];
        ADDRESS_SPACING: spacing_next = write_data[23:0];
        ADDRESS_FREQ_SEED: freq_seed_next = write_data;
        ADDRESS_NOISE_THRESHOLD: noise_threshold_next = write_data[24:0];
        ADDRESS_PEAK_RATIO: peak_ratio_next = write_data[7:0];
        ADDRESS_SEARCH_BACK: search_back_next = write_data[5:0];
        ADDRESS_GAINS: begin
          phase_gain_next = write_data[7:0];
          freq_gain_next = write_data[15:8];
          freq_shift_next = write_data[20:16];
        end
        ADDRESS_SLIP_THRESHOLD: slip_threshold_next = write_data[15:0];
        default: begin
        end
      endcase
      if (data_address[9:3] == ADDRESS_CODE) begin
        for (int word = 0; word < 7; word++) begin
          if (data_address[2:0] == 3'(word)) begin
            code_next[32*word +: 32] = write_data;
          end
        end
        if (data_address[2:0] == 3'd7) begin
          code_next[253:224] = write_data[29:0];
        end
      end
    end
  end

  // Set and clear the interrupt events
  assign irq_status_next = (irq_status & ~irq_clear) | status_events;

  // Store the interrupt registers
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      irq_enable <= 6'd0;
      irq_status <= 6'd0;
      irq <= 1'b0;
    end else begin
      irq_enable <= irq_enable_next;
      irq_status <= irq_status_next;
      irq <= |(irq_status_next & irq_enable_next);
    end
  end

  // Store the settings
  // The settings change only on a register write or the reset, so their clock runs only then.
  assign settings_load = !hresetn || register_write;

  cpt_clock_gate u_settings_gate (
    .clk         (hclk),
    .enable      (settings_load),
    .test_enable (scan_en),
    .gated_clk   (settings_clock)
  );

  always_ff @(posedge settings_clock) begin
    if (!hresetn) begin
      setting_code_length <= 7'd127;
      setting_chip_length <= 4'd8;
      setting_chip_on <= 4'd4;
      setting_symbols <= 7'd8;
      setting_window_offset <= 10'd0;
      setting_spacing <= 24'd0;
      setting_freq_seed <= 32'd0;
      setting_noise_threshold <= 25'd0;
      setting_peak_ratio <= 8'd128;
      setting_search_back <= 6'd16;
      setting_phase_gain <= 8'd0;
      setting_freq_gain <= 8'd0;
      setting_freq_shift <= 5'd0;
      setting_slip_threshold <= 16'h4000;
      setting_code <= '0;
    end else begin
      setting_code_length <= code_length_next;
      setting_chip_length <= chip_length_next;
      setting_chip_on <= chip_on_next;
      setting_symbols <= symbols_next;
      setting_window_offset <= window_offset_next;
      setting_spacing <= spacing_next;
      setting_freq_seed <= freq_seed_next;
      setting_noise_threshold <= noise_threshold_next;
      setting_peak_ratio <= peak_ratio_next;
      setting_search_back <= search_back_next;
      setting_phase_gain <= phase_gain_next;
      setting_freq_gain <= freq_gain_next;
      setting_freq_shift <= freq_shift_next;
      setting_slip_threshold <= slip_threshold_next;
      setting_code <= code_next;
    end
  end

  // Decode the map and select the read data
  // Reads take the merged values, so that a read right behind a write to the
  // same register returns the written value.
  always_comb begin
    read_data = 32'd0;
    access_mapped = 1'b1;
    access_read_only = 1'b0;
    case (access_address)
      ADDRESS_CTRL: begin
      end
      ADDRESS_IRQ_ENABLE: read_data[5:0] = irq_enable_next;
      ADDRESS_IRQ_STATUS: read_data[5:0] = irq_status_next;
      ADDRESS_STATUS: begin
        read_data[0] = status_armed;
        read_data[1] = command_busy;
        read_data[2] = core_reset;
        read_data[15:8] = status_record_count;
        access_read_only = 1'b1;
      end
      ADDRESS_EVENTS: begin
        read_data[7:0] = status_overrun_count;
        read_data[15:8] = status_spacing_count;
        read_data[23:16] = status_slip_count;
        access_read_only = 1'b1;
      end
      ADDRESS_CONFIG: begin
        read_data[7:0] = 8'(LANES);
        access_read_only = 1'b1;
      end
      ADDRESS_CODE_LENGTH: read_data[6:0] = code_length_next;
      ADDRESS_CHIP_LENGTH: read_data[3:0] = chip_length_next;
      ADDRESS_CHIP_ON: read_data[3:0] = chip_on_next;
      ADDRESS_SYMBOLS: read_data[6:0] = symbols_next;
      ADDRESS_WINDOW_OFFSET: read_data[9:0] = window_offset_next;
      ADDRESS_SPACING: read_data[23:0] = spacing_next;
      ADDRESS_FREQ_SEED: read_data = freq_seed_next;
      ADDRESS_NOISE_THRESHOLD: read_data[24:0] = noise_threshold_next;
      ADDRESS_PEAK_RATIO: read_data[7:0] = peak_ratio_next;
      ADDRESS_SEARCH_BACK: read_data[5:0] = search_back_next;
      ADDRESS_GAINS: begin
        read_data[7:0] = phase_gain_next;
        read_data[15:8] = freq_gain_next;
        read_data[20:16] = freq_shift_next;
      end
      ADDRESS_SLIP_THRESHOLD: read_data[15:0] = slip_threshold_next;
      default: begin
        if (access_address[9:3] == ADDRESS_CODE) begin
          for (int word = 0; word < 7; word++) begin
            if (access_address[2:0] == 3'(word)) begin
              read_data = code_next[32*word +: 32];
            end
          end
          if (access_address[2:0] == 3'd7) begin
            read_data[29:0] = code_next[253:224];
          end
        end else if (access_address[9:8] == ADDRESS_RECORD) begin
          access_read_only = 1'b1;
        end else begin
          access_mapped = 1'b0;
        end
      end
    endcase
  end

  // Refuse a record that the current train has not written
  assign record_unwritten = !access_write
                         && access_address[9:8] == ADDRESS_RECORD
                         && {1'b0, access_address[7:1]} >= status_record_count;

  // Classify the access
  assign access_error = !access_mapped || (access_write && access_read_only) || record_unwritten;
  assign access_command = access_write && access_address == ADDRESS_CTRL;
  assign access_record = !access_write && access_address[9:8] == ADDRESS_RECORD;

  // Check the settings for an arm
  assign symbol_length = setting_code_length * setting_chip_length;
  assign settings_valid = setting_code_length >= 7'd8
                       && (setting_chip_length == 4'd2 || setting_chip_length == 4'd4
                           || setting_chip_length == 4'd6 || setting_chip_length == 4'd8)
                       && setting_chip_on >= 4'd1
                       && setting_chip_on <= setting_chip_length
                       && setting_symbols >= 7'd1
                       && setting_symbols <= 7'd64
                       && 11'(setting_window_offset) < symbol_length
                       && setting_spacing >= 24'd17
                       && setting_search_back <= 6'd32;

  // Check the command write
  assign ctrl_arm = write_data[0];
  assign ctrl_abort = write_data[1];
  assign command_error = command_write
                      && ((ctrl_arm && ctrl_abort)
                          || (ctrl_arm && (status_armed || command_busy || core_reset || !settings_valid))
                          || (ctrl_abort && (command_busy || core_reset)));
  assign send_arm = command_write && ctrl_arm && !command_error;
  assign send_abort = command_write && ctrl_abort && !command_error;

endmodule
