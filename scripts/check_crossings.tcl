source [file join [file dirname [file normalize [info script]]] check_common.tcl]

set block [read_check_database $::env(CHECK_DATABASE) rtr_slice]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set step [expr {round(10.0 * $dbu)}]
set limit 0.5

# central region
foreach name {u_port_xpos u_port_ypos} {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    error "no partition $name to bound the centre"
  }
  set partition($name) [$inst getBBox]
}
set center_left [$partition(u_port_xpos) xMax]
set center_right [$partition(u_port_ypos) xMin]
set cuts {}
for {set x [expr {$center_left + $step}]} {$x < $center_right} {incr x $step} {
  lappend cuts $x
}
if {[llength $cuts] == 0} {
  error "the centre from [expr {double($center_left) / $dbu}] to [expr {double($center_right) / $dbu}] um holds no cut"
}

# clock nets
# Each clock port's net is followed through combinational cells and the clock
# input of each clock gate, up to the first register or macro, so that the
# gated and muxed clocks are left out as well as the trunks.
proc clock_pin {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return $mterm
    }
  }
  return ""
}

set pending {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && ([$bterm getSigType] eq "CLOCK" || [regexp {(^|_)clk$} [$bterm getName]])} {
    lappend pending [$bterm getNet]
  }
}
if {[llength $pending] == 0} {
  error "no clock ports"
}
set clock_nets [dict create]
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {$net eq "NULL" || [dict exists $clock_nets $net]} {
    continue
  }
  dict set clock_nets $net 1
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set clock [clock_pin $master]
    if {$clock ne "" && !([string match ICG* [$master getName]] && [$iterm getMTerm] eq $clock)} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[[$output getMTerm] getIoType] eq "OUTPUT"} {
        lappend pending [$output getNet]
      }
    }
  }
}

# signal nets as spans of their pins' bounding box
set spans {}
set left_out {power 0 clock 0 local 0}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    dict incr left_out power
    continue
  }
  if {[$net getSigType] eq "CLOCK" || [dict exists $clock_nets $net]} {
    dict incr left_out clock
    continue
  }
  set low ""
  set high ""
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$low eq "" || $x < $low} { set low $x }
    if {$high eq "" || $x > $high} { set high $x }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$low eq "" || $x < $low} { set low $x }
    if {$high eq "" || $x > $high} { set high $x }
  }
  if {$low eq "" || $high <= $center_left || $low >= $center_right} {
    dict incr left_out local
    continue
  }
  lappend spans [list $low $high]
}
if {[dict get $left_out clock] == 0} {
  error "no clock net found from the clock ports"
}

# blockages of each horizontal layer
# A strap or an obstruction blocks every track whose wire, at the layer's
# width and least spacing, would reach it. Vias of the grid are not counted.
set layers {M2 M4 M6}
foreach name $layers {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "the technology has no $name"
  }
  if {[$layer getDirection] ne "HORIZONTAL"} {
    error "$name is not a horizontal layer"
  }
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "the block has no $name tracks"
  }
  set tracks($name) [lmap y [$grid getGridY] {
    if {$y < [$core yMin] || $y > [$core yMax]} continue
    set y
  }]
  if {[llength $tracks($name)] == 0} {
    error "no $name track lies in the core"
  }
  set reach($name) [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set blockers($name) {}
}
proc add_blocker {layer_name box} {
  global blockers reach
  if {![info exists blockers($layer_name)]} {
    return
  }
  lappend blockers($layer_name) [list [$box xMin] [$box xMax] [expr {[$box yMin] - $reach($layer_name)}] [expr {[$box yMax] + $reach($layer_name)}]]
}

set straps 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      add_blocker [[$box getTechLayer] getName] $box
      incr straps
    }
  }
}
if {$straps == 0} {
  error "no supply straps; the grid must be built before the count"
}

set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  incr macros
  set transform [$inst getTransform]
  set shapes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend shapes {*}[$mpin getGeometry]
    }
  }
  foreach shape $shapes {
    if {[$shape isVia]} {
      continue
    }
    set rect [$shape getBox]
    $transform apply $rect
    add_blocker [[$shape getTechLayer] getName] $rect
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne "NULL"} {
    add_blocker [[$box getTechLayer] getName] $box
  }
}

# tracks left free at one abscissa, by a sweep over the merged blockages
proc free_tracks {layer_name x} {
  global blockers tracks
  set intervals [lsort -integer -index 0 [lmap blocker $blockers($layer_name) {
    lassign $blocker x0 x1 y0 y1
    if {$x < $x0 || $x > $x1} continue
    list $y0 $y1
  }]]
  set free 0
  set index 0
  set count [llength $intervals]
  set reach_to ""
  foreach y $tracks($layer_name) {
    while {$index < $count && [lindex $intervals $index 0] < $y} {
      set top [lindex $intervals $index 1]
      if {$reach_to eq "" || $top > $reach_to} {
        set reach_to $top
      }
      incr index
    }
    if {$reach_to eq "" || $y >= $reach_to} {
      incr free
    }
  }
  return $free
}

# table
set table [format "%8s %8s %7s %7s %7s %7s %6s" x_um nets M2 M4 M6 tracks ratio]
set rows {}
set worst 0.0
set worst_x ""
foreach x $cuts {
  set nets 0
  foreach span $spans {
    if {[lindex $span 0] < $x && [lindex $span 1] > $x} {
      incr nets
    }
  }
  set total 0
  set free {}
  foreach name $layers {
    set count [free_tracks $name $x]
    lappend free $count
    incr total $count
  }
  if {$total == 0} {
    error "no free horizontal track at x = [expr {double($x) / $dbu}] um"
  }
  set ratio [expr {double($nets) / $total}]
  lappend rows [format "%8.1f %8d %7d %7d %7d %7d %6.3f" [expr {double($x) / $dbu}] $nets {*}$free $total $ratio]
  if {$ratio > $worst} {
    set worst $ratio
    set worst_x $x
  }
}
if {$worst == 0.0} {
  error "no signal net crosses any cut of the centre"
}
puts "centre [format %.3f [expr {double($center_left) / $dbu}]] to [format %.3f [expr {double($center_right) / $dbu}]] um, [llength $cuts] cuts every [expr {$step / $dbu}] um"
puts "nets by the bounding box of their pins: [llength $spans] reach the centre; left out [dict get $left_out power] supply, [dict get $left_out clock] clock and [dict get $left_out local] outside the centre"
puts "free tracks after [llength $blockers(M2)] M2, [llength $blockers(M4)] M4 and [llength $blockers(M6)] M6 straps and obstructions of $macros macros"
puts $table
foreach row $rows {
  puts $row
}
if {[info exists ::env(CHECK_TABLE)]} {
  set file [open $::env(CHECK_TABLE) w]
  puts $file $table
  puts $file [join $rows "\n"]
  close $file
}

set over [llength [lmap row $rows {
  if {[lindex $row end] <= $limit} continue
  set row
}]]
set result [format "rtr_slice: worst cut at %.1f um, crossing nets %.3f of the free horizontal tracks against at most %.1f" \
  [expr {double($worst_x) / $dbu}] $worst $limit]
if {$over} {
  puts "FAULT: $result, $over of [llength $rows] cuts over"
  exit 1
}
puts "pass: $result"
