set faults {}

proc fault {text} {
  global faults
  lappend faults $text
  puts "FAULT: $text"
}

# the names of one finding of check_setup
proc findings {flag} {
  sta::with_output_to_variable report {
    set clean [check_setup -verbose $flag]
  }
  set names [lmap line [split $report "\n"] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
    set name
  }]
  if {!$clean && [llength $names] == 0} {
    error "check_setup $flag finds a fault but names nothing"
  }
  return $names
}

# design
foreach liberty $::env(CHECK_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set mode $::env(CHECK_MODE)
if {[llength [all_registers]] == 0} {
  error "[$block getName] has no registers to time"
}

# names that match nothing
# every pattern of a query is looked up on its own, since a list whose other patterns match would hide it
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::check::$query
  proc $query {args} [string map [list QUERY $query] {
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in {-filter -of_objects}} {
        lappend options $word [lindex $args [incr index]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {"-quiet" ni $options} {
      if {[llength $patterns] == 0 && [llength [::check::QUERY -quiet {*}$options]] == 0} {
        lappend ::unmatched "QUERY $args"
      }
      foreach pattern $patterns {
        if {[llength [::check::QUERY -quiet {*}$options $pattern]] == 0} {
          lappend ::unmatched "QUERY $pattern"
        }
      }
    }
    ::check::QUERY {*}$args
  }]
}
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
foreach name [lsort -unique $unmatched] {
  fault "$mode: $name matches nothing"
}

# clocks and port delays of this mode
if {[llength [all_clocks]] == 0} {
  fault "$mode: no clock is defined"
}
foreach name [findings -no_clock] {
  fault "$mode: register clock pin $name has no clock"
}
foreach name [findings -no_output_delay] {
  fault "$mode: output $name has no delay"
}

# an input without a delay may be the clock of another mode, and an endpoint that this mode stops may be timed in
# another, so both are judged by check_modes.tcl over all modes
set report [open $::env(CHECK_REPORT) w]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    puts $report "source [get_full_name $source]"
  }
}
foreach name [findings -no_input_delay] {
  puts $report "input $name"
}
set endpoints [findings -unconstrained_endpoints]
foreach name $endpoints {
  puts $report "endpoint $name"
}
close $report

puts "[$block getName] $mode: [llength [all_clocks]] clocks, [llength $endpoints] endpoints unconstrained here, [llength $faults] faults"
if {[llength $faults]} {
  exit 1
}
