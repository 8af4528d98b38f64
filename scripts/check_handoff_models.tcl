# Every input of the block at one corner, timed at a top that holds only the
# hand-off Liberty model
#
# The top drives each pin straight from its own port, with the budgets,
# clocks, derates, drivers and loads of the hand-off functional SDC of the
# same corner. Constraints on the block's inner pins, cells and SRAMs stay
# with the netlist. The driving cells must be the specification's, and
# every input with a budget that the routed block times must meet setup and
# hold through the model.

set views $::env(CHECK_VIEWS)
set design $::env(CHECK_DESIGN)
set corner $::env(CHECK_CORNER)
set work $::env(CHECK_WORK)
set failures 0
file mkdir $work

proc report {passed message} {
  global failures
  puts "[expr {$passed ? {PASS} : {FAIL}}]  $message"
  if {!$passed} {
    incr failures
  }
}

# Ports of the block, from the hand-off netlist
set ports {}
set channel [open $views/$design.v]
set inside 0
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*module\s+(\S+)\s*\(} $line -> name]} {
    set inside [expr {$name eq $design}]
  } elseif {[regexp {^\s*endmodule} $line]} {
    set inside 0
  } elseif {$inside && [regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^\s;]+)\s*;} $line -> direction range name]} {
    lappend ports [list $name $direction $range]
  }
}
close $channel
if {![llength $ports]} {
  error "no ports of $design in $views/$design.v"
}

# Top with the block alone
set top ${design}_top
set wrapper $work/$top.v
set channel [open $wrapper w]
puts $channel "module $top ([join [lmap port $ports {lindex $port 0}] {, }]);"
foreach port $ports {
  lassign $port name direction range
  puts $channel "  $direction $range $name;"
}
puts $channel "  $design u_block ([join [lmap port $ports {format ".%s(%s)" [lindex $port 0] [lindex $port 0]}] {, }]);"
puts $channel "endmodule"
close $channel

# Port constraints of the functional SDC
set sdc_file $views/${design}_func_$corner.sdc
set port_sdc $work/${design}_func_ports_$corner.sdc
set channel [open $sdc_file]
set lines [split [read $channel] \n]
close $channel
set kept {}
set inner 0
set drivers {}
set constants {}
set budgets {}
foreach line $lines {
  if {[regexp {^set_case_analysis \S+ (\[.*\])$} $line -> query]} {
    lappend constants $query
  } elseif {[regexp {^set_input_delay .* (\[(?:get_ports|all_inputs).*\])$} $line -> query]} {
    lappend budgets $query
  }
  if {[regexp {\[(get_pins|get_cells|get_lib_cells|get_nets) } $line]} {
    incr inner
  } else {
    lappend kept $line
  }
  if {[regexp {^set_driving_cell .*-lib_cell (\S+)} $line -> cell]} {
    lappend drivers $cell
  }
}
set channel [open $port_sdc w]
puts $channel [join $kept \n]
close $channel

# The specification's input drivers, from the limits of the sign-off
# configuration
set channel [open $::env(CHECK_LIMITS)]
set specified [lsort -unique [lmap {match cell} [regexp -all -inline {(?n)^\s*driver\s*=\s*"([^"]+)"} [read $channel]] {set cell}]]
close $channel
set drivers [lsort -unique $drivers]
set foreign {}
foreach cell $drivers {
  if {$cell ni $specified} {
    lappend foreign $cell
  }
}
report [expr {[llength $specified] > 0 && [llength $drivers] > 0 && [llength $foreign] == 0}] \
  "[file tail $sdc_file]: driving cells [expr {[llength $drivers] ? [join $drivers {, }] : "none"}], the specification's [join $specified {, }]"
puts "INFO  [file tail $sdc_file]: $inner constraints on inner pins, cells and SRAMs left to the netlist"

foreach liberty $::env(CHECK_LIBERTY) {
  read_liberty $liberty
}
read_liberty $views/${design}_$corner.lib
read_verilog $wrapper
link_design $top

sta::redirect_string_begin
set status [catch {read_sdc $port_sdc} message]
set text [sta::redirect_string_end]
set faults [lsearch -all -inline -regexp [split $text \n] {\S}]
if {$status} {
  lappend faults "stopped: $message"
}
foreach fault [lrange $faults 0 9] {
  puts "  $fault"
}
report [expr {[llength $faults] == 0}] "[file tail $port_sdc]: read at the top with [llength $faults] warnings or errors"
set_propagated_clock [all_clocks]

# Inputs held constant, and inputs with a budget that the routed block
# times at this corner
set timing {}
source $::env(CHECK_REFERENCE)
set reference [dict get $timing slack]
set held {}
foreach query $constants {
  foreach port [eval [string range $query 1 end-1]] {
    dict set held [get_full_name $port] 1
  }
}
set budgeted {}
foreach query $budgets {
  foreach port [eval [string range $query 1 end-1]] {
    set name [get_full_name $port]
    if {[dict exists $reference $name] && ![dict exists $held $name] &&
        ([dict get $reference $name max] ne "none" || [dict get $reference $name min] ne "none")} {
      dict set budgeted $name 1
    }
  }
}

# Setup and hold at each input with a budget
set timed 0
set misses {}
set untimed {}
set lost {}
set worst {max {} min {}}
set optimism {}
foreach port [get_ports -quiet * -filter "direction == input"] {
  set name [get_full_name $port]
  if {![dict exists $budgeted $name]} {
    lappend untimed $name
    continue
  }
  set slacks {}
  foreach side {max min} {
    set slack [get_property $port slack_$side]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      dict set slacks $side $slack
      if {[dict get $worst $side] eq "" || $slack < [lindex [dict get $worst $side] 0]} {
        dict set worst $side [list $slack $name]
      }
      if {$slack < 0} {
        lappend misses [format "%s %s %.1f ps" $name [expr {$side eq "max" ? "setup" : "hold"}] $slack]
      }
    }
  }
  if {[dict size $slacks] == 2} {
    incr timed
  } else {
    lappend lost $name
  }
  dict for {side slack} $slacks {
    set difference [expr {$slack - [dict get $reference $name $side]}]
    if {![dict exists $optimism $side] || $difference > [lindex [dict get $optimism $side] 0]} {
      dict set optimism $side [list $difference $name]
    }
  }
}
set worst_text {}
foreach {side check} {max setup min hold} {
  if {[dict get $worst $side] eq ""} {
    lappend worst_text "no $check check"
  } else {
    lappend worst_text [format "worst %s %.1f ps (%s)" $check {*}[dict get $worst $side]]
  }
}
set worst_text [join $worst_text ", "]
report [expr {[dict size $budgeted] > 0 && [llength $lost] == 0}] \
  "[string toupper $corner] model: setup and hold checks at each of the [dict size $budgeted] inputs with a budget that the routed block times[expr {[llength $lost] ? ", not at: [join $lost {, }]" : ""}]"
report [expr {$timed > 0 && [llength $misses] == 0}] \
  "[string toupper $corner] model: $timed inputs, $worst_text[expr {[llength $misses] ? ", misses: [join $misses {, }]" : ""}]"
foreach {side check} {max setup min hold} {
  if {[dict exists $optimism $side]} {
    puts [format "INFO  %s model: %s slack at most %.1f ps above the routed block's (%s)" \
      [string toupper $corner] $check {*}[dict get $optimism $side]]
  }
}
puts "INFO  not judged: [join $untimed {, }] (clocks, resets, inputs held constant or unread)"

if {$failures} {
  puts "hand-off models [string toupper $corner]: $failures failures"
  exit 1
}
puts "hand-off models [string toupper $corner]: every input met"
