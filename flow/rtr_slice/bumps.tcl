# bump map
# Supply bumps stand in rows about 43.2 um apart across the whole slice, on
# every pair of M9 straps. VDD and VSS alternate along a row and each row
# starts one column over from the last, so that bumps of one rail are 43.2 um
# apart in a row and 48.3 um apart between rows. A bump lands where an M9
# strap of its net crosses an M8 strap of the same net, since the grid has
# nodes only at the vias there, and rows therefore move by up to half an M8
# pitch from their nominal height.
set bump_row_pitch 43.2

# centre lines of a net's straps on one layer, across their direction, in um
proc strap_centers {net_name layer_name} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no supply net $net_name"
  }
  set centers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      if {[[$box getTechLayer] getDirection] eq "VERTICAL"} {
        lappend centers [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      } else {
        lappend centers [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      }
    }
  }
  return [lsort -real -unique $centers]
}

proc nearest {values target} {
  set best [lindex $values 0]
  foreach value $values {
    if {abs($value - $target) < abs($best - $target)} {
      set best $value
    }
  }
  return $best
}

# bumps as {net x y} in um
proc bump_sites {} {
  global bump_row_pitch
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set height [expr {double([$die dy]) / $dbu}]
  set middle [expr {double([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
  foreach net {VDD VSS} {
    set columns($net) [strap_centers $net M9]
    set rails($net) [strap_centers $net M8]
    if {[llength $columns($net)] == 0 || [llength $rails($net)] == 0} {
      error "$net has no M8 or M9 straps to carry bumps"
    }
  }
  set column_count [expr {min([llength $columns(VDD)], [llength $columns(VSS)])}]
  set row_count [expr {max(1, round($height / $bump_row_pitch))}]
  set sites {}
  for {set row 0} {$row < $row_count} {incr row} {
    set nominal [expr {$middle + ($row - ($row_count - 1) / 2.0) * $bump_row_pitch}]
    for {set column 0} {$column < $column_count} {incr column} {
      set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
      lappend sites [list $net [lindex $columns($net) $column] [nearest $rails($net) $nominal]]
    }
  }
  return $sites
}

# source file of analyze_power_grid for one net: x, y, size and volts a line
proc write_bump_sources {net_name path size volts} {
  set file [open $path w]
  foreach site [bump_sites] {
    lassign $site net x y
    if {$net eq $net_name} {
      puts $file [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
    }
  }
  close $file
}
