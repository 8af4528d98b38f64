# Clock arrival and port slack of the routed block in one mode and corner

source flow/handoff_session.tcl
set mode $::env(HANDOFF_MODE)
set timing_file [open $::env(HANDOFF_TIMING) w]
puts $timing_file "# $mode constraints [file tail $::env(HANDOFF_SDC)] on the routed $design at [string toupper $corner]"
puts $timing_file [list set timing [dict create mode $mode corner $corner]]

# Early and late arrival of a clock's rising or falling edge at a pin, less
# the edge's own time. A pin behind an inverting tree sees the other
# transition.
proc edge_arrival {clock edge pin} {
  set name [get_name $clock]
  set mark [expr {$edge eq "rise" ? "\\^" : "v"}]
  with_output_to_variable text {report_arrival -digits 4 $pin}
  if {![regexp -line "^\\($name $mark\\) r (\\S+) f (\\S+)\\s*\$" $text -> rising falling]} {
    error "no $edge edge of $name at [get_full_name $pin]"
  }
  set times [expr {$rising ne "---:---" ? $rising : $falling}]
  if {![regexp {^(-?[0-9.]+):(-?[0-9.]+)$} $times -> early late]} {
    error "no $edge edge of $name at [get_full_name $pin]: $times"
  }
  set edge_time [sta::time_sta_ui [lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]]]
  return [list [format %.4f [expr {$early - $edge_time}]] [format %.4f [expr {$late - $edge_time}]]]
}

# Reference registers of the port budgets
# The SDC counts a port budget from the register nearest the mean clock
# arrival. The early and late arrival of each edge there is what the
# hand-off SDC turns into plain numbers.
if {[llength [info commands at_mean_arrival]]} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
      error "at_mean_arrival $name names no register: $words"
    }
    set pin [lindex $words $at+1]
    set reference [dict create pin [get_full_name $pin]]
    foreach edge {rise fall} {
      dict set reference $edge [edge_arrival $clock $edge $pin]
    }
    puts $timing_file [list dict set timing reference $name $reference]
    puts [format "handoff %s %s: %s budgets count from %s, rise %.1f:%.1f ps" $mode $corner $name \
      [dict get $reference pin] {*}[dict get $reference rise]]
  }

  # Insertion delay of each tree, rising edge, from the clock port
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set sinks [all_registers -clock $name -clock_pins]
    set earliest {}
    set latest {}
    foreach pin $sinks {
      lassign [edge_arrival $clock rise $pin] early late
      if {$earliest eq "" || $early < $earliest} {
        set earliest $early
      }
      if {$latest eq "" || $late > $latest} {
        set latest $late
      }
    }
    set mean [format %.4f [mean_clock_arrival $name]]
    set insertion [dict create sinks [llength $sinks] earliest $earliest mean $mean latest $latest]
    puts $timing_file [list dict set timing insertion $name $insertion]
    puts [format "handoff %s %s: %s insertion %.1f ps earliest, %.1f mean, %.1f latest over %d clock pins" \
      $mode $corner $name $earliest $mean $latest [llength $sinks]]
  }
}

# Worst slack through each port
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
  set slacks {}
  foreach side {max min} {
    set slack [get_property [get_ports $port] slack_$side]
    dict set slacks $side [expr {[string is double -strict $slack] && abs($slack) < 1e20 ? [format %.4f $slack] : "none"}]
  }
  puts $timing_file [list dict set timing slack $port $slacks]
}

close $timing_file
