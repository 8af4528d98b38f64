# Timing-driven placement, electrical repair and legalization

source flow/setup.tcl
source flow/util.tcl
load_stage place_scan

set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers_signal -clock $routing_layers_clock
global_placement -incremental -timing_driven -routability_driven -density $place_density

# Legalizing moves cells far enough to break slew limits that the first
# repair met, so a second round follows it.
foreach round {1 2} {
  estimate_parasitics -placement
  repair_design
  detailed_placement
}
check_placement -verbose

# Reports at the slow corner
file mkdir $place_dir
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 1 -corner slow -format end > $place_dir/setup_groups.rpt
report_checks -path_delay max -group_path_count 1 -corner slow -fields {slew capacitance fanout} > $place_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 1 -corner fast -format end > $place_dir/hold_groups.rpt
report_design_area > $place_dir/area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $place_dir/electrical.rpt

save_stage place
write_def $place_dir/${design}_placed.def
write_verilog -remove_cells [list $tap_master] $place_dir/${design}_placed.v
