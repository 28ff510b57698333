set scripts_dir [file dirname [file normalize [info script]]]
source $scripts_dir/../flow/common.tcl
source $scripts_dir/check_common.tcl

set level $::env(CHECK_LEVEL)
# The slow corner judges insertion and skew and writes the note. A run at the
# fast corner (CHECK_CORNER=FF) only writes its regional gates' figures,
# which the slow run's note takes from CHECK_FAST_TAPS.
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]
if {$corner ni {SS FF}} {
  error "CHECK_CORNER is SS or FF, not $corner"
}
set source_text $::env(CHECK_SOURCE)
set out $::env(CHECK_OUT)
file mkdir $out
set core_insertion $::env(CHECK_CORE_INSERTION_PS)
set core_skew $::env(CHECK_CORE_SKEW_PS)
set region_skew $::env(CHECK_REGION_SKEW_PS)
set link_insertion $::env(CHECK_LINK_INSERTION_PS)
set link_skew $::env(CHECK_LINK_SKEW_PS)
set faults 0
set judged {}

proc fault {text} {
  global faults
  incr faults
  puts "FAULT: $text"
}

proc judge {text value limit} {
  global judged corner
  if {$corner ne "SS"} {
    return
  }
  if {$value > $limit} {
    fault "$text [format %.1f $value] ps, over $limit ps"
    lappend judged [list $text $value $limit over]
  } else {
    puts "pass: $text [format %.1f $value] ps, at most $limit ps"
    lappend judged [list $text $value $limit pass]
  }
}

# design
read_kit_liberty $corner
if {$level eq "rtr_slice"} {
  foreach sram {fakeram7_64x256 fakeram7_64x28} {
    read_liberty $platform_dir/lib/NLDM/$sram.lib
  }
  read_liberty $::env(CHECK_PARTITION_VIEWS)/rtr_port_[corner_name $corner].lib
}
set block [read_check_database $::env(CHECK_DATABASE) $level]
set database [file tail $::env(CHECK_DATABASE)]
read_sdc $::env(CHECK_SDC)
set_kit_parasitics
set_propagated_clock [all_clocks]

# parasitics
set spef $::env(CHECK_SPEF)
if {$spef eq "placement"} {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
} elseif {[file exists $spef]} {
  read_spef $spef
  set parasitics "read from [file tail $spef]"
} else {
  error "no parasitics $spef"
}
puts "parasitics $parasitics"

# Before the tree a clock net drives thousands of clock pins, and after it
# a few dozen, so a database without its tree is refused.
set widest 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      incr pins
    }
  }
  set widest [expr {max($widest, $pins)}]
}
if {$widest > 100} {
  error "a net of $database drives $widest clock pins, so its clock tree is not built"
}

proc latency {pin} {
  set time [get_property $pin arrival_max_rise]
  if {$time eq "" || abs($time) > 1e6} {
    error "[get_full_name $pin] has no clock arrival"
  }
  return $time
}

# latencies at the sinks of a clock
# Sinks are the clock pins of flip-flops and latches and of the SRAMs. Clock
# gates and the partitions are taps, not sinks, and are reported apart.
proc sink_latencies {clock_name} {
  set found {}
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    set inst [$pin instance]
    set master [[[ord::get_db_block] findInst [get_full_name $inst]] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    dict set found [get_full_name $inst] [latency $pin]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [get_pins [$inst getName]/clk]
    if {$clock_name in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      dict set found [$inst getName] [latency $pin]
    }
  }
  return $found
}

proc spread {latencies} {
  set values [dict values $latencies]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}

# sinks of one region, by the hierarchy of their names
proc region_latencies {latencies pattern} {
  return [dict filter $latencies script {name time} {regexp $pattern $name}]
}

proc gate_figures {gate} {
  set clock_pin [get_pins $gate/CLK]
  set enable_pin [get_pins $gate/ENA]
  return [list [latency $clock_pin] [get_property $enable_pin slack_max] [get_property $enable_pin slack_min]]
}

# whether a sink's clock passes the gate, walking up through buffers,
# inverters and other clock gates to the first other cell or a port
set behind_cache {}
proc behind_gate {inst_name gate} {
  global behind_cache
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set pin_name [expr {[string match fakeram* [[$inst getMaster] getName]] ? "clk" : "CLK"}]
  set net [[$inst findITerm $pin_name] getNet]
  set walked {}
  set answer 0
  while {$net ne "NULL"} {
    set key [$net getName]
    if {[dict exists $behind_cache $gate $key]} {
      set answer [dict get $behind_cache $gate $key]
      break
    }
    lappend walked $key
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {[$cell getName] eq $gate} {
      set answer 1
      break
    }
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  foreach key $walked {
    dict set behind_cache $gate $key $answer
  }
  return $answer
}

# the sinks of a region split by its gate: {ungated count min max gated count min max}
proc branch_figures {latencies gate} {
  set split {0 {} 1 {}}
  dict for {name time} $latencies {
    dict lappend split [behind_gate $name $gate] $time
  }
  set figures {}
  foreach side {0 1} {
    set times [dict get $split $side]
    if {[llength $times]} {
      lappend figures [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
    } else {
      lappend figures 0 {} {}
    }
  }
  return $figures
}

set rows {}
set taps {}
set branches {}
set figures {}

if {$level eq "rtr_port"} {
  # partition
  foreach {clock insertion skew} [list core_clk {} $region_skew rx_clk $link_insertion $link_skew tx_clk $link_insertion $link_skew] {
    set latencies [sink_latencies $clock]
    if {[dict size $latencies] == 0} {
      error "$clock reaches no sink"
    }
    lassign [spread $latencies] early late count
    lappend rows [list $clock partition $count $early $late]
    lappend figures ${clock}_sinks $count ${clock}_min_ps [format %.1f $early] ${clock}_max_ps [format %.1f $late]
    if {$insertion ne ""} {
      judge "$clock insertion" $late $insertion
    } else {
      puts "$clock insertion [format %.1f $late] ps inside the partition, judged at the top with the trunk"
    }
    judge "$clock skew" [expr {$late - $early}] $skew
  }
  lassign [gate_figures u_region_gate.u_icg] tap setup hold
  lappend taps [list partition u_region_gate.u_icg $tap $setup $hold]
  lappend figures gate_latency_ps [format %.1f $tap] gate_setup_slack_ps [format %.1f $setup] gate_hold_slack_ps [format %.1f $hold]
  lassign [branch_figures [sink_latencies core_clk] u_region_gate.u_icg] free_count free_early free_late gated_count gated_early gated_late
  if {!$free_count || !$gated_count} {
    error "the partition's core_clk has $free_count ungated and $gated_count gated sinks"
  }
  lappend branches [list partition u_region_gate.u_icg $free_count $free_early $free_late $gated_count $gated_early $gated_late]
  lappend figures ungated_sinks $free_count ungated_min_ps [format %.1f $free_early] ungated_max_ps [format %.1f $free_late] \
    gated_sinks $gated_count gated_min_ps [format %.1f $gated_early] gated_max_ps [format %.1f $gated_late]
} else {
  set file [open $::env(CHECK_PARTITION_FIGURES)]
  set partition [dict create {*}[read $file]]
  close $file

  # regions of the top
  set core [sink_latencies core_clk]
  set all_core {}
  foreach {region pattern gate} {
    ring {^(u_(request|response|host)_station[01]\.|u_core_reset_sync\.|[^.]*$)} u_ring_gate.u_icg
    buffer {^u_buffer\.} u_buffer.u_region_gate.u_icg
    host {^u_host\.} u_host.u_gate.u_icg
  } {
    set latencies [region_latencies $core $pattern]
    if {[dict size $latencies] == 0} {
      error "the $region region has no core_clk sinks"
    }
    lassign [spread $latencies] early late count
    lappend rows [list core_clk $region $count $early $late]
    judge "core_clk skew in the $region region" [expr {$late - $early}] $region_skew
    lappend all_core $early $late
    lassign [gate_figures $gate] tap setup hold
    lappend taps [list $region $gate $tap $setup $hold]
    lappend branches [concat [list $region $gate] [branch_figures $latencies $gate]]
    set core [dict filter $core script {name time} {expr {![regexp $pattern $name]}}]
  }

  # the register block is in no region
  if {[dict size $core] > 0} {
    lassign [spread $core] early late count
    lappend rows [list core_clk "outside the regions" $count $early $late]
    lappend all_core $early $late
  }

  # partitions, through the latency at their pins
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rtr_port"} {
      continue
    }
    set name [$inst getName]
    set port [regsub {^u_port_} $name {}]
    set region "partition $port"
    set pin_latency [latency [get_pins $name/core_clk]]
    set early [expr {$pin_latency + [dict get $partition core_clk_min_ps]}]
    set late [expr {$pin_latency + [dict get $partition core_clk_max_ps]}]
    lappend rows [list core_clk $region [dict get $partition core_clk_sinks] $early $late]
    judge "core_clk skew in the $region" [expr {$late - $early}] $region_skew
    lappend all_core $early $late
    lappend taps [list $region $name/u_region_gate.u_icg [expr {$pin_latency + [dict get $partition gate_latency_ps]}] \
      [dict get $partition gate_setup_slack_ps] [dict get $partition gate_hold_slack_ps]]
    lappend branches [list $region $name/u_region_gate.u_icg [dict get $partition ungated_sinks] \
      [expr {$pin_latency + [dict get $partition ungated_min_ps]}] [expr {$pin_latency + [dict get $partition ungated_max_ps]}] \
      [dict get $partition gated_sinks] [expr {$pin_latency + [dict get $partition gated_min_ps]}] \
      [expr {$pin_latency + [dict get $partition gated_max_ps]}]]
    foreach link {rx_clk tx_clk} {
      set pin_latency [latency [get_pins $name/$link]]
      set early [expr {$pin_latency + [dict get $partition ${link}_min_ps]}]
      set late [expr {$pin_latency + [dict get $partition ${link}_max_ps]}]
      lappend rows [list ${port}_$link $region [dict get $partition ${link}_sinks] $early $late]
      judge "${port}_$link insertion" $late $link_insertion
      judge "${port}_$link skew" [expr {$late - $early}] $link_skew
    }
  }

  set early [tcl::mathfunc::min {*}$all_core]
  set late [tcl::mathfunc::max {*}$all_core]
  judge "core_clk insertion" $late $core_insertion
  judge "core_clk skew" [expr {$late - $early}] $core_skew
  lappend figures core_clk_min_ps [format %.1f $early] core_clk_max_ps [format %.1f $late]

  # cfg_clk is balanced with core_clk
  set configuration [sink_latencies cfg_clk]
  if {[dict size $configuration] == 0} {
    error "cfg_clk reaches no sink"
  }
  lassign [spread $configuration] config_early config_late count
  lappend rows [list cfg_clk "register block" $count $config_early $config_late]
  judge "cfg_clk insertion" $config_late $core_insertion
  judge "skew of cfg_clk and core_clk together" [expr {max($late, $config_late) - min($early, $config_early)}] $core_skew
}

# tables
puts [format "%-14s %-22s %6s %8s %8s %8s" clock region sinks "min ps" "max ps" "skew ps"]
foreach row $rows {
  lassign $row clock region count early late
  puts [format "%-14s %-22s %6d %8.1f %8.1f %8.1f" $clock $region $count $early $late [expr {$late - $early}]]
}
puts [format "%-24s %-36s %8s %10s %10s" region gate "tap ps" "setup ps" "hold ps"]
foreach tap $taps {
  lassign $tap region gate latency setup hold
  puts [format "%-24s %-36s %8.1f %10.1f %10.1f" $region $gate $latency $setup $hold]
}

set file [open $out/$level[expr {$corner eq "SS" ? "" : ".fast"}].figures w]
foreach {name value} $figures {
  puts $file "$name $value"
}
close $file

# The fast run ends with its gates' enable slacks, which the slow run's note reads.
if {$corner eq "FF"} {
  set file [open $out/$level.fast.taps w]
  foreach tap $taps {
    lassign $tap region gate latency setup hold
    puts $file [list $gate $setup $hold]
  }
  close $file
  puts "fast corner: enable slacks of [llength $taps] gates written"
  exit 0
}
set fast_taps {}
set file [open $::env(CHECK_FAST_TAPS)]
foreach line [split [read $file] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 3} {
    error "unreadable line in $::env(CHECK_FAST_TAPS): $line"
  }
  dict set fast_taps [lindex $line 0] [lrange $line 1 2]
}
close $file
foreach tap $taps {
  if {![dict exists $fast_taps [lindex $tap 1]]} {
    error "the fast corner's run has no figures of [lindex $tap 1]"
  }
}

# hand-off note of the taps
proc rst_table {file header rows} {
  set widths {}
  foreach column [concat [list $header] $rows] {
    set index 0
    foreach cell $column {
      set width [string length $cell]
      if {[llength $widths] <= $index} {
        lappend widths $width
      } elseif {$width > [lindex $widths $index]} {
        lset widths $index $width
      }
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  puts $file $rule
  puts $file [string trimright [join [lmap cell $header width $widths {format "%-*s" $width $cell}] "  "]]
  puts $file $rule
  foreach row $rows {
    puts $file [string trimright [join [lmap cell $row width $widths {format "%-*s" $width $cell}] "  "]]
  }
  puts $file $rule
  puts $file ""
}

set title "Clock taps of $level"
set file [open $out/$level.taps.rst w]
puts $file $title
puts $file [string repeat = [string length $title]]
puts $file ""
puts $file "Generated by scripts/clock_report.tcl from $database of $source_text,"
puts $file "with parasitics $parasitics. Times are late arrivals at the slow corner with the derates of"
puts $file "[file tail $::env(CHECK_SDC)], from the clock's port. The enable slacks are given at the slow and at the fast"
puts $file "corner, each from a session of its own."
puts $file ""
puts $file "Trunk taps"
puts $file "----------"
puts $file ""
puts $file "Each regional gate stands at its tap. The tap latency is the arrival at the gate's clock pin, and the enable slacks"
puts $file "are those of its clock gating check."
if {$level eq "rtr_slice"} {
  puts $file "A partition's figures come from its own run, and its tap adds the top's latency at its clock pin."
}
puts $file ""
rst_table $file {Region Gate "Tap (ps)" "Setup slack SS (ps)" "Hold slack SS (ps)" "Setup slack FF (ps)" "Hold slack FF (ps)"} \
  [lmap tap $taps {
    lassign $tap region gate latency setup hold
    lassign [dict get $fast_taps $gate] fast_setup fast_hold
    list $region "``$gate``" [format %.1f $latency] [format %.1f $setup] [format %.1f $hold] [format %.1f $fast_setup] \
      [format %.1f $fast_hold]
  }]
puts $file "Ungated branches and gated leaves"
puts $file "---------------------------------"
puts $file ""
puts $file "In each region, the core clock's sinks that hang on the free branch beside the regional gate against those behind it."
puts $file ""
rst_table $file {Region "Ungated sinks" "Min (ps)" "Max (ps)" "Gated sinks" "Min (ps)" "Max (ps)"} \
  [lmap branch $branches {
    lassign $branch region gate free_count free_early free_late gated_count gated_early gated_late
    list $region $free_count [expr {$free_count ? [format %.1f $free_early] : "--"}] \
      [expr {$free_count ? [format %.1f $free_late] : "--"}] $gated_count \
      [expr {$gated_count ? [format %.1f $gated_early] : "--"}] [expr {$gated_count ? [format %.1f $gated_late] : "--"}]
  }]
puts $file "Sinks"
puts $file "-----"
puts $file ""
rst_table $file {Clock Region Sinks "Min (ps)" "Max (ps)" "Skew (ps)"} \
  [lmap row $rows {
    lassign $row clock region count early late
    list "``$clock``" $region $count [format %.1f $early] [format %.1f $late] [format %.1f [expr {$late - $early}]]
  }]
puts $file "Against the specification"
puts $file "-------------------------"
puts $file ""
rst_table $file {Figure "Measured (ps)" "Limit (ps)" Result} \
  [lmap item $judged {
    lassign $item text value limit verdict
    list $text [format %.1f $value] $limit $verdict
  }]
close $file

if {$faults} {
  exit 1
}
