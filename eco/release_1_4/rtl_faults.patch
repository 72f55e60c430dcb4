--- a/rtl/adc_rx.v
+++ b/rtl/adc_rx.v
@@ -2,6 +2,7 @@
 module adc_rx (
   input  wire         clk,
   input  wire         rst_n,
+  input  wire         rst_por_n,           // gain lines only
   input  wire [7:0]   adc_data,
   input  wire [3:0]   gain,
   output reg          adc_cnv,
@@ -53,36 +54,38 @@
   end
 
   // GAIN SYNCHRONIZERS
+  // Reset with the ADC hold register, not by CTRL.adc_reset, so the gain
+  // lines keep ADC_GAIN while the ADC is held and at its first conversion.
   sync_2ff u_gain_sync_0 (
     .clk(clk),
-    .rst_n(rst_n),
+    .rst_n(rst_por_n),
     .d(gain[0]),
     .q(gain_sync[0])
   );
 
   sync_2ff u_gain_sync_1 (
     .clk(clk),
-    .rst_n(rst_n),
+    .rst_n(rst_por_n),
     .d(gain[1]),
     .q(gain_sync[1])
   );
 
   sync_2ff u_gain_sync_2 (
     .clk(clk),
-    .rst_n(rst_n),
+    .rst_n(rst_por_n),
     .d(gain[2]),
     .q(gain_sync[2])
   );
 
   sync_2ff u_gain_sync_3 (
     .clk(clk),
-    .rst_n(rst_n),
+    .rst_n(rst_por_n),
     .d(gain[3]),
     .q(gain_sync[3])
   );
 
-  always @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always @(posedge clk or negedge rst_por_n) begin
+    if (!rst_por_n) begin
       adc_gain <= 4'd0;
     end else begin
       adc_gain <= gain_sync;
--- a/rtl/control.v
+++ b/rtl/control.v
@@ -100,7 +100,7 @@
   // Release 1.1 registers, decoded on the whole word address
   localparam [14:0] ADDRESS_REVISION  = 15'h0018;
   localparam [14:0] ADDRESS_SYNC_CTRL = 15'h0019;
-  localparam [31:0] REVISION_VALUE    = 32'h00010001;
+  localparam [31:0] REVISION_VALUE    = 32'h00010004;
 
   // SPI REQUEST CROSSING
   wire toggle_sync;
--- a/rtl/correlator.v
+++ b/rtl/correlator.v
@@ -29,6 +29,7 @@
   input  wire [1:0]         adjust_delta,
   input  wire [1:0]         adjust_tag,
   output reg                sums_valid,
+  output reg                sums_swept,
   output reg  [6:0]         sums_channel,
   output reg  [8:0]         sums_chip,
   output reg  [TAPS*40-1:0] sums_data,
@@ -104,6 +105,7 @@
   reg  [6:0] candidate_channel;
   reg  [8:0] candidate_start;
   reg  [8:0] candidate_chip;
+  reg        candidate_renewed;          // a completion renewed it this sweep
 
   // CHANNEL TABLE
   wire [ROW_BITS*CHANNELS-1:0] rows;
@@ -169,6 +171,10 @@
   reg  [20*TAPS-1:0]  accumulate_i;
   reg  [20*TAPS-1:0]  accumulate_q;
   reg                 sums_ready;
+  reg                 job_swept;         // a sweep ended since the job started
+  reg                 job_dropped;       // a code-phase write hit the job's channel
+  wire                job_write;
+  wire                bank_write;
   wire                transfer;
   wire                bank_clock;
 
@@ -428,7 +434,10 @@
         candidate_chip <= best_chip;
       end
     end else begin
-      if (job_start || (host_write_grant && (table_host_channel == candidate_channel))) begin
+      // A candidate whose ready a code-phase write cleared after the sweep
+      // had entered it is dropped too, or it would hold the tap array until
+      // its channel completes again.
+      if (job_start || (host_write_grant && (table_host_channel == candidate_channel)) || !ready_indexed[candidate_channel]) begin
         candidate_valid <= 1'b0;
       end
       if (match && (row_channel == candidate_channel)) begin
@@ -438,6 +447,19 @@
     end
   end
 
+  // A candidate that a completion renewed in this sweep starts after the
+  // sweep's end, as any chip does, so that the next sweep applies the
+  // adjustment due at that chip before its sums reach the history.
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      candidate_renewed <= 1'b0;
+    end else if (entry_tail) begin
+      candidate_renewed <= 1'b0;
+    end else if (match && (row_channel == candidate_channel)) begin
+      candidate_renewed <= 1'b1;
+    end
+  end
+
   // HOST PORT
   // A write waits until the completion stage is idle, because both use
   // the row write bus.
@@ -455,7 +477,7 @@
   assign table_host_read_data = {row_ready, 6'd0, row_chip, 8'd0, row_phase};
 
   // JOB START
-  assign job_start_blocked = row_tail || entry_tail || host_write_grant || (read_sweep && (pointer == candidate_channel)) || (row_sweep && (row_channel == candidate_channel));
+  assign job_start_blocked = row_tail || entry_tail || host_write_grant || candidate_renewed || (read_sweep && (pointer == candidate_channel)) || (row_sweep && (row_channel == candidate_channel));
   assign job_start = !job_busy && candidate_valid && ready_indexed[candidate_channel] && !job_start_blocked;
   assign chip_previous = (job_chip == 9'd0) ? LAST_CHIP : job_chip - 9'd1;
   assign chip_second = (job_chip < 9'd2) ? job_chip + 9'd509 : job_chip - 9'd2;
@@ -614,7 +636,13 @@
   end
 
   // HOLDING BANK
+  // A code-phase write drops every chip of its channel that the history has
+  // not taken: a waiting one (ready), the tap array's and the holding
+  // bank's. The tap array still finishes a dropped job, but its sums do not
+  // enter the holding bank.
   assign transfer = sums_ready && !sums_valid;
+  assign job_write = host_write_grant && (table_host_channel == job_channel);
+  assign bank_write = host_write_grant && (table_host_channel == sums_channel);
 
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -627,12 +655,44 @@
         sums_ready <= 1'b0;
       end
       if (transfer) begin
-        sums_valid <= 1'b1;
-      end else if (sums_taken) begin
+        sums_valid <= !(job_dropped || job_write);
+      end else if (sums_taken || bank_write) begin
         sums_valid <= 1'b0;
       end
     end
   end
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      job_dropped <= 1'b0;
+    end else if (job_start) begin
+      job_dropped <= 1'b0;
+    end else if (job_busy && job_write) begin
+      job_dropped <= 1'b1;
+    end
+  end
+
+  // SWEEP AFTER JOB START
+  // sums_swept tells the history that a sweep has ended since the holding
+  // bank's job started. That sweep has applied any adjustment due at the
+  // job's chip, so the loop engine's next adjustment cannot replace it.
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      job_swept <= 1'b0;
+      sums_swept <= 1'b0;
+    end else begin
+      if (job_start) begin
+        job_swept <= 1'b0;
+      end else if (row_tail) begin
+        job_swept <= 1'b1;
+      end
+      if (transfer) begin
+        sums_swept <= job_swept || row_tail;
+      end else if (row_tail) begin
+        sums_swept <= 1'b1;
+      end
+    end
+  end
 
   clock_gate u_bank_gate (
     .clk(clk),
--- a/rtl/history.v
+++ b/rtl/history.v
@@ -7,6 +7,7 @@
   input  wire                 test_enable,
   input  wire [10:0]          int_count,
   input  wire                 sums_valid,
+  input  wire                 sums_swept,
   input  wire [6:0]           sums_channel,
   input  wire [8:0]           sums_chip,
   input  wire [TAPS*40-1:0]   sums_data,
@@ -97,7 +98,9 @@
   assign host_access = (host_phase == HOST_ACCESS);
   assign bank_free = (state == STATE_IDLE) | (state == STATE_KALMAN);
   assign host_start = (host_phase == HOST_IDLE) & host_request & bank_free;
-  assign job_start = (state == STATE_IDLE) & sums_valid & (host_phase == HOST_IDLE) & ~host_request;
+  // A job is taken only once a sweep has ended since it started. A job
+  // lasts longer than a frame, so this waits only while the frames stop.
+  assign job_start = (state == STATE_IDLE) & sums_valid & sums_swept & (host_phase == HOST_IDLE) & ~host_request;
 
   assign step_advance = (state == STATE_ACCESS) & ((step != 6'd0) | state_grant);
   assign next_step = step + 6'd1;
--- a/rtl/loop_engine.v
+++ b/rtl/loop_engine.v
@@ -115,6 +115,8 @@
 
   wire [31:0] tap_i;
   wire [31:0] tap_q;
+  wire [31:0] prompt_lower;            // min(I, Q)
+  wire [31:0] prompt_upper;            // max(~I, Q)
   wire [32:0] magnitude;
   wire [31:0] shifted_error;
   wire [15:0] limited_error;
@@ -124,6 +126,8 @@
 
   assign tap_i = tap_read_data[31:0];
   assign tap_q = tap_read_data[63:32];
+  assign prompt_lower = ($signed(tap_i) < $signed(tap_q)) ? tap_i : tap_q;
+  assign prompt_upper = ($signed(~tap_i) > $signed(tap_q)) ? ~tap_i : tap_q;
   assign magnitude = {1'b0, larger} + {2'b00, smaller_half};
 
   assign shifted_error = $signed(phase_error) >>> pll_shift;
@@ -165,8 +169,19 @@
       end
 
       // carrier phase error of the prompt tap
+      // The carrier carries no data, so the error must have one stable
+      // point. Beyond a quarter turn it is the larger of |I| and |Q| with
+      // the sign of Q, at least 0.7 of the amplitude, so the loop is pulled
+      // back from any start and a carrier offset cannot hold it there. ~I
+      // stands for -I because it never overflows.
       if (tap_read_valid && (step == STEP_PROMPT_DATA)) begin
-        phase_error <= tap_i[31] ? 32'd0 - tap_q : tap_q;
+        if (!tap_i[31]) begin
+          phase_error <= tap_q;
+        end else if (tap_q[31]) begin
+          phase_error <= prompt_lower;
+        end else begin
+          phase_error <= prompt_upper;
+        end
       end
       if (step == STEP_LATE_DATA + 4'd1) begin
         phase_gain <= product;
--- a/rtl/usbl_core.v
+++ b/rtl/usbl_core.v
@@ -103,6 +103,7 @@
 
   // HOLDING BANK
   wire                 sums_valid;
+  wire                 sums_swept;
   wire [6:0]           sums_channel;
   wire [8:0]           sums_chip;
   wire [SUMS_BITS-1:0] sums_data;
@@ -207,6 +208,7 @@
   adc_rx u_adc_rx (
     .clk(clk_adc),
     .rst_n(rst_adc_n),
+    .rst_por_n(rst_adc_por_n),
     .adc_data(adc_data),
     .gain(gain),
     .adc_cnv(adc_cnv),
@@ -308,6 +310,7 @@
     .adjust_delta(adjust_delta),
     .adjust_tag(adjust_tag),
     .sums_valid(sums_valid),
+    .sums_swept(sums_swept),
     .sums_channel(sums_channel),
     .sums_chip(sums_chip),
     .sums_data(sums_data),
@@ -326,6 +329,7 @@
     .test_enable(scan_en_b),
     .int_count(int_count),
     .sums_valid(sums_valid),
+    .sums_swept(sums_swept),
     .sums_channel(sums_channel),
     .sums_chip(sums_chip),
     .sums_data(sums_data),
