# Hand-off views against each other and the routed die

lassign $argv handoff_dir def_file design
set failures {}

proc report {passed message} {
  puts "[expr {$passed ? {PASS} : {FAIL}}]  $message"
  if {!$passed} {
    lappend ::failures $message
  }
}

proc open_view {file} {
  if {![file isfile $file] || [file size $file] == 0} {
    error "missing or empty: $file"
  }
  return [open $file]
}

# Port name to direction, for one view against the netlist
proc compare_pins {view pins reference} {
  set faults {}
  dict for {name direction} $reference {
    if {![dict exists $pins $name]} {
      lappend faults "$name missing"
    } elseif {[dict get $pins $name] ne $direction} {
      lappend faults "$name is [dict get $pins $name], not $direction"
    }
  }
  foreach name [dict keys $pins] {
    if {![dict exists $reference $name]} {
      lappend faults "$name not in the netlist"
    }
  }
  set shown [join [lrange $faults 0 4] {, }]
  if {[llength $faults] > 5} {
    append shown ", ..."
  }
  report [expr {[llength $faults] == 0}] \
    "$view: [dict size $pins] pins against [dict size $reference] netlist ports[expr {[llength $faults] ? " ($shown)" : {}}]"
}

# Files
set lef_file $handoff_dir/$design.lef
set netlist_file $handoff_dir/$design.v
set spef_file $handoff_dir/$design.spef
set gds_file $handoff_dir/$design.gds
set pins_file $handoff_dir/${design}_pins.txt
set lib_files [lsort [glob -nocomplain $handoff_dir/${design}_*.lib]]
set sdc_files [lsort [glob -nocomplain $handoff_dir/*.sdc]]
foreach file [list $lef_file $netlist_file $spef_file $gds_file $pins_file $def_file {*}$lib_files {*}$sdc_files] {
  set present [expr {[file isfile $file] && [file size $file] > 0}]
  report $present "[file tail $file]: [expr {$present ? "[file size $file] bytes" : "missing or empty"}]"
}
report [expr {[llength $lib_files] == 2}] "[llength $lib_files] Liberty corners (ss and ff expected)"
set sdc_names [lmap file $sdc_files {file tail $file}]
set sdc_expected [lsort [lmap case {func_ff func_ss shift_ff shift_ss} {set case ${design}_$case.sdc}]]
report [expr {$sdc_names eq $sdc_expected}] "[llength $sdc_files] hand-off SDCs (func and shift at SS and FF expected)"
if {[llength $failures]} {
  puts "hand-off check: [llength $failures] failures"
  exit 1
}

# Netlist ports
set netlist_ports {}
set channel [open_view $netlist_file]
set inside 0
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*module\s+(\S+)\s*\(} $line -> name]} {
    set inside [expr {$name eq $design}]
  } elseif {[regexp {^\s*endmodule} $line]} {
    set inside 0
  } elseif {$inside && [regexp {^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^\s;]+)\s*;} $line -> direction high low name]} {
    if {$high eq ""} {
      dict set netlist_ports $name $direction
    } else {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        dict set netlist_ports "$name\[$bit\]" $direction
      }
    }
  }
}
close $channel
report [expr {[dict size $netlist_ports] > 0}] "netlist: module $design with [dict size $netlist_ports] port bits"

# LEF pins and size
set lef_pins {}
set lef_supplies {}
set lef_size {}
set lef_macro {}
set channel [open_view $lef_file]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*MACRO\s+(\S+)} $line -> lef_macro]} {
  } elseif {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
    set lef_size [list $width $height]
  } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    set direction {}
  } elseif {[regexp {^\s*DIRECTION\s+(\S+)\s*;} $line -> direction]} {
    set direction [string tolower $direction]
  } elseif {[regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} {
    if {$use in {POWER GROUND}} {
      lappend lef_supplies $pin
    } else {
      dict set lef_pins $pin $direction
    }
  }
}
close $channel
report [expr {$lef_macro eq $design}] "LEF: macro '$lef_macro', supplies [lsort $lef_supplies]"
compare_pins LEF $lef_pins $netlist_ports

# LEF size against the die of the DEF
set channel [open_view $def_file]
set def_units {}
set die {}
while {[gets $channel line] >= 0} {
  regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> def_units
  if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
    set die [list [expr {double($x1 - $x0) / $def_units}] [expr {double($y1 - $y0) / $def_units}]]
    break
  }
}
close $channel
if {[llength $die] != 2 || [llength $lef_size] != 2} {
  report 0 "die size: DEF '$die', LEF '$lef_size'"
} else {
  set tolerance [expr {0.5 / $def_units}]
  set same [expr {abs([lindex $die 0] - [lindex $lef_size 0]) < $tolerance && abs([lindex $die 1] - [lindex $lef_size 1]) < $tolerance}]
  report $same [format "size: LEF %s x %s um, DEF die %.3f x %.3f um" {*}$lef_size {*}$die]
}

# Liberty pins, each corner
foreach lib_file $lib_files {
  set lib_pins {}
  set supplies {}
  set cell {}
  set conditions {}
  set channel [open_view $lib_file]
  set pin {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
    } elseif {[regexp {^\s*pg_pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> supply]} {
      lappend supplies $supply
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
    } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
      dict set lib_pins $pin $direction
      set pin {}
    } elseif {[regexp {^\s*nom_(voltage|temperature)\s*:\s*([^;]+);} $line -> quantity value]} {
      lappend conditions "$quantity [string trim $value]"
    }
  }
  close $channel
  set view [file tail $lib_file]
  report [expr {$cell eq $design && [lsort $supplies] eq [lsort $lef_supplies]}] \
    "$view: cell '$cell', supplies [lsort $supplies], [join $conditions {, }]"
  compare_pins $view $lib_pins $netlist_ports
}

# SPEF design and ports
set spef_ports {}
set spef_design {}
set names {}
set section {}
set channel [open_view $spef_file]
while {[gets $channel line] >= 0} {
  if {[regexp {^\*DESIGN\s+"([^"]*)"} $line -> spef_design]} {
  } elseif {[regexp {^\*(NAME_MAP|PORTS)\s*$} $line -> section]} {
  } elseif {[regexp {^\*D_NET} $line]} {
    break
  } elseif {[regexp {^\*[A-Z]} $line]} {
    set section {}
  } elseif {$section eq "NAME_MAP" && [regexp {^(\*\d+)\s+(\S+)} $line -> key name]} {
    dict set names $key $name
  } elseif {$section eq "PORTS" && [regexp {^(\S+)\s+([IOB])\y} $line -> name direction]} {
    if {[dict exists $names $name]} {
      set name [dict get $names $name]
    }
    dict set spef_ports [string map {\\ {}} $name] [dict get {I input O output B inout} $direction]
  }
}
close $channel
report [expr {$spef_design eq $design}] "SPEF: design '$spef_design'"
compare_pins SPEF $spef_ports $netlist_ports

# GDS stream header
set channel [open_view $gds_file]
fconfigure $channel -translation binary
set header [read $channel 4]
close $channel
binary scan $header Sucuc length record type
report [expr {$length == 6 && $record == 0 && $type == 2}] "GDS: stream header record"

# First lines of the views that make writes
foreach file [list $lef_file $pins_file {*}$lib_files {*}$sdc_files] {
  set channel [open_view $file]
  gets $channel first
  close $channel
  report [regexp {^(#|/\*).*written by make handoff} $first] "[file tail $file]: first line names its make target"
}

# Hand-off SDCs
# Every line is a plain SDC command or a comment: no variable, expression,
# loop or sourced file, so a timing tool reads it without the sign-off
# command's procedures. Each exception stands under a comment with its reason,
# alone or in a run of commands right below it.
set sdc_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_groups
                  set_clock_transition set_propagated_clock set_case_analysis set_driving_cell set_input_transition
                  set_load set_timing_derate set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
                  set_multicycle_path set_disable_timing set_max_transition set_max_capacitance set_max_fanout group_path}
set exceptions {set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing set_case_analysis set_clock_groups}
set queries {get_ports get_pins get_cells get_clocks get_lib_cells get_nets all_inputs all_outputs all_clocks}
foreach sdc_file $sdc_files {
  set channel [open_view $sdc_file]
  set lines [split [read $channel] \n]
  close $channel
  set faults {}
  set commands 0
  set under_comment 0
  set number 0
  foreach line $lines {
    incr number
    set text [string trim $line]
    if {$text eq ""} {
      set under_comment 0
      continue
    }
    if {[string index $text 0] eq "#"} {
      set under_comment 1
      continue
    }
    incr commands
    set command [lindex [split $text] 0]
    set bracketed {}
    foreach {match name} [regexp -all -inline {\[([A-Za-z_]\w*)} $text] {
      if {$name ni $queries} {
        lappend bracketed $name
      }
    }
    if {$command ni $sdc_commands} {
      lappend faults "line $number: $command is no SDC command"
    } elseif {[string first "\$" $text] >= 0 || [regexp -- {-reference_pin|at_mean_arrival} $text]} {
      lappend faults "line $number: not a plain number or clock"
    } elseif {[llength $bracketed]} {
      lappend faults "line $number: [lindex $bracketed 0] in brackets, where only object queries belong"
    } elseif {$command in $exceptions && !$under_comment} {
      lappend faults "line $number: $command without a reason above it"
    }
  }
  set shown [join [lrange $faults 0 4] {, }]
  report [expr {$commands > 0 && [llength $faults] == 0}] \
    "[file tail $sdc_file]: $commands plain commands[expr {[llength $faults] ? " ($shown)" : ""}]"
}

# Pin order
# The team's order for the abutting blocks: lanes in order on the south
# edge, ddc_data in bit order on the north, the bus and core_clk on the
# east and scan on the west, listed here from the west or south end.
proc bits {name first last} {
  set step [expr {$first <= $last ? 1 : -1}]
  set names {}
  for {set bit $first} {$bit != $last + $step} {incr bit $step} {
    lappend names "$name\[$bit\]"
  }
  return $names
}
set order [dict create south {} east {} north {} west {}]
for {set lane 0} {$lane < 4} {incr lane} {
  dict lappend order south lane${lane}_rst_n {*}[bits lane${lane}_data 0 5] fwd_clk$lane {*}[bits lane${lane}_data 6 11] lane${lane}_ovr
}
dict lappend order east {*}[bits hwdata 31 0] {*}[bits hrdata 31 16] core_clk core_rst_n hclk hresetn hsel hready \
  {*}[bits htrans 0 1] hwrite {*}[bits hsize 0 2] {*}[bits haddr 0 15] hreadyout hresp irq {*}[bits hrdata 0 15]
dict lappend order north {*}[bits ddc_data 0 63] ddc_valid
dict lappend order west scan_en test_mode
for {set chain 0} {$chain < 8} {incr chain} {
  dict lappend order west "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set edge_layers {south M5 north M5 east M4 west M6}

set pin_rows [dict create south {} east {} north {} west {}]
set pin_faults {}
set channel [open_view $pins_file]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 5 || ![dict exists $pin_rows [lindex $line 2]] || ![string is double -strict [lindex $line 4]]} {
    lappend pin_faults "line $number unreadable"
    continue
  }
  lassign $line name direction edge layer offset
  dict lappend pin_rows $edge [list $name $direction $layer $offset]
}
close $channel
set listed {}
dict for {edge rows} $pin_rows {
  foreach row $rows {
    dict set listed [lindex $row 0] [lindex $row 1]
  }
}
compare_pins "pin order file" $listed $netlist_ports

dict for {edge expected} $order {
  set rows [dict get $pin_rows $edge]
  set names [lmap row $rows {lindex $row 0}]
  set offsets [lmap row $rows {lindex $row 3}]
  set faults $pin_faults
  if {$offsets ne [lsort -real $offsets]} {
    lappend faults "offsets out of order"
  }
  for {set index 0} {$index < max([llength $names], [llength $expected])} {incr index} {
    if {[lindex $names $index] ne [lindex $expected $index]} {
      lappend faults "place [expr {$index + 1}] holds '[lindex $names $index]', the order wants '[lindex $expected $index]'"
      break
    }
  }
  set wrong_layers [lmap row $rows {expr {[lindex $row 2] eq [dict get $edge_layers $edge] ? [continue] : [lindex $row 0]}}]
  if {[llength $wrong_layers]} {
    lappend faults "not on [dict get $edge_layers $edge]: [join [lrange $wrong_layers 0 4] {, }]"
  }
  report [expr {[llength $faults] == 0}] "$edge edge: [llength $names] pins in the team's order[expr {[llength $faults] ? " ([join $faults {, }])" : ""}]"
}

# core_clk in the middle of the east edge, and each lane's group in its own
# quarter of the south edge
if {[llength $lef_size] == 2} {
  lassign $lef_size width height
  set east [dict get $pin_rows east]
  set clock_row [lsearch -inline -exact -index 0 $east core_clk]
  set pitch [expr {[llength $east] > 1 ? ([lindex $east end 3] - [lindex $east 0 3]) / ([llength $east] - 1) : 0.0}]
  report [expr {$clock_row ne "" && abs([lindex $clock_row 3] - $height / 2.0) <= $pitch}] \
    [format "core_clk at %s um of the %.3f um east edge, within one pin pitch of its middle" [lindex $clock_row 3] $height]
  set south [dict get $pin_rows south]
  for {set lane 0} {$lane < 4} {incr lane} {
    set offsets [lmap row $south {expr {[string match "lane${lane}_*" [lindex $row 0]] || [lindex $row 0] eq "fwd_clk$lane" ? [lindex $row 3] : [continue]}}]
    set low [expr {$lane * $width / 4.0}]
    set high [expr {($lane + 1) * $width / 4.0}]
    report [expr {[llength $offsets] == 15 && [tcl::mathfunc::min {*}$offsets] >= $low && [tcl::mathfunc::max {*}$offsets] <= $high}] \
      [format "lane %d: %d pins within its quarter of the south edge (%.3f to %.3f um)" $lane [llength $offsets] $low $high]
  }
}

if {[llength $failures]} {
  puts "hand-off check: [llength $failures] failures"
  exit 1
}
puts "hand-off check: views agree"
