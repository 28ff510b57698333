set stage_input $::env(POWER_DATABASE)
set ::env(CORNER) TT
source flow/common.tcl
source flow/$::env(POWER_DESIGN)/setup.tcl

if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  set_propagated_clock [all_clocks]
  read_spef $::env(POWER_SPEF)
} else {
  estimate_parasitics -placement
}

# net activity of one instance of a SAIF file written by the simulator
# The file lists nets only, never the pins of cells, so each net's figures
# go to every pin on it. Any line of another form stops the run, because a
# net that is skipped would read as idle.
proc read_net_activity {file_name scope} {
  set file [open $file_name]
  set path {}
  set in_net 0
  set duration 0
  set nets {}
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|DIVIDER|VENDOR|VERSION|DATE)\M} $line]} {
      continue
    } elseif {[regexp {^\(TIMESCALE 1 ps\)$} $line]} {
      continue
    } elseif {[regexp {^\(DURATION ([0-9]+)\)$} $line -> duration]} {
      continue
    } elseif {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
      lappend path [string map {\\ {}} $name]
    } elseif {$line eq "(NET"} {
      set in_net 1
    } elseif {$line eq ")"} {
      if {$in_net} {
        set in_net 0
      } else {
        set path [lrange $path 0 end-1]
      }
    } elseif {$in_net && [regexp {^\((\S+) \(T0 ([0-9]+)\) \(T1 ([0-9]+)\) \(TX ([0-9]+)\) \(TC ([0-9]+)\)\)$} $line \
                             -> name low high unknown toggles]} {
      if {[join $path /] eq $scope} {
        dict set nets [string map {\\ {}} $name] [list $low $high $toggles]
      }
    } else {
      close $file
      error "$file_name: unexpected line: $line"
    }
  }
  close $file
  if {$duration == 0 || [dict size $nets] == 0} {
    error "$file_name: no duration or no nets under $scope"
  }
  return [list [expr {$duration * 1e-12}] $nets]
}

# every pin takes the activity of its net; pins of nets that the file lacks are counted
proc annotate {file_name scope} {
  lassign [read_net_activity $file_name $scope] seconds nets
  set time_units [sta::time_sta_ui $seconds]
  set annotated 0
  set missing {}
  set block [ord::get_db_block]
  foreach net [get_nets *] {
    set name [get_full_name $net]
    if {[[$block findNet $name] getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [get_pins -quiet -of_objects $net]
    set ports [get_ports -quiet $name]
    if {[llength $pins] == 0 && [llength $ports] == 0} {
      continue
    }
    if {![dict exists $nets $name]} {
      lappend missing $name
      continue
    }
    lassign [dict get $nets $name] low high toggles
    set duty [expr {$low + $high > 0 ? double($high) / ($low + $high) : 0.5}]
    set density [expr {$toggles / $time_units}]
    if {[llength $pins] > 0} {
      set_power_activity -pins $pins -density $density -duty $duty
      incr annotated [llength $pins]
    }
    foreach port $ports {
      if {[get_property $port direction] eq "input"} {
        set_power_activity -input_ports $port -density $density -duty $duty
      }
    }
  }
  return [list $annotated $missing]
}

proc group_total {report_file group} {
  set file [open $report_file]
  set text [read $file]
  close $file
  if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> total]} {
    error "$report_file: no $group line"
  }
  return $total
}

# standard-cell power of each window and scope, in mW
set out_dir [file dirname $::env(POWER_REPORT)]
set out [open $::env(POWER_REPORT) w]
foreach {window file_name} $::env(POWER_WINDOWS) {
  foreach scope $::env(POWER_SCOPES) {
    lassign [annotate $file_name $scope] annotated missing
    set total_pins [llength [get_pins -hierarchical *]]
    puts "$window $scope: $annotated of $total_pins pins annotated, [llength $missing] nets not in the file"
    if {[llength $missing] > 0} {
      puts "nets not in $file_name under $scope: [lrange $missing 0 19]"
      error "[llength $missing] nets have no activity"
    }
    set name $window.[file tail $scope]
    report_power -digits 6 > $out_dir/$name.txt
    set total [group_total $out_dir/$name.txt Total]
    set macro [group_total $out_dir/$name.txt Macro]
    set pad [group_total $out_dir/$name.txt Pad]
    puts $out [format "%s %s %s %.6f %.6f %d %d" $window $::env(POWER_DESIGN) $scope \
      [expr {($total - $macro - $pad) * 1e3}] [expr {$macro * 1e3}] $annotated $total_pins]
  }
}
close $out
