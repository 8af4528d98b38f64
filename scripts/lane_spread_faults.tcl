# Broken copies of a routed layout for the lane spread self-test
# delay.def: one capture flop of lane 0 takes its data through an added delay
# cell (fault_delay, HB1xp67_ASAP7_75t_R), which the lane spread check times
# through. logic.def: one capture flop of lane 1 takes its data through an
# added inverter pair (fault_inv_a, fault_inv_b), which the check refuses.
# The added cells stand next to the flop, unrouted: the check estimates their
# wires from the placement.

source flow/setup.tcl
source flow/util.tcl

set check_def $::env(CHECK_DEF)
if {![file exists $check_def]} {
  error "no layout $check_def"
}
set fault_dir $::env(FAULT_DIR)
file mkdir $fault_dir
read_def $check_def
set block [ord::get_db_block]

# The D pin of a capture flop of a lane, behind the input buffer of the lane's
# first data port
proc capture_d_pin {lane} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "lane${lane}_data\[0\]"]
  if {$bterm eq "NULL" || $bterm eq ""} {
    error "no port lane${lane}_data\[0\]"
  }
  foreach buffer_pin [[$bterm getNet] getITerms] {
    if {![$buffer_pin isInputSignal]} {
      continue
    }
    set buffer [$buffer_pin getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      error "lane${lane}_data\[0\] drives [$buffer getName] ([[$buffer getMaster] getName]), not an input buffer"
    }
    set buffered [[$buffer findITerm Y] getNet]
    foreach pin [$buffered getITerms] {
      if {[$pin isInputSignal] && [[$pin getMTerm] getName] eq "D"} {
        return $pin
      }
    }
  }
  error "no capture flop behind the input buffer of lane${lane}_data\[0\]"
}

# A cell placed at the right edge of another, in its row
proc add_cell {master_name name neighbour} {
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL"} {
    error "the layout already holds a cell $name"
  }
  set cell [odb::dbInst_create $block [find_master $master_name] $name]
  set box [$neighbour getBBox]
  $cell setOrient [$neighbour getOrient]
  $cell setLocation [$box xMax] [$box yMin]
  $cell setPlacementStatus PLACED
  return $cell
}

proc add_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "the layout already holds a net $name"
  }
  return [odb::dbNet_create $block $name]
}

# Puts a chain of cells (input A, output Y) between a flop's D pin and the net
# that drives it, and returns what to undo
proc insert_chain {d_pin masters names} {
  set flop [$d_pin getInst]
  set net [$d_pin getNet]
  set added {}
  set from $net
  set neighbour $flop
  foreach master $masters name $names {
    set cell [add_cell $master $name $neighbour]
    set neighbour $cell
    [$cell findITerm A] connect $from
    set from [add_net ${name}_y]
    [$cell findITerm Y] connect $from
    lappend added $cell $from
  }
  $d_pin disconnect
  $d_pin connect $from
  puts "fault: [$flop getName] D now behind [join $names { and }] ([join $masters { and }])"
  return [list $d_pin $net $added]
}

proc undo_chain {undo} {
  lassign $undo d_pin net added
  $d_pin disconnect
  $d_pin connect $net
  foreach {cell cell_net} $added {
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $cell_net
  }
}

set undo [insert_chain [capture_d_pin 0] HB1xp67_ASAP7_75t_R fault_delay]
write_def $fault_dir/delay.def
undo_chain $undo

insert_chain [capture_d_pin 1] {INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R} {fault_inv_a fault_inv_b}
write_def $fault_dir/logic.def
