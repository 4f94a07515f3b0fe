--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -54,7 +54,7 @@
   input  logic        ping_dropped
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5A5F_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5A5F_0002;
 
   localparam logic [9:0] WORD_ID          = 10'h000;
   localparam logic [9:0] WORD_CTRL        = 10'h001;
@@ -107,6 +107,7 @@
   logic [15:0] frame_count;
   logic [15:0] drop_count;
   logic [1:0]  irq_clear;
+  logic        drop_clear;
 
   // Handshakes
   assign aw_taken = cfg_awvalid && cfg_awready;
@@ -200,6 +201,9 @@
 
   assign irq_clear = (write_now && write_word == WORD_IRQ_STATUS) ? (write_data[1:0] & byte_mask[1:0]) : 2'b00;
 
+  // Any write to DROP_COUNT clears it, whatever its strobes.
+  assign drop_clear = write_now && write_word == WORD_DROP_COUNT;
+
   // Read/write registers
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -268,7 +272,8 @@
   end
 
   // Interrupt status and counters
-  // An event wins over a clear of the same bit in the same cycle.
+  // An event wins over a clear of the same bit in the same cycle, and a drop in the cycle of a
+  // DROP_COUNT write leaves the count at 1.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       irq_status  <= '0;
@@ -282,7 +287,9 @@
         frame_count <= frame_count + 16'd1;
       end
 
-      if (ping_dropped_sampled) begin
+      if (drop_clear) begin
+        drop_count <= {15'd0, ping_dropped_sampled};
+      end else if (ping_dropped_sampled) begin
         drop_count <= drop_count + 16'd1;
       end
 
