# The partitions' own crossings between core_clk and their link clocks, with
# the same bounds as the partition's SDC. Only a flat run sees these paths,
# since the top times each partition by its Liberty view.
foreach port {xpos xneg ypos yneg} {
  foreach link "${port}_rx_clk ${port}_tx_clk" {
    set_max_delay 888.889 -ignore_clock_latency -from [get_clocks $link] -to [get_clocks core_clk]
    set_max_delay 888.889 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $link]
    set_false_path -hold -from [get_clocks $link] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $link]
  }
}
