# ECO, first session: the fan-in cones of the changed registers, taken from
# the patched netlist and written as a Tcl file for the ECO stage

source flow/setup.tcl
source flow/util.tcl
set backend_dir $build_dir/backend
file mkdir $backend_dir
read_verilog $netlist_file
link_design $design
set block [ord::get_db_block]

# Registers whose next state differs from 1.0's, and new ones
set channel [open $::env(ECO_REGISTERS)]
set register_names [lsearch -all -inline -not [split [string trim [read $channel]] "\n"] ""]
close $channel
set port_names [lmap entry [lsearch -all -inline $register_names port:*] {string range $entry 5 end}]
set register_names [lsearch -all -inline -not $register_names port:*]
if {![llength $register_names]} {
  error "no changed register in $::env(ECO_REGISTERS)"
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock]}]
}

proc connections {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne "" && [$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      lappend result [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return $result
}

# Register input pins other than the clock, and the cones behind them
set registers {}
set sink_pins {}
foreach name $register_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || $inst eq ""} {
    error "register $name is not in $netlist_file"
  }
  if {![is_register $inst]} {
    error "$name is a [[$inst getMaster] getName], not a register"
  }
  set pins [connections $inst]
  foreach {pin net} $pins {
    lappend sink_pins [get_pins "$name/$pin"]
  }
  set clock_net [[$inst findITerm CLK] getNet]
  lappend registers [list $name [[$inst getMaster] getName] $pins [$clock_net getName]]
}

# Output ports whose function changes, with the net that drives each
set ports {}
foreach name $port_names {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || $bterm eq ""} {
    error "output port $name is not in $netlist_file"
  }
  lappend sink_pins [get_ports $name]
  lappend ports [list $name [[$bterm getNet] getName]]
}

set cone {}
foreach inst [get_fanin -to $sink_pins -flat -only_cells] {
  set name [get_full_name $inst]
  if {$name eq ""} {
    continue
  }
  set db_inst [$block findInst $name]
  if {![is_register $db_inst]} {
    lappend cone $db_inst
  }
}

# Constant drivers, which the walk leaves out
set inside [dict create]
foreach inst $cone {
  dict set inside [$inst getName] 1
}
foreach inst [concat $cone [lmap entry $registers {$block findInst [lindex $entry 0]}]] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || $net eq ""} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      continue
    }
    set source [$driver getInst]
    if {![is_register $source] && ![dict exists $inside [$source getName]]} {
      if {![string match TIE* [[$source getMaster] getName]]} {
        error "[$source getName] feeds the cones but is not in them"
      }
      lappend cone $source
      dict set inside [$source getName] 1
    }
  }
}
set cone [sort_by_name $cone]

set cells {}
foreach inst $cone {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne "" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  lappend cells [list [$inst getName] [[$inst getMaster] getName] $pins]
}

# Where each net from outside the cone comes from: a port, or an output pin
# of a register or macro, which keep their names in the layout
set inside [dict create]
foreach inst $cone {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set inside [[$iterm getNet] getName] 1
    }
  }
}
set sources [dict create]
# A changed output port driven straight by a register takes that register's
# pin
foreach entry $ports {
  set net_name [lindex $entry 1]
  if {[dict exists $inside $net_name]} {
    continue
  }
  set driver [[$block findNet $net_name] getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    error "output port [lindex $entry 0] has no driver"
  }
  dict set sources $net_name [list pin [[$driver getInst] getName] [[$driver getMTerm] getName]]
}
foreach entry [concat $cells $registers] {
  foreach {pin net_name} [lindex $entry 2] {
    if {[dict exists $inside $net_name] || [dict exists $sources $net_name]} {
      continue
    }
    set net [$block findNet $net_name]
    set bterms [$net getBTerms]
    set driver [$net getFirstOutput]
    if {[llength $bterms]} {
      dict set sources $net_name [list port [[lindex $bterms 0] getName]]
    } elseif {$driver ne "NULL" && $driver ne ""} {
      dict set sources $net_name [list pin [[$driver getInst] getName] [[$driver getMTerm] getName]]
    } else {
      error "net $net_name has no driver"
    }
  }
}

# Registers on each clock of the changed ones, among which a new register
# finds the leaf of its clock tree in the layout
set clock_peers [dict create]
foreach entry $registers {
  set clock [lindex $entry 3]
  if {[dict exists $clock_peers $clock]} {
    continue
  }
  set peers {}
  foreach iterm [[$block findNet $clock] getITerms] {
    if {[$iterm isInputSignal] && [is_register [$iterm getInst]] && [$iterm getInst] ni $cone} {
      lappend peers [[$iterm getInst] getName]
    }
  }
  dict set clock_peers $clock $peers
}

# Every register of the patched netlist, so that the ECO can tell which
# registers of the layout the patch removes
set netlist_registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    lappend netlist_registers [string map {\\ {}} [$inst getName]]
  }
}

set channel [open $backend_dir/eco_cones.tcl w]
puts $channel "# Cones of the changed registers in $netlist_file, written by flow/eco_cones.tcl"
puts $channel [list set eco_registers $registers]
puts $channel [list set eco_cells $cells]
puts $channel [list set eco_sources $sources]
puts $channel [list set eco_clock_peers $clock_peers]
puts $channel [list set eco_netlist_registers [lsort $netlist_registers]]
puts $channel [list set eco_ports $ports]
close $channel
puts "eco cones: [llength $registers] registers, [llength $ports] output ports, [llength $cells] cells, [dict size $sources] nets from outside"
