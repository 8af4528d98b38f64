# Final utilization, and fill in every row

source flow/setup.tcl

set check_def $::env(CHECK_DEF)
if {![file exists $check_def]} {
  error "no layout $check_def"
}
read_def $check_def
set block [ord::get_db_block]
set square_microns [expr {double([[ord::get_db_tech] getDbUnitsPerMicron]) ** 2}]

# Cells and taps over the rows, as at the start, with the fillers apart
set cell_area 0
set filler_area 0
set covered {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set area [expr {[$box dx] * [$box dy]}]
  if {[$master isFiller]} {
    incr filler_area $area
  } else {
    incr cell_area $area
  }
  dict incr covered [$box yMin] [$box dx]
}
set row_area 0
set row_length {}
foreach row [$block getRows] {
  set box [$row getBBox]
  incr row_area [expr {[$box dx] * [$box dy]}]
  dict incr row_length [$box yMin] [$box dx]
}
if {$row_area == 0 || $cell_area == 0} {
  error "no rows or no cells in $check_def"
}

set open_rows 0
dict for {y length} $row_length {
  if {![dict exists $covered $y] || [dict get $covered $y] < $length} {
    incr open_rows
  }
}

set utilization [expr {100.0 * $cell_area / $row_area}]
set filled [expr {100.0 * ($cell_area + $filler_area) / $row_area}]
puts [format "INFO  final utilization %.2f%% (%.1f of %.1f um2 of rows, taps included)" $utilization \
  [expr {$cell_area / $square_microns}] [expr {$row_area / $square_microns}]]
set passed [expr {$open_rows == 0}]
puts [format "%s  fill: %.2f%% of the row area covered, %d of %d rows with open sites" \
  [expr {$passed ? "PASS" : "FAIL"}] $filled $open_rows [dict size $row_length]]
if {!$passed} {
  exit 1
}
