# Liberty timing model of the routed block, one corner a session

source flow/handoff_session.tcl

# Slack at this corner, with no driving cells
foreach side {max min} {
  set worst {}
  foreach path [find_timing_paths -path_delay $side] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  puts [format "handoff %s: worst %s slack %.1f ps, %s to %s" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
    [get_property $worst slack] [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

write_timing_model -library_name ${design}_$corner $::env(HANDOFF_MODEL)
