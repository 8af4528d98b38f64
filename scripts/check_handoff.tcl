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
set lib_files [lsort [glob -nocomplain $handoff_dir/${design}_*.lib]]
set sdc_files [lsort [glob -nocomplain $handoff_dir/*.sdc]]
foreach file [list $lef_file $netlist_file $spef_file $gds_file $def_file {*}$lib_files {*}$sdc_files] {
  set present [expr {[file isfile $file] && [file size $file] > 0}]
  report $present "[file tail $file]: [expr {$present ? "[file size $file] bytes" : "missing or empty"}]"
}
report [expr {[llength $lib_files] == 2}] "[llength $lib_files] Liberty corners (ss and ff expected)"
report [expr {[llength $sdc_files] == 2}] "[llength $sdc_files] mode constraints (func and shift expected)"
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

# Mode constraints as committed
foreach sdc_file $sdc_files {
  set source constraints/[file tail $sdc_file]
  set same 0
  if {[file isfile $source]} {
    set channel [open $source]
    set committed [read $channel]
    close $channel
    set channel [open $sdc_file]
    set same [expr {[read $channel] eq $committed}]
    close $channel
  }
  report $same "[file tail $sdc_file]: same as $source"
}

if {[llength $failures]} {
  puts "hand-off check: [llength $failures] failures"
  exit 1
}
puts "hand-off check: views agree"
