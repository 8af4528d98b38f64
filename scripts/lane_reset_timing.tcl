# Lane reset paths through each lane synchronizer's bypass mux: worst slack
# at SS and FF over the ends behind it, and the checks on its output net

source flow/setup.tcl

read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $sdc_file
read_wire_values
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(CHECK_SPEF)
}

# Port loads set after a SPEF time wrongly until it is read again
read_sdc $sdc_file
foreach corner {slow fast} {
  read_spef -corner $corner $::env(CHECK_SPEF)
}

foreach cell $::env(MUX_CELLS) {
  set output [get_pins $cell/Y]
  if {![llength $output]} {
    error "no cell $cell"
  }
  puts "== $cell [get_property [get_cells $cell] ref_name] net [get_full_name [get_nets -of_objects $output]]"
  foreach {corner side} {slow max fast min} {
    set paths [find_timing_paths -through $output -path_delay $side -corner $corner -group_path_count 100000 -endpoint_path_count 1]
    set slacks [lmap path $paths {get_property $path slack}]
    if {![llength $slacks]} {
      error "$cell: no timed path at $corner $side"
    }
    puts [format "  %s %s: %d ends, worst slack %.1f ps" $corner $side [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
