source [file join [file dirname [file normalize [info script]]] check_common.tcl]

set level $::env(CHECK_LEVEL)
set limit $::env(CHECK_SLVT_PCT)
set block [read_check_database $::env(CHECK_DATABASE) $level]
set dbu [$block getDefUnits]

# cells by threshold
set counts {R 0 L 0 SL 0}
set areas {R 0.0 L 0.0 SL 0.0}
set left_out {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![standard_cell $master]} {
    dict incr left_out [cell_kind $master]
    continue
  }
  if {![regexp {_(R|L|SL)$} [$master getName] -> threshold]} {
    error "[$inst getName] is a [$master getName], which has no threshold suffix"
  }
  dict incr counts $threshold
  dict set areas $threshold [expr {[dict get $areas $threshold] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  error "$level has no standard cells to count"
}
set total_area [tcl::mathop::+ {*}[dict values $areas]]

puts [format "%-10s %8s %7s %11s %7s" threshold cells share "area um2" share]
foreach {threshold name} {R RVT L LVT SL SLVT} {
  set count [dict get $counts $threshold]
  set area [dict get $areas $threshold]
  puts [format "%-10s %8d %6.1f%% %11.1f %6.1f%%" $name $count [expr {100.0 * $count / $total}] $area [expr {100.0 * $area / $total_area}]]
}
puts [format "%-10s %8d %7s %11.1f" all $total "" $total_area]
puts "left out: [join [lmap {kind count} $left_out {string cat "$count $kind"}] {, }]"

set share [expr {100.0 * [dict get $counts SL] / $total}]
set result [format "%s: SLVT %d of %d standard cells, %.2f%% against at most %s%%" $level [dict get $counts SL] $total $share $limit]
if {$share > $limit} {
  puts "FAULT: $result"
  exit 1
}
puts "pass: $result"
