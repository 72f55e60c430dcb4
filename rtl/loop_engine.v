// Carrier, code and array-phase loop update of one channel after a completed integration.
module loop_engine #(
  parameter TAPS = 12
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_enable,
  input  wire [4:0]  pll_shift,
  input  wire [15:0] gain_kp,
  input  wire [15:0] gain_ki,
  input  wire [31:0] dll_thresh,
  input  wire [15:0] gain_ka,
  input  wire        loop_start,
  input  wire [6:0]  loop_channel,
  input  wire [8:0]  loop_chip,
  output reg         loop_done,
  output reg         tap_read,
  output reg  [3:0]  tap_read_tap,
  input  wire        tap_read_valid,
  input  wire [63:0] tap_read_data,
  output reg         state_request,
  output reg         state_lock,
  output reg         state_write,
  output reg  [8:0]  state_address,
  output reg  [63:0] state_write_data,
  input  wire        state_grant,
  input  wire        state_read_valid,
  input  wire [63:0] state_read_data,
  output reg         adjust_valid,
  output reg  [6:0]  adjust_channel,
  output reg  [1:0]  adjust_delta,
  output reg  [1:0]  adjust_tag
);

  localparam [3:0] PROMPT_TAP = TAPS / 2;
  localparam [3:0] EARLY_TAP = TAPS / 2 - 2;
  localparam [3:0] LATE_TAP = TAPS / 2 + 2;

  // Preparation steps count from the cycle after loop_start. The tap
  // reads return two cycles after they are issued.
  localparam [3:0] STEP_EARLY_DATA = 4'd2;
  localparam [3:0] STEP_EARLY_LIMITS = 4'd3;
  localparam [3:0] STEP_EARLY_MAGNITUDE = 4'd4;
  localparam [3:0] STEP_PROMPT_DATA = 4'd5;
  localparam [3:0] STEP_PHASE_ERROR = 4'd6;
  localparam [3:0] STEP_FREQUENCY_GAIN = 4'd7;
  localparam [3:0] STEP_LATE_DATA = 4'd8;
  localparam [3:0] STEP_LATE_LIMITS = 4'd9;
  localparam [3:0] STEP_LATE_MAGNITUDE = 4'd10;
  localparam [3:0] STEP_CODE_ERROR = 4'd11;
  localparam [3:0] STEP_CODE_DECISION = 4'd12;
  localparam [3:0] STEP_LAST = 4'd15;

  // CONTROL
  reg        busy;
  reg [6:0]  channel;
  reg [8:0]  chip;
  reg [3:0]  step;
  reg [3:0]  sequence_step;

  wire [2:0] element;
  wire [3:0] transponder;
  wire       array_update;
  wire       sequence_advance;
  wire [9:0] chip_ahead;
  wire [1:0] tag_chip;

  assign element = channel[2:0];
  assign transponder = channel[6:3];
  assign array_update = (element != 3'd0);
  assign sequence_advance = busy & ((sequence_step != 4'd0) | state_grant);

  // Tag of chip m + 2 modulo 511, where subtracting 511 adds 1 modulo 4
  assign chip_ahead = {1'b0, chip} + 10'd2;
  assign tag_chip = (chip_ahead >= 10'd511) ? chip_ahead[1:0] + 2'd1 : chip_ahead[1:0];

  // BUSY CLOCK
  // The tap error and state store registers change only while an update
  // runs, a few percent of the cycles, so they take a clock gated by busy.
  wire busy_clock;

  clock_gate u_busy_gate (
    .clk(clk),
    .enable(busy),
    .test_enable(test_enable),
    .gated_clk(busy_clock)
  );

  // MULTIPLIER
  reg  [31:0] multiplier_a;
  reg  [15:0] multiplier_b;
  wire [31:0] product;

  multiplier_32x16 u_multiplier (
    .clk(clk),
    .rst_n(rst_n),
    .a(multiplier_a),
    .b(multiplier_b),
    .product(product)
  );

  // TAP ERRORS
  reg  [31:0] magnitude_i;
  reg  [31:0] magnitude_q;
  reg  [31:0] larger;
  reg  [30:0] smaller_half;
  reg  [32:0] early_magnitude;
  reg  [32:0] late_magnitude;
  reg  [31:0] phase_error;
  reg  [33:0] code_error;
  reg  [1:0]  delta;
  reg  [31:0] code_error_limited;
  reg  [31:0] phase_gain;
  reg  [31:0] frequency_gain;

  wire [31:0] tap_i;
  wire [31:0] tap_q;
  wire [32:0] magnitude;
  wire [31:0] shifted_error;
  wire [15:0] limited_error;
  wire [33:0] threshold;
  wire [33:0] negative_threshold;
  wire        code_error_overflow;

  assign tap_i = tap_read_data[31:0];
  assign tap_q = tap_read_data[63:32];
  assign magnitude = {1'b0, larger} + {2'b00, smaller_half};

  assign shifted_error = $signed(phase_error) >>> pll_shift;
  assign limited_error = (shifted_error[31:15] == {17{shifted_error[31]}}) ? shifted_error[15:0] : {shifted_error[31], {15{~shifted_error[31]}}};

  assign threshold = {2'b00, dll_thresh};
  assign negative_threshold = 34'd0 - threshold;
  assign code_error_overflow = (code_error[33:31] != {3{code_error[33]}});

  always @(posedge busy_clock or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_i <= 32'd0;
      magnitude_q <= 32'd0;
      larger <= 32'd0;
      smaller_half <= 31'd0;
      early_magnitude <= 33'd0;
      late_magnitude <= 33'd0;
      phase_error <= 32'd0;
      code_error <= 34'd0;
      delta <= 2'b00;
      code_error_limited <= 32'd0;
      phase_gain <= 32'd0;
      frequency_gain <= 32'd0;
    end else begin
      // magnitudes of the early and late taps
      if (tap_read_valid && ((step == STEP_EARLY_DATA) || (step == STEP_LATE_DATA))) begin
        magnitude_i <= tap_i[31] ? 32'd0 - tap_i : tap_i;
        magnitude_q <= tap_q[31] ? 32'd0 - tap_q : tap_q;
      end
      if ((step == STEP_EARLY_LIMITS) || (step == STEP_LATE_LIMITS)) begin
        larger <= (magnitude_i >= magnitude_q) ? magnitude_i : magnitude_q;
        smaller_half <= (magnitude_i >= magnitude_q) ? magnitude_q[31:1] : magnitude_i[31:1];
      end
      if (step == STEP_EARLY_MAGNITUDE) begin
        early_magnitude <= magnitude;
      end
      if (step == STEP_LATE_MAGNITUDE) begin
        late_magnitude <= magnitude;
      end

      // carrier phase error of the prompt tap
      if (tap_read_valid && (step == STEP_PROMPT_DATA)) begin
        phase_error <= tap_i[31] ? 32'd0 - tap_q : tap_q;
      end
      if (step == STEP_LATE_DATA + 4'd1) begin
        phase_gain <= product;
      end
      if (step == STEP_LATE_DATA + 4'd2) begin
        frequency_gain <= product;
      end

      // code error and decision
      if (step == STEP_CODE_ERROR) begin
        code_error <= {1'b0, early_magnitude} - {1'b0, late_magnitude};
      end
      if (step == STEP_CODE_DECISION) begin
        if ($signed(code_error) > $signed(threshold)) begin
          delta <= 2'b11;
        end else if ($signed(code_error) < $signed(negative_threshold)) begin
          delta <= 2'b01;
        end else begin
          delta <= 2'b00;
        end
        if (code_error_overflow) begin
          code_error_limited <= {code_error[33], {31{~code_error[33]}}};
        end else begin
          code_error_limited <= code_error[31:0];
        end
      end
    end
  end

  // PREPARATION SEQUENCE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      channel <= 7'd0;
      chip <= 9'd0;
      step <= 4'd0;
      tap_read <= 1'b0;
      tap_read_tap <= 4'd0;
    end else if (loop_start && !busy) begin
      busy <= 1'b1;
      channel <= loop_channel;
      chip <= loop_chip;
      step <= 4'd0;
      tap_read <= 1'b1;
      tap_read_tap <= EARLY_TAP;
    end else if (busy) begin
      if (step != STEP_LAST) begin
        step <= step + 4'd1;
      end
      tap_read <= 1'b0;
      if (step == STEP_EARLY_DATA) begin
        tap_read <= 1'b1;
        tap_read_tap <= PROMPT_TAP;
      end
      if (step == STEP_PROMPT_DATA) begin
        tap_read <= 1'b1;
        tap_read_tap <= LATE_TAP;
      end
      if (loop_done) begin
        busy <= 1'b0;
      end
    end
  end

  // STATE STORE SEQUENCE
  // The lock is requested in preparation step 9. The first read data then
  // returns in step 11 or later, when both carrier gains are ready. Steps
  // count from the first grant: reads in 0 to 3, writes of words 0, 1 and
  // 2 in 4 to 6 and of the filter word in 12.
  reg [63:0] word_0_next;
  reg [31:0] code_offset;
  reg [15:0] count;
  reg [31:0] phase_difference;
  reg [31:0] array_phase;
  reg [31:0] bearing;

  wire [15:0] array_difference;
  wire [15:0] array_fraction_unused;
  wire [31:0] code_offset_next;

  assign {array_difference, array_fraction_unused} = phase_difference - product;
  assign code_offset_next = code_offset + {{30{delta[1]}}, delta};

  always @(posedge busy_clock or negedge rst_n) begin
    if (!rst_n) begin
      sequence_step <= 4'd0;
      state_request <= 1'b0;
      state_lock <= 1'b0;
      state_write <= 1'b0;
      state_address <= 9'd0;
      state_write_data <= 64'd0;
      word_0_next <= 64'd0;
      code_offset <= 32'd0;
      count <= 16'd0;
      phase_difference <= 32'd0;
      array_phase <= 32'd0;
      bearing <= 32'd0;
      multiplier_a <= 32'd0;
      multiplier_b <= 16'd0;
      loop_done <= 1'b0;
      adjust_valid <= 1'b0;
      adjust_channel <= 7'd0;
      adjust_delta <= 2'b00;
      adjust_tag <= 2'b00;
    end else begin
      loop_done <= 1'b0;
      adjust_valid <= 1'b0;

      // multiplier operands for the carrier gains
      if (step == STEP_PHASE_ERROR) begin
        multiplier_a <= {{16{limited_error[15]}}, limited_error};
        multiplier_b <= gain_kp;
      end
      if (step == STEP_FREQUENCY_GAIN) begin
        multiplier_b <= gain_ki;
      end

      if ((step == STEP_LATE_DATA) && (sequence_step == 4'd0) && !state_request) begin
        state_request <= 1'b1;
        state_lock <= 1'b1;
        state_write <= 1'b0;
        state_address <= {channel, 2'd0};
      end

      if (sequence_advance) begin
        sequence_step <= sequence_step + 4'd1;
        case (sequence_step)
          4'd0: begin
            state_address <= {channel, 2'd1};
          end
          4'd1: begin
            if (array_update) begin
              state_address <= {transponder, 5'd0};
            end else begin
              state_request <= 1'b0;
            end
          end
          4'd2: begin
            if (state_read_valid) begin
              word_0_next <= {state_read_data[63:32] + frequency_gain, state_read_data[31:0] + phase_gain};
            end
            if (array_update) begin
              state_address <= {2'b11, transponder, 3'd1};
            end
          end
          4'd3: begin
            if (state_read_valid) begin
              code_offset <= state_read_data[63:32];
              count <= state_read_data[15:0];
            end
            state_request <= 1'b1;
            state_write <= 1'b1;
            state_address <= {channel, 2'd0};
            state_write_data <= word_0_next;
          end
          4'd4: begin
            if (state_read_valid) begin
              phase_difference <= word_0_next[31:0] - state_read_data[31:0];
            end
            state_address <= {channel, 2'd1};
            state_write_data <= {code_offset_next, 16'd0, count};
          end
          4'd5: begin
            if (state_read_valid) begin
              array_phase <= state_read_data[63:32];
              bearing <= state_read_data[31:0];
              multiplier_a <= state_read_data[63:32];
              multiplier_b <= {13'd0, element};
            end
            state_address <= {channel, 2'd2};
            state_write_data <= {code_error_limited, phase_error};
          end
          4'd6: begin
            state_request <= 1'b0;
            state_write <= 1'b0;
            if (!array_update) begin
              state_lock <= 1'b0;
              sequence_step <= 4'd0;
              loop_done <= 1'b1;
              adjust_valid <= (delta != 2'b00);
              adjust_channel <= channel;
              adjust_delta <= delta;
              adjust_tag <= tag_chip;
            end
          end
          4'd8: begin
            // sat16 of d >>> 16 never clamps
            multiplier_a <= {{16{array_difference[15]}}, array_difference};
            multiplier_b <= gain_ka;
          end
          4'd11: begin
            state_request <= 1'b1;
            state_write <= 1'b1;
            state_address <= {2'b11, transponder, 3'd1};
            state_write_data <= {array_phase + product, bearing};
          end
          4'd12: begin
            state_request <= 1'b0;
            state_lock <= 1'b0;
            state_write <= 1'b0;
            sequence_step <= 4'd0;
            loop_done <= 1'b1;
            adjust_valid <= (delta != 2'b00);
            adjust_channel <= channel;
            adjust_delta <= delta;
            adjust_tag <= tag_chip;
          end
          default: begin
          end
        endcase
      end
    end
  end

endmodule
