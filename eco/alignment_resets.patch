diff -ruN a/constraints/tiadc_corrector_func.sdc b/constraints/tiadc_corrector_func.sdc
--- a/constraints/tiadc_corrector_func.sdc
+++ b/constraints/tiadc_corrector_func.sdc
@@ -101,27 +101,36 @@
 set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]
 
 # Resets
-# core_rst_n and the lane resets are asynchronous. Their assertion reaches
-# only the clear pins of the reset synchronizers, and core_rst_n also a
-# two-flop synchronizer in the bus domain. Each path is bounded by the period
-# of the clock it enters, and its removal and hold checks are dropped because
-# the synchronizers release the reset on their own clock.
-set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n] -to [get_pins u_core_rst_sync.stage*_q*/RESETN]
-set_false_path -hold -from [get_ports core_rst_n] -to [get_pins u_core_rst_sync.stage*_q*/RESETN]
-# The bus reset, as the bus side samples it, into the core's reset
-# synchronizer for the core side of the bus handshakes
-set_max_delay -ignore_clock_latency $core_period -from [get_pins hresetn_q*/CLK] -to [get_pins u_bus_rst_sync.stage*_q*/RESETN]
-set_false_path -hold -from [get_pins hresetn_q*/CLK] -to [get_pins u_bus_rst_sync.stage*_q*/RESETN]
-# core_rst_n into the bus domain's synchronizer, which tells the bus that the core is in reset
+# core_rst_n and the lane resets are asynchronous. Each clears the first flop
+# of a reset synchronizer in every domain it resets, and a second flop takes
+# the assertion and the release on that clock, so the logic behind it is
+# timed as any other. A lane reset also clears a synchronizer whose output
+# asserts at once, so that it stops the sample stream even with core_clk
+# stopped, and core_rst_n one for the core side of the bus handshakes, so
+# that it blocks their steps in the same way. core_rst_n also feeds the bus
+# domain's synchronizer, which tells the bus that the core is in reset. Each
+# path is bounded by the period of the clock it enters, and its hold or
+# removal check is dropped because the clocks have no fixed phase.
+set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n] -to [get_pins u_core_rst_sync.stage1_q*/RESETN]
+set_false_path -hold -from [get_ports core_rst_n] -to [get_pins u_core_rst_sync.stage1_q*/RESETN]
+set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n] -to [get_pins u_handshake_rst_sync.stage*_q*/RESETN]
+set_false_path -hold -from [get_ports core_rst_n] -to [get_pins u_handshake_rst_sync.stage*_q*/RESETN]
 set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n] -to [get_pins u_ahb.u_core_rst_seen.sync_stage1_q*/D]
 set_false_path -hold -from [get_ports core_rst_n] -to [get_pins u_ahb.u_core_rst_seen.sync_stage1_q*/D]
+# The bus reset, as the bus side samples it, clears the synchronizer of the
+# core side of the bus handshakes at once
+set_max_delay -ignore_clock_latency $core_period -from [get_pins hresetn_q*/CLK] -to [get_pins u_bus_rst_sync.stage*_q*/RESETN]
+set_false_path -hold -from [get_pins hresetn_q*/CLK] -to [get_pins u_bus_rst_sync.stage*_q*/RESETN]
 foreach lane $lanes {
   # Lane reset into its own forwarded-clock domain
-  set_max_delay -ignore_clock_latency $lane_period -from [get_ports lane${lane}_rst_n] -to [get_pins u_lane$lane.u_reset_sync.stage*_q*/RESETN]
-  set_false_path -hold -from [get_ports lane${lane}_rst_n] -to [get_pins u_lane$lane.u_reset_sync.stage*_q*/RESETN]
-  # Lane reset into the core, where it holds the lane's read side
-  set_max_delay -ignore_clock_latency $core_period -from [get_ports lane${lane}_rst_n] -to [get_pins u_lane_rst_sync$lane.stage*_q*/RESETN]
-  set_false_path -hold -from [get_ports lane${lane}_rst_n] -to [get_pins u_lane_rst_sync$lane.stage*_q*/RESETN]
+  set_max_delay -ignore_clock_latency $lane_period -from [get_ports lane${lane}_rst_n] -to [get_pins u_lane$lane.u_reset_sync.stage1_q*/RESETN]
+  set_false_path -hold -from [get_ports lane${lane}_rst_n] -to [get_pins u_lane$lane.u_reset_sync.stage1_q*/RESETN]
+  # Lane reset into the core, where it holds the lane's read side, and where
+  # it stops the sample stream at once
+  set_max_delay -ignore_clock_latency $core_period -from [get_ports lane${lane}_rst_n] -to [get_pins u_lane_rst_sync$lane.stage1_q*/RESETN]
+  set_false_path -hold -from [get_ports lane${lane}_rst_n] -to [get_pins u_lane_rst_sync$lane.stage1_q*/RESETN]
+  set_max_delay -ignore_clock_latency $core_period -from [get_ports lane${lane}_rst_n] -to [get_pins u_stream_rst_sync$lane.stage*_q*/RESETN]
+  set_false_path -hold -from [get_ports lane${lane}_rst_n] -to [get_pins u_stream_rst_sync$lane.stage*_q*/RESETN]
 }
 
 # Lane FIFOs, forwarded clock to core clock
diff -ruN a/rtl/tiadc_core_regs.sv b/rtl/tiadc_core_regs.sv
--- a/rtl/tiadc_core_regs.sv
+++ b/rtl/tiadc_core_regs.sv
@@ -4,17 +4,19 @@
 // restarts with a stale request in the first synchronizer flop. Register
 // accesses take four cycles and memory reads wait for their unit. A request
 // that the bus side withdraws before the answer is finished but not answered.
-// A bus reset resets this side of both handshakes as well, through its own
-// reset synchronizer. From its assertion no step of an abandoned access takes
-// effect, even at the first edge of a core_clk that was stopped, and no
-// abandoned access is answered.
+// A core or bus reset resets this side of both handshakes through reset
+// synchronizers that assert at once. From the assertion no step of an
+// abandoned access takes effect, even at the first edge of a core_clk that
+// was stopped, and no abandoned access is answered.
 module tiadc_core_regs
   import tiadc_pkg::*;
 (
   input  logic                      clk,
   input  logic                      rst_n,
-  // Bus reset, synchronized to clk: asserted at once, released on clk
+  // Core and bus resets for the handshakes: asserted at once, released on clk
+  input  logic                      handshake_core_rst_n,
   input  logic                      bus_rst_n,
+  input  logic                      scan_en,
 
   input  logic                      acc_req,
   input  logic [15:2]               acc_addr,
@@ -103,9 +105,14 @@
   } target_t;
 
   // The handshakes restart at a core reset and at a bus reset
+  // This reset asserts between clk edges. Each step that it blocks is one
+  // strobe or request flop, taken whole or not at all. An edge that finds the
+  // three state flops partly reset can leave an odd state, but the next edge
+  // resets them all and blocks every strobe. The settings copy is the one
+  // wide load, with its own clock gate.
   logic handshake_rst_n;
 
-  assign handshake_rst_n = rst_n && bus_rst_n;
+  assign handshake_rst_n = handshake_core_rst_n && bus_rst_n;
 
   // Request synchronizers
   logic acc_req_sync;
@@ -142,14 +149,26 @@
   logic set_ack_q;
 
   // A bus reset keeps the copy: the bus side sends its reset settings next.
+  // The clock gate's latch takes the enable once per cycle, so a reset that
+  // blocks the take in mid-cycle loads all 56 flops or none.
   logic set_take;
+  logic settings_load;
+  logic settings_clk;
 
   assign set_take = handshake_rst_n && !set_ack_q && set_req_sync && set_req_seen_q;
+  assign settings_load = !rst_n || set_take;
 
-  always_ff @(posedge clk) begin
+  tiadc_clock_gate u_settings_gate (
+    .clk     (clk),
+    .enable  (settings_load),
+    .scan_en (scan_en),
+    .gclk    (settings_clk)
+  );
+
+  always_ff @(posedge settings_clk) begin
     if (!rst_n) begin
       settings_q <= SETTINGS_RESET;
-    end else if (set_take) begin
+    end else begin
       settings_q <= set_word;
     end
   end
diff -ruN a/rtl/tiadc_corrector.sv b/rtl/tiadc_corrector.sv
--- a/rtl/tiadc_corrector.sv
+++ b/rtl/tiadc_corrector.sv
@@ -92,6 +92,45 @@
     .rst_n_out (lane_rst_sync_n[3])
   );
 
+  // Lane resets that stop the sample stream at once
+  logic [3:0] stream_rst_n;
+
+  tiadc_reset_sync #(
+    .IMMEDIATE (1'b1)
+  ) u_stream_rst_sync0 (
+    .clk       (core_clk),
+    .rst_n_in  (lane0_rst_n),
+    .test_mode (test_mode),
+    .rst_n_out (stream_rst_n[0])
+  );
+
+  tiadc_reset_sync #(
+    .IMMEDIATE (1'b1)
+  ) u_stream_rst_sync1 (
+    .clk       (core_clk),
+    .rst_n_in  (lane1_rst_n),
+    .test_mode (test_mode),
+    .rst_n_out (stream_rst_n[1])
+  );
+
+  tiadc_reset_sync #(
+    .IMMEDIATE (1'b1)
+  ) u_stream_rst_sync2 (
+    .clk       (core_clk),
+    .rst_n_in  (lane2_rst_n),
+    .test_mode (test_mode),
+    .rst_n_out (stream_rst_n[2])
+  );
+
+  tiadc_reset_sync #(
+    .IMMEDIATE (1'b1)
+  ) u_stream_rst_sync3 (
+    .clk       (core_clk),
+    .rst_n_in  (lane3_rst_n),
+    .test_mode (test_mode),
+    .rst_n_out (stream_rst_n[3])
+  );
+
   // Lane capture
   logic [3:0][FIFO_ADDR_W-1:0] rd_addr;
   logic [3:0][ENTRY_W-1:0] rd_entry;
@@ -172,6 +211,7 @@
     .clk            (core_clk),
     .rst_n          (core_rst_sync_n),
     .lane_rst_n     (lane_rst_sync_n),
+    .stream_rst_n   (stream_rst_n),
     .wr_ptr_gray    (wr_ptr_gray),
     .core_beat      (core_beat),
     .core_live      (core_live),
@@ -326,6 +366,20 @@
     .stats_rd_data  (stats_rd_data)
   );
 
+  // Core reset for the core side of the bus handshakes
+  // It blocks the handshakes at once, even with core_clk stopped, so that the
+  // bus side can answer ERROR as soon as it sees the core reset.
+  logic handshake_core_rst_n;
+
+  tiadc_reset_sync #(
+    .IMMEDIATE (1'b1)
+  ) u_handshake_rst_sync (
+    .clk       (core_clk),
+    .rst_n_in  (core_rst_n),
+    .test_mode (test_mode),
+    .rst_n_out (handshake_core_rst_n)
+  );
+
   // Bus reset in the core domain, for the core side of the bus handshakes
   // The core side takes the reset as the bus side samples it, so both sides
   // reset together and a glitch between hclk edges reaches neither.
@@ -336,7 +390,9 @@
     hresetn_q <= hresetn;
   end
 
-  tiadc_reset_sync u_bus_rst_sync (
+  tiadc_reset_sync #(
+    .IMMEDIATE (1'b1)
+  ) u_bus_rst_sync (
     .clk       (core_clk),
     .rst_n_in  (hresetn_q),
     .test_mode (test_mode),
@@ -358,7 +414,9 @@
   tiadc_core_regs u_core_regs (
     .clk            (core_clk),
     .rst_n          (core_rst_sync_n),
+    .handshake_core_rst_n (handshake_core_rst_n),
     .bus_rst_n      (bus_rst_sync_n),
+    .scan_en        (scan_en),
     .acc_req        (acc_req),
     .acc_addr       (acc_addr),
     .acc_write      (acc_write),
diff -ruN a/rtl/tiadc_lane_align.sv b/rtl/tiadc_lane_align.sv
--- a/rtl/tiadc_lane_align.sv
+++ b/rtl/tiadc_lane_align.sv
@@ -17,6 +17,8 @@
   input  logic                              clk,
   input  logic                              rst_n,
   input  logic [3:0]                        lane_rst_n,
+  // Lane resets asserted at once, released on clk
+  input  logic [3:0]                        stream_rst_n,
   input  logic [3:0][FIFO_PTR_W-1:0]        wr_ptr_gray,
   output logic                              core_beat,
   output logic                              core_live,
@@ -341,7 +343,15 @@
     end
   end
 
-  assign frame_valid_next = (read_valid_q || second_due_q) && !fifo_error && !any_lane_reset;
+  // A lane reset stops the stream at once, even at the first edge of a
+  // core_clk that was stopped, so that no entry read after it is sent. Only
+  // the three valid flops take that reset, each on its own, so an edge at
+  // which some of them miss it still sends only entries read before it. The
+  // rest of the reader takes the lane reset at a clock edge, all at once.
+  logic stream_stop;
+
+  assign stream_stop = |(~stream_rst_n);
+  assign frame_valid_next = (read_valid_q || second_due_q) && !fifo_error && !any_lane_reset && !stream_stop;
 
   always_ff @(posedge clk) begin
     frame_raw_q <= half;
@@ -354,10 +364,10 @@
       frame_valid_q <= 1'b0;
       ovr_seen_q <= '0;
     end else begin
-      read_valid_q <= read_due && !fifo_error && !any_lane_reset;
-      second_due_q <= read_valid_q && !fifo_error && !any_lane_reset;
+      read_valid_q <= read_due && !fifo_error && !any_lane_reset && !stream_stop;
+      second_due_q <= read_valid_q && !fifo_error && !any_lane_reset && !stream_stop;
       frame_valid_q <= frame_valid_next;
-      ovr_seen_q <= frame_valid_next ? ovr_next : 4'b0000;
+      ovr_seen_q <= ovr_next;
     end
   end
 
@@ -413,6 +423,6 @@
   assign align_lost = align_lost_q;
   assign fifo_overflow = overflow_q;
   assign fifo_underflow = underflow_q;
-  assign ovr_seen = ovr_seen_q;
+  assign ovr_seen = frame_valid_q ? ovr_seen_q : 4'b0000;
 
 endmodule
diff -ruN a/rtl/tiadc_pkg.sv b/rtl/tiadc_pkg.sv
--- a/rtl/tiadc_pkg.sv
+++ b/rtl/tiadc_pkg.sv
@@ -16,7 +16,7 @@
   localparam int FIFO_DEPTH = 8;
   localparam int FIFO_ADDR_W = 3;
   localparam int FIFO_PTR_W = 4;
-  localparam int START_LEVEL = 3;
+  localparam int START_LEVEL = 2;
   localparam int OVERFLOW_LEVEL = 7;
 
   // Correction arithmetic
diff -ruN a/rtl/tiadc_reset_sync.sv b/rtl/tiadc_reset_sync.sv
--- a/rtl/tiadc_reset_sync.sv
+++ b/rtl/tiadc_reset_sync.sv
@@ -1,5 +1,9 @@
 // Reset synchronizer with test-mode bypass
-module tiadc_reset_sync (
+module tiadc_reset_sync #(
+  // Assert at once through the flops' clear, for a block that must act
+  // while clk is stopped
+  parameter bit IMMEDIATE = 1'b0
+) (
   input  logic clk,
   input  logic rst_n_in,
   input  logic test_mode,
@@ -9,13 +13,32 @@
   logic stage1_q;
   logic stage2_q;
 
-  // Asserted at once, released on the second clock edge
+  // The first flop's clear catches a pulse of any width
   always_ff @(posedge clk or negedge rst_n_in) begin
     if (!rst_n_in) begin
       stage1_q <= 1'b0;
-      stage2_q <= 1'b0;
     end else begin
       stage1_q <= 1'b1;
+    end
+  end
+
+  // The clocked kind takes the assertion on the next clk edge, so every flop
+  // behind it sees the assertion at one edge and its paths are timed as any
+  // other. The second flop alone resolves the first one's fall, with the
+  // slack of those paths as its resolution time, because a third flop would
+  // delay the release beyond what the lane alignment allows. The immediate
+  // kind asserts between clk edges, so what it feeds must be safe when only
+  // some of its flops take the reset.
+  if (IMMEDIATE) begin : g_immediate
+    always_ff @(posedge clk or negedge rst_n_in) begin
+      if (!rst_n_in) begin
+        stage2_q <= 1'b0;
+      end else begin
+        stage2_q <= stage1_q;
+      end
+    end
+  end else begin : g_clocked
+    always_ff @(posedge clk) begin
       stage2_q <= stage1_q;
     end
   end
diff -ruN a/tb/tiadc_converter_model.sv b/tb/tiadc_converter_model.sv
--- a/tb/tiadc_converter_model.sv
+++ b/tb/tiadc_converter_model.sv
@@ -13,6 +13,8 @@
   real phase_ns [4] = '{0.0, 0.0, 0.0, 0.0};
   real drift_ns [4] = '{0.0, 0.0, 0.0, 0.0};
   real drift_rate_ns [4] = '{0.0, 0.0, 0.0, 0.0};
+  real drift_goal_ns [4] = '{0.0, 0.0, 0.0, 0.0};
+  bit drift_to_goal [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
   real wander_ns [4] = '{0.0, 0.0, 0.0, 0.0};
   int wander_edges = 4096;
   int latency [4] = '{0, 0, 0, 0};
@@ -111,11 +113,43 @@
       {lane_ovr[lane], lane_data[lane]} = second;
       wait_until_ns(rise + 2.0 * quarter);
       fwd_clk[lane] = 1'b0;
-      drift_ns[lane] += drift_rate_ns[lane];
+      if (drift_to_goal[lane])
+        drift_ns[lane] = drift_step(drift_ns[lane], drift_goal_ns[lane], drift_rate_ns[lane]);
+      else
+        drift_ns[lane] += drift_rate_ns[lane];
       edges[lane] = e + 1;
     end
   endtask
 
+  // One period of drift towards a goal, held there once reached
+  function automatic real drift_step(input real drift, input real goal, input real rate);
+    real size = rate < 0.0 ? -rate : rate;
+    if (goal > drift)
+      return (goal - drift > size) ? drift + size : goal;
+    return (drift - goal > size) ? drift - size : goal;
+  endfunction
+
+  // Drift of one lane by extent_ns and back to where it started, at out_rate_ns and
+  // back_rate_ns per period, with hold_periods at the far end
+  task automatic drift_out_and_back(input int lane, input real extent_ns, input real out_rate_ns,
+                                    input real back_rate_ns, input int hold_periods = 0);
+    real home = drift_ns[lane];
+
+    drift_rate_ns[lane] = out_rate_ns;
+    drift_goal_ns[lane] = home + extent_ns;
+    drift_to_goal[lane] = 1'b1;
+    while (drift_ns[lane] != drift_goal_ns[lane])
+      wait_edges(lane, 1);
+    wait_edges(lane, hold_periods);
+
+    drift_rate_ns[lane] = back_rate_ns;
+    drift_goal_ns[lane] = home;
+    while (drift_ns[lane] != home)
+      wait_edges(lane, 1);
+    drift_to_goal[lane] = 1'b0;
+    drift_rate_ns[lane] = 0.0;
+  endtask
+
   task automatic start();
     running = 1'b1;
     for (int k = 0; k < 4; k++) begin
diff -ruN a/tb/tiadc_tb.sv b/tb/tiadc_tb.sv
--- a/tb/tiadc_tb.sv
+++ b/tb/tiadc_tb.sv
@@ -2459,6 +2459,53 @@
     $display("vector file: %0d cases, %0d frames compared", cases, vector_frames_checked);
   endtask
 
+  task automatic wait_until_ps(input longint at_ps);
+    if (at_ps > now_ps())
+      #((at_ps - now_ps()) * 1ps);
+    else
+      fail($sformatf("timed step due at %0d ps came late", at_ps));
+  endtask
+
+  // core_clk stopped for 20 cycles after a lane 1 reset's markers are written and
+  // before the lanes start. The stall flags count as overflows on every lane, and
+  // only a new lane reset brings the lanes back.
+  task automatic reset_search_stop_case();
+    logic [31:0] status;
+    logic [31:0] events;
+    string where = "core_clk stop between a lane 1 reset's markers and the start";
+
+    // Markers 40 entries out, which leaves time to clear alignment lost
+    u_checker.marker_start_pending = 1'b1;
+    u_converter.restart(4'b0010, 2.0, 40);
+    bus_write(REG_EVENTS, 32'hFFFF);
+    bus_read(REG_EVENTS, events);
+    if (events[15:0] != '0)
+      fail($sformatf("%0s: EVENTS %08h in the search before the markers, expected 0", where, events));
+
+    // The last marker's entry is written one clock period after its edge
+    u_converter.wait_markers_sent();
+    wait_until_ps(marker_sent_ps);
+    @(negedge core_clk);
+    core_clock_off();
+    disturbance_ps = now_ps();
+    core_clock_on(20);
+    core_cycles(RESTART_WINDOW);
+
+    expect_stream_off(1'b0);
+    bus_read(REG_STATUS, status);
+    bus_read(REG_EVENTS, events);
+    if (status[0])
+      fail($sformatf("%0s: STATUS %08h, expected bit 0 (aligned) clear", where, status));
+    if (events[EV_ALIGN_LOST])
+      fail($sformatf("%0s: EVENTS %08h, alignment lost set while the lanes were not aligned", where, events));
+    bus_write(REG_EVENTS, 32'hFFFF);
+    stop_recovery(1'b0);
+  endtask
+
+  // Release 2.2's own tests run apart from the sign-off bench, which takes
+  // twelve runs at most, and are compiled only for those runs, because the
+  // simulator inlines every task into the test dispatcher.
+`ifdef RELEASE_TESTS
   // ------------------------------------------------------------------
   // Release 2.2: lane resets in the marker search
   // ------------------------------------------------------------------
@@ -2517,42 +2564,6 @@
     wait_aligned(300, "lane phases restored");
   endtask
 
-  // core_clk stopped for 20 cycles after a lane 1 reset's markers are written and
-  // before the lanes start. The stall flags count as overflows on every lane, and
-  // only a new lane reset brings the lanes back.
-  task automatic reset_search_stop_case();
-    logic [31:0] status;
-    logic [31:0] events;
-    string where = "core_clk stop between a lane 1 reset's markers and the start";
-
-    // Markers 40 entries out, which leaves time to clear alignment lost
-    u_checker.marker_start_pending = 1'b1;
-    u_converter.restart(4'b0010, 2.0, 40);
-    bus_write(REG_EVENTS, 32'hFFFF);
-    bus_read(REG_EVENTS, events);
-    if (events[15:0] != '0)
-      fail($sformatf("%0s: EVENTS %08h in the search before the markers, expected 0", where, events));
-
-    // The last marker's entry is written one clock period after its edge
-    u_converter.wait_markers_sent();
-    wait_until_ps(marker_sent_ps);
-    @(negedge core_clk);
-    core_clock_off();
-    disturbance_ps = now_ps();
-    core_clock_on(20);
-    core_cycles(RESTART_WINDOW);
-
-    expect_stream_off(1'b0);
-    bus_read(REG_STATUS, status);
-    bus_read(REG_EVENTS, events);
-    if (status[0])
-      fail($sformatf("%0s: STATUS %08h, expected bit 0 (aligned) clear", where, status));
-    if (events[EV_ALIGN_LOST])
-      fail($sformatf("%0s: EVENTS %08h, alignment lost set while the lanes were not aligned", where, events));
-    bus_write(REG_EVENTS, 32'hFFFF);
-    stop_recovery(1'b0);
-  endtask
-
   // Core reset released at times swept across the entries that carry a lane 1 reset's
   // markers, with lane 3's marker two entries after the others. A reader that starts
   // after a lane's marker was written never sees it, and count alignment is refused
@@ -2701,6 +2712,307 @@
   endtask
 
   // ------------------------------------------------------------------
+  // Lane drift at the marker skew limit
+  // ------------------------------------------------------------------
+
+  // Delivery delays of lane first at base_ns and lane last spread_ns later, the
+  // other two in between
+  function automatic void drift_delays(input int first, input int last, input real base_ns, input real spread_ns,
+                                       output real delays [4]);
+    real fraction = 0.35;
+    for (int k = 0; k < 4; k++) begin
+      if (k == first)
+        delays[k] = base_ns;
+      else if (k == last)
+        delays[k] = base_ns + spread_ns;
+      else begin
+        delays[k] = base_ns + fraction * spread_ns;
+        fraction += 0.35;
+      end
+    end
+  endfunction
+
+  // Lanes aligned on new delays, then lane drifts by extent_ns and back, together
+  // with other_lane by other_extent_ns unless other_lane is -1
+  task automatic drift_case(input real delays [4], input int lane, input real extent_ns, input int other_lane,
+                            input real other_extent_ns, input real out_rate_ns, input real back_rate_ns,
+                            input string where);
+    logic [31:0] events;
+    logic [31:0] status;
+    int falls;
+    bit drifting;
+    bit fell = 1'b0;
+    int errors_before = errors;
+
+    for (int k = 0; k < 4; k++)
+      u_converter.next_phase_ns[k] = delays[k];
+    u_checker.marker_start_pending = 1'b1;
+    u_converter.restart(4'b1111, 2.0);
+    wait_aligned(400, where);
+    core_cycles(40);
+    bus_write(REG_EVENTS, 32'hFFFF);
+    falls = valid_falls;
+
+    drifting = 1'b1;
+    fork
+      begin
+        fork
+          u_converter.drift_out_and_back(lane, extent_ns, out_rate_ns, back_rate_ns, 200);
+          if (other_lane >= 0)
+            u_converter.drift_out_and_back(other_lane, other_extent_ns, out_rate_ns, back_rate_ns, 200);
+        join
+        drifting = 1'b0;
+      end
+    join_none
+    while (drifting) begin
+      core_cycles(8);
+      if (!fell && valid_falls != falls) begin
+        fell = 1'b1;
+        fail($sformatf("%0s: ddc_valid fell with lane %0d drifted by %0.3f ns", where, lane,
+                       u_converter.drift_ns[lane]));
+      end
+    end
+    core_cycles(100);
+    if (!fell && (valid_falls != falls || !ddc_valid))
+      fail($sformatf("%0s: ddc_valid fell after the drift", where));
+
+    bus_read(REG_EVENTS, events);
+    if (events[EV_ALIGN_LOST] || events[EV_OVERFLOW +: 4] != '0 || events[EV_UNDERFLOW +: 4] != '0)
+      fail($sformatf("%0s: EVENTS %08h, overflow %04b and underflow %04b, expected no FIFO error", where, events,
+                     events[EV_OVERFLOW +: 4], events[EV_UNDERFLOW +: 4]));
+    bus_read(REG_STATUS, status);
+    if (!status[0])
+      fail($sformatf("%0s: STATUS %08h, expected bit 0 (aligned) set", where, status));
+    $display("%0s: %0s", where, errors == errors_before ? "streamed on" : "FAILED");
+  endtask
+
+  // Delivery delays spread just under two forwarded periods, then one entry of
+  // drift on the lane whose marker came first or on the last lane, in either
+  // direction, at 1 to 4 ps per period
+  task automatic test_lane_drift();
+    real spreads [3] = '{3.214, 3.234, 3.254};
+    real entry_ns = 1.620;
+    real delays [4];
+    set_tones(397.3e6, 1200.0, 1493.1e6, 600.0);
+    set_clock_phases(0.10, 0.90, 1.70, 2.50);
+    power_up();
+    load_trained_corrections();
+
+    // First lane earlier, at eight phases against core_clk
+    for (int j = 0; j < 8; j++) begin
+      int first = j % 4;
+      int last = (j + 2) % 4;
+      real base = 0.05 + real'(j) * core_period_ns / 4.0;
+      real spread = spreads[j % 3];
+      real out_rate = 0.001 * real'(1 + j % 4);
+      real back_rate = 0.001 * real'(4 - j % 4);
+      drift_delays(first, last, base, spread, delays);
+      drift_case(delays, first, -entry_ns, -1, 0.0, out_rate, back_rate,
+                 $sformatf("skew %0.3f ns, first lane %0d earlier at %0.0f ps per period, base %0.3f ns", spread,
+                           first, 1000.0 * out_rate, base));
+    end
+
+    // First lane later, last lane later and earlier, first and last apart
+    for (int j = 0; j < 9; j++) begin
+      int first = (j + 1) % 4;
+      int last = (j + 3) % 4;
+      real base = 0.15 + real'((3 * j) % 8) * core_period_ns / 4.0;
+      real spread = spreads[j % 3];
+      real rate = 0.001 * real'(4 - j % 4);
+      int lane = j < 2 ? first : last;
+      real extent = (j < 2 || j >= 4) ? entry_ns : -entry_ns;
+      string kind = j < 2 ? "first lane later" : (j < 4 ? "last lane earlier" : "last lane later");
+      drift_delays(first, last, base, spread, delays);
+      if (j >= 7) begin
+        drift_case(delays, first, -entry_ns, last, entry_ns, rate, rate,
+                   $sformatf("skew %0.3f ns, first lane %0d earlier and last lane %0d later at %0.0f ps per period, base %0.3f ns",
+                             spread, first, last, 1000.0 * rate, base));
+      end else begin
+        drift_case(delays, lane, extent, -1, 0.0, rate, rate,
+                   $sformatf("skew %0.3f ns, %0s (%0d) at %0.0f ps per period, base %0.3f ns", spread, kind, lane,
+                             1000.0 * rate, base));
+      end
+    end
+  endtask
+
+  // ------------------------------------------------------------------
+  // Core reset in a lane reset's marker search
+  // ------------------------------------------------------------------
+
+  // Lane reset of 4 ns, then a core reset of 4.1 ns (5 core cycles) asserted at 32
+  // times from early_ns before the first new marker's edge to 1 ns before the last.
+  // The lanes may align only on markers written after the core reset, and count
+  // alignment is refused while that search lasts, so otherwise they must wait for
+  // the next lane reset.
+  task automatic core_reset_marker_sweep(input int lane, input real delays [4], input int gap, input real early_ns);
+    int aligned_cases = 0;
+    int waited_cases = 0;
+    real reset_periods = 4.0 / (2.0 * core_period_ns);
+
+    for (int k = 0; k < 4; k++)
+      u_converter.next_phase_ns[k] = delays[k];
+    u_checker.marker_start_pending = 1'b1;
+    u_converter.restart(4'b1111, 2.0);
+    wait_aligned(300, $sformatf("lane %0d sweep setup", lane));
+
+    for (int step = 0; step < 32; step++) begin
+      longint previous_entry = u_converter.marker_entry;
+      longint entry;
+      real lane_release_ns;
+      real first_edge_ns;
+      real last_edge_ns;
+      real first_write_ns;
+      real last_write_ns;
+      real assert_ns;
+      real release_ns;
+      bit aligned;
+      logic [31:0] status;
+      logic [31:0] events;
+      string where;
+
+      // Lanes that miss their new marker keep counts from the set before, so the
+      // distance between the two sets is stepped through all sixteen counts
+      core_cycles(40 + step % 3);
+      while (((u_converter.edges[lane] + gap - u_converter.marker_entry) % 16) != (5 * step) % 16)
+        u_converter.wait_edges(lane, 1);
+      u_checker.marker_start_pending = 1'b1;
+      u_converter.restart(4'(1 << lane), reset_periods, gap);
+      lane_release_ns = $realtime / 1ns;
+      entry = u_converter.marker_entry;
+      first_edge_ns = u_converter.edge_time_ns(lane, entry + u_converter.latency[lane]);
+      last_edge_ns = first_edge_ns;
+      for (int k = 0; k < 4; k++) begin
+        real marker_edge_ns = u_converter.edge_time_ns(k, entry + u_converter.latency[k]);
+        if (marker_edge_ns < first_edge_ns)
+          first_edge_ns = marker_edge_ns;
+        if (marker_edge_ns > last_edge_ns)
+          last_edge_ns = marker_edge_ns;
+      end
+
+      // Each marker entry is written on the next rising edge of its lane
+      first_write_ns = first_edge_ns + 2.0 * core_period_ns;
+      last_write_ns = last_edge_ns + 2.0 * core_period_ns;
+      assert_ns = first_edge_ns - early_ns + real'(step) * (last_edge_ns - first_edge_ns + early_ns - 1.0) / 31.0;
+      if (assert_ns < lane_release_ns + 0.5)
+        assert_ns = lane_release_ns + 0.5;
+      #((assert_ns - $realtime / 1ns) * 1ns);
+      core_reset_assert();
+      #4.1ns;
+      core_reset_release();
+      count_alignment_allowed = 1'b0;
+      release_ns = $realtime / 1ns;
+      where = $sformatf("lane %0d reset, core reset asserted %0.2f ns after the lane release and released %0.2f ns from the first marker write (last at %0.2f ns), marker sets %0d entries apart",
+                        lane, assert_ns - lane_release_ns, release_ns - first_write_ns, last_write_ns - first_write_ns,
+                        entry - previous_entry);
+
+      // The readers take their write pointers about six core cycles after the
+      // release, and those lag the writes by two or three cycles
+      wait_alignment_quietly(300, aligned);
+      if (aligned) begin
+        aligned_cases++;
+        if (release_ns > last_write_ns + core_period_ns)
+          fail($sformatf("%0s: the lanes aligned with every marker written before the core reset ended", where));
+        expect_continuous(200, where);
+      end else begin
+        waited_cases++;
+        if (release_ns < first_write_ns - 9.0 * core_period_ns)
+          fail($sformatf("%0s: no alignment on the markers written after the core reset", where));
+        bus_read(REG_STATUS, status);
+        if (status[0])
+          fail($sformatf("%0s: STATUS %08h shows the lanes aligned with ddc_valid low", where, status));
+        bus_read(REG_EVENTS, events);
+        if (events[EV_OVERFLOW +: 4] != '0 || events[EV_UNDERFLOW +: 4] != '0)
+          fail($sformatf("%0s: EVENTS %08h, expected no FIFO error in the search", where, events));
+
+        // Next lane reset, whose markers the lanes must align on
+        u_checker.marker_start_pending = 1'b1;
+        u_converter.restart(4'(1 << lane), reset_periods, gap);
+        wait_aligned(300, $sformatf("%0s, then a lane %0d reset", where, lane));
+        expect_continuous(200, where);
+      end
+      $display("%0s: %0s", where, aligned ? "ddc_valid rose again" : "waited for the next lane reset");
+      load_trained_corrections();
+    end
+    $display("core resets in a lane %0d reset's search: ddc_valid rose again %0d times, waited for the next lane reset %0d times",
+             lane, aligned_cases, waited_cases);
+  endtask
+
+  // Delivery delays spread over 1.97 forwarded periods. Lane 2 comes first and
+  // lane 0 in the middle, so a core reset between their markers and the last
+  // lane's would pair counts of two marker sets. Lane 1 comes last.
+  // Lane resets at the minimum width
+  // A lane's write side takes its reset on the second forwarded edge after the
+  // assertion, so a pulse of at least one forwarded period must reset the
+  // write pointer before the core's reader takes it. The watch below fails a
+  // take of a pointer above the write side's own, which only a pointer from
+  // before the reset gives. +short_reset runs pulses below the minimum.
+  bit width_watch = 1'b0;
+  int width_takes = 0;
+
+  for (genvar k = 0; k < 4; k++) begin : g_width_watch
+    logic ready_before = 1'b0;
+
+    always @(posedge core_clk) begin
+      if (width_watch && dut.u_align.ready_q[k] && !ready_before) begin
+        logic [3:0] written;
+        case (k)
+          0: written = dut.u_lane0.wr_ptr_q;
+          1: written = dut.u_lane1.wr_ptr_q;
+          2: written = dut.u_lane2.wr_ptr_q;
+          default: written = dut.u_lane3.wr_ptr_q;
+        endcase
+        width_takes++;
+        if (dut.u_align.rd_ptr_q[k] > written)
+          fail($sformatf("lane %0d reader took write pointer %0d, the write side is at %0d", k,
+                         dut.u_align.rd_ptr_q[k], written));
+      end
+      ready_before = dut.u_align.ready_q[k];
+    end
+  end
+
+  task automatic test_lane_reset_width();
+    real widths [3] = '{1.0, 1.1, 1.5};
+    int trial = 0;
+    if ($test$plusargs("short_reset"))
+      widths = '{0.05, 0.25, 0.45};
+    set_tones(397.3e6, 1200.0, 1493.1e6, 600.0);
+    set_clock_phases(0.40, 1.10, 0.75, 0.05);
+    u_converter.latency = '{0, 1, 1, 0};
+    power_up();
+    load_trained_corrections();
+    width_watch = 1'b1;
+    for (int lane = 0; lane < 4; lane++)
+      for (int w = 0; w < 3; w++)
+        for (int step = 0; step < 8; step++) begin
+          int falls = valid_falls;
+          wait (u_converter.fwd_clk[lane] == 1'b0);
+          wait (u_converter.fwd_clk[lane] == 1'b1);
+          #(real'(step) * 2.0 * core_period_ns / 8.0 * 1ns);
+          u_checker.marker_start_pending = 1'b1;
+          u_converter.restart(4'(1 << lane), widths[w]);
+          expect_valid_fall(falls, 40, $sformatf("lane %0d reset of %0.2f periods", lane, widths[w]));
+          u_converter.wait_markers_sent();
+          wait_aligned(300, $sformatf("lane %0d reset of %0.2f periods at step %0d", lane, widths[w], step));
+          core_cycles(60);
+          trial++;
+        end
+    width_watch = 1'b0;
+    $display("lane reset width: %0d resets, %0d pointer takes watched", trial, width_takes);
+  endtask
+
+  task automatic test_core_reset_search();
+    real spread = 1.97 * 2.0 * core_period_ns;
+    set_tones(397.3e6, 1200.0, 1493.1e6, 600.0);
+    set_clock_phases(0.30, 1.20, 0.10, 2.00);
+    power_up();
+    load_trained_corrections();
+
+    core_reset_marker_sweep(2, '{0.20 + 0.35 * spread, 0.20 + 0.70 * spread, 0.20, 0.20 + spread}, 8, 10.0);
+    core_reset_marker_sweep(0, '{0.55 + 0.40 * spread, 0.55 + spread, 0.55 + 0.75 * spread, 0.55}, 8, 10.0);
+    core_reset_marker_sweep(1, '{0.35 + 0.40 * spread, 0.35 + spread, 0.35 + 0.75 * spread, 0.35}, 10, 10.0);
+  endtask
+
+  // ------------------------------------------------------------------
   // Release 2.2: estimator blocks against bus writes
   // ------------------------------------------------------------------
 
@@ -2770,13 +3082,6 @@
     $display("%0s: block interrupt %0d ps after the snapshot interrupt", context_name, block_span_ps);
   endtask
 
-  task automatic wait_until_ps(input longint at_ps);
-    if (at_ps > now_ps())
-      #((at_ps - now_ps()) * 1ps);
-    else
-      fail($sformatf("timed step due at %0d ps came late", at_ps));
-  endtask
-
   // Starts the next bus transfer at the first falling hclk edge at or after at_ps
   task automatic wait_transfer_start(input longint at_ps);
     wait_until_ps(at_ps - longint'(hclk_period_ns * 1000.0) + 1);
@@ -3366,6 +3671,7 @@
     $display("EVENTS clear sweep: %0d of 40 clears met an over-range in flight, the bit stayed set after %0d of them",
              near, near_set);
   endtask
+`endif
 
   // ------------------------------------------------------------------
   // Run control
@@ -3410,6 +3716,7 @@
       "statistics": test_statistics();
       "limits": test_limits();
       "vectors": test_vectors();
+`ifdef RELEASE_TESTS
       "lane_reset_search": test_lane_reset_search();
       "gain0": test_gain0();
       "settings_decision": test_settings_decision();
@@ -3417,6 +3724,10 @@
       "early_capture": test_early_capture();
       "irq_bus_reset": test_irq_bus_reset();
       "events_clear": test_events_clear();
+      "lane_drift": test_lane_drift();
+      "core_reset_search": test_core_reset_search();
+      "lane_reset_width": test_lane_reset_width();
+`endif
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     core_cycles(40);
