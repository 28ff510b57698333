source [file join [file dirname [file normalize [info script]]] .. common.tcl]
source $flow_dir/scan.tcl
set stage_input $results_dir/floorplan.odb
source $flow_dir/rtr_slice/setup.tcl
set_block_layers

# scan_en is left free here, so that repair builds its buffer tree; the
# sign-off modes hold it by case analysis
unset_case_analysis [get_ports scan_en]

# Ring lanes between neighbouring partitions, and the loops at the far ends,
# run straight across a channel from pin to facing pin. They stay
# unbuffered, since the channels hold no rows.
set lanes 0
foreach net [[ord::get_db_block] getNets] {
  if {[llength [$net getBTerms]] > 0 || [$net isSpecial]} {
    continue
  }
  set iterms [$net getITerms]
  set between_blocks [expr {[llength $iterms] > 1}]
  foreach iterm $iterms {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set between_blocks 0
    }
  }
  if {$between_blocks} {
    $net setDoNotTouch 1
    incr lanes
  }
}
puts "unbuffered lanes between partitions: $lanes"

# The top's own chains are the scan ports that no partition drives, taken
# before placement buffers the partitions' outputs.
set chains {}
foreach name [port_names scan_out*] {
  set driver [[[[ord::get_db_block] findBTerm $name] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isBlock]} {
    regexp {\[([0-9]+)\]} $name -> bit
    lappend chains $bit
  }
}
if {[llength $chains] != 8} {
  error "the top should own eight scan chains, found [llength $chains]: $chains"
}

# port buffers
# Every port that switches gets a buffer of its own beside its pin. The
# router's command passes by clocks and by inputs under case analysis, so
# the buffers are put in here: an input's buffer takes over every load of
# the port, and an output's buffer drives the port alone. core_clk and
# cfg_clk get theirs with the clock tree, and the scan clock and controls
# with their buffer trees after stitching.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set port_master BUFx2_ASAP7_75t_L

proc is_buffered {bterm} {
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return 0
  }
  set iterm [lindex $iterms 0]
  return [expr {[string match BUF* [[[$iterm getInst] getMaster] getName]] && \
    [[$iterm getMTerm] getName] eq ([$bterm getIoType] eq "INPUT" ? "A" : "Y")}]
}

proc buffer_port {bterm master} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]_port
  while {[$block findInst ${name}_buffer] ne "NULL" || [$block findNet $name] ne "NULL"} {
    append name _
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  set inner [odb::dbNet_create $block $name]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  [$buffer findITerm A] connect [expr {$input ? $net : $inner}]
  [$buffer findITerm Y] connect [expr {$input ? $inner : $net}]
  place_at_pin $buffer [$bterm getName]
  $net setDoNotTouch 1
  return $buffer
}

proc buffer_bare_ports {master skipped} {
  set buffers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getName] in $skipped || [$bterm getSigType] in {POWER GROUND} || $net eq "NULL" || \
        [llength [$net getITerms]] == 0 || [is_buffered $bterm]} {
      continue
    }
    lappend buffers [buffer_port $bterm $master]
  }
  return $buffers
}

set port_buffers [buffer_bare_ports $port_master {core_clk cfg_clk scan_clk scan_en scan_mode}]
puts "port buffers: [llength $port_buffers]"

# A link port's buffer stands in the rows between the die's south edge and
# the partition, right under its pin. Neighbouring pins are a third of a
# buffer apart, so the buffers of one partition take the rows in turn.
set link_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_port_(xpos|xneg|ypos|yneg)} [$inst getName] -> port]} {
    set box [$inst getBBox]
    set rows {}
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMax] <= [$box yMin] && [$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin]} {
        lappend rows [list [$row_box yMin] $row]
      }
    }
    set rows [lsort -integer -index 0 $rows]
    set keyed {}
    foreach buffer $port_buffers {
      if {[string match ${port}_* [$buffer getName]]} {
        lappend keyed [list [lindex [$buffer getLocation] 0] $buffer]
      }
    }
    # the taps already stand in these rows, and a buffer laid over one has no
    # way into its input pin
    set taken {}
    foreach item $rows {
      dict set taken [lindex $item 0] {}
    }
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      set other_y [$other_box yMin]
      if {[dict exists $taken $other_y] && ![[$other getMaster] isBlock] && [$other getPlacementStatus] ne "NONE" && \
          ![string match *_port_buffer [$other getName]]} {
        dict lappend taken $other_y [list [$other_box xMin] [$other_box xMax]]
      }
    }
    set index 0
    foreach item [lsort -integer -index 0 $keyed] {
      lassign $item x buffer
      lassign [lindex $rows [expr {$index % [llength $rows]}]] y row
      set width [[$buffer getMaster] getWidth]
      set site [[$row getSite] getWidth]
      set origin [lindex [$row getOrigin] 0]
      set want [expr {$origin + round(double($x - $width / 2 - $origin) / $site) * $site}]
      for {set step 0} {$step < 200} {incr step} {
        set x [expr {$want + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * $site}]
        set x [expr {min(max($x, [[$row getBBox] xMin]), [[$row getBBox] xMax] - $width)}]
        set clear 1
        foreach span [dict get $taken $y] {
          if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
            set clear 0
            break
          }
        }
        if {$clear} {
          break
        }
      }
      if {!$clear} {
        error "no free sites under [$inst getName] for [$buffer getName]"
      }
      dict lappend taken $y [list $x [expr {$x + $width}]]
      $buffer setOrient [$row getOrient]
      $buffer setLocation $x $y
      lappend link_buffers $buffer
      incr index
    }
  }
}
puts "link port buffers under the partitions: [llength $link_buffers]"
foreach buffer $port_buffers {
  $buffer setPlacementStatus LOCKED
}

# A partition output that leaves the die and also feeds the top's own logic
# gets a buffer for the top's loads at the partition's pin, and the wire to
# the port buffer is kept as it is, so that the link budget pays for the pin
# alone. The buffer goes back to the pin after global placement.
# Likewise a link input that feeds a partition pin and the top's own logic
# (the link-up levels) gets a second buffer for the top's loads beside its
# port buffer.
set isolated {}
foreach buffer $link_buffers {
  set inner_pin [expr {[llength [[[$buffer findITerm Y] getNet] getBTerms]] ? "A" : "Y"}]
  set net [[$buffer findITerm $inner_pin] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && [$iterm getInst] ne $buffer && [$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  set name [regsub {_port_buffer$} [$buffer getName] {}]
  set top_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] ${name}_top_buffer]
  set top_net [odb::dbNet_create $block ${name}_top]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $top_net
  }
  [$top_buffer findITerm A] connect $net
  [$top_buffer findITerm Y] connect $top_net
  lappend isolated [list $top_buffer $driver]
}
puts "partition outputs kept apart from the top's loads: [llength $isolated]"

# The link buffers and their wires are kept from repair.
foreach buffer $link_buffers {
  foreach pin {A Y} {
    [[$buffer findITerm $pin] getNet] setDoNotTouch 1
  }
  $buffer setDoNotTouch 1
}

# station guides
# Each VN station stands in the band at the foot of its column's strips,
# and the host stations in the band of the middle. A guide is a box of the
# band as wide as its cells need at the placement density, centred on the
# column's strip or on the middle. A pattern that matches no cell leaves
# its guide out.
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[string match fakeram7_64x256* [[$inst getMaster] getName]] && [regexp {vn([0-3]).*u_data_(even|odd)} [$inst getName] -> vn bank]} {
    set box [$inst getBBox]
    dict set sram_boxes $vn $bank [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
  }
}
set band_bottom [expr {max([lindex [dict get $sram_boxes 1 even] 3], [lindex [dict get $sram_boxes 3 even] 3])}]
set band_top [expr {min([lindex [dict get $sram_boxes 0 even] 1], [lindex [dict get $sram_boxes 2 even] 1])}]
set guide_density 0.6

proc guide {name pattern west east} {
  global band_bottom band_top guide_density
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set insts {}
  set area 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend insts $inst
      set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
    }
  }
  if {[llength $insts] == 0} {
    puts "guide $name: no cell matches $pattern"
    return
  }
  set center [expr {($west + $east) / 2.0}]
  set half [expr {min(($east - $west) / 2.0, $area / $guide_density / ($band_top - $band_bottom) / 2.0)}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round(($center - $half) * $dbu)}] [expr {round($band_bottom * $dbu)}] \
    [expr {round(($center + $half) * $dbu)}] [expr {round($band_top * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts "guide $name: [llength $insts] cells, [format %.0f $area] um2, [format %.1f [expr {2 * $half}]] um of the band"
}
guide request_stations u_request_station* [lindex [dict get $sram_boxes 0 even] 0] [lindex [dict get $sram_boxes 0 odd] 2]
guide response_stations u_response_station* [lindex [dict get $sram_boxes 2 even] 0] [lindex [dict get $sram_boxes 2 odd] 2]
guide host_stations u_host_station* [lindex [dict get $sram_boxes 0 odd] 2] [lindex [dict get $sram_boxes 2 even] 0]

global_placement -timing_driven -density 0.62

# The guides hold the stations while the placement takes shape, and then
# come down for an incremental pass. The placer keeps every other cell out
# of a guide, and the stations' logic carries no names of theirs, so guides
# held to the end split it from the stations' registers (-414 ps at
# placement, against -69 ps with this pass).
if {[llength [$block getRegions]]} {
  foreach region [$block getRegions] {
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
  global_placement -timing_driven -incremental -density 0.62
}
foreach buffer $port_buffers {
  $buffer setPlacementStatus PLACED
}
foreach item $isolated {
  lassign $item buffer driver
  set box [$driver getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

scan_stitch $chains 10.8 DLLx1_ASAP7_75t_R BUFx2_ASAP7_75t_R

# scan trees
# scan_clk and scan_mode are held constant in the functional mode, and
# scan_mode in shift as well, so neither repair nor the clock tree stage
# buffers their nets, which reach all four partitions. The loads are split
# in halves across the wider side until a group fits one buffer at its
# centre, by count and by spread, level by level up to the port's own
# buffer. scan_en is free here, so the placer has buffered its loads
# already and its tree gets the port buffer alone.
proc split_loads {items fanout span} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] == 1 || ([llength $items] <= $fanout && $width + $height <= $span)} {
    return [list $items]
  }
  set wide [expr {$width >= $height}]
  set sorted [lsort -real -index [expr {$wide ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $fanout $span] [split_loads [lrange $sorted $half end] $fanout $span]]
}

proc buffer_tree {port_name master fanout span} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set net [port_net $port_name]
  set level 0
  set count 0
  while {1} {
    set items {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend items [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set clusters [split_loads $items $fanout [expr {$span * $dbu}]]
    set groups {}
    foreach cluster $clusters {
      if {[llength $cluster] > 1} {
        lappend groups $cluster
      }
    }
    if {[llength $clusters] == 1 || [llength $groups] == 0} {
      break
    }
    set group 0
    foreach cluster $groups {
      set name ${port_name}_tree_${level}_$group
      # a cell and a net of one name cannot both stand in the written netlist
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
      set branch [odb::dbNet_create $block $name]
      set sum_x 0
      set sum_y 0
      foreach item $cluster {
        lassign $item iterm x y
        $iterm disconnect
        $iterm connect $branch
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      $buffer setLocation [expr {round($sum_x / [llength $cluster])}] [expr {round($sum_y / [llength $cluster])}]
      $buffer setPlacementStatus PLACED
      incr group
      incr count
    }
    incr level
  }
  set root [buffer_port [$block findBTerm $port_name] $master]
  $root setPlacementStatus PLACED
  puts "$port_name: [incr count] buffers in [incr level] levels"
}
buffer_tree scan_en BUFx6f_ASAP7_75t_L 24 100.0
buffer_tree scan_mode BUFx6f_ASAP7_75t_L 24 100.0
buffer_tree scan_clk BUFx6f_ASAP7_75t_L 24 100.0
lappend port_buffers {*}[buffer_bare_ports $port_master {core_clk cfg_clk}]
foreach buffer $port_buffers {
  $buffer setPlacementStatus PLACED
}

# scan_mode is held constant in both modes, so repair passes its net by; with
# its case analysis lifted for one pass it gets buffers like any long net.
# The wires are estimated after the lift: a net that is constant has no
# wire load, which left the chains' last wires to scan_out unbuffered (a
# slew of 700 ps over 280 um).
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_mode]
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_stage place
write_stage place
