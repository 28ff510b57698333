set design rtr_port
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
set libraries {}
foreach name $corners {
  dict set libraries $name [kit_liberty $name]
  foreach file [dict get $libraries $name] {
    read_liberty $file
  }
}
if {[info exists stage_input]} {
  read_db $stage_input
} else {
  read_kit_lef
  read_verilog $::env(NETLIST)
  link_design $design
}
read_sdc $::env(SDC_FILE)

set_kit_parasitics
set_kit_dont_use

# the partition keeps M7 free for the top's straps and its trunk
proc set_block_layers {} {
  set_routing_layers -signal M2-M6 -clock M4-M6
}
