set design rtr_slice
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set views_dir $::env(PARTITION_VIEWS)

# The SRAM views are typical only; the SDC derates them for the corners.
proc level_liberty {corner} {
  global platform_dir views_dir
  return [concat [kit_liberty $corner] \
    [lmap sram {fakeram7_64x256 fakeram7_64x28} {expr {"$platform_dir/lib/NLDM/$sram.lib"}}] \
    [list $views_dir/rtr_port_[corner_name $corner].lib]]
}

proc read_level_liberty {corner} {
  global libraries
  dict set libraries $corner [level_liberty $corner]
  foreach file [dict get $libraries $corner] {
    if {[get_libs -quiet [file rootname [file tail $file]]] eq ""} {
      read_liberty $file
    }
  }
}

if {![info exists corners]} {
  set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
}
set libraries {}
foreach name $corners {
  read_level_liberty $name
}
if {[info exists stage_input]} {
  read_db $stage_input
} else {
  read_kit_lef
  foreach sram {fakeram7_64x256 fakeram7_64x28} {
    read_lef $platform_dir/lef/$sram.lef
  }
  read_lef $views_dir/rtr_port.lef
  read_verilog $::env(NETLIST)
  link_design $design
}
read_sdc $::env(SDC_FILE)

set_kit_parasitics
set_kit_dont_use

# M8 and M9 carry only the supplies
proc set_block_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}
