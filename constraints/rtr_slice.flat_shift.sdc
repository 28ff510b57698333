# In shift every domain runs on scan_clk, so no crossing is left to bound.

# The partitions' own shift exceptions, which the top's SDC does not reach
# inside the copies: a scan flop's D pin captures nothing while scan_en is
# high, and scan_en holds every clock gate open. The proofs stand beside
# the same exceptions in rtr_slice.shift.sdc, and the cells of the top are
# matched again here.
set scan_flops [get_cells -hierarchical -quiet -filter "ref_name =~ SDF*" *]
if {[llength $scan_flops]} {
  set_false_path -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]
}
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *]
if {[llength $clock_gates]} {
  set_false_path -to [get_pins -of_objects $clock_gates -filter "lib_pin_name == ENA"]
}
