# Functional ECO on the routed layout of the release before
#
# We copy the fan-in cones of the changed registers from the patched netlist
# into the earlier release's routed database, sweep the logic that the change
# leaves without loads, place the new cells in free sites beside their logic
# while every earlier cell stays where it is, route the touched nets
# incrementally and repair only the paths that the new cells make. What
# differs between releases stands in flow/eco_releases.tcl.

source flow/setup.tcl
source flow/util.tcl
set backend_dir $build_dir/backend
set report_dir $backend_dir/reports
set final_dir $build_dir/final
set shift_sdc_file $::env(SDC_SHIFT)
file mkdir $report_dir $final_dir
read_db $::env(ECO_START)
set ::clock_tree_built 1
set block [ord::get_db_block]
source flow/eco_releases.tcl
set release [dict get $eco_releases $::env(ECO_RELEASE)]
set base [dict get $release base]
set prefix [dict get $release prefix]

# The change: cones of changed registers, or cells that take the place of
# others
set eco_swaps {}
if {[dict exists $release change] && [dict get $release change] eq "swap"} {
  set eco_registers {}
  set eco_cells {}
  set eco_sources {}
  set eco_clock_peers {}
  source $backend_dir/eco_swaps.tcl
} else {
  source $backend_dir/eco_cones.tcl
}

# Registers of a new kind
# Synthesis names a register after its signal and the kind of flop it
# inferred ("$_SDFFE_PP0P_"). Where the patch only changes that kind, the
# layout's cell takes the patched netlist's name and keeps its place, and the
# cones below decide whether its input changes.
proc register_stem {name} {
  regsub {\$_[A-Z0-9]+(_[A-Z0-9]+)*_$} $name {} stem
  return $stem
}
if {[dict exists $release remove_registers] && [dict get $release remove_registers]} {
  set patched_names [dict create]
  foreach name $eco_netlist_registers {
    dict set patched_names $name 1
  }
  set layout_names [dict create]
  set old_stems [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    dict set layout_names $name 1
    if {![dict exists $patched_names $name]} {
      dict lappend old_stems [register_stem $name] $inst
    }
  }
  set new_stems [dict create]
  foreach name $eco_netlist_registers {
    if {![dict exists $layout_names $name]} {
      dict lappend new_stems [register_stem $name] $name
    }
  }
  set renamed 0
  dict for {stem insts} $old_stems {
    if {[llength $insts] == 1 && [dict exists $new_stems $stem] && [llength [dict get $new_stems $stem]] == 1} {
      set name [lindex [dict get $new_stems $stem] 0]
      [lindex $insts 0] rename [string map {\[ \\\[ \] \\\]} $name]
      incr renamed
    }
  }
  puts "eco: $renamed registers renamed to their new kind"
}

# Timing modes, as in the routing stage
# The earlier release's extracted wires time the nets that the ECO leaves
# alone.
set_mode func
read_sdc $sdc_file
read_wire_values
set_propagated_clock [all_clocks]
set_mode shift
foreach {scene tag} {shift_slow _SS_ shift_fast _FF_} {
  set files {}
  foreach library [get_libs *] {
    set file [get_property $library filename]
    if {[string match *$tag* $file] || [string match *fakeram* $file]} {
      lappend files $file
    }
  }
  define_scene $scene -mode shift -liberty $files
}
read_sdc $shift_sdc_file
set_propagated_clock [all_clocks]
set_mode func
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers_signal -clock $routing_layers_clock
set start_spef [file dirname $::env(ECO_START)]/../final/$design.spef

proc worst_slack_at {corner side} {
  set slacks [lmap path [find_timing_paths -path_delay $side -corner $corner] {get_property $path slack}]
  return [tcl::mathfunc::min {*}$slacks]
}

proc report_slacks {stage} {
  foreach corner {slow fast shift_slow shift_fast} {
    puts [format "%s, %s: worst setup %.1f ps, worst hold %.1f ps" $stage $corner \
      [worst_slack_at $corner max] [worst_slack_at $corner min]]
  }
}

# The SPEF goes in ahead of the constraints so that the port budgets count
# from the routed clock arrival, and again after them because port loads set
# after a SPEF are timed wrongly until it is read again.
proc read_timing {spef} {
  global sdc_file shift_sdc_file
  read_spef $spef
  read_mode_constraints $sdc_file $shift_sdc_file
  read_spef $spef
}

read_timing $start_spef
report_slacks $base
set start_setup [tcl::mathfunc::min {*}[lmap corner {slow fast shift_slow shift_fast} {worst_slack_at $corner max}]]
set start_hold [tcl::mathfunc::min {*}[lmap corner {slow fast shift_slow shift_fast} {worst_slack_at $corner min}]]

# Fillers make way for the new cells and come back at the end. The router
# follows the edits from here on.
remove_fillers
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# Pins of every net before the change, to find the nets that it touches
proc net_pins {net} {
  set pins [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set start_pins [dict create]
foreach net [$block getNets] {
  dict set start_pins [$net getName] [net_pins $net]
}
set start_places [dict create]
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    dict set start_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getPlacementStatus]]
  }
}

proc db_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || $inst eq ""} {
    error "no cell $name"
  }
  return $inst
}

# New registers
# The list names them as the netlist does, and the database keeps brackets
# inside a name escaped, which is how the cones name their outputs.
set new_registers {}
set register_clocks [dict create]
foreach entry $eco_registers {
  lassign $entry name master pins clock
  set db_name [string map {\[ \\\[ \] \\\]} $name]
  dict set register_clocks $db_name $clock
  if {[$block findInst $name] eq "NULL"} {
    set inst [odb::dbInst_create $block [find_master $master] $db_name]
    lappend new_registers $inst
  }
}

# Nets of the cones, and where the nets from outside come from
# An input port is taken behind its input buffer, because sign-off wants a
# buffer between every switching input and its logic.
set eco_index 0
set net_map [dict create]
proc eco_net {name} {
  global net_map eco_index
  if {![dict exists $net_map $name]} {
    set net [odb::dbNet_create [ord::get_db_block] "${::prefix}_net_[incr eco_index]"]
    dict set net_map $name $net
  }
  return [dict get $net_map $name]
}

dict for {name source} $eco_sources {
  if {[lindex $source 0] eq "port"} {
    set bterm [$block findBTerm [lindex $source 1]]
    if {$bterm eq "NULL" || $bterm eq ""} {
      error "no port [lindex $source 1]"
    }
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] {$iterm getInst}]
    if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
      set net [[[lindex $loads 0] findITerm Y] getNet]
    }
  } else {
    lassign $source kind inst_name pin
    set iterm [[db_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      error "no pin $pin on $inst_name, a [[[db_inst $inst_name] getMaster] getName]"
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      set net [odb::dbNet_create $block "${prefix}_net_[incr eco_index]"]
      $iterm connect $net
    }
  }
  dict set net_map $name $net
}

# Output ports
# An output port whose function changes keeps its net, which the new cone
# drives. The old driver gets a net of its own and goes with the dead logic.
if {![info exists eco_ports]} {
  set eco_ports {}
}
set port_old_nets {}
foreach entry $eco_ports {
  lassign $entry port_name net_name
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL" || $bterm eq ""} {
    error "no port $port_name"
  }
  if {[dict exists $net_map $net_name]} {
    error "port $port_name is driven straight by a register in the patched netlist"
  }
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && $driver ne ""} {
    $driver disconnect
    set old [odb::dbNet_create $block "${prefix}_net_[incr eco_index]"]
    $driver connect $old
    lappend port_old_nets [$old getName]
  }
  dict set net_map $net_name $net
  puts "eco: port $port_name takes its new cone"
}

# Cone cells
set new_cells {}
foreach entry $eco_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [find_master $master] "${prefix}_cell_[incr eco_index]"]
  foreach {pin net_name} $pins {
    [$inst findITerm $pin] connect [eco_net $net_name]
  }
  lappend new_cells $inst
}

# Swapped cells
# A kept cell takes the old cell's place and nets, and stays as it is through
# the repairs below. Nets that only the old cell read go to the sweep.
set old_nets $port_old_nets
set swapped_cells {}
set swapped_places [dict create]
foreach entry $eco_swaps {
  lassign $entry old_name old_master name master pins released
  set old [db_inst $old_name]
  if {[[$old getMaster] getName] ne $old_master} {
    error "$old_name is a [[$old getMaster] getName], the swap expects a $old_master"
  }
  set location [$old getLocation]
  set box [$old getBBox]
  set footprint [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set orient [$old getOrient]
  set inst [odb::dbInst_create $block [find_master $master] $name]
  foreach {pin net_name} $pins {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || $net eq ""} {
      error "no net $net_name for $name/$pin"
    }
    [$inst findITerm $pin] connect $net
  }
  odb::dbInst_destroy $old
  $inst setOrient $orient
  $inst setLocation {*}$location
  set box [$inst getBBox]
  lassign $footprint x_min y_min x_max y_max
  if {[$box xMin] < $x_min || [$box xMax] > $x_max || [$box yMin] != $y_min || [$box yMax] != $y_max} {
    error "$name does not fit the place of $old_name"
  }
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  dict set swapped_places $name [list {*}$location $orient]
  lappend swapped_cells $inst
  lappend old_nets {*}$released
}

# Register inputs
# The old nets on the changed pins are kept for the sweep below.
foreach entry $eco_registers {
  lassign $entry name master pins clock
  set inst [db_inst $name]
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL" && $old ne ""} {
      lappend old_nets [$old getName]
      $iterm disconnect
    }
    $iterm connect [eco_net $net_name]
  }
}

# Scan flops
# A new flop that has a scan twin is swapped for it here and joins a chain
# once it is placed. The reset synchronizers' flops have no twin and stay out
# of the chains, as in 1.0.
source flow/scan.tcl
set scan_flops {}
set registers_now {}
foreach inst $new_registers {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq "" || [scan_excluded [$inst getName]]} {
    lappend registers_now $inst
    continue
  }
  lassign $twin twin_master inverted
  if {$inverted} {
    error "[$inst getName]: a flop with a Q output has no ECO scan swap"
  }
  set name [$inst getName]
  set flop [odb::dbInst_create $block [find_master $twin_master] "${name}_scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && $net ne ""} {
      [$flop findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $flop rename $name
  lappend scan_flops $flop
  lappend registers_now $flop
}
set new_registers $registers_now

# Scan chain walk
# From a scan input back through buffers to the flop, latch or port that
# drives it, and from a flop back along its chain to the scan_in port.
proc chain_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return $inst
    }
  }
  return ""
}

proc chain_port {flop} {
  set iterm [$flop findITerm SI]
  for {set count 0} {$count < 10000} {incr count} {
    set source [chain_source $iterm]
    if {[string match scan_in* $source]} {
      return $source
    }
    if {$source eq ""} {
      break
    }
    set master [[$source getMaster] getName]
    if {[string match DLL* $master]} {
      set iterm [$source findITerm D]
    } elseif {[string match SDF* $master]} {
      set iterm [$source findITerm SI]
    } else {
      error "scan chain of [$flop getName] passes a $master, [$source getName]"
    }
  }
  error "no scan input behind [$flop getName]"
}

# Removed registers
# A register of the layout that the patched netlist no longer has goes, with
# the logic that fed only it. Its place in the scan chain is bridged: what
# its scan output drove now takes its scan input's net, so the chain keeps
# its order one flop shorter. Its functional loads are old cone cells, which
# the sweep below removes, and a load that survives the sweep fails the stage.
# The scan inputs that a net reaches through buffers and inverters, each
# with the number of inversions on the way
proc scan_loads {net parity} {
  set result {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      error "[$net getName] ends a chain at [$bterm getName]"
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      lappend result {*}[scan_loads [[$load findITerm Y] getNet] $parity]
    } elseif {[regexp {^INV} $master]} {
      lappend result {*}[scan_loads [[$load findITerm Y] getNet] [expr {1 - $parity}]]
    } elseif {($pin eq "SI" && [string match SDF* $master]) || ($pin eq "D" && [string match DLL* $master])} {
      lappend result [list $iterm $parity]
    }
  }
  return $result
}

set chain_added [dict create]
set bridged_registers {}
set dropped_outputs {}
if {[dict exists $release remove_registers] && [dict get $release remove_registers]} {
  set patched_names [dict create]
  foreach name $eco_netlist_registers {
    dict set patched_names $name 1
  }
  set dropped {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isSequential] || [string match DLL* $master] || $inst in $new_registers} {
      continue
    }
    if {![dict exists $patched_names [string map {\\ {}} [$inst getName]]]} {
      lappend dropped $inst
    }
  }
  # A patch of a few rulings removes a few dozen registers at most, so a
  # longer list means that the names did not match.
  if {[llength $eco_netlist_registers] < 1000 || [llength $dropped] > 200} {
    error "[llength $dropped] of the layout's registers are not among the [llength $eco_netlist_registers] of the patched netlist"
  }
  foreach inst $dropped {
    set name [$inst getName]
    if {![string match SDF* [[$inst getMaster] getName]]} {
      error "$name, a [[$inst getMaster] getName], is removed but is no scan flop"
    }
    regexp {\[([0-9]+)\]} [chain_port $inst] -> chain
    set si_net [[$inst findITerm SI] getNet]
    set qn_net [[$inst findITerm QN] getNet]
    if {$qn_net eq "NULL" || $qn_net eq "" || [$qn_net getBTermCount] > 0} {
      error "$name has no scan output to bridge"
    }
    if {[chain_source [$inst findITerm SI]] eq ""} {
      error "no scan source before $name"
    }
    foreach found [scan_loads $qn_net 0] {
      lassign $found iterm parity
      if {$parity} {
        error "the scan link after $name passes an odd number of inverters"
      }
      set load [$iterm getInst]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $si_net
      lappend bridged_registers [$load getName]
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ne "" && [$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" && $net ne $si_net} {
        lappend old_nets [$net getName]
      }
    }
    lappend dropped_outputs [$qn_net getName]
    odb::dbInst_destroy $inst
    dict incr chain_added $chain -1
    puts "eco scan: $name leaves chain $chain"
  }
  puts "eco: [llength $dropped] registers removed"
}

# Dead logic
# A cell whose outputs reach nothing is removed, and then whatever fed only it.
set removed {}
proc sweep {net_name} {
  global removed
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL" || $net eq "" || [$net getBTermCount] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    return
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isInputSignal]} {
          return
        }
      }
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  lappend removed [list [$inst getName] [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    sweep $input
  }
}
foreach net_name [lsort -unique $old_nets] {
  sweep $net_name
}

foreach net_name $dropped_outputs {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || $net eq ""} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      error "[[$iterm getInst] getName] still reads $net_name of a removed register"
    }
  }
  if {[$net getBTermCount] == 0} {
    odb::dbNet_destroy $net
  }
}

puts "eco: [llength $new_registers] new registers, [llength $new_cells] cone cells, [llength $swapped_cells] swapped cells, [llength $removed] cells removed"

# Placement
# Every earlier cell is locked, so detailed placement moves only the new
# cells into the free sites nearest to where their logic pulls them. Repair
# may size or buffer only what the change made: the other earlier cells are
# dont_touch meanwhile.
set changed_registers [concat [lmap entry $eco_registers {lindex $entry 0}] $bridged_registers]
proc hold_start_cells {hold} {
  global start_places changed_registers
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name]} {
      continue
    }
    if {[lindex [dict get $start_places $name] 3] eq "PLACED"} {
      $inst setPlacementStatus [expr {$hold ? "FIRM" : "PLACED"}]
    }
    if {$name ni $changed_registers} {
      $inst setDoNotTouch $hold
    }
  }
}

proc pin_centroid {inst} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq "" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour isPlaced]} {
        set box [$neighbour getBBox]
        set x [expr {$x + [$box xCenter]}]
        set y [expr {$y + [$box yCenter]}]
        incr count
      }
    }
  }
  return [list $count $x $y]
}

global_connect
hold_start_cells 1
set unplaced [concat $new_registers $new_cells]
while {[llength $unplaced]} {
  set waiting {}
  foreach inst $unplaced {
    lassign [pin_centroid $inst] count x y
    if {$count == 0} {
      lappend waiting $inst
      continue
    }
    $inst setLocation [expr {int($x / $count)}] [expr {int($y / $count)}]
    $inst setPlacementStatus PLACED
  }
  if {[llength $waiting] == [llength $unplaced]} {
    error "[llength $waiting] new cells have no placed neighbour"
  }
  set unplaced $waiting
}
detailed_placement
check_placement -verbose

# A change whose cones cross the die, such as the lanes' alignment, needs
# more than the centroid of each cell's neighbours: the new cells are then
# annealed for wire length and timing among the locked earlier cells.
if {[dict exists $release anneal_effort]} {
  estimate_parasitics -placement
  improve_placement -effort [dict get $release anneal_effort] -skip_routability
  check_placement -verbose
}

# Clock pins of the new registers
# A new register hangs on the clock leaf of the nearest old register of the
# same clock in the patched netlist, except a leaf that clocks one of the
# release's kept registers, such as the lanes' capture flops, whose clock
# arrival must not change.
set new_names [lmap inst $new_registers {$inst getName}]
proc kept_leaf {net} {
  foreach iterm [$net getITerms] {
    foreach pattern [dict get $::release kept_leaves] {
      if {[string match $pattern [[$iterm getInst] getName]]} {
        return 1
      }
    }
  }
  return 0
}
foreach inst $new_registers {
  set clock [dict get $register_clocks [$inst getName]]
  set box [$inst getBBox]
  set leaf ""
  set nearest ""
  foreach name [dict get $eco_clock_peers $clock] {
    set peer [$block findInst $name]
    if {$peer eq "NULL" || $peer eq "" || $name in $new_names} {
      continue
    }
    set other [$peer getBBox]
    set distance [expr {abs([$other xCenter] - [$box xCenter]) + abs([$other yCenter] - [$box yCenter])}]
    set pin [$peer findITerm CLK]
    if {($nearest eq "" || $distance < $nearest) && $pin ne "NULL" && $pin ne "" && ![kept_leaf [$pin getNet]]} {
      set nearest $distance
      set leaf [[$peer findITerm CLK] getNet]
    }
  }
  if {$leaf eq ""} {
    error "no clock leaf for [$inst getName] on $clock"
  }
  [$inst findITerm CLK] connect $leaf
}

# Scan chains
# Each new scan flop goes into the chain of the nearest flop on its clock tree
# that has a flop of the same tree before it, between the two, and takes that
# flop's scan enable. The chain report gets one more flop on that chain.
foreach flop $scan_flops {
  set root [clock_root [$flop findITerm CLK]]
  set box [$flop getBBox]
  set candidates {}
  foreach inst [$block getInsts] {
    if {$inst ne $flop && [string match SDF* [[$inst getMaster] getName]]} {
      set other [$inst getBBox]
      lappend candidates [list [expr {abs([$other xCenter] - [$box xCenter]) + abs([$other yCenter] - [$box yCenter])}] $inst]
    }
  }
  set next ""
  foreach candidate [lsort -integer -index 0 $candidates] {
    set inst [lindex $candidate 1]
    if {[clock_root [$inst findITerm CLK]] ne $root} {
      continue
    }
    set source [chain_source [$inst findITerm SI]]
    if {$source ne "" && ![string match scan_in* $source] && [string match SDF* [[$source getMaster] getName]]
        && [clock_root [$source findITerm CLK]] eq $root} {
      set next $inst
      break
    }
  }
  if {$next eq ""} {
    error "no chain on $root for [$flop getName]"
  }
  $next setDoNotTouch 0
  set si [$next findITerm SI]
  set si_net [$si getNet]
  $si disconnect
  [$flop findITerm SI] connect $si_net
  [$flop findITerm SE] connect [[$next findITerm SE] getNet]
  $si connect [[$flop findITerm QN] getNet]
  lappend changed_registers [$next getName]
  regexp {\[([0-9]+)\]} [chain_port $flop] -> chain
  dict incr chain_added $chain
  puts "eco scan: [$flop getName] joins chain $chain ahead of [$next getName]"
}

set channel [open $::env(ECO_START_CHAINS)]
set report_lines [split [string trimright [read $channel]] "\n"]
close $channel
file mkdir $pnr_dir
set channel [open $pnr_dir/scan_chains.txt w]
puts $channel [lindex $report_lines 0]
foreach line [lrange $report_lines 1 end] {
  lassign $line chain flops lockups
  if {[dict exists $chain_added $chain]} {
    incr flops [dict get $chain_added $chain]
  }
  puts $channel [format "%-6d %7d %8d  %s" $chain $flops $lockups [join [lrange $line 3 end] " "]]
}
close $channel

# Timing with the new cells
# The constraints are read again now that the new registers exist. The earlier
# nets keep their extracted wires, and the new ones are estimated from their
# places.
read_mode_constraints $sdc_file $shift_sdc_file
read_spef $start_spef
report_slacks "eco, placed"

# Repair and routing
# Synthesis left the new nets unbuffered, such as the capture enable of 31
# registers, so they get the slew and load repair of the routing stage first.
# Setup repair aims at the earlier release's worst setup slack, so that the
# change does not lower it, and the hold buffers on the new crossings into
# the core, which the shift mode needs, come out of that margin. Every net whose pins changed
# since the last route then loses its old wires and is routed again. The
# first round repairs hold on estimates with the margin of the routing stage;
# where the extracted wires still miss, a second round repairs on them. An
# earlier net that gains loads keeps its old extracted wires until it is
# routed again, so where the release asks for it, the second round also
# repairs the slew that the extraction then shows.
proc route_changed {} {
  global routed_pins report_dir
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $routed_pins $name] && [dict get $routed_pins $name] eq [net_pins $net]} {
      continue
    }
    incr count
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: $count nets to route"
  global_route -end_incremental
  detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
  set routed_pins [dict create]
  foreach net [$block getNets] {
    dict set routed_pins [$net getName] [net_pins $net]
  }
}

proc worst_hold {} {
  return [tcl::mathfunc::min {*}[lmap corner {slow fast shift_slow shift_fast} {worst_slack_at $corner min}]]
}

define_process_corner -ext_model_index 0 X
set routed_pins $start_pins
set setup_margin $start_setup
# A release whose constraints change a crossing times the earlier layout
# with paths that the change removes, so its setup repair aims at a slack of
# its own instead.
if {[dict exists $release setup_margin]} {
  set setup_margin [dict get $release setup_margin]
}
puts [format "eco: setup margin %.1f ps" $setup_margin]
set hold_margin 10.0

# A release that changes only a few gates keeps the earlier layout's hold
# margin: hold repair then pads only the ends that the change brings under
# the worst hold slack that the layout had, and not ends elsewhere that were
# accepted at their extracted slack.
if {[dict exists $release hold_margin] && [dict get $release hold_margin] eq "start"} {
  set hold_margin [expr {max(0.0, min($hold_margin, $start_hold))}]
}
puts [format "eco: hold margin %.1f ps" $hold_margin]
repair_design
repair_timing -setup -setup_margin $setup_margin
set rounds [expr {[dict exists $release rounds] ? [dict get $release rounds] : 2}]
for {set round 1} {$round <= $rounds} {incr round} {
  if {$round > 1} {
    global_route -start_incremental
    hold_start_cells 1
    if {[dict get $release repair_routed_slew]} {
      repair_design
    }
  }
  if {$hold_delay_cells ne ""} {
    unset_dont_use $hold_delay_cells
  }
  repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
  if {$hold_delay_cells ne ""} {
    set_dont_use $hold_delay_cells
  }
  repair_timing -setup -setup_margin $setup_margin
  detailed_placement
  check_placement -verbose
  hold_start_cells 0
  route_changed
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $backend_dir/eco_round.spef
  read_timing $backend_dir/eco_round.spef
  report_slacks "eco, routed, round $round"
  set slew_misses [sta::max_slew_violation_count]
  puts "eco, routed, round $round: $slew_misses pins over their slew limit"
  set worst_setup [tcl::mathfunc::min {*}[lmap corner {slow fast shift_slow shift_fast} {worst_slack_at $corner max}]]
  if {[worst_hold] >= 0.0 && !([dict get $release repair_routed_slew] && $slew_misses)
      && !([dict exists $release rounds] && $worst_setup < 0.0)} {
    break
  }
}

# Fill, as in 1.0's final stage
set filler_masters {}
foreach flavor {R L SL} {
  lappend filler_masters FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $filler_masters
global_connect
check_placement -verbose

# Final checks
set failures {}
set antenna_count [check_antennas -report_file $report_dir/final_antennas.rpt]
puts "antenna violations: $antenna_count"
if {$antenna_count} {
  lappend failures "$antenna_count antenna violations"
}
drt::check_drc -output_file $report_dir/final_drc.rpt
set channel [open $report_dir/final_drc.rpt]
set drc_count [llength [regexp -all -inline -line {^violation type} [read $channel]]]
close $channel
puts "router rule violations: $drc_count"
if {$drc_count} {
  lappend failures "$drc_count router rule violations"
}

# What the ECO changed against the earlier release
# The removed cells are written as the sign-off configuration's exceptions
# to the frozen placement. Fillers are left out of the counts.
set counts [dict create added 0 removed 0 resized 0 moved 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} {
    continue
  }
  if {![dict exists $start_places $name]} {
    dict incr counts added
  } elseif {[lindex [dict get $start_places $name] 0] ne $master} {
    dict incr counts resized
  } elseif {[lrange [dict get $start_places $name] 1 3] ne [list {*}[$inst getOrigin] [$inst getPlacementStatus]]} {
    dict incr counts moved
  }
}
dict for {name place} $swapped_places {
  set inst [$block findInst $name]
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
    lappend failures "$name left the place of the cell it replaces"
  }
  $inst setPlacementStatus PLACED
}
set removed_names {}
dict for {name place} $start_places {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed_names $name
  }
}
dict set counts removed [llength $removed_names]
puts "eco: cells added [dict get $counts added], removed [dict get $counts removed], resized [dict get $counts resized], moved [dict get $counts moved], fillers aside"

set channel [open $backend_dir/eco_removed.toml w]
puts $channel "# $base cells that the [dict get $release name] ECO removes, written by flow/eco.tcl"
puts $channel "\[frozen\]"
puts $channel "except = \["
puts $channel "  # [dict get $release removed_reason]"
foreach name [lsort -dictionary $removed_names] {
  puts $channel "  \"[string map {\\ \\\\} $name]\","
}
puts $channel "\]"
close $channel

# Hand-off views of the ECO layout
write_db $backend_dir/final.odb
write_def $backend_dir/final.def
write_def $final_dir/$design.def
write_verilog -remove_cells [concat $tap_master $filler_masters] $final_dir/$design.v

# Slack on the extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$design.spef
read_timing $final_dir/$design.spef
foreach corner {slow fast shift_slow shift_fast} {
  foreach side {max min} {
    puts [format "final, %s: worst %s slack %.1f ps" $corner [expr {$side eq "max" ? "setup" : "hold"}] [worst_slack_at $corner $side]]
  }
}
report_checks -path_delay max -group_path_count 1 -corner slow -format end > $report_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 1 -corner fast -format end > $report_dir/final_hold.rpt

if {[llength $failures]} {
  error "final checks: [join $failures {, }]"
}
