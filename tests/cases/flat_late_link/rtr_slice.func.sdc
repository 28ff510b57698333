# the top's functional constraints with the link inputs given 700 ps of the
# link clock's period in place of 380, more than the partitions' hold
# padding leaves them
source constraints/rtr_slice.func.sdc
foreach port {xpos xneg ypos yneg} {
  set_input_delay -clock ${port}_rx_clk -max 700 [get_ports "${port}_rx_valid ${port}_rx_flit*"]
}
