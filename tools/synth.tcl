# libraries: slow corner of every threshold, macros last
foreach liberty [concat $::env(SYNTH_LIBERTY) $::env(SYNTH_MACRO_LIBERTY)] {
  read_liberty $liberty
}

# the smallest drives are barred to ease congestion, as the platform does
# DFFHQx4 and DFFLQx4 have no scan twin, and scan flops, latches and asynchronous flops come only from the layout or the RTL
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* DHL* DLL* DFFASRHQN*}

# registers pair one to one with the RTL for the equivalence check and the scan swap
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(SYNTH_THREADS)

# design
set list [open $::env(SYNTH_FILES)]
set files [split [string trim [read $list]] "\n"]
close $list
set boxes [lmap box $::env(SYNTH_BLACKBOX) { list -blackbox $box }]
read_rtl -top $::env(SYNTH_TOP) {*}[concat {*}$boxes] {*}$files
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# port budgets count from the registers' mean clock arrival, so no tree delay is added at the ports
set_clock_latency 0 [all_clocks]

# clock gates stay, also those whose enable is constant
set_dont_touch [get_cells -quiet -hierarchical *u_icg]

set out $::env(SYNTH_OUT)
synthesize -stages $out/stages
write_netlist $out/synth.v

# reports
report_results > $out/results.txt
report_estimate -path_count 4 > $out/paths.txt
set counts {}
set area 0.0
foreach cell [get_cells *] {
  dict incr counts [get_property $cell ref_name]
  set cell_area [get_property $cell area]
  if {$cell_area ne ""} {
    set area [expr {$area + $cell_area}]
  }
}
set total 0
set flavors {R 0 L 0 SL 0 other 0}
dict for {name count} $counts {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} {
    set flavor other
  }
  dict incr flavors $flavor $count
  incr total $count
}
set summary [open $out/cells.txt w]
puts $summary "cells $total"
puts $summary [format "area %.1f" $area]
dict for {flavor count} $flavors {
  puts $summary [format "%-6s %6d %5.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
}
puts $summary ""
foreach name [lsort [dict keys $counts]] {
  puts $summary [format "%-32s %6d" $name [dict get $counts $name]]
}
close $summary
