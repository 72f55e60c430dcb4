--- a/tb/usbl_chip_tb.sv
+++ b/tb/usbl_chip_tb.sv
@@ -27,11 +27,14 @@
   localparam [14:0] ADDRESS_CHIPS_SERVED = 15'h0015;
   localparam [14:0] ADDRESS_BUSY_CYCLES  = 15'h0016;
   localparam [14:0] ADDRESS_SCRATCH      = 15'h0017;
+  localparam [14:0] ADDRESS_REVISION     = 15'h0018;
+  localparam [14:0] ADDRESS_SYNC_CTRL    = 15'h0019;
   localparam [14:0] CODE_PHASE_BASE      = 15'h0100;
   localparam [14:0] CODE_STORE_BASE      = 15'h1000;
   localparam [14:0] STATE_STORE_BASE     = 15'h2000;
   localparam [14:0] HISTORY_BASE         = 15'h4000;
   localparam [31:0] ID_VALUE             = 32'h5553424C;
+  localparam [31:0] REVISION_VALUE       = 32'h00010001;
 
   localparam [31:0] STATUS_RESULTS_READY   = 32'h01;
   localparam [31:0] STATUS_OVERRUN         = 32'h02;
@@ -601,7 +604,7 @@
     read_expect(CODE_PHASE_BASE + 15'd0, 32'h0005_0009, 32'hFFFFFFFF, "code phase unchanged by unlisted writes");
     expect_entry(STATE_STORE_BASE, 0, 64'h11112222_33334444, "state store unchanged by unlisted writes");
     expect_entry(HISTORY_BASE, 0, 64'h55556666_77778888, "history unchanged by unlisted writes");
-    unlisted = '{15'h0018, 15'h001F, 15'h0020, 15'h0040, 15'h0057, 15'h0080, 15'h00FF, 15'h0160, 15'h017F,
+    unlisted = '{15'h001A, 15'h001F, 15'h0020, 15'h0040, 15'h0057, 15'h0080, 15'h00FF, 15'h0160, 15'h017F,
                  15'h0180, 15'h01FF, 15'h0200, 15'h0FFF, 15'h1100, 15'h1FFF, 15'h2400, 15'h3FFF, 15'h4C00,
                  15'h4FFF, 15'h5000, 15'h7FFF};
     foreach (unlisted[index])
@@ -1444,6 +1447,684 @@
     spi_write(ADDRESS_TRACK_EN, 32'h0);
   endtask
 
+  // RUN: RELEASE
+  // REVISION and SYNC_CTRL of release 1.1 across both resets, also in
+  // mid-traffic, the falling sync edge against the rising one at several
+  // phases and pulse widths, and a SYNC_CTRL write that meets a sync_in edge
+  // or the end of a soft reset in the same core cycle.
+  bit     key_watch = 1'b0;
+  integer key_watch_high = 0;
+
+  always @(negedge clk_core)
+    if (key_watch && tx_key !== 2'b00)
+      key_watch_high = key_watch_high + 1;
+
+  // As trace_keys, with the first edge towards level
+  task automatic trace_keys_edge(input logic level, input integer second_sync, input integer length);
+    integer cycle;
+    @(posedge clk_core);
+    #1;
+    sync_in = level;
+    for (cycle = 0; cycle < length; cycle = cycle + 1) begin
+      @(negedge clk_core);
+      key_trace[0][cycle] = tx_key[0];
+      key_trace[1][cycle] = tx_key[1];
+      @(posedge clk_core);
+      #1;
+      if (cycle == 19)
+        sync_in = ~level;
+      if (second_sync > 0 && cycle + 1 == second_sync)
+        sync_in = level;
+      if (second_sync > 0 && cycle + 1 == second_sync + 20)
+        sync_in = ~level;
+    end
+    sync_in = ~level;
+  endtask
+
+  task automatic set_sync_in(input logic level);
+    @(posedge clk_core);
+    #1;
+    sync_in = level;
+    core_cycles(8);
+  endtask
+
+  // A step that must start nothing goes between these two. KEY0 is set high
+  // for the first cycles of a count, so a restarted count shows on tx_key.
+  task automatic sync_watch_start;
+    spi_write(ADDRESS_STATUS, STATUS_SYNC_SEEN);
+    irq_watch_high = 0;
+    key_watch_high = 0;
+    irq_watch = 1'b1;
+    key_watch = 1'b1;
+  endtask
+
+  task automatic sync_watch_check(input string what);
+    core_cycles(16);
+    irq_watch = 1'b0;
+    key_watch = 1'b0;
+    check(irq_watch_high == 0 && key_watch_high == 0,
+          $sformatf("%s: irq high for %0d cycles and tx_key for %0d, expected none", what, irq_watch_high, key_watch_high));
+    read_expect(ADDRESS_STATUS, 32'h0, STATUS_SYNC_SEEN, what);
+  endtask
+
+  // rst_n, ending just before the first possible frame
+  task automatic chip_reset_to_frame;
+    @(posedge clk_core);
+    #1;
+    chip_reset_assert;
+    core_cycles(24);
+    #2;
+    chip_reset_release;
+    #5;
+  endtask
+
+  localparam integer SOFT_STEPS = 8;
+
+  // Keys and irq, one bit a cycle, from the rising clk_core edge before a sync_in pulse
+  logic [63:0] pulse_trace [0:2];
+
+  task automatic trace_pulse(input logic idle, input real phase, input real width);
+    integer cycle;
+    @(posedge clk_core);
+    fork
+      begin
+        #(phase);
+        sync_in = ~idle;
+        #(width);
+        sync_in = idle;
+      end
+      for (cycle = 0; cycle < 64; cycle = cycle + 1) begin
+        @(negedge clk_core);
+        pulse_trace[0][cycle] = tx_key[0];
+        pulse_trace[1][cycle] = tx_key[1];
+        pulse_trace[2][cycle] = irq;
+      end
+    join
+  endtask
+
+  function automatic logic [63:0] key_window(input integer latency, input integer offset, input integer width);
+    logic [63:0] window;
+    integer      cycle;
+    window = '0;
+    for (cycle = 0; cycle < 64; cycle = cycle + 1)
+      window[cycle] = (cycle >= latency + offset) && (cycle < latency + offset + width);
+    return window;
+  endfunction
+
+  // Changes of tx_key, in core cycles from the rising edge before a sync_in change
+  bit          key_log = 1'b0;
+  longint      key_log_start = 0;
+  logic [1:0]  key_log_last = 2'b00;
+  integer      key_log_cycle [$];
+  logic [1:0]  key_log_value [$];
+
+  always @(negedge clk_core)
+    if (key_log && tx_key !== key_log_last) begin
+      key_log_cycle.push_back(integer'(core_cycle - key_log_start));
+      key_log_value.push_back(tx_key);
+      key_log_last = tx_key;
+    end
+
+  task automatic key_log_edge(input logic level);
+    @(posedge clk_core);
+    #1;
+    key_log_cycle.delete();
+    key_log_value.delete();
+    key_log_last = tx_key;
+    key_log_start = core_cycle;
+    key_log = 1'b1;
+    sync_in = level;
+  endtask
+
+  task automatic key_log_check(input integer cycles [$], input logic [1:0] values [$], input string what);
+    string  seen;
+    integer index;
+    bit     same;
+    key_log = 1'b0;
+    seen = "";
+    foreach (key_log_cycle[index])
+      seen = {seen, $sformatf(" %b at %0d", key_log_value[index], key_log_cycle[index])};
+    same = key_log_cycle.size() == cycles.size();
+    foreach (cycles[index])
+      if (same && (key_log_cycle[index] != cycles[index] || key_log_value[index] !== values[index]))
+        same = 1'b0;
+    check(same, $sformatf("%s: tx_key changes to%s", what, seen));
+  endtask
+
+  // Keys counting from a falling edge with SYNC_CTRL 1, irq high, sync_in left
+  // at level. KEY0_OFFSET is 0 from here on, as after every reset.
+  task automatic keys_from_falling_edge(input logic level);
+    spi_write(ADDRESS_SYNC_CTRL, 32'h1);
+    spi_write(ADDRESS_KEY0_WIDTH, 32'd100000);
+    spi_write(ADDRESS_IRQ_MASK, STATUS_SYNC_SEEN);
+    set_sync_in(1'b1);
+    set_sync_in(1'b0);
+    if (level)
+      set_sync_in(1'b1);
+    check_quiet(tx_key[0] === 1'b1 && irq === 1'b1,
+                $sformatf("traffic before a reset: tx_key %b irq %b, expected key 0 and irq high", tx_key, irq));
+  endtask
+
+  // rst_n after an edge of a frame while keys count, released just before the first frame
+  task automatic chip_reset_in_frame(input bit read, input [14:0] address, input integer edge_number, input logic level);
+    logic [31:0] value;
+    logic [7:0]  turnaround;
+    keys_from_falling_edge(level);
+    fork
+      spi_frame(read, address, 32'h0, 0, 0, value, turnaround);
+      begin
+        wait_spi_edge(edge_number);
+        #20;
+        chip_reset_assert;
+      end
+    join
+    core_cycles(4);
+    check(irq === 1'b0 && tx_key === 2'b00,
+          $sformatf("rst_n after edge %0d of a frame at 0x%04h, keys counting: irq %b tx_key %b, expected 0",
+                    edge_number, address, irq, tx_key));
+    core_cycles(16);
+    #2;
+    chip_reset_release;
+    #5;
+  endtask
+
+  // A soft reset while keys count. clk_core is held from its start and
+  // resumes step core cycles after the second edge before the request edge
+  // of the next frame.
+  task automatic soft_reset_to_frame(input bit read, input [14:0] address, input [31:0] data, input integer step,
+                                     input logic level, output [31:0] value, output [7:0] turnaround);
+    bit seen;
+    keys_from_falling_edge(level);
+    soft_reset_with_clock_hold(seen);
+    check_quiet(seen, "irq falls at the start of the soft reset");
+    fork
+      spi_frame(read, address, data, 0, 0, value, turnaround);
+      begin
+        wait_spi_edge(read ? 14 : 46);
+        #(step * core_period + 1.0);
+        core_clock_run = 1'b1;
+      end
+    join
+    core_cycles(4);
+    check_quiet(tx_key === 2'b00, $sformatf("tx_key %b after the soft reset, expected 0", tx_key));
+  endtask
+
+  task automatic run_release;
+    logic [31:0] value;
+    logic [7:0]  turnaround;
+    logic [14:0] aliases [$];
+    bit          seen;
+    realtime     when;
+    realtime     start;
+    integer      index;
+    integer      rise_latency;
+    integer      fall_latency;
+    integer      key_latency;
+    integer      step;
+    integer      race_offset;
+    integer      same_step;
+    integer      low_count [0:9];
+    logic        final_irq [0:9];
+    logic        rise_counted [0:9];
+    logic        fall_counted [0:9];
+    bit          rise_ok;
+    bit          fall_ok;
+    integer      polarity;
+    integer      width_index;
+    integer      phase_index;
+    real         pulse_phases [0:4] = '{0.06, 0.25, 0.5, 0.75, 0.94};
+    real         pulse_widths [0:2] = '{2.0, 3.5, 20.0};
+    logic [63:0] rising_trace [0:2][0:4][0:2];
+    string       what;
+    integer      soft_first_step;
+    logic [31:0] soft_written [0:SOFT_STEPS - 1];
+    integer      write_boundary;
+    bit          soft_ok;
+
+    // reset values
+    read_expect(ADDRESS_REVISION, REVISION_VALUE, 32'hFFFFFFFF, "REVISION after rst_n");
+    read_expect(ADDRESS_SYNC_CTRL, 32'h0, 32'hFFFFFFFF, "SYNC_CTRL after rst_n");
+
+    // first frame after rst_n, a read of SYNC_CTRL
+    write_read(ADDRESS_SYNC_CTRL, 32'h1, 32'h1, "SYNC_CTRL set before rst_n");
+    chip_reset_to_frame;
+    spi_read_flag(ADDRESS_SYNC_CTRL, value, turnaround);
+    check(value == 32'h0 && turnaround == 8'h00,
+          $sformatf("first frame after rst_n, a read of SYNC_CTRL: 0x%08h turnaround 0x%02h, expected 0", value, turnaround));
+    read_expect(ADDRESS_REVISION, REVISION_VALUE, 32'hFFFFFFFF, "REVISION after rst_n with SYNC_CTRL set");
+
+    // first frame after rst_n, a read of REVISION
+    chip_reset_to_frame;
+    spi_read_flag(ADDRESS_REVISION, value, turnaround);
+    check(value == REVISION_VALUE && turnaround == 8'h00,
+          $sformatf("first frame after rst_n, a read of REVISION: 0x%08h turnaround 0x%02h", value, turnaround));
+
+    // first frame after rst_n, a write of SYNC_CTRL
+    chip_reset_to_frame;
+    spi_write(ADDRESS_SYNC_CTRL, 32'h1);
+    read_expect(ADDRESS_SYNC_CTRL, 32'h1, 32'hFFFFFFFF, "first frame after rst_n a write of SYNC_CTRL");
+
+    // REVISION is read-only
+    spi_write(ADDRESS_SCRATCH, 32'h600D0018);
+    spi_write(ADDRESS_REVISION, 32'h0);
+    read_expect(ADDRESS_REVISION, REVISION_VALUE, 32'hFFFFFFFF, "REVISION ignores a write of 0");
+    spi_write(ADDRESS_REVISION, 32'hFFFFFFFE);
+    read_expect(ADDRESS_REVISION, REVISION_VALUE, 32'hFFFFFFFF, "REVISION ignores a write of ones");
+    read_expect(ADDRESS_SYNC_CTRL, 32'h1, 32'hFFFFFFFF, "SYNC_CTRL unchanged by writes of REVISION");
+
+    // SYNC_CTRL holds bit 0 alone
+    write_read(ADDRESS_SYNC_CTRL, 32'hFFFFFFFE, 32'h0, "SYNC_CTRL bits 31 to 1 ignored");
+    write_read(ADDRESS_SYNC_CTRL, 32'hFFFFFFFF, 32'h1, "SYNC_CTRL all ones");
+    write_read(ADDRESS_SYNC_CTRL, 32'h0, 32'h0, "SYNC_CTRL cleared");
+    write_read(ADDRESS_SYNC_CTRL, 32'hA5C396E1, 32'h1, "SYNC_CTRL pattern");
+    read_expect(ADDRESS_REVISION, REVISION_VALUE, 32'hFFFFFFFF, "REVISION unchanged by writes of SYNC_CTRL");
+    read_expect(ADDRESS_SCRATCH, 32'h600D0018, 32'hFFFFFFFF, "SCRATCH unchanged by writes of REVISION and SYNC_CTRL");
+
+    // addresses above SYNC_CTRL and aliases of both registers are unlisted
+    aliases = '{15'h001A, 15'h001B, 15'h001C, 15'h001D, 15'h001E, 15'h001F, 15'h0039, 15'h00F9, 15'h0179,
+                15'h1119, 15'h2419, 15'h4C19, 15'h7C19};
+    foreach (aliases[index])
+      spi_write(aliases[index], 32'h0);
+    read_expect(ADDRESS_SYNC_CTRL, 32'h1, 32'hFFFFFFFF, "SYNC_CTRL unchanged by writes of 0 to unlisted addresses");
+    aliases.push_back(15'h0038);
+    aliases.push_back(15'h00F8);
+    aliases.push_back(15'h7C18);
+    foreach (aliases[index])
+      read_expect(aliases[index], 32'h0, 32'hFFFFFFFF, "unlisted address");
+
+    // SYNC EDGE SELECTION
+    // KEY0 marks the first cycles of every count for the watch
+    spi_write(ADDRESS_SYNC_CTRL, 32'h0);
+    spi_write(ADDRESS_IRQ_MASK, STATUS_SYNC_SEEN);
+    spi_write(ADDRESS_KEY0_OFFSET, 32'd0);
+    spi_write(ADDRESS_KEY0_WIDTH, 32'd4);
+    spi_write(ADDRESS_STATUS, 32'h1F);
+    @(posedge clk_core);
+    #1;
+    start = $realtime;
+    sync_in = 1'b1;
+    wait_irq(1'b1, 40, seen, when);
+    rise_latency = $rtoi((when - start) / core_period);
+    check(seen && rise_latency >= 2 && rise_latency <= 8,
+          $sformatf("irq rises %0d cycles after a rising sync_in edge with SYNC_CTRL 0", rise_latency));
+
+    sync_watch_start;
+    spi_write(ADDRESS_SYNC_CTRL, 32'h1);
+    sync_watch_check("SYNC_CTRL set to 1 with sync_in held high");
+
+    @(posedge clk_core);
+    #1;
+    start = $realtime;
+    sync_in = 1'b0;
+    wait_irq(1'b1, 40, seen, when);
+    fall_latency = $rtoi((when - start) / core_period);
+    check(seen && fall_latency == rise_latency,
+          $sformatf("irq rises %0d cycles after a falling sync_in edge with SYNC_CTRL 1, %0d after a rising one with SYNC_CTRL 0",
+                    fall_latency, rise_latency));
+
+    sync_watch_start;
+    set_sync_in(1'b1);
+    sync_watch_check("rising sync_in edge with SYNC_CTRL 1");
+    sync_watch_start;
+    spi_write(ADDRESS_SYNC_CTRL, 32'h0);
+    sync_watch_check("SYNC_CTRL set to 0 with sync_in held high");
+    sync_watch_start;
+    set_sync_in(1'b0);
+    sync_watch_check("falling sync_in edge with SYNC_CTRL 0");
+    sync_watch_start;
+    spi_write(ADDRESS_SYNC_CTRL, 32'h1);
+    sync_watch_check("SYNC_CTRL set to 1 with sync_in held low");
+    sync_watch_start;
+    spi_write(ADDRESS_SYNC_CTRL, 32'h0);
+    sync_watch_check("SYNC_CTRL set to 0 with sync_in held low");
+
+    // transmit keys from a rising and from a falling edge
+    spi_write(ADDRESS_KEY0_OFFSET, 32'd20);
+    spi_write(ADDRESS_KEY0_WIDTH, 32'd7);
+    spi_write(ADDRESS_KEY1_OFFSET, 32'd3);
+    spi_write(ADDRESS_KEY1_WIDTH, 32'd40);
+    trace_keys_edge(1'b1, 0, 120);
+    key_latency = first_high(1, 120) - 3;
+    check(key_latency >= 1 && key_latency <= 8,
+          $sformatf("count 0 is reached %0d cycles after a rising sync_in edge with SYNC_CTRL 0", key_latency));
+    compare_key(0, key_latency, 120, '{20}, '{27}, "rising edge, offset 20 width 7");
+    compare_key(1, key_latency, 120, '{3}, '{43}, "rising edge, offset 3 width 40");
+
+    spi_write(ADDRESS_SYNC_CTRL, 32'h1);
+    set_sync_in(1'b1);
+    spi_write(ADDRESS_STATUS, STATUS_SYNC_SEEN);
+    trace_keys_edge(1'b0, 0, 120);
+    check(first_high(1, 120) - 3 == key_latency,
+          $sformatf("count 0 is reached %0d cycles after a falling sync_in edge with SYNC_CTRL 1, %0d after a rising one with SYNC_CTRL 0",
+                    first_high(1, 120) - 3, key_latency));
+    compare_key(0, key_latency, 120, '{20}, '{27}, "falling edge, offset 20 width 7, rising edge at cycle 19");
+    compare_key(1, key_latency, 120, '{3}, '{43}, "falling edge, offset 3 width 40, rising edge at cycle 19");
+    read_expect(ADDRESS_STATUS, STATUS_SYNC_SEEN, STATUS_SYNC_SEEN, "sync_seen after a falling edge with SYNC_CTRL 1");
+
+    // rising edges neither restart nor stop a count
+    spi_write(ADDRESS_KEY0_OFFSET, 32'd30);
+    spi_write(ADDRESS_KEY0_WIDTH, 32'd30);
+    spi_write(ADDRESS_KEY1_OFFSET, 32'd0);
+    spi_write(ADDRESS_KEY1_WIDTH, 32'd1);
+    trace_keys_edge(1'b0, 40, 160);
+    compare_key(0, key_latency, 160, '{30, 70}, '{40, 100}, "SYNC_CTRL 1, falling edges at cycles 0 and 40, rising at 19 and 60");
+    compare_key(1, key_latency, 160, '{0, 40}, '{1, 41}, "SYNC_CTRL 1, falling edges at cycles 0 and 40, rising at 19 and 60");
+
+    // SYNC_CTRL back to 0
+    spi_write(ADDRESS_SYNC_CTRL, 32'h0);
+    set_sync_in(1'b0);
+    trace_keys_edge(1'b1, 40, 160);
+    compare_key(0, key_latency, 160, '{30, 70}, '{40, 100}, "SYNC_CTRL back to 0, rising edges at cycles 0 and 40, falling at 19 and 60");
+    compare_key(1, key_latency, 160, '{0, 40}, '{1, 41}, "SYNC_CTRL back to 0, rising edges at cycles 0 and 40, falling at 19 and 60");
+    spi_write(ADDRESS_KEY0_WIDTH, 32'd0);
+    spi_write(ADDRESS_KEY1_WIDTH, 32'd0);
+
+    // SYNC_CTRL WRITE AND A sync_in EDGE IN ONE CYCLE
+    // The sync_in edge is moved one core cycle a step across a register
+    // write. A clear of STATUS, as in the status run, first finds the step
+    // whose edge meets the write in its cycle: there sync_seen stays set and
+    // irq never falls. The SYNC_CTRL writes that follow keep the same timing.
+    race_offset = $rtoi(4752.0 / core_period) - 4;
+    for (step = 0; step < 10; step = step + 1) begin
+      pulse_sync;
+      core_cycles(2);
+      check_quiet(irq === 1'b1, "irq high before the clearing write");
+      @(posedge clk_core);
+      #2;
+      low_count[step] = 0;
+      fork
+        spi_write(ADDRESS_STATUS, STATUS_SYNC_SEEN);
+        begin
+          core_cycles(race_offset + step);
+          #1;
+          sync_in = 1'b1;
+        end
+        begin
+          repeat (660) begin
+            @(negedge clk_core);
+            if (irq !== 1'b1)
+              low_count[step] = low_count[step] + 1;
+          end
+        end
+      join
+      final_irq[step] = irq;
+      sync_in = 1'b0;
+      core_cycles(4);
+    end
+    same_step = -1;
+    for (step = 0; step < 10; step = step + 1)
+      if (same_step < 0 && final_irq[step] === 1'b1 && low_count[step] == 0)
+        same_step = step;
+    check(same_step > 0 && same_step < 9, $sformatf("clear race finds the write's cycle at step %0d of 10", same_step));
+
+    // each step: a rising edge and a write of 1, then a falling edge and a write of 0
+    for (step = 0; step < 10; step = step + 1) begin
+      spi_write(ADDRESS_STATUS, STATUS_SYNC_SEEN);
+      @(posedge clk_core);
+      #2;
+      fork
+        spi_write(ADDRESS_SYNC_CTRL, 32'h1);
+        begin
+          core_cycles(race_offset + step);
+          #1;
+          sync_in = 1'b1;
+        end
+      join
+      core_cycles(8);
+      rise_counted[step] = irq;
+
+      spi_write(ADDRESS_STATUS, STATUS_SYNC_SEEN);
+      @(posedge clk_core);
+      #2;
+      fork
+        spi_write(ADDRESS_SYNC_CTRL, 32'h0);
+        begin
+          core_cycles(race_offset + step);
+          #1;
+          sync_in = 1'b0;
+        end
+      join
+      core_cycles(8);
+      fall_counted[step] = irq;
+    end
+    rise_ok = 1'b1;
+    fall_ok = 1'b1;
+    for (step = 0; step < 10; step = step + 1) begin
+      note($sformatf("SYNC_CTRL race step %0d: rising edge with a write of 1 counted %b, falling edge with a write of 0 counted %b",
+                     step, rise_counted[step], fall_counted[step]));
+      if (rise_counted[step] !== (step <= same_step))
+        rise_ok = 1'b0;
+      if (fall_counted[step] !== (step <= same_step))
+        fall_ok = 1'b0;
+    end
+    check(rise_ok, $sformatf("rising edge judged by SYNC_CTRL 0 up to the write's cycle (step %0d), ignored with 1 after it", same_step));
+    check(fall_ok, $sformatf("falling edge judged by SYNC_CTRL 1 up to the write's cycle (step %0d), ignored with 0 after it", same_step));
+
+    // SOFT RESET
+    // SYNC_CTRL returns to 0 with sync_in held low, then held high
+    spi_write(ADDRESS_SCRATCH, 32'h600D0019);
+    spi_write(ADDRESS_SYNC_CTRL, 32'h1);
+    spi_write(ADDRESS_STATUS, 32'h1F);
+    spi_write(ADDRESS_CTRL, 32'h1);
+    spi_read_flag(ADDRESS_SYNC_CTRL, value, turnaround);
+    check(value == 32'h0 && turnaround == 8'h00,
+          $sformatf("first frame after a soft reset, a read of SYNC_CTRL: 0x%08h turnaround 0x%02h, expected 0", value, turnaround));
+    read_expect(ADDRESS_SCRATCH, 32'h0, 32'hFFFFFFFF, "soft reset cleared SCRATCH");
+    read_expect(ADDRESS_REVISION, REVISION_VALUE, 32'hFFFFFFFF, "REVISION after a soft reset");
+    read_expect(ADDRESS_STATUS, 32'h0, STATUS_SYNC_SEEN, "no sync edge from a soft reset with SYNC_CTRL 1 and sync_in held low");
+    set_sync_in(1'b1);
+    read_expect(ADDRESS_STATUS, STATUS_SYNC_SEEN, STATUS_SYNC_SEEN, "rising sync_in edge after the soft reset sets sync_seen");
+
+    spi_write(ADDRESS_SYNC_CTRL, 32'h1);
+    spi_write(ADDRESS_STATUS, STATUS_SYNC_SEEN);
+    spi_write(ADDRESS_CTRL, 32'h1);
+    spi_read_flag(ADDRESS_REVISION, value, turnaround);
+    check(value == REVISION_VALUE && turnaround == 8'h00,
+          $sformatf("first frame after a soft reset, a read of REVISION: 0x%08h turnaround 0x%02h", value, turnaround));
+    read_expect(ADDRESS_SYNC_CTRL, 32'h0, 32'hFFFFFFFF, "SYNC_CTRL after a soft reset with sync_in held high");
+    read_expect(ADDRESS_STATUS, 32'h0, STATUS_SYNC_SEEN, "no sync edge from a soft reset with SYNC_CTRL 1 and sync_in held high");
+    set_sync_in(1'b0);
+    read_expect(ADDRESS_STATUS, 32'h0, STATUS_SYNC_SEEN, "falling sync_in edge after the soft reset sets nothing");
+
+    // first frame after a soft reset, a write of SYNC_CTRL
+    spi_write(ADDRESS_CTRL, 32'h1);
+    spi_write(ADDRESS_SYNC_CTRL, 32'h1);
+    read_expect(ADDRESS_SYNC_CTRL, 32'h1, 32'hFFFFFFFF, "first frame after a soft reset a write of SYNC_CTRL");
+    set_sync_in(1'b1);
+    read_expect(ADDRESS_STATUS, 32'h0, STATUS_SYNC_SEEN, "rising sync_in edge with SYNC_CTRL written after the soft reset");
+    set_sync_in(1'b0);
+    read_expect(ADDRESS_STATUS, STATUS_SYNC_SEEN, STATUS_SYNC_SEEN, "falling sync_in edge with SYNC_CTRL written after the soft reset");
+
+    // requests during the soft reset, with clk_core held as in the resets run
+    spi_write(ADDRESS_IRQ_MASK, STATUS_SYNC_SEEN);
+    soft_reset_with_clock_hold(seen);
+    check(seen, "irq falls at the start of the soft reset");
+    fork
+      spi_write(ADDRESS_SYNC_CTRL, 32'h1);
+      begin
+        @(spi_request);
+        #20;
+        core_clock_run = 1'b1;
+      end
+    join
+    read_expect(ADDRESS_SYNC_CTRL, 32'h0, 32'hFFFFFFFF, "write of SYNC_CTRL during the soft reset dropped");
+
+    spi_write(ADDRESS_IRQ_MASK, STATUS_SYNC_SEEN);
+    pulse_sync;
+    soft_reset_with_clock_hold(seen);
+    check(seen, "irq falls at the start of the second soft reset");
+    fork
+      spi_read_flag(ADDRESS_REVISION, value, turnaround);
+      begin
+        @(spi_request);
+        #20;
+        core_clock_run = 1'b1;
+      end
+    join
+    check(value == 32'h0 && turnaround == 8'h01,
+          $sformatf("read of REVISION during the soft reset: 0x%08h turnaround 0x%02h, expected zero and the reset flag", value, turnaround));
+    read_expect(ADDRESS_REVISION, REVISION_VALUE, 32'hFFFFFFFF, "read of REVISION at once after the refused one");
+
+    // EDGE PHASE AND PULSE WIDTH
+    // Each pulse of sync_in leaves its idle level for two core cycles (the
+    // shortest level allowed), 3.5 or 20 cycles, at five phases after a rising
+    // clk_core edge. A falling edge with SYNC_CTRL 1 must give the keys and
+    // irq of a rising edge with SYNC_CTRL 0 at the same phase and width.
+    spi_write(ADDRESS_KEY0_OFFSET, 32'd1);
+    spi_write(ADDRESS_KEY0_WIDTH, 32'd3);
+    spi_write(ADDRESS_KEY1_OFFSET, 32'd5);
+    spi_write(ADDRESS_KEY1_WIDTH, 32'd30);
+    spi_write(ADDRESS_IRQ_MASK, STATUS_SYNC_SEEN);
+    for (polarity = 0; polarity < 2; polarity = polarity + 1) begin
+      spi_write(ADDRESS_SYNC_CTRL, 32'(polarity));
+      set_sync_in(polarity == 1);
+      for (width_index = 0; width_index < 3; width_index = width_index + 1)
+        for (phase_index = 0; phase_index < 5; phase_index = phase_index + 1) begin
+          spi_write(ADDRESS_STATUS, STATUS_SYNC_SEEN);
+          trace_pulse(polarity == 1, pulse_phases[phase_index] * core_period, pulse_widths[width_index] * core_period);
+          what = $sformatf("pulse of %0.2f ns at %0.2f ns after a rising clk_core edge", pulse_widths[width_index] * core_period,
+                           pulse_phases[phase_index] * core_period);
+          if (polarity == 0) begin
+            for (index = 0; index < 3; index = index + 1)
+              rising_trace[width_index][phase_index][index] = pulse_trace[index];
+            check(pulse_trace[0] == key_window(key_latency, 1, 3) && pulse_trace[1] == key_window(key_latency, 5, 30),
+                  $sformatf("%s, SYNC_CTRL 0: tx_key[0] %h tx_key[1] %h, expected %h and %h", what, pulse_trace[0], pulse_trace[1],
+                            key_window(key_latency, 1, 3), key_window(key_latency, 5, 30)));
+            check(pulse_trace[2] == ~64'h0 << rise_latency,
+                  $sformatf("%s, SYNC_CTRL 0: irq %h, expected to rise %0d cycles after the edge", what, pulse_trace[2], rise_latency));
+          end else
+            check(pulse_trace[0] == rising_trace[width_index][phase_index][0]
+                  && pulse_trace[1] == rising_trace[width_index][phase_index][1]
+                  && pulse_trace[2] == rising_trace[width_index][phase_index][2],
+                  $sformatf("%s, SYNC_CTRL 1: tx_key[0] %h tx_key[1] %h irq %h, a rising edge with SYNC_CTRL 0 gave %h %h %h",
+                            what, pulse_trace[0], pulse_trace[1], pulse_trace[2], rising_trace[width_index][phase_index][0],
+                            rising_trace[width_index][phase_index][1], rising_trace[width_index][phase_index][2]));
+        end
+    end
+    read_expect(ADDRESS_SYNC_CTRL, 32'h1, 32'hFFFFFFFF, "SYNC_CTRL after the falling-edge pulses");
+
+    // COUNT ACROSS A SYNC_CTRL WRITE
+    // The count runs from an edge while STATUS is cleared and SYNC_CTRL is
+    // written with sync_in steady, and must neither restart nor stop.
+    spi_write(ADDRESS_KEY0_OFFSET, 32'd0);
+    spi_write(ADDRESS_KEY0_WIDTH, 32'd1500);
+    spi_write(ADDRESS_KEY1_OFFSET, 32'd1300);
+    spi_write(ADDRESS_KEY1_WIDTH, 32'd10);
+    spi_write(ADDRESS_SYNC_CTRL, 32'h0);
+    set_sync_in(1'b0);
+    key_log_edge(1'b1);
+    spi_write(ADDRESS_STATUS, STATUS_SYNC_SEEN);
+    spi_write(ADDRESS_SYNC_CTRL, 32'h1);
+    while (core_cycle - key_log_start < 1600)
+      @(posedge clk_core);
+    key_log_check('{key_latency, key_latency + 1300, key_latency + 1310, key_latency + 1500}, '{2'b01, 2'b11, 2'b01, 2'b00},
+                  "rising edge with SYNC_CTRL 0, SYNC_CTRL set to 1 in the count with sync_in held high");
+    read_expect(ADDRESS_STATUS, 32'h0, STATUS_SYNC_SEEN, "no sync edge from SYNC_CTRL set to 1 with sync_in held high in a count");
+    key_log_edge(1'b0);
+    spi_write(ADDRESS_STATUS, STATUS_SYNC_SEEN);
+    spi_write(ADDRESS_SYNC_CTRL, 32'h0);
+    while (core_cycle - key_log_start < 1600)
+      @(posedge clk_core);
+    key_log_check('{key_latency, key_latency + 1300, key_latency + 1310, key_latency + 1500}, '{2'b01, 2'b11, 2'b01, 2'b00},
+                  "falling edge with SYNC_CTRL 1, SYNC_CTRL set to 0 in the count with sync_in held low");
+    read_expect(ADDRESS_STATUS, 32'h0, STATUS_SYNC_SEEN, "no sync edge from SYNC_CTRL set to 0 with sync_in held low in a count");
+
+    // rst_n IN MID-TRAFFIC
+    // Keys count from a falling edge with SYNC_CTRL 1, and rst_n falls inside
+    // a frame. The first frame starts 5 ns after rst_n rises.
+    chip_reset_in_frame(1'b1, ADDRESS_REVISION, 40, 1'b1);
+    spi_read_flag(ADDRESS_REVISION, value, turnaround);
+    check(value == REVISION_VALUE && turnaround == 8'h00,
+          $sformatf("first frame after rst_n in mid-traffic, a read of REVISION: 0x%08h turnaround 0x%02h", value, turnaround));
+    read_expect(ADDRESS_SYNC_CTRL, 32'h0, 32'hFFFFFFFF, "SYNC_CTRL after rst_n in mid-traffic");
+    read_expect(ADDRESS_STATUS, STATUS_SYNC_SEEN, STATUS_SYNC_SEEN,
+                "sync_in held high across rst_n with SYNC_CTRL 1 gives a rising edge after the reset");
+    check(tx_key === 2'b00, $sformatf("tx_key %b after rst_n in mid-traffic, expected 0", tx_key));
+
+    chip_reset_in_frame(1'b0, ADDRESS_SYNC_CTRL, 30, 1'b0);
+    spi_read_flag(ADDRESS_SYNC_CTRL, value, turnaround);
+    check(value == 32'h0 && turnaround == 8'h00,
+          $sformatf("first frame after rst_n in a write of SYNC_CTRL, a read of SYNC_CTRL: 0x%08h turnaround 0x%02h, expected 0",
+                    value, turnaround));
+    read_expect(ADDRESS_STATUS, 32'h0, STATUS_SYNC_SEEN, "no sync edge from rst_n with sync_in held low");
+    read_expect(ADDRESS_REVISION, REVISION_VALUE, 32'hFFFFFFFF, "REVISION after rst_n in a write of SYNC_CTRL");
+
+    chip_reset_in_frame(1'b0, ADDRESS_KEY0_WIDTH, 45, 1'b0);
+    spi_write(ADDRESS_SYNC_CTRL, 32'h1);
+    read_expect(ADDRESS_SYNC_CTRL, 32'h1, 32'hFFFFFFFF, "first frame after rst_n in mid-traffic, a write of SYNC_CTRL");
+    set_sync_in(1'b1);
+    read_expect(ADDRESS_STATUS, 32'h0, STATUS_SYNC_SEEN, "rising edge with SYNC_CTRL written in the first frame after rst_n");
+    set_sync_in(1'b0);
+    read_expect(ADDRESS_STATUS, STATUS_SYNC_SEEN, STATUS_SYNC_SEEN,
+                "falling edge with SYNC_CTRL written in the first frame after rst_n");
+    read_expect(ADDRESS_REVISION, REVISION_VALUE, 32'hFFFFFFFF, "REVISION after rst_n in a write of KEY0_WIDTH");
+
+    // SOFT RESET IN MID-TRAFFIC
+    // The soft reset starts inside the frame that writes CTRL, while keys
+    // count, and the next frame starts after the shortest gap.
+    keys_from_falling_edge(1'b1);
+    spi_write(ADDRESS_CTRL, 32'h1);
+    spi_read_flag(ADDRESS_REVISION, value, turnaround);
+    check(value == REVISION_VALUE && turnaround == 8'h00,
+          $sformatf("first frame after a soft reset in mid-traffic, a read of REVISION: 0x%08h turnaround 0x%02h", value, turnaround));
+    check(tx_key === 2'b00, $sformatf("tx_key %b after a soft reset in mid-traffic, expected 0", tx_key));
+    read_expect(ADDRESS_SYNC_CTRL, 32'h0, 32'hFFFFFFFF, "SYNC_CTRL after a soft reset in mid-traffic");
+    read_expect(ADDRESS_STATUS, 32'h0, STATUS_SYNC_SEEN, "no sync edge from a soft reset with SYNC_CTRL 1 and sync_in held high");
+
+    keys_from_falling_edge(1'b0);
+    spi_write(ADDRESS_CTRL, 32'h1);
+    spi_read_flag(ADDRESS_SYNC_CTRL, value, turnaround);
+    check(value == 32'h0 && turnaround == 8'h00,
+          $sformatf("first frame after a soft reset in mid-traffic, a read of SYNC_CTRL: 0x%08h turnaround 0x%02h, expected 0",
+                    value, turnaround));
+    read_expect(ADDRESS_STATUS, 32'h0, STATUS_SYNC_SEEN, "no sync edge from a soft reset with SYNC_CTRL 1 and sync_in held low");
+
+    keys_from_falling_edge(1'b1);
+    spi_write(ADDRESS_CTRL, 32'h1);
+    spi_write(ADDRESS_SYNC_CTRL, 32'h1);
+    read_expect(ADDRESS_SYNC_CTRL, 32'h1, 32'hFFFFFFFF, "first frame after a soft reset in mid-traffic, a write of SYNC_CTRL");
+    set_sync_in(1'b0);
+    read_expect(ADDRESS_STATUS, STATUS_SYNC_SEEN, STATUS_SYNC_SEEN,
+                "falling edge with SYNC_CTRL written in the first frame after a soft reset");
+    spi_write(ADDRESS_STATUS, STATUS_SYNC_SEEN);
+    set_sync_in(1'b1);
+    read_expect(ADDRESS_STATUS, 32'h0, STATUS_SYNC_SEEN, "rising edge with SYNC_CTRL written in the first frame after a soft reset");
+
+    // SYNC_CTRL WRITE AT THE END OF A SOFT RESET
+    // clk_core is held from the start of the reset and resumes one core cycle
+    // later each step, so that the write request of the next frame meets the
+    // end of the reset. The reset has at most 16 cycles left when the clock
+    // resumes and a request takes 3 to cross, so the last applied write lies
+    // near step 200 ns / period - 13, and the sweep starts four steps below.
+    // The last applied write lands in the first core cycle after the reset,
+    // and the write of the next step is dropped.
+    soft_first_step = $rtoi(200.0 / core_period) - 17;
+    for (step = 0; step < SOFT_STEPS; step = step + 1) begin
+      soft_reset_to_frame(1'b0, ADDRESS_SYNC_CTRL, 32'h1, soft_first_step + step, step % 2 == 1, value, turnaround);
+      spi_read(ADDRESS_SYNC_CTRL, soft_written[step]);
+    end
+    write_boundary = -1;
+    soft_ok = 1'b1;
+    for (step = 0; step < SOFT_STEPS; step = step + 1) begin
+      note($sformatf("soft reset step %0d: SYNC_CTRL 0x%08h after its write", step, soft_written[step]));
+      if (soft_written[step] == 32'h1 && write_boundary == step - 1)
+        write_boundary = step;
+      if (!(soft_written[step] == 32'h1 && step <= write_boundary) && !(soft_written[step] == 32'h0 && step > write_boundary))
+        soft_ok = 1'b0;
+    end
+    check(soft_ok && write_boundary > 0 && write_boundary < SOFT_STEPS - 1,
+          $sformatf("writes of SYNC_CTRL as a soft reset ends: applied up to step %0d of %0d, dropped after it",
+                    write_boundary, SOFT_STEPS));
+    read_expect(ADDRESS_STATUS, 32'h0, STATUS_SYNC_SEEN, "no sync edge from the soft resets");
+
+    soft_reset_to_frame(1'b0, ADDRESS_SYNC_CTRL, 32'h1, soft_first_step + write_boundary, 1'b1, value, turnaround);
+    spi_write(ADDRESS_STATUS, STATUS_SYNC_SEEN);
+    set_sync_in(1'b0);
+    read_expect(ADDRESS_STATUS, STATUS_SYNC_SEEN, STATUS_SYNC_SEEN,
+                "falling edge with SYNC_CTRL written in the first cycle after a soft reset");
+    read_expect(ADDRESS_REVISION, REVISION_VALUE, 32'hFFFFFFFF, "REVISION after the soft resets");
+  endtask
+
   `include "workload.svh"
 
   // WATCHDOG
@@ -1516,6 +2197,7 @@
       "meeting":   run_meeting;
       "doppler":   run_doppler;
       "hostwrite": run_hostwrite;
+      "release":   run_release;
       default:     check(1'b0, {"unknown run ", test_name});
     endcase
 
