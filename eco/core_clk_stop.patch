diff --git a/constraints/tiadc_corrector_func.sdc b/constraints/tiadc_corrector_func.sdc
index 4cdde9d..45128a2 100644
--- a/constraints/tiadc_corrector_func.sdc
+++ b/constraints/tiadc_corrector_func.sdc
@@ -134,6 +134,18 @@ foreach lane $lanes {
   # FIFO entries, read through the multiplexer once the synchronized pointer shows them written
   set_max_delay -ignore_clock_latency $core_period -from [get_pins u_lane$lane.storage_q*/CLK] -to [get_clocks core_clk]
   set_false_path -hold -from [get_pins u_lane$lane.storage_q*/CLK] -to [get_clocks core_clk]
+  # Stall flag of the core clock watch into its two-flop synchronizer (1.2)
+  set_max_delay -ignore_clock_latency $core_period -from [get_pins u_lane$lane.stall_q*/CLK] -to [get_pins u_align.g_lane\[$lane\].u_stall_sync.sync_stage1_q*/D]
+  set_false_path -hold -from [get_pins u_lane$lane.stall_q*/CLK] -to [get_pins u_align.g_lane\[$lane\].u_stall_sync.sync_stage1_q*/D]
+}
+
+# Core beat, core clock to forwarded clocks (1.2)
+# The beat, a flop that toggles every four core cycles, and the flag that the
+# core is out of reset feed two-flop synchronizers in each lane. Bounded by
+# the core period like the other crossings.
+foreach lane $lanes {
+  set_max_delay -ignore_clock_latency $core_period -from [get_pins u_align.beat_*/CLK] -to [get_pins u_lane$lane.u_beat_sync.sync_stage1_q*/D]
+  set_false_path -hold -from [get_pins u_align.beat_*/CLK] -to [get_pins u_lane$lane.u_beat_sync.sync_stage1_q*/D]
 }
 
 # Bus access and settings, bus clock to core clock
diff --git a/rtl/tiadc_corr_path.sv b/rtl/tiadc_corr_path.sv
index 5fe1cfd..39f24d4 100644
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
@@ -36,9 +37,11 @@ module tiadc_corr_path
   // Valid pipeline
   // A frame is sent only when the frames before and after it are valid too,
   // because its taps reach into both. The first and last frame of an
-  // aligned run are therefore dropped.
+  // aligned run are therefore dropped. A FIFO error drops every frame in
+  // the path, since a core_clk stop may be seen only after frames read from
+  // overwritten entries have gone in.
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!rst_n || in_drop) begin
       valid_q <= '0;
       prev_valid_q <= 1'b0;
     end else begin
@@ -114,10 +117,10 @@ module tiadc_corr_path
   end
 
   // Output register
-  // It is cleared by the reset too, because valid_q is cleared in the same
-  // edge and the data must fall with ddc_valid.
+  // It is cleared by the reset and the drop too, because valid_q is cleared
+  // in the same edge and the data must fall with ddc_valid.
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!rst_n || in_drop) begin
       ddc_data <= '0;
     end else begin
       ddc_data <= valid_q[LATENCY-2] ? trimmed : '0;
diff --git a/rtl/tiadc_corrector.sv b/rtl/tiadc_corrector.sv
index 0c54dec..71ab50f 100644
--- a/rtl/tiadc_corrector.sv
+++ b/rtl/tiadc_corrector.sv
@@ -96,6 +96,9 @@ module tiadc_corrector
   logic [3:0][FIFO_ADDR_W-1:0] rd_addr;
   logic [3:0][ENTRY_W-1:0] rd_entry;
   logic [3:0][FIFO_PTR_W-1:0] wr_ptr_gray;
+  logic core_beat;
+  logic core_live;
+  logic [3:0] lane_stall;
 
   tiadc_lane_capture u_lane0 (
     .fwd_clk     (fwd_clk0),
@@ -105,7 +108,10 @@ module tiadc_corrector
     .lane_ovr    (lane0_ovr),
     .rd_addr     (rd_addr[0]),
     .rd_entry    (rd_entry[0]),
-    .wr_ptr_gray (wr_ptr_gray[0])
+    .wr_ptr_gray (wr_ptr_gray[0]),
+    .core_beat   (core_beat),
+    .core_live   (core_live),
+    .stall       (lane_stall[0])
   );
 
   tiadc_lane_capture u_lane1 (
@@ -116,7 +122,10 @@ module tiadc_corrector
     .lane_ovr    (lane1_ovr),
     .rd_addr     (rd_addr[1]),
     .rd_entry    (rd_entry[1]),
-    .wr_ptr_gray (wr_ptr_gray[1])
+    .wr_ptr_gray (wr_ptr_gray[1]),
+    .core_beat   (core_beat),
+    .core_live   (core_live),
+    .stall       (lane_stall[1])
   );
 
   tiadc_lane_capture u_lane2 (
@@ -127,7 +136,10 @@ module tiadc_corrector
     .lane_ovr    (lane2_ovr),
     .rd_addr     (rd_addr[2]),
     .rd_entry    (rd_entry[2]),
-    .wr_ptr_gray (wr_ptr_gray[2])
+    .wr_ptr_gray (wr_ptr_gray[2]),
+    .core_beat   (core_beat),
+    .core_live   (core_live),
+    .stall       (lane_stall[2])
   );
 
   tiadc_lane_capture u_lane3 (
@@ -138,11 +150,15 @@ module tiadc_corrector
     .lane_ovr    (lane3_ovr),
     .rd_addr     (rd_addr[3]),
     .rd_entry    (rd_entry[3]),
-    .wr_ptr_gray (wr_ptr_gray[3])
+    .wr_ptr_gray (wr_ptr_gray[3]),
+    .core_beat   (core_beat),
+    .core_live   (core_live),
+    .stall       (lane_stall[3])
   );
 
   // Alignment
   logic frame_valid;
+  logic frame_drop;
   logic [3:0][SAMPLE_W-1:0] frame_sample;
   logic [FRAME_RAW_W-1:0] frame_raw;
   logic aligned;
@@ -157,9 +173,13 @@ module tiadc_corrector
     .rst_n          (core_rst_sync_n),
     .lane_rst_n     (lane_rst_sync_n),
     .wr_ptr_gray    (wr_ptr_gray),
+    .core_beat      (core_beat),
+    .core_live      (core_live),
+    .lane_stall     (lane_stall),
     .rd_addr        (rd_addr),
     .rd_entry       (rd_entry),
     .frame_valid    (frame_valid),
+    .frame_drop     (frame_drop),
     .frame_sample   (frame_sample),
     .frame_raw      (frame_raw),
     .aligned        (aligned),
@@ -204,6 +224,7 @@ module tiadc_corrector
     .clk       (core_clk),
     .rst_n     (core_rst_sync_n),
     .in_valid  (frame_valid),
+    .in_drop   (frame_drop),
     .in_sample (frame_sample),
     .delay     (delay),
     .gain      (gain),
@@ -238,6 +259,7 @@ module tiadc_corrector
     .frame_valid    (frame_valid),
     .frame_raw      (frame_raw),
     .aligned        (aligned),
+    .frame_drop     (frame_drop),
     .capture_start  (capture_start),
     .capture_busy   (capture_busy),
     .capture_done   (capture_done),
diff --git a/rtl/tiadc_lane_align.sv b/rtl/tiadc_lane_align.sv
index d123c22..e32b225 100644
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
@@ -13,9 +16,13 @@ module tiadc_lane_align
   input  logic                              rst_n,
   input  logic [3:0]                        lane_rst_n,
   input  logic [3:0][FIFO_PTR_W-1:0]        wr_ptr_gray,
+  output logic                              core_beat,
+  output logic                              core_live,
+  input  logic [3:0]                        lane_stall,
   output logic [3:0][FIFO_ADDR_W-1:0]       rd_addr,
   input  logic [3:0][ENTRY_W-1:0]           rd_entry,
   output logic                              frame_valid,
+  output logic                              frame_drop,
   output logic [3:0][SAMPLE_W-1:0]          frame_sample,
   output logic [FRAME_RAW_W-1:0]            frame_raw,
   output logic                              aligned,
@@ -66,6 +73,9 @@ module tiadc_lane_align
   logic [3:0] hold_q;
   logic [3:0] level_ok_q;
   logic [3:0] drop;
+  logic [3:0] stall_sync;
+  logic [3:0] stall_last_q;
+  logic [3:0] stalled;
 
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
+    assign stalled[k] = stall_sync[k] && !stall_last_q[k];
+    assign overflow[k] = ready_q[k] && !lane_reset[k] && ((level[k] >= FIFO_PTR_W'(OVERFLOW_LEVEL)) || stalled[k]);
     assign start_level_reached[k] = ready_q[k] && (level[k] >= FIFO_PTR_W'(START_LEVEL));
 
     assign head_marker[k] = (rd_entry[k][FIRST_LSB +: RAW_W] == MARKER);
@@ -197,6 +227,26 @@ module tiadc_lane_align
     end
   end
 
+  // Core beat for the write sides
+  // The beat stands still during a core reset too, so a second flag tells
+  // the write sides that the core is out of reset and the beat means
+  // something. With core_clk stopped it keeps its value.
+  logic [2:0] beat_q;
+  logic       beat_live_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      beat_q <= '0;
+      beat_live_q <= 1'b0;
+    end else begin
+      beat_q <= beat_q + 1'b1;
+      beat_live_q <= 1'b1;
+    end
+  end
+
+  assign core_beat = beat_q[2];
+  assign core_live = beat_live_q;
+
   // Read pointers.
   // A FIFO error flushes every reader to its write pointer, because an
   // overrun head can no longer be trusted.
@@ -267,6 +317,23 @@ module tiadc_lane_align
   end
 
   assign frame_valid = frame_valid_q;
+
+  // Frames read before an error was seen may hold overwritten entries,
+  // because the synchronized pointers show a core_clk stop two cycles after
+  // the restart and a late stall flag up to nine. The correction path drops
+  // every frame that it holds and the snapshot aborts its capture, a cycle
+  // after the error to keep its long wires off the level compare.
+  logic frame_drop_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      frame_drop_q <= 1'b0;
+    end else begin
+      frame_drop_q <= fifo_error;
+    end
+  end
+
+  assign frame_drop = frame_drop_q;
   assign frame_raw = frame_raw_q;
 
   for (genvar k = 0; k < 4; k++) begin : g_sample
diff --git a/rtl/tiadc_lane_capture.sv b/rtl/tiadc_lane_capture.sv
index b71aa18..faaa77c 100644
--- a/rtl/tiadc_lane_capture.sv
+++ b/rtl/tiadc_lane_capture.sv
@@ -14,7 +14,10 @@ module tiadc_lane_capture
   input  logic                   lane_ovr,
   input  logic [FIFO_ADDR_W-1:0] rd_addr,
   output logic [ENTRY_W-1:0]     rd_entry,
-  output logic [FIFO_PTR_W-1:0]  wr_ptr_gray
+  output logic [FIFO_PTR_W-1:0]  wr_ptr_gray,
+  input  logic                   core_beat,
+  input  logic                   core_live,
+  output logic                   stall
 );
 
   // Write-side reset
@@ -93,4 +96,52 @@ module tiadc_lane_capture
   // Read multiplexer for the core side
   assign rd_entry = storage_q[rd_addr];
 
+  // Core clock watch
+  // The core's beat changes every second forwarded-clock cycle, and a sample
+  // near its edge may resolve either way, so up to three equal samples are
+  // normal. Five equal samples mean that core_clk has stopped and that the
+  // reader may fall a whole FIFO behind, which its level cannot show. The
+  // watch rests while the core is in reset, and starts again at the first
+  // change after that or after this side's own reset.
+  logic [1:0] beat_sync;
+  logic       beat_last_q;
+  logic       watching_q;
+  logic [1:0] quiet_q;
+  logic       stall_q;
+
+  tiadc_sync #(
+    .WIDTH (2)
+  ) u_beat_sync (
+    .clk   (fwd_clk),
+    .rst_n (rst_n),
+    .d     ({core_live, core_beat}),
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
+      beat_last_q <= beat_sync[0];
+      if (!beat_sync[1]) begin
+        watching_q <= 1'b0;
+        quiet_q <= '0;
+        stall_q <= 1'b0;
+      end else if (beat_sync[0] != beat_last_q) begin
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
diff --git a/rtl/tiadc_snapshot.sv b/rtl/tiadc_snapshot.sv
index 15072d9..ff2cce8 100644
--- a/rtl/tiadc_snapshot.sv
+++ b/rtl/tiadc_snapshot.sv
@@ -15,6 +15,7 @@ module tiadc_snapshot
   input  logic                    frame_valid,
   input  logic [FRAME_RAW_W-1:0]  frame_raw,
   input  logic                    aligned,
+  input  logic                    frame_drop,
   input  logic                    capture_start,
   output logic                    capture_busy,
   output logic                    capture_done,
@@ -42,8 +43,12 @@ module tiadc_snapshot
   logic                   take_frame;
   logic                   lost;
 
+  // A FIFO error aborts the capture until the last word is in, because the
+  // frames taken just before it may hold overwritten entries. The drop comes
+  // a cycle after the error, and the drain still waits for one seen a cycle
+  // later than that.
   assign take_frame = busy_q && !last_q && aligned && frame_valid;
-  assign lost = busy_q && !last_q && (!aligned || (started_q && !frame_valid));
+  assign lost = busy_q && (frame_drop || (!last_q && (!aligned || (started_q && !frame_valid))));
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -68,6 +73,8 @@ module tiadc_snapshot
         snapshot_valid <= 1'b0;
       end else if (lost) begin
         busy_q <= 1'b0;
+        last_q <= 1'b0;
+        drain_q <= '0;
         capture_abort <= 1'b1;
       end else if (take_frame) begin
         started_q <= 1'b1;
@@ -79,7 +86,7 @@ module tiadc_snapshot
       end
 
       // Done once the last word is in its macro
-      if (drain_q[1]) begin
+      if (drain_q[1] && !lost) begin
         busy_q <= 1'b0;
         last_q <= 1'b0;
         capture_done <= 1'b1;
diff --git a/tb/tiadc_converter_model.sv b/tb/tiadc_converter_model.sv
index b240806..8fcaf76 100644
--- a/tb/tiadc_converter_model.sv
+++ b/tb/tiadc_converter_model.sv
@@ -121,8 +121,10 @@ module tiadc_converter_model
   // Reset the lanes in mask for width forwarded-clock periods, then send markers on
   // every lane at one sampling instant, gap rising edges after each reset release.
   // With early_lane set, that lane gets its marker one edge sooner than allowed.
-  // New latencies take effect while the lanes are in reset, so the stream never jumps in traffic.
+  // New latencies and clock phases take effect while the lanes are in reset, so the
+  // stream never jumps in traffic.
   int next_latency [4] = '{-1, -1, -1, -1};
+  real next_phase_ns [4] = '{-1.0, -1.0, -1.0, -1.0};
 
   task automatic restart(input logic [3:0] mask, input real width_periods, input int gap = 4,
                          input int early_lane = -1);
@@ -135,6 +137,9 @@ module tiadc_converter_model
           if (next_latency[k] >= 0)
             latency[k] = next_latency[k];
           next_latency[k] = -1;
+          if (next_phase_ns[k] >= 0.0)
+            phase_ns[k] = next_phase_ns[k];
+          next_phase_ns[k] = -1.0;
         end
       #(width_periods * 2.0 * core_period_ns * 1ns);
       for (int k = 0; k < 4; k++)
diff --git a/tb/tiadc_output_checker.sv b/tb/tiadc_output_checker.sv
index f0684e2..73ff095 100644
--- a/tb/tiadc_output_checker.sv
+++ b/tb/tiadc_output_checker.sv
@@ -34,6 +34,12 @@ module tiadc_output_checker
   longint lanes_exempt = 0;
   longint valid_cycles = 0;
   longint cycles = 0;
+  longint last_valid_frame = -1;
+  longint last_valid_ps = -1;
+
+  // Mismatched frames listed per segment, later ones are only counted
+  localparam int LISTED_MISMATCHES = 8;
+  int segment_mismatches = 0;
 
   // Set by the test once every reset has acted, since outputs before that are not judged
   bit active = 1'b0;
@@ -73,16 +79,29 @@ module tiadc_output_checker
 
   function automatic void report_mismatch(input longint m, input cycle_t c, input bit first, input bit last);
     int expected;
+    string message = "";
     for (int k = 0; k < 4; k++) begin
+      string lane_message = "";
       if (lane_exempt(k, first, last))
         continue;
       if (!taps_known(k, m))
-        $error("%0d ps: frame %0d lane %0d reads samples that were never sent", c.t_ps, m, k);
+        lane_message = $sformatf("%0d ps: frame %0d lane %0d reads samples that were never sent", c.t_ps, m, k);
       else if (!lane_matches(k, m, c.t_ps, lane_value(c.data, k), expected))
-        $error("%0d ps: frame %0d lane %0d: expected %0d, got %0d (delay %0d gain %0d offset %0d)", c.t_ps, m, k,
-               expected, lane_value(c.data, k), current_correction(Q_DELAY + k), current_correction(Q_GAIN + k),
-               current_correction(Q_OFFSET + k));
+        lane_message = $sformatf("%0d ps: frame %0d lane %0d: expected %0d, got %0d (delay %0d gain %0d offset %0d)",
+                                 c.t_ps, m, k, expected, lane_value(c.data, k), current_correction(Q_DELAY + k),
+                                 current_correction(Q_GAIN + k), current_correction(Q_OFFSET + k));
+      if (lane_message == "")
+        continue;
+      if (message == "")
+        message = lane_message;
+      if (!errors_quiet && segment_mismatches < LISTED_MISMATCHES)
+        $error("%s", lane_message);
     end
+    if (!errors_quiet && segment_mismatches == LISTED_MISMATCHES)
+      $display("%0d ps: further mismatches of this segment are counted, not listed", c.t_ps);
+    if (error_note == "")
+      error_note = message;
+    segment_mismatches++;
     errors++;
   endfunction
 
@@ -92,18 +111,16 @@ module tiadc_output_checker
     bit by_marker = c.marker_sent > c.disturbance && c.marker_sent <= c.t_ps;
     bit by_count = c.count_allowed && c.core_release > c.disturbance && c.core_release <= c.t_ps;
 
-    if (!by_marker && !by_count) begin
-      $error("%0d ps: ddc_valid rose with no marker and no core reset since the lanes were disturbed at %0d ps (last marker %0d ps, core reset released %0d ps)",
-             c.t_ps, c.disturbance, c.marker_sent, c.core_release);
-      errors++;
-    end
+    segment_mismatches = 0;
+    if (!by_marker && !by_count)
+      complain($sformatf("%0d ps: ddc_valid rose with no marker and no core reset since the lanes were disturbed at %0d ps (last marker %0d ps, core reset released %0d ps)",
+                         c.t_ps, c.disturbance, c.marker_sent, c.core_release));
 
     for (longint m = newest; m >= 1 && m > newest - 256; m--)
       if (frame_matches(m, c, 1'b1, last))
         found.push_back(m);
     if (found.size() == 0) begin
-      $error("%0d ps: first valid frame %016h matches no aligned frame of the stimulus", c.t_ps, c.data);
-      errors++;
+      complain($sformatf("%0d ps: first valid frame %016h matches no aligned frame of the stimulus", c.t_ps, c.data));
       next_frame = newest;
     end else begin
       next_frame = found[0];
@@ -118,11 +135,9 @@ module tiadc_output_checker
     // is counted, not failed, because both halves carry aligned samples.
     if (by_marker && found.size() > 0) begin
       longint after_marker = next_frame - marker_frame;
-      if (marker_start_pending && (after_marker < 0 || after_marker > 2)) begin
-        $error("%0d ps: marker alignment started at frame %0d, %0d frames from the marker frame %0d", c.t_ps,
-               next_frame, after_marker, marker_frame);
-        errors++;
-      end
+      if (marker_start_pending && (after_marker < 0 || after_marker > 2))
+        complain($sformatf("%0d ps: marker alignment started at frame %0d, %0d frames from the marker frame %0d",
+                           c.t_ps, next_frame, after_marker, marker_frame));
       if (after_marker % 2 != 0)
         odd_starts++;
     end else if (found.size() > 0 && (next_frame - marker_frame) % 2 != 0)
@@ -152,11 +167,9 @@ module tiadc_output_checker
     if (!frame_matches(next_frame, c, first, last))
       report_mismatch(next_frame, c, first, last);
     if (vector_expected.exists(next_frame)) begin
-      if (c.data !== vector_expected[next_frame]) begin
-        $error("%0d ps: frame %0d: ddc_data %016h, vector file %016h", c.t_ps, next_frame, c.data,
-               vector_expected[next_frame]);
-        errors++;
-      end
+      if (c.data !== vector_expected[next_frame])
+        complain($sformatf("%0d ps: frame %0d: ddc_data %016h, vector file %016h", c.t_ps, next_frame, c.data,
+                           vector_expected[next_frame]));
       vector_frames_checked++;
       vector_expected.delete(next_frame);
     end
@@ -164,6 +177,8 @@ module tiadc_output_checker
       if (lane_exempt(k, first, last))
         lanes_exempt++;
     frames_checked++;
+    last_valid_frame = next_frame;
+    last_valid_ps = c.t_ps;
     next_frame++;
   endfunction
 
@@ -189,10 +204,8 @@ module tiadc_output_checker
       cycles++;
       if (ddc_valid)
         valid_cycles++;
-      if (!ddc_valid && ddc_data != '0) begin
-        $error("%0d ps: ddc_data %016h while ddc_valid is low", c.t_ps, ddc_data);
-        errors++;
-      end
+      if (!ddc_valid && ddc_data != '0)
+        complain($sformatf("%0d ps: ddc_data %016h while ddc_valid is low", c.t_ps, ddc_data));
       pending.push_back(c);
       process_pending();
     end
diff --git a/tb/tiadc_tb.sv b/tb/tiadc_tb.sv
index 57d9a9d..21267f1 100644
--- a/tb/tiadc_tb.sv
+++ b/tb/tiadc_tb.sv
@@ -123,8 +123,7 @@ module tiadc_tb;
   end
 
   function automatic void fail(input string message);
-    $error("%0d ps: %s", now_ps(), message);
-    errors++;
+    complain($sformatf("%0d ps: %s", now_ps(), message));
   endfunction
 
   task automatic core_cycles(input int count);
@@ -1069,6 +1068,434 @@ module tiadc_tb;
       wait_aligned(300, "markers after drift");
       expect_continuous(300, "markers after drift");
     end
+
+    // Core clock stopped while the lanes stream
+    core_clk_stop_subset();
+  endtask
+
+  // ------------------------------------------------------------------
+  // Core clock stopped while the lane write sides run on
+  // ------------------------------------------------------------------
+
+  // The entry read at the first edge after a restart reaches the port in cycle 15
+  // (first half, FIFO read to ddc_data), and the frame ahead of it taps into it
+  localparam int FIRST_READ_AT_PORT = 15;
+  localparam int RESTART_WINDOW = 48;
+
+  // Rising core_clk edges, and ddc_valid in the first cycles after a restart
+  longint core_edges = 0;
+  int edges_since_restart = -1;
+  bit valid_after_restart [RESTART_WINDOW];
+  longint sample_after_restart_ps [RESTART_WINDOW];
+  real stop_start_ns = 0.0;
+  longint restart_ps = 0;
+
+  always @(posedge core_clk) begin
+    core_edges++;
+    if (edges_since_restart >= 0 && edges_since_restart < RESTART_WINDOW)
+      edges_since_restart++;
+  end
+
+  always @(negedge core_clk) begin
+    if (edges_since_restart > 0 && edges_since_restart < RESTART_WINDOW) begin
+      valid_after_restart[edges_since_restart] = ddc_valid;
+      sample_after_restart_ps[edges_since_restart] = now_ps();
+    end
+  end
+
+  // Called at a falling edge, so that the next rising edge is the first one left out
+  task automatic core_clock_off();
+    #(core_period_ns / 4.0 * 1ns);
+    core_clock_enable = 1'b0;
+    stop_start_ns = $realtime / 1ns;
+  endtask
+
+  // Back on the old grid, with exactly cycles rising edges left out
+  task automatic core_clock_on(input int cycles);
+    real restart_ns = stop_start_ns + real'(cycles) * core_period_ns;
+    if ($realtime / 1ns > restart_ns)
+      fail($sformatf("core_clk restarted %0.3f ns late", $realtime / 1ns - restart_ns));
+    else
+      #((restart_ns - $realtime / 1ns) * 1ns);
+    foreach (valid_after_restart[n])
+      valid_after_restart[n] = 1'b0;
+    edges_since_restart = 0;
+    restart_ps = now_ps();
+    core_clock_enable = 1'b1;
+  endtask
+
+  // Where the first left-out rising edge falls in the fwd_clk0 period, 0 to 1
+  function automatic real stop_phase();
+    real first_missing = $realtime / 1ns + core_period_ns / 2.0;
+    real position = (first_missing - u_converter.phase_ns[0]) / (2.0 * core_period_ns);
+    return position - $floor(position);
+  endfunction
+
+  // Waits for a stop in the given half of the fwd_clk0 period, at the given pair of
+  // core edges modulo 8. Within one alignment the pair fixes the read phase and the
+  // phase of the beat that the write sides watch.
+  task automatic wait_stop_slot(input int half, input int slot);
+    for (int i = 0; i < 9; i++) begin
+      real shifted = stop_phase() + 0.125;
+      int position = int'($floor((shifted - $floor(shifted)) * 2.0));
+      if (position == half && (core_edges / 2) % 4 == slot)
+        return;
+      core_cycles(1);
+    end
+    fail($sformatf("no stop slot for half %0d, slot %0d", half, slot));
+  endtask
+
+  // Last cycle of the run of ddc_valid that the restart found, 0 if it was low
+  function automatic int restart_run_end();
+    int last = 0;
+    for (int n = 1; n < RESTART_WINDOW && valid_after_restart[n]; n++)
+      last = n;
+    return last;
+  endfunction
+
+  // No frame read after the restart may leave with ddc_valid high, nor a frame whose taps reach into one
+  function automatic void check_restart_run();
+    int last = restart_run_end();
+    longint frame = -1;
+    if (last > 0 && u_checker.last_valid_ps == sample_after_restart_ps[last])
+      frame = u_checker.last_valid_frame;
+    if (last >= FIRST_READ_AT_PORT)
+      fail($sformatf("ddc_valid high up to cycle %0d after the restart, so frames read after the restart were sent",
+                     last));
+    else if (last == FIRST_READ_AT_PORT - 1 && frame >= 0 && frame % 2 == 1)
+      fail($sformatf("frame %0d sent in cycle %0d after the restart, its taps reach into the entry read at the restart",
+                     frame, last));
+  endfunction
+
+  // Case bookkeeping
+  int stop_hold_cycles = 150;
+  int stop_cases = 0;
+  int stop_cases_failed = 0;
+  int stops_ended = 0;
+  int short_stops_ended = 0;
+  int short_stops_continued = 0;
+  int count_searches_continued = 0;
+  int count_searches = 0;
+  int stop_errors_before = 0;
+
+  function automatic void stop_case_begin();
+    stop_errors_before = errors;
+    error_note = "";
+  endfunction
+
+  function automatic void stop_case_end(input string where);
+    stop_cases++;
+    if (errors != stop_errors_before) begin
+      stop_cases_failed++;
+      $display("core_clk stop FAIL: %0s: %0d errors, first: %0s", where, errors - stop_errors_before, error_note);
+    end
+  endfunction
+
+  function automatic void report_stop_cases();
+    $display("core_clk stop: %0d cases, %0d failed", stop_cases, stop_cases_failed);
+    $display("core_clk stop: alignment ended after %0d stops; stops under 16 core cycles went on %0d times and ended %0d times; count alignment went on after %0d of %0d stops",
+             stops_ended, short_stops_continued, short_stops_ended, count_searches_continued, count_searches);
+  endfunction
+
+  task automatic wait_alignment_quietly(input int limit_cycles, output bit aligned);
+    int waited = 0;
+    longint since = disturbance_ps > core_reset_ps ? disturbance_ps : core_reset_ps;
+    while (!(ddc_valid && valid_rise_ps > since) && waited < limit_cycles) begin
+      core_cycles(1);
+      waited++;
+    end
+    aligned = waited < limit_cycles;
+  endtask
+
+  task automatic stop_recovery(input bit core_recovery);
+    if (core_recovery) begin
+      core_reset_pulse(3.0);
+      wait_aligned(300, "count alignment after the core reset");
+      load_trained_corrections();
+    end else begin
+      u_checker.marker_start_pending = 1'b1;
+      u_converter.restart(4'b1111, 2.0);
+      wait_aligned(300, "marker alignment after the lane reset");
+    end
+    expect_continuous(stop_hold_cycles, "after the recovery");
+  endtask
+
+  // New lane phases and marker skew, taken in through a lane reset
+  task automatic set_lane_setup(input real phases [4], input int latencies [4], input real shift_ns,
+                                input string name);
+    for (int k = 0; k < 4; k++) begin
+      u_converter.next_phase_ns[k] = phases[k] + shift_ns;
+      u_converter.next_latency[k] = latencies[k];
+    end
+    u_checker.marker_start_pending = 1'b1;
+    u_converter.restart(4'b1111, 2.0);
+    wait_aligned(300, $sformatf("%0s lanes", name));
+    expect_continuous(stop_hold_cycles, $sformatf("%0s lanes", name));
+  endtask
+
+  // One stop while the lanes stream, then a recovery. A stop may go on unnoticed only
+  // if it is shorter than 16 core cycles, and then nothing may show at all.
+  task automatic stop_case(input int cycles, input int half, input int slot, input bit core_recovery,
+                           input string lanes);
+    logic [31:0] events;
+    int falls;
+    int rises;
+    bit ended;
+    string where;
+
+    stop_case_begin();
+    bus_write(REG_EVENTS, 32'hFFFF);
+    core_cycles(2);
+    wait_stop_slot(half, slot);
+    where = $sformatf("stop of %0d core cycles, %0s lanes, at %0.2f of the fwd_clk0 period, core edge %0d mod 8, %0s after",
+                      cycles, lanes, stop_phase(), core_edges % 8, core_recovery ? "core reset" : "lane reset");
+    if (!ddc_valid)
+      fail("lanes not streaming before the stop");
+    falls = valid_falls;
+    rises = valid_rises;
+
+    core_clock_off();
+    disturbance_ps = now_ps();
+    core_clock_on(cycles);
+    core_cycles(RESTART_WINDOW);
+
+    ended = valid_falls != falls || !ddc_valid;
+    bus_read(REG_EVENTS, events);
+    if (ended) begin
+      stops_ended++;
+      if (cycles < 16)
+        short_stops_ended++;
+      check_restart_run();
+      if (!events[EV_ALIGN_LOST])
+        fail($sformatf("alignment ended, EVENTS %08h without alignment lost", events));
+      else if (cycles >= 16 && events[EV_OVERFLOW +: 4] != 4'hF)
+        fail($sformatf("EVENTS %08h, overflow not shown on every lane", events));
+      else if (events[EV_OVERFLOW +: 4] == '0 && events[EV_UNDERFLOW +: 4] == '0)
+        fail($sformatf("EVENTS %08h, alignment lost without a FIFO error", events));
+      core_cycles(stop_hold_cycles);
+      if (valid_rises != rises)
+        fail("ddc_valid came back with no lane reset and no core reset");
+    end else begin
+      if (cycles >= 16)
+        fail($sformatf("alignment went on (EVENTS %08h)", events));
+      else
+        short_stops_continued++;
+      if (events[15:0] != '0)
+        fail($sformatf("alignment went on with EVENTS %08h", events));
+      expect_continuous(stop_hold_cycles, "after the stop");
+    end
+
+    stop_recovery(core_recovery);
+    stop_case_end(where);
+  endtask
+
+  // Stop during the marker search, with the markers well after the restart
+  task automatic search_stop_case(input int cycles);
+    int gap = (cycles + 60) / 2 + 4;
+    string where = $sformatf("stop of %0d core cycles during the marker search", cycles);
+    stop_case_begin();
+    u_checker.marker_start_pending = 1'b1;
+    fork
+      u_converter.restart(4'b1111, 2.0, gap);
+    join_none
+    wait (lane_rst_n == 4'b0000);
+    wait (lane_rst_n == 4'b1111);
+    core_cycles(12);
+    core_clock_off();
+    disturbance_ps = now_ps();
+    core_clock_on(cycles);
+    u_converter.wait_markers_sent();
+    if (marker_sent_ps <= restart_ps)
+      fail("markers came before the restart");
+    wait_aligned(300, "markers after the restart");
+    expect_continuous(stop_hold_cycles, "markers after the restart");
+    stop_case_end(where);
+  endtask
+
+  // Markers sent while core_clk stands are overwritten before the reader sees them,
+  // so nothing may align until the next lane reset
+  task automatic marker_lost_case(input int cycles);
+    int rises;
+    string where = $sformatf("markers inside a stop of %0d core cycles", cycles);
+    stop_case_begin();
+    u_checker.marker_start_pending = 1'b1;
+    fork
+      u_converter.restart(4'b1111, 2.0, cycles / 4);
+    join_none
+    wait (lane_rst_n == 4'b0000);
+    wait (lane_rst_n == 4'b1111);
+    core_cycles(12);
+    core_clock_off();
+    core_clock_on(cycles);
+    u_converter.wait_markers_sent();
+    if (marker_sent_ps > restart_ps)
+      fail("markers came after the restart");
+    disturbance_ps = now_ps();
+    rises = valid_rises;
+    core_cycles(400);
+    if (valid_rises != rises)
+      fail("alignment came back with the markers lost");
+    stop_recovery(1'b0);
+    stop_case_end(where);
+  endtask
+
+  // Stop while a core reset's count alignment is under way. Either the alignment goes
+  // on or the stop counts as an overflow and a lane reset is needed. Every frame sent
+  // must be right in both cases.
+  task automatic count_stop_case(input int cycles, input int delay);
+    bit aligned;
+    string where = $sformatf("stop of %0d core cycles, %0d core cycles after a core reset", cycles, delay);
+    stop_case_begin();
+    core_reset_pulse(3.0);
+    core_cycles(delay);
+    core_clock_off();
+    core_clock_on(cycles);
+    count_searches++;
+    wait_alignment_quietly(300, aligned);
+    if (aligned) begin
+      count_searches_continued++;
+      expect_continuous(stop_hold_cycles, "count alignment after the stop");
+    end else
+      stop_recovery(1'b0);
+    stop_case_end(where);
+  endtask
+
+  // Lane reset of every lane asserted while core_clk stands, released in the stop or after it
+  task automatic lane_reset_in_stop_case(input int cycles, input bit release_in_stop);
+    logic [31:0] events;
+    int falls;
+    real width = release_in_stop ? 4.0 : real'(cycles / 2 + 8);
+    int gap = release_in_stop ? (cycles + 32) / 2 + 2 : 4;
+    string where = $sformatf("lane reset in a stop of %0d core cycles, released %0s", cycles,
+                             release_in_stop ? "in the stop" : "after the restart");
+    stop_case_begin();
+    bus_write(REG_EVENTS, 32'hFFFF);
+    core_cycles(2);
+    falls = valid_falls;
+    core_clock_off();
+    u_checker.marker_start_pending = 1'b1;
+    fork
+      u_converter.restart(4'b1111, width, gap);
+    join_none
+    core_clock_on(cycles);
+    core_cycles(RESTART_WINDOW);
+    if (valid_falls == falls)
+      fail("ddc_valid did not fall");
+    check_restart_run();
+    bus_read(REG_EVENTS, events);
+    if (!events[EV_ALIGN_LOST])
+      fail($sformatf("EVENTS %08h without alignment lost", events));
+    u_converter.wait_markers_sent();
+    if (marker_sent_ps <= restart_ps)
+      fail("markers came before the restart");
+    wait_aligned(300, "markers after the lane reset");
+    expect_continuous(stop_hold_cycles, "markers after the lane reset");
+    stop_case_end(where);
+  endtask
+
+  // Core reset asserted while core_clk stands; count alignment afterwards
+  task automatic core_reset_in_stop_case(input int cycles, input bit release_in_stop);
+    int falls;
+    string where = $sformatf("core reset in a stop of %0d core cycles, released %0s", cycles,
+                             release_in_stop ? "in the stop" : "after the restart");
+    stop_case_begin();
+    falls = valid_falls;
+    core_clock_off();
+    disturbance_ps = now_ps();
+    #(core_period_ns * 1ns);
+    core_reset_assert();
+    if (release_in_stop) begin
+      #(3.0 * core_period_ns * 1ns);
+      core_reset_release();
+    end
+    core_clock_on(cycles);
+    if (!release_in_stop) begin
+      core_cycles(4);
+      core_reset_release();
+    end
+    core_cycles(RESTART_WINDOW);
+    if (valid_falls == falls)
+      fail("ddc_valid did not fall");
+    check_restart_run();
+    wait_aligned(300, "count alignment after the core reset");
+    expect_continuous(stop_hold_cycles, "count alignment after the core reset");
+    stop_case_end(where);
+  endtask
+
+  // Short selection for the regression runs, on the lanes as test_fifo leaves them
+  task automatic core_clk_stop_subset();
+    int lengths [7] = '{3, 12, 16, 32, 34, 64, 1000};
+    errors_quiet = 1'b1;
+    foreach (lengths[i])
+      stop_case(lengths[i], i % 2, i % 4, i % 2 == 1, "matched");
+    search_stop_case(40);
+    count_stop_case(40, 12);
+    lane_reset_in_stop_case(40, 1'b1);
+    core_reset_in_stop_case(40, 1'b0);
+    errors_quiet = 1'b0;
+    report_stop_cases();
+  endtask
+
+  task automatic test_core_clk_stop();
+    real phases [3][4] = '{'{0.50, 0.55, 0.60, 0.65}, '{0.10, 0.50, 0.90, 1.30}, '{0.30, 0.20, 0.25, 0.35}};
+    int latencies [3][4] = '{'{0, 0, 0, 0}, '{1, 0, 1, 0}, '{0, 2, 1, 0}};
+    string names [3] = '{"matched", "spread", "skewed"};
+    int lengths [$];
+
+    set_tones(397.3e6, 1200.0, 1493.1e6, 600.0);
+    set_clock_phases(0.50, 0.55, 0.60, 0.65);
+    power_up();
+    load_trained_corrections();
+
+    // Every length up to 40 cycles, then the pointer range of 16 entries (32 cycles)
+    // and its multiples with one entry either side, then a few long stops
+    for (int s = 1; s <= 40; s++)
+      lengths.push_back(s);
+    for (int m = 32; m <= 512; m += 32)
+      for (int s = m - 2; s <= m + 2; s += 2)
+        if (s > 40)
+          lengths.push_back(s);
+    lengths.push_back(1000);
+    lengths.push_back(1001);
+    lengths.push_back(2000);
+
+    // Three lane setups, each at four clock phases an eighth of the fwd_clk period
+    // apart. With both halves of the fwd_clk period on the core grid that gives eight
+    // stop phases. Stops up to 20 cycles, where a stall flag can rise after the
+    // restart, also take every beat phase.
+    for (int setup = 0; setup < 12; setup++) begin
+      string lanes = $sformatf("%0s +%0d/8", names[setup / 4], setup % 4);
+      set_lane_setup(phases[setup / 4], latencies[setup / 4], real'(setup % 4) * core_period_ns / 4.0, lanes);
+      errors_quiet = 1'b1;
+      foreach (lengths[i])
+        for (int half = 0; half < 2; half++)
+          if (lengths[i] <= 20)
+            for (int slot = 0; slot < 4; slot++)
+              stop_case(lengths[i], half, slot, (i + half + setup + slot) % 2 == 1, lanes);
+          else
+            stop_case(lengths[i], half, (i + setup) % 4, (i + half + setup) % 2 == 1, lanes);
+      errors_quiet = 1'b0;
+    end
+
+    // Stops outside the streaming state, and resets while core_clk stands
+    errors_quiet = 1'b1;
+    foreach (lengths[i])
+      if (lengths[i] == 6 || lengths[i] == 16 || lengths[i] == 40 || lengths[i] == 322)
+        search_stop_case(lengths[i]);
+    marker_lost_case(200);
+    for (int delay = 8; delay <= 14; delay += 2) begin
+      count_stop_case(6, delay);
+      count_stop_case(40, delay);
+      count_stop_case(322, delay);
+    end
+    lane_reset_in_stop_case(40, 1'b1);
+    lane_reset_in_stop_case(40, 1'b0);
+    lane_reset_in_stop_case(1000, 1'b1);
+    core_reset_in_stop_case(40, 1'b1);
+    core_reset_in_stop_case(40, 1'b0);
+    core_reset_in_stop_case(1000, 1'b1);
+    errors_quiet = 1'b0;
+    report_stop_cases();
   endtask
 
   // Closed-loop convergence with injected mismatch
@@ -1840,6 +2267,9 @@ module tiadc_tb;
   // Watchdog
   initial begin
     real limit_us = 400.0;
+    string name;
+    if ($value$plusargs("test=%s", name) && name == "core_clk_stop")
+      limit_us = 20_000.0;
     void'($value$plusargs("limit_us=%f", limit_us));
     #(limit_us * 1us);
     $error("watchdog: test %s still running after %0.1f us", test_name, limit_us);
@@ -1857,6 +2287,7 @@ module tiadc_tb;
       "bus_reset": test_bus_reset();
       "bus_reset_stopped": test_bus_reset_stopped();
       "fifo": test_fifo();
+      "core_clk_stop": test_core_clk_stop();
       "estimator": test_estimator();
       "estimator_100mhz": test_estimator_100mhz();
       "registers": test_registers();
@@ -1871,10 +2302,13 @@ module tiadc_tb;
              u_checker.odd_starts, u_checker.unchecked());
     if (u_checker.frames_checked == 0)
       fail("no frame was checked");
+    // A sweep keeps its errors quiet, so the run's status comes from here
     if (errors == 0)
       $display("BENCH PASS");
-    else
+    else begin
       $display("BENCH FAIL");
+      $error("%0d errors", errors);
+    end
     $finish;
   end
 
diff --git a/tb/tiadc_tb_pkg.sv b/tb/tiadc_tb_pkg.sv
index cc5acb7..7789663 100644
--- a/tb/tiadc_tb_pkg.sv
+++ b/tb/tiadc_tb_pkg.sv
@@ -338,4 +338,17 @@ package tiadc_tb_pkg;
   // Error count of the run, for the closing line
   int errors = 0;
 
+  // First error since the note was cleared. Sweeps set errors_quiet and print
+  // one line per failing case with this note instead of every error.
+  string error_note = "";
+  bit errors_quiet = 1'b0;
+
+  function automatic void complain(input string message);
+    if (!errors_quiet)
+      $error("%s", message);
+    if (error_note == "")
+      error_note = message;
+    errors++;
+  endfunction
+
 endpackage
