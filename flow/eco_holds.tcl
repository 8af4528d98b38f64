# Hold buffers that an ECO added, by the mode whose paths need them
#
# A buffer counts for func when some func-mode hold check runs through it,
# and for shift alone otherwise. Paths between unrelated functional clocks
# have no func-mode hold check, so those of the crossings into the core that
# the one scan clock makes real land in the second group.
#
# The ECO may free or reuse the release's delay cells, but must not put a
# hold cell of its own beside one of the earlier layout's hold cells, in
# series on the same path: such a cell fails the check, by name.
source flow/setup.tcl
source flow/util.tcl
set backend_dir $build_dir/backend
set holds_db [expr {[info exists ::env(HOLDS_DB)] ? $::env(HOLDS_DB) : "$backend_dir/final.odb"}]
read_db $holds_db
set ::clock_tree_built 1
set block [ord::get_db_block]

# Cells of the layout that the ECO started from
set start_def [file dirname $::env(ECO_START)]/../final/$design.def
set channel [open $start_def]
set start_cells [dict create]
set in_components 0
while {[gets $channel line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s} $line -> name]} {
    dict set start_cells $name 1
  }
}
close $channel
if {![dict size $start_cells]} {
  error "no cells read from $start_def"
}

# Timing modes, as in the ECO stage
set_mode func
read_sdc $sdc_file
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
read_sdc $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
set spef $build_dir/final/$design.spef
read_spef $spef
read_mode_constraints $sdc_file $::env(SDC_SHIFT)
read_spef $spef

# Split
set counts [dict create func 0 shift 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match hold* $name] || [dict exists $start_cells $name]} {
    continue
  }
  set mode shift
  foreach corner {slow fast} {
    if {[llength [find_timing_paths -path_delay min -through [get_pins $name/A] -corner $corner]]} {
      set mode func
    }
  }
  dict incr counts $mode
}
set total [expr {[dict get $counts func] + [dict get $counts shift]}]
puts "eco hold buffers: $total added, [dict get $counts func] on func-mode hold paths, [dict get $counts shift] on shift-mode paths alone"

# Added hold cells beside the earlier hold cells
set beside {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match hold* $name] || [dict exists $start_cells $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq "" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [[$other getInst] getName]
      if {$neighbour ne $name && [string match hold* $neighbour] && [dict exists $start_cells $neighbour]} {
        lappend beside "$name ([[$inst getMaster] getName]) beside $neighbour ([[[$other getInst] getMaster] getName])"
      }
    }
  }
}
foreach line [lsort -unique $beside] {
  puts "FAIL  eco hold cell $line"
}
if {[llength $beside]} {
  error "[llength [lsort -unique $beside]] hold cells of the ECO stand beside hold cells of the earlier layout"
}
