# Hold buffers of a routed design, by the endpoints they serve, at one mode and corner

source flow/config.tcl
set_thread_count $thread_count

set mode $::env(HOLD_MODE)
set corner $::env(HOLD_CORNER)
set out_file $::env(HOLD_OUT)
if {$mode ni {func shift} || $corner ni {slow fast}} {
  error "mode $mode and corner $corner: expected func or shift, slow or fast"
}
set library_tag [dict get {slow SS fast FF} $corner]

# One corner in the session, as sign-off times it
set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor $threshold_flavors {
  read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $lef_dir/$macro.lef
}
set lib_dir $platform_dir/lib/NLDM
foreach flavor {RVT LVT SLVT} {
  foreach {group version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavor}_${library_tag}_nldm_$version
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}

# Layout, constraints of the mode on the built trees, extracted wires
foreach name {CHECK_DEF CHECK_SPEF} {
  if {![file exists $::env($name)]} {
    error "no file $::env($name) ($name)"
  }
}
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
# The release's own constraints: the flow's environment names the functional
# ones (SDC) and, in an ECO build, the shift ones (SDC_SHIFT)
set mode_sdc [dict get [list func $sdc_file \
  shift [expr {[info exists ::env(SDC_SHIFT)] ? $::env(SDC_SHIFT) : "constraints/${design}_shift.sdc"}]] $mode]
if {![file exists $mode_sdc]} {
  error "no file $mode_sdc (constraints of $mode)"
}
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
read_spef $::env(CHECK_SPEF)
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) partially} $annotation -> partial] || $partial > 0} {
  error "the parasitics do not fit the layout: [string trim $annotation]"
}
set block [ord::get_db_block]

# Names as the timer prints them, without the layout's escapes
proc plain {name} {
  return [string map {\\ {}} $name]
}

# Clock trees
# Every register and macro clock pin is given the port whose tree reaches it,
# found through the tree's buffers and clock gates.
set clock_ports {core_clk fwd_clk0 fwd_clk1 fwd_clk2 fwd_clk3 hclk}
set tree_of [dict create]

proc walk_tree {net port} {
  global tree_of
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|ICG|INV|CKINV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          walk_tree [$output getNet] $port
        }
      }
    } else {
      dict set tree_of [plain [$inst getName]] $port
    }
  }
}
foreach port $clock_ports {
  walk_tree [[$block findBTerm $port] getNet] $port
}
puts "clock trees: [dict size $tree_of] registers and macros"

# Macros, by name, to tell their input pins from those of cells
set macro_insts [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_insts [plain [$inst getName]] 1
  }
}

# What a path ends at: port, macro or cell, with its master
proc end_at {pin} {
  global macro_insts
  if {[get_property $pin is_port]} {
    return {port -}
  }
  set cell [get_cells -of_objects $pin]
  set kind [expr {[dict exists $macro_insts [plain [get_full_name $cell]]] ? "macro" : "cell"}]
  return [list $kind [get_property $cell ref_name]]
}

# Tree of a path's start or end: a register's or macro's own, else a port
proc tree_at {pin} {
  global tree_of
  if {[get_property $pin is_port]} {
    return port
  }
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $tree_of $name]} {
    return [dict get $tree_of $name]
  }
  return none
}

# Hold buffers
# Hold repair names its buffers hold<N>. Each must be a one-input buffer
# (BUF*) or one of the library's delay cells (HB1xp67 to HB4xp67, HB*).
set hold_insts {}
set hold_masters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} {
      error "[$inst getName] is a $master, not a buffer or a delay cell"
    }
    lappend hold_insts $inst
    dict incr hold_masters $master
  }
}
if {[llength $hold_insts] == 0} {
  error "no hold buffers in $::env(CHECK_DEF)"
}
puts "hold buffers in the layout: [llength $hold_insts] ([join [lmap {master count} [lsort -stride 2 -index 0 $hold_masters] {list $master $count}] {, }])"

# Pins that a hold buffer serves: the first input pins past the chain of
# buffers and inverters that it stands in
proc served_pins {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(BUF|INV|HB)} [$master getName]]} {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      continue
    }
    lappend found {*}[served_pins [[$inst getFirstOutput] getNet]]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [$bterm getName]
    }
  }
  return [lsort -unique $found]
}

set out [open $out_file w]
puts $out "# hold_breakdown.tcl: $mode $corner, $::env(CHECK_DEF), $::env(CHECK_SPEF), $mode_sdc"
set served_all {}
foreach inst $hold_insts {
  set pins [served_pins [[$inst getFirstOutput] getNet]]
  puts $out "buffer\t[$inst getName]\t[[$inst getMaster] getName]\t[join [lmap pin $pins {plain $pin}] { }]"
  lappend served_all {*}$pins
}
set served_all [lsort -unique $served_all]

# Worst hold path through a pin: slack, launch tree, capture tree, endpoint,
# and what the endpoint is (port, macro or cell) with its master
proc worst_through {pin} {
  set path [find_timing_paths -path_delay min -through $pin -group_path_count 1 -endpoint_path_count 1]
  if {[llength $path] == 0} {
    return untimed
  }
  set path [lindex $path 0]
  set end_pin [get_property $path endpoint]
  return [list [format %.2f [get_property $path slack]] [tree_at [get_property $path startpoint]] \
    [tree_at $end_pin] [get_full_name $end_pin] {*}[end_at $end_pin]]
}

proc find_pin {name} {
  set pin [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
  if {[llength $pin] != 1} {
    error "served pin $name matches [llength $pin] pins"
  }
  return $pin
}

# The served pins with the buffers in place
foreach name $served_all {
  puts $out [join [list buffered [plain $name] {*}[worst_through [find_pin $name]]] "\t"]
}

report_worst_slack -min -digits 2
set instances_before [llength [$block getInsts]]
set hold_count [llength $hold_insts]
remove_buffers {*}[get_cells [lmap inst $hold_insts {$inst getName}]]
set instances_after [llength [$block getInsts]]
if {$instances_before - $instances_after != $hold_count} {
  error "removed [expr {$instances_before - $instances_after}] instances, expected $hold_count"
}
puts "hold buffers removed: $hold_count"
puts $out "removed\t$hold_count"

# Endpoints that miss hold without the buffers, with their worst path
set missed [dict create]
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
  set end_pin [get_property $path endpoint]
  set start_pin [get_property $path startpoint]
  dict set missed [get_full_name $end_pin] 1
  puts $out [join [list endpoint [get_full_name $end_pin] [format %.2f [get_property $path slack]] \
    [tree_at $start_pin] [tree_at $end_pin] [get_full_name $start_pin] {*}[end_at $end_pin]] "\t"]
}
puts "endpoints missing hold at $mode $corner: [dict size $missed]"
report_worst_slack -min -digits 2
report_tns -min -digits 1

# The served pins without the buffers, also where they then meet hold
foreach name $served_all {
  puts $out [join [list served [plain $name] {*}[worst_through [find_pin $name]]] "\t"]
}
close $out
