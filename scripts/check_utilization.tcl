source [file join [file dirname [file normalize [info script]]] check_common.tcl]

set level $::env(CHECK_LEVEL)
set target $::env(CHECK_UTILIZATION_PCT)
set block [read_check_database $::env(CHECK_DATABASE) $level]
set dbu [$block getDefUnits]

# cell area
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[standard_cell $master]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    incr cells
  }
}
set cell_area [expr {$cell_area / $dbu / $dbu}]

# areas that take rows away
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set hard {}
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
    lappend soft [$blockage getBBox]
  } else {
    lappend hard [$blockage getBBox]
  }
}

# length of a row that a set of boxes leaves free, in dbu
proc free_length {row_box boxes} {
  set spans {}
  foreach box $boxes {
    if {[$box yMin] >= [$row_box yMax] || [$box yMax] <= [$row_box yMin]} {
      continue
    }
    set from [expr {max([$box xMin], [$row_box xMin])}]
    set to [expr {min([$box xMax], [$row_box xMax])}]
    if {$to > $from} {
      lappend spans [list $from $to]
    }
  }
  set covered 0
  set end [$row_box xMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span from to
    set from [expr {max($from, $end)}]
    if {$to > $from} {
      incr covered [expr {$to - $from}]
      set end $to
    }
  }
  return [expr {[$row_box dx] - $covered}]
}

set rows [$block getRows]
if {[llength $rows] == 0} {
  error "$level has no rows"
}
set all_rows 0.0
set free_rows 0.0
set open_rows 0.0
foreach row $rows {
  set box [$row getBBox]
  set height [expr {double([$box dy]) / $dbu / $dbu}]
  set all_rows [expr {$all_rows + [$box dx] * $height}]
  set free_rows [expr {$free_rows + [free_length $box [concat $macros $hard]] * $height}]
  set open_rows [expr {$open_rows + [free_length $box [concat $macros $hard $soft]] * $height}]
}
if {$free_rows <= 0 || $cells == 0} {
  error "$level has $cells standard cells on $free_rows um2 of free rows"
}

puts [format "%-42s %10.1f um2" "standard cells ($cells)" $cell_area]
puts [format "%-42s %10.1f um2" "rows" $all_rows]
puts [format "%-42s %10.1f um2" "rows clear of macros and hard blockages" $free_rows]
puts [format "%-42s %10.1f um2" "rows also clear of soft blockages" $open_rows]
if {$open_rows > 0} {
  puts [format "utilization on rows clear of soft blockages %.1f%%" [expr {100 * $cell_area / $open_rows}]]
}
puts [format "result: %s: utilization %.1f%% (%.1f um2 of cells on %.1f um2 of rows), starting target %s%%" \
  $level [expr {100 * $cell_area / $free_rows}] $cell_area $free_rows $target]
