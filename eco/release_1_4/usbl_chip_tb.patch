--- a/tb/usbl_chip_tb.sv
+++ b/tb/usbl_chip_tb.sv
@@ -34,7 +34,7 @@
   localparam [14:0] STATE_STORE_BASE     = 15'h2000;
   localparam [14:0] HISTORY_BASE         = 15'h4000;
   localparam [31:0] ID_VALUE             = 32'h5553424C;
-  localparam [31:0] REVISION_VALUE       = 32'h00010001;
+  localparam [31:0] REVISION_VALUE       = 32'h00010004;
 
   localparam [31:0] STATUS_RESULTS_READY   = 32'h01;
   localparam [31:0] STATUS_OVERRUN         = 32'h02;
@@ -1011,7 +1011,7 @@
     expect_entry(STATE_STORE_BASE, 4 * 9 + 2, 64'h0, "limits: channel 9 loop word 2, equal taps");
     expect_entry(STATE_STORE_BASE, 4 * 10 + 2, 64'h00000000_80000000, "limits: channel 10 loop word 2, ep of a clamped Q");
     expect_entry(STATE_STORE_BASE, 4 * 11 + 2, 64'h7FFFFFFF_00001234, "limits: channel 11 loop word 2, ec clamps high");
-    expect_entry(STATE_STORE_BASE, 4 * 12 + 2, 64'h80000000_00010000, "limits: channel 12 loop word 2, ec clamps low, ep negated");
+    expect_entry(STATE_STORE_BASE, 4 * 12 + 2, 64'h80000000_FFFF0000, "limits: channel 12 loop word 2, ec clamps low, ep is min(I_P, Q_P) with both negative");
     expect_entry(STATE_STORE_BASE, 4 * 11 + 1, 64'h000000FF_00000000, "limits: channel 11 code offset steps by -1, count cleared");
     expect_entry(STATE_STORE_BASE, 4 * 12 + 1, 64'h00000201_00000000, "limits: channel 12 code offset steps by +1, count cleared");
     expect_entry(STATE_STORE_BASE, 4 * 11, 64'h0, "limits: channel 11 loop word 0 unchanged with KP and KI 0");
@@ -2127,6 +2127,380 @@
 
   `include "workload.svh"
 
+  // RUN: CARRIER LOCK
+  // Loop and array phases after 40 chips of a carrier at 80 + 20 e degrees
+  // on element e, from loop state 0
+  localparam real CARRIER_LOCK_TOLERANCE = 0.1;   // rad
+  localparam real ARRAY_PHASE_TOLERANCE = 0.05;   // rad
+
+  // Angle in 2^32 units per turn against one in degrees, in rad from -pi to pi
+  function automatic real turn_error(input logic [31:0] value, input real degrees);
+    logic [31:0] expected;
+    expected = 32'(longint'(degrees / 360.0 * 4294967296.0));
+    return $itor($signed(value - expected)) / 4294967296.0 * 2.0 * 3.14159265358979;
+  endfunction
+
+  task automatic run_carrier_lock;
+    logic [63:0] entry;
+    real         error;
+    real         degrees;
+    integer      element;
+
+    workload_execute("tests/cases/release_1_4/carrier_lock");
+    for (element = 0; element < 8; element = element + 1) begin
+      degrees = 80.0 + 20.0 * element;
+      read_entry(STATE_STORE_BASE, 4 * element, entry);
+      error = turn_error(entry[31:0], degrees);
+      check(error < CARRIER_LOCK_TOLERANCE && error > -CARRIER_LOCK_TOLERANCE,
+            $sformatf("carrier_lock: element %0d loop phase 0x%08h is %0.3f rad from its signal at %0.0f degrees, tolerance %0.2f rad",
+                      element, entry[31:0], error, degrees, CARRIER_LOCK_TOLERANCE));
+    end
+    read_entry(STATE_STORE_BASE, 384 + 1, entry);
+    error = turn_error(entry[63:32], 20.0);
+    check(error < ARRAY_PHASE_TOLERANCE && error > -ARRAY_PHASE_TOLERANCE,
+          $sformatf("carrier_lock: array phase A 0x%08h is %0.3f rad from the 20 degree spacing, tolerance %0.2f rad",
+                    entry[63:32], error, ARRAY_PHASE_TOLERANCE));
+  endtask
+
+  // WRITE AT A POINT OF A FRAME
+  // The request edge of a write comes 4751 ns after the write starts, and
+  // ADC frames load every 1000 ns, so the write starts in frame - 5.
+  localparam real SPI_WRITE_REQUEST_NS = 4751.0;
+
+  task automatic spi_write_after_load(input integer frame, input real cycles, input [14:0] address,
+                                      input [31:0] data, output real landed);
+    realtime load_time;
+    wait_frames(frame - 4);
+    check(adc_loads - loads_at_core_reset == frame - 4,
+          $sformatf("frame %0d loaded when a write in frame %0d must start, %0d frames loaded",
+                    frame - 5, frame, adc_loads - loads_at_core_reset));
+    load_time = adc_load_time + 5000.0;
+    #(load_time + cycles * core_period - SPI_WRITE_REQUEST_NS - $realtime);
+    spi_write(address, data);
+    landed = (spi_request_time - load_time) / core_period;
+    check_quiet(spi_request_loads - loads_at_core_reset == frame + 1,
+                $sformatf("frame %0d not the last one loaded at the request %0.1f cycles after its predicted load",
+                          frame, landed));
+  endtask
+
+  // RUN: CANDIDATE DROP
+  // A code-phase write clears ready of a channel that waits for the tap array
+  // in the sweep after its completion, about 30 core cycles after that frame
+  // reaches the core. The other waiting chips must be served.
+  localparam real CANDIDATE_DROP_CYCLES = 30.0;   // request edge after the frame's load edge
+
+  task automatic run_candidate_drop;
+    logic [31:0] value;
+    integer      channel;
+    integer      completion;
+    integer      phase;
+    real         landed;
+
+    // Loop words 0 and 1 of every channel start at 0, so that no loop update
+    // runs and no unknown sum reaches STATUS in a four-state simulation.
+    spi_write(ADDRESS_INT_COUNT, 32'd2047);
+    spi_write(STATE_STORE_BASE + 15'd1, 32'h0);
+    for (channel = 0; channel < 96; channel = channel + 1) begin
+      spi_write(STATE_STORE_BASE + 15'(8 * channel), 32'h0);
+      spi_write(STATE_STORE_BASE + 15'(8 * channel + 2), 32'h0);
+    end
+
+    // ONE TRANSPONDER
+    // Elements 0 and 1 complete in frame n, elements 2 to 7 in frames n + 2 to n + 7
+    completion = adc_loads - loads_at_core_reset + 60;
+    phase = (completion + 1) % 200;
+    spi_write(CODE_PHASE_BASE + 15'd0, 32'(phase));
+    spi_write(CODE_PHASE_BASE + 15'd1, 32'(phase));
+    for (channel = 2; channel < 8; channel = channel + 1)
+      spi_write(CODE_PHASE_BASE + 15'(channel), 32'((phase + channel) % 200));
+    spi_write(ADDRESS_STATUS, 32'h1F);
+    spi_write(ADDRESS_TRACK_EN, 32'h1);
+    check(spi_request_loads - loads_at_core_reset < completion - 2,
+          $sformatf("candidate_drop: TRACK_EN lands before frame %0d (%0d frames loaded)",
+                    completion, spi_request_loads - loads_at_core_reset));
+    spi_write_after_load(completion + 1, CANDIDATE_DROP_CYCLES, CODE_PHASE_BASE + 15'd1,
+                         32'h0005_0000 | 32'((phase + 199) % 200), landed);
+    note($sformatf("candidate_drop: channel 1 written %0.1f cycles after frame %0d loaded, elements 0 and 1 complete at frame %0d",
+                   landed, completion + 1, completion));
+    wait_frames(completion + 25);
+    read_expect(ADDRESS_CHIPS_SERVED, 32'd7, 32'hFFFFFFFF,
+                "candidate_drop, one transponder: element 0 and elements 2 to 7 served, element 1's chip dropped");
+    spi_write(ADDRESS_TRACK_EN, 32'h0);
+
+    // ALL TRANSPONDERS
+    // Every channel completes in frame n, and the 94 chips queued behind
+    // channel 1 must be served within about 172 frames, before they complete again.
+    chip_reset;
+    spi_write(ADDRESS_INT_COUNT, 32'd2047);
+    spi_write(ADDRESS_IRQ_MASK, STATUS_OVERRUN);
+    completion = adc_loads - loads_at_core_reset + 96 * 5 + 40;
+    phase = (completion + 1) % 200;
+    for (channel = 0; channel < 96; channel = channel + 1)
+      spi_write(CODE_PHASE_BASE + 15'(channel), 32'(phase));
+    spi_write(ADDRESS_STATUS, 32'h1F);
+    spi_write(ADDRESS_TRACK_EN, 32'hFFF);
+    check(spi_request_loads - loads_at_core_reset < completion - 2,
+          $sformatf("candidate_drop: TRACK_EN lands before frame %0d (%0d frames loaded)",
+                    completion, spi_request_loads - loads_at_core_reset));
+    irq_watch_high = 0;
+    irq_watch = 1'b1;
+    spi_write_after_load(completion + 1, CANDIDATE_DROP_CYCLES, CODE_PHASE_BASE + 15'd1,
+                         32'h0005_0000 | 32'((phase + 199) % 200), landed);
+    note($sformatf("candidate_drop: channel 1 written %0.1f cycles after frame %0d loaded, all channels complete at frame %0d",
+                   landed, completion + 1, completion));
+    wait_frames(completion + 1 + 172);
+    read_expect(ADDRESS_CHIPS_SERVED, 32'd95, 32'hFFFFFFFF,
+                "candidate_drop, 12 transponders: 172 frames after the write, channel 0 and the 94 queued chips served");
+    wait_frames(completion + 203);
+    read_expect(ADDRESS_STATUS, 32'h0, STATUS_OVERRUN, "candidate_drop: no overrun at the next completion of every channel");
+    irq_watch = 1'b0;
+    check(irq_watch_high == 0, $sformatf("candidate_drop: irq with IRQ_MASK overrun high for %0d cycles", irq_watch_high));
+    spi_write(ADDRESS_TRACK_EN, 32'h0);
+  endtask
+
+  // ADC RESET AT A POINT OF A FRAME
+  task automatic adc_stop_after_load(input integer frame, input real cycles, output real landed);
+    integer wait_count;
+    adc_stop_expected = 1'b1;
+    fork
+      spi_write_after_load(frame, cycles, ADDRESS_CTRL, 32'h2, landed);
+      begin
+        @(spi_request);
+        wait_count = 0;
+        while (adc_cycle >= 0 && wait_count < 60) begin
+          @(adc_cycle_started);
+          wait_count = wait_count + 1;
+        end
+        adc_idle_expected = 1'b1;
+      end
+    join
+  endtask
+
+  task automatic adc_stop_release(output integer release_loads);
+    fork
+      spi_write(ADDRESS_CTRL, 32'h0);
+      begin
+        @(spi_request);
+        adc_idle_expected = 1'b0;
+        adc_stop_expected = 1'b0;
+        release_loads = adc_loads;
+      end
+    join
+  endtask
+
+  // RUN: ADJUST STOP
+  // The case's script ends after each channel's first integration,
+  // whose adjustment applies after frame k, the completion that ends the
+  // next integration. CTRL.adc_reset is requested 90 core cycles after
+  // frame k's load edge, after the convert-start pulse of frame k + 1 and
+  // before its load, so the second integration's adjustment arrives while
+  // the frames are stopped.
+  localparam real ADJUST_STOP_CYCLES = 90.0;   // request edge after frame k's load edge
+
+  task automatic run_adjust_stop;
+    logic [31:0] value;
+    logic [63:0] entry;
+    integer      phase [0:7];
+    integer      element;
+    integer      completion;
+    integer      stop_frame;
+    integer      release_loads;
+    integer      moved;
+    integer      offset;
+    real         landed;
+
+    workload_execute("tests/cases/release_1_4/adjust_stop");
+    for (element = 0; element < 8; element = element + 1) begin
+      spi_read(CODE_PHASE_BASE + 15'(element), value);
+      phase[element] = value[7:0];
+      read_entry(STATE_STORE_BASE, 4 * element + 1, entry);
+      check(entry[15:0] == 16'd0 && (entry[63:32] == 32'd1 || entry[63:32] == 32'hFFFFFFFF),
+            $sformatf("adjust_stop: channel %0d after its first integration: count %0d, code_offset %0d, expected 0 and one adjustment",
+                      element, entry[15:0], $signed(entry[63:32])));
+    end
+
+    completion = adc_loads - loads_at_core_reset;
+    while ((completion + 1) % 200 != phase[0])
+      completion = completion + 1;
+    stop_frame = completion + 200;
+    adc_stop_after_load(stop_frame, ADJUST_STOP_CYCLES, landed);
+    note($sformatf("adjust_stop: CTRL.adc_reset requested %0.1f cycles after frame %0d loaded", landed, stop_frame));
+
+    // held for six frames
+    #(spi_request_time + 6000.0 - SPI_WRITE_REQUEST_NS - $realtime);
+    adc_stop_release(release_loads);
+    spi_write(ADDRESS_DLL_THRESH, 32'hFFFFFFFF);
+    wait_frames(stop_frame + 1 + 620);
+
+    // The reset stops frame k + 1 in its conversion, which the frame monitor
+    // still counts, so the frames are counted again from the release.
+    wait_adc_cycle(15);
+    spi_read(ADDRESS_SAMPLE_COUNT, value);
+    check(value == stop_frame + 1 + spi_request_loads - release_loads,
+          $sformatf("adjust_stop: SAMPLE_COUNT %0d, expected frames 0 to %0d before the stop and the %0d after it",
+                    value, stop_frame, spi_request_loads - release_loads));
+
+    for (element = 0; element < 8; element = element + 1) begin
+      spi_read(CODE_PHASE_BASE + 15'(element), value);
+      read_entry(STATE_STORE_BASE, 4 * element + 1, entry);
+      moved = (int'(value[7:0]) - phase[element] + 200) % 200;
+      offset = $signed(entry[63:32]);
+      check(moved == (offset % 200 + 200) % 200,
+            $sformatf("adjust_stop: channel %0d code phase moved %0d samples (mod 200) for a code_offset of %0d",
+                      element, moved, offset));
+    end
+  endtask
+
+  // RUN: RESTART STOP
+  // The adjust_stop case, with CTRL.adc_reset requested after the load of
+  // frame k, in which channel 0 completes a chip. That chip's job starts
+  // after frame k's sweep, so its sums wait in the correlator through the
+  // stop. The host restarts channel 0 in the stop, and the held chip must
+  // not reach the history after the release. The same write, requested
+  // during the job of channel 0's next chip with the frames running, must
+  // drop that chip in the tap array.
+  localparam logic [63:0] RESTART_LOOP_WORD0 = 64'h00400000_12345678;   // freq, phase
+  localparam logic [63:0] RESTART_LOOP_WORD1 = 64'h0;
+  localparam integer      RESTART_CHIP = 100;
+  localparam real         RESTART_JOB_CYCLES = 70.0;   // request edge after the next frame's load edge
+
+  task automatic run_restart_stop;
+    logic [31:0] value;
+    logic [31:0] waiting;
+    logic [31:0] code_phase;
+    logic [63:0] entry;
+    logic [31:0] served;
+    integer      stop_frame;
+    integer      release_loads;
+    integer      completion;
+    real         landed;
+
+    workload_execute("tests/cases/release_1_4/adjust_stop");
+    spi_read(CODE_PHASE_BASE, value);
+    stop_frame = adc_loads - loads_at_core_reset + 8;   // its write starts 5 frames ahead
+    while ((stop_frame + 1) % 200 != value[7:0])
+      stop_frame = stop_frame + 1;
+    adc_stop_after_load(stop_frame, ADJUST_STOP_CYCLES, landed);
+    note($sformatf("restart_stop: CTRL.adc_reset requested %0.1f cycles after frame %0d loaded", landed, stop_frame));
+
+    // Channel 0's chip taken by a job and not yet integrated, channel 1's waiting
+    spi_read(CODE_PHASE_BASE, value);
+    spi_read(CODE_PHASE_BASE + 15'd1, waiting);
+    read_entry(STATE_STORE_BASE, 1, entry);
+    check(value[31] == 1'b0 && waiting[31] == 1'b1 && entry[15:0] == 16'd0,
+          $sformatf("restart_stop: in the stop, ready %b on channel 0 and %b on channel 1, channel 0 count %0d, expected 0, 1 and 0",
+                    value[31], waiting[31], entry[15:0]));
+
+    // Restart with the next completion 150 frames after the release
+    code_phase = 32'(RESTART_CHIP) << 16 | 32'((stop_frame + 152) % 200);
+    spi_write(CODE_PHASE_BASE, code_phase);
+    write_entry(STATE_STORE_BASE, 0, RESTART_LOOP_WORD0);
+    write_entry(STATE_STORE_BASE, 1, RESTART_LOOP_WORD1);
+    adc_stop_release(release_loads);
+    wait_frames(release_loads - loads_at_core_reset + 20);
+
+    read_expect(CODE_PHASE_BASE, code_phase, 32'hFFFFFFFF, "restart_stop: channel 0 code phase as written, no completion since");
+    expect_entry(STATE_STORE_BASE, 0, RESTART_LOOP_WORD0, "restart_stop: channel 0 loop word 0, held chip dropped");
+    expect_entry(STATE_STORE_BASE, 1, RESTART_LOOP_WORD1, "restart_stop: channel 0 loop word 1, held chip dropped");
+
+    // Same write during the job of channel 0's next chip. The frame monitor
+    // counts the frame that the stop cut short, so its count is one ahead.
+    completion = stop_frame + 152;
+    spi_read(ADDRESS_CHIPS_SERVED, served);
+    spi_write_after_load(completion + 1, RESTART_JOB_CYCLES, CODE_PHASE_BASE, code_phase, landed);
+    note($sformatf("restart_stop: channel 0 written %0.1f cycles after the load that follows its completion", landed));
+    wait_frames(completion + 21);
+    read_expect(ADDRESS_CHIPS_SERVED, served + 32'd1, 32'hFFFFFFFF, "restart_stop: channel 0's dropped job counted as served");
+    expect_entry(STATE_STORE_BASE, 0, RESTART_LOOP_WORD0, "restart_stop: channel 0 loop word 0, job dropped in the tap array");
+    expect_entry(STATE_STORE_BASE, 1, RESTART_LOOP_WORD1, "restart_stop: channel 0 loop word 1, job dropped in the tap array");
+  endtask
+
+  // RUN: GAIN RESET
+  logic [3:0] gain_watch_expected = 4'h0;
+  bit         gain_watch = 1'b0;
+  integer     gain_watch_misses = 0;
+  realtime    gain_watch_first = 0;
+  logic [3:0] gain_watch_value = 4'h0;
+
+  always @(adc_gain or posedge adc_clk)
+    if (gain_watch && adc_gain !== gain_watch_expected) begin
+      if (gain_watch_misses == 0) begin
+        gain_watch_first = $realtime;
+        gain_watch_value = adc_gain;
+      end
+      gain_watch_misses = gain_watch_misses + 1;
+    end
+
+  task automatic run_gain_reset;
+    logic [3:0] pulse_gain [0:4];
+    logic       pulse_cnv [0:4];
+    integer     edge_index;
+    integer     wait_count;
+    bit         pulse_ok;
+
+    spi_write(ADDRESS_ADC_GAIN, 32'h5);
+    #400;
+    check(adc_gain === 4'h5, $sformatf("gain_reset: adc_gain %h after ADC_GAIN 5", adc_gain));
+    gain_watch_expected = 4'h5;
+    gain_watch_misses = 0;
+    gain_watch = 1'b1;
+
+    // CTRL.adc_reset held for three frames
+    wait_adc_cycle(42);
+    adc_stop_expected = 1'b1;
+    fork
+      spi_write(ADDRESS_CTRL, 32'h2);
+      begin
+        @(spi_request);
+        wait_count = 0;
+        while (adc_cycle >= 0 && wait_count < 60) begin
+          @(adc_cycle_started);
+          wait_count = wait_count + 1;
+        end
+        check(adc_cycle < 0, $sformatf("gain_reset: adc_cnv stops after CTRL.adc_reset (%0d ADC cycles)", wait_count));
+        adc_idle_expected = 1'b1;
+      end
+    join
+    #3000;
+
+    // the edge that raises adc_cnv and the four after it
+    fork
+      spi_write(ADDRESS_CTRL, 32'h0);
+      begin
+        @(spi_request);
+        adc_idle_expected = 1'b0;
+        adc_stop_expected = 1'b0;
+        wait_count = 0;
+        do begin
+          @(posedge adc_clk);
+          #1;
+          wait_count = wait_count + 1;
+        end while (adc_cnv !== 1'b1 && wait_count < 100);
+        for (edge_index = 0; edge_index < 5; edge_index = edge_index + 1) begin
+          if (edge_index > 0) begin
+            @(posedge adc_clk);
+            #1;
+          end
+          pulse_gain[edge_index] = adc_gain;
+          pulse_cnv[edge_index] = adc_cnv;
+        end
+      end
+    join
+    pulse_ok = wait_count < 100;
+    for (edge_index = 0; edge_index < 5; edge_index = edge_index + 1)
+      if (pulse_gain[edge_index] !== 4'h5 || pulse_cnv[edge_index] !== (edge_index < 4))
+        pulse_ok = 1'b0;
+    check(pulse_ok, $sformatf("gain_reset: first convert-start pulse after the release, adc_cnv %b%b%b%b%b adc_gain %h %h %h %h %h at its edges, expected 11110 and 5",
+                              pulse_cnv[0], pulse_cnv[1], pulse_cnv[2], pulse_cnv[3], pulse_cnv[4],
+                              pulse_gain[0], pulse_gain[1], pulse_gain[2], pulse_gain[3], pulse_gain[4]));
+    #2000;
+    gain_watch = 1'b0;
+    check(gain_watch_misses == 0,
+          $sformatf("gain_reset: adc_gain left ADC_GAIN 5 at %0d edges or changes through CTRL.adc_reset, first at %0.1f ns with %h",
+                    gain_watch_misses, gain_watch_first, gain_watch_value));
+    check_sample_count("gain_reset: frames across the ADC reset");
+  endtask
+
   // WATCHDOG
   realtime watchdog_limit = 3000000.0;
 
@@ -2139,27 +2513,72 @@
   end
 
   // DISPATCH
+  // +also names a second scenario, which runs after a chip reset
   bit adc_clock_run_by_workload = 1'b0;
 
+  function automatic bit datapath_run(input string name);
+    return name == "workload" || name == "fullscale" || name == "meeting" || name == "doppler" || name == "hostwrite"
+           || name == "carrier_lock" || name == "adjust_stop" || name == "restart_stop";
+  endfunction
+
+  function automatic realtime run_limit(input string name);
+    case (name)
+      "workload":       return 12000000.0;
+      "fullscale":      return 4000000.0;
+      "meeting":        return 8000000.0;
+      "doppler":        return 6000000.0;
+      "hostwrite":      return 8000000.0;
+      "overrun":        return 6000000.0;
+      "carrier_lock":   return 10000000.0;
+      "candidate_drop": return 4000000.0;
+      "adjust_stop":    return 4000000.0;
+      "restart_stop":   return 2000000.0;
+      default:          return 3000000.0;
+    endcase
+  endfunction
+
+  // Release 1.4's scenarios come last in the dispatch and are the only ones
+  // that may follow +also. Each run task is then called from one place,
+  // because a second call site makes the bench build many times slower.
+  function automatic bit late_run(input string name);
+    return name == "carrier_lock" || name == "candidate_drop" || name == "adjust_stop" || name == "restart_stop"
+           || name == "gain_reset";
+  endfunction
+
+  function automatic bit known_run(input string name);
+    return late_run(name) || datapath_run(name) || name == "registers" || name == "windows" || name == "status"
+           || name == "resets" || name == "adc" || name == "overrun" || name == "release";
+  endfunction
+
+  // Pins and monitors go back to idle before the reset. A datapath scenario
+  // stops the ADC clock, because its script starts the frames from frame 0.
+  task automatic start_second_scenario(input string name);
+    irq_watch = 1'b0;
+    key_watch = 1'b0;
+    sync_in = 1'b0;
+    test_mode = 1'b0;
+    scan_en = 1'b0;
+    core_clock_run = 1'b1;
+    adc_clock_run = !datapath_run(name);
+    chip_reset;
+  endtask
+
   initial begin
     string test_name;
+    string also_name;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "registers";
-    case (test_name)
-      "workload":  watchdog_limit = 12000000.0;
-      "fullscale": watchdog_limit = 4000000.0;
-      "meeting":   watchdog_limit = 8000000.0;
-      "doppler":   watchdog_limit = 6000000.0;
-      "hostwrite": watchdog_limit = 8000000.0;
-      "overrun":   watchdog_limit = 6000000.0;
-      default:     watchdog_limit = 3000000.0;
-    endcase
-    $display("run %s, clk_core period %0.3f ns", test_name, core_period);
+    if (!$value$plusargs("also=%s", also_name))
+      also_name = "";
+    watchdog_limit = run_limit(test_name) + (also_name == "" ? 0.0 : run_limit(also_name));
+    if (also_name == "")
+      $display("run %s, clk_core period %0.3f ns", test_name, core_period);
+    else
+      $display("run %s, then %s, clk_core period %0.3f ns", test_name, also_name, core_period);
 
     // Power-on reset twice, so that every reset synchronizer output has
     // been high once and the second reset reaches all flops with an edge
-    adc_clock_run_by_workload = test_name == "workload" || test_name == "fullscale" || test_name == "meeting"
-                                || test_name == "doppler" || test_name == "hostwrite";
+    adc_clock_run_by_workload = datapath_run(test_name);
     adc_clock_run = !adc_clock_run_by_workload;
 
     // The status run converts a constant full-scale sample on every lane
@@ -2185,6 +2604,8 @@
     spi_cs_n = 1'b1;
     #200;
 
+    if (!known_run(test_name) || (also_name != "" && (!known_run(also_name) || !late_run(also_name) || late_run(test_name))))
+      check(1'b0, {"unknown run ", test_name, " ", also_name});
     case (test_name)
       "registers": run_registers;
       "windows":   run_windows;
@@ -2198,7 +2619,19 @@
       "doppler":   run_doppler;
       "hostwrite": run_hostwrite;
       "release":   run_release;
-      default:     check(1'b0, {"unknown run ", test_name});
+      default:     ;
+    endcase
+    if (also_name != "") begin
+      note({"second scenario ", also_name, " after a chip reset"});
+      start_second_scenario(also_name);
+    end
+    case (also_name != "" ? also_name : test_name)
+      "carrier_lock":   run_carrier_lock;
+      "candidate_drop": run_candidate_drop;
+      "adjust_stop":    run_adjust_stop;
+      "restart_stop":   run_restart_stop;
+      "gain_reset":     run_gain_reset;
+      default:          ;
     endcase
 
     $display("%0d checks passed, %0d failed, %0d core cycles", passes, failures, core_cycle);
--- a/tb/workload.svh
+++ b/tb/workload.svh
@@ -1,6 +1,6 @@
 // DATAPATH RUNS: ADC FRAMES, HOST SCRIPT, CHECKS AGAINST THE MODEL
 
-localparam integer WORKLOAD_FRAMES = 4096;
+localparam integer WORKLOAD_FRAMES = 8192;
 localparam integer WORKLOAD_LINES = 1024;
 localparam integer WORKLOAD_GROUP_LINES = 1024;
 localparam integer WORKLOAD_LATE_FRAMES = 4;
@@ -286,16 +286,20 @@
 endtask
 
 // RUNS
+// Release 1.4's carrier discriminator changes the workload, full-scale and
+// meeting cases, so these are read from tests/cases/release_1_4. The other
+// cases are the same under both rules, and the released benches keep
+// reading their own copies in tests/cases.
 task automatic run_workload;
-  workload_execute("tests/cases/workload");
+  workload_execute("tests/cases/release_1_4/workload");
 endtask
 
 task automatic run_fullscale;
-  workload_execute("tests/cases/fullscale");
+  workload_execute("tests/cases/release_1_4/fullscale");
 endtask
 
 task automatic run_meeting;
-  workload_execute("tests/cases/meeting");
+  workload_execute("tests/cases/release_1_4/meeting");
 endtask
 
 task automatic run_doppler;
