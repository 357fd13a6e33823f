--- a/rtl/fe_fifo.sv
+++ b/rtl/fe_fifo.sv
@@ -77,9 +77,14 @@
   logic [POINTER_BITS-1:0] write_count_next;
   logic [POINTER_BITS-1:0] write_gray_next;
   logic                    full;
+  logic                    dropping;
+  logic                    set_start;
   logic                    push;
 
-  assign push = in_valid && !full;
+  // a word lost at a full FIFO breaks its set, so words are dropped up to the next channel 0 that
+  // finds room, and the read side ends the partial set there as a restart
+  assign set_start = in_data[35:32] == 4'd0;
+  assign push = in_valid && !full && (!dropping || set_start);
   assign write_count_next = write_count + POINTER_BITS'(push);
   assign write_gray_next = gray(write_count_next);
 
@@ -88,14 +93,21 @@
       write_count <= '0;
       write_gray <= '0;
       full <= 1'b0;
+      dropping <= 1'b0;
     end else if (!dsp_running) begin
       write_count <= '0;
       write_gray <= '0;
       full <= 1'b0;
+      dropping <= 1'b0;
     end else begin
       write_count <= write_count_next;
       write_gray <= write_gray_next;
       full <= write_gray_next == {~read_gray_fe[4:3], read_gray_fe[2:0]};
+      if (in_valid && full) begin
+        dropping <= 1'b1;
+      end else if (push) begin
+        dropping <= 1'b0;
+      end
     end
   end
 
--- a/rtl/garonne_pkg.sv
+++ b/rtl/garonne_pkg.sv
@@ -22,7 +22,7 @@
   localparam logic [31:0] ID_VALUE = 32'h0053_4943;
 
   // release of the block
-  localparam logic [31:0] VERSION_VALUE = 32'h0000_0102;
+  localparam logic [31:0] VERSION_VALUE = 32'h0000_0103;
 
   // settings as held by the shadows on clk_dsp
   typedef struct packed {
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -310,6 +310,8 @@
   assign boundary = (state == IDLE || state == WAIT_SETTINGS) && !eq_busy;
 
   // pipeline tags, one per issued row, shifted every cycle
+  // every stage takes the update's values from its tag or at issue, never from the coordinate,
+  // which the next update's fetch replaces one cycle after the last row is issued
   typedef enum logic [2:0] {
     NONE,
     TAG_REFERENCE,
@@ -324,6 +326,7 @@
     logic [7:0] k;
     logic [1:0] select;
     logic       last;
+    logic       conjugate;
   } tag_t;
 
   tag_t tag [1:6];
@@ -333,7 +336,7 @@
   assign row_index = 8'(count - 10'(candidates) - 10'd1);
 
   always_comb begin
-    issue = '{op: NONE, k: '0, select: '0, last: 1'b0};
+    issue = '{op: NONE, k: '0, select: '0, last: 1'b0, conjugate: 1'b0};
     case (state)
       REFERENCE: begin
         if (!count[0] && count <= 10'd510) begin
@@ -364,6 +367,7 @@
           issue.k = row_index;
           issue.select = {1'b0, pass[0]};
           issue.last = row_index == 8'd255;
+          issue.conjugate = row_index >= coordinate;
         end
       end
       default: begin
@@ -374,7 +378,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       for (int i = 1; i < 7; i++) begin
-        tag[i] <= '{op: NONE, k: '0, select: '0, last: 1'b0};
+        tag[i] <= '{op: NONE, k: '0, select: '0, last: 1'b0, conjugate: 1'b0};
       end
     end else begin
       tag[1] <= issue;
@@ -388,12 +392,14 @@
   logic [7:0] distance;
   logic [7:0] clear_address;
   logic       clearing;
+  logic       last_row_issue;
   logic       last_row_read;
   logic       last_row_write;
 
   assign distance = (issue.k >= coordinate) ? issue.k - coordinate : coordinate - issue.k;
   assign clearing = state == CLEAR;
   assign clear_address = count[7:0];
+  assign last_row_issue = issue.op == TAG_ROW && issue.last;
   assign last_row_read = tag[1].op == TAG_ROW && tag[1].last;
   assign last_row_write = tag[4].op == TAG_ROW && tag[4].last;
 
@@ -448,11 +454,13 @@
           end
         end
       end
+    end else if (last_row_issue) begin
+      // address of tap p taken at issue, read a cycle later
+      tap_address_load = 1'b1;
+      tap0_addr = {issue.select[0], coordinate};
+      tap1_addr = {issue.select[0], coordinate};
     end else if (last_row_read) begin
       tap_enable = 2'b11;
-      tap_address_load = 1'b1;
-      tap0_addr = {tag[1].select[0], coordinate};
-      tap1_addr = {tag[1].select[0], coordinate};
     end else if (last_row_write) begin
       tap_enable = 2'b11;
       tap_write = 1'b1;
@@ -529,7 +537,7 @@
   end
 
   assign lane_column = tag[3].op == TAG_ROW;
-  assign lane_conjugate = tag[3].k >= coordinate;
+  assign lane_conjugate = tag[3].conjugate;
   assign fetch = issue.op == TAG_FETCH;
   assign fetch_group = issue.select[0];
   assign fetched = tag[3].op == TAG_FETCH;
