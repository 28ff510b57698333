set design rtr_slice
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set views_dir $::env(PARTITION_VIEWS)

# The SRAM views are typical only; the SDC derates them for the corners.
read_kit_liberty $corner
foreach sram {fakeram7_64x256 fakeram7_64x28} {
  read_liberty $platform_dir/lib/NLDM/$sram.lib
}
read_liberty $views_dir/rtr_port_[corner_name $corner].lib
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
