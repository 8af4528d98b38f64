# core_clk tree at SS: insertion delay and skew over the register clock pins

source flow/setup.tcl

# Layout, constraints on the built trees, extracted wires
set check_def $::env(CHECK_DEF)
if {![file exists $check_def]} {
  error "no layout $check_def"
}
read_def $check_def
set ::clock_tree_built 1
read_sdc $sdc_file
read_wire_values
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(CHECK_SPEF)
  }
} else {
  puts "no SPEF given: wires estimated from the placement"
  estimate_parasitics -placement
}

set insertion_limit $clock_insertion_limit
set skew_limit $clock_skew_limit
set scene slow

# Late arrival of the rising clock edge at a pin, from the port
proc rise_arrival {scene pin} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  if {![regexp -line {^\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no rising core_clk arrival at [get_full_name $pin]"
  }
  return $late
}

set source [rise_arrival $scene [get_ports core_clk]]

# Flops, latches and the SRAM clock pins, which hang on the register tree
set sinks [get_pins -quiet [all_registers -rise_clock core_clk -clock_pins]]
if {[llength $sinks] < 1000} {
  error "core_clk reaches only [llength $sinks] register clock pins"
}

set latencies {}
foreach pin $sinks {
  lappend latencies [list [expr {[rise_arrival $scene $pin] - $source}] [get_full_name $pin]]
}
set latencies [lsort -real -index 0 $latencies]
lassign [lindex $latencies 0] earliest earliest_pin
lassign [lindex $latencies end] insertion latest_pin
set skew [expr {$insertion - $earliest}]

# The tree must be built: no sink may hang on the port net itself
set port_loads [get_pins -quiet -of_objects [get_nets -of_objects [get_ports core_clk]] -filter "direction == input"]
set port_load_names {}
foreach pin $port_loads {
  dict set port_load_names [get_full_name $pin] 1
}
set unbuffered 0
foreach entry $latencies {
  if {[dict exists $port_load_names [lindex $entry 1]]} {
    incr unbuffered
  }
}

set failures 0
proc result {passed text} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts "[expr {$passed ? {PASS} : {FAIL}}]  $text"
}
result [expr {$unbuffered == 0}] "core_clk tree built: $unbuffered of [llength $sinks] sinks straight on the port net"
result [expr {$insertion <= $insertion_limit}] \
  [format "core_clk insertion delay at SS %.1f ps (%s), limit %.1f ps" $insertion $latest_pin $insertion_limit]
result [expr {$skew <= $skew_limit}] \
  [format "core_clk skew at SS %.1f ps over %d sinks (earliest %.1f ps at %s), limit %.1f ps" \
    $skew [llength $sinks] $earliest $earliest_pin $skew_limit]

if {$failures} {
  puts "clock tree: $failures failures"
  exit 1
}
