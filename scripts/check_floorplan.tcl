set faults {}

proc fault {text} {
  global faults
  lappend faults $text
  puts "FAULT: $text"
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

# design
set level $::env(CHECK_LEVEL)
set stage $::env(CHECK_STAGE)
if {$level ni {rtr_port rtr_slice} || $stage ni {floorplan place}} {
  error "unknown level $level or stage $stage"
}
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "the database holds [$block getName], not $level"
}
set die [$block getDieArea]
set core [$block getCoreArea]
set tech [ord::get_db_tech]

proc layer_level {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

proc pin_box {bterm} {
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    return ""
  }
  return [lindex [[lindex $bpins 0] getBoxes] 0]
}

# edge of the die that a pin stands on
proc pin_edge {bterm} {
  global die
  set box [pin_box $bterm]
  if {$box eq ""} {
    return none
  }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

proc pin_center {bterm} {
  set box [pin_box $bterm]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc standard_cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {$area / pow([[ord::get_db_block] getDefUnits], 2)}]
}

# area of the rows between two abscissas, in um2
proc rows_area {left right} {
  set area 0
  set dbu [[ord::get_db_block] getDefUnits]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set from [expr {max([$box xMin], $left * $dbu)}]
    set to [expr {min([$box xMax], $right * $dbu)}]
    if {$to > $from} {
      set area [expr {$area + double($to - $from) * [$box dy] / $dbu / $dbu}]
    }
  }
  return $area
}

# every port placed, on a signal layer the level may use
set top_layer [expr {$level eq "rtr_port" ? "M6" : "M7"}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [pin_box $bterm]
  if {$box eq ""} {
    fault "port $name is not placed"
    continue
  }
  set layer [[$box getTechLayer] getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set want [expr {$level eq "rtr_port" ? "M6" : "M9"}]
    if {$layer ne $want} {
      fault "supply pin $name is on $layer, not $want"
    }
  } elseif {[layer_level $layer] > [layer_level $top_layer]} {
    fault "port $name is on $layer, above $top_layer"
  }
}

# routing layers
if {[$block getMaxRoutingLayer] != [layer_level $top_layer]} {
  fault "signals may route up to level [$block getMaxRoutingLayer], not $top_layer"
}
if {[$block getMaxLayerForClock] > [layer_level $top_layer]} {
  fault "clocks may route up to level [$block getMaxLayerForClock], above $top_layer"
}

# rows
# Rows beside a macro must be at least 14 um long, because shorter ones get
# no tap.
foreach row [$block getRows] {
  if {[um [[$row getBBox] dx]] < 14.0} {
    fault "row [$row getName] is [format %.2f [um [[$row getBBox] dx]]] um long"
  }
}

# macros
# Only the manufacturing grid holds a macro's origin, since the banks stand
# up to half an M4 pitch off the rows so that their pins meet the tracks.
if {![$tech hasManufacturingGrid] || [$tech getManufacturingGrid] <= 0} {
  error "the technology gives no manufacturing grid"
}
set manufacturing_grid [$tech getManufacturingGrid]
set pin_layer [$tech findLayer M4]
if {$pin_layer eq "NULL"} {
  error "the technology has no M4"
}
set track_grid [$block findTrackGrid $pin_layer]
if {$track_grid eq "NULL"} {
  error "the block has no M4 tracks"
}
set horizontal [expr {[$pin_layer getDirection] eq "HORIZONTAL"}]
set tracks [expr {$horizontal ? [$track_grid getGridY] : [$track_grid getGridX]}]
if {[llength $tracks] == 0} {
  error "the M4 track grid is empty"
}
# twice each track's position, so that a pin's centre stays whole
foreach track $tracks {
  set on_track([expr {2 * $track}]) 1
}

set macros 0
set pins_checked 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  incr macros
  set name [$inst getName]
  set box [$inst getBBox]
  foreach edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$edge % $manufacturing_grid} {
      fault "$name is off the manufacturing grid of [um $manufacturing_grid] um"
      break
    }
  }
  set transform [$inst getTransform]
  set off_track {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $pin_layer} {
          continue
        }
        set rect [$shape getBox]
        $transform apply $rect
        set center [expr {$horizontal ? [$rect yMin] + [$rect yMax] : [$rect xMin] + [$rect xMax]}]
        incr pins_checked
        if {![info exists on_track($center)]} {
          lappend off_track [list [$mterm getName] $center]
        }
      }
    }
  }
  if {[llength $off_track]} {
    lassign [lindex $off_track 0] pin center
    fault "$name has [llength $off_track] M4 pins off the M4 tracks, $pin centred at [format %.4f [expr {[um $center] / 2}]] um"
  }
}
if {$macros && $pins_checked == 0} {
  fault "no macro has a signal pin on M4 to hold to the tracks"
}
puts "macros $macros, manufacturing grid [um $manufacturing_grid] um, $pins_checked signal pin shapes on M4 checked against its tracks"

# scan
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF[HL]QNx} $master]} {
    fault "flop [$inst getName] ($master) was not swapped for a scan flop"
  }
  if {[regexp {^SDF[HL]x} $master]} {
    lappend scan_flops $inst
  }
}
if {[llength $scan_flops] == 0} {
  fault "no scan flops"
}

# source of a net through buffers and inverters, as an instance or a port
# name; repair may put either on a chain
proc net_source {net} {
  while {1} {
    if {$net eq "NULL"} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : ""}]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

set enable_open 0
foreach inst $scan_flops {
  if {[net_source [[$inst findITerm SE] getNet]] ne "scan_en"} {
    incr enable_open
  }
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    fault "scan input of [$inst getName] floats"
  }
}
if {$enable_open} {
  fault "$enable_open scan flops have their enable off scan_en"
}

# clock root of a flop, through gates, buffers and inverters
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return [$cell getName]
    }
  }
}

# A flop whose output feeds nothing but the data input of one other flop,
# straight or through an inverter, is a synchronizer's first stage.
proc feeds_one_flop {inst} {
  set net [[$inst findITerm QN] getNet]
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
    set iterm
  }]
  if {[llength $loads] == 1 && [string match INV* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    set loads [lmap iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
      set iterm
    }]
  }
  return [expr {[llength $loads] == 1 && [regexp {^SDF[HL]x} [[[[lindex $loads 0] getInst] getMaster] getName]] && [[[lindex $loads 0] getMTerm] getName] eq "D"}]
}

# Each chain is traced back from its scan output to its scan input, through
# buffers, lockup latches and the gate that scan_mode holds on its output.
proc trace_chain {bit} {
  set block [ord::get_db_block]
  set flops {}
  set latches 0
  set net [[$block findBTerm "scan_out\[$bit\]"] getNet]
  set previous_root ""
  while {1} {
    set source [net_source $net]
    if {$source eq "scan_in\[$bit\]"} {
      break
    }
    if {$source eq "" || [string match scan_* $source]} {
      fault "chain $bit starts at '$source', not at scan_in\[$bit\]"
      break
    }
    set master [[$source getMaster] getName]
    if {[regexp {^DLL} $master]} {
      incr latches
      set previous_root ""
      set net [[$source findITerm D] getNet]
      continue
    }
    if {[regexp {^AND2} $master] && [llength $flops] == 0 && [net_source [[$source findITerm B] getNet]] eq "scan_mode"} {
      set net [[$source findITerm A] getNet]
      continue
    }
    if {![regexp {^SDF[HL]x} $master]} {
      fault "chain $bit passes [$source getName] ($master)"
      break
    }
    set root [clock_root $source]
    if {$previous_root ne "" && $root ne $previous_root} {
      fault "chain $bit passes from clock $root to $previous_root at [$source getName] without a lockup latch"
    }
    set previous_root $root
    lappend flops $source
    if {[llength $flops] > 100000} {
      fault "chain $bit loops"
      break
    }
    set net [[$source findITerm SI] getNet]
  }
  if {[llength $flops] && [feeds_one_flop [lindex $flops 0]]} {
    fault "chain $bit ends on a synchronizer's first stage, [[lindex $flops 0] getName]"
  }
  return $flops
}

if {$stage eq "place"} {
  set chains {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> bit]} {
      continue
    }
    set source [net_source [$bterm getNet]]
    if {$source ne "" && ![string match scan_* $source] && [[$source getMaster] isBlock]} {
      continue
    }
    lappend chains $bit
  }
  if {[llength $chains] != 8} {
    fault "[llength $chains] scan chains, not 8"
  }
  set stitched {}
  set lengths {}
  foreach bit $chains {
    set flops [trace_chain $bit]
    lappend lengths [llength $flops]
    foreach inst $flops {
      dict incr stitched $inst
    }
  }
  set missing [expr {[llength $scan_flops] - [dict size $stitched]}]
  if {$missing} {
    fault "$missing scan flops are in no chain"
  }
  dict for {inst count} $stitched {
    if {$count > 1} {
      fault "[$inst getName] is in $count chains"
    }
  }
  if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 0.05 * [tcl::mathfunc::max {*}$lengths] + 2} {
    fault "chains are out of balance: $lengths"
  }
  puts "chains $chains of $lengths flops"
}

# partition
if {$level eq "rtr_port"} {
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set edge [pin_edge $bterm]
    if {[regexp {^(ring_far_|ring_hold_out)} $name]} {
      set want west
    } elseif {[regexp {^(ring_center_|ring_hold_in)} $name]} {
      set want east
    } elseif {[regexp {^(rx|tx)_} $name -> side]} {
      set want south
      set x [expr {[[pin_box $bterm] xMin] + [[pin_box $bterm] xMax]}]
      if {$edge eq "south" && (($side eq "rx") != ($x < 2 * $middle))} {
        fault "port $name is in the wrong half of the south edge"
      }
    } else {
      set want north
    }
    if {$edge ne $want} {
      fault "port $name is on the $edge edge, not $want"
    }
  }
  foreach out [lsort [lmap bterm [$block getBTerms] {
    if {![string match ring_far_out* [$bterm getName]]} continue
    $bterm getName
  }]] {
    set in [string map {ring_far_out ring_center_in} $out]
    if {[lindex [pin_center [$block findBTerm $out]] 1] != [lindex [pin_center [$block findBTerm $in]] 1]} {
      fault "$out and $in do not face each other"
    }
  }
  if {$stage eq "floorplan"} {
    set utilization [expr {[standard_cell_area] / [um [$core dx]] / [um [$core dy]]}]
    if {$utilization < 0.49 || $utilization > 0.55} {
      fault "starting utilization is [format %.1f [expr {100 * $utilization}]]%, not 52%"
    }
    puts "starting utilization [format %.1f [expr {100 * $utilization}]]%"
  }
}

# top
if {$level eq "rtr_slice"} {
  set partitions {}
  set srams {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq "rtr_port" && [regexp {(xpos|xneg|ypos|yneg)} $name -> port]} {
      dict set partitions $port $inst
    } elseif {[string match fakeram* [[$inst getMaster] getName]] && [regexp {vn([0-3]).*u_(data|side)_(even|odd)} $name -> vn kind bank]} {
      dict set srams $vn $kind $bank $inst
    }
  }
  if {[dict size $partitions] != 4 || [dict size $srams] != 4} {
    error "found partitions [dict keys $partitions] and turn buffers [dict keys $srams]"
  }
  foreach inst [concat [dict values $partitions] [lmap vn [dict keys $srams] {
    list [dict get $srams $vn data even] [dict get $srams $vn data odd] [dict get $srams $vn side even] [dict get $srams $vn side odd]
  }]] {
    foreach macro $inst {
      if {[$macro getPlacementStatus] ni {FIRM LOCKED}} {
        fault "[$macro getName] is [$macro getPlacementStatus], not fixed"
      }
    }
  }

  # order, orientation and channels
  set expected {xneg R0 xpos R0 ypos MY yneg MY}
  set previous ""
  foreach {port orientation} $expected {
    set inst [dict get $partitions $port]
    if {[$inst getOrient] ne $orientation} {
      fault "$port is [$inst getOrient], not $orientation"
    }
    if {$previous ne "" && [[$inst getBBox] xMin] < [[$previous getBBox] xMax]} {
      fault "$port does not stand east of [$previous getName]"
    }
    set previous $inst
  }
  set center_left [um [[[dict get $partitions xpos] getBBox] xMax]]
  set center_right [um [[[dict get $partitions ypos] getBBox] xMin]]
  set sram_left 1e9
  set sram_right 0
  set lower_top 0
  set upper_bottom 1e9
  foreach vn [dict keys $srams] {
    foreach kind {data side} {
      foreach bank {even odd} {
        set box [[dict get $srams $vn $kind $bank] getBBox]
        set sram_left [expr {min($sram_left, [um [$box xMin]])}]
        set sram_right [expr {max($sram_right, [um [$box xMax]])}]
        if {$vn % 2 == 0} {
          set upper_bottom [expr {min($upper_bottom, [um [$box yMin]])}]
        } else {
          set lower_top [expr {max($lower_top, [um [$box yMax]])}]
        }
      }
    }
  }
  set gaps [list \
    [expr {[um [[[dict get $partitions xneg] getBBox] xMin]] - [um [$core xMin]]}] \
    [expr {[um [[[dict get $partitions xpos] getBBox] xMin]] - [um [[[dict get $partitions xneg] getBBox] xMax]]}] \
    [expr {$sram_left - $center_left}] \
    [expr {$center_right - $sram_right}] \
    [expr {[um [[[dict get $partitions yneg] getBBox] xMin]] - [um [[[dict get $partitions ypos] getBBox] xMax]]}] \
    [expr {[um [$core xMax]] - [um [[[dict get $partitions yneg] getBBox] xMax]]}]]
  foreach gap $gaps {
    if {$gap > 12.0 || $gap < 0} {
      fault "a channel is [format %.2f $gap] um wide, over 12"
    }
  }
  foreach port [dict keys $partitions] {
    set north [expr {[um [$core yMax]] - [um [[[dict get $partitions $port] getBBox] yMax]]}]
    if {$north > 12.0} {
      fault "the north channel over $port is [format %.2f $north] um, over 12"
    }
  }
  set height [um [$core dy]]
  if {$height < 121.0 || $height > 123.0} {
    fault "the core is [format %.2f $height] um high, not about 122"
  }

  # outline
  # The height is fixed by the neighbouring blocks, so the ratio follows the
  # width alone. Within 10% of 5:1 is about 61 um of width either way, a
  # quarter of the planned centre, which leaves room to recompute the centre
  # from synthesis but not for one grown by half.
  set aspect [expr {double([$die dx]) / [$die dy]}]
  set outline [format "%.1f x %.1f um, %.2f:1 against about 5:1 (4.50 to 5.50)" [um [$die dx]] [um [$die dy]] $aspect]
  if {abs($aspect - 5.0) > 0.5} {
    fault "the outline is $outline"
  } else {
    puts "outline $outline"
  }

  # the centre band
  set middle [um [expr {([$core yMin] + [$core yMax]) / 2}]]
  if {$upper_bottom - $lower_top < 10.0 || $lower_top > $middle || $upper_bottom < $middle} {
    fault "the band between the SRAM rows ([format %.2f $lower_top] to [format %.2f $upper_bottom] um) is not clear at mid height"
  }

  # Each class's turn buffers stand in one column, its even VN above the
  # band and its odd VN below, each bank over its partner across the band,
  # and the request column west of the response column.
  foreach {upper lower} {0 1 2 3} {
    foreach bank {even odd} {
      set upper_box [[dict get $srams $upper data $bank] getBBox]
      set lower_box [[dict get $srams $lower data $bank] getBBox]
      if {abs([um [$upper_box xMin]] - [um [$lower_box xMin]]) > 1.0} {
        fault "the $bank data banks of VN $upper and VN $lower do not stand in one column"
      }
    }
  }
  set request_right [um [[[dict get $srams 0 data odd] getBBox] xMax]]
  foreach vn {0 1} {
    foreach bank {even odd} {
      set request_right [expr {max($request_right, [um [[[dict get $srams $vn data $bank] getBBox] xMax]])}]
    }
  }
  foreach vn {2 3} {
    foreach bank {even odd} {
      if {[um [[[dict get $srams $vn data $bank] getBBox] xMin]] < $request_right} {
        fault "the $bank data bank of VN $vn stands west of the request column's east edge"
      }
    }
  }

  # Banks of one VN face each other across their strip, and each side bank
  # stands on its data bank with its pins on the same line.
  proc pin_x {inst} {
    set box [[$inst findITerm clk] getBBox]
    return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  foreach vn [dict keys $srams] {
    set even [dict get $srams $vn data even]
    set odd [dict get $srams $vn data odd]
    if {!([pin_x $even] > [um [[$even getBBox] xMin]] + 1.0 && [pin_x $odd] < [um [[$odd getBBox] xMax]] - 1.0 && [pin_x $even] < [pin_x $odd])} {
      fault "the data banks of VN $vn do not face each other"
    }
    foreach bank {even odd} {
      set data [dict get $srams $vn data $bank]
      set side [dict get $srams $vn side $bank]
      if {abs([pin_x $data] - [pin_x $side]) > 0.2} {
        fault "the side bank of VN $vn $bank has its pins off its data bank's line"
      }
      set data_box [$data getBBox]
      set side_box [$side getBBox]
      set outward [expr {$vn % 2 == 0 ? [$side_box yMin] >= [$data_box yMax] : [$side_box yMax] <= [$data_box yMin]}]
      if {!$outward || [um [expr {max([$side_box yMin] - [$data_box yMax], [$data_box yMin] - [$side_box yMax])}]] > 0.5} {
        fault "the side bank of VN $vn $bank is not on the outer end of its data bank"
      }
    }
  }

  # halos and channels hold no cells
  set keepouts {}
  foreach vn [dict keys $srams] {
    foreach kind {data side} {
      foreach bank {even odd} {
        set box [[dict get $srams $vn $kind $bank] getBBox]
        lappend keepouts [list [expr {[um [$box xMin]] - 2.0}] [expr {[um [$box yMin]] - 1.0}] [expr {[um [$box xMax]] + 2.0}] [expr {[um [$box yMax]] + 1.0}]]
      }
    }
  }
  set partition_top [um [[[dict get $partitions xpos] getBBox] yMax]]
  foreach {from to} [list [um [$core xMin]] xneg xneg xpos yneg [um [$core xMax]] ypos yneg] {
    set left [expr {[string is double $from] ? $from : [um [[[dict get $partitions $from] getBBox] xMax]]}]
    set right [expr {[string is double $to] ? $to : [um [[[dict get $partitions $to] getBBox] xMin]]}]
    lappend keepouts [list $left [um [$core yMin]] $right $partition_top]
  }
  set intruders 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    lassign [list [um [[$inst getBBox] xMin]] [um [[$inst getBBox] yMin]] [um [[$inst getBBox] xMax]] [um [[$inst getBBox] yMax]]] x0 y0 x1 y1
    foreach keepout $keepouts {
      lassign $keepout kx0 ky0 kx1 ky1
      if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
        if {[incr intruders] <= 10} {
          fault "[$inst getName] stands in a keep-out"
        }
        break
      }
    }
  }
  if {$intruders > 10} {
    fault "[expr {$intruders - 10}] more cells stand in keep-outs"
  }

  # pins
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set edge [pin_edge $bterm]
    lassign [pin_center $bterm] x y
    if {[regexp {^(xpos|xneg|ypos|yneg)_(rx|tx)_} $name -> port]} {
      set box [[dict get $partitions $port] getBBox]
      if {$edge ne "south" || $x < [um [$box xMin]] || $x > [um [$box xMax]]} {
        fault "link port $name is not on the south edge under u_port_$port"
      }
    } elseif {[regexp {^(host_|axi_|core_clk$|cfg_clk$)} $name]} {
      if {$edge ne "north" || $x < $center_left || $x > $center_right} {
        fault "port $name is not on the north edge of the centre"
      }
    } elseif {$edge ne "north"} {
      fault "port $name is on the $edge edge, not north"
    }
  }
  lassign [pin_center [$block findBTerm core_clk]] x y
  if {abs($x - ($center_left + $center_right) / 2) > 0.1 * ($center_right - $center_left)} {
    fault "core_clk enters [format %.1f $x] um, away from the middle of the north edge"
  }

  if {$stage eq "floorplan"} {
    set utilization [expr {[standard_cell_area] / [rows_area $center_left $center_right]}]
    if {$utilization < 0.49 || $utilization > 0.55} {
      fault "starting utilization of the centre is [format %.1f [expr {100 * $utilization}]]%, not 52%"
    }
    puts "starting utilization of the centre [format %.1f [expr {100 * $utilization}]]%"
  }
}

if {[llength $faults]} {
  puts "check_floorplan $level $stage: [llength $faults] faults"
  exit 1
}
puts "check_floorplan $level $stage: no faults"
