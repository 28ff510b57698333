if {[file extension $::env(PROOF_DESIGN)] eq ".odb"} {
  read_db $::env(PROOF_DESIGN)
} else {
  foreach lef $::env(PROOF_LEF) {
    read_lef $lef
  }
  read_verilog $::env(PROOF_DESIGN)
  link_design $::env(PROOF_TOP)
}

# ports that the proof leaves out become plain nets
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match $::env(PROOF_REMOVE) [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog $::env(PROOF_NETLIST)
