# Scan: flop swap after the floorplan, stitching after global placement

# Scan twin of a plain flop, and whether its output must be inverted back
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive flavor]} {
    return [list SDF${edge}${drive}_$flavor 0]
  }
  if {[regexp {^DFF([HL])Qx4_(ASAP7_75t_[A-Z]+)$} $master_name -> edge flavor]} {
    return [list SDF${edge}x4_$flavor 1]
  }
  return {}
}

proc scan_excluded {name} {
  global scan_exclude_patterns
  foreach pattern $scan_exclude_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc scan_candidates {block} {
  set result {}
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin ne "" && ![scan_excluded [$inst getName]]} {
      lappend result [list $inst {*}$twin]
    }
  }
  return $result
}

# Area that the swap adds, for sizing the outline before it is done
proc scan_swap_growth {block} {
  set growth 0.0
  foreach candidate [scan_candidates $block] {
    lassign $candidate inst twin inverted
    set growth [expr {$growth + [master_area [find_master $twin]] - [master_area [$inst getMaster]]}]
  }
  return $growth
}

proc port_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || $bterm eq ""} {
    error "no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

proc output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc swap_scan_flops {block} {
  global scan_enable_port
  set scan_enable [port_net $block $scan_enable_port]
  set swapped 0
  set inverters 0
  foreach candidate [scan_candidates $block] {
    lassign $candidate inst twin inverted
    set name [$inst getName]
    set flop [odb::dbInst_create $block [find_master $twin] "${name}_scan"]
    foreach pin {CLK D} {
      [$flop findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$flop findITerm SE] connect $scan_enable

    # QN-only scan flops: a Q flop gets an inverter behind it
    if {$inverted} {
      set q_net [[$inst findITerm Q] getNet]
      set qn_net [odb::dbNet_create $block "${name}_qn"]
      [$flop findITerm QN] connect $qn_net
      regexp {_(ASAP7_75t_[A-Z]+)$} $twin -> flavor
      set inverter [odb::dbInst_create $block [find_master INVx2_$flavor] "${name}_q_inv"]
      [$inverter findITerm A] connect $qn_net
      if {$q_net ne "NULL" && $q_net ne ""} {
        [$inverter findITerm Y] connect $q_net
      }
      incr inverters
    } else {
      set qn_net [[$inst findITerm QN] getNet]
      if {$qn_net ne "NULL" && $qn_net ne ""} {
        [$flop findITerm QN] connect $qn_net
      }
    }
    odb::dbInst_destroy $inst
    $flop rename $name
    incr swapped
  }

  # Clock gates take the scan enable on SE
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match {ICG*} [[$inst getMaster] getName]]} {
      continue
    }
    set se [$inst findITerm SE]
    if {[$se getNet] ne $scan_enable} {
      $se disconnect
      $se connect $scan_enable
      incr gates
    }
  }
  puts "scan swap: $swapped flops, $inverters output inverters, $gates clock gates moved onto $scan_enable_port"
  return $swapped
}

# Clock port (or generating cell) behind a clock pin, through buffers,
# inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL" || $net eq ""} {
      return unclocked
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return unclocked
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match {ICG*} $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return unclocked
}

# Column-by-column order, up one column and down the next
proc serpentine {flops x_origin strip_width} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set column [expr {int(floor(([microns $x] - $x_origin) / $strip_width))}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $flop]
  }
  set result {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend result [lindex $entry 2]
  }
  return $result
}

proc falling_first {flops} {
  set falling {}
  set rising {}
  foreach flop $flops {
    if {[string match {SDFL*} [[$flop getMaster] getName]]} {
      lappend falling $flop
    } else {
      lappend rising $flop
    }
  }
  return [list $falling $rising]
}

# Remove a net that drives nothing, with its driver and whatever fed only that
proc remove_unloaded_driver {net} {
  if {[$net getBTermCount] > 0 || [$net getITermCount] != 1} {
    return
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    return
  }
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded_driver $input
  }
}

proc stitch_scan_chains {block report_file} {
  global scan_chain_count scan_strip_width lockup_master

  set core [ord::get_core_area]
  set x_origin [lindex $core 0]

  # Scan flops by clock tree
  set domains [dict create]
  set total 0
  foreach inst [$block getInsts] {
    if {![string match {SDF*} [[$inst getMaster] getName]]} {
      continue
    }
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
    incr total
  }
  set length [expr {int(ceil(double($total) / $scan_chain_count))}]

  # Each lane's forwarded clock heads the chain of the same number and the
  # bus clock the last one. The core flops then fill every chain in
  # serpentine order.
  set chains [dict create]
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    dict set chains $chain {}
  }
  set core_flops {}
  dict for {root flops} $domains {
    if {[regexp {^fwd_clk([0-9])$} $root -> lane]} {
      set chain $lane
    } elseif {$root eq "hclk"} {
      set chain [expr {$scan_chain_count - 1}]
    } elseif {$root eq "core_clk"} {
      lappend core_flops {*}$flops
      continue
    } else {
      puts "scan: clock tree $root ([llength $flops] flops) joins a short chain"
      set chain 0
      set shortest $total
      for {set candidate 0} {$candidate < $scan_chain_count} {incr candidate} {
        set size 0
        foreach segment [dict get $chains $candidate] {
          incr size [llength [lindex $segment 1]]
        }
        if {$size < $shortest} {
          set shortest $size
          set chain $candidate
        }
      }
    }
    lassign [falling_first [serpentine $flops $x_origin $scan_strip_width]] falling rising
    dict lappend chains $chain [list $root [concat $falling $rising] [llength $falling]]
  }
  # Falling-edge core flops, if any, head a chain that has none of its own
  lassign [falling_first $core_flops] core_falling core_flops
  if {[llength $core_falling] > 0} {
    for {set chain [expr {$scan_chain_count - 1}]} {$chain >= 0} {incr chain -1} {
      set falling 0
      foreach segment [dict get $chains $chain] {
        incr falling [lindex $segment 2]
      }
      if {$falling == 0} {
        break
      }
    }
    if {$chain < 0} {
      error "scan: every chain already holds falling-edge flops of another clock tree"
    }
    set core_falling [serpentine $core_falling $x_origin $scan_strip_width]
    dict lappend chains $chain [list core_clk $core_falling [llength $core_falling]]
  }

  set core_flops [serpentine $core_flops $x_origin $scan_strip_width]
  set next 0
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set size 0
    foreach segment [dict get $chains $chain] {
      incr size [llength [lindex $segment 1]]
    }
    set need [expr {$chain == $scan_chain_count - 1 ? [llength $core_flops] - $next : max(0, $length - $size)}]
    if {$need > 0} {
      set piece [lrange $core_flops $next [expr {$next + $need - 1}]]
      dict lappend chains $chain [list core_clk $piece 0]
      incr next $need
    }
  }

  # Stitch
  set report [open $report_file w]
  puts $report [format "%-6s %7s %8s  %s" chain flops lockups "clock trees"]
  set lockup_count 0
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    # A segment with falling-edge flops must come first
    set segments [lsort -integer -decreasing -index 2 [dict get $chains $chain]]
    if {[llength $segments] > 1 && [lindex $segments 1 2] > 0} {
      error "scan chain $chain holds falling-edge flops of two clock trees"
    }
    set order {}
    set roots {}
    set last_segment [lindex $segments end]
    foreach segment $segments {
      lassign $segment root flops falling
      lappend roots $root

      # A tree's part that a lockup latch follows never ends on the first
      # stage of a synchronizer either, which would then feed the latch too
      if {$segment ne $last_segment && [string match {*sync_stage1*} [[lindex $flops end] getName]]} {
        for {set index [expr {[llength $flops] - 1}]} {$index >= $falling} {incr index -1} {
          if {![string match {*sync_stage1*} [[lindex $flops $index] getName]]} {
            break
          }
        }
        if {$index < $falling} {
          error "scan chain $chain: the $root part can only end on a synchronizer's first stage"
        }
        set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
      }
      foreach flop $flops {
        lappend order [list $root $flop]
      }
    }

    # Never end on the first stage of a synchronizer
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
      lassign [lindex $order $index] root flop
      if {![string match {*sync_stage1*} [$flop getName]]} {
        break
      }
    }
    if {$index < 0 || [lindex $order $index 0] ne [lindex $order $last 0]} {
      error "scan chain $chain can only end on a synchronizer's first stage"
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

    set previous_net [port_net $block "scan_in\[$chain\]"]
    set previous_root ""
    set previous_flop ""
    set lockups 0
    foreach entry $order {
      lassign $entry root flop
      if {$previous_root ne "" && $root ne $previous_root} {
        # Lockup latch on the launching tree, open while its clock is low
        set name "scan_lockup_${chain}_$lockups"
        set latch [odb::dbInst_create $block [find_master $lockup_master] $name]
        [$latch findITerm D] connect $previous_net
        [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
        set previous_net [odb::dbNet_create $block "${name}_q"]
        [$latch findITerm Q] connect $previous_net
        lassign [$previous_flop getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        incr lockups
      }
      [$flop findITerm SI] connect $previous_net
      set previous_net [output_net $block [$flop findITerm QN] "[$flop getName]_qn"]
      set previous_root $root
      set previous_flop $flop
    }

    # The scan output leaves its tie cell for the chain's last flop
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$port getNet]
    if {$old_net ne "NULL" && $old_net ne ""} {
      $port disconnect
      remove_unloaded_driver $old_net
    }
    $port connect $previous_net

    incr lockup_count $lockups
    puts $report [format "%-6d %7d %8d  %s" $chain [llength $order] $lockups [join $roots " "]]
  }
  close $report
  puts "scan stitch: $total flops in $scan_chain_count chains, $lockup_count lockup latches"
}
