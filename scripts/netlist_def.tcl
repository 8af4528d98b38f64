# An unplaced DEF of a gate netlist, for sign-off checks that read only the
# connections (crossings) on a netlist that has no layout yet
#
# Environment: NETLIST (the netlist), NETLIST_DEF (the DEF to write), and
# what flow/setup.tcl reads.
source flow/setup.tcl
read_verilog $::env(NETLIST)
link_design $design
set block [ord::get_db_block]
if {[llength [$block getInsts]] == 0} {
  error "no cells in $::env(NETLIST)"
}
write_def $::env(NETLIST_DEF)
puts "netlist DEF: [llength [$block getInsts]] cells, [llength [$block getNets]] nets, [llength [$block getBTerms]] ports"
