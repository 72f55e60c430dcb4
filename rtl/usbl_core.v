// Core of the USBL processor: the units and the wiring between them.
module usbl_core #(
  parameter TAPS = 8
) (
  input  wire       clk_core,
  input  wire       adc_clk,
  input  wire       spi_sclk,
  input  wire       rst_n,
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire [7:0] scan_in,
  output wire [7:0] scan_out,
  input  wire [7:0] adc_data,
  output wire       adc_cnv,
  output wire [3:0] adc_gain,
  input  wire       spi_cs_n,
  input  wire       spi_mosi,
  output wire       spi_miso,
  output wire       spi_miso_en,
  output wire       irq,
  input  wire       sync_in,
  output wire [1:0] tx_key
);

  localparam SUMS_BITS = TAPS * 40;

  // CLOCKS AND RESETS
  wire clk_a;
  wire clk_b;
  wire clk_adc;
  wire clk_spi;
  wire rst_a_n;
  wire rst_b_n;
  wire rst_por_a_n;
  wire rst_por_b_n;
  wire rst_adc_n;
  wire rst_adc_por_n;
  wire rst_spi_n;
  wire scan_en_a;
  wire scan_en_b;
  wire soft_reset_active;
  wire soft_reset_request;
  wire adc_reset;

  // REGISTER FIELDS
  wire [31:0] nco_step;
  wire [11:0] track_en;
  wire [10:0] int_count;
  wire [3:0]  gain;
  wire [4:0]  pll_shift;
  wire [15:0] gain_kp;
  wire [15:0] gain_ki;
  wire [31:0] dll_thresh;
  wire [15:0] gain_ka;
  wire [15:0] gain_kr;
  wire [15:0] gain_kv;
  wire [15:0] gain_kb;

  // ADC FRAMES
  wire         adc_load;
  wire [127:0] adc_samples;
  wire         frame_valid;
  wire [127:0] frame_samples;
  wire         frame_error;

  // SAMPLE WRITES
  wire        buffer_write;
  wire [2:0]  buffer_write_element;
  wire [8:0]  buffer_write_address;
  wire [23:0] buffer_write_data;
  wire        frame_done;
  wire [31:0] sample_count;
  wire [7:0]  grid;
  wire        chip_tick;

  // SAMPLE READS
  wire         buffer_read;
  wire [2:0]   buffer_read_element;
  wire [8:0]   buffer_read_address;
  wire         buffer_read_accepted;
  wire         capture_valid;
  wire [2:0]   capture_element;
  wire [191:0] capture_data;

  // CODE STORE
  wire        code_read;
  wire [7:0]  code_address;
  wire [31:0] code_data;
  wire        code_host_request;
  wire        code_host_write;
  wire [7:0]  code_host_address;
  wire [31:0] code_host_write_data;
  wire        code_host_done;
  wire [31:0] code_host_read_data;

  // CHANNEL TABLE HOST PORT
  wire        table_host_request;
  wire        table_host_write;
  wire [6:0]  table_host_channel;
  wire [31:0] table_host_write_data;
  wire        table_host_done;
  wire [31:0] table_host_read_data;

  // HOLDING BANK
  wire                 sums_valid;
  wire [6:0]           sums_channel;
  wire [8:0]           sums_chip;
  wire [SUMS_BITS-1:0] sums_data;
  wire                 sums_taken;

  // CODE ADJUSTMENTS
  wire       adjust_valid;
  wire [6:0] adjust_channel;
  wire [1:0] adjust_delta;
  wire [1:0] adjust_tag;

  // CORRELATOR STATUS
  wire        overrun;
  wire [31:0] busy_cycles;
  wire [31:0] chips_served;

  // HISTORY, LOOP AND FILTER
  wire        loop_start;
  wire [6:0]  loop_channel;
  wire [8:0]  loop_chip;
  wire        loop_done;
  wire        tap_read;
  wire [3:0]  tap_read_tap;
  wire        tap_read_valid;
  wire [63:0] tap_read_data;
  wire        kalman_start;
  wire [3:0]  kalman_transponder;
  wire        kalman_done;
  wire        hist_saturated;
  wire        history_host_request;
  wire        history_host_write;
  wire [10:0] history_host_address;
  wire [63:0] history_host_write_data;
  wire        history_host_done;
  wire [63:0] history_host_read_data;
  wire        results_ready;
  wire        results_set;

  // STATE STORE CLIENTS
  wire        state_history_request;
  wire        state_history_lock;
  wire        state_history_write;
  wire [8:0]  state_history_address;
  wire [63:0] state_history_write_data;
  wire        state_history_grant;
  wire        state_loop_request;
  wire        state_loop_lock;
  wire        state_loop_write;
  wire [8:0]  state_loop_address;
  wire [63:0] state_loop_write_data;
  wire        state_loop_grant;
  wire        state_kalman_request;
  wire        state_kalman_lock;
  wire        state_kalman_write;
  wire [8:0]  state_kalman_address;
  wire [63:0] state_kalman_write_data;
  wire        state_kalman_grant;
  wire        state_host_request;
  wire        state_host_write;
  wire [8:0]  state_host_address;
  wire [63:0] state_host_write_data;
  wire        state_host_done;
  wire        state_read_valid;
  wire [63:0] state_read_data;

  // SPI REQUESTS
  wire        spi_request_toggle;
  wire        spi_request_read;
  wire [14:0] spi_request_address;
  wire [31:0] spi_request_write_data;
  wire [31:0] spi_read_data;

  // SCAN PORTS, STITCHED IN THE LAYOUT
  assign scan_out = 8'b0;

  clock_reset u_clock_reset (
    .clk_core(clk_core),
    .adc_clk(adc_clk),
    .spi_sclk(spi_sclk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .soft_reset_request(soft_reset_request),
    .adc_reset(adc_reset),
    .clk_a(clk_a),
    .clk_b(clk_b),
    .clk_adc(clk_adc),
    .clk_spi(clk_spi),
    .rst_a_n(rst_a_n),
    .rst_b_n(rst_b_n),
    .rst_por_a_n(rst_por_a_n),
    .rst_por_b_n(rst_por_b_n),
    .rst_adc_n(rst_adc_n),
    .rst_adc_por_n(rst_adc_por_n),
    .rst_spi_n(rst_spi_n),
    .scan_en_a(scan_en_a),
    .scan_en_b(scan_en_b),
    .soft_reset_active(soft_reset_active)
  );

  // ADC AND MIXER, SHIFT GROUP B
  adc_rx u_adc_rx (
    .clk(clk_adc),
    .rst_n(rst_adc_n),
    .adc_data(adc_data),
    .gain(gain),
    .adc_cnv(adc_cnv),
    .adc_gain(adc_gain),
    .load(adc_load),
    .samples(adc_samples)
  );

  adc_cdc u_adc_cdc (
    .clk_adc(clk_adc),
    .rst_adc_por_n(rst_adc_por_n),
    .load(adc_load),
    .samples(adc_samples),
    .clk(clk_b),
    .rst_n(rst_b_n),
    .rst_por_n(rst_por_b_n),
    .soft_reset_active(soft_reset_active),
    .adc_reset(adc_reset),
    .test_enable(scan_en_b),
    .frame_valid(frame_valid),
    .frame_samples(frame_samples),
    .frame_error(frame_error)
  );

  mixer u_mixer (
    .clk(clk_b),
    .rst_n(rst_b_n),
    .frame_valid(frame_valid),
    .frame_samples(frame_samples),
    .nco_step(nco_step),
    .buffer_write(buffer_write),
    .buffer_write_element(buffer_write_element),
    .buffer_write_address(buffer_write_address),
    .buffer_write_data(buffer_write_data),
    .frame_done(frame_done),
    .sample_count(sample_count),
    .grid(grid),
    .chip_tick(chip_tick)
  );

  // SHIFT GROUP A
  sample_buffer u_sample_buffer (
    .clk(clk_a),
    .rst_n(rst_a_n),
    .buffer_write(buffer_write),
    .buffer_write_element(buffer_write_element),
    .buffer_write_address(buffer_write_address),
    .buffer_write_data(buffer_write_data),
    .buffer_read(buffer_read),
    .buffer_read_element(buffer_read_element),
    .buffer_read_address(buffer_read_address),
    .buffer_read_accepted(buffer_read_accepted),
    .capture_valid(capture_valid),
    .capture_element(capture_element),
    .capture_data(capture_data)
  );

  code_store u_code_store (
    .clk(clk_a),
    .rst_n(rst_a_n),
    .code_read(code_read),
    .code_address(code_address),
    .code_data(code_data),
    .host_request(code_host_request),
    .host_write(code_host_write),
    .host_address(code_host_address),
    .host_write_data(code_host_write_data),
    .host_done(code_host_done),
    .host_read_data(code_host_read_data)
  );

  correlator #(
    .TAPS(TAPS)
  ) u_correlator (
    .clk(clk_a),
    .rst_n(rst_a_n),
    .test_enable(scan_en_a),
    .track_en(track_en),
    .frame_done(frame_done),
    .sample_count(sample_count),
    .buffer_read(buffer_read),
    .buffer_read_element(buffer_read_element),
    .buffer_read_address(buffer_read_address),
    .buffer_read_accepted(buffer_read_accepted),
    .capture_valid(capture_valid),
    .capture_element(capture_element),
    .capture_data(capture_data),
    .code_read(code_read),
    .code_address(code_address),
    .code_data(code_data),
    .table_host_request(table_host_request),
    .table_host_write(table_host_write),
    .table_host_channel(table_host_channel),
    .table_host_write_data(table_host_write_data),
    .table_host_done(table_host_done),
    .table_host_read_data(table_host_read_data),
    .adjust_valid(adjust_valid),
    .adjust_channel(adjust_channel),
    .adjust_delta(adjust_delta),
    .adjust_tag(adjust_tag),
    .sums_valid(sums_valid),
    .sums_channel(sums_channel),
    .sums_chip(sums_chip),
    .sums_data(sums_data),
    .sums_taken(sums_taken),
    .overrun(overrun),
    .busy_cycles(busy_cycles),
    .chips_served(chips_served)
  );

  // SHIFT GROUP B
  history #(
    .TAPS(TAPS)
  ) u_history (
    .clk(clk_b),
    .rst_n(rst_b_n),
    .test_enable(scan_en_b),
    .int_count(int_count),
    .sums_valid(sums_valid),
    .sums_channel(sums_channel),
    .sums_chip(sums_chip),
    .sums_data(sums_data),
    .sums_taken(sums_taken),
    .state_request(state_history_request),
    .state_lock(state_history_lock),
    .state_write(state_history_write),
    .state_address(state_history_address),
    .state_write_data(state_history_write_data),
    .state_grant(state_history_grant),
    .state_read_valid(state_read_valid),
    .state_read_data(state_read_data),
    .loop_start(loop_start),
    .loop_channel(loop_channel),
    .loop_chip(loop_chip),
    .loop_done(loop_done),
    .tap_read(tap_read),
    .tap_read_tap(tap_read_tap),
    .tap_read_valid(tap_read_valid),
    .tap_read_data(tap_read_data),
    .kalman_start(kalman_start),
    .kalman_transponder(kalman_transponder),
    .kalman_done(kalman_done),
    .saturated(hist_saturated),
    .host_request(history_host_request),
    .host_write(history_host_write),
    .host_address(history_host_address),
    .host_write_data(history_host_write_data),
    .host_done(history_host_done),
    .host_read_data(history_host_read_data)
  );

  loop_engine #(
    .TAPS(TAPS)
  ) u_loop_engine (
    .clk(clk_b),
    .rst_n(rst_b_n),
    .test_enable(scan_en_b),
    .pll_shift(pll_shift),
    .gain_kp(gain_kp),
    .gain_ki(gain_ki),
    .dll_thresh(dll_thresh),
    .gain_ka(gain_ka),
    .loop_start(loop_start),
    .loop_channel(loop_channel),
    .loop_chip(loop_chip),
    .loop_done(loop_done),
    .tap_read(tap_read),
    .tap_read_tap(tap_read_tap),
    .tap_read_valid(tap_read_valid),
    .tap_read_data(tap_read_data),
    .state_request(state_loop_request),
    .state_lock(state_loop_lock),
    .state_write(state_loop_write),
    .state_address(state_loop_address),
    .state_write_data(state_loop_write_data),
    .state_grant(state_loop_grant),
    .state_read_valid(state_read_valid),
    .state_read_data(state_read_data),
    .adjust_valid(adjust_valid),
    .adjust_channel(adjust_channel),
    .adjust_delta(adjust_delta),
    .adjust_tag(adjust_tag)
  );

  kalman u_kalman (
    .clk(clk_b),
    .rst_n(rst_b_n),
    .test_enable(scan_en_b),
    .track_en(track_en),
    .gain_kr(gain_kr),
    .gain_kv(gain_kv),
    .gain_kb(gain_kb),
    .chip_tick(chip_tick),
    .results_ready(results_ready),
    .results_set(results_set),
    .kalman_start(kalman_start),
    .kalman_transponder(kalman_transponder),
    .kalman_done(kalman_done),
    .state_request(state_kalman_request),
    .state_lock(state_kalman_lock),
    .state_write(state_kalman_write),
    .state_address(state_kalman_address),
    .state_write_data(state_kalman_write_data),
    .state_grant(state_kalman_grant),
    .state_read_valid(state_read_valid),
    .state_read_data(state_read_data)
  );

  state_store u_state_store (
    .clk(clk_b),
    .rst_n(rst_b_n),
    .history_request(state_history_request),
    .history_lock(state_history_lock),
    .history_write(state_history_write),
    .history_address(state_history_address),
    .history_write_data(state_history_write_data),
    .history_grant(state_history_grant),
    .loop_request(state_loop_request),
    .loop_lock(state_loop_lock),
    .loop_write(state_loop_write),
    .loop_address(state_loop_address),
    .loop_write_data(state_loop_write_data),
    .loop_grant(state_loop_grant),
    .kalman_request(state_kalman_request),
    .kalman_lock(state_kalman_lock),
    .kalman_write(state_kalman_write),
    .kalman_address(state_kalman_address),
    .kalman_write_data(state_kalman_write_data),
    .kalman_grant(state_kalman_grant),
    .host_request(state_host_request),
    .host_write(state_host_write),
    .host_address(state_host_address),
    .host_write_data(state_host_write_data),
    .host_done(state_host_done),
    .read_valid(state_read_valid),
    .read_data(state_read_data)
  );

  spi_slave u_spi_slave (
    .clk(clk_spi),
    .rst_n(rst_spi_n),
    .rst_async_n(rst_n),
    .test_mode(test_mode),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .spi_miso_en(spi_miso_en),
    .core_in_reset(soft_reset_active),
    .request_toggle(spi_request_toggle),
    .request_read(spi_request_read),
    .request_address(spi_request_address),
    .request_write_data(spi_request_write_data),
    .read_data(spi_read_data)
  );

  control u_control (
    .clk(clk_b),
    .rst_n(rst_b_n),
    .rst_por_n(rst_por_b_n),
    .test_enable(scan_en_b),
    .soft_reset_active(soft_reset_active),
    .spi_request_toggle(spi_request_toggle),
    .spi_request_read(spi_request_read),
    .spi_request_address(spi_request_address),
    .spi_request_write_data(spi_request_write_data),
    .spi_read_data(spi_read_data),
    .soft_reset_request(soft_reset_request),
    .adc_reset(adc_reset),
    .nco_step(nco_step),
    .track_en(track_en),
    .int_count(int_count),
    .gain(gain),
    .pll_shift(pll_shift),
    .gain_kp(gain_kp),
    .gain_ki(gain_ki),
    .dll_thresh(dll_thresh),
    .gain_ka(gain_ka),
    .gain_kr(gain_kr),
    .gain_kv(gain_kv),
    .gain_kb(gain_kb),
    .frame_error(frame_error),
    .overrun(overrun),
    .hist_saturated(hist_saturated),
    .results_ready(results_ready),
    .results_set(results_set),
    .sample_count(sample_count),
    .busy_cycles(busy_cycles),
    .chips_served(chips_served),
    .code_host_request(code_host_request),
    .code_host_write(code_host_write),
    .code_host_address(code_host_address),
    .code_host_write_data(code_host_write_data),
    .code_host_done(code_host_done),
    .code_host_read_data(code_host_read_data),
    .table_host_request(table_host_request),
    .table_host_write(table_host_write),
    .table_host_channel(table_host_channel),
    .table_host_write_data(table_host_write_data),
    .table_host_done(table_host_done),
    .table_host_read_data(table_host_read_data),
    .state_host_request(state_host_request),
    .state_host_write(state_host_write),
    .state_host_address(state_host_address),
    .state_host_write_data(state_host_write_data),
    .state_host_done(state_host_done),
    .state_read_valid(state_read_valid),
    .state_read_data(state_read_data),
    .history_host_request(history_host_request),
    .history_host_write(history_host_write),
    .history_host_address(history_host_address),
    .history_host_write_data(history_host_write_data),
    .history_host_done(history_host_done),
    .history_host_read_data(history_host_read_data),
    .sync_in(sync_in),
    .irq(irq),
    .tx_key(tx_key)
  );

endmodule
