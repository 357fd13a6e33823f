--- a/rtl/eq_region.sv
+++ b/rtl/eq_region.sv
@@ -19,7 +19,7 @@
   localparam logic [7:0]  LAST_ADDRESS   = 8'hff;
   localparam logic [3:0]  READOUT_WORDS  = 4'd8;
   localparam logic [3:0]  READOUT_CYCLES = 4'd9;
-  localparam logic [31:0] CENTRE_TAP     = {16'd2048, 16'd0};
+  localparam logic [31:0] CENTRE_TAP     = {16'd4096, 16'd0};
 
   typedef enum logic [2:0] {
     IDLE,
--- a/rtl/garonne_pkg.sv
+++ b/rtl/garonne_pkg.sv
@@ -21,8 +21,8 @@
 
   localparam logic [31:0] ID_VALUE = 32'h0053_4943;
 
-  // release 1.1
-  localparam logic [31:0] VERSION_VALUE = 32'h0000_0101;
+  // release of the block
+  localparam logic [31:0] VERSION_VALUE = 32'h0000_0102;
 
   // settings as held by the shadows on clk_dsp
   typedef struct packed {
