// ADC frame crossing from the ADC clock into the core clock.
module adc_cdc (
  input  wire         clk_adc,
  input  wire         rst_adc_por_n,
  input  wire         load,
  input  wire [127:0] samples,
  input  wire         clk,
  input  wire         rst_n,
  input  wire         rst_por_n,
  input  wire         soft_reset_active,
  input  wire         adc_reset,
  input  wire         test_enable,
  output reg          frame_valid,
  output reg  [127:0] frame_samples,
  output reg          frame_error
);

  localparam WATCHDOG_LIMIT = 8'd159;

  reg [127:0] hold;
  reg         frame_toggle;
  wire        toggle_sync;
  reg         toggle_seen;
  reg [2:0]   release_count;
  wire        frame_blocked;
  wire        new_frame;
  reg [7:0]   watchdog_count;

  // ADC SIDE
  // The hold register is written once a frame, so it takes a clock gated by
  // the load.
  wire load_clock;

  clock_gate u_load_gate (
    .clk(clk_adc),
    .enable(load),
    .test_enable(test_enable),
    .gated_clk(load_clock)
  );

  always @(posedge load_clock or negedge rst_adc_por_n) begin
    if (!rst_adc_por_n) begin
      hold <= 128'd0;
      frame_toggle <= 1'b0;
    end else begin
      hold <= samples;
      frame_toggle <= ~frame_toggle;
    end
  end

  // TOGGLE SYNCHRONIZER
  sync_2ff u_toggle_sync (
    .clk(clk),
    .rst_n(rst_por_n),
    .d(frame_toggle),
    .q(toggle_sync)
  );

  // RESET MASK
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_count <= 3'd0;
    end else if (adc_reset) begin
      release_count <= 3'd4;
    end else if (release_count != 3'd0) begin
      release_count <= release_count - 3'd1;
    end
  end

  assign frame_blocked = soft_reset_active || adc_reset || (release_count != 3'd0);
  assign new_frame = (toggle_sync != toggle_seen) && !frame_blocked;

  // EDGE REGISTER
  // It copies the synchronized toggle in every cycle. A difference is taken
  // as a frame only outside the reset mask, so a masked edge is dropped.
  always @(posedge clk or negedge rst_por_n) begin
    if (!rst_por_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
    end
  end

  // FRAME COPY
  // The copy is taken once a frame, on a clock gated by the new frame.
  wire copy_clock;

  clock_gate u_copy_gate (
    .clk(clk),
    .enable(new_frame),
    .test_enable(test_enable),
    .gated_clk(copy_clock)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
    end else begin
      frame_valid <= new_frame;
    end
  end

  always @(posedge copy_clock or negedge rst_n) begin
    if (!rst_n) begin
      frame_samples <= 128'd0;
    end else begin
      frame_samples <= hold;
    end
  end

  // FRAME WATCHDOG
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      watchdog_count <= 8'd0;
      frame_error <= 1'b0;
    end else begin
      frame_error <= 1'b0;
      if (new_frame) begin
        watchdog_count <= 8'd0;
      end else if (watchdog_count == WATCHDOG_LIMIT) begin
        watchdog_count <= 8'd0;
        frame_error <= 1'b1;
      end else begin
        watchdog_count <= watchdog_count + 8'd1;
      end
    end
  end

endmodule
