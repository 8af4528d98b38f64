# Port slack of the routed block under a hand-off SDC against that under the
# committed SDC of the same mode, at the corner whose clock arrival the
# hand-off copy holds
#
# Every port must be timed alike under both, and no port may come out
# looser under the copy. It may come out tighter, because a timer credits an
# output's reference register with the clock path that it shares with the
# launching one, which a plain number cannot give.

lassign $argv label signoff_file handoff_file
set tolerance 0.01
set failures 0

proc read_timing {file} {
  if {![file isfile $file]} {
    error "no timing file $file"
  }
  set timing {}
  source $file
  if {![dict exists $timing slack]} {
    error "$file holds no port slack"
  }
  return $timing
}

proc report {passed message} {
  global failures
  puts "[expr {$passed ? {PASS} : {FAIL}}]  $message"
  if {!$passed} {
    incr failures
  }
}

set signoff [read_timing $signoff_file]
set handoff [read_timing $handoff_file]

foreach {side check} {max setup min hold} {
  set looser {0.0 {}}
  set tighter {0.0 {}}
  set unmatched {}
  set count 0
  dict for {port slacks} [dict get $signoff slack] {
    set before [dict get $slacks $side]
    set after [expr {[dict exists $handoff slack $port] ? [dict get $handoff slack $port $side] : "missing"}]
    if {$before eq "none" && $after eq "none"} {
      continue
    }
    if {![string is double -strict $before] || ![string is double -strict $after]} {
      lappend unmatched "$port ($before, $after)"
      continue
    }
    incr count
    set difference [expr {$after - $before}]
    if {$difference > [lindex $looser 0]} {
      set looser [list $difference $port]
    }
    if {$difference < [lindex $tighter 0]} {
      set tighter [list $difference $port]
    }
  }
  foreach port [dict keys [dict get $handoff slack]] {
    if {![dict exists $signoff slack $port]} {
      lappend unmatched "$port (only in the hand-off timing)"
    }
  }
  report [expr {[llength $unmatched] == 0}] \
    "$label $check: the same ports timed under both[expr {[llength $unmatched] ? ", not: [join [lrange $unmatched 0 4] {, }]" : ""}]"
  lassign $looser loosened loosest
  lassign $tighter tightened tightest
  report [expr {$count > 0 && $loosened <= $tolerance}] [format \
    "%s %s over %d ports: hand-off copy looser by %.3f ps at most%s, tighter by %.3f ps at most%s" \
    $label $check $count $loosened [expr {$loosest ne "" ? " ($loosest)" : ""}] \
    [expr {-$tightened}] [expr {$tightest ne "" ? " ($tightest)" : ""}]]
}

if {$failures} {
  puts "hand-off budgets $label: $failures failures"
  exit 1
}
puts "hand-off budgets $label: no port looser than under the committed SDC"
