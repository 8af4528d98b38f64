# Routed block at one corner with its extracted wires and one mode's constraints

source flow/config.tcl
set_thread_count $thread_count
set corner $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
read_db $build_dir/backend/final.odb

# Timing views of this corner alone
# With both corners loaded, the fast model would take the slow corner's
# clock-to-output and hide hold misses at the top.
set lib_dir $platform_dir/lib/NLDM
set tag [string toupper $corner]
foreach flavor {RVT LVT SLVT} {
  foreach {group version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_$version
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}

# Extracted wires and constraints
# The kit's extraction rules hold one RC model, so the one SPEF serves both
# corners. It is read ahead of the SDC, so that the port budgets count from
# the routed clock arrival, and once more after it, because port loads set
# after a SPEF are timed wrongly until it is read again.
set spef_file $handoff_dir/$design.spef
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $spef_file
