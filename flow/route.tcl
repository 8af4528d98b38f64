# Global route with repair, antennas, detailed route

source flow/setup.tcl
source flow/util.tcl
set backend_dir $build_dir/backend
set report_dir $backend_dir/reports
set shift_sdc_file [expr {[info exists ::env(SDC_SHIFT)] ? $::env(SDC_SHIFT) : "constraints/${design}_shift.sdc"}]
file mkdir $report_dir
read_db $backend_dir/cts.odb
set ::clock_tree_built 1
set_mode func
read_sdc $sdc_file
read_wire_values
set_propagated_clock [all_clocks]

# Timing modes
# Sign-off also times scan shift, where one clock drives all six trees and
# the short lane and bus trees meet the core tree on every crossing. Both
# modes are loaded, so that every repair serves both.
set_mode shift
foreach {scene tag} {shift_slow _SS_ shift_fast _FF_} {
  set files {}
  foreach library [get_libs *] {
    set file [get_property $library filename]
    if {[string match *$tag* $file] || [string match *fakeram* $file]} {
      lappend files $file
    }
  }
  define_scene $scene -mode shift -liberty $files
}
read_sdc $shift_sdc_file
set_propagated_clock [all_clocks]
set_mode func

set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers_signal -clock $routing_layers_clock

proc worst_slack_at {corner side} {
  set slacks [lmap path [find_timing_paths -path_delay $side -corner $corner] {get_property $path slack}]
  return [tcl::mathfunc::min {*}$slacks]
}

proc report_slacks {stage} {
  foreach corner {slow fast shift_slow shift_fast} {
    puts [format "%s, %s: worst setup %.1f ps, worst hold %.1f ps" $stage $corner \
      [worst_slack_at $corner max] [worst_slack_at $corner min]]
  }
}

# Global route
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $report_dir/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
read_mode_constraints $sdc_file $shift_sdc_file
estimate_parasitics -global_routing
report_slacks "global route"

# Repair on the global routes
# The scan enable nets are repaired with their case analysis lifted, as at the
# clock tree. Hold repair takes the options that keep it to the ends under the
# margin, as at the clock tree. The margin is wider than there: on ends within
# 15 ps of it, extraction of the routed design gave up to 6.3 ps less hold
# slack than the global routes' estimate (run 07).
set setup_margin 10.0
set hold_margin 10.0
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $setup_margin
if {$hold_delay_cells ne ""} {
  unset_dont_use $hold_delay_cells
}
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
if {$hold_delay_cells ne ""} {
  set_dont_use $hold_delay_cells
}
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_route -end_incremental
global_connect
check_placement -verbose
estimate_parasitics -global_routing
report_slacks "global route, repaired"

# Antennas
# The ASAP7 technology file has no antenna rules, so the check is expected to
# find nothing; it stays to catch a changed technology file.
repair_antennas
puts "antenna violations: [check_antennas -report_file $report_dir/grt_antennas.rpt]"

report_checks -path_delay max -group_path_count 1 -corner slow -format end > $report_dir/grt_setup.rpt
report_checks -path_delay min -group_path_count 1 -corner fast -format end > $report_dir/grt_hold.rpt
write_db $backend_dir/grt.odb
write_def $backend_dir/grt.def

# Detailed route
set route_start [clock seconds]
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
puts "detailed route: [expr {[clock seconds] - $route_start}] s"

write_db $backend_dir/route.odb
write_def $backend_dir/route.def

# Slack on the extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $backend_dir/route.spef
read_spef $backend_dir/route.spef
read_mode_constraints $sdc_file $shift_sdc_file
read_spef $backend_dir/route.spef
report_slacks "detailed route"
report_checks -path_delay max -group_path_count 1 -corner slow -format end > $report_dir/route_setup.rpt
report_checks -path_delay min -group_path_count 1 -corner fast -format end > $report_dir/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_electrical.rpt
