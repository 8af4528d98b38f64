# Floorplan: outline, rows, tracks, macros, taps, pins and lane fences

source flow/setup.tcl
source flow/util.tcl
source flow/scan.tcl

read_verilog $netlist_file
link_design $design
read_sdc $sdc_file
set block [ord::get_db_block]

# Netlist area
set snapshot_macros {}
set stats_macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch -glob [$master getName] {
    fakeram_256x64 { lappend snapshot_macros $inst }
    fakeram7_128x64 { lappend stats_macros $inst }
    default { set cell_area [expr {$cell_area + [master_area $master]}] }
  }
}
if {[llength $snapshot_macros] != 8 || [llength $stats_macros] != 2} {
  error "expected 8 snapshot and 2 statistics macros, found [llength $snapshot_macros] and [llength $stats_macros]"
}
set snapshot_macros [sort_by_name $snapshot_macros]
set stats_macros [sort_by_name $stats_macros]
set scan_growth [scan_swap_growth $block]

# Site, rows and the grid that macros keep to
set site_master [[lindex [[ord::get_db] getLibs] 0] findSite $site_name]
set site_width [microns [$site_master getWidth]]
set row_height [microns [$site_master getHeight]]
# Macros sit on a 2.16 um pitch in y, which keeps both the 0.27 um rows and
# the 0.048 um M4 tracks of their pins, and on 0.432 um in x (sites and M5).
set macro_grid_y 2.16
set macro_grid_x 0.432

set snapshot_master [[lindex $snapshot_macros 0] getMaster]
set stats_master [[lindex $stats_macros 0] getMaster]
set macro_width [microns [$snapshot_master getWidth]]
set macro_height [microns [$snapshot_master getHeight]]
set stats_height [microns [$stats_master getHeight]]

# Channel beside the macro pins
# Each bank channel is faced by four macros. It needs room for the hold
# buffers of every input pin and a read multiplexer cell for every output,
# and enough M3 and M5 tracks to carry one macro's pins past any point.
set inputs 0
set outputs 0
foreach mterm [$snapshot_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} { continue }
  if {[$mterm getIoType] eq "INPUT"} { incr inputs } else { incr outputs }
}
set buffer_area [master_area [find_master BUFx2_ASAP7_75t_R]]
set bank_height [expr {[snap_up $macro_height $macro_grid_y] + $macro_height}]
set channel_cells [expr {4 * ($inputs * $hold_buffers_per_input + $outputs) * $buffer_area}]
set channel_for_cells [expr {$channel_cells / ($bank_height * $channel_density)}]
set tracks_per_micron [expr {1 / 0.036 + 1 / 0.048}]
set channel_for_wires [expr {($inputs + $outputs) / ($tracks_per_micron * 0.5)}]
set channel_width [snap_up [expr {max($channel_for_cells, $channel_for_wires) + 2 * $macro_halo}] $site_width]
puts [format "bank channel: %d inputs, %d outputs a macro; %.1f um for cells, %.1f um for wires, %.2f um with halos" \
  $inputs $outputs $channel_for_cells $channel_for_wires $channel_width]

# Macro layout for a given core
# The snapshot bank has four columns against the west edge of the core.
# Columns 0 and 1 face each other across the first channel, and 2 and 3
# across the second, so columns 0 and 2 are mirrored and 1 and 2 stand back
# to back. The statistics macros are stacked against the back of column 3,
# in the middle of the die, with their pins facing east to the estimator.
proc macro_layout {core_box} {
  global snapshot_macros stats_macros macro_width macro_height stats_height
  global channel_width macro_grid_x macro_grid_y north_strip stats_gap
  lassign $core_box x0 y0 x1 y1
  set top [snap_down [expr {$y1 - $north_strip - $macro_height}] $macro_grid_y]
  set bottom [expr {$top - [snap_up $macro_height $macro_grid_y]}]
  set columns [list [snap_up $x0 $macro_grid_x]]
  lappend columns [snap_up [expr {[lindex $columns 0] + $macro_width + $channel_width}] $macro_grid_x]
  lappend columns [snap_up [expr {[lindex $columns 1] + $macro_width}] $macro_grid_x]
  lappend columns [snap_up [expr {[lindex $columns 2] + $macro_width + $channel_width}] $macro_grid_x]
  set orients {MY R0 MY R0}

  set layout {}
  set index 0
  foreach pair {0 1} {
    foreach row [list $bottom $top] {
      foreach column [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
        lappend layout [list [lindex $snapshot_macros $index] [lindex $columns $column] $row [lindex $orients $column]]
        incr index
      }
    }
  }
  set x [snap_up [expr {[lindex $columns 3] + $macro_width}] $macro_grid_x]
  set y [snap_down [expr {($bottom + $top + $macro_height) / 2 - $stats_height - $stats_gap / 2}] $macro_grid_y]
  foreach inst $stats_macros {
    lappend layout [list $inst $x $y MY]
    set y [expr {$y + [snap_up $stats_height $macro_grid_y] + $stats_gap}]
  }
  return $layout
}

# Row area and tap count that the macros and their halos leave
proc free_rows {layout core_box} {
  global macro_halo row_height tap_distance
  lassign $core_box x0 y0 x1 y1
  set boxes {}
  foreach entry $layout {
    lassign $entry inst x y
    set master [$inst getMaster]
    lappend boxes [list [expr {$x - $macro_halo}] [expr {$y - $macro_halo}] \
      [expr {$x + [microns [$master getWidth]] + $macro_halo}] [expr {$y + [microns [$master getHeight]] + $macro_halo}]]
  }
  set area 0.0
  set taps 0
  set rows [expr {int(round(($y1 - $y0) / $row_height))}]
  for {set row 0} {$row < $rows} {incr row} {
    set bottom [expr {$y0 + $row * $row_height}]
    set pieces {}
    set edge $x0
    foreach box [lsort -real -index 0 $boxes] {
      lassign $box from low to high
      if {$low < $bottom + $row_height && $high > $bottom} {
        lappend pieces [expr {$from - $edge}]
        set edge [expr {max($edge, $to)}]
      }
    }
    lappend pieces [expr {$x1 - $edge}]
    foreach length $pieces {
      if {$length > 0} {
        set area [expr {$area + $length * $row_height}]
        incr taps [expr {2 + int($length / (2 * $tap_distance))}]
      }
    }
  }
  return [list $area $taps]
}

# Outline
# The core is sized so that the cells after the scan swap, with taps, fill
# the start utilization of the rows that the macros and their halos leave.
# Those rows are counted on the macro layout itself, since the bank's halos
# overlap where its macros abut.
lassign $core_margin margin_bottom margin_top margin_left margin_right
set tap_area [master_area [find_master $tap_master]]
if {[llength $core_size] == 2} {
  lassign $core_size core_width core_height
  puts "outline: frozen at $core_width x $core_height um"
} else {
  # The bank fixes the least height: two macro rows, the strip above them
  # and the capture band below.
  set bank_least [snap_up [expr {$bank_height + $north_strip + $south_band_min + $macro_grid_y}] $row_height]
  set core_height $bank_least
  for {set pass 0} {$pass < 6} {incr pass} {
    set core_width [expr {$core_aspect * $core_height}]
    set core_box [list $margin_left $margin_bottom [expr {$margin_left + $core_width}] [expr {$margin_bottom + $core_height}]]
    lassign [free_rows [macro_layout $core_box] $core_box] row_area taps
    set cells [expr {$cell_area + $scan_growth + $taps * $tap_area}]
    set utilization [expr {$cells / $row_area}]
    set needed [expr {$cells / $start_utilization + $core_width * $core_height - $row_area}]
    set core_height [expr {max($bank_least, [snap_up [expr {sqrt($needed / $core_aspect)}] $row_height])}]
  }
  set core_width [expr {$core_aspect * $core_height}]
  puts [format "outline: cells %.1f um2, scan swap %.1f um2, about %.0f taps, %.1f um2 of rows" \
    $cell_area $scan_growth $taps $row_area]
  if {$core_height == $bank_least} {
    puts [format "outline: height held at %.2f um by the snapshot bank" $bank_least]
  }
}
set core_x0 $margin_left
set core_y0 $margin_bottom
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_x1 + $margin_right}]
set die_height [expr {$core_y1 + $margin_top}]
puts [format "outline: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

swap_scan_flops $block

# Macros
set core_box [list $core_x0 $core_y0 $core_x1 $core_y1]
set layout [macro_layout $core_box]
set bank_bottom [lindex $layout 0 2]
set south_band [expr {$bank_bottom - $core_y0}]
if {$south_band < $south_band_min} {
  error [format "snapshot bank leaves %.2f um below it, under %.2f um" $south_band $south_band_min]
}
foreach entry $layout {
  lassign $entry inst x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}
set stats_end [expr {[lindex $layout end 1] + [microns [$stats_master getWidth]]}]

# Taps and rows around the macros
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Hold buffer room
# A soft blockage along each macro's pin edge keeps the global placer out of
# the strip that hold repair at the SRAM inputs will need, about five
# buffers an input pin. Repair and legalization may still use it.
foreach inst [concat $snapshot_macros $stats_macros] {
  set master [$inst getMaster]
  set macro_inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr macro_inputs
    }
  }
  set height [microns [$master getHeight]]
  set strip [snap_up [expr {$macro_inputs * $hold_buffers_per_input * $buffer_area / ($height * $channel_density)}] $site_width]
  set box [$inst getBBox]
  set y0 [microns [$box yMin]]
  set y1 [microns [$box yMax]]
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {[microns [$box xMax]] + $macro_halo}]
    set x1 [expr {$x0 + $strip}]
  } else {
    set x1 [expr {[microns [$box xMin]] - $macro_halo}]
    set x0 [expr {$x1 - $strip}]
  }
  create_blockage -region [list $x0 $y0 $x1 $y1] -soft
}

# Pins
# South: the lanes in order from west to east, each group in the middle of
# its quarter of the edge with its forwarded clock at the centre.
set quarter [expr {$core_width / 4}]
foreach lane {0 1 2 3} {
  set group [list lane${lane}_rst_n]
  foreach bit {0 1 2 3 4 5} {
    lappend group "lane${lane}_data\[$bit\]"
  }
  lappend group fwd_clk$lane
  foreach bit {6 7 8 9 10 11} {
    lappend group "lane${lane}_data\[$bit\]"
  }
  lappend group lane${lane}_ovr
  place_pin_line $group $pin_layer_vertical [expr {$core_x0 + ($lane + 0.5) * $quarter}] 0 $lane_pin_pitch x
}

# North: the corrected samples in lane order from west to east
set group {}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend group "ddc_data\[$bit\]"
}
lappend group ddc_valid
set north_pitch [snap_down [expr {$core_width / [llength $group]}] 0.048]
set north_centre [expr {$core_x0 + $north_pitch * ([llength $group] - 1) / 2.0 + $north_pitch / 2}]
place_pin_line $group $pin_layer_vertical $north_centre $die_height $north_pitch x

# East: core_clk in the middle of the edge, the bus above and below it
set up [list core_rst_n hclk hresetn hsel hready "htrans\[0\]" "htrans\[1\]" hwrite]
foreach bit {0 1 2} {
  lappend up "hsize\[$bit\]"
}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend up "haddr\[$bit\]"
}
lappend up hreadyout hresp irq
for {set bit 0} {$bit < 16} {incr bit} {
  lappend up "hrdata\[$bit\]"
}
set down {}
for {set bit 16} {$bit < 32} {incr bit} {
  lappend down "hrdata\[$bit\]"
}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend down "hwdata\[$bit\]"
}
set middle [expr {$die_height / 2}]
set side [expr {max([llength $up], [llength $down])}]
set east_pitch [expr {min($east_pin_pitch, [snap_down [expr {($core_height / 2 - 1) / $side}] 0.048])}]
place_pin -pin_name core_clk -layer $pin_layer_horizontal -location [list $die_width $middle] -force_to_die_boundary
set step 0
foreach pin $up {
  incr step
  place_pin -pin_name $pin -layer $pin_layer_horizontal \
    -location [list $die_width [expr {$middle + $step * $east_pitch}]] -force_to_die_boundary
}
set step 0
foreach pin $down {
  incr step
  place_pin -pin_name $pin -layer $pin_layer_horizontal \
    -location [list $die_width [expr {$middle - $step * $east_pitch}]] -force_to_die_boundary
}

# West: scan and test, each chain's input beside its output. M6 passes over
# the snapshot bank, which fills most of this edge on the lower layers.
set group [list scan_en test_mode]
for {set chain 0} {$chain < 8} {incr chain} {
  lappend group "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_pin_line $group $pin_layer_west $middle 0 1.0 y

# Lane fences
# Each lane's 26 capture flops, found from the lane's data pins, are fenced
# right above those pins. The rest of the lane's capture unit (FIFO storage,
# write pointer, marker logic) is kept in a box just north of them.
foreach lane {0 1 2 3} {
  set capture {}
  set pin_x {}
  set ports [list lane${lane}_ovr]
  for {set bit 0} {$bit < 12} {incr bit} {
    lappend ports "lane${lane}_data\[$bit\]"
  }
  foreach port $ports {
    set bterm [$block findBTerm $port]
    lappend pin_x [microns [[$bterm getBBox] xCenter]]
    foreach inst [fanout_registers [$bterm getNet]] {
      if {[lsearch -exact $capture $inst] < 0} {
        lappend capture $inst
      }
    }
  }
  if {[llength $capture] != 26} {
    puts "warning: lane $lane has [llength $capture] capture flops, not 26"
  }
  set pin_x [lsort -real $pin_x]
  set x0 [snap_down [expr {[lindex $pin_x 0] - 1.0}] $site_width]
  set x1 [snap_up [expr {[lindex $pin_x end] + 1.0}] $site_width]
  set height [snap_up [expr {[cell_area_of $capture] / (($x1 - $x0) * $capture_density)}] $row_height]
  set capture_top [expr {$core_y0 + $height}]
  make_fence $block lane${lane}_capture EXCLUSIVE [list $x0 $core_y0 $x1 $capture_top] $capture

  set prefix [common_scope $capture]
  if {$prefix eq ""} {
    puts "warning: lane $lane capture flops share no module, so the FIFO is not kept near them"
    continue
  }
  set storage {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0 && [lsearch -exact $capture $inst] < 0} {
      lappend storage $inst
    }
  }
  set centre [expr {$core_x0 + ($lane + 0.5) * $quarter}]
  set x0 [snap_down [expr {$centre - $quarter / 2 + 1.0}] $site_width]
  set x1 [snap_up [expr {$centre + $quarter / 2 - 1.0}] $site_width]
  set height [snap_up [expr {[cell_area_of $storage] / (($x1 - $x0) * $fifo_density)}] $row_height]
  set top [expr {$capture_top + $height}]
  if {$x0 < $stats_end && $top > $bank_bottom - $macro_halo} {
    error [format "lane %d FIFO box reaches %.2f um, into the snapshot bank at %.2f um" $lane $top $bank_bottom]
  }
  make_fence $block lane${lane}_fifo INCLUSIVE [list $x0 $capture_top $x1 $top] $storage
  puts [format "lane %d: %d capture flops in %.1f um of rows, %d cells of %s in %.2f x %.2f um" \
    $lane [llength $capture] [expr {$capture_top - $core_y0}] [llength $storage] $prefix [expr {$x1 - $x0}] $height]
}

# Starting utilization
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set placed_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set placed_area [expr {$placed_area + [master_area [$inst getMaster]]}]
  }
}
set utilization [expr {$placed_area / $row_area}]
puts [format "starting utilization: %.2f%% (%.1f um2 of cells and taps over %.1f um2 of rows)" \
  [expr {100 * $utilization}] $placed_area $row_area]

save_stage floorplan
