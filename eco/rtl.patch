diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-27 09:07:30.000000000 +0000
+++ b/design.json	2026-12-27 09:07:33.010299864 +0000
@@ -21,6 +21,7 @@
     "rtl/packet_counter.sv",
     "rtl/pattern_memory.sv",
     "rtl/search_burst_end.sv",
+    "rtl/search_lane_clip.sv",
     "rtl/search_lane.sv",
     "rtl/search_sequencer.sv",
     "rtl/search_window_select.sv",
diff -ruN a/rtl/malambo_core.sv b/rtl/malambo_core.sv
--- a/rtl/malambo_core.sv	2026-12-27 09:07:30.000000000 +0000
+++ b/rtl/malambo_core.sv	2026-12-27 09:07:33.012820825 +0000
@@ -85,6 +85,7 @@
   logic [5:0]  pilot_bits;
   logic [10:0] search_lag;
   logic [3:0]  fft_shift;
+  logic [3:0]  clip_level;
   logic [2:0]  freq_shift;
   logic        rx_reset;
   logic        col_ptr_load;
@@ -251,6 +252,7 @@
     .rx_reset(rx_reset),
     .rx_enable(rx_enable),
     .threshold(threshold),
+    .clip_level(clip_level),
     .pilot_position(pilot_position),
     .pilot_bits(pilot_bits),
     .search_lag(search_lag),
@@ -377,6 +379,7 @@
     .pilot_bits(pilot_bits),
     .search_lag(search_lag),
     .fft_shift(fft_shift),
+    .clip_level(clip_level),
     .freq_shift(freq_shift),
     .rx_reset(rx_reset),
     .col_ptr_load(col_ptr_load),
diff -ruN a/rtl/packet_engine.sv b/rtl/packet_engine.sv
--- a/rtl/packet_engine.sv	2026-12-27 09:07:30.000000000 +0000
+++ b/rtl/packet_engine.sv	2026-12-27 09:07:33.015606111 +0000
@@ -16,6 +16,7 @@
   output logic [5:0]    pilot_bits,
   output logic [10:0]   search_lag,
   output logic [3:0]    fft_shift,
+  output logic [3:0]    clip_level,
   output logic [2:0]    freq_shift,
   output logic          rx_reset,
   output logic          col_ptr_load,
@@ -348,6 +349,7 @@
       pilot_bits <= 6'd0;
       search_lag <= 11'd0;
       fft_shift <= 4'd8;
+      clip_level <= 4'd0;
       freq_shift <= 3'd1;
     end else begin
       rx_enable <= slot[0][0];
@@ -356,6 +358,7 @@
       pilot_bits <= slot[5][5:0];
       search_lag <= {slot[7][2:0], slot[6]};
       fft_shift <= slot[8][3:0];
+      clip_level <= slot[9][3:0];
       freq_shift <= slot[8][6:4];
     end
   end
diff -ruN a/rtl/search_engine.sv b/rtl/search_engine.sv
--- a/rtl/search_engine.sv	2026-12-27 09:07:30.000000000 +0000
+++ b/rtl/search_engine.sv	2026-12-27 09:07:33.018244983 +0000
@@ -9,6 +9,7 @@
   input  logic          rx_reset,
   input  logic          rx_enable,
   input  logic [16:0]   threshold,
+  input  logic [3:0]    clip_level,
   input  logic [4:0]    pilot_position,
   input  logic [5:0]    pilot_bits,
   input  logic [10:0]   search_lag,
@@ -56,6 +57,7 @@
   logic        search_end;
   logic        search_one_shot;
   logic [16:0] search_threshold;
+  logic [3:0]  search_clip_level;
   logic        pat_srch_req;
   logic [8:0]  pat_srch_addr;
   logic        read_valid;
@@ -94,6 +96,8 @@
     .search_end(search_end),
     .search_one_shot(search_one_shot),
     .search_threshold(search_threshold),
+    .clip_level(clip_level),
+    .search_clip_level(search_clip_level),
     .srch_req(srch_req),
     .srch_addr(srch_addr),
     .srch_bank_en(srch_bank_en),
@@ -175,6 +179,7 @@
       .clk(clk),
       .scan_en(scan_en),
       .sample(samples[10 * l +: 10]),
+      .clip_level(search_clip_level),
       .sample_valid(sample_valid),
       .sample_first(sample_first),
       .sample_last(sample_last),
@@ -276,4 +281,13 @@
     .cand_dropped(cand_dropped)
   );
 
+  // Two-cycle path from the search level to the lanes. The sequencer loads
+  // search_clip_level only on the edge that ends a cycle with search_start,
+  // and no lane register (previous, pair or burst sum) loads on the edge
+  // after it, since sample_valid and sample_last are low in the cycle after
+  // a start. The clip level's timing constraints give these paths two
+  // core_clk cycles on that ground.
+  level_two_cycles: assert property (@(posedge clk) disable iff (!rst_n)
+    search_start |=> !(sample_valid | sample_last));
+
 endmodule
diff -ruN a/rtl/search_lane.sv b/rtl/search_lane.sv
--- a/rtl/search_lane.sv	2026-12-27 09:07:30.000000000 +0000
+++ b/rtl/search_lane.sv	2026-12-27 09:07:33.020957913 +0000
@@ -4,6 +4,7 @@
   input  logic        clk,
   input  logic        scan_en,
   input  logic [9:0]  sample,
+  input  logic [3:0]  clip_level,
   input  logic        sample_valid,
   input  logic        sample_first,
   input  logic        sample_last,
@@ -50,9 +51,17 @@
   logic [12:0] pair_q;
   logic [12:0] sum_i;
   logic [12:0] sum_q;
+  logic [9:0]  clipped;
 
-  assign bi = sample[4:0];
-  assign bq = sample[9:5];
+  // Clip the bin to the search level
+  search_lane_clip u_clip (
+    .sample(sample),
+    .level(clip_level),
+    .clipped(clipped)
+  );
+
+  assign bi = clipped[4:0];
+  assign bq = clipped[9:5];
   assign ai = previous[4:0];
   assign aq = previous[9:5];
 
@@ -99,7 +108,7 @@
   );
 
   always_ff @(posedge pair_clk) begin
-    previous <= sample;
+    previous <= clipped;
     pair_i <= sum_i;
     pair_q <= sum_q;
   end
diff -ruN a/rtl/search_lane_clip.sv b/rtl/search_lane_clip.sv
--- a/rtl/search_lane_clip.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/search_lane_clip.sv	2026-12-27 09:07:33.023490646 +0000
@@ -0,0 +1,24 @@
+// Search lane clip
+
+(* keep_hierarchy *)
+module search_lane_clip (
+  input  logic [9:0] sample,
+  input  logic [3:0] level,
+  output logic [9:0] clipped
+);
+
+  // A negative value is compared through its ones' complement, so -16 is
+  // caught without a sixth bit. Level 0 passes every value.
+  function automatic logic [4:0] clip(input logic [4:0] value, input logic [3:0] limit);
+    logic over;
+    over = value[4] ? (~value[3:0] >= limit) : (value[3:0] > limit);
+    if ((limit != 4'd0) && over) begin
+      return value[4] ? -{1'b0, limit} : {1'b0, limit};
+    end
+    return value;
+  endfunction
+
+  // Saturate I and Q alike
+  assign clipped = {clip(sample[9:5], level), clip(sample[4:0], level)};
+
+endmodule
diff -ruN a/rtl/search_sequencer.sv b/rtl/search_sequencer.sv
--- a/rtl/search_sequencer.sv	2026-12-27 09:07:30.000000000 +0000
+++ b/rtl/search_sequencer.sv	2026-12-27 09:07:33.025918152 +0000
@@ -9,6 +9,7 @@
   input  logic        rx_reset,
   input  logic        rx_enable,
   input  logic [16:0] threshold,
+  input  logic [3:0]  clip_level,
   input  logic [4:0]  pilot_position,
   input  logic [5:0]  pilot_bits,
   input  logic [10:0] search_lag,
@@ -25,6 +26,7 @@
   output logic        search_end,
   output logic        search_one_shot,
   output logic [16:0] search_threshold,
+  output logic [3:0]  search_clip_level,
   output logic        srch_req,
   output logic [10:0] srch_addr,
   output logic [7:0]  srch_bank_en,
@@ -114,9 +116,11 @@
     if (!rst_n) begin
       anchor <= 11'd0;
       search_one_shot <= 1'b0;
+      search_clip_level <= 4'd0;
     end else begin
       anchor <= start_anchor;
       search_one_shot <= one_shot_start;
+      search_clip_level <= clip_level;
     end
   end
 
diff -ruN a/tests/unit/packet/packet_tb.sv b/tests/unit/packet/packet_tb.sv
--- a/tests/unit/packet/packet_tb.sv	2026-12-27 09:07:30.000000000 +0000
+++ b/tests/unit/packet/packet_tb.sv	2026-12-27 09:07:33.028315662 +0000
@@ -85,6 +85,7 @@
   logic [5:0]   pilot_bits;
   logic [10:0]  search_lag;
   logic [3:0]   fft_shift;
+  logic [3:0]   clip_level;
   logic [2:0]   freq_shift;
   logic         rx_reset;
   logic         col_ptr_load;
@@ -155,6 +156,7 @@
     .pilot_bits(pilot_bits),
     .search_lag(search_lag),
     .fft_shift(fft_shift),
+    .clip_level(clip_level),
     .freq_shift(freq_shift),
     .rx_reset(rx_reset),
     .col_ptr_load(col_ptr_load),
@@ -503,6 +505,7 @@
   logic [5:0]  m_pilot_bits = 6'd0;
   logic [10:0] m_search_lag = 11'd0;
   logic [3:0]  m_fft_shift = 4'd8;
+  logic [3:0]  m_clip_level = 4'd0;
   logic [2:0]  m_freq_shift = 3'd1;
   int          m_counter[8];
   logic [63:0] m_ring [int];
@@ -528,6 +531,7 @@
     m_pilot_bits = 6'd0;
     m_search_lag = 11'd0;
     m_fft_shift = 4'd8;
+    m_clip_level = 4'd0;
     m_freq_shift = 3'd1;
     for (int i = 0; i < 8; i++) begin
       m_counter[i] = 0;
@@ -657,6 +661,7 @@
         m_search_lag = {p[9][2:0], p[8]};
         m_fft_shift = p[10][3:0];
         m_freq_shift = p[10][6:4];
+        m_clip_level = p[11][3:0];
       end
       8'h02: begin
         pattern_expected.push_back({p[3][0], p[2], p[7], p[6], p[5], p[4]});
@@ -867,6 +872,7 @@
     check({rx_enable, threshold, pilot_position, pilot_bits, search_lag, fft_shift, freq_shift}
           == {m_rx_enable, m_threshold, m_pilot_position, m_pilot_bits, m_search_lag, m_fft_shift, m_freq_shift},
           $sformatf("%s: configuration registers", step));
+    check(clip_level == m_clip_level, $sformatf("%s: clip level %0d, expected %0d", step, clip_level, m_clip_level));
   endtask
 
   task automatic set_inputs(input logic rx_on, input logic search, input logic [2:0] list,
@@ -875,7 +881,7 @@
     if (rx_on != m_rx_enable) begin
       payload = '{8'(rx_on), m_threshold[7:0], m_threshold[15:8], {7'd0, m_threshold[16]},
                   {3'd0, m_pilot_position}, {2'd0, m_pilot_bits}, m_search_lag[7:0],
-                  {5'd0, m_search_lag[10:8]}, {1'b0, m_freq_shift, m_fft_shift}, 8'd0};
+                  {5'd0, m_search_lag[10:8]}, {1'b0, m_freq_shift, m_fft_shift}, {4'd0, m_clip_level}};
       host_packet(8'h01, payload);
       wait_quiet();
     end
@@ -1033,7 +1039,7 @@
       wait_quiet();
       check_config($sformatf("configuration %0d", i));
     end
-    payload = '{8'h00, 8'h34, 8'h12, 8'h01, 8'd5, 8'h2A, 8'h10, 8'h02, 8'h27, 8'h00};
+    payload = '{8'h00, 8'h34, 8'h12, 8'h01, 8'd5, 8'h2A, 8'h10, 8'h02, 8'h27, 8'hF3};
     host_packet(8'h01, payload);
     wait_quiet();
     check_config("configuration with the receiver off");
diff -ruN a/tests/unit/search/Makefile b/tests/unit/search/Makefile
--- a/tests/unit/search/Makefile	2026-12-27 09:07:30.000000000 +0000
+++ b/tests/unit/search/Makefile	2026-12-27 09:07:33.030665993 +0000
@@ -4,7 +4,7 @@
 BUILD := $(ROOT)/build/unit/search
 SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
 RTL := $(addprefix $(ROOT)/rtl/,search_engine.sv search_sequencer.sv search_window_select.sv \
-       search_lane.sv search_burst_end.sv candidate_list.sv pattern_memory.sv sram_wrapper.sv clock_gate.sv)
+       search_lane_clip.sv search_lane.sv search_burst_end.sv candidate_list.sv pattern_memory.sv sram_wrapper.sv clock_gate.sv)
 MODELS := $(ROOT)/tests/models/kit_cells.sv $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
           $(SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v
 LANE_COUNTS := 6 4 8
@@ -17,9 +17,9 @@
 	mkdir -p $(BUILD)/vectors
 	python3 make_vectors.py $(BUILD)/vectors
 
-$(BUILD)/lane/search_lane_tb: search_lane_tb.sv $(ROOT)/rtl/search_lane.sv
+$(BUILD)/lane/search_lane_tb: search_lane_tb.sv $(ROOT)/rtl/search_lane.sv $(ROOT)/rtl/search_lane_clip.sv
 	verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style --top-module search_lane_tb \
-	  -Mdir $(BUILD)/lane -o search_lane_tb search_lane_tb.sv $(ROOT)/rtl/search_lane.sv $(ROOT)/rtl/clock_gate.sv \
+	  -Mdir $(BUILD)/lane -o search_lane_tb search_lane_tb.sv $(ROOT)/rtl/search_lane.sv $(ROOT)/rtl/search_lane_clip.sv $(ROOT)/rtl/clock_gate.sv \
 	  $(ROOT)/tests/models/kit_cells.sv > $(BUILD)/lane.build.log
 
 $(BUILD)/lanes%/search_engine_tb: search_engine_tb.sv $(RTL)
diff -ruN a/tests/unit/search/make_vectors.py b/tests/unit/search/make_vectors.py
--- a/tests/unit/search/make_vectors.py	2026-12-27 09:07:30.000000000 +0000
+++ b/tests/unit/search/make_vectors.py	2026-12-27 09:07:33.043751378 +0000
@@ -23,8 +23,10 @@
         self.pilot_position = 0
         self.pilot_bits = 0
         self.lag = 0
+        self.clip_level = 0
         self.rx_enable = False
         self.running = None
+        self.running_level = 0
         self.pending = None
         self.stopping = False
         self.skipped = 0
@@ -42,12 +44,13 @@
     def refresh(self):
         self.real, self.imag = model.ring_bins(self.ring)
 
-    def configure(self, threshold, pilot_position, pilot_bits, lag):
+    def configure(self, threshold, pilot_position, pilot_bits, lag, clip_level=0):
         self.threshold = threshold
         self.pilot_position = pilot_position
         self.pilot_bits = pilot_bits
         self.lag = lag
-        self.emit("C", threshold, pilot_position, pilot_bits, lag)
+        self.clip_level = clip_level
+        self.emit("C", threshold, pilot_position, pilot_bits, lag, clip_level)
 
     def grant_mode(self, mode):
         self.emit("G", mode)
@@ -67,19 +70,19 @@
             self.pending = None
             self.list.release()
             if self.running is not None:
-                self.run(self.running, False)
+                self.run(self.running, False, self.running_level)
                 self.running = None
                 self.stopping = True
         self.emit("R", int(enable))
 
-    def run(self, anchor, one_shot):
+    def run(self, anchor, one_shot, clip_level):
         self.list.start(anchor, one_shot)
         if self.take_at_start:
             self.list.take_only()
             self.take_at_start = False
         self.searches += 1
         for pattern, offset, score, freq_i, freq_q in model.search(
-                self.real, self.imag, self.patterns, anchor, self.pilot_position, self.pilot_bits):
+                self.real, self.imag, self.patterns, anchor, self.pilot_position, self.pilot_bits, clip_level):
             if score > self.threshold:
                 if self.take_at_detection == 1:
                     self.list.take_only()
@@ -90,19 +93,21 @@
     def one_shot(self, anchor, stream=False):
         self.emit("Z", anchor, self.pilot_position)
         if stream:
-            results = model.search(self.real, self.imag, self.patterns, anchor, self.pilot_position, self.pilot_bits)
+            results = model.search(self.real, self.imag, self.patterns, anchor, self.pilot_position, self.pilot_bits,
+                                   self.clip_level)
             detections = [result for result in results if result[2] > self.threshold]
             self.emit("Y", len(detections))
             for pattern, offset, score, freq_i, freq_q in detections:
                 self.emit("F", pattern, offset, score, freq_i & 0x1FFFF, freq_q & 0x1FFFF)
         self.emit("O", anchor)
-        self.run(anchor, True)
+        self.run(anchor, True, self.clip_level)
 
     def column(self, col_ptr):
         anchor = (col_ptr - 1 - self.lag) % COLUMNS
         if self.running is None:
             self.emit("Z", anchor, self.pilot_position)
             self.running = anchor
+            self.running_level = self.clip_level
         else:
             if self.pending is not None:
                 self.skipped += 1
@@ -121,6 +126,7 @@
         self.emit("J", col_ptr)
         self.entry_line(entry)
         self.running = (col_ptr - 1 - self.lag) % COLUMNS
+        self.running_level = self.clip_level
         self.take_at_start = True
 
     def one_shot_with_take(self, anchor, detection):
@@ -131,16 +137,16 @@
         self.entry_line(entry)
         self.emit("O", anchor)
         self.take_at_detection = detection
-        self.run(anchor, True)
+        self.run(anchor, True, self.clip_level)
         assert self.take_at_detection == 0, "the search made too few detections"
 
     def finish_all(self):
         if self.running is not None:
-            self.run(self.running, False)
+            self.run(self.running, False, self.running_level)
             self.running = None
         if self.pending is not None:
             self.emit("Z", self.pending, self.pilot_position)
-            self.run(self.pending, False)
+            self.run(self.pending, False, self.clip_level)
             self.pending = None
 
     def wait_idle(self):
@@ -254,8 +260,9 @@
     script.refresh()
 
 
-def scores_at(script, anchor):
-    results = model.search(script.real, script.imag, script.patterns, anchor, script.pilot_position, script.pilot_bits)
+def scores_at(script, anchor, clip_level=0):
+    results = model.search(script.real, script.imag, script.patterns, anchor, script.pilot_position, script.pilot_bits,
+                           clip_level)
     return {(pattern, offset): score for pattern, offset, score, _, _ in results}
 
 
@@ -558,6 +565,50 @@
     script.take_ready()
     script.check_counts()
 
+    # Clipped searches over a telegram that reaches -16, every candidate checked
+    print("make_vectors: clipped one-shot searches")
+    script.configure(0x1FFFF, 2, 0b010110, 0)
+    place_telegram(script, rng, 7, 5, 400, 16, 0.03)
+    place_telegram(script, rng, 16, 12, 400, 11, -0.05)
+    place_telegram(script, rng, 27, 19, 400, 6, 0.0)
+    unclipped = scores_at(script, 400)
+    for level in (0, 1, 3, 6, 10, 15):
+        clipped = scores_at(script, 400, level)
+        changed = sum(clipped[key] != unclipped[key] for key in clipped)
+        print(f"  level {level}: telegrams {clipped[(7, 5)]} {clipped[(16, 12)]} {clipped[(27, 19)]}, "
+              f"{changed} of 768 scores changed by the clip")
+        assert level == 0 or changed > 0
+        script.configure(max(min(clipped.values()) - 1, 0), 2, 0b010110, 0, level)
+        script.note(f"one-shot search at clip level {level}, every detection checked")
+        script.one_shot(400, stream=True)
+        script.take_ready()
+        script.check_counts()
+
+    # The level is copied at the search start, which follows the column by one cycle, so a
+    # change in the first cycle of the search waits for the next one
+    print("make_vectors: clip level changed during a search")
+    high = scores_at(script, 400, 6)
+    low = scores_at(script, 400, 1)
+    threshold = max(max(low.values()), sorted(high.values())[-3]) + 1
+    found = sum(score > threshold for score in high.values())
+    print(f"  threshold {threshold}: {found} detections at level 6, none at level 1")
+    assert found > 0
+    script.receiver(True)
+    script.history_clear()
+    for first, second in ((6, 1), (1, 6)):
+        script.configure(threshold, 2, 0b010110, 0, first)
+        script.note(f"search at clip level {first}, level {second} written in its first cycle")
+        script.column(400 + 1)
+        script.idle(1)
+        script.configure(threshold, 2, 0b010110, 0, second)
+        script.wait_idle()
+        script.receiver(False)
+        script.take_ready()
+        script.check_counts()
+        script.receiver(True)
+        script.history_clear()
+    script.receiver(False)
+
     events = script.list.events
     print("make_vectors: list events " + ", ".join(f"{name} {count}" for name, count in events.items()))
     missing = [name for name, count in events.items() if count == 0]
diff -ruN a/tests/unit/search/search_engine_tb.sv b/tests/unit/search/search_engine_tb.sv
--- a/tests/unit/search/search_engine_tb.sv	2026-12-27 09:07:30.000000000 +0000
+++ b/tests/unit/search/search_engine_tb.sv	2026-12-27 09:07:33.044118074 +0000
@@ -18,6 +18,7 @@
   logic          rx_reset = 1'b0;
   logic          rx_enable = 1'b0;
   logic [16:0]   threshold = 17'h1FFFF;
+  logic [3:0]    clip_level = 4'd0;
   logic [4:0]    pilot_position = 5'd0;
   logic [5:0]    pilot_bits = 6'd0;
   logic [10:0]   search_lag = 11'd0;
@@ -61,6 +62,7 @@
     .rx_reset(rx_reset),
     .rx_enable(rx_enable),
     .threshold(threshold),
+    .clip_level(clip_level),
     .pilot_position(pilot_position),
     .pilot_bits(pilot_bits),
     .search_lag(search_lag),
@@ -438,11 +440,12 @@
       end
       case (command)
         "C": begin
-          void'($fscanf(script, "%h %h %h %h", value[0], value[1], value[2], value[3]));
+          void'($fscanf(script, "%h %h %h %h %h", value[0], value[1], value[2], value[3], value[4]));
           threshold = 17'(value[0]);
           pilot_position = 5'(value[1]);
           pilot_bits = 6'(value[2]);
           search_lag = 11'(value[3]);
+          clip_level = 4'(value[4]);
         end
         "G": begin
           void'($fscanf(script, "%h", value[0]));
diff -ruN a/tests/unit/search/search_lane_tb.sv b/tests/unit/search/search_lane_tb.sv
--- a/tests/unit/search/search_lane_tb.sv	2026-12-27 09:07:30.000000000 +0000
+++ b/tests/unit/search/search_lane_tb.sv	2026-12-27 09:07:33.038376242 +0000
@@ -4,6 +4,7 @@
 
   logic        clk = 1'b0;
   logic [9:0]  sample;
+  logic [3:0]  clip_level = 4'd0;
   logic        sample_valid;
   logic        sample_first;
   logic        sample_last;
@@ -15,6 +16,7 @@
     .clk(clk),
     .scan_en(1'b0),
     .sample(sample),
+    .clip_level(clip_level),
     .sample_valid(sample_valid),
     .sample_first(sample_first),
     .sample_last(sample_last),
@@ -28,6 +30,16 @@
     #1 clk = 1'b0;
   endtask
 
+  function automatic int saturate(input int value, input int level);
+    if (value > level) begin
+      return level;
+    end
+    if (value < -level) begin
+      return -level;
+    end
+    return value;
+  endfunction
+
   int errors = 0;
   int passed = 0;
   int failed = 0;
@@ -71,6 +83,50 @@
       if (errors == 0) begin
         passed++;
       end else begin
+        failed++;
+      end
+      errors = 0;
+    end
+
+    // Every sample pair again at each clip level, I and Q saturated to -L to L
+    $display("search lane: every sample pair at clip levels 1 to 15");
+    for (int level = 1; level < 16; level++) begin
+      clip_level = 4'(level);
+      for (int previous = 0; previous < 1024; previous++) begin
+        for (int current = 0; current < 1024; current++) begin
+          int ai;
+          int aq;
+          int bi;
+          int bq;
+          int x;
+          int y;
+          ai = saturate(int'($signed(5'(previous))), level);
+          aq = saturate(int'($signed(5'(previous >> 5))), level);
+          bi = saturate(int'($signed(5'(current))), level);
+          bq = saturate(int'($signed(5'(current >> 5))), level);
+          x = bi * ai + bq * aq;
+          y = bq * ai - bi * aq;
+          sample_ratio = level[0];
+          sample_valid = 1'b1;
+          sample_first = 1'b1;
+          sample_last = 1'b0;
+          sample = 10'(previous);
+          tick();
+          sample_last = 1'b1;
+          sample = 10'(current);
+          tick();
+          if ((int'($signed(burst_sum_i)) != (level[0] ? -y : y)) || (int'($signed(burst_sum_q)) != (level[0] ? x : -x))) begin
+            errors++;
+            if (errors < 4) begin
+              $display("FAIL: level %0d samples %h %h: %0d %0d", level, previous, current, $signed(burst_sum_i), $signed(burst_sum_q));
+            end
+          end
+        end
+      end
+      $display("  level %0d: %0d of 1048576 sample pairs wrong", level, errors);
+      if (errors == 0) begin
+        passed++;
+      end else begin
         failed++;
       end
       errors = 0;
diff -ruN a/tests/unit/search/search_model.py b/tests/unit/search/search_model.py
--- a/tests/unit/search/search_model.py	2026-12-27 09:07:30.000000000 +0000
+++ b/tests/unit/search/search_model.py	2026-12-27 09:07:33.044416193 +0000
@@ -39,7 +39,12 @@
     return entry & 0x7FF, entry >> 11
 
 
-def search(real, imag, patterns, anchor, pilot_position, pilot_bits):
+def clip(values, level):
+    """I or Q saturated to -level to level, level 0 passing every value."""
+    return values if level == 0 else np.clip(values, -level, level)
+
+
+def search(real, imag, patterns, anchor, pilot_position, pilot_bits, clip_level=0):
     """Score and frequency sums of all 768 candidates, in loop order."""
     offsets = np.arange(OFFSETS)
     results = []
@@ -51,8 +56,8 @@
             distance, base_bin = burst_entry(patterns, pattern, burst)
             columns = (anchor - distance + pilot_position + np.arange(PILOTS)) % COLUMNS
             bins = base_bin + offsets
-            b_i = real[columns][:, bins]
-            b_q = imag[columns][:, bins]
+            b_i = clip(real[columns][:, bins], clip_level)
+            b_q = clip(imag[columns][:, bins], clip_level)
             sum_i = np.zeros(OFFSETS, dtype=np.int64)
             sum_q = np.zeros(OFFSETS, dtype=np.int64)
             for pilot in range(1, PILOTS):
