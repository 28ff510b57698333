# Hook of flow/rtr_slice/eco.tcl: the router's repair of a routed design.
# repair_routed_timing repairs setup, hold and limits on extracted wires,
# routes and extracts again after each round, and takes back a round that
# loses; finish_route then mends the markers that routing left (opens among
# them) and returns how many remain; sign-off judges any that do.
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules {*}$extract_options] \
  -route_args [list -droute_end_iter 64 {*}$route_limit]
puts "markers left after routing: [finish_route]"
