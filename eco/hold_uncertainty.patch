diff -ruN a/constraints/tiadc_corrector_func.sdc b/constraints/tiadc_corrector_func.sdc
--- a/constraints/tiadc_corrector_func.sdc
+++ b/constraints/tiadc_corrector_func.sdc
@@ -15,7 +15,8 @@
 set_clock_uncertainty -setup 24.5 [get_clocks core_clk]
 set_clock_uncertainty -setup 48.9 [get_clocks {fwd_clk0 fwd_clk1 fwd_clk2 fwd_clk3}]
 set_clock_uncertainty -setup 100.0 [get_clocks hclk]
-set_clock_uncertainty -hold 8.0 [all_clocks]
+set hold_uncertainty 8.0
+set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
 
 # Duty cycle of the forwarded clocks
 # The converter's 50 +/- 3% duty cycle moves each falling edge by up to
@@ -25,10 +26,14 @@
 # lane's setup uncertainty, rounded up to 100 ps because sign-off reads a
 # pin's uncertainty as that of every clock. The capture flops keep the plain
 # figure, because the port window is given against each edge as it comes.
+# Sign-off reads an uncertainty set on a pin in place of the clock's for
+# setup and hold alike, so the storage flops' clock pins are given the hold
+# uncertainty of every clock as well.
 set duty_error [expr {0.03 * $lane_period}]
 set half_cycle_uncertainty [expr {max(48.9 + $duty_error, 100.0)}]
 foreach lane $lanes {
   set_clock_uncertainty -setup $half_cycle_uncertainty [get_pins u_lane$lane.storage_q*/CLK]
+  set_clock_uncertainty -hold $hold_uncertainty [get_pins u_lane$lane.storage_q*/CLK]
 }
 
 # Functional mode: scan shift off, reset synchronizers in use
