`timescale 1ns/1ps

module usbl_chip_tb;

  // REGISTER MAP
  localparam [14:0] ADDRESS_ID           = 15'h0000;
  localparam [14:0] ADDRESS_CTRL         = 15'h0001;
  localparam [14:0] ADDRESS_STATUS       = 15'h0002;
  localparam [14:0] ADDRESS_IRQ_MASK     = 15'h0003;
  localparam [14:0] ADDRESS_NCO_STEP     = 15'h0004;
  localparam [14:0] ADDRESS_TRACK_EN     = 15'h0005;
  localparam [14:0] ADDRESS_INT_COUNT    = 15'h0006;
  localparam [14:0] ADDRESS_ADC_GAIN     = 15'h0007;
  localparam [14:0] ADDRESS_PLL_SHIFT    = 15'h0008;
  localparam [14:0] ADDRESS_KP           = 15'h0009;
  localparam [14:0] ADDRESS_KI           = 15'h000A;
  localparam [14:0] ADDRESS_DLL_THRESH   = 15'h000B;
  localparam [14:0] ADDRESS_KA           = 15'h000C;
  localparam [14:0] ADDRESS_KR           = 15'h000D;
  localparam [14:0] ADDRESS_KV           = 15'h000E;
  localparam [14:0] ADDRESS_KB           = 15'h000F;
  localparam [14:0] ADDRESS_KEY0_OFFSET  = 15'h0010;
  localparam [14:0] ADDRESS_KEY0_WIDTH   = 15'h0011;
  localparam [14:0] ADDRESS_KEY1_OFFSET  = 15'h0012;
  localparam [14:0] ADDRESS_KEY1_WIDTH   = 15'h0013;
  localparam [14:0] ADDRESS_SAMPLE_COUNT = 15'h0014;
  localparam [14:0] ADDRESS_CHIPS_SERVED = 15'h0015;
  localparam [14:0] ADDRESS_BUSY_CYCLES  = 15'h0016;
  localparam [14:0] ADDRESS_SCRATCH      = 15'h0017;
  localparam [14:0] CODE_PHASE_BASE      = 15'h0100;
  localparam [14:0] CODE_STORE_BASE      = 15'h1000;
  localparam [14:0] STATE_STORE_BASE     = 15'h2000;
  localparam [14:0] HISTORY_BASE         = 15'h4000;
  localparam [31:0] ID_VALUE             = 32'h5553424C;

  localparam [31:0] STATUS_RESULTS_READY   = 32'h01;
  localparam [31:0] STATUS_OVERRUN         = 32'h02;
  localparam [31:0] STATUS_ADC_FRAME_ERROR = 32'h04;
  localparam [31:0] STATUS_SYNC_SEEN       = 32'h08;
  localparam [31:0] STATUS_HIST_SATURATED  = 32'h10;

  // PINS
  logic       clk_core = 1'b0;
  logic       rst_n = 1'b1;
  logic       adc_clk = 1'b0;
  logic [7:0] adc_data;
  wire        adc_cnv;
  wire  [3:0] adc_gain;
  logic       spi_sclk = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  wire        spi_miso;
  wire        irq;
  logic       sync_in = 1'b0;
  wire  [1:0] tx_key;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire  [7:0] scan_out;

  logic       adc_clock_run = 1'b0;
  logic       core_clock_run = 1'b1;
  logic       miso_keeper = 1'b0;   // weak level that shows whether spi_miso floats

  integer     failures = 0;
  integer     passes = 0;

  assign (weak0, weak1) spi_miso = miso_keeper;

  // DESIGN
  usbl_chip dut (
    .adc_data(adc_data),
    .adc_clk(adc_clk),
    .adc_cnv(adc_cnv),
    .adc_gain(adc_gain),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .irq(irq),
    .sync_in(sync_in),
    .tx_key(tx_key),
    .clk_core(clk_core),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  real core_period = 8.51;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.51;
    forever begin
      #(core_period / 2.0);
      clk_core = core_clock_run ? ~clk_core : 1'b0;
    end
  end

  // The ADC clock starts 3.7 ns late so that its edges drift against clk_core
  initial begin
    #3.7;
    forever begin
      #10;
      adc_clk = adc_clock_run ? ~adc_clk : 1'b0;
    end
  end

  longint core_cycle = 0;

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  // CHECK REPORTING
  task automatic check(input bit ok, input string what);
    if (ok) begin
      passes = passes + 1;
      $display("ok   %0.1f ns  %s", $realtime, what);
    end else begin
      failures = failures + 1;
      $display("BENCH FAIL %0.1f ns  %s", $realtime, what);
    end
  endtask

  task automatic check_quiet(input bit ok, input string what);
    if (ok)
      passes = passes + 1;
    else begin
      failures = failures + 1;
      $display("BENCH FAIL %0.1f ns  %s", $realtime, what);
    end
  endtask

  task automatic note(input string what);
    $display("note %0.1f ns  %s", $realtime, what);
  endtask

  task automatic core_cycles(input integer count);
    repeat (count) @(posedge clk_core);
  endtask

  // ADC FRAME MONITOR
  // adc_data belongs to the datapath runs. This monitor follows the frame
  // from adc_cnv, checks its shape and counts loaded frames.
  integer  adc_cycle = -1;           // frame cycle, -1 while not locked
  integer  adc_loads = 0;            // frames loaded since rst_n, the parity of the frame toggle
  realtime adc_load_time = 0;        // edge that ended cycle 24 of the last frame
  realtime adc_cnv_rise_time = 0;
  bit      adc_stop_expected = 1'b1; // adc_cnv may stop, the ADC domain goes into reset
  bit      adc_idle_expected = 1'b1; // no frame may start
  logic    adc_cnv_previous = 1'b0;
  event    adc_cycle_started;

  always @(posedge adc_clk) begin
    if (adc_cycle == 24) begin
      adc_loads = adc_loads + 1;
      adc_load_time = $realtime;
    end
    if (adc_cycle >= 0)
      adc_cycle = adc_cycle + 1;
    if (adc_cycle >= 50)
      adc_cycle = adc_cycle - 50;
    -> adc_cycle_started;
  end

  // Frame cycles count from the last rise of adc_cnv
  always @(negedge adc_clk) begin
    if (adc_cnv === 1'b1 && adc_cnv_previous === 1'b0) begin
      check_quiet(!adc_idle_expected, "adc_cnv rises while the ADC domain is held in reset");
      if (adc_cycle > 0)
        check_quiet(1'b0, $sformatf("adc_cnv rises %0d cycles after the previous rise, expected 50", adc_cycle));
      adc_cycle = 0;
      adc_cnv_rise_time = $realtime;
    end else if (adc_cnv === 1'b0 && adc_cnv_previous === 1'b1) begin
      if (adc_cycle >= 0 && adc_cycle != 4 && !adc_stop_expected)
        check_quiet(1'b0, $sformatf("adc_cnv high for %0d cycles, expected 4", adc_cycle));
    end else if (adc_cycle == 0 && adc_cnv !== 1'b1) begin
      if (!adc_stop_expected)
        check_quiet(1'b0, "adc_cnv missing at the start of a frame");
      adc_cycle = -1;
    end else if (adc_cycle >= 0 && adc_cnv !== (adc_cycle < 4))
      check_quiet(1'b0, $sformatf("adc_cnv is %b in frame cycle %0d", adc_cnv, adc_cycle));
    adc_cnv_previous = adc_cnv;
  end

  task automatic wait_adc_cycle(input integer cycle);
    integer count;
    count = 0;
    do begin
      @(adc_cycle_started);
      count = count + 1;
    end while (adc_cycle != cycle && count < 200);
    check_quiet(adc_cycle == cycle, $sformatf("ADC frame cycle %0d not reached, adc_cnv not running", cycle));
  endtask

  // SPI MASTER
  // Mode 0 at 10 MHz. mosi changes after the falling edge and miso is
  // sampled just before the rising edge, both probed against the keeper.
  localparam real SPI_HALF = 50.0;

  real     spi_gap = 100.0;          // spi_cs_n high time after every frame
  integer  spi_requests = 0;         // requests since rst_n, the parity of the request toggle
  integer  spi_edge = 0;             // rising edges of the current frame
  integer  spi_request_loads = 0;    // ADC frames loaded at the last request edge
  realtime spi_request_time = 0;
  event    spi_rising;
  event    spi_request;

  task automatic probe_miso(output logic value, output bit driven);
    logic low_probe;
    logic high_probe;
    miso_keeper = 1'b0;
    #0.5;
    low_probe = spi_miso;
    miso_keeper = 1'b1;
    #0.5;
    high_probe = spi_miso;
    miso_keeper = 1'b0;
    driven = (low_probe === high_probe) && !$isunknown(low_probe);
    value = low_probe;
  endtask

  // edge_limit cuts the frame short, extra_edges clocks on after the last bit
  task automatic spi_frame(input bit read, input [14:0] address, input [31:0] write_data,
                           input integer edge_limit, input integer extra_edges,
                           output [31:0] read_data, output [7:0] turnaround);
    logic [47:0] out_bits;
    logic [39:0] in_bits;
    logic        value;
    logic        held;
    bit          driven;
    integer      edges;
    integer      number;

    out_bits = {read, address, write_data};
    in_bits = '0;
    edges = read ? 56 : 48;
    if (edge_limit > 0 && edge_limit < edges)
      edges = edge_limit;
    else
      edges = edges + extra_edges;

    probe_miso(value, driven);
    check_quiet(!driven, "spi_miso floats while spi_cs_n is high");
    spi_cs_n = 1'b0;
    spi_edge = 0;
    for (number = 1; number <= edges; number = number + 1) begin
      spi_mosi = (number <= 48) ? out_bits[48 - number] : 1'b0;
      #(SPI_HALF - 1.0);
      probe_miso(value, driven);
      if (read && number >= 2 && number <= 56)
        check_quiet(driven, $sformatf("spi_miso driven before edge %0d of a read of 0x%04h", number, address));
      if (read && number >= 17 && number <= 56)
        in_bits = {in_bits[38:0], value};
      spi_sclk = 1'b1;
      spi_edge = number;
      -> spi_rising;
      if ((read && number == 16) || (!read && number == 48)) begin
        spi_requests = spi_requests + 1;
        spi_request_loads = adc_loads;
        spi_request_time = $realtime;
        -> spi_request;
      end

      // miso holds the sampled bit until the falling edge
      if (read && number >= 17 && number <= 56) begin
        #1.0;
        probe_miso(held, driven);
        check_quiet(driven && held === value,
                    $sformatf("spi_miso changes within 2 ns after edge %0d of a read of 0x%04h", number, address));
        #(SPI_HALF - 4.0);
        probe_miso(held, driven);
        check_quiet(driven && (held === value || !rst_n),
                    $sformatf("spi_miso changes before the falling edge after edge %0d of a read of 0x%04h", number, address));
        #1.0;
      end else
        #(SPI_HALF);
      spi_sclk = 1'b0;
    end
    #10;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #20;
    probe_miso(value, driven);
    check_quiet(!driven, "spi_miso floats after spi_cs_n rises");
    #(spi_gap - 20.0);
    turnaround = in_bits[39:32];
    read_data = in_bits[31:0];
  endtask

  task automatic spi_write(input [14:0] address, input [31:0] data);
    logic [31:0] unused_data;
    logic [7:0]  unused_turnaround;
    spi_frame(1'b0, address, data, 0, 0, unused_data, unused_turnaround);
  endtask

  task automatic spi_read_flag(input [14:0] address, output [31:0] data, output [7:0] turnaround);
    spi_frame(1'b1, address, 32'h0, 0, 0, data, turnaround);
  endtask

  task automatic spi_read(input [14:0] address, output [31:0] data);
    logic [7:0] turnaround;
    spi_read_flag(address, data, turnaround);
    check_quiet(turnaround == 8'h00,
                $sformatf("turnaround of a read of 0x%04h is 0x%02h, expected 0x00", address, turnaround));
  endtask

  task automatic read_expect(input [14:0] address, input [31:0] expected, input [31:0] mask, input string what);
    logic [31:0] value;
    spi_read(address, value);
    check((value & mask) === (expected & mask),
          $sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, value, expected, mask));
  endtask

  task automatic write_read(input [14:0] address, input [31:0] data, input [31:0] expected, input string what);
    spi_write(address, data);
    read_expect(address, expected, 32'hFFFFFFFF, what);
  endtask

  task automatic wait_spi_edge(input integer number);
    do
      @(spi_rising);
    while (spi_edge != number);
  endtask

  // SAMPLE COUNT
  // The read request is placed at frame cycle 42, well clear of a frame in
  // flight, so the count is exact.
  integer loads_at_core_reset = 0;

  task automatic check_sample_count(input string what);
    logic [31:0] value;
    integer      expected;
    wait_adc_cycle(15);
    spi_read(ADDRESS_SAMPLE_COUNT, value);
    expected = spi_request_loads - loads_at_core_reset;
    check(value == expected, $sformatf("%s: SAMPLE_COUNT is %0d, expected %0d", what, value, expected));
  endtask

  // RESETS
  task automatic chip_reset_assert;
    adc_stop_expected = 1'b1;
    adc_idle_expected = 1'b1;
    rst_n = 1'b0;
    adc_loads = 0;
    adc_cycle = -1;
  endtask

  task automatic chip_reset_release;
    rst_n = 1'b1;
    spi_requests = 0;
    loads_at_core_reset = 0;
    adc_idle_expected = 1'b0;
    adc_stop_expected = 1'b0;
  endtask

  task automatic chip_reset;
    @(posedge clk_core);
    #1;
    chip_reset_assert;
    core_cycles(24);
    #2;
    chip_reset_release;
    core_cycles(24);
  endtask

  // The soft reset clears STATUS and IRQ_MASK, so irq falls when it starts
  task automatic wait_irq_fall(input integer limit, output bit seen);
    integer count;
    count = 0;
    seen = 1'b0;
    while (!seen && count < limit) begin
      @(negedge clk_core);
      count = count + 1;
      if (irq === 1'b0)
        seen = 1'b1;
    end
  endtask

  task automatic pulse_sync;
    @(posedge clk_core);
    #1;
    sync_in = 1'b1;
    core_cycles(6);
    #1;
    sync_in = 1'b0;
    core_cycles(6);
  endtask

  function automatic logic [31:0] writable_mask(input [14:0] address);
    case (address)
      ADDRESS_IRQ_MASK:    return 32'h0000001F;
      ADDRESS_NCO_STEP:    return 32'hFFFFFFFF;
      ADDRESS_TRACK_EN:    return 32'h00000FFF;
      ADDRESS_INT_COUNT:   return 32'h000007FF;
      ADDRESS_ADC_GAIN:    return 32'h0000000F;
      ADDRESS_PLL_SHIFT:   return 32'h0000001F;
      ADDRESS_KP:          return 32'h0000FFFF;
      ADDRESS_KI:          return 32'h0000FFFF;
      ADDRESS_DLL_THRESH:  return 32'hFFFFFFFF;
      ADDRESS_KA:          return 32'h0000FFFF;
      ADDRESS_KR:          return 32'h0000FFFF;
      ADDRESS_KV:          return 32'h0000FFFF;
      ADDRESS_KB:          return 32'h0000FFFF;
      ADDRESS_KEY0_OFFSET: return 32'h00FFFFFF;
      ADDRESS_KEY0_WIDTH:  return 32'h00FFFFFF;
      ADDRESS_KEY1_OFFSET: return 32'h00FFFFFF;
      ADDRESS_KEY1_WIDTH:  return 32'h00FFFFFF;
      ADDRESS_SCRATCH:     return 32'hFFFFFFFF;
      default:             return 32'h00000000;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(input [14:0] address);
    if (address == ADDRESS_ID)
      return ID_VALUE;
    if (address == ADDRESS_INT_COUNT)
      return 32'h2;
    return 32'h0;
  endfunction

  // Registers that hold their reset value after any reset, apart from the counters
  task automatic check_reset_values(input string what, input logic [31:0] scratch);
    integer address;
    for (address = 0; address <= 23; address = address + 1) begin
      if (address == ADDRESS_STATUS)
        read_expect(ADDRESS_STATUS, 32'h0, 32'hFFFFFFFE, {what, ", STATUS other than results_ready"});
      else if (address == ADDRESS_SCRATCH)
        read_expect(ADDRESS_SCRATCH, scratch, 32'hFFFFFFFF, what);
      else if (address != ADDRESS_SAMPLE_COUNT)
        read_expect(address[14:0], reset_value(address[14:0]), 32'hFFFFFFFF, what);
    end
  endtask

  // State store and history entries, low word first
  task automatic write_entry(input [14:0] base, input integer entry, input [63:0] value);
    spi_write(base + 15'(2 * entry + 1), value[63:32]);
    spi_write(base + 15'(2 * entry), value[31:0]);
  endtask

  task automatic read_entry(input [14:0] base, input integer entry, output [63:0] value);
    spi_read(base + 15'(2 * entry), value[31:0]);
    spi_read(base + 15'(2 * entry + 1), value[63:32]);
  endtask

  task automatic expect_entry(input [14:0] base, input integer entry, input [63:0] expected, input string what);
    logic [63:0] value;
    read_entry(base, entry, value);
    check(value === expected, $sformatf("%s: entry %0d at 0x%04h reads 0x%016h, expected 0x%016h",
                                        what, entry, base + 15'(2 * entry), value, expected));
  endtask

  // RUNS
  // IRQ WATCH
  task automatic wait_irq(input logic level, input integer limit, output bit seen, output realtime when);
    integer count;
    count = 0;
    seen = 1'b0;
    when = 0;
    while (!seen && count < limit) begin
      @(negedge clk_core);
      count = count + 1;
      if (irq === level) begin
        seen = 1'b1;
        when = $realtime;
      end
    end
  endtask

  bit      irq_watch = 1'b0;
  integer  irq_watch_high = 0;

  always @(negedge clk_core)
    if (irq_watch && irq === 1'b1)
      irq_watch_high = irq_watch_high + 1;

  // RUN: REGISTERS
  task automatic run_registers;
    logic [31:0] value;
    logic [31:0] pattern;
    logic [31:0] mask;
    logic [14:0] address;
    logic [14:0] unlisted [$];
    logic [14:0] aliases [$];
    bit          seen;
    realtime     when;
    integer      index;

    // reset values
    check(irq === 1'b0 && tx_key === 2'b00 && adc_gain === 4'h0,
          $sformatf("pins after rst_n: irq %b tx_key %b adc_gain %h, expected 0", irq, tx_key, adc_gain));
    check_reset_values("reset value", 32'h0);
    spi_read(ADDRESS_STATUS, value);
    note($sformatf("STATUS after rst_n with TRACK_EN 0 is 0x%08h (results_ready is not judged)", value));
    check_sample_count("frames since rst_n");

    // read-write fields
    for (index = 0; index <= 23; index = index + 1) begin
      address = index[14:0];
      mask = writable_mask(address);
      if (mask == 32'h0 || address == ADDRESS_TRACK_EN)
        continue;
      write_read(address, 32'hFFFFFFFF, mask, $sformatf("register 0x%02h all ones", address));
      pattern = 32'hA5C396E1 ^ {address[7:0], address[7:0], address[7:0], address[7:0]};
      write_read(address, pattern, pattern & mask, $sformatf("register 0x%02h pattern", address));
      if (address == ADDRESS_ADC_GAIN) begin
        #400;
        check(adc_gain === pattern[3:0], $sformatf("adc_gain pins %h follow ADC_GAIN %h", adc_gain, pattern[3:0]));
      end
    end
    write_read(ADDRESS_TRACK_EN, 32'hFFFFF000, 32'h0, "TRACK_EN bits above 11 ignored");

    // every register still holds its own pattern
    for (index = 0; index <= 23; index = index + 1) begin
      address = index[14:0];
      mask = writable_mask(address);
      if (mask == 32'h0 || address == ADDRESS_TRACK_EN)
        continue;
      pattern = 32'hA5C396E1 ^ {address[7:0], address[7:0], address[7:0], address[7:0]};
      read_expect(address, pattern, mask, $sformatf("register 0x%02h kept its value", address));
    end

    // read-only registers
    spi_write(ADDRESS_ID, 32'h0);
    read_expect(ADDRESS_ID, ID_VALUE, 32'hFFFFFFFF, "ID ignores writes");
    spi_write(ADDRESS_CHIPS_SERVED, 32'hFFFFFFFF);
    read_expect(ADDRESS_CHIPS_SERVED, 32'h0, 32'hFFFFFFFF, "CHIPS_SERVED ignores writes");
    spi_write(ADDRESS_BUSY_CYCLES, 32'hFFFFFFFF);
    read_expect(ADDRESS_BUSY_CYCLES, 32'h0, 32'hFFFFFFFF, "BUSY_CYCLES ignores writes");
    spi_write(ADDRESS_SAMPLE_COUNT, 32'h0);
    check_sample_count("SAMPLE_COUNT ignores writes");

    // control bits above adc_reset
    spi_write(ADDRESS_SCRATCH, 32'h600DF00D);
    spi_write(ADDRESS_CTRL, 32'hFFFFFFFC);
    read_expect(ADDRESS_CTRL, 32'h0, 32'hFFFFFFFF, "CTRL bits 31 to 2 ignored");
    read_expect(ADDRESS_SCRATCH, 32'h600DF00D, 32'hFFFFFFFF, "no soft reset from CTRL bits 31 to 2");

    // STATUS is write-one-to-clear and irq is STATUS & IRQ_MASK
    spi_write(ADDRESS_IRQ_MASK, 32'h0);
    spi_write(ADDRESS_STATUS, 32'h1F);
    pulse_sync;
    core_cycles(4);
    check(irq === 1'b0, "irq stays low with IRQ_MASK 0 while sync_seen is set");
    read_expect(ADDRESS_STATUS, STATUS_SYNC_SEEN, STATUS_SYNC_SEEN, "sync_in edge sets sync_seen");
    spi_write(ADDRESS_STATUS, 32'h0);
    read_expect(ADDRESS_STATUS, STATUS_SYNC_SEEN, 32'h1E, "writing 0 to STATUS clears nothing");
    spi_write(ADDRESS_STATUS, 32'hFFFFFFF7);
    read_expect(ADDRESS_STATUS, STATUS_SYNC_SEEN, STATUS_SYNC_SEEN, "writing 1 to other STATUS bits keeps sync_seen");
    spi_write(ADDRESS_IRQ_MASK, STATUS_SYNC_SEEN);
    wait_irq(1'b1, 40, seen, when);
    check(seen, "irq rises when IRQ_MASK selects a set STATUS bit");
    spi_write(ADDRESS_IRQ_MASK, 32'h16);
    wait_irq(1'b0, 40, seen, when);
    check(seen, "irq falls when IRQ_MASK drops the set STATUS bit");
    spi_write(ADDRESS_IRQ_MASK, STATUS_SYNC_SEEN);
    wait_irq(1'b1, 40, seen, when);
    check(seen, "irq rises again with IRQ_MASK sync_seen");
    spi_write(ADDRESS_STATUS, STATUS_SYNC_SEEN);
    wait_irq(1'b0, 40, seen, when);
    check(seen, "irq falls when sync_seen is cleared");
    read_expect(ADDRESS_STATUS, 32'h0, 32'h1E, "sync_seen cleared by writing 1, other bits still clear");
    spi_write(ADDRESS_STATUS, 32'h1E);
    read_expect(ADDRESS_STATUS, 32'h0, 32'h1E, "writing 1 to clear STATUS bits sets nothing");

    // code store window
    for (index = 0; index < 6; index = index + 1) begin
      address = CODE_STORE_BASE + 15'(index == 0 ? 0 : index == 1 ? 1 : index == 2 ? 100 : index == 3 ? 191 : index == 4 ? 192 : 255);
      spi_write(address, 32'h3C000000 ^ {17'h0, address} ^ (32'h01010101 << index));
    end
    for (index = 0; index < 6; index = index + 1) begin
      address = CODE_STORE_BASE + 15'(index == 0 ? 0 : index == 1 ? 1 : index == 2 ? 100 : index == 3 ? 191 : index == 4 ? 192 : 255);
      read_expect(address, 32'h3C000000 ^ {17'h0, address} ^ (32'h01010101 << index), 32'hFFFFFFFF, "code store word");
    end

    // code-phase window: ready reads 0 after a write, other bits are not stored
    spi_write(CODE_PHASE_BASE + 15'd0, 32'hFFFF_FFC7);
    spi_write(CODE_PHASE_BASE + 15'd1, 32'h0001_0001);
    spi_write(CODE_PHASE_BASE + 15'd47, 32'h80AB_FF64);
    spi_write(CODE_PHASE_BASE + 15'd95, 32'h7E00_0000);
    read_expect(CODE_PHASE_BASE + 15'd0, 32'h01FF_00C7, 32'hFFFFFFFF, "code phase of channel 0 (phase 199, chip 511 bits)");
    read_expect(CODE_PHASE_BASE + 15'd1, 32'h0001_0001, 32'hFFFFFFFF, "code phase of channel 1");
    read_expect(CODE_PHASE_BASE + 15'd47, 32'h00AB_0064, 32'hFFFFFFFF, "code phase of channel 47, ready not writable");
    read_expect(CODE_PHASE_BASE + 15'd95, 32'h0000_0000, 32'hFFFFFFFF, "code phase of channel 95");

    // unlisted addresses read 0 and ignore writes
    spi_write(ADDRESS_SCRATCH, 32'h600DF00D);
    spi_write(CODE_STORE_BASE + 15'h17, 32'h12345678);
    spi_write(CODE_PHASE_BASE + 15'd0, 32'h0005_0009);
    write_entry(STATE_STORE_BASE, 0, 64'h11112222_33334444);
    write_entry(HISTORY_BASE, 0, 64'h55556666_77778888);
    aliases = '{15'h0057, 15'h0097, 15'h00D7, 15'h0160, 15'h0180, 15'h1117, 15'h1917, 15'h2401, 15'h2400,
                15'h3001, 15'h3000, 15'h4C01, 15'h4C00, 15'h7C00, 15'h7FFF};
    foreach (aliases[index])
      spi_write(aliases[index], 32'hFFFFFFFF);
    read_expect(ADDRESS_SCRATCH, 32'h600DF00D, 32'hFFFFFFFF, "SCRATCH unchanged by unlisted writes");
    read_expect(CODE_STORE_BASE + 15'h17, 32'h12345678, 32'hFFFFFFFF, "code store unchanged by unlisted writes");
    read_expect(CODE_PHASE_BASE + 15'd0, 32'h0005_0009, 32'hFFFFFFFF, "code phase unchanged by unlisted writes");
    expect_entry(STATE_STORE_BASE, 0, 64'h11112222_33334444, "state store unchanged by unlisted writes");
    expect_entry(HISTORY_BASE, 0, 64'h55556666_77778888, "history unchanged by unlisted writes");
    unlisted = '{15'h0018, 15'h001F, 15'h0020, 15'h0040, 15'h0057, 15'h0080, 15'h00FF, 15'h0160, 15'h017F,
                 15'h0180, 15'h01FF, 15'h0200, 15'h0FFF, 15'h1100, 15'h1FFF, 15'h2400, 15'h3FFF, 15'h4C00,
                 15'h4FFF, 15'h5000, 15'h7FFF};
    foreach (unlisted[index])
      read_expect(unlisted[index], 32'h0, 32'hFFFFFFFF, "unlisted address");

    // TRACK_EN last, so that no job runs before the counters are read
    write_read(ADDRESS_TRACK_EN, 32'hFFFFFFFF, 32'h00000FFF, "TRACK_EN all ones");
    write_read(ADDRESS_TRACK_EN, 32'h00000000, 32'h00000000, "TRACK_EN cleared");
  endtask

  // RUN: WINDOWS
  task automatic run_windows;
    logic [31:0] value;
    logic [7:0]  turnaround;

    // whole entries in both windows
    write_entry(STATE_STORE_BASE, 0, 64'h11111111_22222222);
    write_entry(STATE_STORE_BASE, 511, 64'hA5A5A5A5_5A5A5A5A);
    write_entry(STATE_STORE_BASE, 300, 64'h01234567_89ABCDEF);
    write_entry(STATE_STORE_BASE, 9, 64'h99990000_00009999);
    write_entry(HISTORY_BASE, 0, 64'h33333333_44444444);
    write_entry(HISTORY_BASE + 15'h0400, 100, 64'hB1B1B1B1_C1C1C1C1);
    write_entry(HISTORY_BASE + 15'h0800, 511, 64'hB2B2B2B2_C2C2C2C2);
    expect_entry(STATE_STORE_BASE, 0, 64'h11111111_22222222, "state store");
    expect_entry(STATE_STORE_BASE, 511, 64'hA5A5A5A5_5A5A5A5A, "state store");
    expect_entry(STATE_STORE_BASE, 300, 64'h01234567_89ABCDEF, "state store");
    expect_entry(HISTORY_BASE, 0, 64'h33333333_44444444, "history bank 0");
    expect_entry(HISTORY_BASE + 15'h0400, 100, 64'hB1B1B1B1_C1C1C1C1, "history bank 1");
    expect_entry(HISTORY_BASE + 15'h0800, 511, 64'hB2B2B2B2_C2C2C2C2, "history bank 2");

    // a high-word read returns the word held by the last low-word read, of any entry
    read_expect(STATE_STORE_BASE + 15'd0, 32'h22222222, 32'hFFFFFFFF, "low word of state entry 0");
    spi_write(STATE_STORE_BASE + 15'd11, 32'hDEAD0005);
    read_expect(STATE_STORE_BASE + 15'd1023, 32'h11111111, 32'hFFFFFFFF,
                "high word of entry 511 gives the word held by the low read of entry 0, not the held write");
    read_expect(HISTORY_BASE + 15'h0BFF, 32'h11111111, 32'hFFFFFFFF,
                "high word in the history window gives the word held by a state store low read");
    spi_write(STATE_STORE_BASE + 15'd10, 32'hBEEF0005);
    expect_entry(STATE_STORE_BASE, 5, 64'hDEAD0005_BEEF0005, "low write stores the held high word");

    // a high write alone changes no entry
    spi_write(STATE_STORE_BASE + 15'd1, 32'h77777777);
    expect_entry(STATE_STORE_BASE, 0, 64'h11111111_22222222, "high write alone leaves the entry");
    spi_write(STATE_STORE_BASE + 15'd14, 32'h00000007);
    expect_entry(STATE_STORE_BASE, 7, 64'h77777777_00000007, "next low write takes the held high word");

    // history low read held for a state store high read
    read_expect(HISTORY_BASE + 15'h0400 + 15'd200, 32'hC1C1C1C1, 32'hFFFFFFFF, "low word of history bank 1 entry 100");
    read_expect(STATE_STORE_BASE + 15'd1, 32'hB1B1B1B1, 32'hFFFFFFFF,
                "high word in the state store window gives the word held by a history low read");

    // a read aborted after the 16th edge has been performed
    spi_frame(1'b1, STATE_STORE_BASE + 15'd600, 32'h0, 20, 0, value, turnaround);
    read_expect(STATE_STORE_BASE + 15'd1, 32'h01234567, 32'hFFFFFFFF,
                "read of entry 300 low aborted at edge 20 still holds its high word");
    spi_frame(1'b1, STATE_STORE_BASE + 15'd1022, 32'h0, 15, 0, value, turnaround);
    read_expect(STATE_STORE_BASE + 15'd1, 32'h01234567, 32'hFFFFFFFF,
                "read aborted at edge 15 is not performed, held word unchanged");

    // writes aborted at edge 20 and 47 are dropped
    spi_write(ADDRESS_SCRATCH, 32'h0000AAAA);
    spi_frame(1'b0, ADDRESS_SCRATCH, 32'h0000BBBB, 20, 0, value, turnaround);
    read_expect(ADDRESS_SCRATCH, 32'h0000AAAA, 32'hFFFFFFFF, "write aborted at edge 20 dropped, read at once");
    spi_frame(1'b0, ADDRESS_SCRATCH, 32'h0000CCCC, 47, 0, value, turnaround);
    read_expect(ADDRESS_SCRATCH, 32'h0000AAAA, 32'hFFFFFFFF, "write aborted at edge 47 dropped, read at once");
    spi_write(STATE_STORE_BASE + 15'd19, 32'h12121212);
    spi_frame(1'b0, STATE_STORE_BASE + 15'd18, 32'h34343434, 47, 0, value, turnaround);
    read_expect(STATE_STORE_BASE + 15'd18, 32'h00009999, 32'hFFFFFFFF, "low write aborted at edge 47 leaves the entry");
    read_expect(STATE_STORE_BASE + 15'd19, 32'h99990000, 32'hFFFFFFFF, "high word of the entry unchanged");
    spi_frame(1'b1, ADDRESS_ID, 32'h0, 47, 0, value, turnaround);
    read_expect(ADDRESS_ID, ID_VALUE, 32'hFFFFFFFF, "read aborted at edge 47, then a read at once");

    // clocks after the last bit are ignored
    spi_frame(1'b0, ADDRESS_SCRATCH, 32'h0000DDDD, 0, 9, value, turnaround);
    spi_frame(1'b1, ADDRESS_SCRATCH, 32'h0, 0, 9, value, turnaround);
    check(value == 32'h0000DDDD && turnaround == 8'h00,
          $sformatf("write and read with 9 extra clocks: SCRATCH 0x%08h turnaround 0x%02h", value, turnaround));

    // two writes to one register in frame order
    spi_write(ADDRESS_SCRATCH, 32'h01010101);
    spi_write(ADDRESS_SCRATCH, 32'h02020202);
    read_expect(ADDRESS_SCRATCH, 32'h02020202, 32'hFFFFFFFF, "two writes to SCRATCH applied in frame order");

    // entries written at the start are unchanged
    expect_entry(STATE_STORE_BASE, 511, 64'hA5A5A5A5_5A5A5A5A, "state store entry 511 at the end");
    expect_entry(HISTORY_BASE + 15'h0800, 511, 64'hB2B2B2B2_C2C2C2C2, "history bank 2 entry 511 at the end");
  endtask

  // RUN: STATUS AND TRANSMIT KEYS
  bit key_trace [0:1][0:255];

  task automatic trace_keys(input integer second_sync, input integer length);
    integer cycle;
    @(posedge clk_core);
    #1;
    sync_in = 1'b1;
    for (cycle = 0; cycle < length; cycle = cycle + 1) begin
      @(negedge clk_core);
      key_trace[0][cycle] = tx_key[0];
      key_trace[1][cycle] = tx_key[1];
      @(posedge clk_core);
      #1;
      if (cycle == 19)
        sync_in = 1'b0;
      if (second_sync > 0 && cycle + 1 == second_sync)
        sync_in = 1'b1;
      if (second_sync > 0 && cycle + 1 == second_sync + 20)
        sync_in = 1'b0;
    end
    sync_in = 1'b0;
  endtask

  function automatic integer first_high(input integer key, input integer length);
    integer cycle;
    for (cycle = 0; cycle < length; cycle = cycle + 1)
      if (key_trace[key][cycle])
        return cycle;
    return -1;
  endfunction

  // expected is a list of [start, end) intervals relative to the key latency
  task automatic compare_key(input integer key, input integer latency, input integer length,
                             input integer starts [$], input integer ends [$], input string what);
    integer cycle;
    integer index;
    bit     expected;
    integer mismatches;
    integer first_mismatch;
    mismatches = 0;
    first_mismatch = -1;
    for (cycle = 0; cycle < length; cycle = cycle + 1) begin
      expected = 1'b0;
      foreach (starts[index])
        if (cycle >= latency + starts[index] && cycle < latency + ends[index])
          expected = 1'b1;
      if (key_trace[key][cycle] != expected) begin
        mismatches = mismatches + 1;
        if (first_mismatch < 0)
          first_mismatch = cycle;
      end
    end
    check(mismatches == 0, $sformatf("%s: tx_key[%0d] over %0d cycles, %0d mismatching cycles, first at cycle %0d after the sync_in edge",
                                     what, key, length, mismatches, first_mismatch));
  endtask

  task automatic run_status;
    logic [31:0] value;
    bit          seen;
    realtime     when;
    realtime     start;
    integer      latency;
    integer      irq_latency;
    integer      step;
    integer      first_offset;
    integer      same_step;
    integer      low_count [0:23];
    logic        final_irq [0:23];
    bit          pattern_ok;

    // irq latency from a sync_in edge
    spi_write(ADDRESS_STATUS, 32'h1F);
    spi_write(ADDRESS_IRQ_MASK, STATUS_SYNC_SEEN);
    @(posedge clk_core);
    #1;
    start = $realtime;
    sync_in = 1'b1;
    wait_irq(1'b1, 40, seen, when);
    irq_latency = $rtoi((when - start) / core_period);
    check(seen && irq_latency >= 2 && irq_latency <= 8,
          $sformatf("irq rises %0d cycles after a sync_in edge with IRQ_MASK sync_seen", irq_latency));

    // a held sync_in level is not an edge
    spi_write(ADDRESS_STATUS, STATUS_SYNC_SEEN);
    read_expect(ADDRESS_STATUS, 32'h0, STATUS_SYNC_SEEN, "sync_in held high sets sync_seen only once");
    check(irq === 1'b0, "irq low after sync_seen cleared with sync_in held high");
    sync_in = 1'b0;
    core_cycles(8);
    check(irq === 1'b0, "falling sync_in sets nothing");

    // transmit keys: offsets and widths
    spi_write(ADDRESS_KEY0_OFFSET, 32'd20);
    spi_write(ADDRESS_KEY0_WIDTH, 32'd7);
    spi_write(ADDRESS_KEY1_OFFSET, 32'd3);
    spi_write(ADDRESS_KEY1_WIDTH, 32'd40);
    trace_keys(0, 120);
    latency = first_high(1, 120) - 3;
    check(latency >= 1 && latency <= 8, $sformatf("count 0 is reached %0d cycles after the sync_in edge", latency));
    compare_key(0, latency, 120, '{20}, '{27}, "offset 20 width 7");
    compare_key(1, latency, 120, '{3}, '{43}, "offset 3 width 40");
    read_expect(ADDRESS_STATUS, STATUS_SYNC_SEEN, STATUS_SYNC_SEEN, "sync_seen after the key pulse");

    spi_write(ADDRESS_KEY0_OFFSET, 32'd0);
    spi_write(ADDRESS_KEY0_WIDTH, 32'd5);
    spi_write(ADDRESS_KEY1_OFFSET, 32'd10);
    spi_write(ADDRESS_KEY1_WIDTH, 32'd0);
    trace_keys(0, 60);
    compare_key(0, latency, 60, '{0}, '{5}, "offset 0 width 5");
    compare_key(1, latency, 60, '{}, '{}, "width 0 never rises");

    // a second edge restarts the counter
    spi_write(ADDRESS_KEY0_OFFSET, 32'd30);
    spi_write(ADDRESS_KEY0_WIDTH, 32'd30);
    spi_write(ADDRESS_KEY1_OFFSET, 32'd0);
    spi_write(ADDRESS_KEY1_WIDTH, 32'd1);
    trace_keys(40, 160);
    compare_key(0, latency, 160, '{30, 70}, '{40, 100}, "restart by a second sync_in edge at cycle 40");
    compare_key(1, latency, 160, '{0, 40}, '{1, 41}, "offset 0 width 1 at both edges");

    // offset and width near the top of 24 bits
    spi_write(ADDRESS_KEY0_OFFSET, 32'd2);
    spi_write(ADDRESS_KEY0_WIDTH, 32'hFFFFFF);
    spi_write(ADDRESS_KEY1_OFFSET, 32'hFFFFF0);
    spi_write(ADDRESS_KEY1_WIDTH, 32'hFFFFFF);
    trace_keys(0, 60);
    compare_key(0, latency, 60, '{-1000, 2}, '{0, 1000}, "width 0xFFFFFF, high from the previous edge until the restart");
    compare_key(1, latency, 60, '{}, '{}, "offset 0xFFFFF0");
    spi_write(ADDRESS_KEY0_WIDTH, 32'd0);
    spi_write(ADDRESS_KEY1_WIDTH, 32'd0);

    // STATUS clear and a sync_seen event in the same cycle.
    // The sync_in edge is moved one core cycle a step across the clearing
    // write. The bit must stay set (irq never low) in exactly one step,
    // which separates the steps where the event came first (irq falls and
    // stays low) from those where it came later (irq low for as many cycles
    // as the event is late).
    spi_write(ADDRESS_IRQ_MASK, STATUS_SYNC_SEEN);
    first_offset = $rtoi(4752.0 / core_period) - 12;
    for (step = 0; step < 24; step = step + 1) begin
      pulse_sync;
      core_cycles(2);
      check_quiet(irq === 1'b1, "irq high before the clearing write");
      @(posedge clk_core);
      #2;
      low_count[step] = 0;
      fork
        spi_write(ADDRESS_STATUS, STATUS_SYNC_SEEN);
        begin
          core_cycles(first_offset + step);
          #1;
          sync_in = 1'b1;
        end
        begin
          repeat (660) begin
            @(negedge clk_core);
            if (irq !== 1'b1)
              low_count[step] = low_count[step] + 1;
          end
        end
      join
      final_irq[step] = irq;
      sync_in = 1'b0;
      core_cycles(4);
    end
    same_step = -1;
    pattern_ok = 1'b1;
    for (step = 0; step < 24; step = step + 1) begin
      note($sformatf("clear race step %0d: irq at the end %b, low for %0d cycles", step, final_irq[step], low_count[step]));
      if (same_step < 0 && final_irq[step] === 1'b1 && low_count[step] == 0)
        same_step = step;
    end
    if (same_step <= 0 || same_step >= 23)
      pattern_ok = 1'b0;
    else
      for (step = 0; step < 24; step = step + 1) begin
        if (step < same_step && final_irq[step] !== 1'b0)
          pattern_ok = 1'b0;
        if (step > same_step && (final_irq[step] !== 1'b1 || low_count[step] != step - same_step))
          pattern_ok = 1'b0;
      end
    check(pattern_ok, $sformatf("event in the clearing cycle keeps sync_seen set (step %0d, then low for 1, 2, ... cycles)", same_step));

    run_limits;
  endtask

  // RUN: STATUS, HISTORY SATURATION AND CODE LOOP LIMITS
  // Every lane carries the constant sample 32767 from the start of the run,
  // so with NCO_STEP 0 the mixer gives I 2046 and Q 0. Transponder 1 has an
  // all-zero code, so every tap of a chip sums 409,200 in I, which a rotation
  // by angle 0 turns into 409,000 in I and by angle 64 into -409,001 in Q.
  // The host preloads history and loop state of channels 9 to 12 near their
  // limits, and each of these channels completes one integration of two chips.
  localparam integer LIMIT_TRANSPONDER = 1;
  localparam [63:0]  LIMIT_MINUS_409000 = 64'h00000000_FFF9C258;

  logic [31:0] limit_held_high;
  bit          limit_high_valid = 1'b0;

  // Writes the high word only when the held one differs
  task automatic write_entry_held(input [14:0] base, input integer entry, input [63:0] value);
    if (!limit_high_valid || limit_held_high !== value[63:32]) begin
      spi_write(base + 15'(2 * entry + 1), value[63:32]);
      limit_held_high = value[63:32];
      limit_high_valid = 1'b1;
    end
    spi_write(base + 15'(2 * entry), value[31:0]);
  endtask

  function automatic integer history_entry(input integer channel, input integer tap);
    return (channel % 32) * 16 + tap;
  endfunction

  task automatic wait_frames(input integer frames);
    while (adc_loads - loads_at_core_reset < frames)
      @(adc_cycle_started);
  endtask

  task automatic run_limits;
    logic [63:0] taps_c [0:7];
    logic [63:0] taps_d [0:7];
    logic [31:0] value;
    integer      channel;
    integer      tap;
    integer      frames;
    integer      base;
    bit          seen;
    realtime     when;

    // registers and code
    spi_write(ADDRESS_TRACK_EN, 32'h0);
    spi_write(ADDRESS_INT_COUNT, 32'd2);
    spi_write(ADDRESS_PLL_SHIFT, 32'd0);
    spi_write(ADDRESS_KP, 32'd0);
    spi_write(ADDRESS_KI, 32'd0);
    spi_write(ADDRESS_KA, 32'd0);
    spi_write(ADDRESS_DLL_THRESH, 32'd1000);
    for (tap = 0; tap < 16; tap = tap + 1)
      spi_write(CODE_STORE_BASE + 15'(16 * LIMIT_TRANSPONDER + tap), 32'h0);

    // code phases: channels 9 and 12 complete at phase 199, 10 and 11 at phase 0
    spi_write(CODE_PHASE_BASE + 15'd8, 32'h0000_0064);
    spi_write(CODE_PHASE_BASE + 15'd9, 32'h0064_00C7);
    spi_write(CODE_PHASE_BASE + 15'd10, 32'h0065_0000);
    spi_write(CODE_PHASE_BASE + 15'd11, 32'h01FE_0000);
    spi_write(CODE_PHASE_BASE + 15'd12, 32'h01FD_00C7);
    for (channel = 13; channel < 16; channel = channel + 1)
      spi_write(CODE_PHASE_BASE + 15'(channel), 32'h0000_0064);

    // history taps: E is tap 2, P tap 4, L tap 6
    for (tap = 0; tap < 8; tap = tap + 1) begin
      taps_c[tap] = 64'h0;
      taps_d[tap] = 64'h0;
    end
    taps_c[2] = 64'h7FF00000_7FF00000;
    taps_c[4] = 64'h00001234_00000000;
    taps_c[6] = LIMIT_MINUS_409000;
    taps_d[2] = LIMIT_MINUS_409000;
    taps_d[4] = 64'hFFFF0000_FFF9C253;
    taps_d[6] = 64'h7FF00000_7FF00000;

    // entries with a zero high word first, so that the held word is written once
    limit_high_valid = 1'b0;
    for (channel = 8; channel < 16; channel = channel + 1) begin
      write_entry_held(STATE_STORE_BASE, 4 * channel, channel == 10 ? 64'h00000000_40000000 : 64'h0);
      if (channel != 11 && channel != 12)
        write_entry_held(STATE_STORE_BASE, 4 * channel + 1, (channel >= 9 && channel <= 12) ? 64'h1 : 64'h0);
    end
    write_entry_held(STATE_STORE_BASE, 384 + 8 * LIMIT_TRANSPONDER, 64'h0);
    write_entry_held(STATE_STORE_BASE, 384 + 8 * LIMIT_TRANSPONDER + 1, 64'h0);
    for (tap = 0; tap < 8; tap = tap + 1) begin
      write_entry_held(HISTORY_BASE, history_entry(9, tap), 64'h00000000_7FFF0000);
      if (taps_c[tap][63:32] == 32'h0)
        write_entry_held(HISTORY_BASE, history_entry(11, tap), taps_c[tap]);
      if (taps_d[tap][63:32] == 32'h0)
        write_entry_held(HISTORY_BASE, history_entry(12, tap), taps_d[tap]);
    end
    for (tap = 0; tap < 8; tap = tap + 1)
      write_entry_held(HISTORY_BASE, history_entry(10, tap), 64'h80010000_00000005);
    for (tap = 0; tap < 8; tap = tap + 1) begin
      if (taps_c[tap][63:32] != 32'h0)
        write_entry_held(HISTORY_BASE, history_entry(11, tap), taps_c[tap]);
      if (taps_d[tap][63:32] != 32'h0)
        write_entry_held(HISTORY_BASE, history_entry(12, tap), taps_d[tap]);
    end
    write_entry_held(STATE_STORE_BASE, 4 * 11 + 1, 64'h00000100_00000001);
    write_entry_held(STATE_STORE_BASE, 4 * 12 + 1, 64'h00000200_00000001);
    expect_entry(HISTORY_BASE, history_entry(12, 4), 64'hFFFF0000_FFF9C253, "limits: preload of channel 12 tap 4");
    expect_entry(STATE_STORE_BASE, 4 * 10, 64'h00000000_40000000, "limits: preload of channel 10 loop word 0");

    // TRACK_EN lands between phase 100 and 190, at least 400 frames after reset
    spi_write(ADDRESS_IRQ_MASK, STATUS_HIST_SATURATED);
    spi_write(ADDRESS_STATUS, 32'h1F);
    do
      @(adc_cycle_started);
    while ((adc_loads - loads_at_core_reset) % 200 < 100 || (adc_loads - loads_at_core_reset) % 200 > 180
           || adc_loads - loads_at_core_reset < 400);
    frames = adc_loads - loads_at_core_reset;
    base = frames - frames % 200;
    spi_write(ADDRESS_TRACK_EN, 32'(1 << LIMIT_TRANSPONDER));
    note($sformatf("limits: TRACK_EN written at frame %0d, channels 9 to 12 complete at frames %0d and %0d",
                   frames, base + 198, base + 199));
    read_expect(ADDRESS_STATUS, 32'h0, STATUS_HIST_SATURATED, "limits: no saturation before the first completion");

    // first integration: saturation in channels 9 and 10, code error limits in 11 and 12
    wait_irq(1'b1, 260 * 118, seen, when);
    check(seen, "limits: irq with IRQ_MASK hist_saturated rises after the completions");
    wait_frames(base + 199 + 12);
    read_expect(ADDRESS_STATUS, STATUS_HIST_SATURATED, STATUS_HIST_SATURATED | STATUS_OVERRUN,
                "limits: hist_saturated set, no overrun");
    expect_entry(HISTORY_BASE, history_entry(9, 0), 64'h00000000_7FFFFFFF, "limits: channel 9 tap 0 I clamps high");
    expect_entry(HISTORY_BASE, history_entry(9, 7), 64'h00000000_7FFFFFFF, "limits: channel 9 tap 7 I clamps high");
    expect_entry(HISTORY_BASE, history_entry(10, 0), 64'h80000000_00000005, "limits: channel 10 tap 0 Q clamps low");
    expect_entry(HISTORY_BASE, history_entry(10, 7), 64'h80000000_00000005, "limits: channel 10 tap 7 Q clamps low");
    expect_entry(HISTORY_BASE, history_entry(11, 2), 64'h7FF00000_7FF63DA8, "limits: channel 11 tap 2 just below the clamp");
    expect_entry(STATE_STORE_BASE, 4 * 9 + 2, 64'h0, "limits: channel 9 loop word 2, equal taps");
    expect_entry(STATE_STORE_BASE, 4 * 10 + 2, 64'h00000000_80000000, "limits: channel 10 loop word 2, ep of a clamped Q");
    expect_entry(STATE_STORE_BASE, 4 * 11 + 2, 64'h7FFFFFFF_00001234, "limits: channel 11 loop word 2, ec clamps high");
    expect_entry(STATE_STORE_BASE, 4 * 12 + 2, 64'h80000000_00010000, "limits: channel 12 loop word 2, ec clamps low, ep negated");
    expect_entry(STATE_STORE_BASE, 4 * 11 + 1, 64'h000000FF_00000000, "limits: channel 11 code offset steps by -1, count cleared");
    expect_entry(STATE_STORE_BASE, 4 * 12 + 1, 64'h00000201_00000000, "limits: channel 12 code offset steps by +1, count cleared");
    expect_entry(STATE_STORE_BASE, 4 * 11, 64'h0, "limits: channel 11 loop word 0 unchanged with KP and KI 0");
    spi_write(ADDRESS_STATUS, STATUS_HIST_SATURATED);
    wait_irq(1'b0, 40, seen, when);
    check(seen, "limits: irq falls when hist_saturated is cleared");

    // The -1 of channel 11 (chip 510, tag 1) applies after chip 1 completes,
    // moving phase 0 to 199. The +1 of channel 12 (chip 509, tag 0) applies
    // after chip 0 completes, moving phase 199 to 0. Both chips wrap from 510 to 0.
    wait_frames(base + 199 + 415);
    read_expect(CODE_PHASE_BASE + 15'd11, 32'h0002_00C7, 32'hFFFFFFFF, "limits: channel 11 after its -1 at phase 0");
    read_expect(CODE_PHASE_BASE + 15'd12, 32'h0001_0000, 32'hFFFFFFFF, "limits: channel 12 after its +1 at phase 199");
    read_expect(CODE_PHASE_BASE + 15'd9, 32'h0067_00C7, 32'hFFFFFFFF, "limits: channel 9 after three chips");
    read_expect(ADDRESS_STATUS, 32'h0, STATUS_HIST_SATURATED | STATUS_OVERRUN,
                "limits: no saturation in the second integration, no overrun");
    spi_write(ADDRESS_TRACK_EN, 32'h0);
  endtask

  // RUN: RESETS
  task automatic check_registers_after_reset(input string what, input logic [31:0] scratch);
    read_expect(ADDRESS_SCRATCH, scratch, 32'hFFFFFFFF, what);
    read_expect(ADDRESS_CTRL, 32'h0, 32'hFFFFFFFF, what);
    read_expect(ADDRESS_STATUS, 32'h0, 32'h1E, what);
    read_expect(ADDRESS_IRQ_MASK, 32'h0, 32'hFFFFFFFF, what);
    read_expect(ADDRESS_NCO_STEP, 32'h0, 32'hFFFFFFFF, what);
    read_expect(ADDRESS_INT_COUNT, 32'h2, 32'hFFFFFFFF, what);
    read_expect(ADDRESS_ADC_GAIN, 32'h0, 32'hFFFFFFFF, what);
    read_expect(ADDRESS_KEY0_OFFSET, 32'h0, 32'hFFFFFFFF, what);
    read_expect(ADDRESS_KP, 32'h0, 32'hFFFFFFFF, what);
    read_expect(15'h0040, 32'h0, 32'hFFFFFFFF, what);
  endtask

  task automatic setup_traffic(input logic [31:0] scratch);
    spi_write(ADDRESS_SCRATCH, scratch);
    spi_write(ADDRESS_NCO_STEP, 32'h01234567);
    spi_write(ADDRESS_INT_COUNT, 32'd17);
    spi_write(ADDRESS_KP, 32'h00001234);
    spi_write(ADDRESS_KEY0_OFFSET, 32'd2);
    spi_write(ADDRESS_KEY0_WIDTH, 32'd100000);
    spi_write(ADDRESS_ADC_GAIN, 32'h9);
    spi_write(ADDRESS_IRQ_MASK, STATUS_SYNC_SEEN);
    pulse_sync;
  endtask

  task automatic soft_reset_with_clock_hold(output bit seen);
    fork
      spi_write(ADDRESS_CTRL, 32'h1);
      begin
        @(spi_request);
        wait_irq_fall(40, seen);
        @(posedge clk_core);
        #1;
        core_clock_run = 1'b0;
      end
    join
  endtask

  task automatic run_resets;
    logic [31:0] value;
    logic [7:0]  turnaround;
    bit          seen;
    integer      parity;
    realtime     fall_time;
    realtime     next_frame_time;
    integer      edges;
    integer      high_cycles;
    integer      frame_cycles;
    logic        miso_level;

    // chip reset in mid-traffic, then a read at once
    setup_traffic(32'hA5A50001);
    core_cycles(4);
    check(irq === 1'b1 && tx_key[0] === 1'b1 && adc_gain === 4'h9,
          $sformatf("traffic before rst_n: irq %b tx_key %b adc_gain %h", irq, tx_key, adc_gain));
    fork
      spi_write(ADDRESS_SCRATCH, 32'hBAD0BAD0);
      begin
        wait_spi_edge(30);
        #20;
        chip_reset_assert;
      end
    join
    core_cycles(4);
    check(irq === 1'b0 && tx_key === 2'b00 && adc_cnv === 1'b0 && adc_gain === 4'h0,
          $sformatf("pins in rst_n: irq %b tx_key %b adc_cnv %b adc_gain %h", irq, tx_key, adc_cnv, adc_gain));
    core_cycles(20);
    #2;
    chip_reset_release;
    #5;
    spi_read_flag(ADDRESS_ID, value, turnaround);
    check(value == ID_VALUE && turnaround == 8'h00,
          $sformatf("first frame after rst_n, a read of ID: 0x%08h turnaround 0x%02h", value, turnaround));
    check_reset_values("after rst_n in mid-traffic", 32'h0);
    check_sample_count("after rst_n in mid-traffic");

    // chip reset alone, first frame a write
    @(posedge clk_core);
    #1;
    chip_reset_assert;
    core_cycles(24);
    #2;
    chip_reset_release;
    #5;
    spi_write(ADDRESS_SCRATCH, 32'h13579BDF);
    check_registers_after_reset("first frame after rst_n a write of SCRATCH", 32'h13579BDF);

    // chip reset alone, first frame a read of KEY0_OFFSET
    @(posedge clk_core);
    #1;
    chip_reset_assert;
    core_cycles(24);
    #2;
    chip_reset_release;
    #5;
    spi_read_flag(ADDRESS_KEY0_OFFSET, value, turnaround);
    check(value == 32'h0 && turnaround == 8'h00,
          $sformatf("first frame after rst_n, a read of KEY0_OFFSET: 0x%08h turnaround 0x%02h", value, turnaround));
    check_registers_after_reset("first frame after rst_n a read", 32'h0);

    // chip reset in the high half of a read bit that is 1 (bit 30 of ID)
    fork
      spi_read_flag(ADDRESS_ID, value, turnaround);
      begin
        wait_spi_edge(26);
        #10;
        miso_level = spi_miso;
        chip_reset_assert;
        #2;
        check(miso_level === 1'b1 && spi_miso === 1'b0,
              $sformatf("rst_n in the high half after edge 26 of a read of ID: spi_miso %b before, %b 2 ns after, expected 1 then 0",
                        miso_level, spi_miso));
      end
    join
    core_cycles(4);
    #2;
    chip_reset_release;
    #5;
    spi_read_flag(ADDRESS_ID, value, turnaround);
    check(value == ID_VALUE && turnaround == 8'h00,
          $sformatf("first frame after rst_n in a read, a read of ID: 0x%08h turnaround 0x%02h", value, turnaround));

    // soft reset with the request toggle at 0 and at 1
    for (parity = 0; parity < 2; parity = parity + 1) begin
      setup_traffic(32'h5C000000 | parity);
      spi_write(CODE_STORE_BASE + 15'd5, 32'hC0DE0005 ^ parity);
      write_entry(STATE_STORE_BASE, 9, 64'h5151515151515151 ^ parity);
      write_entry(HISTORY_BASE + 15'h0400, 3, 64'h6262626262626262 ^ parity);
      if ((spi_requests + 1) % 2 != parity)
        spi_read(ADDRESS_ID, value);
      wait_adc_cycle(47);
      fork
        begin
          spi_frame(1'b0, ADDRESS_CTRL, 32'h1, 0, parity == 0 ? 10 : 0, value, turnaround);
        end
        begin
          @(spi_request);
          loads_at_core_reset = spi_request_loads;
          wait_irq_fall(40, seen);
          fall_time = $realtime;
        end
      join
      check(spi_requests % 2 == parity, $sformatf("request toggle at %0d during the soft reset", parity));
      check(seen, "soft reset clears STATUS and IRQ_MASK, irq falls");
      next_frame_time = $realtime;
      if (parity == 0)
        note("soft reset ran while its own frame was still selected (10 clocks after the last bit)");
      else
        note($sformatf("next frame selected %0.1f ns after irq fell (the reset lasts about %0.1f ns)",
                       next_frame_time - fall_time, 16.0 * core_period));
      spi_write(ADDRESS_SCRATCH, 32'h5C0000F0 | parity);
      read_expect(ADDRESS_SCRATCH, 32'h5C0000F0 | parity, 32'hFFFFFFFF, "write at once after the soft reset");
      read_expect(ADDRESS_NCO_STEP, 32'h0, 32'hFFFFFFFF, "soft reset clears NCO_STEP");
      read_expect(ADDRESS_INT_COUNT, 32'h2, 32'hFFFFFFFF, "soft reset sets INT_COUNT to 2");
      read_expect(ADDRESS_KP, 32'h0, 32'hFFFFFFFF, "soft reset clears KP");
      read_expect(ADDRESS_IRQ_MASK, 32'h0, 32'hFFFFFFFF, "soft reset clears IRQ_MASK");
      read_expect(ADDRESS_CTRL, 32'h0, 32'hFFFFFFFF, "CTRL reads 0 after a soft reset");
      read_expect(ADDRESS_STATUS, 32'h0, 32'h1E, "soft reset clears STATUS");
      check(adc_gain === 4'h0 && tx_key === 2'b00, $sformatf("pins after soft reset: adc_gain %h tx_key %b", adc_gain, tx_key));
      read_expect(CODE_STORE_BASE + 15'd5, 32'hC0DE0005 ^ parity, 32'hFFFFFFFF, "code store kept by the soft reset");
      expect_entry(STATE_STORE_BASE, 9, 64'h5151515151515151 ^ parity, "state store kept by the soft reset");
      expect_entry(HISTORY_BASE + 15'h0400, 3, 64'h6262626262626262 ^ parity, "history kept by the soft reset");
      read_expect(ADDRESS_SCRATCH, 32'h5C0000F0 | parity, 32'hFFFFFFFF, "no soft reset replayed later");
      spi_write(ADDRESS_KP, 32'h00001110 + parity);
      spi_write(ADDRESS_SCRATCH, 32'h5C0000F8 | parity);
      spi_write(ADDRESS_KI, 32'h00002220 + parity);
      read_expect(ADDRESS_KP, 32'h00001110 + parity, 32'hFFFFFFFF, "later writes all applied");
      read_expect(ADDRESS_SCRATCH, 32'h5C0000F8 | parity, 32'hFFFFFFFF, "later writes all applied");
      read_expect(ADDRESS_KI, 32'h00002220 + parity, 32'hFFFFFFFF, "later writes all applied");
      check_sample_count($sformatf("frames after the soft reset with the request toggle at %0d", parity));
    end

    // A request must reach the core while the soft reset lasts. At 10 MHz the
    // next request edge comes at least 1.6 us after the reset starts, which
    // is far beyond its 16 cycles, so clk_core is held low from the start of
    // the reset until the request edge has passed.
    setup_traffic(32'h0BADCAFE);
    write_entry(STATE_STORE_BASE, 13, 64'h13131313_31313131);
    write_entry(STATE_STORE_BASE, 14, 64'h14141414_41414141);
    read_expect(STATE_STORE_BASE + 15'd26, 32'h31313131, 32'hFFFFFFFF, "low word of entry 13 before the soft reset");
    soft_reset_with_clock_hold(seen);
    check(seen, "irq falls at the start of the soft reset");
    fork
      spi_read_flag(STATE_STORE_BASE + 15'd28, value, turnaround);
      begin
        @(spi_request);
        #20;
        core_clock_run = 1'b1;
      end
    join
    check(value == 32'h0 && turnaround == 8'h01,
          $sformatf("read of entry 14 during the soft reset: 0x%08h turnaround 0x%02h, expected zero and the reset flag", value, turnaround));
    spi_read(STATE_STORE_BASE + 15'd29, value);
    check(value == 32'h13131313 || value == 32'h0,
          $sformatf("high word after the refused low read is 0x%08h, the refused read must not load the hold (0x14141414)", value));
    spi_read_flag(ADDRESS_ID, value, turnaround);
    check(value == ID_VALUE && turnaround == 8'h00,
          $sformatf("read of ID at once after the soft reset: 0x%08h turnaround 0x%02h", value, turnaround));
    read_expect(ADDRESS_SCRATCH, 32'h0, 32'hFFFFFFFF, "soft reset cleared SCRATCH");

    // The first soft reset cleared IRQ_MASK, so irq is raised again to mark
    // the start of the second one.
    spi_write(ADDRESS_SCRATCH, 32'h600D0001);
    spi_write(ADDRESS_IRQ_MASK, STATUS_SYNC_SEEN);
    pulse_sync;
    soft_reset_with_clock_hold(seen);
    check(seen, "irq falls at the start of the second soft reset");
    fork
      spi_write(ADDRESS_SCRATCH, 32'hDEADBEEF);
      begin
        @(spi_request);
        #20;
        core_clock_run = 1'b1;
      end
    join
    read_expect(ADDRESS_SCRATCH, 32'h0, 32'hFFFFFFFF, "write during the soft reset dropped");
    #3000;
    read_expect(ADDRESS_SCRATCH, 32'h0, 32'hFFFFFFFF, "write during the soft reset never acted on later");
    write_read(ADDRESS_SCRATCH, 32'h600D0002, 32'h600D0002, "next write after the refused one");

    // TEST MODE CLOCK AND RESET BYPASS
    // In test mode the ADC domain runs on clk_b, the inverted clk_core, and
    // takes rst_n without its synchronizer, so adc_cnv rises at the first
    // falling clk_core edge after rst_n rises. adc_clk is held low meanwhile,
    // which keeps the frame monitor idle.
    adc_clock_run = 1'b0;
    @(posedge clk_core);
    #1;
    chip_reset_assert;
    core_cycles(4);
    test_mode = 1'b1;
    core_cycles(8);
    check(adc_cnv === 1'b0 && irq === 1'b0 && tx_key === 2'b00,
          $sformatf("pins in rst_n in test mode: adc_cnv %b irq %b tx_key %b", adc_cnv, irq, tx_key));
    @(posedge clk_core);
    #1;
    rst_n = 1'b1;
    edges = 0;
    while (adc_cnv !== 1'b1 && edges < 12) begin
      @(clk_core);
      #0.5;
      edges = edges + 1;
    end
    check(adc_cnv === 1'b1 && edges == 1 && clk_core === 1'b0,
          $sformatf("test mode: adc_cnv rises %0d clk_core edges after rst_n (clk_core %b), expected at the first falling edge",
                    edges, clk_core));
    high_cycles = 0;
    while (adc_cnv === 1'b1 && high_cycles < 60) begin
      @(negedge clk_core);
      #0.5;
      high_cycles = high_cycles + 1;
    end
    frame_cycles = high_cycles;
    while (adc_cnv !== 1'b1 && frame_cycles < 60) begin
      @(negedge clk_core);
      #0.5;
      frame_cycles = frame_cycles + 1;
    end
    check(high_cycles == 4 && frame_cycles == 50,
          $sformatf("test mode: adc_cnv high for %0d clk_b cycles in a frame of %0d, expected 4 and 50", high_cycles, frame_cycles));

    // back to functional mode through a chip reset
    chip_reset_assert;
    core_cycles(4);
    test_mode = 1'b0;
    adc_clock_run = 1'b1;
    core_cycles(20);
    #2;
    chip_reset_release;
    core_cycles(24);
    check_registers_after_reset("after leaving test mode", 32'h0);
    check_sample_count("frames after leaving test mode");
  endtask

  // RUN: ADC
  task automatic adc_reset_cycle(input integer parity);
    logic [31:0] value;
    bit          seen;
    realtime     last_load;
    realtime     first_rise;
    realtime     second_rise;
    realtime     release_time;
    real         cycles;
    integer      wait_count;

    spi_write(ADDRESS_IRQ_MASK, STATUS_ADC_FRAME_ERROR);
    spi_write(ADDRESS_STATUS, 32'h1F);
    check(irq === 1'b0, "no frame error while frames arrive");
    do
      wait_adc_cycle(42);
    while ((adc_loads + 5) % 2 != parity);
    adc_stop_expected = 1'b1;
    fork
      spi_write(ADDRESS_CTRL, 32'h2);
      begin
        @(spi_request);
        check(adc_loads % 2 == parity, $sformatf("frame toggle at %0d (%0d frames) when CTRL.adc_reset is written", parity, adc_loads));
        wait_count = 0;
        while (adc_cycle >= 0 && wait_count < 60) begin
          @(adc_cycle_started);
          wait_count = wait_count + 1;
        end
        check(adc_cycle < 0, $sformatf("adc_cnv stops after CTRL.adc_reset (%0d ADC cycles)", wait_count));
        adc_idle_expected = 1'b1;
        last_load = adc_load_time;
      end
    join
    wait_irq(1'b1, 400, seen, first_rise);
    cycles = (first_rise - last_load) / core_period;
    check(seen && cycles >= 160.0 && cycles <= 172.0,
          $sformatf("adc_frame_error irq %0.1f cycles after the last frame, expected 160 plus the crossing", cycles));
    read_expect(ADDRESS_CTRL, 32'h2, 32'hFFFFFFFF, "CTRL.adc_reset reads back");
    read_expect(ADDRESS_STATUS, STATUS_ADC_FRAME_ERROR, STATUS_ADC_FRAME_ERROR, "adc_frame_error set in the gap");
    spi_write(ADDRESS_STATUS, STATUS_ADC_FRAME_ERROR);
    wait_irq(1'b1, 400, seen, second_rise);
    cycles = (second_rise - first_rise) / core_period;
    check(seen && cycles - 160.0 * $floor(cycles / 160.0 + 0.5) > -0.6 && cycles - 160.0 * $floor(cycles / 160.0 + 0.5) < 0.6,
          $sformatf("adc_frame_error set again %0.1f cycles after the first, a multiple of 160", cycles));

    fork
      spi_write(ADDRESS_CTRL, 32'h0);
      begin
        @(spi_request);
        release_time = $realtime;
        adc_idle_expected = 1'b0;
        adc_stop_expected = 1'b0;
        wait_count = 0;
        while (adc_cycle < 0 && wait_count < 100) begin
          @(adc_cycle_started);
          wait_count = wait_count + 1;
        end
        first_rise = adc_cnv_rise_time;
      end
    join
    read_expect(ADDRESS_CTRL, 32'h0, 32'hFFFFFFFF, "CTRL.adc_reset cleared, read at once");
    check(first_rise > release_time && first_rise - release_time < 400.0,
          $sformatf("adc_cnv restarts %0.1f ns after the release request", first_rise - release_time));
    check_sample_count($sformatf("frames across an ADC reset with the frame toggle at %0d", parity));
    spi_write(ADDRESS_STATUS, STATUS_ADC_FRAME_ERROR);
    #3000;
    read_expect(ADDRESS_STATUS, 32'h0, STATUS_ADC_FRAME_ERROR, "no frame error after frames resume");
    check(irq === 1'b0, "irq low after frames resume");
  endtask

  task automatic run_adc;
    bit      seen;
    realtime last_load;
    realtime rise;
    real     cycles;

    spi_write(ADDRESS_ADC_GAIN, 32'h6);
    check_sample_count("frames after rst_n");
    check(adc_gain === 4'h6, $sformatf("adc_gain pins %h, expected 6", adc_gain));
    adc_reset_cycle(0);
    adc_reset_cycle(1);
    check(adc_gain === 4'h6, $sformatf("adc_gain pins %h after the ADC resets, expected 6", adc_gain));

    // frames stop with the ADC clock
    spi_write(ADDRESS_STATUS, 32'h1F);
    wait_adc_cycle(30);
    last_load = adc_load_time;
    adc_clock_run = 1'b0;
    wait_irq(1'b1, 400, seen, rise);
    cycles = (rise - last_load) / core_period;
    check(seen && cycles >= 160.0 && cycles <= 172.0,
          $sformatf("adc_frame_error irq %0.1f cycles after the ADC clock stopped", cycles));
    #2000;
    adc_clock_run = 1'b1;
    check_sample_count("frames across a stopped ADC clock");
    spi_write(ADDRESS_STATUS, STATUS_ADC_FRAME_ERROR);
    #3000;
    read_expect(ADDRESS_STATUS, 32'h0, STATUS_ADC_FRAME_ERROR, "no frame error once the ADC clock runs again");
  endtask

  // RUN: OVERRUN
  // No pin sequence within the specification provokes an overrun, so this
  // run loads all 96 channels on one phase with the shortest integration and
  // checks that every chip is served before its next completion. The loop
  // state is left as it is, because any count completes the first integration.
  task automatic run_overrun;
    logic [31:0] value;
    integer      channel;
    integer      phase;
    integer      frames;
    integer      completion;

    spi_write(ADDRESS_INT_COUNT, 32'd2);
    spi_write(ADDRESS_IRQ_MASK, STATUS_OVERRUN);
    frames = adc_loads - loads_at_core_reset + 96 * 5 + 40;
    phase = (frames + 1) % 200;
    for (channel = 0; channel < 96; channel = channel + 1)
      spi_write(CODE_PHASE_BASE + 15'(channel), 32'(phase));
    spi_write(ADDRESS_STATUS, 32'h1F);
    spi_write(ADDRESS_TRACK_EN, 32'hFFF);
    irq_watch_high = 0;
    irq_watch = 1'b1;
    completion = spi_request_loads - loads_at_core_reset + 2;
    while ((completion + 1) % 200 != phase)
      completion = completion + 1;
    note($sformatf("all 96 channels complete at frame %0d", completion));
    while (adc_loads - loads_at_core_reset < completion + 188)
      @(adc_cycle_started);
    spi_read(ADDRESS_BUSY_CYCLES, value);
    check(value >= 96 * 204 && value <= 190 * 118,
          $sformatf("BUSY_CYCLES %0d for 96 jobs of at least 204 cycles, %0.1f a job", value, value / 96.0));
    spi_read(ADDRESS_CHIPS_SERVED, value);
    check(value == 96, $sformatf("CHIPS_SERVED %0d about 197 frames after the common completion, expected 96", value));
    while (adc_loads - loads_at_core_reset < completion + 204)
      @(adc_cycle_started);
    read_expect(ADDRESS_STATUS, 32'h0, STATUS_OVERRUN, "no overrun at the next completion of all 96 channels");
    irq_watch = 1'b0;
    check(irq_watch_high == 0, $sformatf("irq with IRQ_MASK overrun high for %0d cycles", irq_watch_high));
    spi_write(ADDRESS_TRACK_EN, 32'h0);
  endtask

  `include "workload.svh"

  // WATCHDOG
  realtime watchdog_limit = 3000000.0;

  initial begin
    #1;
    while ($realtime < watchdog_limit)
      #1000;
    $display("BENCH FAIL watchdog: run still going after %0.1f ns", $realtime);
    $finish;
  end

  // DISPATCH
  bit adc_clock_run_by_workload = 1'b0;

  initial begin
    string test_name;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "registers";
    case (test_name)
      "workload":  watchdog_limit = 12000000.0;
      "fullscale": watchdog_limit = 4000000.0;
      "meeting":   watchdog_limit = 8000000.0;
      "doppler":   watchdog_limit = 6000000.0;
      "hostwrite": watchdog_limit = 8000000.0;
      "overrun":   watchdog_limit = 6000000.0;
      default:     watchdog_limit = 3000000.0;
    endcase
    $display("run %s, clk_core period %0.3f ns", test_name, core_period);

    // Power-on reset twice, so that every reset synchronizer output has
    // been high once and the second reset reaches all flops with an edge
    adc_clock_run_by_workload = test_name == "workload" || test_name == "fullscale" || test_name == "meeting"
                                || test_name == "doppler" || test_name == "hostwrite";
    adc_clock_run = !adc_clock_run_by_workload;

    // The status run converts a constant full-scale sample on every lane
    if (test_name == "status") begin
      for (integer frame = 0; frame < WORKLOAD_FRAMES; frame = frame + 1)
        workload_adc_frames[frame] = {8{16'h7FFF}};
      workload_frame_count = WORKLOAD_FRAMES;
    end
    repeat (2) begin
      #1;
      chip_reset_assert;
      core_cycles(24);
      #2;
      chip_reset_release;
      core_cycles(24);
    end

    // The SPI frame logic is cleared while spi_cs_n is high, a level that a
    // simulation from a random start only sees on an edge: one empty frame
    // gives it that edge.
    spi_cs_n = 1'b0;
    #200;
    spi_cs_n = 1'b1;
    #200;

    case (test_name)
      "registers": run_registers;
      "windows":   run_windows;
      "status":    run_status;
      "resets":    run_resets;
      "adc":       run_adc;
      "overrun":   run_overrun;
      "workload":  run_workload;
      "fullscale": run_fullscale;
      "meeting":   run_meeting;
      "doppler":   run_doppler;
      "hostwrite": run_hostwrite;
      default:     check(1'b0, {"unknown run ", test_name});
    endcase

    $display("%0d checks passed, %0d failed, %0d core cycles", passes, failures, core_cycle);
    if (failures == 0 && (passes > 0 || adc_clock_run_by_workload))
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  end

endmodule
