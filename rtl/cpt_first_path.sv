// First-path detector

module cpt_first_path (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        fragment_start,
  input  logic        tap_valid,
  input  logic [7:0]  tap_index,
  input  logic [23:0] tap_i,
  input  logic [23:0] tap_q,
  input  logic [24:0] cfg_noise_threshold,
  input  logic [7:0]  cfg_peak_ratio,
  input  logic [5:0]  cfg_search_back,
  input  logic        tap_write,
  input  logic [7:0]  tap_write_address,
  input  logic        tap_read,
  input  logic [7:0]  tap_read_address,
  output logic        tap_ram_enable,
  output logic        tap_ram_write_enable,
  output logic [7:0]  tap_ram_address,
  input  logic [63:0] tap_ram_read_data,
  output logic [63:0] tap_word,
  output logic        path_valid,
  output logic        path_found,
  output logic [7:0]  path_index
);

  typedef enum logic [1:0] {
    IDLE,
    COLLECT,
    SEARCH,
    DRAIN
  } state_t;

  state_t      state;
  logic [7:0]  write_count;
  logic        search_read;
  logic        fetch_read;
  logic        read_pending;
  logic        word_clock;
  logic        search_issued;
  logic        search_loaded;
  logic [7:0]  search_address;
  logic [7:0]  search_start;
  logic [7:0]  issued_index;
  logic [7:0]  loaded_index;
  logic [8:0]  window_start;
  logic        fetch_issued;
  logic        searching;
  logic        taps_written;
  logic        magnitude_enable;
  logic        magnitude_clock;
  logic        absolute_valid;
  logic        magnitude_valid;
  logic [23:0] select_i;
  logic [23:0] select_q;
  logic [7:0]  select_index;
  logic [23:0] absolute_i;
  logic [23:0] absolute_q;
  logic [7:0]  absolute_index;
  logic [24:0] major_i_sum;
  logic [24:0] major_q_sum;
  logic [24:0] magnitude;
  logic [7:0]  magnitude_index;
  logic [24:0] peak_magnitude;
  logic [7:0]  peak_index;
  logic        peak_taken;
  logic [28:0] ratio_low_product;
  logic [28:0] ratio_high_product;
  logic [24:0] ratio_threshold;
  logic        qualifies;

  // Decode own reads
  assign search_read = state == SEARCH;
  assign fetch_read = state == DRAIN && !search_issued && !search_loaded && !absolute_valid && !magnitude_valid;
  assign searching = state == SEARCH || state == DRAIN;

  // Share the tap RAM port
  // Writes, own reads and result reads never meet, by the fragment sequence.
  always_comb begin
    tap_ram_enable = tap_write | search_read | fetch_read | tap_read;
    tap_ram_write_enable = tap_write;
    if (tap_write) begin
      tap_ram_address = tap_write_address;
    end else if (search_read) begin
      tap_ram_address = search_address;
    end else if (fetch_read) begin
      tap_ram_address = path_index;
    end else begin
      tap_ram_address = tap_read_address;
    end
  end

  // Register the read data
  cpt_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock) begin
    tap_word <= tap_ram_read_data;
  end

  // Sequence the fragment
  assign taps_written = state == COLLECT && tap_write && write_count == 8'd159;
  assign window_start = {1'b0, peak_index} - {3'b000, cfg_search_back};

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      write_count <= '0;
      read_pending <= 1'b0;
      search_issued <= 1'b0;
      search_loaded <= 1'b0;
      fetch_issued <= 1'b0;
      path_valid <= 1'b0;
      absolute_valid <= 1'b0;
      magnitude_valid <= 1'b0;
    end else begin
      read_pending <= search_read | fetch_read | tap_read;
      search_issued <= search_read;
      search_loaded <= search_issued;
      fetch_issued <= fetch_read;
      path_valid <= fetch_issued;
      absolute_valid <= tap_valid | search_loaded;
      magnitude_valid <= absolute_valid;
      if (tap_write) begin
        write_count <= write_count + 8'd1;
      end
      if (fragment_start) begin
        state <= COLLECT;
        write_count <= '0;
      end else begin
        case (state)
          IDLE: begin
          end
          COLLECT: begin
            if (taps_written) begin
              state <= SEARCH;
            end
          end
          SEARCH: begin
            if (search_address == search_start) begin
              state <= DRAIN;
            end
          end
          DRAIN: begin
            if (fetch_read) begin
              state <= IDLE;
            end
          end
        endcase
      end
    end
  end

  // Start at the peak
  // The peak is final by the last tap write, since the magnitude stages are shorter than the CORDIC.
  always_ff @(posedge clk) begin
    if (taps_written) begin
      search_address <= peak_index;
      path_index <= peak_index;
      path_found <= peak_magnitude > cfg_noise_threshold;
      if (window_start[8]) begin
        search_start <= 8'd0;
      end else begin
        search_start <= window_start[7:0];
      end
    end else if (search_read) begin
      search_address <= search_address - 8'd1;
    end
    if (searching && magnitude_valid && qualifies) begin
      path_index <= magnitude_index;
    end
  end

  // Select taps or search reads
  always_comb begin
    if (search_loaded) begin
      select_i = tap_word[63:40];
      select_q = tap_word[39:16];
      select_index = loaded_index;
    end else begin
      select_i = tap_i;
      select_q = tap_q;
      select_index = tap_index;
    end
  end

  // Compute the magnitude
  assign magnitude_enable = tap_valid | absolute_valid | searching;

  cpt_clock_gate u_magnitude_gate (
    .clk         (clk),
    .enable      (magnitude_enable),
    .test_enable (scan_en),
    .gated_clk   (magnitude_clock)
  );

  assign major_i_sum = {1'b0, absolute_i} + {2'b00, absolute_q[23:1]};
  assign major_q_sum = {1'b0, absolute_q} + {2'b00, absolute_i[23:1]};

  always_ff @(posedge magnitude_clock) begin
    // Follow the search address
    issued_index <= search_address;
    loaded_index <= issued_index;

    // Take absolute values
    if (select_i[23]) begin
      absolute_i <= -select_i;
    end else begin
      absolute_i <= select_i;
    end
    if (select_q[23]) begin
      absolute_q <= -select_q;
    end else begin
      absolute_q <= select_q;
    end
    absolute_index <= select_index;

    // Add half the minor part
    if (absolute_i >= absolute_q) begin
      magnitude <= major_i_sum;
    end else begin
      magnitude <= major_q_sum;
    end
    magnitude_index <= absolute_index;

    // Scale the peak by the ratio
    ratio_low_product <= peak_magnitude * cfg_peak_ratio[3:0];
    ratio_high_product <= peak_magnitude * cfg_peak_ratio[7:4];
    ratio_threshold <= 25'(({4'b0000, ratio_low_product} + {ratio_high_product, 4'b0000}) >> 8);
  end

  // Find the peak
  assign peak_taken = magnitude > peak_magnitude || (magnitude == peak_magnitude && magnitude_index < peak_index);

  // Start above every tap index, so that the first tap is always taken.
  always_ff @(posedge clk) begin
    if (fragment_start) begin
      peak_magnitude <= '0;
      peak_index <= 8'hff;
    end else if (state == COLLECT && magnitude_valid && peak_taken) begin
      peak_magnitude <= magnitude;
      peak_index <= magnitude_index;
    end
  end

  // Qualify a search read
  assign qualifies = magnitude > cfg_noise_threshold && magnitude >= ratio_threshold;

endmodule
