source [file join [file dirname [file normalize [info script]]] .. common.tcl]
source $flow_dir/scan.tcl
source $flow_dir/rtr_slice/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# blocks by query
set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "rtr_port" && [regexp {(xpos|xneg|ypos|yneg)} $name -> port]} {
    dict set partitions $port $inst
  } elseif {[string match fakeram* $master] && [regexp {vn([0-3]).*u_(data|side)_(even|odd)} $name -> vn kind bank]} {
    dict set srams $vn $kind $bank $inst
  }
}
if {[dict size $partitions] != 4 || [dict size $srams] != 4} {
  error "expected four partitions and four turn buffers, found [dict keys $partitions] and [dict keys $srams]"
}

proc size_um {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
lassign [size_um [dict get $partitions xpos]] partition_width partition_height
lassign [size_um [dict get $srams 0 data even]] data_width data_height
lassign [size_um [dict get $srams 0 side even]] side_width side_height

# halos
# Every M4 track along a bank's pin edge carries a pin, and the wires that
# leave them or come down beside the bank need room, so rows keep 8.64 um
# from a pin edge. A bank's back edge has no pins and keeps 4.32 um.
# The link ports' buffers take the rows under the partitions, up to two
# rows below them; rows that reach a partition leave the grid's M2 rails
# there without a strap (PDN-0179).
set pin_halo 8.64
set back_halo 4.32
set halo_y 1.08
set partition_halo 0.54
set core_height [expr {$slice_rows * $row_height}]

# centre width
# The first pass takes each SRAM column out whole with its halos. The second
# corrects the width by the row area that the first one measured.
set utilization 0.52
set cell_area [expr {[standard_cell_area] + [scan_area_growth]}]
set column_area [expr {($data_width + $pin_halo + $back_halo) * ($data_height + $side_height + $halo_y)}]
set center_width [expr {($cell_area / $utilization + 8 * $column_area) / $core_height}]

# The middle, between the inner banks of the two columns, holds the host
# logic, the selector and the register block over the whole height.
set middle_width 80.0

set grid 0.432
set channel 4.32
set margin_x $grid
set margin_y $slice_margin
proc on_grid {value} {
  global grid
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}
proc on_rows {value direction} {
  global margin_y row_height
  set rows [expr {($value - $margin_y) / $row_height}]
  set rows [expr {$direction eq "up" ? ceil($rows - 1e-6) : floor($rows + 1e-6)}]
  return [expr {$margin_y + $rows * $row_height}]
}
proc on_sites {value direction} {
  global margin_x site_width
  set sites [expr {($value - $margin_x) / $site_width}]
  set sites [expr {$direction eq "up" ? ceil($sites - 1e-6) : floor($sites + 1e-6)}]
  return [expr {$margin_x + $sites * $site_width}]
}

# Moves a macro by less than half a pitch, so that the pins of a layer stand
# on that layer's tracks; a pin between tracks has no access point.
proc snap_pins_to_tracks {inst layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set origin [lindex $tracks 0]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        set box [$iterm getBBox]
        set center [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
        set offset [expr {($center - $origin) % $pitch}]
        set delta [expr {$offset > $pitch / 2 ? $pitch - $offset : -$offset}]
        lassign [$inst getLocation] x y
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        if {$horizontal} {
          $inst setLocation $x [expr {$y + $delta}]
        } else {
          $inst setLocation [expr {$x + $delta}] $y
        }
        $inst setPlacementStatus $status
        return $delta
      }
    }
  }
  error "[$inst getName] has no $layer_name pin"
}

# Takes the keep-outs, each {x0 y0 x1 y1} in um, out of the rows, and drops
# pieces shorter than the least width.
proc cut_rows_around {keepouts least_width} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    set step [$site getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach keepout $keepouts {
      lassign [lmap value $keepout {expr {round($value * $dbu)}}] x0 y0 x1 y1
      if {$y0 >= [$box yMax] || $y1 <= [$box yMin]} {
        continue
      }
      set kept {}
      foreach piece $pieces {
        lassign $piece from to
        if {$x1 <= $from || $x0 >= $to} {
          lappend kept $piece
          continue
        }
        set left [expr {$origin_x + (($x0 - $origin_x) / $step) * $step}]
        set right [expr {$origin_x + (($x1 - $origin_x + $step - 1) / $step) * $step}]
        if {$left > $from} {
          lappend kept [list $from $left]
        }
        if {$right < $to} {
          lappend kept [list $right $to]
        }
      }
      set pieces $kept
    }
    if {[llength $pieces] == 1 && $pieces eq [list [list [$box xMin] [$box xMax]]]} {
      continue
    }
    set name [$row getName]
    set orientation [$row getOrient]
    odb::dbRow_destroy $row
    set index 0
    foreach piece $pieces {
      lassign $piece from to
      if {$to - $from >= $least_width * $dbu} {
        odb::dbRow_create $block ${name}_$index $site $from $origin_y $orientation HORIZONTAL \
          [expr {($to - $from) / $step}] $step
        incr index
      }
    }
  }
}

foreach pass {estimate final} {
  # outline
  # From west to east: xneg, xpos, the centre, ypos and yneg, with a channel
  # before, between and after them. Positions are on a grid of 0.432 um,
  # which holds whole sites and whole M5 pitches, so that the partitions'
  # pins stay on the top's tracks.
  set xneg_x [on_grid [expr {$margin_x + $channel}]]
  set xpos_x [on_grid [expr {$xneg_x + $partition_width + $channel}]]
  set center_left [on_grid [expr {$xpos_x + $partition_width + $channel}]]
  set center_right [on_grid [expr {$center_left + $center_width}]]
  set ypos_x [on_grid [expr {$center_right + $channel}]]
  set yneg_x [on_grid [expr {$ypos_x + $partition_width + $channel}]]
  set core_right [on_grid [expr {$yneg_x + $partition_width + $channel}]]
  set die_width [format %.3f [expr {$core_right + $margin_x}]]
  set die_height [format %.3f [expr {$core_height + 2 * $margin_y}]]
  if {$pass eq "final"} {
    tapcell_ripup
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
      }
    }
  }
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y $core_right [expr {$margin_y + $core_height}]]

  # turn buffers
  # Two columns by class: the request column (VN 0 above the band, VN 1
  # below) stands at the west end of the centre and the response column
  # (VN 2 above, VN 3 below) at its east end, with the middle between them.
  # In each VN the even data bank is mirrored and the odd one is not, so
  # that their pins face each other across the column's logic strip, and
  # each side bank stands on the outer end of its data bank with its pins
  # on the same line. The rows between the two halves carry both lanes and
  # the stations.
  set strip [expr {($center_right - $center_left - 4 * $data_width - $middle_width) / 2.0}]
  if {$strip < 2 * $pin_halo + 14.0} {
    error "a centre of [expr {$center_right - $center_left}] um leaves a logic strip of $strip um"
  }
  set core_top [expr {$margin_y + $core_height}]
  set lower_side_y $margin_y
  set lower_data_y [on_rows [expr {$lower_side_y + $side_height}] up]
  set upper_side_y [on_rows [expr {$core_top - $side_height}] down]
  set upper_data_y [on_rows [expr {$upper_side_y - $data_height}] down]
  set request_even_x $center_left
  set request_odd_x [on_sites [expr {$request_even_x + $data_width + $strip}] up]
  set response_odd_x [on_sites [expr {$center_right - $data_width}] down]
  set response_even_x [on_sites [expr {$response_odd_x - $strip - $data_width}] down]
  set keepouts {}
  foreach {vn column half_name} {0 request upper 1 request lower 2 response upper 3 response lower} {
    set even_x [set ${column}_even_x]
    set odd_x [set ${column}_odd_x]
    if {$half_name eq "upper"} {
      set data_y $upper_data_y
      set side_y $upper_side_y
      set even_orientation MY
      set odd_orientation R0
    } else {
      set data_y $lower_data_y
      set side_y $lower_side_y
      set even_orientation R180
      set odd_orientation MX
    }
    set even_side_x [on_sites [expr {$even_x + $data_width - $side_width}] down]
    foreach {kind bank x y orientation} [list data even $even_x $data_y $even_orientation \
                                             side even $even_side_x $side_y $even_orientation \
                                             data odd $odd_x $data_y $odd_orientation \
                                             side odd $odd_x $side_y $odd_orientation] {
      place_macro -macro_name [[dict get $srams $vn $kind $bank] getName] -location [list $x $y] -orientation $orientation -exact
    }
  }

  # The banks' pins are on M4 at their side edges, and a row's height is no
  # whole number of M4 pitches, so each bank moves by up to half a pitch to
  # put its pins on the tracks, or the router finds no way into them.
  if {$pass eq "final"} {
    make_kit_tracks
    dict for {vn kinds} $srams {
      dict for {kind banks} $kinds {
        dict for {bank inst} $banks {
          snap_pins_to_tracks $inst M4
        }
      }
    }
  }
  dict for {vn kinds} $srams {
    dict for {kind banks} $kinds {
      dict for {bank inst} $banks {
        set box [$inst getBBox]
        set west [expr {$bank eq "even" ? $back_halo : $pin_halo}]
        set east [expr {$bank eq "even" ? $pin_halo : $back_halo}]
        lappend keepouts [list [expr {double([$box xMin]) / $dbu - $west}] [expr {double([$box yMin]) / $dbu - $halo_y}] \
          [expr {double([$box xMax]) / $dbu + $east}] [expr {double([$box yMax]) / $dbu + $halo_y}]]
      }
    }
  }

  # partitions
  # The east pair is mirrored so that every partition's ring centre edge
  # faces the centre. All four stand a few rows above the core's south edge,
  # over the link ports' buffers and under a north channel for the trunk and
  # the control buses.
  set partition_y [expr {$margin_y + $south_gap_rows * $row_height}]
  set partition_top [expr {$partition_y + $partition_height}]
  foreach {port x orientation} [list xneg $xneg_x R0 xpos $xpos_x R0 ypos $ypos_x MY yneg $yneg_x MY] {
    place_macro -macro_name [[dict get $partitions $port] getName] -location [list $x $partition_y] -orientation $orientation -exact
    lappend keepouts [list [expr {$x - $pin_halo}] [expr {$partition_y - $partition_halo}] [expr {$x + $partition_width + $pin_halo}] [expr {$partition_top + $halo_y}]]
  }

  # rows
  # The rows under a partition reach up to it, and the channels keep no
  # rows. Row pieces under 14 um would get no tap, so they are dropped.
  foreach {left right} [list $margin_x $xneg_x [expr {$xneg_x + $partition_width}] $xpos_x \
                            [expr {$xpos_x + $partition_width}] $center_left $center_right $ypos_x \
                            [expr {$ypos_x + $partition_width}] $yneg_x [expr {$yneg_x + $partition_width}] $core_right] {
    lappend keepouts [list $left $margin_y $right $partition_top]
  }
  cut_rows_around $keepouts 14.0
  tapcell -distance 20 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 0 -halo_width_y 0 -row_min_width 14

  set rows_area [rows_area $center_left $center_right]
  puts "slice outline $die_width x $die_height um, centre [format %.3f [expr {$center_right - $center_left}]] um with $rows_area um2 of rows, strips [format %.3f $strip] um"
  set center_width [expr {$center_right - $center_left + ($cell_area / $utilization - $rows_area) / $core_height}]
}
make_kit_tracks
set_block_layers

# The north channel and the rows under the partitions take the trunk's
# buffers and repeaters, which legalization may put there, but no logic
# from global placement.
set partition_top [expr {$partition_y + $partition_height}]
foreach {left right} [list $margin_x $center_left $center_right $core_right] {
  create_blockage -region [list $left $partition_top $right $core_top] -soft
  create_blockage -region [list $left $margin_y $right $partition_y] -soft
}

source $flow_dir/rtr_slice/pdn.tcl

# link ports
# Each link port stands on the die's south edge straight under the
# partition pin that it joins.
foreach port [dict keys $partitions] {
  set inst [dict get $partitions $port]
  set bottom [[$inst getBBox] yMin]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
      continue
    }
    set box [$iterm getBBox]
    if {[$box yMin] != $bottom} {
      continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    foreach bterm [$net getBTerms] {
      place_pin -pin_name [$bterm getName] -layer M5 -location [list $x 0]
    }
  }
}

# north pins
# The core clock enters mid north edge. A port that joins only one
# partition (its scan chains) stands on the north edge over it. The host
# ejection pins take the north edge of the middle, the request channel's on
# the side of the request column and the response channel's on the side of
# the response column, with the register, reset and common scan pins
# between them. The injection pins of each channel stand over its column's
# logic strip, where the placer puts the input registers beside the write
# registers: from the middle, the injected words added about 280 nets to
# the cuts through the inner banks, which then missed the crossing limit
# (0.61 of the free tracks against 0.5).
set middle [on_track M5 [expr {($center_left + $center_right) / 2.0}]]
place_pin -pin_name core_clk -layer M5 -location [list $middle $die_height] -force_to_die_boundary
set center_pins {}
set partition_pins {}
foreach class {request response} {
  set ejection_pins($class) {}
  set injection_pins($class) {}
}
foreach name [unplaced_ports] {
  set owners {}
  set net [[$block findBTerm $name] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      dict set owners [expr {[[$inst getMaster] getName] eq "rtr_port" ? [$inst getName] : "top"}] 1
    }
  }
  if {[dict size $owners] == 1 && [dict keys $owners] ne "top"} {
    dict lappend partition_pins [dict keys $owners] $name
  } elseif {[regexp {^host_(in|out)_(req|rsp)_} $name -> way class]} {
    set class [expr {$class eq "req" ? "request" : "response"}]
    lappend [expr {$way eq "in" ? "injection_pins" : "ejection_pins"}]($class) $name
  } else {
    lappend center_pins $name
  }
}

set class_span 32.0
set shared_span 8.0
proc edge_region {from to} {
  return top:[format %.3f $from]-[format %.3f $to]
}
set_io_pin_constraint -pin_names $ejection_pins(request) -region [edge_region [expr {$middle - $shared_span - $class_span}] [expr {$middle - $shared_span}]]
set_io_pin_constraint -pin_names $center_pins -region [edge_region [expr {$middle - $shared_span}] [expr {$middle + $shared_span}]]
set_io_pin_constraint -pin_names $ejection_pins(response) -region [edge_region [expr {$middle + $shared_span}] [expr {$middle + $shared_span + $class_span}]]
foreach class {request response} {
  set strip_west [expr {[set ${class}_even_x] + $data_width + $pin_halo}]
  set strip_east [expr {[set ${class}_odd_x] - $pin_halo}]
  set_io_pin_constraint -pin_names $injection_pins($class) -region [edge_region $strip_west $strip_east]
}
dict for {owner pins} $partition_pins {
  set box [[$block findInst $owner] getBBox]
  set_io_pin_constraint -pin_names $pins -region top:[format %.3f [expr {double([$box xMin]) / $dbu}]]-[format %.3f [expr {double([$box xMax]) / $dbu}]]
}
place_pins -hor_layers M4 -ver_layers {M5 M7} -exclude bottom:* -exclude left:* -exclude right:*

scan_swap
global_connect

set rows_area [rows_area $center_left $center_right]
set area [standard_cell_area]
write_figures floorplan [list die_width_um $die_width die_height_um $die_height \
  center_width_um [format %.3f [expr {$center_right - $center_left}]] cell_area_um2 [format %.1f $area] \
  utilization_pct [format %.1f [expr {100 * $area / $rows_area}]]]
write_stage floorplan
