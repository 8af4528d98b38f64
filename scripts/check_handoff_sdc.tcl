# Hand-off SDC of one mode read alone, in a fresh timing session
#
# The session holds the kit's cells, the SRAM views and the hand-off
# netlist, and nothing of the sign-off command. Any warning or error while
# the SDC is read, such as a name that matches nothing, fails.

set views $::env(CHECK_VIEWS)
set design $::env(CHECK_DESIGN)
set sdc_file $::env(CHECK_SDC)
set failures 0

proc report {passed message} {
  global failures
  puts "[expr {$passed ? {PASS} : {FAIL}}]  $message"
  if {!$passed} {
    incr failures
  }
}

foreach liberty $::env(CHECK_LIBERTY) {
  read_liberty $liberty
}
read_verilog $views/$design.v
link_design $design

sta::redirect_string_begin
set status [catch {read_sdc $sdc_file} message]
set text [sta::redirect_string_end]
set faults [lsearch -all -inline -regexp [split $text \n] {\S}]
if {$status} {
  lappend faults "stopped: $message"
}
foreach fault [lrange $faults 0 9] {
  puts "  $fault"
}
report [expr {[llength $faults] == 0}] "[file tail $sdc_file]: read alone with [llength $faults] warnings or errors"
report [expr {[info commands at_mean_arrival] eq "" && [info commands mean_clock_arrival] eq ""}] \
  "[file tail $sdc_file]: the session holds no procedure of the sign-off command"

if {$failures} {
  puts "hand-off SDC [file tail $sdc_file]: $failures failures"
  exit 1
}
puts "hand-off SDC [file tail $sdc_file]: stands alone"
