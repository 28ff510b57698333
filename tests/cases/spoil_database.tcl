read_db $::env(CASE_DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set nanometre [expr {[$block getDefUnits] / 1000.0}]

# an instance moved by whole nanometres
if {[info exists ::env(CASE_MOVE)]} {
  lassign $::env(CASE_MOVE) name dx dy
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + round($dx * $nanometre)}] [expr {$y + round($dy * $nanometre)}]
  $inst setPlacementStatus $status
  puts "moved $name by $dx, $dy nm"
}

# a coarser manufacturing grid
if {[info exists ::env(CASE_GRID_NM)]} {
  $tech setManufacturingGrid [expr {round($::env(CASE_GRID_NM) * $nanometre)}]
  puts "manufacturing grid $::env(CASE_GRID_NM) nm"
}

# a layer without tracks
if {[info exists ::env(CASE_DROP_TRACKS)]} {
  set grid [$block findTrackGrid [$tech findLayer $::env(CASE_DROP_TRACKS)]]
  if {$grid eq "NULL"} {
    error "$::env(CASE_DROP_TRACKS) has no tracks to drop"
  }
  odb::dbTrackGrid_destroy $grid
  puts "dropped the $::env(CASE_DROP_TRACKS) tracks"
}

write_db $::env(CASE_OUTPUT)
