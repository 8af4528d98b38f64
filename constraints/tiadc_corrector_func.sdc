# tiadc_corrector, functional mode (ps, fF)

set core_period 813.8
set lane_period 1627.6
set bus_period 3333.3
set lanes {0 1 2 3}

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
foreach lane $lanes {
  create_clock -name fwd_clk$lane -period $lane_period [get_ports fwd_clk$lane]
}
create_clock -name hclk -period $bus_period [get_ports hclk]

set_clock_uncertainty -setup 24.5 [get_clocks core_clk]
set_clock_uncertainty -setup 48.9 [get_clocks {fwd_clk0 fwd_clk1 fwd_clk2 fwd_clk3}]
set_clock_uncertainty -setup 100.0 [get_clocks hclk]
set_clock_uncertainty -hold 8.0 [all_clocks]

# Duty cycle of the forwarded clocks
# The converter's 50 +/- 3% duty cycle moves each falling edge by up to
# 48.8 ps against the ideal waveform. Only the half-cycle paths inside a lane
# see that: falling-edge capture flops into the FIFO storage, which is written
# on the rising edge. The storage flops' clock pins get it on top of the
# lane's setup uncertainty, rounded up to 100 ps because sign-off reads a
# pin's uncertainty as that of every clock. The capture flops keep the plain
# figure, because the port window is given against each edge as it comes.
set duty_error [expr {0.03 * $lane_period}]
set half_cycle_uncertainty [expr {max(48.9 + $duty_error, 100.0)}]
foreach lane $lanes {
  set_clock_uncertainty -setup $half_cycle_uncertainty [get_pins u_lane$lane.storage_q*/CLK]
}

# Functional mode: scan shift off, reset synchronizers in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]
set_load 10.0 [get_ports {hreadyout hresp hrdata[*] irq}]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

source /opt/signoff/sdc.tcl

# Converter lanes
# Double data rate, centre aligned, timed against the forwarded clock at its
# pin on both edges.
foreach lane $lanes {
  set lane_inputs [get_ports "lane${lane}_data[*] lane${lane}_ovr"]
  set_input_delay -clock fwd_clk$lane -max 584.0 $lane_inputs
  set_input_delay -clock fwd_clk$lane -min 230.0 $lane_inputs
  set_input_delay -clock fwd_clk$lane -clock_fall -max 584.0 -add_delay $lane_inputs
  set_input_delay -clock fwd_clk$lane -clock_fall -min 230.0 -add_delay $lane_inputs
}

# Down-converter output
set core_outside [at_mean_arrival core_clk]
set ddc_outputs [get_ports {ddc_data[*] ddc_valid}]
set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] $ddc_outputs
set_output_delay {*}$core_outside -min 0.0 $ddc_outputs

# Bus
set bus_outside [at_mean_arrival hclk]
set bus_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set_input_delay {*}$bus_outside -max 1500.0 $bus_inputs
set_input_delay {*}$bus_outside -min 0.0 $bus_inputs
set_output_delay {*}$bus_outside -max 1500.0 $bus_outputs
set_output_delay {*}$bus_outside -min 0.0 $bus_outputs

# Scan chain ports
# Each scan input is timed against the clock and edge of the flop that heads
# its chain: chains 0 to 3 begin in lane 0 to 3, chain 7 in the bus domain
# and the others in the core. Falling-edge flops always lead a chain, so the
# lane chains start on a falling-edge capture flop and their inputs are given
# against the falling edge. Against the rising edge they would get half a
# lane period, less than the wire from the west edge to lane 3 takes.
# Every chain ends in the core.
set chain_clocks {fwd_clk0 fwd_clk1 fwd_clk2 fwd_clk3 core_clk core_clk core_clk hclk}
set chain_edges {fall fall fall fall rise rise rise rise}
for {set chain 0} {$chain < 8} {incr chain} {
  set chain_clock [lindex $chain_clocks $chain]
  set chain_period [get_property [get_clocks $chain_clock] period]
  set chain_outside [at_mean_arrival $chain_clock]
  if {[lindex $chain_edges $chain] eq "fall"} {
    lappend chain_outside -clock_fall
  }
  set scan_input [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$chain_outside -max [expr {0.40 * $chain_period}] $scan_input
  set_input_delay {*}$chain_outside -min 0.0 $scan_input
}
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# Resets
# core_rst_n and the lane resets are asynchronous. Their assertion reaches
# only the clear pins of the reset synchronizers, and core_rst_n also a
# two-flop synchronizer in the bus domain. Each path is bounded by the period
# of the clock it enters, and its removal and hold checks are dropped because
# the synchronizers release the reset on their own clock.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n] -to [get_pins u_core_rst_sync.stage*_q*/RESETN]
set_false_path -hold -from [get_ports core_rst_n] -to [get_pins u_core_rst_sync.stage*_q*/RESETN]
# core_rst_n into the bus domain's synchronizer, which tells the bus that the core is in reset
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n] -to [get_pins u_ahb.u_core_rst_seen.sync_stage1_q*/D]
set_false_path -hold -from [get_ports core_rst_n] -to [get_pins u_ahb.u_core_rst_seen.sync_stage1_q*/D]
foreach lane $lanes {
  # Lane reset into its own forwarded-clock domain
  set_max_delay -ignore_clock_latency $lane_period -from [get_ports lane${lane}_rst_n] -to [get_pins u_lane$lane.u_reset_sync.stage*_q*/RESETN]
  set_false_path -hold -from [get_ports lane${lane}_rst_n] -to [get_pins u_lane$lane.u_reset_sync.stage*_q*/RESETN]
  # Lane reset into the core, where it holds the lane's read side
  set_max_delay -ignore_clock_latency $core_period -from [get_ports lane${lane}_rst_n] -to [get_pins u_lane_rst_sync$lane.stage*_q*/RESETN]
  set_false_path -hold -from [get_ports lane${lane}_rst_n] -to [get_pins u_lane_rst_sync$lane.stage*_q*/RESETN]
}

# Lane FIFOs, forwarded clock to core clock
# Each bound is the core period, the shorter of the two. Hold checks are
# dropped because the two clocks have no fixed phase.
foreach lane $lanes {
  # Gray write pointer into its two-flop synchronizer
  set_max_delay -ignore_clock_latency $core_period -from [get_pins u_lane$lane.wr_ptr_gray_q*/CLK] -to [get_pins u_align.g_lane\[$lane\].u_ptr_sync.sync_stage1_q*/D]
  set_false_path -hold -from [get_pins u_lane$lane.wr_ptr_gray_q*/CLK] -to [get_pins u_align.g_lane\[$lane\].u_ptr_sync.sync_stage1_q*/D]
  # FIFO entries, read through the multiplexer once the synchronized pointer shows them written
  set_max_delay -ignore_clock_latency $core_period -from [get_pins u_lane$lane.storage_q*/CLK] -to [get_clocks core_clk]
  set_false_path -hold -from [get_pins u_lane$lane.storage_q*/CLK] -to [get_clocks core_clk]
}

# Bus access and settings, bus clock to core clock
# Four-phase handshakes: the request passes a two-flop synchronizer, and the
# address, data and settings word it qualifies are held until the
# acknowledge. Bounded by the core period.
# Access and settings requests into their synchronizers
set_max_delay -ignore_clock_latency $core_period -from [get_pins u_ahb.acc_req_q*/CLK] -to [get_pins u_core_regs.u_acc_req_sync.sync_stage1_q*/D]
set_false_path -hold -from [get_pins u_ahb.acc_req_q*/CLK] -to [get_pins u_core_regs.u_acc_req_sync.sync_stage1_q*/D]
set_max_delay -ignore_clock_latency $core_period -from [get_pins u_ahb.set_req_q*/CLK] -to [get_pins u_core_regs.u_set_req_sync.sync_stage1_q*/D]
set_false_path -hold -from [get_pins u_ahb.set_req_q*/CLK] -to [get_pins u_core_regs.u_set_req_sync.sync_stage1_q*/D]
set bus_held [get_pins {u_ahb.acc_addr*/CLK u_ahb.acc_write*/CLK u_ahb.acc_wdata*/CLK u_ahb.set_word_q*/CLK}]
set core_taken [get_pins {u_core_regs.addr_q*/D u_core_regs.write_q*/D u_core_regs.wdata_q*/D u_core_regs.settings_q*/D}]
# Held access address and data, and the held settings word
set_max_delay -ignore_clock_latency $core_period -from $bus_held -to $core_taken
set_false_path -hold -from $bus_held -to $core_taken

# Bus access, settings and interrupt, core clock to bus clock
# The acknowledges and the interrupt pass two-flop synchronizers, and the
# read data is held with the acknowledge. Bounded by the core period.
set core_levels [get_pins {u_core_regs.ack_q*/CLK u_core_regs.set_ack_q*/CLK u_core_regs.irq_core*/CLK}]
set bus_first_stages [get_pins {u_ahb.u_ack_sync.sync_stage1_q*/D u_ahb.u_set_ack_sync.sync_stage1_q*/D u_ahb.u_irq_sync.sync_stage1_q*/D}]
# Acknowledges and interrupt level into their synchronizers
set_max_delay -ignore_clock_latency $core_period -from $core_levels -to $bus_first_stages
set_false_path -hold -from $core_levels -to $bus_first_stages
set core_held [get_pins u_core_regs.rdata_q*/CLK]
set bus_taken [get_pins {u_ahb.read_data_q*/D u_ahb.holding_data_q*/D}]
# Held read data
set_max_delay -ignore_clock_latency $core_period -from $core_held -to $bus_taken
set_false_path -hold -from $core_held -to $bus_taken

# Scan paths between clock domains
# Where a chain passes from one clock tree to the next, a lockup latch on the
# launching tree drives the scan input of the next domain's first flop. The
# path is dead while scan_en is low, but it still joins two unrelated clocks,
# so it is bounded by the core period like the other crossings. The latches
# exist only in the stitched netlist.
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups]} {
  # Lockup latch into the next domain's first scan flop
  set_max_delay -ignore_clock_latency $core_period -from $lockups
  set_false_path -hold -from $lockups
}
