# scan flop of an ordinary flop, or nothing
# DFFHQN and SDFH both hold the complement of D on QN, so the swap keeps the
# function and needs no inverter. Flops with an asynchronous reset (the reset
# synchronizers) have no scan twin and stay out of the chains.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  if {[regexp {^DFFLQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return SDFLx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc scan_area_growth {} {
  set db [ord::get_db]
  set growth 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set growth [expr {$growth + [[$db findMaster $twin] getArea] - [$master getArea]}]
    }
  }
  set dbu [[ord::get_db_block] getDefUnits]
  return [expr {double($growth) / $dbu / $dbu}]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# swap
# Each scan input holds its own flop's output until the chains are stitched
# after global placement, so that no input floats in between.
proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net scan_en]
  set count 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
      dict set nets QN [odb::dbNet_create $block "scan_out_of_$count"]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach pin {CLK D QN} {
      [$scan findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan findITerm SE] connect $enable
    [$scan findITerm SI] connect [dict get $nets QN]
    incr count
  }
  puts "scan swap: $count flops"
  return $count
}

proc is_scan_flop {inst} {
  return [regexp {^SDF[HL]x} [[$inst getMaster] getName]]
}

# clock root of a flop
# Walks up the clock net through clock gates, buffers and inverters to the
# cell or port that starts the tree. Inverters flip the active edge.
proc clock_domain {inst} {
  set edge [expr {[string match SDFL* [[$inst getMaster] getName]] ? 1 : 0}]
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      return "[[lindex $bterms 0] getName]/$edge"
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      set edge [expr {1 - $edge}]
      set net [[$cell findITerm A] getNet]
    } else {
      return "[$cell getName]/$edge"
    }
  }
}

# signal loads of a net, scan inputs left out
proc data_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# flop that this flop feeds alone, straight or through one inverter
# A synchronizer's first stage feeds only its second stage. Such pairs stay
# next to each other in a chain, so that no chain ends on a first stage and
# no scan path leaves one sideways.
proc sole_successor {inst} {
  set loads [data_loads [[$inst findITerm QN] getNet]]
  if {[llength $loads] != 1} {
    return ""
  }
  set load [lindex $loads 0]
  set cell [$load getInst]
  if {[string match INV* [[$cell getMaster] getName]]} {
    set loads [data_loads [[$cell findITerm Y] getNet]]
    if {[llength $loads] != 1} {
      return ""
    }
    set load [lindex $loads 0]
    set cell [$load getInst]
  }
  if {[is_scan_flop $cell] && [[$load getMTerm] getName] eq "D" && $cell ne $inst} {
    return $cell
  }
  return ""
}

proc inst_xy {inst} {
  set dbu [[ord::get_db_block] getDefUnits]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  return [list $x $y]
}

proc distance {first second} {
  lassign [inst_xy $first] x0 y0
  lassign [inst_xy $second] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# runs of one domain in serpentine order
# A run is a flop with the flops that it feeds alone, in order. Rows of the
# serpentine are stripe um high and alternate in direction, and a run sorts
# by its first flop.
proc ordered_runs {flops stripe} {
  set in_domain {}
  foreach inst $flops {
    dict set in_domain $inst 1
  }
  set next {}
  set has_predecessor {}
  foreach inst $flops {
    set successor [sole_successor $inst]
    if {$successor ne "" && [dict exists $in_domain $successor] && ![dict exists $has_predecessor $successor]} {
      dict set next $inst $successor
      dict set has_predecessor $successor 1
    }
  }

  # loops of sole successors have no start, so they are opened where the second pass meets them
  set runs {}
  set visited {}
  foreach pass {heads rest} {
    foreach start $flops {
      if {[dict exists $visited $start]} {
        continue
      }
      if {$pass eq "heads" && [dict exists $has_predecessor $start]} {
        continue
      }
      set run {}
      set inst $start
      while {$inst ne "" && ![dict exists $visited $inst]} {
        dict set visited $inst 1
        lappend run $inst
        set inst [expr {[dict exists $next $inst] ? [dict get $next $inst] : ""}]
      }
      lappend runs $run
    }
  }

  set keyed {}
  foreach run $runs {
    lassign [inst_xy [lindex $run 0]] x y
    set row [expr {int(floor($y / $stripe))}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $run]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# stitch
# Domains are laid end to end, the largest first, and the sequence is cut
# into equal chains between runs. A chain that passes from one clock tree to
# another gets a lockup latch on the clock of the flop before it, which
# holds the data for half a cycle against skew between the trees.
proc scan_stitch {chains stripe lockup_master buffer_master} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  set domains {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      dict lappend domains [clock_domain $inst] $inst
    }
  }
  set sizes {}
  dict for {domain flops} $domains {
    lappend sizes [list $domain [llength $flops]]
  }

  # Each domain after the first is walked from the end of its serpentine
  # nearer to where the last one stopped, which keeps the lockup latch's
  # wires short.
  set sequence {}
  set total 0
  set last ""
  foreach item [lsort -decreasing -integer -index 1 [lsort -index 0 $sizes]] {
    set domain [lindex $item 0]
    set runs [ordered_runs [dict get $domains $domain] $stripe]
    if {$last ne "" && [distance $last [lindex $runs end 0]] < [distance $last [lindex $runs 0 0]]} {
      set runs [lreverse $runs]
    }
    foreach run $runs {
      lappend sequence [list $domain $run]
      incr total [llength $run]
    }
    set last [lindex $runs end end]
    puts "scan domain $domain: [lindex $item 1] flops"
  }

  set chain_count [llength $chains]
  set chain_index 0
  set placed 0
  set members {}
  foreach item $sequence {
    set limit [expr {round(($chain_index + 1) * double($total) / $chain_count)}]
    if {$placed >= $limit && $chain_index < $chain_count - 1} {
      incr chain_index
    }
    foreach inst [lindex $item 1] {
      dict lappend members $chain_index [list [lindex $item 0] $inst]
      incr placed
    }
  }

  set latches 0
  set lengths {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set port [lindex $chains $index]
    set previous_net [port_net "scan_in\[$port\]"]
    set previous_domain ""
    set previous_inst ""
    foreach member [dict get $members $index] {
      lassign $member domain inst
      if {$previous_domain ne "" && $domain ne $previous_domain} {
        set latch [odb::dbInst_create $block [$db findMaster $lockup_master] "scan_lockup_${port}_$latches"]
        set latch_net [odb::dbNet_create $block "scan_lockup_${port}_${latches}_q"]
        [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
        [$latch findITerm D] connect $previous_net
        [$latch findITerm Q] connect $latch_net
        $latch setLocation [[$previous_inst getBBox] xMin] [[$previous_inst getBBox] yMin]
        $latch setPlacementStatus PLACED
        set previous_net $latch_net
        incr latches
      }
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous_net
      set previous_net [[$inst findITerm QN] getNet]
      set previous_domain $domain
      set previous_inst $inst
    }
    drive_scan_out "scan_out\[$port\]" $previous_net $previous_inst $buffer_master
    lappend lengths [llength [dict get $members $index]]
  }
  remove_idle_ties
  puts "scan stitch: chains of $lengths flops, $latches lockup latches"
  return $lengths
}

# The RTL ties each scan output low. The last flop now drives it through an
# AND with scan_mode, so that the port stays low outside test, as the RTL's
# does, and never shows a flop that has no reset. The port buffer, if any,
# follows the gate.
proc drive_scan_out {port_name net last_inst buffer_master} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set out_net [port_net $port_name]
  set bit [regsub -all {[^0-9]} $port_name {}]
  set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_$bit"]
  set gated [odb::dbNet_create $block "scan_out_gated_$bit"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [port_net scan_mode]
  [$gate findITerm Y] connect $gated
  $gate setLocation [[$last_inst getBBox] xMin] [[$last_inst getBBox] yMin]
  $gate setPlacementStatus PLACED

  set driver [$out_net getFirstOutput]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $gated
    return
  }
  if {$driver ne "NULL"} {
    $driver disconnect
  }
  set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] "scan_out_buffer_$bit"]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation [[$last_inst getBBox] xMin] [[$last_inst getBBox] yMin]
  $buffer setPlacementStatus PLACED
}

proc remove_idle_ties {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^TIE(LO|HI)} [[$inst getMaster] getName]]} {
      continue
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
}
