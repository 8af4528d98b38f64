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

# Cells that a lane's data may pass on its way to the capture flops: buffers
# and the platform's delay cells (HB1 to HB4), each one input A and one
# output Y that does not invert
proc passed_kind {master} {
  if {[string match BUF* $master]} {
    return buffer
  }
  if {[string match HB* $master]} {
    return delay
  }
  return ""
}

# Capture pins that a net reaches: the walk goes through buffers and delay
# cells to the D pins of flops (cells with a CLK pin) and lists each cell it
# passes under its kind in the array that passed_name names. Any other cell,
# or a flop reached on another pin, stops it with an error that names the
# cell.
proc data_loads {net passed_name} {
  upvar 1 $passed_name cells_passed
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set cell_name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set kind [passed_kind $master]
    if {$kind ne ""} {
      lappend cells_passed($kind) "$cell_name $master"
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {[llength $next]} {
          lappend loads {*}[data_loads $next cells_passed]
        }
      }
    } elseif {[llength [get_pins -quiet -of_objects $cell -filter "name == CLK"]]} {
      set pin_name [get_property $pin name]
      if {$pin_name ne "D"} {
        error "capture flop $cell_name ($master) is reached on its $pin_name pin, not its D pin"
      }
      lappend loads $pin
    } else {
      error "capture path passes $cell_name ($master), neither a buffer nor a delay cell"
    }
  }
  return $loads
}

# A count and its noun, "1 buffer", "13 buffers"
proc count_of {count noun} {
  return "$count $noun[expr {$count == 1 ? "" : "s"}]"
}

foreach lane {0 1 2 3} {
  set clock fwd_clk$lane
  set clock_port [get_ports $clock]

  # Capture flops: every register that a lane data port drives, through its
  # input buffer and any further buffers and delay cells
  set captures {}
  array unset cells_passed
  array set cells_passed {buffer {} delay {}}
  set walk_error ""
  foreach port [get_ports "lane${lane}_data[*] lane${lane}_ovr"] {
    if {[catch {data_loads [get_nets -of_objects $port] cells_passed} pins]} {
      set walk_error $pins
      break
    }
    foreach pin $pins {
      lappend captures [list $port $pin]
    }
  }
  if {$walk_error ne ""} {
    puts "FAIL  lane $lane: $walk_error"
    incr failures
    continue
  }
  set delay_cells [lsort -unique $cells_passed(delay)]
  set line "INFO  lane $lane: capture paths pass [count_of [llength [lsort -unique $cells_passed(buffer)]] buffer]\
    and [count_of [llength $delay_cells] {delay cell}]"
  if {[llength $delay_cells]} {
    append line " ([join $delay_cells {, }])"
  }
  puts $line
  if {[llength $captures] != $capture_flops} {
    puts "FAIL  lane $lane: [llength $captures] capture flops found, expected $capture_flops"
    incr failures
    continue
  }

  # The timer gives every arrival, through whatever cells the data path and
  # the clock tree hold. An arrival it does not give stops the lane with a
  # FAIL line that names the pin.
  if {[catch {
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
  } message]} {
    puts "FAIL  lane $lane: $message"
    incr failures
  }
}

if {$failures} {
  puts "lane spread: $failures failures"
  exit 1
}
