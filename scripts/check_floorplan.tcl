# Floorplan and scan targets, held against the placed design and the flow's settings

source flow/config.tcl

# Targets of the specification
set utilization_limit 56.0
set outline_aspect 2.0
set chain_target 8
set top_layer M7
set least_halo 1.0
set least_channel 3.0
set capture_flops 26

set failures 0
proc result {item passed detail} {
  global failures
  if {$passed} {
    puts [format "PASS  %-28s %s" $item $detail]
  } else {
    puts [format "FAIL  %-28s %s" $item $detail]
    incr failures
  }
}

proc read_layout {def} {
  global platform_dir threshold_flavors macro_masters
  if {![file exists $def]} {
    error "no layout $def"
  }
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor $threshold_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
  read_def $def
  return [ord::get_db_block]
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc area {box} {
  return [expr {[um [$box dx]] * [um [$box dy]]}]
}

proc overlap {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
                [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Starting utilization
# Cells and taps over the rows that the macros and their halos leave, on the
# design as it stood after the scan swap and stitching, before any repair.
set block [read_layout $::env(START_DEF)]
set cell_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set cell_area [expr {$cell_area + [area [$inst getBBox]]}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set row_area [expr {$row_area + [area [$row getBBox]]}]
}
set utilization [expr {100 * $cell_area / $row_area}]
result "starting utilization" [expr {$utilization <= $utilization_limit + 1e-6}] \
  [format "%.2f%% (%.1f of %.1f um2), limit %.0f%%" $utilization $cell_area $row_area $utilization_limit]
result "utilization setting" [expr {100 * $start_utilization <= $utilization_limit + 1e-6}] \
  [format "%.0f%%" [expr {100 * $start_utilization}]]
ord::clear

set block [read_layout $::env(CHECK_DEF)]
set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1

# Outline
set die_ratio [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
set core_ratio [expr {([lindex $core 2] - [lindex $core 0]) / ([lindex $core 3] - [lindex $core 1])}]
result "outline 2:1" [expr {abs($die_ratio - $outline_aspect) < 0.01 && abs($core_ratio - $outline_aspect) < 0.01}] \
  [format "die %.2f x %.2f um, core %.2f x %.2f um" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] \
    [expr {[lindex $core 2] - [lindex $core 0]}] [expr {[lindex $core 3] - [lindex $core 1]}]]

# Macros, halos and channels
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result "macro count" [expr {[llength $macros] == 10}] "[llength $macros] macros"
set rows {}
foreach row [$block getRows] {
  lappend rows [box_um [$row getBBox]]
}
set die_middle [expr {($die_x0 + $die_x1) / 2}]
foreach macro $macros {
  set name [$macro getName]
  set box [box_um [$macro getBBox]]
  lassign $box x0 y0 x1 y1

  # Halo: no row within the margin around the macro
  set ring [list [expr {$x0 - $least_halo}] [expr {$y0 - $least_halo}] [expr {$x1 + $least_halo}] [expr {$y1 + $least_halo}]]
  set intruders 0
  foreach row $rows {
    if {[overlap $row $ring]} {
      incr intruders
    }
  }
  result "halo $name" [expr {$intruders == 0 && [$macro isFixed]}] \
    "$intruders rows within $least_halo um, [$macro getPlacementStatus]"

  # Pins face a channel: the strip beside the pin edge lies in the core,
  # holds rows and no other macro
  set pin_x {}
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend pin_x [um [[$iterm getBBox] xCenter]]
    }
  }
  set pin_x [lsort -real $pin_x]
  if {[lindex $pin_x end] - [lindex $pin_x 0] > 1.0} {
    result "pins $name" 0 "signal pins are not on one edge"
    continue
  }
  if {abs([lindex $pin_x 0] - $x0) < abs([lindex $pin_x 0] - $x1)} {
    set side west
    set strip [list [expr {$x0 - $least_halo - $least_channel}] $y0 [expr {$x0 - $least_halo}] $y1]
  } else {
    set side east
    set strip [list [expr {$x1 + $least_halo}] $y0 [expr {$x1 + $least_halo + $least_channel}] $y1]
  }
  set free [expr {[lindex $strip 0] >= [lindex $core 0] && [lindex $strip 2] <= [lindex $core 2]}]
  foreach other $macros {
    if {$other ne $macro && [overlap [box_um [$other getBBox]] $strip]} {
      set free 0
    }
  }
  set row_count 0
  foreach row $rows {
    if {[overlap $row $strip]} {
      incr row_count
    }
  }
  result "channel $name" [expr {$free && $row_count > 0}] "pins face $side ([$macro getOrient]), $row_count rows beside them"

  # Room for hold buffers: a soft blockage along the pin edge
  set room 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] && [overlap [box_um [$blockage getBBox]] $strip]} {
      set room 1
    }
  }
  result "hold buffer room $name" $room "soft blockage beside the pins"

  if {[[$macro getMaster] getName] eq "fakeram_256x64"} {
    result "bank $name" [expr {$x1 <= $die_middle}] [format "east edge at %.1f um, die middle %.1f um" $x1 $die_middle]
  }
}

# Pins
proc pin_side {bterm die} {
  lassign $die x0 y0 x1 y1
  set box [box_um [$bterm getBBox]]
  if {[lindex $box 1] <= $y0 + 0.001} { return south }
  if {[lindex $box 3] >= $y1 - 0.001} { return north }
  if {[lindex $box 0] <= $x0 + 0.001} { return west }
  if {[lindex $box 2] >= $x1 - 0.001} { return east }
  return inside
}

proc pin_centre {bterm axis} {
  set box [$bterm getBBox]
  if {$axis eq "x"} {
    return [um [$box xCenter]]
  }
  return [um [$box yCenter]]
}

set wrong {}
set pin_layers_ok 1
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -regexp -- $name {
    {^(lane[0-9]_|fwd_clk)} { set expected south }
    {^ddc_} { set expected north }
    {^(h[a-z]+|irq|core_clk|core_rst_n)(\[|$)} { set expected east }
    {^(scan_|test_mode)} { set expected west }
    default { set expected unknown }
  }
  set side [pin_side $bterm $die]
  if {$side ne $expected} {
    lappend wrong "$name on $side"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]} {
        set pin_layers_ok 0
      }
    }
  }
}
result "pin sides" [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [join [lrange $wrong 0 4] ", "] : "lanes south, outputs north, bus and core east, test west"}]

set previous_east -1e9
set order_ok 1
set clock_detail {}
foreach lane {0 1 2 3} {
  set xs {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^(lane${lane}_|fwd_clk${lane}$)" [$bterm getName]]} {
      lappend xs [pin_centre $bterm x]
    }
  }
  set xs [lsort -real $xs]
  if {[lindex $xs 0] <= $previous_east} {
    set order_ok 0
  }
  set previous_east [lindex $xs end]
  set middle [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
  set offset [expr {[pin_centre [$block findBTerm fwd_clk$lane] x] - $middle}]
  if {abs($offset) > 1.0} {
    set order_ok 0
  }
  lappend clock_detail [format "fwd_clk%d %+.2f um" $lane $offset]
}
result "lane pin order" $order_ok "[llength $clock_detail] groups west to east, [join $clock_detail {, }] from centre"

set previous_east -1e9
set order_ok 1
for {set lane 0} {$lane < 4} {incr lane} {
  set xs {}
  for {set bit [expr {16 * $lane}]} {$bit < 16 * $lane + 16} {incr bit} {
    lappend xs [pin_centre [$block findBTerm "ddc_data\[$bit\]"] x]
  }
  set xs [lsort -real $xs]
  if {[lindex $xs 0] <= $previous_east} {
    set order_ok 0
  }
  set previous_east [lindex $xs end]
}
result "output pin order" $order_ok "ddc_data lanes 0 to 3 west to east"

set offset [expr {[pin_centre [$block findBTerm core_clk] y] - ($die_y0 + $die_y1) / 2}]
result "core_clk position" [expr {abs($offset) <= 1.0}] [format "%+.2f um from the middle of the east edge" $offset]

# Lane fences
foreach lane {0 1 2 3} {
  set region [$block findRegion lane${lane}_capture]
  if {$region eq "NULL" || $region eq ""} {
    result "fence lane $lane" 0 "no region lane${lane}_capture"
    continue
  }
  set box [box_um [lindex [$region getBoundaries] 0]]
  set flops 0
  set outside 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      if {[string match {SDF*} [[$inst getMaster] getName]]} {
        incr flops
      }
      set location [box_um [$inst getBBox]]
      if {![overlap $location $box]} {
        incr outside
      }
    }
  }
  result "fence lane $lane" [expr {$flops == $capture_flops && $outside == 0 && [$region getRegionType] eq "EXCLUSIVE"}] \
    [format "%d capture flops, %d cells outside, %.1f um above the edge" $flops $outside [expr {[lindex $box 3] - $die_y0}]]
}

# Scan chains
# Each chain is traced from its input port through scan inputs, lockup
# latches and any buffers that repair put in, to an output port.
proc clock_tree {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [expr {[string match {ICG*} [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$inst findITerm $input]
    if {$iterm eq "NULL"} {
      return [$inst getName]
    }
    set net [$iterm getNet]
  }
  return unclocked
}

proc next_in_chain {net} {
  set queue [list $net]
  for {set depth 0} {$depth < 20 && [llength $queue] > 0} {incr depth} {
    set buffered {}
    foreach net $queue {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {($pin eq "SI" && [string match {SDF*} $master]) || ($pin eq "D" && [string match {DLL*} $master])} {
          return [list instance $inst]
        }
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
          set output [[$inst getFirstOutput] getNet]
          if {$output ne "NULL"} {
            lappend buffered $output
          }
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
          return [list port [$bterm getName]]
        }
      }
    }
    set queue $buffered
  }
  return {}
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match {SDF*} [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
set chain_count 0
for {set chain 0} {$chain < $chain_target} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops 0
  set lockups 0
  set problems {}
  set seen_rising 0
  set previous_tree ""
  set latched 0
  set last_flop ""
  set end ""
  while {$net ne "NULL"} {
    set step [next_in_chain $net]
    if {$step eq ""} {
      lappend problems "broken after [expr {$last_flop eq {} ? {the input} : [$last_flop getName]}]"
      break
    }
    lassign $step kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    set master [[$object getMaster] getName]
    if {[string match {DLL*} $master]} {
      incr lockups
      set latched 1
      set net [[$object findITerm Q] getNet]
      continue
    }
    incr flops
    set tree [clock_tree [$object findITerm CLK]]
    if {$previous_tree ne "" && $tree ne $previous_tree && !$latched} {
      lappend problems "no lockup between $previous_tree and $tree"
    }
    if {[string match {SDFL*} $master] && $seen_rising} {
      lappend problems "rising then falling edge at [$object getName]"
    }
    if {[string match {SDFH*} $master]} {
      set seen_rising 1
    }
    set previous_tree $tree
    set latched 0
    set last_flop $object
    set net [[$object findITerm QN] getNet]
    if {$flops > $scan_flops} {
      lappend problems "loops"
      break
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend problems "ends at [expr {$end eq {} ? {nothing} : $end}]"
  }
  if {$last_flop ne "" && [string match {*sync_stage1*} [$last_flop getName]]} {
    lappend problems "ends on a synchronizer's first stage"
  }
  if {$flops == 0} {
    lappend problems "holds no flop"
  }
  incr chained $flops
  if {[llength $problems] == 0} {
    incr chain_count
  }
  result "scan chain $chain" [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems ", "] : "$flops flops, $lockups lockup latches"}]
}
result "scan coverage" [expr {$chain_count == $chain_target && $chained == $scan_flops}] \
  "$chained of $scan_flops scan flops in $chain_count chains"
# Reset synchronizer flops stay out of the chains
set unscanned {}
set synchronizer_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF[HL]Q} $master]} {
    set excluded 0
    foreach pattern $scan_exclude_patterns {
      if {[string match $pattern [$inst getName]]} {
        set excluded 1
      }
    }
    if {$excluded} {
      incr synchronizer_flops
    } else {
      lappend unscanned [$inst getName]
    }
  }
}
result "plain flops" [expr {[llength $unscanned] == 0}] \
  "[llength $unscanned] flops without scan, besides $synchronizer_flops in reset synchronizers"

# Routing layers
regexp {^(M[0-9]+)-(M[0-9]+)$} $routing_layers_signal -> signal_bottom signal_top
regexp {^(M[0-9]+)-(M[0-9]+)$} $routing_layers_clock -> clock_bottom clock_top
set top_level [string range $top_layer 1 end]
set supply_top 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          set supply_top [expr {max($supply_top, [$layer getRoutingLevel])}]
        }
      }
    }
  }
}
result "routing layers" [expr {[string range $signal_top 1 end] <= $top_level && [string range $clock_top 1 end] <= $top_level && $pin_layers_ok}] \
  "signal $routing_layers_signal, clock $routing_layers_clock, pins up to $top_layer"
result "supply layers" [expr {$supply_top == $top_level}] "grid up to M$supply_top"

puts ""
if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
