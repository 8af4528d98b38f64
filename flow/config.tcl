# Flow settings by stage

# Design and inputs
set design tiadc_corrector
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set netlist_file [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/synth/$design.v"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/${design}_func.sdc"}]
set pnr_dir $build_dir/pnr
set place_dir $build_dir/place
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

# Libraries
set threshold_flavors {R L SL}
set macro_masters {fakeram_256x64 fakeram7_128x64}

# Floorplan
# Core width and height in um, frozen with the RTL. Empty, the outline is
# sized from the netlist at the start utilization, which gave these figures.
set core_size {205.74 102.87}
set start_utilization 0.56
set core_aspect 2.0
# Die margins of 1.08 um (four rows) at the long edges and 2.16 um at the
# short ones keep the die 2:1 as well as the core.
set core_margin {1.08 1.08 2.16 2.16}
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo 1.08
# The statistics macros stand apart by one macro grid step: abutted, the
# upper one's lowest M4 pin lies 48 nm from the lower one's M4 obstruction,
# which the router cannot clear.
set stats_gap 2.16
set north_strip 4.32
set south_band_min 8.0
set hold_buffers_per_input 5
set channel_density 0.5
set capture_density 0.5
set fifo_density 0.6

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_layer_west M6
set lane_pin_pitch 0.864
set east_pin_pitch 0.96

# Power grid
# M5 straps every 5.4 um cross each 16.72 um macro three times a net, which
# is how the macros' M4 supply pins are reached. M7 carries the supply pins.
set grid_rail_width 0.018
set grid_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set grid_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set grid_m7 {width 0.544 spacing 0.32 pitch 10.8 offset 2.0}
set grid_m6_m7_cut_pitch 0.078

# Scan
set scan_chain_count 8
set scan_enable_port scan_en
set lockup_master DLLx1_ASAP7_75t_R
set scan_exclude_patterns {*reset_sync* *rst_sync*}
set scan_strip_width 12.0

# Placement
set routing_layers_signal M2-M7
set routing_layers_clock M4-M7
set place_density 0.62
# Setup repair aims 60 ps past zero at placement (ps), which leaves room for
# the clock tree and the routed wires. Repair may swap cells to SLVT only up
# to the specification's share of the cells.
set setup_margin 60.0
set slvt_share_limit 35.0
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DLL* DHL*}

# Clock trees and routing
# The layout tool's own options that keep hold repair to the ends under the
# margin, instead of padding the ends that meet it too; the tool layer sets
# them.
set hold_repair_options [expr {[info exists ::env(HOLD_REPAIR_OPTIONS)] ? $::env(HOLD_REPAIR_OPTIONS) : {}}]

# Strong LVT buffers and M5 wire values keep the core_clk tree, from the east
# pin to the snapshot bank at the west edge, under the insertion limit. The
# skew bound leaves part of the 80 ps for routing. It also holds each lane's
# tree, whose 26 capture flops take their data straight from the pins, well
# inside the 50 ps lane spread.
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set tree_skew 40.0
set macro_clock_buffer BUFx12f_ASAP7_75t_L
# core_clk insertion delay and skew at SS that the routed tree must meet
set clock_insertion_limit 350.0
set clock_skew_limit 80.0
# Cells that hold repair may use beside the buffers
set hold_delay_cells {}

# Settings of a release laid out anew
# Such a release changes settings above, in a file of its own that
# LAYOUT_SETTINGS names.
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}
