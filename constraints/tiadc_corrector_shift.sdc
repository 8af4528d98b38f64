# tiadc_corrector, scan shift mode (ps, fF)

set scan_period 10000.0
set clock_ports [get_ports {core_clk fwd_clk0 fwd_clk1 fwd_clk2 fwd_clk3 hclk}]

# Clock
# The tester drives one scan clock into all six clock ports, so one clock
# with six sources times the chains across the domains.
create_clock -name scan_clk -period $scan_period $clock_ports
set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 8.0 [get_clocks scan_clk]

# Scan shift: chains selected, clock gates open, resets straight from the ports
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# Every other port at 40% of the scan period
set scan_outside [at_mean_arrival scan_clk]
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$scan_outside -max [expr {0.40 * $scan_period}] $data_inputs
set_input_delay {*}$scan_outside -min 0.0 $data_inputs
set_output_delay {*}$scan_outside -max [expr {0.40 * $scan_period}] [all_outputs]
set_output_delay {*}$scan_outside -min 0.0 [all_outputs]
