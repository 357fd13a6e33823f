diff -ruN a/model/equalizer.py b/model/equalizer.py
--- a/model/equalizer.py
+++ b/model/equalizer.py
@@ -9,7 +9,7 @@
 
 DECISION_AMPLITUDE = 8192
 CENTRE_TAP = 3
-CENTRE_VALUE = 2048
+CENTRE_VALUE = 4096
 DIVIDE_BY_SIX = 21845
 
 PHASE_ONE = 1 << 24
diff -ruN a/tb/garonne_sic_tb.sv b/tb/garonne_sic_tb.sv
--- a/tb/garonne_sic_tb.sv
+++ b/tb/garonne_sic_tb.sv
@@ -22,7 +22,7 @@
   localparam logic [7:0] ADDR_CYCLES_CLEARED          = 8'h1B;
 
   localparam logic [31:0] ID_VALUE      = 32'h0053_4943;
-  localparam logic [31:0] VERSION_VALUE = 32'h0000_0101;
+  localparam logic [31:0] VERSION_VALUE = 32'h0000_0102;
 
   // CLEAR bits
   localparam int CLEAR_SETS            = 0;
@@ -65,6 +65,7 @@
   localparam logic [7:0] OP_READY      = 8'h08;
   localparam logic [7:0] OP_IDLE       = 8'h09;
   localparam logic [7:0] OP_FIGURE     = 8'h0A;
+  localparam logic [7:0] OP_FIRST_SYMBOLS = 8'h0B;
   localparam logic [7:0] OP_END        = 8'h0F;
 
   localparam logic [63:0] SCRIPT_MAGIC   = 64'h4741_524F_4E4E_4531;
@@ -833,9 +834,35 @@
   int          expected_count = 0;
   int          expected_index = 0;
 
+  // by output word, the number of each of the first soft symbols after a clear, 0 for other words
+  int after_clear [EXPECTED_WORDS];
+  int first_symbols_named = 0;
+  int first_symbols_checked = 0;
+  int clears_named = 0;
+
+  function automatic void name_first_symbols(input int first, input int count);
+    if (count == 0 || first + count > expected_count) begin
+      report_error($sformatf("first soft symbols after a clear at output words %0d to %0d, of %0d expected", first,
+                             first + count - 1, expected_count));
+      return;
+    end
+    for (int i = 0; i < count; i++) begin
+      after_clear[first + i] = i + 1;
+    end
+    first_symbols_named += count;
+    clears_named++;
+  endfunction
+
   function automatic void stream_word(input logic [31:0] word);
     if (expected_index >= expected_count) begin
       report_error($sformatf("output word %0d (0x%08h) beyond the %0d expected", expected_index, word, expected_count));
+    end else if (after_clear[expected_index] != 0) begin
+      first_symbols_checked++;
+      if (word !== expected_stream[expected_index + 2]) begin
+        report_error($sformatf("soft symbol %0d after a clear (output word %0d) is 0x%08h, model gives 0x%08h",
+                               after_clear[expected_index], expected_index, word,
+                               expected_stream[expected_index + 2]));
+      end
     end else if (word !== expected_stream[expected_index + 2]) begin
       report_error($sformatf("output word %0d is 0x%08h, model gives 0x%08h", expected_index, word,
                              expected_stream[expected_index + 2]));
@@ -1098,6 +1125,7 @@
     end
     for (int i = 0; i < EXPECTED_WORDS; i++) begin
       expected_stream[i] = 32'h0;
+      after_clear[i] = 0;
     end
     path = {folder, name, ".cmd.hex"};
     $readmemh(path, script);
@@ -1224,6 +1252,9 @@
           ticket = submit_job(make_job(JOB_FIGURE, ADDR_CYCLES, 32'h0));
           wait_job(ticket);
         end
+        OP_FIRST_SYMBOLS: begin
+          name_first_symbols(int'(word[31:16]), int'(word[15:0]));
+        end
         OP_END: begin
           wait_jobs_done();
           #(real'(word[31:0]) * SLOT_NS);
@@ -1240,7 +1271,17 @@
     if (expected_index != expected_count) begin
       report_error($sformatf("%0d output words arrived, the model gives %0d", expected_index, expected_count));
     end
-    $display("%s: %0d slots, %0d output words checked against the model", name, slot_index, expected_index);
+    if (first_symbols_checked != first_symbols_named) begin
+      report_error($sformatf("%0d of the %0d first soft symbols after a clear arrived", first_symbols_checked,
+                             first_symbols_named));
+    end
+
+    // both runs start in symbol mode, so their vectors must name the symbols after the power-up clear
+    if ((name == "workload" || name == "symbols") && clears_named == 0) begin
+      report_error($sformatf("the vectors of %s name no soft symbol after a clear", name));
+    end
+    $display("%s: %0d slots, %0d output words checked against the model, %0d first soft symbols after %0d clear%s",
+             name, slot_index, expected_index, first_symbols_checked, clears_named, clears_named == 1 ? "" : "s");
   endtask
 
   // [55:52] resets, [51:48] mode, [47:32] dsp offset, [31:16] low time in ns, [15:0] release phase in ps
diff -ruN a/tests/cases/make_vectors.py b/tests/cases/make_vectors.py
--- a/tests/cases/make_vectors.py
+++ b/tests/cases/make_vectors.py
@@ -34,7 +34,7 @@
 SETS_CLEARED, DROPPED_SETS_CLEARED, DROPPED_SYMBOLS_CLEARED, CYCLES_CLEARED = range(0x18, 0x1C)
 RESET_VALUES = {CONTROL: 0x7, DCD: 0x0CA92, LAG_FLOOR: 0x0010, RATE: 0, EQ: 0x7}
 FIELD_MASKS = {CONTROL: 0xF, DCD: 0xFFF3, LAG_FLOOR: 0xFFFF, RATE: 0xFFFFFF, EQ: 0xF}
-VERSION_VALUE = 0x0101
+VERSION_VALUE = 0x0102
 
 # CLEAR bits and the registers that keep the cleared counts
 CLEAR_SETS, CLEAR_DROPPED_SETS, CLEAR_DROPPED_SYMBOLS, CLEAR_CYCLES = 1, 2, 4, 8
@@ -44,12 +44,16 @@
 # script operations, as the testbench decodes them
 OP_SLOT, OP_FE, OP_WRITE, OP_READ = 0x01, 0x02, 0x03, 0x04
 OP_RESET, OP_WAIT_READY, OP_READY, OP_IDLE, OP_FIGURE, OP_END = 0x06, 0x07, 0x08, 0x09, 0x0A, 0x0F
+OP_FIRST_SYMBOLS = 0x0B
 SCRIPT_MAGIC = 0x4741524F4E4E4531
 EXPECTED_MAGIC = 0x4F555431
 
 RESET_DSP, RESET_FE, RESET_REG, RESET_REC = 1, 2, 4, 8
 AT_NOW, AT_OFFSET = 0, 1
 
+# soft symbols after each clear that the testbench checks by name
+FIRST_SYMBOLS = 8
+
 HEADER = ("// generated by tests/cases/make_vectors.py from model/canceller.py and "
           "model/equalizer.py; regenerate with make vectors, do not edit")
 
@@ -112,6 +116,7 @@
         self.registers = dict(RESET_VALUES)
         self.cleared = dict.fromkeys(CLEARED_MASKS, 0)
         self.slots = 0
+        self.first_symbols = []
         self.dsp_reset()
 
     # model state
@@ -125,6 +130,12 @@
         self.cycles_largest = 0
         self.dropped_symbols = 0
         self.clears = 0
+        self.mark_first_symbols()
+
+    def mark_first_symbols(self):
+        """Reserves the command that names the first soft symbols after this clear."""
+        self.first_symbols.append({"command": len(self.commands), "first": 0, "count": 0, "closed": False})
+        self.emit(OP_FIRST_SYMBOLS << 56)
 
     def canceller_settings(self):
         r = self.registers
@@ -144,7 +155,27 @@
         self.cycles_last = self.canceller.cycles(MAC_LANES)
         self.cycles_largest = max(self.cycles_largest, self.cycles_last)
         packed = [canceller.pack(re, im) for re, im in residuals]
-        self.expected.extend(self.equalizer.process(packed))
+        words = self.equalizer.process(packed)
+        self.mark_words(words)
+        self.expected.extend(words)
+
+    def mark_words(self, words):
+        """Extends the mark of the last clear over the soft symbols among words.
+
+        A mark names one run of output words, so residual words after its
+        first soft symbol end it.
+        """
+        mark = self.first_symbols[-1]
+        if not words or mark["closed"]:
+            return
+        if self.equalizer.settings.out_residual:
+            mark["closed"] = mark["count"] > 0
+            return
+        if mark["count"] == 0:
+            mark["first"] = len(self.expected)
+        mark["count"] = min(FIRST_SYMBOLS, mark["count"] + len(words))
+        mark["closed"] = mark["count"] == FIRST_SYMBOLS
+        self.commands[mark["command"]] = OP_FIRST_SYMBOLS << 56 | mark["first"] << 16 | mark["count"]
 
     # commands
 
@@ -240,12 +271,18 @@
     def end(self, drain=1):
         self.emit(OP_END << 56 | drain)
 
+    def script(self):
+        """The commands, without the marks of clears that no soft symbol follows."""
+        unused = {mark["command"] for mark in self.first_symbols if mark["count"] == 0}
+        return [word for index, word in enumerate(self.commands) if index not in unused]
+
     def write_files(self, folder):
+        commands = self.script()
         with open(folder / f"{self.name}.cmd.hex", "w") as file:
             file.write(HEADER + "\n")
             file.write(f"// {self.description}\n")
-            file.write(f"{SCRIPT_MAGIC:016x}\n{len(self.commands):016x}\n")
-            for word in self.commands:
+            file.write(f"{SCRIPT_MAGIC:016x}\n{len(commands):016x}\n")
+            for word in commands:
                 file.write(f"{word:016x}\n")
         with open(folder / f"{self.name}.out.hex", "w") as file:
             file.write(HEADER + "\n")
@@ -315,7 +352,8 @@
 
 
 def symbols():
-    s = Scenario("symbols", 12, "equalizer against the model, with random sym_ready stalls and rate offsets")
+    s = Scenario("symbols", 12, "equalizer against the model, with random sym_ready stalls and rate offsets; "
+                 "then a clear and one QPSK signal of 4,096 per component on every channel")
     start(s, {RATE: -0x700000, EQ: 5})
     s.ready(1, 40)
     for index in range(34):
@@ -331,10 +369,47 @@
             s.write(EQ, 9)
     s.slot()
     s.read_status()
+
+    # rst_dsp_n after adaptation: the clear must restore the start coefficients
+    s.slot()
+    s.write(RATE, 0)
+    s.write(EQ, 7)
+    s.slot()
+    s.reset(RESET_DSP)
+    common_signal(s, 16)
+    s.slot()
+    s.read_status()
     s.end()
     return s
 
 
+def common_signal(s, count):
+    """One QPSK symbol of 4,096 per component on every hydrophone, held for
+    two sets, with a silent reference.
+
+    The canceller passes the hydrophones unchanged, and at RATE 0 each set
+    gives one resampled sample equal to the set two before. The start
+    coefficients alone then put the soft symbols after the first two, which
+    see an empty centre tap, at the decision amplitude.
+    """
+    level = 4096
+    mark = s.first_symbols[-1]
+    for index in range(count):
+        if index % 2 == 0:
+            symbol = (level * int(s.rng.choice([-1, 1])), level * int(s.rng.choice([-1, 1])))
+        s.slot()
+        for channel in range(canceller.HYDROPHONES):
+            s.fe(channel, *symbol)
+        s.fe(canceller.HYDROPHONES, 0, 0)
+
+    # the stimulus must reach the case it is built for
+    first = [equalizer.unpack(word) for word in s.expected[mark["first"]:mark["first"] + mark["count"]]]
+    amplitude = equalizer.DECISION_AMPLITUDE
+    levels = [abs(component) for symbol in first[2:] for component in symbol]
+    if mark["count"] != FIRST_SYMBOLS or max(abs(value - amplitude) for value in levels) > amplitude // 16:
+        raise RuntimeError(f"common signal: first soft symbols after the clear {first}")
+
+
 def random_setting(rng, address):
     if address == CONTROL:
         return int(rng.integers(0, 16))
@@ -602,7 +677,7 @@
     for make in SCENARIOS:
         scenario = make()
         scenario.write_files(folder)
-        print(f"{scenario.name}: {scenario.slots} slots, {len(scenario.commands)} commands, "
+        print(f"{scenario.name}: {scenario.slots} slots, {len(scenario.script())} commands, "
               f"{len(scenario.expected)} output words")
 
 
diff -ruN a/tests/cases/vectors/framing.cmd.hex b/tests/cases/vectors/framing.cmd.hex
--- a/tests/cases/vectors/framing.cmd.hex
+++ b/tests/cases/vectors/framing.cmd.hex
@@ -2,7 +2,7 @@
 // order errors, repeats and resets at each word position; later sets against the model
 4741524f4e4e4531
 00000000000002db
-0401150000000101
+0401150000000102
 00000000ffffffff
 030101000000000b
 0700000000000000
diff -ruN a/tests/cases/vectors/resets.cmd.hex b/tests/cases/vectors/resets.cmd.hex
--- a/tests/cases/vectors/resets.cmd.hex
+++ b/tests/cases/vectors/resets.cmd.hex
@@ -2,7 +2,7 @@
 // non-default settings, each reset alone in mid-traffic, readback against behaviour
 4741524f4e4e4531
 0000000000000199
-0401150000000101
+0401150000000102
 00000000ffffffff
 030101000000000b
 030102000000b981
diff -ruN a/tests/cases/vectors/settings.cmd.hex b/tests/cases/vectors/settings.cmd.hex
--- a/tests/cases/vectors/settings.cmd.hex
+++ b/tests/cases/vectors/settings.cmd.hex
@@ -1,8 +1,9 @@
 // generated by tests/cases/make_vectors.py from model/canceller.py and model/equalizer.py; regenerate with make vectors, do not edit
 // each field written at a random point of a sample; the next set uses it; then the smallest DCD step with rounding ties and saturated residual correlation
 4741524f4e4e4531
-0000000000000720
-0401150000000101
+0000000000000721
+0b00000000580004
+0401150000000102
 00000000ffffffff
 030101000000000b
 0700000000000000
diff -ruN a/tests/cases/vectors/settings.out.hex b/tests/cases/vectors/settings.out.hex
--- a/tests/cases/vectors/settings.out.hex
+++ b/tests/cases/vectors/settings.out.hex
@@ -91,9 +91,9 @@
 c9be3322
 3c1d216d
 00000000
-ffd0f3fc
-f8c80d76
-fa5af525
+ffa0e7f8
+f1901aec
+f4b3ea4a
 2abff289
 f5c7f844
 2ee2ea41
diff -ruN a/tests/cases/vectors/symbols.cmd.hex b/tests/cases/vectors/symbols.cmd.hex
--- a/tests/cases/vectors/symbols.cmd.hex
+++ b/tests/cases/vectors/symbols.cmd.hex
@@ -1,8 +1,9 @@
 // generated by tests/cases/make_vectors.py from model/canceller.py and model/equalizer.py; regenerate with make vectors, do not edit
-// equalizer against the model, with random sym_ready stalls and rate offsets
+// equalizer against the model, with random sym_ready stalls and rate offsets; then a clear and one QPSK signal of 4,096 per component on every channel
 4741524f4e4e4531
-000000000000016b
-0401150000000101
+000000000000021d
+0b00000000000008
+0401150000000102
 00000000ffffffff
 03010400ff900000
 0301050000000005
@@ -364,4 +365,181 @@
 000000001fff1fff
 0400140000000001
 000000000000000f
+0100000000000001
+0300040000000000
+0300050000000007
+0100000000000001
+0610000000000000
+0b00000000180008
+0100000000000001
+020000001000f000
+020000011000f000
+020000021000f000
+020000031000f000
+020000041000f000
+020000051000f000
+020000061000f000
+020000071000f000
+0200000800000000
+0100000000000001
+020000001000f000
+020000011000f000
+020000021000f000
+020000031000f000
+020000041000f000
+020000051000f000
+020000061000f000
+020000071000f000
+0200000800000000
+0100000000000001
+0200000010001000
+0200000110001000
+0200000210001000
+0200000310001000
+0200000410001000
+0200000510001000
+0200000610001000
+0200000710001000
+0200000800000000
+0100000000000001
+0200000010001000
+0200000110001000
+0200000210001000
+0200000310001000
+0200000410001000
+0200000510001000
+0200000610001000
+0200000710001000
+0200000800000000
+0100000000000001
+02000000f000f000
+02000001f000f000
+02000002f000f000
+02000003f000f000
+02000004f000f000
+02000005f000f000
+02000006f000f000
+02000007f000f000
+0200000800000000
+0100000000000001
+02000000f000f000
+02000001f000f000
+02000002f000f000
+02000003f000f000
+02000004f000f000
+02000005f000f000
+02000006f000f000
+02000007f000f000
+0200000800000000
+0100000000000001
+02000000f000f000
+02000001f000f000
+02000002f000f000
+02000003f000f000
+02000004f000f000
+02000005f000f000
+02000006f000f000
+02000007f000f000
+0200000800000000
+0100000000000001
+02000000f000f000
+02000001f000f000
+02000002f000f000
+02000003f000f000
+02000004f000f000
+02000005f000f000
+02000006f000f000
+02000007f000f000
+0200000800000000
+0100000000000001
+020000001000f000
+020000011000f000
+020000021000f000
+020000031000f000
+020000041000f000
+020000051000f000
+020000061000f000
+020000071000f000
+0200000800000000
+0100000000000001
+020000001000f000
+020000011000f000
+020000021000f000
+020000031000f000
+020000041000f000
+020000051000f000
+020000061000f000
+020000071000f000
+0200000800000000
+0100000000000001
+02000000f000f000
+02000001f000f000
+02000002f000f000
+02000003f000f000
+02000004f000f000
+02000005f000f000
+02000006f000f000
+02000007f000f000
+0200000800000000
+0100000000000001
+02000000f000f000
+02000001f000f000
+02000002f000f000
+02000003f000f000
+02000004f000f000
+02000005f000f000
+02000006f000f000
+02000007f000f000
+0200000800000000
+0100000000000001
+0200000010001000
+0200000110001000
+0200000210001000
+0200000310001000
+0200000410001000
+0200000510001000
+0200000610001000
+0200000710001000
+0200000800000000
+0100000000000001
+0200000010001000
+0200000110001000
+0200000210001000
+0200000310001000
+0200000410001000
+0200000510001000
+0200000610001000
+0200000710001000
+0200000800000000
+0100000000000001
+020000001000f000
+020000011000f000
+020000021000f000
+020000031000f000
+020000041000f000
+020000051000f000
+020000061000f000
+020000071000f000
+0200000800000000
+0100000000000001
+020000001000f000
+020000011000f000
+020000021000f000
+020000031000f000
+020000041000f000
+020000051000f000
+020000061000f000
+020000071000f000
+0200000800000000
+0100000000000001
+0400100000000010
+000000000000ffff
+0400110000000000
+000000000000ffff
+0400120000000000
+000000000000ffff
+040013000a0c0a0c
+000000001fff1fff
+0400140000000001
+000000000000000f
 0f00000000000001
diff -ruN a/tests/cases/vectors/symbols.out.hex b/tests/cases/vectors/symbols.out.hex
--- a/tests/cases/vectors/symbols.out.hex
+++ b/tests/cases/vectors/symbols.out.hex
@@ -1,28 +1,36 @@
 // generated by tests/cases/make_vectors.py from model/canceller.py and model/equalizer.py; regenerate with make vectors, do not edit
-// 24 output words of 34 sets after the last dsp reset
+// 32 output words of 16 sets after the last dsp reset
 4f555431
-00000018
+00000020
 00000000
 01dc01e0
-02d3054b
-f8550462
-eb080425
-e8e7fdda
-0585d8a7
-307ffe23
-25901232
-f591170a
-e9ccff40
-0d1fe478
-2943f6e4
-1b480d68
-f6cf1000
-e814ee3d
-0ae9e2ed
-1d9d1f88
-ec401133
-ef3de85a
-1f0efb40
-0016034d
-10740fd3
-00732f8a
+01f304af
+ef01fd72
+f098fded
+f959fc67
+032cd69e
+313cf7f1
+28c10b11
+eaa60adc
+e874f9eb
+1561e08b
+33ffeb31
+23de0a03
+f86d03ba
+f914e06c
+0c1fe71d
+20772906
+ee8e0ba9
+e629e46f
+2dd2f78d
+fe7f088d
+0ad9219c
+facb42b0
+00000000
+00800080
+20e0e120
+211820b9
+e118e0b9
+e0f9e0da
+20dae07b
+e09ae09c
diff -ruN a/tests/cases/vectors/workload.cmd.hex b/tests/cases/vectors/workload.cmd.hex
--- a/tests/cases/vectors/workload.cmd.hex
+++ b/tests/cases/vectors/workload.cmd.hex
@@ -1,8 +1,9 @@
 // generated by tests/cases/make_vectors.py from model/canceller.py and model/equalizer.py; regenerate with make vectors, do not edit
 // sustained workload: symbol mode, nu = 3, one set every sample period
 4741524f4e4e4531
-00000000000001f1
-0401150000000101
+00000000000001f2
+0b00000000000008
+0401150000000102
 00000000ffffffff
 030102000000ca93
 0700000000000000
diff -ruN a/tests/cases/vectors/workload.out.hex b/tests/cases/vectors/workload.out.hex
--- a/tests/cases/vectors/workload.out.hex
+++ b/tests/cases/vectors/workload.out.hex
@@ -4,25 +4,25 @@
 00000018
 00000000
 00800080
-f54a0dd8
-e818014e
-143d0651
-142c0a10
-f6ac0588
-014708d2
-072af199
-07fd094e
-faf80ec3
-0a84ec90
-077d11aa
-08c008a5
-f019fb02
-0cfdec1c
-00dd14eb
-dcfaf2d9
-0c1705b0
-ff26faaf
-f46f0a3c
-027109b5
-ecae0b75
-0477fe84
+ea001aad
+cff70266
+28380bf0
+281b10dc
+edd00831
+02ed122d
+0c08df94
+0e970d9b
+f6df1a60
+145edb40
+09181db5
+181c0c2d
+e44cfa9c
+1081d823
+05311d52
+c393e9b0
+10250b82
+02d1effc
+e3551c63
+fff50b70
+e5d31015
+0a7f0bc6
