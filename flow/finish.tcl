# Fill, final checks and the hand-off layout and netlist

source flow/setup.tcl
source flow/util.tcl
set backend_dir $build_dir/backend
set report_dir $backend_dir/reports
set final_dir $build_dir/final
set shift_sdc_file [expr {[info exists ::env(SDC_SHIFT)] ? $::env(SDC_SHIFT) : "constraints/${design}_shift.sdc"}]
file mkdir $report_dir $final_dir
read_db $backend_dir/route.odb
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

# Fill
# Plain fillers only, of every threshold flavour because each flavour has its
# own implant. They carry no metal beyond the rails, so the routed wires stay
# clean. The taps stay where the floorplan put them.
set filler_masters {}
foreach flavor {R L SL} {
  lappend filler_masters FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $filler_masters
global_connect
check_placement -verbose

# Final checks
set failures {}
set antenna_count [check_antennas -report_file $report_dir/final_antennas.rpt]
puts "antenna violations: $antenna_count"
if {$antenna_count} {
  lappend failures "$antenna_count antenna violations"
}

drt::check_drc -output_file $report_dir/final_drc.rpt
set channel [open $report_dir/final_drc.rpt]
set drc_count [llength [regexp -all -inline -line {^violation type} [read $channel]]]
close $channel
puts "router rule violations: $drc_count"
if {$drc_count} {
  lappend failures "$drc_count router rule violations"
}

# Hand-off views
write_db $backend_dir/final.odb
write_def $backend_dir/final.def
write_def $final_dir/$design.def
write_verilog -remove_cells [concat $tap_master $filler_masters] $final_dir/$design.v

# Slack on the extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$design.spef
read_spef $final_dir/$design.spef
read_mode_constraints $sdc_file $shift_sdc_file
read_spef $final_dir/$design.spef
foreach corner {slow fast shift_slow shift_fast} {
  foreach side {max min} {
    set slacks [lmap path [find_timing_paths -path_delay $side -corner $corner] {get_property $path slack}]
    puts [format "final, %s: worst %s slack %.1f ps" $corner [expr {$side eq "max" ? "setup" : "hold"}] [tcl::mathfunc::min {*}$slacks]]
  }
}
report_checks -path_delay max -group_path_count 1 -corner slow -format end > $report_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 1 -corner fast -format end > $report_dir/final_hold.rpt

if {[llength $failures]} {
  error "final checks: [join $failures {, }]"
}
