--- a/rtl/control.v
+++ b/rtl/control.v
@@ -97,6 +97,11 @@
   localparam [4:0] ADDRESS_BUSY_CYCLES  = 5'h16;
   localparam [4:0] ADDRESS_SCRATCH      = 5'h17;
 
+  // Release 1.1 registers, decoded on the whole word address
+  localparam [14:0] ADDRESS_REVISION  = 15'h0018;
+  localparam [14:0] ADDRESS_SYNC_CTRL = 15'h0019;
+  localparam [31:0] REVISION_VALUE    = 32'h00010001;
+
   // SPI REQUEST CROSSING
   wire toggle_sync;
   reg  toggle_seen;                // edge register
@@ -555,6 +560,8 @@
   wire sync_level;
   reg  sync_previous;
   wire sync_edge;
+  wire sync_ctrl_write;
+  reg  sync_falling;               // SYNC_CTRL[0]
 
   // Reset by rst_n alone, so a soft reset with sync_in high makes no edge
   sync_2ff u_sync_in (
@@ -572,7 +579,18 @@
     end
   end
 
-  assign sync_edge = sync_level & ~sync_previous;
+  assign sync_ctrl_write = execute & request_write & (request_address == ADDRESS_SYNC_CTRL);
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      sync_falling <= 1'b0;
+    end else if (sync_ctrl_write) begin
+      sync_falling <= request_data[0];
+    end
+  end
+
+  // A change of polarity while sync_in is steady makes no edge
+  assign sync_edge = sync_falling ? (~sync_level & sync_previous) : (sync_level & ~sync_previous);
 
   // STATUS
   reg  [4:0] status;
@@ -669,6 +687,7 @@
   wire        table_read_done;
   wire        read_done;
   reg  [31:0] read_result;
+  wire [31:0] added_read_data;
 
   assign read_now = execute & ~request_write & ~hit_code & ~hit_table & ~(hit_window & ~high_word);
   assign code_read_done = code_host_request & code_host_done & ~request_write;
@@ -694,6 +713,12 @@
     end
   end
 
+  // REVISION and SYNC_CTRL lie outside the register block, where read_result
+  // is zero, so their words are ORed in after it. This keeps the change to the
+  // released netlist at the read data inputs.
+  assign added_read_data = ((request_address == ADDRESS_REVISION) ? REVISION_VALUE : 32'd0)
+                         | ((request_address == ADDRESS_SYNC_CTRL) ? {31'd0, sync_falling} : 32'd0);
+
   clock_gate u_clock_gate_read_data (
     .clk(clk),
     .enable(read_done),
@@ -705,7 +730,7 @@
     if (!rst_n) begin
       spi_read_data <= 32'd0;
     end else begin
-      spi_read_data <= read_result;
+      spi_read_data <= read_result | added_read_data;
     end
   end
 
