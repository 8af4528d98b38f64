# Share of SLVT cells in the final netlist

source flow/setup.tcl

set share_limit 35.0

set netlist $::env(CHECK_NETLIST)
if {![file exists $netlist]} {
  error "no netlist $netlist"
}
read_verilog $netlist
link_design $design

# Standard cells only: the SRAMs have no threshold flavour, and taps and
# fillers are not in the netlist.
set cells 0
set slvt_cells 0
set flavours {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    continue
  }
  incr cells
  dict incr flavours $flavour
  if {$flavour eq "SL"} {
    incr slvt_cells
  }
}
if {$cells == 0} {
  error "no standard cells in $netlist"
}

set share [expr {100.0 * $slvt_cells / $cells}]
set passed [expr {$share <= $share_limit}]
puts [format "%s  SLVT share %.1f%% (%d of %d cells; RVT %d, LVT %d), limit %.0f%%" \
  [expr {$passed ? "PASS" : "FAIL"}] $share $slvt_cells $cells \
  [expr {[dict exists $flavours R] ? [dict get $flavours R] : 0}] \
  [expr {[dict exists $flavours L] ? [dict get $flavours L] : 0}] $share_limit]
if {!$passed} {
  exit 1
}
