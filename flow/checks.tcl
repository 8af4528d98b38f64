# Integrity checks of a placed stage, sourced at its end

set block [ord::get_db_block]
set check_failures {}

# Constraints that match nothing
# The timer only warns when a query in the constraints finds no object, and
# the command then does nothing. The constraints are read once more here with
# the messages captured, and every warning of that read counts.
tee -quiet -variable sdc_messages [list read_sdc $sdc_file]
set sdc_warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) [^\n]*} $sdc_messages]
foreach message [lrange $sdc_warnings 0 9] {
  puts "constraints: $message"
}
if {[llength $sdc_warnings] > 0} {
  lappend check_failures "[llength $sdc_warnings] warnings while reading $sdc_file"
}

# Unconstrained endpoints
# An end that only a set_max_delay from an unclocked port reaches, such as a
# reset into its synchronizer, is listed by check_setup but has a required
# time, so it counts only if no constrained path reaches it.
tee -quiet -variable setup_messages {check_setup -verbose -unconstrained_endpoints}
set reported 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $setup_messages -> reported
set listed 0
set unconstrained {}
foreach line [split $setup_messages "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  incr listed
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet $name]
  }
  if {[llength $pins] == 0 || [llength [find_timing_paths -path_delay max -to $pins]] == 0} {
    lappend unconstrained $name
  }
}
foreach name [lrange $unconstrained 0 9] {
  puts "unconstrained endpoint: $name"
}
if {[llength $unconstrained] > 0} {
  lappend check_failures "[llength $unconstrained] unconstrained endpoints"
}
if {$listed != $reported} {
  lappend check_failures "check_setup counts $reported unconstrained endpoints but lists $listed"
}

# Macros
# Every macro must be fixed, inside the core, with its origin on the site and
# row grid, and clear of every other macro. check_placement adds the
# standard cells once they are legalized.
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
lassign [$row getOrigin] grid_x grid_y
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
set macro_faults {}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend macro_faults "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "$name lies outside the core"
  }
  if {([$box xMin] - $grid_x) % $site_width != 0 || ([$box yMin] - $grid_y) % $row_height != 0} {
    lappend macro_faults "$name is off the site and row grid"
  }
}
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend macro_faults "[$first getName] overlaps [$second getName]"
    }
  }
}
foreach fault $macro_faults {
  puts "macro: $fault"
}
if {[llength $macros] != 10} {
  lappend check_failures "expected 10 macros, found [llength $macros]"
}
if {[llength $macro_faults] > 0} {
  lappend check_failures "[llength $macro_faults] macro faults"
}
if {$cells_legalized && [catch {check_placement -verbose} message]} {
  lappend check_failures "placement: $message"
}

# Supplies
# Cells that a stage adds after the power grid, such as lockup latches, get
# their supply pins only from global_connect, so every pin is checked here.
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach pin [lrange $open_supplies 0 9] {
  puts "supply pin not connected: $pin"
}
if {[llength $open_supplies] > 0} {
  lappend check_failures "[llength $open_supplies] supply pins not connected"
}
# Before legalization the cells are off their rails, so only the grid's own
# shapes can be checked.
set grid_options [expr {$cells_legalized ? {} : {-floorplanning}}]
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply {*}$grid_options} message]} {
    lappend check_failures "power grid of $supply: $message"
  }
}

if {[llength $check_failures] > 0} {
  error "flow checks failed: [join $check_failures {; }]"
}
puts "flow checks: constraints, endpoints, [llength $macros] macros and supplies clean"
