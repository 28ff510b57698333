#!/usr/bin/env tclsh
# usage: check_modes.tcl REPORT...
# an input needs a delay in every mode unless it is the clock of some mode, and an endpoint needs timing in some mode

if {[llength $argv] == 0} {
  error "no mode reports given"
}
set sources {}
set inputs {}
set endpoints {}
foreach file $argv {
  set mode [file rootname [file tail $file]]
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {$line eq ""} continue
    lassign $line kind name
    switch -- $kind {
      source {
        dict set sources $name 1
      }
      input {
        dict lappend inputs $name $mode
      }
      endpoint {
        dict lappend endpoints $name $mode
      }
      default {
        error "$file: unknown line '$line'"
      }
    }
  }
  close $channel
}
if {[dict size $sources] == 0} {
  error "no mode defines a clock"
}

set faults 0
dict for {name modes} $inputs {
  if {![dict exists $sources $name]} {
    puts "FAULT: input $name has no delay in [join $modes {, }]"
    incr faults
  }
}
set unconstrained 0
dict for {name modes} $endpoints {
  if {[llength $modes] == [llength $argv]} {
    if {[incr unconstrained] <= 40} {
      puts "FAULT: endpoint $name is unconstrained in every mode"
    }
    incr faults
  }
}
if {$unconstrained > 40} {
  puts "FAULT: [expr {$unconstrained - 40}] more endpoints are unconstrained in every mode"
}
puts "modes [join [lmap file $argv { file rootname [file tail $file] }] {, }]: $unconstrained endpoints unconstrained, $faults faults"
exit [expr {$faults > 0}]
