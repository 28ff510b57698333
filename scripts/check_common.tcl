# Fill, decap and tap cells are left out of every count by their LEF class.
# Decaps are class CORE SPACER in the kit, and the names are checked as well
# in case another library gives them plain CORE.
proc standard_cell {master} {
  if {[$master isBlock] || [$master isPad]} {
    return 0
  }
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    return 0
  }
  return [expr {![regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]}]
}

# short name of what an instance is, for the table of what was left out
proc cell_kind {master} {
  if {[$master isBlock]} {
    return macro
  }
  set name [$master getName]
  foreach {pattern kind} {^DECAP decap ^FILLER fill ^TAPCELL tap} {
    if {[regexp $pattern $name]} {
      return $kind
    }
  }
  return [string tolower [$master getType]]
}

proc read_check_database {path level} {
  if {![file exists $path]} {
    error "no database $path"
  }
  read_db $path
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "$path holds no block"
  }
  if {[$block getName] ne $level} {
    error "$path holds [$block getName], not $level"
  }
  return $block
}
