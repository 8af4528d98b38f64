# Lane skew: spread of data arrival minus clock arrival over each lane's capture flops

source flow/setup.tcl

# Layout, constraints on the built trees, extracted wires
set check_def $::env(CHECK_DEF)
if {![file exists $check_def]} {
  error "no layout $check_def"
}
read_def $check_def
set ::clock_tree_built 1
read_sdc $sdc_file
read_wire_values
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(CHECK_SPEF)
  }
} else {
  puts "no SPEF given: wires estimated from the placement"
  estimate_parasitics -placement
}
set failures 0

set spread_limit 50.0
set capture_flops 26

# Arrival at a pin for one clock edge tag ("fwd_clk0 ^"), one transition
# (r or f, or both) and one side (early or late)
proc arrival {scene pin tag transitions side} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  foreach line [split $text "\n"] {
    if {![string match "($tag)*" $line]} {
      continue
    }
    set times {}
    foreach {transition window} [lrange $line 2 end] {
      if {$transition ni $transitions || [string match *---* $window]} {
        continue
      }
      lassign [split $window :] early late
      lappend times [set $side]
    }
    if {[llength $times]} {
      return [expr {$side eq "early" ? [tcl::mathfunc::min {*}$times] : [tcl::mathfunc::max {*}$times]}]
    }
  }
  error "no arrival of ($tag) at [get_full_name $pin]"
}

proc data_loads {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match BUF* [get_property $cell ref_name]]} {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      lappend loads {*}[data_loads [get_nets -of_objects $output]]
    } else {
      lappend loads $pin
    }
  }
  return $loads
}

foreach lane {0 1 2 3} {
  set clock fwd_clk$lane
  set clock_port [get_ports $clock]

  # Capture flops: every register that a lane data port drives, through its
  # input buffer
  set captures {}
  foreach port [get_ports "lane${lane}_data[*] lane${lane}_ovr"] {
    foreach pin [data_loads [get_nets -of_objects $port]] {
      lappend captures [list $port $pin]
    }
  }
  if {[llength $captures] != $capture_flops} {
    puts "FAIL  lane $lane: [llength $captures] capture flops found, expected $capture_flops"
    incr failures
    continue
  }

  foreach scene {slow fast} {
    set spread 0.0
    set low {}
    set high {}
    foreach side {early late} {
      set values {}
      foreach capture $captures {
        lassign $capture port data_pin
        set flop [get_cells -of_objects $data_pin]
        set clock_pin [get_pins -of_objects $flop -filter "name == CLK"]
        # Falling-edge flops capture on the falling clock edge
        if {[string match SDFL* [get_property $flop ref_name]] || [string match DFFL* [get_property $flop ref_name]]} {
          set edge "$clock v"
          set transition f
        } else {
          set edge "$clock ^"
          set transition r
        }
        set data_delay [expr {[arrival $scene $data_pin "$clock ^" {r f} $side] - [arrival $scene $port "$clock ^" {r f} $side]}]
        set clock_latency [expr {[arrival $scene $clock_pin $edge $transition $side] - [arrival $scene $clock_port $edge $transition $side]}]
        lappend values [expr {$data_delay - $clock_latency}]
      }
      set side_low [tcl::mathfunc::min {*}$values]
      set side_high [tcl::mathfunc::max {*}$values]
      if {$side_high - $side_low >= $spread} {
        set spread [expr {$side_high - $side_low}]
        set low $side_low
        set high $side_high
      }
    }
    set passed [expr {$spread <= $spread_limit}]
    if {!$passed} {
      incr failures
    }
    puts [format "%s  lane %d %-4s spread %5.1f ps (data minus clock %.1f to %.1f ps over %d flops), limit %.0f ps" \
      [expr {$passed ? "PASS" : "FAIL"}] $lane $scene $spread $low $high [llength $captures] $spread_limit]
  }
}

if {$failures} {
  puts "lane spread: $failures failures"
  exit 1
}
