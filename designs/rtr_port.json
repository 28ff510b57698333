{
  "top": "rtr_port",
  "files": [
    "rtl/rtr_pkg.sv",
    "rtl/rtr_clock_gate.sv",
    "rtl/rtr_clock_mux.sv",
    "rtl/rtr_port.sv",
    "rtl/rtr_port_output.sv",
    "rtl/rtr_port_ring.sv",
    "rtl/rtr_port_route.sv",
    "rtl/rtr_port_rx_fifo.sv",
    "rtl/rtr_port_rx_link.sv",
    "rtl/rtr_port_staging.sv",
    "rtl/rtr_port_tx_credit.sv",
    "rtl/rtr_port_tx_fifo.sv",
    "rtl/rtr_reset_sync.sv",
    "rtl/rtr_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "rx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rtr_tb",
    "files": [
      "rtl/rtr_buffer_pkg.sv",
      "rtl/rtr_secded_pkg.sv",
      "rtl/rtr_buffer.sv",
      "rtl/rtr_event_pulse.sv",
      "rtl/rtr_host.sv",
      "rtl/rtr_queue_ctrl.sv",
      "rtl/rtr_read_pipe.sv",
      "rtl/rtr_regs.sv",
      "rtl/rtr_host_station.sv",
      "rtl/rtr_rr_arbiter.sv",
      "rtl/rtr_secded_dec.sv",
      "rtl/rtr_secded_enc.sv",
      "rtl/rtr_secded_syndrome.sv",
      "rtl/rtr_selector.sv",
      "rtl/rtr_slice.sv",
      "rtl/rtr_sram_64x256.sv",
      "rtl/rtr_sram_64x28.sv",
      "rtl/rtr_turn_buffer.sv",
      "rtl/rtr_vn_station.sv",
      "tb/rtr_fault_pkg.sv",
      "tb/rtr_tb_pkg.sv",
      "tb/rtr_ref_model.sv",
      "tb/rtr_scoreboard.sv",
      "tb/rtr_link_source.sv",
      "tb/rtr_link_sink.sv",
      "tb/rtr_host_agent.sv",
      "tb/rtr_axi_master.sv",
      "tb/rtr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=reset_core +seed=2",
      "+test=reset_rx +seed=3",
      "+test=reset_tx +seed=4",
      "+test=axi +seed=5",
      "+test=host_refuse +seed=6",
      "+test=gates +seed=7",
      "+test=turn_one_vn +seed=8",
      "+test=ecc +seed=9",
      "+test=skip +seed=10",
      "+test=divert +seed=11",
      "+test=starve +seed=12"
    ],
    "instance": "dut.u_port_xpos"
  },
  "spec": "doc/plan.rst",
  "model": "tb/rtr_ref_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rtr_port.func.sdc"
    ]
  },
  "goal": {
    "figure": "port_flits_per_1000_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Cellular Router thesis, Chapter 6"
    ]
  }
}