diff --git a/rtl/kkr.sv b/rtl/kkr.sv
--- a/rtl/kkr.sv
+++ b/rtl/kkr.sv
@@ -331,15 +331,19 @@
   );
 
   kkr_sram u_mem_kernel (
-    .clk   (clk),
-    .ce    (kernel_ce),
-    .we    (kernel_we),
-    .addr  (kernel_addr),
-    .wdata (kernel_wdata),
-    .rdata (kernel_rdata)
+    .clk     (clk),
+    .rst     (rst),
+    .scan_en (scan_en),
+    .ce      (kernel_ce),
+    .we      (kernel_we),
+    .addr    (kernel_addr),
+    .wdata   (kernel_wdata),
+    .rdata   (kernel_rdata)
   );
 
-  kkr_bank u_bank_fa0 (
+  kkr_bank #(
+    .GATED (1'b1)
+  ) u_bank_fa0 (
     .clk       (clk),
     .rst       (rst),
     .scan_en   (scan_en),
@@ -356,15 +360,19 @@
   );
 
   kkr_sram u_mem_fa0 (
-    .clk   (clk),
-    .ce    (fa0_ce),
-    .we    (fa0_we),
-    .addr  (fa0_addr),
-    .wdata (fa0_wdata),
-    .rdata (fa0_rdata)
+    .clk     (clk),
+    .rst     (rst),
+    .scan_en (scan_en),
+    .ce      (fa0_ce),
+    .we      (fa0_we),
+    .addr    (fa0_addr),
+    .wdata   (fa0_wdata),
+    .rdata   (fa0_rdata)
   );
 
-  kkr_bank u_bank_fa1 (
+  kkr_bank #(
+    .GATED (1'b1)
+  ) u_bank_fa1 (
     .clk       (clk),
     .rst       (rst),
     .scan_en   (scan_en),
@@ -381,15 +389,19 @@
   );
 
   kkr_sram u_mem_fa1 (
-    .clk   (clk),
-    .ce    (fa1_ce),
-    .we    (fa1_we),
-    .addr  (fa1_addr),
-    .wdata (fa1_wdata),
-    .rdata (fa1_rdata)
+    .clk     (clk),
+    .rst     (rst),
+    .scan_en (scan_en),
+    .ce      (fa1_ce),
+    .we      (fa1_we),
+    .addr    (fa1_addr),
+    .wdata   (fa1_wdata),
+    .rdata   (fa1_rdata)
   );
 
-  kkr_bank u_bank_fb0 (
+  kkr_bank #(
+    .GATED (1'b1)
+  ) u_bank_fb0 (
     .clk       (clk),
     .rst       (rst),
     .scan_en   (scan_en),
@@ -406,15 +418,19 @@
   );
 
   kkr_sram u_mem_fb0 (
-    .clk   (clk),
-    .ce    (fb0_ce),
-    .we    (fb0_we),
-    .addr  (fb0_addr),
-    .wdata (fb0_wdata),
-    .rdata (fb0_rdata)
+    .clk     (clk),
+    .rst     (rst),
+    .scan_en (scan_en),
+    .ce      (fb0_ce),
+    .we      (fb0_we),
+    .addr    (fb0_addr),
+    .wdata   (fb0_wdata),
+    .rdata   (fb0_rdata)
   );
 
-  kkr_bank u_bank_fb1 (
+  kkr_bank #(
+    .GATED (1'b1)
+  ) u_bank_fb1 (
     .clk       (clk),
     .rst       (rst),
     .scan_en   (scan_en),
@@ -431,16 +447,20 @@
   );
 
   kkr_sram u_mem_fb1 (
-    .clk   (clk),
-    .ce    (fb1_ce),
-    .we    (fb1_we),
-    .addr  (fb1_addr),
-    .wdata (fb1_wdata),
-    .rdata (fb1_rdata)
+    .clk     (clk),
+    .rst     (rst),
+    .scan_en (scan_en),
+    .ce      (fb1_ce),
+    .we      (fb1_we),
+    .addr    (fb1_addr),
+    .wdata   (fb1_wdata),
+    .rdata   (fb1_rdata)
   );
 
   // Intake: frame writes, then pass 1 reads
-  kkr_bank u_bank_intake (
+  kkr_bank #(
+    .GATED (1'b1)
+  ) u_bank_intake (
     .clk       (clk),
     .rst       (rst),
     .scan_en   (scan_en),
@@ -457,12 +477,14 @@
   );
 
   kkr_sram u_mem_intake (
-    .clk   (clk),
-    .ce    (intake_ce),
-    .we    (intake_mem_we),
-    .addr  (intake_addr),
-    .wdata (intake_mem_wdata),
-    .rdata (intake_rdata)
+    .clk     (clk),
+    .rst     (rst),
+    .scan_en (scan_en),
+    .ce      (intake_ce),
+    .we      (intake_mem_we),
+    .addr    (intake_addr),
+    .wdata   (intake_mem_wdata),
+    .rdata   (intake_rdata)
   );
 
   // -------------------------------------------------------------------------
diff --git a/rtl/kkr_sram.sv b/rtl/kkr_sram.sv
--- a/rtl/kkr_sram.sv
+++ b/rtl/kkr_sram.sv
@@ -4,6 +4,8 @@
 
 module kkr_sram (
   input  logic         clk,
+  input  logic         rst,
+  input  logic         scan_en,
   input  logic         ce,
   input  logic         we,
   input  logic [7:0]   addr,
@@ -11,8 +13,20 @@
   output logic [255:0] rdata
 );
 
+  logic macro_clk;
+
+  // The macro draws its clock-pin energy on every edge, so its clock runs
+  // only in the cycles that access it. Every access arrives on the bank
+  // port's registered ce, and the gate stays open in reset.
+  kkr_icg u_icg (
+    .clk         (clk),
+    .enable      (ce | rst),
+    .test_enable (scan_en),
+    .gclk        (macro_clk)
+  );
+
   fakeram7_256x256 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
