# Abstract of the routed block for the top's floorplan and router

source flow/config.tcl
set_thread_count $thread_count
read_db $build_dir/backend/final.odb

# Every metal and implant layer in use is blocked over the whole die, so the
# top routes across the block on M8 and M9 alone and reaches only the pins.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_ABSTRACT)
