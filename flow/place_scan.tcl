# First global placement, then the scan chains stitched by location

source flow/setup.tcl
source flow/util.tcl
source flow/scan.tcl
load_stage pdn
set block [ord::get_db_block]

set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers_signal -clock $routing_layers_clock
global_placement -density $place_density

stitch_scan_chains $block $pnr_dir/scan_chains.txt

# The lockup latches are new since the power grid
global_connect

set cells_legalized 0
source flow/checks.tcl

save_stage place_scan
