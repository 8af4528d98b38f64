# Timing-driven placement, electrical and timing repair and legalization

source flow/setup.tcl
source flow/util.tcl
load_stage place_scan
set block [ord::get_db_block]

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

# Worst setup path of each class, as a summary and in full
set classes {
  "lane capture"           {-from [get_clocks fwd_clk*] -to [get_clocks fwd_clk*]}
  "lane alignment"         {-from [get_clocks core_clk] -to [get_cells {u_align.*}]}
  "sample window"          {-from [get_clocks core_clk] -to [get_cells {u_corr.u_window.*}]}
  "branch FIRs"            {-from [get_clocks core_clk] -to [get_cells {u_corr.g_farrow*.u_branches.*}]}
  "Horner evaluation"      {-from [get_clocks core_clk] -to [get_cells {u_corr.g_farrow*.u_horner.*}]}
  "trim"                   {-from [get_clocks core_clk] -to [get_cells {u_corr.g_trim*}]}
  "correction path, all"   {-from [get_clocks core_clk] -to [get_cells {u_corr.*}]}
  "estimator branches"     {-from [get_clocks core_clk] -to [get_cells {u_estimator.u_branches.*}]}
  "estimator Horner"       {-from [get_clocks core_clk] -to [get_cells {u_estimator.u_horner.*}]}
  "estimator trim"         {-from [get_clocks core_clk] -to [get_cells {u_estimator.u_trim.*}]}
  "estimator accumulate"   {-from [get_clocks core_clk] -to [get_cells {u_estimator.u_accumulate.*}]}
  "estimator totals"       {-from [get_clocks core_clk] -to [get_cells {u_estimator.u_totals.*}]}
  "estimator step"         {-from [get_clocks core_clk] -to [get_cells {u_estimator.u_step.*}]}
  "estimator, all"         {-from [get_clocks core_clk] -to [get_cells {u_estimator.*}]}
  "snapshot buffer"        {-from [get_clocks core_clk] -to [get_cells {u_snapshot.*}]}
  "corrections"            {-from [get_clocks core_clk] -to [get_cells {u_corrections.*}]}
  "core registers"         {-from [get_clocks core_clk] -to [get_cells {u_core_regs.*}]}
  "bus slave"              {-from [get_clocks hclk] -to [get_cells {u_ahb.*}]}
  "lane crossings"         {-from [get_clocks fwd_clk*] -to [get_clocks core_clk]}
  "bus to core crossings"  {-from [get_clocks hclk] -to [get_clocks core_clk]}
  "core to bus crossings"  {-from [get_clocks core_clk] -to [get_clocks hclk]}
  "inputs"                 {-from [all_inputs -no_clocks]}
  "outputs"                {-to [all_outputs]}
}

proc report_classes {summary paths} {
  global classes
  file delete $summary $paths
  foreach {label selection} $classes {
    set channel [open $summary a]
    puts $channel "== $label"
    close $channel
    eval report_checks -path_delay max -corner slow $selection -format summary >> $summary
    eval report_checks -path_delay max -corner slow $selection >> $paths
  }
}

# Setup repair
# The margin is kept for the clock tree and the routed wires, which placement
# does not see.
estimate_parasitics -placement
file mkdir $place_dir
report_classes $place_dir/setup_classes_unrepaired.rpt $place_dir/setup_class_paths_unrepaired.rpt
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_connect

# Threshold flavours
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master getName] eq $tap_master} {
    continue
  }
  incr cell_count
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_count
  }
}
set slvt_share [expr {100.0 * $slvt_count / $cell_count}]
puts [format "placed cells: %d, SLVT %d (%.1f%%)" $cell_count $slvt_count $slvt_share]

# Reports at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 1 -corner slow -format end > $place_dir/setup_groups.rpt
report_checks -path_delay max -group_path_count 1 -corner slow -fields {slew capacitance fanout} > $place_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 1 -corner fast -format end > $place_dir/hold_groups.rpt
report_design_area > $place_dir/area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $place_dir/electrical.rpt
report_classes $place_dir/setup_classes.rpt $place_dir/setup_class_paths.rpt

if {$slvt_share > $slvt_share_limit} {
  error [format "SLVT cells are %.1f%% of the placed cells, above %.1f%%" $slvt_share $slvt_share_limit]
}

set cells_legalized 1
source flow/checks.tcl

save_stage place
write_def $place_dir/${design}_placed.def
write_verilog -remove_cells [list $tap_master] $place_dir/${design}_placed.v
