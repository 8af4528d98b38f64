# Helpers shared by the stages

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL" || $master eq ""} {
    error "no library cell $name"
  }
  return $master
}

# Round a length in microns onto a grid, up or down
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc sort_by_name {insts} {
  set named {}
  foreach inst $insts {
    lappend named [list [$inst getName] $inst]
  }
  set result {}
  foreach entry [lsort -dictionary -index 0 $named] {
    lappend result [lindex $entry 1]
  }
  return $result
}

proc cell_area_of {insts} {
  set area 0.0
  foreach inst $insts {
    set area [expr {$area + [master_area [$inst getMaster]]}]
  }
  return $area
}

# Both modes' constraints, ending in func. The port budgets count from the
# register nearest the mean clock arrival, picked when the constraints are
# read, so a stage reads them again once its wires are estimated or extracted,
# as sign-off reads them after its extraction. The wires are then estimated
# or read once more, because a load set after them is not timed until then.
proc read_mode_constraints {func_sdc shift_sdc} {
  foreach {mode file} [list shift $shift_sdc func $func_sdc] {
    set_mode $mode
    read_sdc $file
    set_propagated_clock [all_clocks]
  }
}

proc save_stage {name} {
  global pnr_dir
  file mkdir $pnr_dir
  write_db $pnr_dir/$name.odb
  write_def $pnr_dir/$name.def
}

proc load_stage {name} {
  global pnr_dir sdc_file
  read_db $pnr_dir/$name.odb
  read_sdc $sdc_file
  read_wire_values
}

# Pins on a line along one edge, centred on a point, in the order given
proc place_pin_line {pins layer centre edge pitch axis} {
  set first [expr {$centre - $pitch * ([llength $pins] - 1) / 2.0}]
  set step 0
  foreach pin $pins {
    set along [expr {$first + $step * $pitch}]
    if {$axis eq "x"} {
      set location [list $along $edge]
    } else {
      set location [list $edge $along]
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    incr step
  }
}

# Registers that a net reaches directly or through buffers and inverters
proc fanout_registers {net {depth 0}} {
  set result {}
  if {$net eq "NULL" || $net eq "" || $depth > 3} {
    return $result
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master_name]} {
      lappend result $inst
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      lappend result {*}[fanout_registers [[$inst getFirstOutput] getNet] [expr {$depth + 1}]]
    }
  }
  return $result
}

# The module scope (up to the last separator) that all the instances share
proc common_scope {insts} {
  set prefix [[lindex $insts 0] getName]
  foreach inst $insts {
    set name [$inst getName]
    set length 0
    while {$length < [string length $prefix] && [string index $prefix $length] eq [string index $name $length]} {
      incr length
    }
    set prefix [string range $prefix 0 [expr {$length - 1}]]
  }
  set cut [expr {max([string last . $prefix], [string last / $prefix])}]
  return [string range $prefix 0 $cut]
}

proc make_fence {block name type box insts} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $block $name]
  $region addGroup $group
  foreach inst $insts {
    $group addInst $inst
  }
}
