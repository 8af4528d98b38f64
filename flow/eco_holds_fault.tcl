# A copy of the ECO layout with one more hold cell, a buffer put in series
# after a hold cell of the earlier layout, for the hold check's self-test
source flow/setup.tcl
source flow/util.tcl
set backend_dir $build_dir/backend
read_db $backend_dir/final.odb
set block [ord::get_db_block]

set start_def [file dirname $::env(ECO_START)]/../final/$design.def
set channel [open $start_def]
set text [read $channel]
close $channel

# A delay cell where the earlier layout has one, else a hold buffer
set target ""
foreach pattern {HB* BUF*} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match hold* $name] && [string match $pattern [[$inst getMaster] getName]]
        && [string first "- $name " $text] >= 0} {
      set target $inst
      break
    }
  }
  if {$target ne ""} {
    break
  }
}
if {$target eq ""} {
  error "no hold cell of the earlier layout in the ECO layout"
}

set output [$target findITerm Y]
set net [$output getNet]
set fault_net [odb::dbNet_create $block hold_fault_net]
$output disconnect
$output connect $fault_net
set fault [odb::dbInst_create $block [find_master BUFx2_ASAP7_75t_R] hold_fault]
[$fault findITerm A] connect $fault_net
[$fault findITerm Y] connect $net
$fault setLocation {*}[$target getOrigin]
$fault setPlacementStatus PLACED
write_db $::env(HOLDS_DB)
puts "fault: hold_fault (BUFx2_ASAP7_75t_R) after [$target getName] ([[$target getMaster] getName])"
