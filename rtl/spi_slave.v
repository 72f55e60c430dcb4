// SPI slave: frame decode, request toggle and read data shift-out.
module spi_slave (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        rst_async_n,
  input  wire        test_mode,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  output wire        spi_miso_en,
  input  wire        core_in_reset,
  output reg         request_toggle,
  output reg         request_read,
  output reg  [14:0] request_address,
  output reg  [31:0] request_write_data,
  input  wire [31:0] read_data
);

  // FRAME RESET
  wire frame_reset_n;

  // Cleared while spi_cs_n is high, so every frame starts at edge 1. The
  // release is timed as recovery against the first rising edge.
  assign frame_reset_n = rst_async_n & (~spi_cs_n | test_mode);

  // CORE RESET FLAG
  wire core_reset_sync;

  sync_2ff u_sync_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .d(core_in_reset),
    .q(core_reset_sync)
  );

  // EDGE COUNTER
  reg  [5:0] edge_count;           // rising edges seen in this frame
  wire       edge_16;
  wire       edge_23;
  wire       edge_24;
  wire       edge_48;
  wire       turnaround;

  assign edge_16 = edge_count == 6'd15;
  assign edge_23 = edge_count == 6'd22;
  assign edge_24 = edge_count == 6'd23;
  assign edge_48 = edge_count == 6'd47;
  assign turnaround = (edge_count >= 6'd16) & (edge_count <= 6'd22);

  always @(posedge clk or negedge frame_reset_n) begin
    if (!frame_reset_n) begin
      edge_count <= 6'd0;
    end else if (edge_count != 6'd63) begin
      edge_count <= edge_count + 6'd1;
    end
  end

  // MOSI SHIFT REGISTER
  reg [30:0] mosi_shift;

  always @(posedge clk or negedge frame_reset_n) begin
    if (!frame_reset_n) begin
      mosi_shift <= 31'd0;
    end else begin
      mosi_shift <= {mosi_shift[29:0], spi_mosi};
    end
  end

  // REQUESTS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
      request_read <= 1'b0;
      request_address <= 15'd0;
      request_write_data <= 32'd0;
    end else begin
      if (edge_16) begin
        request_read <= mosi_shift[14];
        request_address <= {mosi_shift[13:0], spi_mosi};
      end
      if (edge_48 & ~request_read) begin
        request_write_data <= {mosi_shift[30:0], spi_mosi};
      end
      if ((edge_16 & mosi_shift[14]) | (edge_48 & ~request_read)) begin
        request_toggle <= ~request_toggle;
      end
    end
  end

  // REFUSED READ FLAG
  reg reset_flag;

  // Sticky over edges 17 to 23, so a soft reset that meets the request is
  // seen although the synchronizer only advances with spi_sclk.
  always @(posedge clk or negedge frame_reset_n) begin
    if (!frame_reset_n) begin
      reset_flag <= 1'b0;
    end else if (turnaround) begin
      reset_flag <= reset_flag | core_reset_sync;
    end
  end

  // MISO SHIFT REGISTER
  reg [31:0] miso_shift;

  // read_data was loaded by the core well before edge 24 and holds until the
  // next read request, which the turnaround and the frame spacing bound.
  always @(posedge clk or negedge frame_reset_n) begin
    if (!frame_reset_n) begin
      miso_shift <= 32'd0;
    end else if (edge_23 & request_read) begin
      miso_shift <= {reset_flag | core_reset_sync, 31'd0};
    end else if (edge_24 & request_read) begin
      miso_shift <= miso_shift[31] ? 32'd0 : read_data;
    end else begin
      miso_shift <= {miso_shift[30:0], 1'b0};
    end
  end

  // MISO OUTPUT
  // A latch that is open while spi_sclk is low passes each bit at the falling
  // edge, so the host keeps half a period of hold after the rising edge at
  // which it samples. The shift register stays on the rising edge, in test
  // mode too.
  latch_low u_miso_latch (
    .clk(clk),
    .rst_n(frame_reset_n),
    .d(miso_shift[31]),
    .q(spi_miso)
  );

  assign spi_miso_en = ~spi_cs_n;

endmodule
