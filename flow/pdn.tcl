# Power grid: rails on M1 and M2, straps on M5 to M7, M7 as the block's supply pins

source flow/setup.tcl
source flow/util.tcl
read_db $pnr_dir/floorplan.odb
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $grid_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $grid_rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $grid_m5 width] -spacing [dict get $grid_m5 spacing] \
  -pitch [dict get $grid_m5 pitch] -offset [dict get $grid_m5 offset]
add_pdn_stripe -grid core -layer M6 -width [dict get $grid_m6 width] -spacing [dict get $grid_m6 spacing] \
  -pitch [dict get $grid_m6 pitch] -offset [dict get $grid_m6 offset]
add_pdn_stripe -grid core -layer M7 -width [dict get $grid_m7 width] -spacing [dict get $grid_m7 spacing] \
  -pitch [dict get $grid_m7 pitch] -offset [dict get $grid_m7 offset]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cuts between M6 and M7 at the default pitch stand closer than the V6
# spacing rule allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $grid_m6_m7_cut_pitch

# SRAMs
# The core's M5 straps pass over every macro and take its M4 supply pins.
define_pdn_grid -name sram -macro -cells [join $macro_masters |] -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Every macro's M4 supply pins must be reached by vias of both nets
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_vias [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ne "M4"} {
        continue
      }
      foreach inst $macros {
        set bbox [$inst getBBox]
        if {[$box xCenter] > [$bbox xMin] && [$box xCenter] < [$bbox xMax] &&
            [$box yCenter] > [$bbox yMin] && [$box yCenter] < [$bbox yMax]} {
          dict incr macro_vias "[$inst getName] $net_name"
        }
      }
    }
  }
}
foreach inst $macros {
  foreach net_name {VDD VSS} {
    set count [expr {[dict exists $macro_vias "[$inst getName] $net_name"] ? [dict get $macro_vias "[$inst getName] $net_name"] : 0}]
    if {$count == 0} {
      error "[$inst getName] has no $net_name via on its M4 pins"
    }
    puts "grid: [$inst getName] $net_name $count vias on M4"
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
