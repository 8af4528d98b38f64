diff --git a/constraints/tiadc_corrector_func.sdc b/constraints/tiadc_corrector_func.sdc
index 4cdde9d..88d0956 100644
--- a/constraints/tiadc_corrector_func.sdc
+++ b/constraints/tiadc_corrector_func.sdc
@@ -134,6 +134,17 @@ foreach lane $lanes {
   # FIFO entries, read through the multiplexer once the synchronized pointer shows them written
   set_max_delay -ignore_clock_latency $core_period -from [get_pins u_lane$lane.storage_q*/CLK] -to [get_clocks core_clk]
   set_false_path -hold -from [get_pins u_lane$lane.storage_q*/CLK] -to [get_clocks core_clk]
+  # Stall flag of the core clock watch into its two-flop synchronizer (1.2)
+  set_max_delay -ignore_clock_latency $core_period -from [get_pins u_lane$lane.stall_q*/CLK] -to [get_pins u_align.g_lane\[$lane\].u_stall_sync.sync_stage1_q*/D]
+  set_false_path -hold -from [get_pins u_lane$lane.stall_q*/CLK] -to [get_pins u_align.g_lane\[$lane\].u_stall_sync.sync_stage1_q*/D]
+}
+
+# Core beat, core clock to forwarded clocks (1.2)
+# One flop that toggles every four core cycles feeds a two-flop synchronizer
+# in each lane. Bounded by the core period like the other crossings.
+foreach lane $lanes {
+  set_max_delay -ignore_clock_latency $core_period -from [get_pins u_align.beat_q*/CLK] -to [get_pins u_lane$lane.u_beat_sync.sync_stage1_q*/D]
+  set_false_path -hold -from [get_pins u_align.beat_q*/CLK] -to [get_pins u_lane$lane.u_beat_sync.sync_stage1_q*/D]
 }
 
 # Bus access and settings, bus clock to core clock
diff --git a/rtl/tiadc_corr_path.sv b/rtl/tiadc_corr_path.sv
index 5fe1cfd..cb6956a 100644
--- a/rtl/tiadc_corr_path.sv
+++ b/rtl/tiadc_corr_path.sv
@@ -12,6 +12,7 @@ module tiadc_corr_path
   input  logic                          clk,
   input  logic                          rst_n,
   input  logic                          in_valid,
+  input  logic                          in_drop,
   input  logic [3:0][SAMPLE_W-1:0]      in_sample,
   input  logic [3:0][DELAY_W-1:0]       delay,
   input  logic [3:0][GAIN_W-1:0]        gain,
@@ -36,16 +37,18 @@ module tiadc_corr_path
   // Valid pipeline
   // A frame is sent only when the frames before and after it are valid too,
   // because its taps reach into both. The first and last frame of an
-  // aligned run are therefore dropped.
+  // aligned run are therefore dropped. A FIFO error also drops the three
+  // frames that came before it.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       valid_q <= '0;
       prev_valid_q <= 1'b0;
     end else begin
-      valid_q[0] <= in_valid;
-      prev_valid_q <= valid_q[0];
-      valid_q[1] <= in_valid & valid_q[0] & prev_valid_q;
-      valid_q[LATENCY-1:2] <= valid_q[LATENCY-2:1];
+      valid_q[0] <= in_valid & !in_drop;
+      prev_valid_q <= valid_q[0] & !in_drop;
+      valid_q[1] <= in_valid & valid_q[0] & prev_valid_q & !in_drop;
+      valid_q[2] <= valid_q[1] & !in_drop;
+      valid_q[LATENCY-1:3] <= valid_q[LATENCY-2:2];
     end
   end
 
diff --git a/rtl/tiadc_corrector.sv b/rtl/tiadc_corrector.sv
index 0c54dec..b8cc735 100644
--- a/rtl/tiadc_corrector.sv
+++ b/rtl/tiadc_corrector.sv
@@ -96,6 +96,8 @@ module tiadc_corrector
   logic [3:0][FIFO_ADDR_W-1:0] rd_addr;
   logic [3:0][ENTRY_W-1:0] rd_entry;
   logic [3:0][FIFO_PTR_W-1:0] wr_ptr_gray;
+  logic core_beat;
+  logic [3:0] lane_stall;
 
   tiadc_lane_capture u_lane0 (
     .fwd_clk     (fwd_clk0),
@@ -105,7 +107,9 @@ module tiadc_corrector
     .lane_ovr    (lane0_ovr),
     .rd_addr     (rd_addr[0]),
     .rd_entry    (rd_entry[0]),
-    .wr_ptr_gray (wr_ptr_gray[0])
+    .wr_ptr_gray (wr_ptr_gray[0]),
+    .core_beat   (core_beat),
+    .stall       (lane_stall[0])
   );
 
   tiadc_lane_capture u_lane1 (
@@ -116,7 +120,9 @@ module tiadc_corrector
     .lane_ovr    (lane1_ovr),
     .rd_addr     (rd_addr[1]),
     .rd_entry    (rd_entry[1]),
-    .wr_ptr_gray (wr_ptr_gray[1])
+    .wr_ptr_gray (wr_ptr_gray[1]),
+    .core_beat   (core_beat),
+    .stall       (lane_stall[1])
   );
 
   tiadc_lane_capture u_lane2 (
@@ -127,7 +133,9 @@ module tiadc_corrector
     .lane_ovr    (lane2_ovr),
     .rd_addr     (rd_addr[2]),
     .rd_entry    (rd_entry[2]),
-    .wr_ptr_gray (wr_ptr_gray[2])
+    .wr_ptr_gray (wr_ptr_gray[2]),
+    .core_beat   (core_beat),
+    .stall       (lane_stall[2])
   );
 
   tiadc_lane_capture u_lane3 (
@@ -138,11 +146,14 @@ module tiadc_corrector
     .lane_ovr    (lane3_ovr),
     .rd_addr     (rd_addr[3]),
     .rd_entry    (rd_entry[3]),
-    .wr_ptr_gray (wr_ptr_gray[3])
+    .wr_ptr_gray (wr_ptr_gray[3]),
+    .core_beat   (core_beat),
+    .stall       (lane_stall[3])
   );
 
   // Alignment
   logic frame_valid;
+  logic frame_drop;
   logic [3:0][SAMPLE_W-1:0] frame_sample;
   logic [FRAME_RAW_W-1:0] frame_raw;
   logic aligned;
@@ -157,9 +168,12 @@ module tiadc_corrector
     .rst_n          (core_rst_sync_n),
     .lane_rst_n     (lane_rst_sync_n),
     .wr_ptr_gray    (wr_ptr_gray),
+    .core_beat      (core_beat),
+    .lane_stall     (lane_stall),
     .rd_addr        (rd_addr),
     .rd_entry       (rd_entry),
     .frame_valid    (frame_valid),
+    .frame_drop     (frame_drop),
     .frame_sample   (frame_sample),
     .frame_raw      (frame_raw),
     .aligned        (aligned),
@@ -204,6 +218,7 @@ module tiadc_corrector
     .clk       (core_clk),
     .rst_n     (core_rst_sync_n),
     .in_valid  (frame_valid),
+    .in_drop   (frame_drop),
     .in_sample (frame_sample),
     .delay     (delay),
     .gain      (gain),
diff --git a/rtl/tiadc_lane_align.sv b/rtl/tiadc_lane_align.sv
index d123c22..bf74ed1 100644
--- a/rtl/tiadc_lane_align.sv
+++ b/rtl/tiadc_lane_align.sv
@@ -5,7 +5,10 @@
 // holds and the lowest level has reached START_LEVEL, all lanes read one entry
 // every second cycle and the serializer sends the first and second halves of
 // the entries in consecutive cycles. A FIFO error or a lane reset ends
-// alignment, and only new markers can restore it.
+// alignment, and only new markers can restore it. Each lane's write side
+// watches a beat from here and flags a stopped core_clk, which counts as an
+// overflow, because a reader that fell 16 entries behind sees no level
+// change at all.
 module tiadc_lane_align
   import tiadc_pkg::*;
 (
@@ -13,9 +16,12 @@ module tiadc_lane_align
   input  logic                              rst_n,
   input  logic [3:0]                        lane_rst_n,
   input  logic [3:0][FIFO_PTR_W-1:0]        wr_ptr_gray,
+  output logic                              core_beat,
+  input  logic [3:0]                        lane_stall,
   output logic [3:0][FIFO_ADDR_W-1:0]       rd_addr,
   input  logic [3:0][ENTRY_W-1:0]           rd_entry,
   output logic                              frame_valid,
+  output logic                              frame_drop,
   output logic [3:0][SAMPLE_W-1:0]          frame_sample,
   output logic [FRAME_RAW_W-1:0]            frame_raw,
   output logic                              aligned,
@@ -66,6 +72,10 @@ module tiadc_lane_align
   logic [3:0] hold_q;
   logic [3:0] level_ok_q;
   logic [3:0] drop;
+  logic [3:0] stall_sync;
+  logic [3:0] stall_last_q;
+  logic [3:0] stalled;
+  logic       watch_ready;
 
   // Per-lane pointers and levels
   for (genvar k = 0; k < 4; k++) begin : g_lane
@@ -86,7 +96,27 @@ module tiadc_lane_align
 
     assign level[k] = wr_ptr_bin[k] - rd_ptr_q[k];
     assign not_empty[k] = ready_q[k] && (wr_ptr_bin[k] != rd_ptr_q[k]);
-    assign overflow[k] = ready_q[k] && !lane_reset[k] && (level[k] >= FIFO_PTR_W'(OVERFLOW_LEVEL));
+    tiadc_sync #(
+      .WIDTH (1)
+    ) u_stall_sync (
+      .clk   (clk),
+      .rst_n (!lane_reset[k]),
+      .d     (lane_stall[k]),
+      .q     (stall_sync[k])
+    );
+
+    // Only a rise counts, so that a flag still up from a stop before a
+    // core reset does not spoil the count alignment after it.
+    always_ff @(posedge clk) begin
+      if (lane_reset[k]) begin
+        stall_last_q[k] <= 1'b1;
+      end else begin
+        stall_last_q[k] <= stall_sync[k];
+      end
+    end
+
+    assign stalled[k] = stall_sync[k] && !stall_last_q[k] && watch_ready;
+    assign overflow[k] = ready_q[k] && !lane_reset[k] && ((level[k] >= FIFO_PTR_W'(OVERFLOW_LEVEL)) || stalled[k]);
     assign start_level_reached[k] = ready_q[k] && (level[k] >= FIFO_PTR_W'(START_LEVEL));
 
     assign head_marker[k] = (rd_entry[k][FIRST_LSB +: RAW_W] == MARKER);
@@ -197,6 +227,28 @@ module tiadc_lane_align
     end
   end
 
+  // Core beat for the write sides
+  // The beat stands still during a core reset, so the write sides flag a
+  // stall then. Their flags are ignored until 32 cycles after the release,
+  // by when the beat has cleared them.
+  logic [2:0] beat_q;
+  logic [4:0] watch_wait_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      beat_q <= '0;
+      watch_wait_q <= '0;
+    end else begin
+      beat_q <= beat_q + 1'b1;
+      if (!watch_ready) begin
+        watch_wait_q <= watch_wait_q + 1'b1;
+      end
+    end
+  end
+
+  assign core_beat = beat_q[2];
+  assign watch_ready = &watch_wait_q;
+
   // Read pointers.
   // A FIFO error flushes every reader to its write pointer, because an
   // overrun head can no longer be trusted.
@@ -267,6 +319,11 @@ module tiadc_lane_align
   end
 
   assign frame_valid = frame_valid_q;
+
+  // Frames read just before an error was seen may hold overwritten entries,
+  // because the synchronized pointers and stall flags show a core_clk stop
+  // only two cycles after the restart. The correction path drops them.
+  assign frame_drop = fifo_error;
   assign frame_raw = frame_raw_q;
 
   for (genvar k = 0; k < 4; k++) begin : g_sample
diff --git a/rtl/tiadc_lane_capture.sv b/rtl/tiadc_lane_capture.sv
index b71aa18..6a67d53 100644
--- a/rtl/tiadc_lane_capture.sv
+++ b/rtl/tiadc_lane_capture.sv
@@ -14,7 +14,9 @@ module tiadc_lane_capture
   input  logic                   lane_ovr,
   input  logic [FIFO_ADDR_W-1:0] rd_addr,
   output logic [ENTRY_W-1:0]     rd_entry,
-  output logic [FIFO_PTR_W-1:0]  wr_ptr_gray
+  output logic [FIFO_PTR_W-1:0]  wr_ptr_gray,
+  input  logic                   core_beat,
+  output logic                   stall
 );
 
   // Write-side reset
@@ -93,4 +95,48 @@ module tiadc_lane_capture
   // Read multiplexer for the core side
   assign rd_entry = storage_q[rd_addr];
 
+  // Core clock watch
+  // The core's beat changes every second forwarded-clock cycle, and a sample
+  // near its edge may resolve either way, so up to three equal samples are
+  // normal. Five equal samples mean that core_clk has stopped and that the
+  // reader may fall a whole FIFO behind, which its level cannot show. The
+  // watch starts at the first change after the reset, because the
+  // synchronizer shows zeros until then.
+  logic       beat_sync;
+  logic       beat_last_q;
+  logic       watching_q;
+  logic [1:0] quiet_q;
+  logic       stall_q;
+
+  tiadc_sync #(
+    .WIDTH (1)
+  ) u_beat_sync (
+    .clk   (fwd_clk),
+    .rst_n (rst_n),
+    .d     (core_beat),
+    .q     (beat_sync)
+  );
+
+  always_ff @(posedge fwd_clk) begin
+    if (!rst_n) begin
+      beat_last_q <= 1'b0;
+      watching_q <= 1'b0;
+      quiet_q <= '0;
+      stall_q <= 1'b0;
+    end else begin
+      beat_last_q <= beat_sync;
+      if (beat_sync != beat_last_q) begin
+        watching_q <= 1'b1;
+        quiet_q <= '0;
+        stall_q <= 1'b0;
+      end else if (quiet_q == 2'd3) begin
+        stall_q <= watching_q;
+      end else begin
+        quiet_q <= quiet_q + 1'b1;
+      end
+    end
+  end
+
+  assign stall = stall_q;
+
 endmodule
