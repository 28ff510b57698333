# mean late arrival of a set of register clock pins, in ps
proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "no clock arrival on [llength $pins] pins"
  }
  return [expr {$sum / $count}]
}

# the driving output pin of the net on a pin, or "" at a port
proc clock_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  foreach candidate [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return $candidate
  }
  return ""
}

# the clock input of a clock network cell
proc clock_input {cell} {
  foreach name {A CLK B2 C2} {
    set pin [get_pins -quiet [get_full_name $cell]/$name]
    if {$pin ne ""} {
      return $pin
    }
  }
  return ""
}

# register clock pins by the root that clocks them
# Walks each register's clock back through buffers and gates until it meets
# one of the roots, a dict of cell name and group.
proc clock_groups {clock roots} {
  set groups {}
  set known {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set path {}
    set group ""
    set at $pin
    while {$group eq ""} {
      set driver [clock_driver $at]
      if {$driver eq ""} {
        set group other
        break
      }
      set cell [get_cells -of_objects $driver]
      set name [get_full_name $cell]
      if {[dict exists $known $name]} {
        set group [dict get $known $name]
      } elseif {[dict exists $roots $name]} {
        set group [dict get $roots $name]
      } else {
        lappend path $name
        set at [clock_input $cell]
        if {$at eq ""} {
          set group other
        }
      }
    }
    foreach name $path {
      dict set known $name $group
    }
    dict lappend groups $group $pin
  }
  return $groups
}

# a chain of delay buffers ahead of the given load pins, which share a net
proc insert_delay {name master count loads location} {
  set cells {}
  for {set index 0} {$index < $count} {incr index} {
    set cell [insert_buffer -buffer_cell $master -load_pins $loads -location $location \
      -buffer_name ${name}_$index -net_name ${name}_$index]
    lappend cells $cell
  }
  return $cells
}

proc pin_location {pin} {
  set iterm [lindex [sta::sta_to_db_pin $pin] 0]
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# a clock's mean register latency from a partition's final run
proc read_latency {file clock} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  foreach line $lines {
    if {[lindex $line 0] eq $clock} {
      return [lindex $line 1]
    }
  }
  error "no latency of $clock in $file"
}

# mean register latency of every clock, one line each
proc write_latency {file} {
  set channel [open $file w]
  foreach clock [all_clocks] {
    set pins [all_registers -clock $clock -clock_pins]
    if {[llength $pins]} {
      puts $channel "[get_full_name $clock] [format %.1f [mean_arrival $pins]]"
    }
  }
  close $channel
}

# hold delay behind input ports
# Each round puts one more delay cell in front of the input buffer of every
# port whose paths still miss hold, so that each delay cell drives one pin
# and the buffer still drives the loads, until none misses or the rounds run
# out.
proc pad_input_hold {ports master rounds margin} {
  for {set round 0} {$round < $rounds} {incr round} {
    set padded 0
    foreach port $ports {
      set buffer_inputs [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
      if {[llength $buffer_inputs] != 1} {
        continue
      }
      set cell [get_cells -of_objects $buffer_inputs]
      set loads [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] -filter "direction == input"]
      set worst {}
      foreach load $loads {
        set slack [get_property $load slack_min]
        if {$slack ne "" && $slack ne "INF"} {
          lappend worst $slack
        }
      }
      if {[llength $worst] && [tcl::mathfunc::min {*}$worst] < $margin} {
        insert_buffer -buffer_cell $master -load_pins $buffer_inputs -buffer_name hold_pad -net_name hold_pad
        incr padded
      }
    }
    puts "hold pad round $round: $padded ports padded"
    if {$padded == 0} {
      break
    }
    estimate_parasitics -placement
    sta::arrivals_invalid
  }
}
