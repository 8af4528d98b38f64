# Clock trees, port budgets on the built trees, timing repair

source flow/setup.tcl
source flow/util.tcl
set backend_dir $build_dir/backend
set shift_sdc_file [expr {[info exists ::env(SDC_SHIFT)] ? $::env(SDC_SHIFT) : "constraints/${design}_shift.sdc"}]
read_db $pnr_dir/place.odb
set_mode func
read_sdc $sdc_file
read_wire_values
set block [ord::get_db_block]

set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers_signal -clock $routing_layers_clock

# Input buffers
# Sign-off wants a buffer between every switching input and its logic. The
# lane inputs get one each as well, which shifts all 26 bits of a lane alike.
buffer_ports -inputs

# Output buffers
# Sign-off also wants a buffer or an inverter between every switching output
# and its logic. Most outputs hang on the inverter behind a scan flop's QN;
# the others, bus read data among them, get a buffer here, which dont_touch
# keeps through the repairs.
set output_buffer BUFx2_ASAP7_75t_R
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set driver [[[$iterm getInst] getMaster] getName]
    if {[$iterm isOutputSignal] && ![regexp {^(BUF|INV|TIE)} $driver]} {
      set sta_net [get_nets [string map {[ \\[ ] \\]} [$net getName]]]
      set_dont_touch [insert_buffer -net $sta_net -buffer_cell $output_buffer -buffer_name output]
      puts "output buffer: [$bterm getName], driven by $driver"
    }
  }
}

# Scan enable tree
# Both modes hold scan_en and test_mode constant, so the repairs would leave
# their nets alone, while sign-off still holds their slew to the library's
# limit. They are repaired here with the case analysis lifted.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement

# SRAM clock pins off the tree
# The tree builder would give the macros a tree of their own and clock them
# well before their flops. Their clock pins are taken off now and hung on the
# register tree of their own clock gate once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend macro_clocks [list $inst [[$pin getNet] getName]]
    $pin disconnect
  }
}

# Trees
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $tree_skew -no_inverters

# Nets of a gated clock's tree that drive registers, found through the buffers
proc leaf_nets {net} {
  set leaves {}
  set drives_registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend leaves {*}[leaf_nets [[$inst findITerm Y] getNet]]
    } else {
      set drives_registers 1
    }
  }
  if {$drives_registers} {
    lappend leaves $net
  }
  return $leaves
}

# SRAM clock pins onto their gate's tree
# Each macro gets a clock buffer of its own beside the leaf buffer whose
# registers come nearest its clock pin, driven from the same net, so that it
# is clocked at the depth of its registers. Hung on the leaf net itself, the
# macro pin and its wire loaded the leaf, and where the tree builder had left
# a gate's registers on one net, their clock slew broke the limit.
foreach entry $macro_clocks {
  lassign $entry inst gated_net_name
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best {}
  set best_distance {}
  foreach leaf [leaf_nets [$block findNet $gated_net_name]] {
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
        set best_xy [list $x $y]
      }
    }
  }
  set leaf_driver {}
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver [$iterm getInst]
    }
  }
  set parent $best
  if {[string match BUF* [[$leaf_driver getMaster] getName]]} {
    set parent [[$leaf_driver findITerm A] getNet]
  }
  set name [string map {. _ [ _ ] _ \\ {}} [$inst getName]]
  set buffer [odb::dbInst_create $block [find_master $macro_clock_buffer] clkbuf_macro_$name]
  $buffer setLocation {*}$best_xy
  $buffer setPlacementStatus PLACED
  set macro_net [odb::dbNet_create $block clknet_macro_$name]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $macro_net
  $pin connect $macro_net
  puts [format "macro clock: %s from %s beside %s, %.1f um from its nearest register" \
    [$inst getName] [$parent getName] [$leaf_driver getName] [microns $best_distance]]
}
global_connect

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $sdc_file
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

# Timing repair, both modes at both corners
# One hold margin serves every end, the SRAM inputs too: on run 06's routed
# design extraction took no more hold slack from them than from the flops'
# ends (1% of the ends within 50 ps of zero lost over 6.1 ps at the SRAM
# inputs and over 7.5 ps overall, against the placement estimate).
# The layout tool's hold repair may also pad ends that already meet the
# margin; hold_repair_options, from the tool layer, keep it to those that miss.
set setup_margin 20.0
set hold_margin 5.0
estimate_parasitics -placement
read_mode_constraints $sdc_file $shift_sdc_file
estimate_parasitics -placement
report_slacks "after the tree"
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
global_connect
check_placement -verbose
estimate_parasitics -placement
report_slacks "after repair"

# Reports
set report_dir $backend_dir/reports
file mkdir $report_dir
report_clock_latency -digits 1 > $report_dir/cts_latency.rpt
report_clock_skew -digits 1 > $report_dir/cts_skew.rpt
report_checks -path_delay max -group_path_count 1 -corner slow -format end > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 1 -corner fast -format end > $report_dir/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.rpt

write_db $backend_dir/cts.odb
write_def $backend_dir/cts.def
