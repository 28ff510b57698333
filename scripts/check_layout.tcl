set faults {}

proc fault {text} {
  global faults
  lappend faults $text
  puts "FAULT: $text"
}

# design
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
if {[llength [$block getInsts]] == 0} {
  error "[$block getName] has no instances"
}

# macros
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED}} {
    fault "macro $name is [$macro getPlacementStatus], not fixed"
  }
  if {[$macro getOrient] ni {R0 R180 MX MY}} {
    fault "macro $name is turned to [$macro getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
    fault "macro $name is off the placement grid"
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set box [[lindex $macros $first] getBBox]
  foreach other [lrange $macros [expr {$first + 1}] end] {
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      fault "macros [[lindex $macros $first] getName] and [$other getName] overlap"
    }
  }
}

# supply pins of every instance
set supplies [lmap net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set net
}]
if {[llength $supplies] < 2} {
  fault "the block has [llength $supplies] supply nets"
}
set open 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq $type && [$net isSpecial]} continue
    if {[incr open] <= 20} {
      fault "[$inst getName]/[[$term getMTerm] getName] has no supply"
    }
  }
}
if {$open > 20} {
  fault "[expr {$open - 20}] more supply pins have no supply"
}

# grid
# cells off their rows touch no rail yet, so a block that is only globally placed gets its grid checked alone
set legal [expr {![catch {check_placement}]}]
foreach net $supplies {
  if {[llength [$net getBTerms]] == 0} {
    fault "supply [$net getName] has no pin"
  }
  if {$legal} {
    set broken [catch {check_power_grid -net [$net getName]}]
  } else {
    set broken [catch {check_power_grid -net [$net getName] -floorplanning}]
  }
  if {$broken} {
    fault "the grid of [$net getName] is broken"
  }
}

puts "[$block getName]: [llength $macros] macros, [llength $supplies] supplies, cells legal $legal, [llength $faults] faults"
if {[llength $faults]} {
  exit 1
}
