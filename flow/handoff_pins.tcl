# Pin order of the routed block, from its DEF, one line a signal pin

lassign $argv def_file pins_file

set channel [open $def_file]
set design {}
set units {}
set die {}
set pins {}
set inside 0
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*DESIGN\s+(\S+)\s*;} $line -> design]} {
  } elseif {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units]} {
  } elseif {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
    set die [list $x0 $y0 $x1 $y1]
  } elseif {[regexp {^\s*PINS\s+\d+} $line]} {
    set inside 1
  } elseif {[regexp {^\s*END\s+PINS} $line]} {
    break
  } elseif {$inside && [regexp {^\s*-\s+(\S+)\s} $line -> name]} {
    dict set pins $name {}
    regexp {\+\s+DIRECTION\s+(\w+)} $line -> direction
    dict set pins $name direction [string tolower $direction]
    dict set pins $name use [expr {[regexp {\+\s+USE\s+(\w+)} $line -> use] ? $use : "SIGNAL"}]
  } elseif {$inside && [regexp {\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> layer sx0 sy0 sx1 sy1]} {
    if {![dict exists $pins $name layer]} {
      dict set pins $name layer $layer
      dict set pins $name shape [list $sx0 $sy0 $sx1 $sy1]
    }
  } elseif {$inside && [regexp {\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)} $line -> x y orientation]} {
    dict set pins $name origin [list $x $y $orientation]
  }
}
close $channel
if {$design eq "" || $units eq "" || [llength $die] != 4 || [dict size $pins] == 0} {
  error "$def_file: no design, units, die area or pins"
}

# Edge and offset of each signal pin
# The offset is the centre of the pin shape along its edge, from the west
# end of the north and south edges and from the south end of the east and
# west ones. The supplies are the M7 straps across the die and have no place
# in the order.
lassign $die x0 y0 x1 y1
set rows {}
dict for {name pin} $pins {
  if {[dict get $pin use] in {POWER GROUND}} {
    continue
  }
  lassign [dict get $pin origin] x y orientation
  if {$orientation ne "N"} {
    error "pin $name has orientation $orientation"
  }
  lassign [dict get $pin shape] sx0 sy0 sx1 sy1
  set cx [expr {$x + ($sx0 + $sx1) / 2.0}]
  set cy [expr {$y + ($sy0 + $sy1) / 2.0}]
  set gaps [dict create south [expr {$cy - $y0}] north [expr {$y1 - $cy}] west [expr {$cx - $x0}] east [expr {$x1 - $cx}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
  set offset [expr {$edge in {south north} ? $cx - $x0 : $cy - $y0}]
  lappend rows [list $name [dict get $pin direction] $edge [dict get $pin layer] [expr {double($offset) / $units}]]
}

# South, east, north and west, each in the order of its offset
set ordered {}
foreach edge {south east north west} {
  set edge_rows [lsearch -all -inline -exact -index 2 $rows $edge]
  lappend ordered {*}[lsort -real -index 4 $edge_rows]
}

set channel [open $pins_file w]
puts $channel "# Pins of the routed $design, written by make handoff from its DEF"
puts $channel "# Offsets in um along the edge, from its west or south end"
puts $channel [format "# %-15s %-9s %-6s %-5s %s" pin direction edge layer offset]
foreach row $ordered {
  lassign $row name direction edge layer offset
  puts $channel [format "%-17s %-9s %-6s %-5s %8.3f" $name $direction $edge $layer $offset]
}
close $channel
puts "handoff pins: [llength $ordered] signal pins, [dict size $pins] in the DEF"
