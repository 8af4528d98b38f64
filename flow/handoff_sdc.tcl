# Hand-off SDC of one mode and corner, from the committed constraints and
# the routed clock arrivals at that corner

lassign $argv mode source_file timing_file out_file

proc read_timing {file} {
  set timing {}
  source $file
  return $timing
}
set timing [read_timing $timing_file]
set corner [dict get $timing corner]

# The committed SDC runs in an interpreter of its own, in which every SDC
# command only records its line, with object queries kept as written and
# numbers worked out.
set sdc [interp create]
interp eval $sdc {
  rename source source_file

  # Bus bits in a quoted name, such as "lane0_data[*]", stay as written, as
  # timing tools keep them.
  proc unknown {args} {
    if {[llength $args] == 1 && [regexp {^(\*|[0-9]+)$} [lindex $args 0]]} {
      return "\[[lindex $args 0]\]"
    }
    error "invalid command name \"[lindex $args 0]\""
  }
}
set objects {}
set clock_periods {}
set records {}
set used_references {}

proc object {text} {
  global objects
  set token "\x01[dict size $objects]"
  dict set objects $token $text
  return $token
}

proc query {command args} {
  set args [lsearch -all -inline -not -exact $args -quiet]
  return [object "\[[list $command {*}$args]\]"]
}

proc number {value} {
  set text [format %.3f $value]
  regsub {0+$} $text {} text
  regsub {\.$} $text {.0} text
  return $text
}

proc word {value} {
  global objects
  if {[dict exists $objects $value]} {
    return [dict get $objects $value]
  }
  if {[string is double -strict $value] && [regexp {[.eE]} $value]} {
    return [number $value]
  }
  return [list $value]
}

# Line of the committed SDC that runs the command now being recorded
proc source_line {} {
  global sdc
  for {set level [interp eval $sdc {info frame}]} {$level > 0} {incr level -1} {
    set frame [interp eval $sdc [list info frame $level]]
    if {[dict get $frame type] eq "source"} {
      return [dict get $frame line]
    }
  }
  error "no source line"
}

proc record {command args} {
  global records
  lappend records [list [source_line] [join [lmap value [list $command {*}$args] {word $value}]]]
  return ""
}

proc create_clock {args} {
  global clock_periods
  dict set clock_periods [lindex $args [lsearch -exact $args -name]+1] [lindex $args [lsearch -exact $args -period]+1]
  record create_clock {*}$args
}

proc get_property {object property} {
  global objects clock_periods
  set text [dict get $objects $object]
  if {$property ne "period" || ![regexp {^\[get_clocks (\S+)\]$} $text -> name] || ![dict exists $clock_periods $name]} {
    error "get_property $text $property: only a created clock's period is known here"
  }
  return [dict get $clock_periods $name]
}

proc at_mean_arrival {clock} {
  return [list -clock $clock -mean_arrival $clock]
}

# A budget against the mean clock arrival becomes a delay against the clock
# at its port. An input's max delay takes the late arrival at the reference
# register and its min delay the early one, and an output the other way
# round, as a timer does with a reference pin.
proc port_delay {command args} {
  global timing used_references
  set at [lsearch -exact $args -mean_arrival]
  if {$at < 0} {
    return [record $command {*}$args]
  }
  set clock [lindex $args $at+1]
  set args [lreplace $args $at $at+1]
  if {("-max" in $args) == ("-min" in $args)} {
    error "$command against the mean arrival of $clock needs exactly one of -max and -min"
  }
  set side [expr {"-max" in $args ? "max" : "min"}]
  set edge [expr {"-clock_fall" in $args ? "fall" : "rise"}]
  for {set index 0} {$index < [llength $args]} {incr index} {
    set value [lindex $args $index]
    if {$value in {-clock -reference_pin}} {
      incr index
    } elseif {[string is double -strict $value]} {
      break
    }
  }
  if {$index >= [llength $args]} {
    error "$command: no delay among $args"
  }
  lassign [dict get $timing reference $clock $edge] early late
  if {$command eq "set_input_delay"} {
    set delay [expr {$value + ($side eq "max" ? $late : $early)}]
  } else {
    set delay [expr {$value - ($side eq "max" ? $early : $late)}]
  }
  dict set used_references $clock $edge 1
  record $command {*}[lreplace $args $index $index $delay]
}

proc skip_source {file} {
  if {$file ne "/opt/signoff/sdc.tcl"} {
    error "the constraints source $file, which the hand-off set does not hold"
  }
  return ""
}

foreach command {get_ports get_pins get_cells get_clocks get_lib_cells get_nets all_inputs all_outputs all_clocks all_registers} {
  interp alias $sdc $command {} query $command
}
foreach command {set_clock_uncertainty set_clock_latency set_clock_groups set_clock_transition set_propagated_clock
                 set_case_analysis set_driving_cell set_input_transition set_load set_timing_derate
                 set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing
                 set_max_transition set_max_capacitance set_max_fanout group_path} {
  interp alias $sdc $command {} record $command
}
foreach command {create_clock get_property at_mean_arrival} {
  interp alias $sdc $command {} $command
}
foreach command {set_input_delay set_output_delay} {
  interp alias $sdc $command {} port_delay $command
}
interp alias $sdc source {} skip_source
interp eval $sdc [list source_file $source_file]

# Start of the loop or branch body that holds a line
proc block_start {lines line} {
  set depth 0
  for {set index [expr {$line - 1}]} {$index >= 1} {incr index -1} {
    set text [lindex $lines $index-1]
    incr depth [expr {[regexp -all {\{} $text] - [regexp -all {\}} $text]}]
    if {$depth > 0} {
      return $index
    }
  }
  return 0
}

# Output: each command with the comments above it in the committed SDC. A
# command in a loop gets the comments inside the loop again, so every
# exception keeps its reason.
set channel [open $source_file]
set lines [split [read $channel] \n]
close $channel
set title [lindex $lines 0]
if {![string match "#*" $title]} {
  error "$source_file does not begin with a title line"
}

set output [list "$title at [string toupper $corner]: hand-off copy, written by make handoff from the routed design" "#"]
lappend output \
  "# These are the sign-off constraints, with every port budget that counts from" \
  "# the block's own clock arrival turned into a delay against the clock at its" \
  "# port. The arrival taken is that of the register nearest the mean clock" \
  "# arrival at [string toupper $corner], the late one for input max and output min delays and" \
  "# the early one for input min and output max delays (ps, early/late):" "#"
dict for {clock edges} $used_references {
  set reference [dict get $timing reference $clock]
  foreach edge [dict keys $edges] {
    lappend output [format "#   %-9s %-4s %s/%s at %s" $clock $edge {*}[lmap value [dict get $reference $edge] {number $value}] [dict get $reference pin]]
  }
}

set previous 1
foreach entry $records {
  lassign $entry line text
  set from [expr {$line > $previous ? $previous : [block_start $lines $line]}]
  set gap 0
  for {set index [expr {$from + 1}]} {$index < $line} {incr index} {
    set source_text [string trim [lindex $lines $index-1]]
    if {$source_text eq ""} {
      set gap 1
    } elseif {[string index $source_text 0] eq "#"} {
      if {$gap} {
        lappend output ""
        set gap 0
      }
      lappend output $source_text
    }
  }
  if {$gap} {
    lappend output ""
  }
  lappend output $text
  set previous $line
}

set channel [open $out_file w]
puts $channel [join $output \n]
close $channel
puts "handoff $mode $corner: [llength $records] constraints, budgets of [join [dict keys $used_references] {, }] resolved"
