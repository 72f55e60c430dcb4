// Fixed-gain filter update of range, rate and bearing, with the results copy window.
module kalman (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_enable,
  input  wire [11:0] track_en,
  input  wire [15:0] gain_kr,
  input  wire [15:0] gain_kv,
  input  wire [15:0] gain_kb,
  input  wire        chip_tick,
  input  wire        results_ready,
  output reg         results_set,
  input  wire        kalman_start,
  input  wire [3:0]  kalman_transponder,
  output reg         kalman_done,
  output reg         state_request,
  output reg         state_lock,
  output reg         state_write,
  output reg  [8:0]  state_address,
  output reg  [63:0] state_write_data,
  input  wire        state_grant,
  input  wire        state_read_valid,
  input  wire [63:0] state_read_data
);

  // CONTROL
  reg        busy;
  reg [3:0]  transponder;
  reg [3:0]  sequence_step;
  reg        copy;                 // this update also goes to the results

  wire       sequence_advance;
  wire [8:0] filter_word_0;
  wire [8:0] filter_word_1;
  wire [8:0] results_word_0;
  wire [8:0] results_word_1;
  wire [8:0] offset_word;

  assign sequence_advance = busy & ((sequence_step != 4'd0) | state_grant);
  assign filter_word_0 = {2'b11, transponder, 3'd0};
  assign filter_word_1 = {2'b11, transponder, 3'd1};
  assign results_word_0 = {4'b1111, transponder, 1'b0};
  assign results_word_1 = {4'b1111, transponder, 1'b1};
  assign offset_word = {transponder, 3'd0, 2'd1};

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

  // RESULTS WINDOW
  reg  [11:0] copied;
  reg         window_open;

  wire [15:0] track_en_wide;
  wire [15:0] copied_wide;
  wire        all_copied;
  wire        window_close;
  wire        window_start;
  wire        copy_finish;
  wire [11:0] copy_mask;

  assign track_en_wide = {4'd0, track_en};
  assign copied_wide = {4'd0, copied};
  assign all_copied = ((copied | ~track_en) == 12'hfff);
  assign window_close = window_open & ~copy & all_copied;
  assign window_start = chip_tick & ~results_ready & ~results_set & ~window_close;
  assign copy_finish = sequence_advance & (sequence_step == 4'd10) & copy;
  assign copy_mask = copy_finish ? (12'd1 << transponder) : 12'd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      copied <= 12'd0;
      results_set <= 1'b0;
    end else begin
      results_set <= window_close;
      if (window_start) begin
        window_open <= 1'b1;
        copied <= copy_mask;
      end else begin
        if (window_close) begin
          window_open <= 1'b0;
        end
        copied <= copied | copy_mask;
      end
    end
  end

  // FILTER UPDATE
  // Steps count from the first grant: reads in 0 to 2, writes of filter
  // word 1 in 7 and word 0 in 9, results in 8 and 10 when copied.
  reg [31:0] predicted_range;
  reg [31:0] velocity;
  reg [31:0] array_phase;
  reg [31:0] bearing;
  reg [31:0] range_next;
  reg [31:0] bearing_next;

  wire [15:0] bearing_difference;
  wire [15:0] range_residual;
  wire [15:0] bearing_fraction_unused;
  wire [15:0] range_fraction_unused;
  wire [31:0] velocity_next;

  assign {bearing_difference, bearing_fraction_unused} = state_read_data[63:32] - state_read_data[31:0];
  assign {range_residual, range_fraction_unused} = {state_read_data[47:32], 16'd0} - predicted_range;
  assign velocity_next = velocity + product;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      transponder <= 4'd0;
      sequence_step <= 4'd0;
      copy <= 1'b0;
      state_request <= 1'b0;
      state_lock <= 1'b0;
      state_write <= 1'b0;
      state_address <= 9'd0;
      kalman_done <= 1'b0;
    end else begin
      kalman_done <= 1'b0;
      if (kalman_start && !busy) begin
        busy <= 1'b1;
        transponder <= kalman_transponder;
        state_request <= 1'b1;
        state_lock <= 1'b1;
        state_write <= 1'b0;
        state_address <= {2'b11, kalman_transponder, 3'd0};
      end
      if (sequence_advance) begin
        sequence_step <= sequence_step + 4'd1;
        case (sequence_step)
          4'd0: begin
            state_address <= filter_word_1;
          end
          4'd1: begin
            state_address <= offset_word;
          end
          4'd2: begin
            state_request <= 1'b0;
          end
          4'd6: begin
            copy <= window_open & track_en_wide[transponder] & ~copied_wide[transponder];
            state_request <= 1'b1;
            state_write <= 1'b1;
            state_address <= filter_word_1;
          end
          4'd7: begin
            state_address <= results_word_1;
            state_request <= copy;
          end
          4'd8: begin
            state_request <= 1'b1;
            state_address <= filter_word_0;
          end
          4'd9: begin
            state_address <= results_word_0;
            if (!copy) begin
              state_request <= 1'b0;
              state_lock <= 1'b0;
              state_write <= 1'b0;
              sequence_step <= 4'd0;
              busy <= 1'b0;
              kalman_done <= 1'b1;
            end
          end
          4'd10: begin
            state_request <= 1'b0;
            state_lock <= 1'b0;
            state_write <= 1'b0;
            sequence_step <= 4'd0;
            busy <= 1'b0;
            copy <= 1'b0;
            kalman_done <= 1'b1;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // FILTER DATA
  // The filter registers change only in sequence steps, which take a few
  // cycles of each update, so they run on a clock gated by the advance.
  wire data_clock;

  clock_gate u_data_gate (
    .clk(clk),
    .enable(sequence_advance),
    .test_enable(test_enable),
    .gated_clk(data_clock)
  );

  always @(posedge data_clock or negedge rst_n) begin
    if (!rst_n) begin
      state_write_data <= 64'd0;
      predicted_range <= 32'd0;
      velocity <= 32'd0;
      array_phase <= 32'd0;
      bearing <= 32'd0;
      range_next <= 32'd0;
      bearing_next <= 32'd0;
      multiplier_a <= 32'd0;
      multiplier_b <= 16'd0;
    end else begin
      case (sequence_step)
        4'd2: begin
          // filter word 0 {v, r}
          if (state_read_valid) begin
            predicted_range <= state_read_data[31:0] + state_read_data[63:32];
            velocity <= state_read_data[63:32];
          end
        end
        4'd3: begin
          // filter word 1 {A, b}
          if (state_read_valid) begin
            array_phase <= state_read_data[63:32];
            bearing <= state_read_data[31:0];
            multiplier_a <= {{16{bearing_difference[15]}}, bearing_difference};
            multiplier_b <= gain_kb;
          end
        end
        4'd4: begin
          // loop word 1 of element 0, code offset in the high half
          if (state_read_valid) begin
            multiplier_a <= {{16{range_residual[15]}}, range_residual};
            multiplier_b <= gain_kr;
          end
        end
        4'd5: begin
          multiplier_b <= gain_kv;
        end
        4'd6: begin
          bearing_next <= bearing + product;
          state_write_data <= {array_phase, bearing + product};
        end
        4'd7: begin
          range_next <= predicted_range + product;
          state_write_data <= {32'd0, bearing_next};
        end
        4'd8: begin
          state_write_data <= {velocity_next, range_next};
        end
        default: begin
        end
      endcase
    end
  end

endmodule
