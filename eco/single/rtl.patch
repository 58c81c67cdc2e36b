diff --git a/rtl/kkr.sv b/rtl/kkr.sv
--- a/rtl/kkr.sv
+++ b/rtl/kkr.sv
@@ -76,6 +76,8 @@ module kkr #(
   logic         creq_err;
   logic         irq_level;
   logic         ctrl_enable;
+  logic         frame_admit;
+  logic         single_clear;
   logic [11:0]  dark;
   logic         bg_we;
   logic [5:0]   bg_index;
@@ -130,6 +132,8 @@ module kkr #(
     .creq_rdata  (creq_rdata),
     .creq_err    (creq_err),
     .ctrl_enable (ctrl_enable),
+    .frame_admit (frame_admit),
+    .single_clear (single_clear),
     .dark        (dark),
     .bg_we       (bg_we),
     .bg_index    (bg_index),
@@ -168,11 +172,13 @@ module kkr #(
     .pix_sol     (pix_sol),
     .pix_data    (pix_data),
     .ctrl_enable (ctrl_enable),
+    .enable_clear (single_clear),
     .dark        (dark),
     .bg_we       (bg_we),
     .bg_index    (bg_index),
     .bg_wdata    (bg_wdata),
     .bg_rdata    (bg_rdata),
+    .frame_admit (frame_admit),
     .mem_we      (intake_we),
     .mem_addr    (intake_waddr),
     .mem_wdata   (intake_wdata),
diff --git a/rtl/kkr_intake.sv b/rtl/kkr_intake.sv
--- a/rtl/kkr_intake.sv
+++ b/rtl/kkr_intake.sv
@@ -17,6 +17,7 @@ module kkr_intake
   input  logic [11:0]  pix_data,
 
   input  logic         ctrl_enable,
+  input  logic         enable_clear,
   input  logic [11:0]  dark,
 
   input  logic         bg_we,
@@ -28,6 +29,7 @@ module kkr_intake
   output logic [7:0]   mem_addr,
   output logic [255:0] mem_wdata,
 
+  output logic         frame_admit,
   output logic         commit,
   output logic         intake_open,
   output logic         ev_dropped,
@@ -205,7 +207,7 @@ module kkr_intake
       port_valid  <= pix_valid;
       port_sof    <= pix_sof;
       port_sol    <= pix_sol;
-      port_enable <= ctrl_enable;
+      port_enable <= ctrl_enable && !enable_clear;
     end
   end
 
@@ -301,6 +303,7 @@ module kkr_intake
     end
   end
 
+  assign frame_admit = admit;
   assign commit      = commit_now;
   assign intake_open = receiving_next;
 
diff --git a/rtl/kkr_regs.sv b/rtl/kkr_regs.sv
--- a/rtl/kkr_regs.sv
+++ b/rtl/kkr_regs.sv
@@ -18,6 +18,8 @@ module kkr_regs #(
   output logic         creq_err,
 
   output logic         ctrl_enable,
+  input  logic         frame_admit,
+  output logic         single_clear,
   output logic [11:0]  dark,
 
   output logic         bg_we,
@@ -99,16 +101,31 @@ module kkr_regs #(
   // ---------------------------------------------------------------------------
 
   logic [2:0] irq_enable;
+  logic       ctrl_single;
+  logic       ctrl_write;
+
+  // In single-frame mode an admitted frame clears ENABLE, here and in the
+  // intake's copy. A CTRL write in the same cycle wins.
+  assign ctrl_write   = write_enable && hit_register && (word == ADDR_CTRL);
+  assign single_clear = ctrl_single && frame_admit;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       ctrl_enable <= 1'b0;
+      ctrl_single <= 1'b0;
+    end else if (ctrl_write) begin
+      ctrl_enable <= creq_wdata[0];
+      ctrl_single <= creq_wdata[1];
+    end else if (single_clear) begin
+      ctrl_enable <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
       irq_enable  <= 3'd0;
       dark        <= 12'd0;
     end else if (write_enable && hit_register) begin
-      if (word == ADDR_CTRL) begin
-        ctrl_enable <= creq_wdata[0];
-      end
       if (word == ADDR_IRQ_ENABLE) begin
         irq_enable <= creq_wdata[2:0];
       end
@@ -177,7 +194,7 @@ module kkr_regs #(
     end else begin
       case (word)
         ADDR_ID          : register_data = ID_VALUE;
-        ADDR_CTRL        : register_data = {31'd0, ctrl_enable};
+        ADDR_CTRL        : register_data = {30'd0, ctrl_single, ctrl_enable};
         ADDR_STATUS      : register_data = {29'd0, engine_busy, intake_open, idle};
         ADDR_IRQ_STATUS  : register_data = {29'd0, irq_status};
         ADDR_IRQ_ENABLE  : register_data = {29'd0, irq_enable};
