`timescale 1ns/1ps

module shift_tb;

  localparam real PERIOD_NS = 25.0;
  localparam real INPUT_DELAY_NS = 5.0;
  localparam real SAMPLE_BEFORE_EDGE_NS = 0.5;
  localparam int MAX_CYCLES = 65536;
  localparam int MAX_CHECKS = 64;
  localparam int MAX_SNAPSHOTS = 64;

  // PINS
  logic       clk_core = 1'b0;
  logic       adc_clk = 1'b0;
  logic       spi_sclk = 1'b0;
  logic       rst_n = 1'b1;
  logic [7:0] adc_data = 8'h00;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  logic       sync_in = 1'b0;
  logic       test_mode = 1'b1;
  logic       scan_en = 1'b1;
  logic [7:0] scan_in = 8'h00;
  wire        adc_cnv;
  wire  [3:0] adc_gain;
  wire        spi_miso;
  wire        irq;
  wire  [1:0] tx_key;
  wire  [7:0] scan_out;

  usbl_chip dut (.*);

  // SCANNED REGISTERS
  `include "flops.svh"

  // RUN DATA
  logic [8:0]       stimulus [MAX_CYCLES];
  logic [15:0]      expected [MAX_CYCLES];
  logic [31:0]      check_cycle [MAX_CHECKS];
  logic [FLOPS-1:0] content_value [MAX_CHECKS];
  logic [FLOPS-1:0] content_known [MAX_CHECKS];
  logic [127:0]     source [MAX_CYCLES];       // per scan output: 1 + register index, or 0
  logic [31:0]      snapshot_cycle [MAX_SNAPSHOTS];
  logic [FLOPS-1:0] captured;                  // register contents after the last capture

  string data;
  string flop_name [FLOPS];
  string activity;
  string key;
  int    file;
  int    count;
  int    cycles;
  int    checks;
  int    patterns;
  int    captures;
  int    outputs_checked;
  int    snapshots;
  int    captured_checked;
  int    activity_from;
  int    report_limit = 20;

  task automatic read_run;
    void'($value$plusargs("report_limit=%d", report_limit));
    if (!$value$plusargs("data=%s", data)) begin
      $fatal(1, "no +data=FOLDER");
    end
    file = $fopen({data, "/run.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/run.txt", data);
    end
    cycles = -1;
    checks = -1;
    patterns = -1;
    captures = -1;
    outputs_checked = -1;
    snapshots = -1;
    captured_checked = -1;
    activity_from = -1;
    while ($fscanf(file, "%s %d\n", key, count) == 2) begin
      case (key)
        "cycles": cycles = count;
        "checks": checks = count;
        "patterns": patterns = count;
        "captures": captures = count;
        "outputs_checked": outputs_checked = count;
        "snapshots": snapshots = count;
        "captured_checked": captured_checked = count;
        "activity_from": activity_from = count;
        default: $fatal(1, "unknown entry %s in run.txt", key);
      endcase
    end
    $fclose(file);
    file = $fopen({data, "/flops.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/flops.txt", data);
    end
    for (int index = 0; index < FLOPS; index++) begin
      if ($fscanf(file, "%s\n", flop_name[index]) != 1) begin
        $fatal(1, "flops.txt lists fewer than %0d registers", FLOPS);
      end
    end
    $fclose(file);
    if (cycles <= 0 || cycles > MAX_CYCLES || checks < 0 || checks > MAX_CHECKS || patterns <= 0
        || captures < 0 || outputs_checked <= 0 || snapshots != captures || captured_checked < 0
        || snapshots > MAX_SNAPSHOTS) begin
      $fatal(1, "run.txt incomplete or out of range");
    end
    $readmemh({data, "/stimulus.mem"}, stimulus, 0, cycles - 1);
    $readmemh({data, "/expected.mem"}, expected, 0, cycles - 1);
    $readmemh({data, "/source.mem"}, source, 0, cycles - 1);
    if (snapshots > 0) begin
      $readmemh({data, "/snapshots.mem"}, snapshot_cycle, 0, snapshots - 1);
    end
    if (checks > 0) begin
      $readmemh({data, "/checks.mem"}, check_cycle, 0, checks - 1);
      $readmemh({data, "/content_value.mem"}, content_value, 0, checks - 1);
      $readmemh({data, "/content_known.mem"}, content_known, 0, checks - 1);
    end
  endtask

  // CHECKS
  int scan_out_errors = 0;
  int scan_out_compared = 0;
  int scan_out_unknown = 0;
  int content_errors = 0;
  int content_compared = 0;
  int captured_errors = 0;
  int captured_compared = 0;
  int next_check = 0;
  int next_snapshot = 0;

  // A scan output that shows a captured bit must equal what that register
  // held after the capture.
  task automatic compare_scan_out(input int cycle);
    logic [7:0] known;
    logic [7:0] value;
    int         register;
    known = expected[cycle][15:8];
    value = expected[cycle][7:0];
    for (int port = 0; port < 8; port++) begin
      register = int'(source[cycle][16 * port +: 16]);
      if (register > 0) begin
        captured_compared++;
        if (scan_out[port] !== captured[register - 1]) begin
          captured_errors++;
          if (captured_errors <= report_limit) begin
            $display("MISMATCH cycle %0d scan_out[%0d] = %b, captured %s = %b", cycle, port, scan_out[port],
                     flop_name[register - 1], captured[register - 1]);
          end
        end
      end else if (known[port]) begin
        scan_out_compared++;
        if (scan_out[port] !== value[port]) begin
          scan_out_errors++;
          if (scan_out_errors <= report_limit) begin
            $display("MISMATCH cycle %0d scan_out[%0d] = %b, expected %b", cycle, port, scan_out[port],
                     value[port]);
          end
        end
      end else if ($isunknown(scan_out[port])) begin
        scan_out_unknown++;
      end
    end
  endtask

  task automatic compare_contents(input int check);
    for (int index = 0; index < FLOPS; index++) begin
      if (content_known[check][index]) begin
        content_compared++;
        if (flop_q[index] !== content_value[check][index]) begin
          content_errors++;
          if (content_errors <= report_limit) begin
            $display("MISMATCH load %0d register %s = %b, expected %b", check, flop_name[index],
                     flop_q[index], content_value[check][index]);
          end
        end
      end
    end
  endtask

  // SHIFT CYCLES
  // scan_in and scan_en change 5 ns after the rising edge, and scan_out is
  // sampled just before the next one.
  initial begin
    read_run();
    if ($value$plusargs("activity=%s", activity) && activity_from < 0) begin
      $fatal(1, "this run writes no activity");
    end
    #(PERIOD_NS / 2.0);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle == activity_from && activity != "") begin
        $dumpfile(activity);
        $dumpvars(0, dut);
      end
      clk_core = 1'b1;
      #(INPUT_DELAY_NS);
      scan_en = stimulus[cycle][8];
      scan_in = stimulus[cycle][7:0];
      #(PERIOD_NS / 2.0 - INPUT_DELAY_NS);
      clk_core = 1'b0;
      #(PERIOD_NS / 2.0 - SAMPLE_BEFORE_EDGE_NS);
      if (next_snapshot < snapshots && snapshot_cycle[next_snapshot] == cycle) begin
        captured = flop_q;
        next_snapshot++;
      end
      compare_scan_out(cycle);
      if (next_check < checks && check_cycle[next_check] == cycle) begin
        compare_contents(next_check);
        next_check++;
      end
      #(SAMPLE_BEFORE_EDGE_NS);
    end

    // SUMMARY
    $display("shift clock %.1f MHz (%.1f ns), %0d patterns, %0d capture cycles, %0d shift cycles",
             1000.0 / PERIOD_NS, PERIOD_NS, patterns, captures, cycles - captures);
    $display("scan_out: %0d bits compared, %0d mismatches; %0d unknown among the bits not compared",
             scan_out_compared, scan_out_errors, scan_out_unknown);
    $display("chain contents: %0d loads, %0d register values compared, %0d mismatches", next_check,
             content_compared, content_errors);
    $display("captured bits: %0d captures, %0d scan_out bits compared with the registers, %0d mismatches",
             next_snapshot, captured_compared, captured_errors);
    if (scan_out_compared != outputs_checked || next_check != checks || captured_compared != captured_checked
        || next_snapshot != snapshots) begin
      $fatal(1, "SHIFT FAIL: compared %0d scan_out bits, %0d loads, %0d captured bits and %0d captures, the run lists %0d, %0d, %0d and %0d",
             scan_out_compared, next_check, captured_compared, next_snapshot, outputs_checked, checks,
             captured_checked, snapshots);
    end
    if (scan_out_errors != 0 || content_errors != 0 || captured_errors != 0) begin
      $fatal(1, "SHIFT FAIL");
    end
    $display("SHIFT PASS");
    $finish;
  end

endmodule
