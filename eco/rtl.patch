--- a/rtl/attr_pkg.sv
+++ b/rtl/attr_pkg.sv
@@ -26,6 +26,6 @@
   // revision
   // The base-layer revision counts new mask sets. The metal revision is the value that the revision cells are wired to, and a metal-only change moves it.
   localparam logic [7:0] BASE_REVISION = 8'd1;
-  localparam logic [7:0] METAL_REVISION = 8'd0;
+  localparam logic [7:0] METAL_REVISION = 8'd1;
 
 endpackage
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -297,12 +297,18 @@
   // A slice end in the same cycle as a clearing write leaves the bit set.
   logic irq_status_q;
   logic irq_enable_q;
+  logic error_enable_q;
   logic irq_level_q;
+  logic start_error;
+
+  // The start error is a level, cleared through STATUS[9:8] alone.
+  assign start_error = ignored_q | rejected_q;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       irq_status_q <= 1'b0;
       irq_enable_q <= 1'b0;
+      error_enable_q <= 1'b0;
       irq_level_q <= 1'b0;
     end
     else begin
@@ -314,8 +320,9 @@
       end
       if (write_irq_enable) begin
         irq_enable_q <= command_wdata_q[0];
+        error_enable_q <= command_wdata_q[1];
       end
-      irq_level_q <= irq_status_q & irq_enable_q;
+      irq_level_q <= (irq_status_q & irq_enable_q) | (start_error & error_enable_q);
     end
   end
 
@@ -354,8 +361,8 @@
       ADDR_BASE:       read_word = {28'd0, base_q};
       ADDR_THRESHOLD:  read_word = {22'd0, threshold_q};
       ADDR_STATUS:     read_word = status_word;
-      ADDR_IRQ_STATUS: read_word = {31'd0, irq_status_q};
-      ADDR_IRQ_ENABLE: read_word = {31'd0, irq_enable_q};
+      ADDR_IRQ_STATUS: read_word = {30'd0, start_error, irq_status_q};
+      ADDR_IRQ_ENABLE: read_word = {30'd0, error_enable_q, irq_enable_q};
       ADDR_SLICES:     read_word = {16'd0, slices_q};
       ADDR_REVISION:   read_word = {16'd0, BASE_REVISION, metal_revision};
       default:         read_word = 32'd0;
