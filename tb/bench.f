tb/rtr_fault_pkg.sv
tb/rtr_tb_pkg.sv
tb/rtr_ref_model.sv
tb/rtr_scoreboard.sv
tb/rtr_link_source.sv
tb/rtr_link_sink.sv
tb/rtr_host_agent.sv
tb/rtr_axi_master.sv
tb/rtr_tb.sv
