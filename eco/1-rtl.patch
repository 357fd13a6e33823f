diff -ruN a/rtl/garonne_pkg.sv b/rtl/garonne_pkg.sv
--- a/rtl/garonne_pkg.sv
+++ b/rtl/garonne_pkg.sv
@@ -7,14 +7,23 @@
   localparam logic [7:0] ADDR_LAG_FLOOR    = 8'h03;
   localparam logic [7:0] ADDR_RATE         = 8'h04;
   localparam logic [7:0] ADDR_EQ           = 8'h05;
+  localparam logic [7:0] ADDR_CLEAR        = 8'h06;
   localparam logic [7:0] ADDR_SETS         = 8'h10;
   localparam logic [7:0] ADDR_DROPPED_SETS = 8'h11;
   localparam logic [7:0] ADDR_DROPPED_SYMS = 8'h12;
   localparam logic [7:0] ADDR_CYCLES       = 8'h13;
   localparam logic [7:0] ADDR_STATUS       = 8'h14;
+  localparam logic [7:0] ADDR_VERSION      = 8'h15;
+  localparam logic [7:0] ADDR_SETS_CLEARED         = 8'h18;
+  localparam logic [7:0] ADDR_DROPPED_SETS_CLEARED = 8'h19;
+  localparam logic [7:0] ADDR_DROPPED_SYMS_CLEARED = 8'h1A;
+  localparam logic [7:0] ADDR_CYCLES_CLEARED       = 8'h1B;
 
   localparam logic [31:0] ID_VALUE = 32'h0053_4943;
 
+  // release 1.1
+  localparam logic [31:0] VERSION_VALUE = 32'h0000_0101;
+
   // settings as held by the shadows on clk_dsp
   typedef struct packed {
     logic        cancel_en;
@@ -45,8 +54,22 @@
     eq_mu_shift:  4'd7
   };
 
+  // clear requests on reg_wdata[3:0] of a CLEAR write
+  localparam int CLEAR_SETS            = 0;
+  localparam int CLEAR_DROPPED_SETS    = 1;
+  localparam int CLEAR_DROPPED_SYMBOLS = 2;
+  localparam int CLEAR_CYCLES          = 3;
+
+  // offered register set, with the clear requests above the settings
+  typedef struct packed {
+    logic [3:0] clear;
+    settings_t  settings;
+  } offer_t;
+
   // status snapshot, counted on clk_dsp
+  // clears lies above the 1.0 fields, so their bit positions are kept
   typedef struct packed {
+    logic [1:0]  clears;
     logic [15:0] sets;
     logic [15:0] dropped_sets;
     logic [15:0] dropped_symbols;
@@ -55,6 +78,14 @@
     logic        clear_done;
   } status_t;
 
+  // counter values taken from the snapshot of the last transfer that cleared them
+  typedef struct packed {
+    logic [15:0] sets;
+    logic [15:0] dropped_sets;
+    logic [15:0] dropped_symbols;
+    logic [12:0] cycles_max;
+  } cleared_t;
+
   localparam int CHANNELS   = 9;
   localparam int HYDROPHONES = 8;
   localparam int TAPS       = 256;
diff -ruN a/rtl/garonne_sic.sv b/rtl/garonne_sic.sv
--- a/rtl/garonne_sic.sv
+++ b/rtl/garonne_sic.sv
@@ -80,6 +80,9 @@
   logic      settings_pending;
   logic      settings_load;
   logic      boundary;
+  logic [3:0] clear_write;
+  cleared_t  cleared;
+  logic [3:0] counter_clear;
 
   reg_port u_reg_port (
     .clk_reg        (clk_reg),
@@ -93,7 +96,9 @@
     .settings       (settings_reg),
     .settings_write (settings_write),
     .status         (status_reg),
-    .pending        (settings_pending)
+    .pending        (settings_pending),
+    .clear_write    (clear_write),
+    .cleared        (cleared)
   );
 
   settings_crossing u_settings (
@@ -103,12 +108,15 @@
     .settings_write (settings_write),
     .status_reg     (status_reg),
     .pending        (settings_pending),
+    .clear_write    (clear_write),
+    .cleared        (cleared),
     .clk_dsp        (clk_dsp),
     .dsp_rst_n      (dsp_rst_n),
     .boundary       (boundary),
     .status_dsp     (status),
     .settings_dsp   (settings),
-    .settings_load  (settings_load)
+    .settings_load  (settings_load),
+    .counter_clear  (counter_clear)
   );
 
   // recording bus
@@ -188,6 +196,7 @@
   logic [12:0]  cycles_last;
   logic [12:0]  cycles_max;
   logic         clear_done;
+  logic [1:0]   clears;
 
   sequencer #(.MAC_LANES(MAC_LANES)) u_sequencer (
     .clk               (clk_dsp),
@@ -251,14 +260,17 @@
     .eq_res_write      (eq_res_write),
     .eq_res_index      (eq_res_index),
     .eq_start          (eq_start),
+    .counter_clear     (counter_clear),
     .sets              (sets),
     .dropped_sets      (dropped_sets),
     .cycles_last       (cycles_last),
     .cycles_max        (cycles_max),
-    .clear_done        (clear_done)
+    .clear_done        (clear_done),
+    .clears            (clears)
   );
 
   assign status = '{
+    clears:          clears,
     sets:            sets,
     dropped_sets:    dropped_sets,
     dropped_symbols: dropped_symbols,
@@ -663,6 +675,7 @@
     .sym_valid       (sym_valid),
     .sym_data        (sym_data),
     .sym_ready       (sym_ready),
+    .clear           (counter_clear[CLEAR_DROPPED_SYMBOLS]),
     .dropped_symbols (dropped_symbols)
   );
 
diff -ruN a/rtl/reg_port.sv b/rtl/reg_port.sv
--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -16,7 +16,11 @@
   output settings_t   settings,
   output logic        settings_write,
   input  status_t     status,
-  input  logic        pending
+  input  logic        pending,
+
+  // counter clears
+  output logic [3:0]  clear_write,
+  input  cleared_t    cleared
 );
 
   // port registers
@@ -81,6 +85,9 @@
         read_value[3:0] = settings.eq_mu_shift;
         writable = 1'b1;
       end
+      ADDR_CLEAR: begin
+        writable = 1'b1;
+      end
       ADDR_SETS: begin
         read_value[15:0] = status.sets;
       end
@@ -97,6 +104,22 @@
       ADDR_STATUS: begin
         read_value[0] = status.clear_done;
         read_value[1] = pending;
+        read_value[3:2] = status.clears;
+      end
+      ADDR_VERSION: begin
+        read_value = VERSION_VALUE;
+      end
+      ADDR_SETS_CLEARED: begin
+        read_value[15:0] = cleared.sets;
+      end
+      ADDR_DROPPED_SETS_CLEARED: begin
+        read_value[15:0] = cleared.dropped_sets;
+      end
+      ADDR_DROPPED_SYMS_CLEARED: begin
+        read_value[15:0] = cleared.dropped_symbols;
+      end
+      ADDR_CYCLES_CLEARED: begin
+        read_value[28:16] = cleared.cycles_max;
       end
       default: begin
         read_value = '0;
@@ -155,6 +178,9 @@
     end
   end
 
+  // clear requests, held by the settings crossing from the next edge
+  assign clear_write = (access && write && addr == ADDR_CLEAR) ? wdata[3:0] : '0;
+
   // rules
   read_data_only_with_ack: assert property (@(posedge clk_reg) disable iff (!reg_rst_n)
     !reg_ack |-> reg_rdata == '0);
diff -ruN a/rtl/sequencer.sv b/rtl/sequencer.sv
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -88,11 +88,13 @@
   output logic         eq_start,
 
   // status
+  input  logic [3:0]   counter_clear,
   output logic [15:0]  sets,
   output logic [15:0]  dropped_sets,
   output logic [12:0]  cycles_last,
   output logic [12:0]  cycles_max,
-  output logic         clear_done
+  output logic         clear_done,
+  output logic [1:0]   clears
 );
 
   localparam int ROUNDS = (HYDROPHONES + MAC_LANES - 1) / MAC_LANES;
@@ -108,11 +110,13 @@
   logic       reading;
   logic       stray;
   logic       restart;
+  logic       set_dropped;
 
   assign channel = fifo_data[35:32];
   assign fifo_take = reading && fifo_valid && !staging_full;
   assign restart = !discarding && channel == 4'd0 && expected != 4'd0;
   assign stray = !discarding && channel != expected && channel != 4'd0;
+  assign set_dropped = fifo_cleared ? expected != 4'd0 : fifo_take && (restart || stray);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -124,16 +128,15 @@
       if (take) begin
         staging_full <= 1'b0;
       end
+      if (counter_clear[CLEAR_DROPPED_SETS]) begin
+        dropped_sets <= 16'(set_dropped);
+      end else if (set_dropped && dropped_sets != 16'hFFFF) begin
+        dropped_sets <= dropped_sets + 16'd1;
+      end
       if (fifo_cleared) begin
         expected <= '0;
         discarding <= 1'b0;
-        if (expected != 4'd0 && dropped_sets != 16'hFFFF) begin
-          dropped_sets <= dropped_sets + 16'd1;
-        end
       end else if (fifo_take) begin
-        if ((restart || stray) && dropped_sets != 16'hFFFF) begin
-          dropped_sets <= dropped_sets + 16'd1;
-        end
         if (stray) begin
           expected <= '0;
           discarding <= 1'b1;
@@ -581,6 +584,9 @@
   logic [12:0] run_cycles;
   logic [12:0] write_cycles;
   logic        write_pending;
+  logic        set_done;
+
+  assign set_done = state == DRAIN && next_state != DRAIN;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -591,6 +597,7 @@
       cycles_last <= '0;
       cycles_max <= '0;
       clear_done <= 1'b0;
+      clears <= '0;
       reading <= 1'b0;
     end else begin
       write_pending <= (ref_enable && ref_write) || (tap_write && tap_enable != 2'b00) || res_write;
@@ -602,11 +609,22 @@
       if (write_pending) begin
         write_cycles <= run_cycles;
       end
-      if (state == DRAIN && next_state != DRAIN) begin
+      if (counter_clear[CLEAR_SETS]) begin
+        sets <= '0;
+      end else if (set_done) begin
         sets <= (sets == 16'hFFFF) ? sets : sets + 16'd1;
+      end
+      if (set_done) begin
         cycles_last <= write_cycles;
+      end
+      if (counter_clear[CLEAR_CYCLES]) begin
+        cycles_max <= '0;
+      end else if (set_done) begin
         cycles_max <= (write_cycles > cycles_max) ? write_cycles : cycles_max;
       end
+      if (counter_clear != '0) begin
+        clears <= clears + 2'd1;
+      end
       if (state == CLEAR_TAIL && next_state == WAIT_SETTINGS) begin
         clear_done <= 1'b1;
       end
@@ -616,4 +634,10 @@
     end
   end
 
+  // rules
+  // A clear comes only at a boundary, and a set never ends there, so a clear
+  // of sets or cycles_max has no event of the same cycle to count.
+  clear_at_boundary: assert property (@(posedge clk) disable iff (!rst_n)
+    counter_clear != '0 |-> boundary && !set_done);
+
 endmodule
diff -ruN a/rtl/settings_crossing.sv b/rtl/settings_crossing.sv
--- a/rtl/settings_crossing.sv
+++ b/rtl/settings_crossing.sv
@@ -8,6 +8,8 @@
   input  logic      settings_write,
   output status_t   status_reg,
   output logic      pending,
+  input  logic [3:0] clear_write,
+  output cleared_t  cleared,
 
   // clk_dsp side
   input  logic      clk_dsp,
@@ -15,7 +17,8 @@
   input  logic      boundary,
   input  status_t   status_dsp,
   output settings_t settings_dsp,
-  output logic      settings_load
+  output logic      settings_load,
+  output logic [3:0] counter_clear
 );
 
   // The toggles take one synchronizer stage more than the far side's reset.
@@ -52,13 +55,14 @@
 
   // register side
   // offer and snapshot have no reset, so neither changes under a far reset
-  settings_t offer;
+  offer_t    offer;
   status_t   snapshot;
   logic      waiting;
   logic      start;
   logic      done;
   logic      dirty;
   logic      carrying;
+  logic [3:0] clear_request;
 
   assign start = dsp_running && !waiting && acknowledge_reg == request;
   assign done = dsp_running && waiting && acknowledge_reg == request;
@@ -82,7 +86,42 @@
 
   always_ff @(posedge clk_reg) begin
     if (start) begin
-      offer <= settings_reg;
+      offer <= '{clear: clear_request, settings: settings_reg};
+    end
+  end
+
+  // clear requests, taken by the next transfer to start
+  // A transfer abandoned by a far reset leaves its requests to the next one, as
+  // it does its settings writes, so a clear is lost only to rst_reg_n.
+  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
+    if (!reg_rst_n) begin
+      clear_request <= '0;
+    end else if (!dsp_running) begin
+      clear_request <= clear_request | clear_write | (waiting ? offer.clear : '0);
+    end else if (start) begin
+      clear_request <= clear_write;
+    end else begin
+      clear_request <= clear_request | clear_write;
+    end
+  end
+
+  // counts before the clear, from the snapshot of the transfer that cleared them
+  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
+    if (!reg_rst_n) begin
+      cleared <= '0;
+    end else if (done) begin
+      if (offer.clear[CLEAR_SETS]) begin
+        cleared.sets <= snapshot.sets;
+      end
+      if (offer.clear[CLEAR_DROPPED_SETS]) begin
+        cleared.dropped_sets <= snapshot.dropped_sets;
+      end
+      if (offer.clear[CLEAR_DROPPED_SYMBOLS]) begin
+        cleared.dropped_symbols <= snapshot.dropped_symbols;
+      end
+      if (offer.clear[CLEAR_CYCLES]) begin
+        cleared.cycles_max <= snapshot.cycles_max;
+      end
     end
   end
 
@@ -123,7 +162,7 @@
         acknowledge <= 1'b0;
       end else if (load) begin
         acknowledge <= !acknowledge;
-        settings_dsp <= offer;
+        settings_dsp <= offer.settings;
       end
     end
   end
@@ -134,6 +173,9 @@
     end
   end
 
+  // clear strobes, in the load cycle only, so the snapshot holds the counts before the clear
+  assign counter_clear = load ? offer.clear : '0;
+
   // rules
   offer_held_in_flight: assert property (@(posedge clk_reg) disable iff (!reg_rst_n)
     request != acknowledge_reg |=> $stable(offer));
@@ -141,4 +183,13 @@
   load_at_boundary: assert property (@(posedge clk_dsp) disable iff (!dsp_rst_n)
     settings_load |-> $past(boundary));
 
+  requests_taken_at_start: assert property (@(posedge clk_reg) disable iff (!reg_rst_n)
+    start |=> clear_request == $past(clear_write));
+
+  cleared_only_at_done: assert property (@(posedge clk_reg) disable iff (!reg_rst_n)
+    !done |=> $stable(cleared));
+
+  clear_only_in_load: assert property (@(posedge clk_dsp) disable iff (!dsp_rst_n)
+    counter_clear != '0 |-> load && boundary);
+
 endmodule
diff -ruN a/rtl/symbol_fifo.sv b/rtl/symbol_fifo.sv
--- a/rtl/symbol_fifo.sv
+++ b/rtl/symbol_fifo.sv
@@ -11,6 +11,7 @@
   output logic [31:0] sym_data,
   input  logic        sym_ready,
 
+  input  logic        clear,
   output logic [15:0] dropped_symbols
 );
 
@@ -77,10 +78,16 @@
   end
 
   // lost words
+  logic lost;
+
+  assign lost = in_valid && !accept;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       dropped_symbols <= '0;
-    end else if (in_valid && !accept && dropped_symbols != '1) begin
+    end else if (clear) begin
+      dropped_symbols <= 16'(lost);
+    end else if (lost && dropped_symbols != '1) begin
       dropped_symbols <= dropped_symbols + 1'b1;
     end
   end
