# One fault put into a copy of the placed design, then the flow checks

source flow/setup.tcl
source flow/util.tcl
read_db $pnr_dir/place.odb
read_wire_values
set block [ord::get_db_block]
set fault $::env(FAULT)

# Constraint faults come in through the SDC, the others are made here
set macros {}
set cells {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getType] {
    BLOCK { lappend macros $inst }
    CORE { lappend cells $inst }
  }
}
switch $fault {
  macro {
    # The second macro is put on top of the first
    set first [lindex [sort_by_name $macros] 0]
    set second [lindex [sort_by_name $macros] 1]
    set box [$first getBBox]
    $second setPlacementStatus PLACED
    $second setLocation [$box xMin] [$box yMin]
    $second setPlacementStatus FIRM
    puts "selftest: [$second getName] moved onto [$first getName]"
  }
  supply {
    set inst [lindex $cells end]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        $iterm disconnect
        puts "selftest: [$inst getName]/[[$iterm getMTerm] getName] disconnected"
      }
    }
  }
}
set selftest_dir $build_dir/flow_selftest
file mkdir $selftest_dir
write_db $selftest_dir/$fault.odb

set cells_legalized 1
source flow/checks.tcl
