--- a/rtl/elr_correlator.sv
+++ b/rtl/elr_correlator.sv
@@ -4,6 +4,7 @@
 (
   input  logic                                 clk,
   input  logic                                 rst_n,
+  input  logic                                 scan_mode,
   input  logic                                 scan_en,
 
   // STACKER SLICES
@@ -313,6 +314,7 @@
 
   elr_sram_256x32 u_kernel_ram (
     .clk       (clk),
+    .scan_mode (scan_mode),
     .enable    (kernel_enable_q),
     .write     (kernel_write_q),
     .address   (kernel_address_q),
--- a/rtl/elr_cross_rate.sv
+++ b/rtl/elr_cross_rate.sv
@@ -4,6 +4,7 @@
 (
   input  logic                                   clk,
   input  logic                                   rst_n,
+  input  logic                                   scan_mode,
   input  logic                                   scan_en,
   input  logic                                   port_valid,
   output logic                                   blank_window,      // the next sample lies in a blank window
@@ -36,6 +37,7 @@
     elr_interferer u_interferer (
       .clk              (clk),
       .rst_n            (rst_n),
+      .scan_mode        (scan_mode),
       .scan_en          (scan_en),
       .port_valid       (port_valid),
       .shadow           (interferer_shadow[i]),
--- a/rtl/elr_interferer.sv
+++ b/rtl/elr_interferer.sv
@@ -5,6 +5,7 @@
 (
   input  logic                 clk,
   input  logic                 rst_n,
+  input  logic                 scan_mode,
   input  logic                 scan_en,
   input  logic                 port_valid,         // a sample is accepted
   input  interferer_settings_t shadow,
@@ -257,6 +258,7 @@
 
   elr_sram_256x32 u_replica_ram (
     .clk       (clk),
+    .scan_mode (scan_mode),
     .enable    (ram_enable),
     .write     (ram_write),
     .address   (ram_address),
--- a/rtl/elr_sram_256x32.sv
+++ b/rtl/elr_sram_256x32.sv
@@ -1,6 +1,7 @@
 // Single-port 256x32 replica and kernel memory on the kit's SRAM macro.
 module elr_sram_256x32 (
   input  logic        clk,
+  input  logic        scan_mode,
   input  logic        enable,
   input  logic        write,
   input  logic [7:0]  address,
@@ -8,6 +9,16 @@
   output logic [31:0] read_data
 );
 
+  // TEST BYPASS
+  // In scan mode the read data is a function of the macro's inputs, so that
+  // the registers behind the macro capture a known word and the logic in
+  // front of it is observed.
+  logic [31:0] macro_read_data;
+  logic [31:0] bypass_word;
+
+  assign bypass_word = write_data ^ {{22{1'b0}}, write, enable, address};
+  assign read_data = scan_mode ? bypass_word : macro_read_data;
+
   RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
     .A_CLK      (clk),
     .A_MEN      (enable),
@@ -16,7 +27,7 @@
     .A_ADDR     (address),
     .A_DIN      (write_data),
     .A_DLY      (1'b1),
-    .A_DOUT     (read_data),
+    .A_DOUT     (macro_read_data),
     .A_BM       ({32{1'b1}}),
     .A_BIST_CLK (1'b0),
     .A_BIST_EN  (1'b0),
--- a/rtl/elr_sram_256x64.sv
+++ b/rtl/elr_sram_256x64.sv
@@ -1,6 +1,7 @@
 // Single-port 256x64 window memory on the kit's SRAM macro.
 module elr_sram_256x64 (
   input  logic        clk,
+  input  logic        scan_mode,
   input  logic        enable,
   input  logic        write,
   input  logic [7:0]  address,
@@ -8,6 +9,16 @@
   output logic [63:0] read_data
 );
 
+  // TEST BYPASS
+  // In scan mode the read data is a function of the macro's inputs, so that
+  // the registers behind the macro capture a known word and the logic in
+  // front of it is observed.
+  logic [63:0] macro_read_data;
+  logic [63:0] bypass_word;
+
+  assign bypass_word = write_data ^ {{54{1'b0}}, write, enable, address};
+  assign read_data = scan_mode ? bypass_word : macro_read_data;
+
   RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
     .A_CLK      (clk),
     .A_MEN      (enable),
@@ -16,7 +27,7 @@
     .A_ADDR     (address),
     .A_DIN      (write_data),
     .A_DLY      (1'b1),
-    .A_DOUT     (read_data),
+    .A_DOUT     (macro_read_data),
     .A_BM       ({64{1'b1}}),
     .A_BIST_CLK (1'b0),
     .A_BIST_EN  (1'b0),
--- a/rtl/elr_stacker_slice.sv
+++ b/rtl/elr_stacker_slice.sv
@@ -4,6 +4,7 @@
 (
   input  logic              clk,
   input  logic              rst_n,
+  input  logic              scan_mode,
   input  logic              scan_en,
 
   // CLEANED SAMPLES
@@ -441,6 +442,7 @@
 
   elr_sram_256x64 u_window_ram (
     .clk       (clk),
+    .scan_mode (scan_mode),
     .enable    (ram_enable),
     .write     (ram_write),
     .address   (ram_address),
--- a/rtl/raglan_elr.sv
+++ b/rtl/raglan_elr.sv
@@ -223,6 +223,7 @@
   elr_cross_rate u_cross_rate (
     .clk              (clk),
     .rst_n            (core_rst_n),
+    .scan_mode        (scan_mode),
     .scan_en          (scan_en),
     .port_valid       (port_valid),
     .blank_window     (blank_window),
@@ -258,6 +259,7 @@
     elr_stacker_slice u_stacker_slice (
       .clk            (clk),
       .rst_n          (core_rst_n),
+      .scan_mode      (scan_mode),
       .scan_en        (scan_en),
       .clean_valid    (clean_valid),
       .clean_sample   (clean_sample),
@@ -294,6 +296,7 @@
   elr_correlator u_correlator (
     .clk              (clk),
     .rst_n            (core_rst_n),
+    .scan_mode        (scan_mode),
     .scan_en          (scan_en),
     .update_request   (update_request),
     .station_settings (active_settings),
