module rtr_slice
  import rtr_pkg::*;
(
  input  logic          xpos_rx_clk,
  input  logic          xpos_rx_rst_n,
  input  logic          xpos_rx_valid,
  input  logic [271:0]  xpos_rx_flit,
  output logic          xpos_rx_ready,
  output logic [3:0]    xpos_rx_credit,
  output logic          xpos_rx_up,
  input  logic          xpos_rx_sender_up,
  input  logic          xpos_tx_clk,
  input  logic          xpos_tx_rst_n,
  output logic          xpos_tx_valid,
  output logic [271:0]  xpos_tx_flit,
  input  logic          xpos_tx_ready,
  input  logic [3:0]    xpos_tx_credit,
  input  logic          xpos_tx_up,
  output logic          xpos_tx_sender_up,

  input  logic          xneg_rx_clk,
  input  logic          xneg_rx_rst_n,
  input  logic          xneg_rx_valid,
  input  logic [271:0]  xneg_rx_flit,
  output logic          xneg_rx_ready,
  output logic [3:0]    xneg_rx_credit,
  output logic          xneg_rx_up,
  input  logic          xneg_rx_sender_up,
  input  logic          xneg_tx_clk,
  input  logic          xneg_tx_rst_n,
  output logic          xneg_tx_valid,
  output logic [271:0]  xneg_tx_flit,
  input  logic          xneg_tx_ready,
  input  logic [3:0]    xneg_tx_credit,
  input  logic          xneg_tx_up,
  output logic          xneg_tx_sender_up,

  input  logic          ypos_rx_clk,
  input  logic          ypos_rx_rst_n,
  input  logic          ypos_rx_valid,
  input  logic [271:0]  ypos_rx_flit,
  output logic          ypos_rx_ready,
  output logic [3:0]    ypos_rx_credit,
  output logic          ypos_rx_up,
  input  logic          ypos_rx_sender_up,
  input  logic          ypos_tx_clk,
  input  logic          ypos_tx_rst_n,
  output logic          ypos_tx_valid,
  output logic [271:0]  ypos_tx_flit,
  input  logic          ypos_tx_ready,
  input  logic [3:0]    ypos_tx_credit,
  input  logic          ypos_tx_up,
  output logic          ypos_tx_sender_up,

  input  logic          yneg_rx_clk,
  input  logic          yneg_rx_rst_n,
  input  logic          yneg_rx_valid,
  input  logic [271:0]  yneg_rx_flit,
  output logic          yneg_rx_ready,
  output logic [3:0]    yneg_rx_credit,
  output logic          yneg_rx_up,
  input  logic          yneg_rx_sender_up,
  input  logic          yneg_tx_clk,
  input  logic          yneg_tx_rst_n,
  output logic          yneg_tx_valid,
  output logic [271:0]  yneg_tx_flit,
  input  logic          yneg_tx_ready,
  input  logic [3:0]    yneg_tx_credit,
  input  logic          yneg_tx_up,
  output logic          yneg_tx_sender_up,

  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          cfg_clk,
  input  logic          cfg_rst_n,

  input  logic          host_in_req_valid,
  output logic          host_in_req_ready,
  input  logic [255:0]  host_in_req_data,
  input  logic [15:0]   host_in_req_sideband,
  input  logic          host_in_rsp_valid,
  output logic          host_in_rsp_ready,
  input  logic [255:0]  host_in_rsp_data,
  input  logic [15:0]   host_in_rsp_sideband,
  output logic          host_out_req_valid,
  input  logic          host_out_req_ready,
  output logic [255:0]  host_out_req_data,
  output logic [15:0]   host_out_req_sideband,
  output logic          host_out_rsp_valid,
  input  logic          host_out_rsp_ready,
  output logic [255:0]  host_out_rsp_data,
  output logic [15:0]   host_out_rsp_sideband,

  input  logic          axi_awvalid,
  output logic          axi_awready,
  input  logic [11:0]   axi_awaddr,
  input  logic [2:0]    axi_awprot,
  input  logic          axi_wvalid,
  output logic          axi_wready,
  input  logic [31:0]   axi_wdata,
  input  logic [3:0]    axi_wstrb,
  output logic          axi_bvalid,
  input  logic          axi_bready,
  output logic [1:0]    axi_bresp,
  input  logic          axi_arvalid,
  output logic          axi_arready,
  input  logic [11:0]   axi_araddr,
  input  logic [2:0]    axi_arprot,
  output logic          axi_rvalid,
  input  logic          axi_rready,
  output logic [31:0]   axi_rdata,
  output logic [1:0]    axi_rresp,

  input  logic          scan_clk,
  input  logic          scan_mode,
  input  logic          scan_en,
  input  logic [39:0]   scan_in,
  output logic [39:0]   scan_out
);

  localparam int AWAKE_HOLD = 8;

  logic top_clk;
  logic top_rst_n;
  logic reg_clk;
  logic reg_rst_n;
  logic ring_clk;

  logic [3:0]       port_enable;
  logic [9:0]       timeout;
  logic [3:0]       port_ring_busy;
  logic [3:0]       port_busy;
  logic [3:0]       stage_grant;
  logic [3:0][3:0]  allow_give;
  logic [3:0][3:0]  allow_spend;
  logic [3:0][3:0]  credit_release;
  logic [3:0][3:0]  divert_clear;
  logic [3:0][19:0] credit_count;
  logic [3:0]       rx_up;
  logic [3:0]       tx_up;

  slot_t xpos_center_out;
  slot_t xpos_far_out;
  slot_t xneg_center_out;
  slot_t xneg_far_out;
  slot_t ypos_center_out;
  slot_t ypos_far_out;
  slot_t yneg_center_out;
  slot_t yneg_far_out;
  logic  xpos_hold;
  logic  ypos_hold;
  logic  unused_xneg_hold;
  logic  unused_yneg_hold;

  slot_t [1:0]            pass_in;
  slot_t [1:0]            pass_out;
  logic [1:0]             eject_want;
  logic [1:0]             eject_class;
  flit_t [1:0]            eject_flit;
  logic [1:0]             eject_grant;
  logic [1:0]             decline_valid;
  logic [1:0][1:0]        decline_port;
  logic [1:0][1:0]        decline_vn;
  logic [3:0][3:0]        pending_zero;
  logic [1:0]             stage_busy;
  logic [1:0]             queue_busy;

  logic [1:0]             wr_valid;
  slot_t [1:0]            wr_slot;
  logic [1:0][ECC_W-1:0]  wr_check;
  logic [1:0]             wr_accept;
  logic [1:0]             skip_valid;
  logic [1:0][1:0]        skip_vn;
  logic [1:0][1:0]        skip_port;
  logic [1:0][4:0]        skip_entry;
  logic [1:0]             inj_valid;
  slot_t [1:0]            inj_slot;
  logic [1:0]             inj_free;

  logic [1:0]             host_wr_valid;
  flit_t [1:0]            host_wr_flit;
  logic [1:0][ECC_W-1:0]  host_wr_check;
  logic [1:0]             host_wr_accept;
  logic [1:0]             host_room_ok;
  logic [1:0]             host_sel;
  logic [1:0]             ej_valid;
  flit_t [1:0]            ej_flit;
  logic [1:0][1:0]        ej_port;
  logic [1:0][1:0]        ej_vn;
  logic [1:0]             ej_from_input;

  logic        err_corrected;
  logic        err_uncorrectable;
  logic        err_parity;
  logic        moved;
  logic [1:0]  err_log_vn;
  logic [6:0]  err_log_entry;
  logic [9:0]  err_log_syndrome;
  logic        buffer_gate_open;
  logic        reads_in_flight;
  logic        host_gate_open;

  logic        ring_awake_q;
  logic        ring_awake_out_q;
  logic [3:0]  awake_hold_count;
  logic        ring_awake_hold;
  logic [3:0]  awake_run_count;
  logic        inject_allowed;
  logic        ring_gate_d;
  logic        ring_gate_q;

  logic        unused_inputs;

  // clocks and resets

  rtr_clock_mux u_core_clock_mux (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (top_clk)
  );

  rtr_clock_mux u_cfg_clock_mux (
    .clk0    (cfg_clk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (reg_clk)
  );

  rtr_reset_sync u_core_reset_sync (
    .clk       (top_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (top_rst_n)
  );

  rtr_reset_sync u_cfg_reset_sync (
    .clk       (reg_clk),
    .rst_n_in  (cfg_rst_n),
    .rst_n_out (reg_rst_n)
  );

  // partitions, ypos and yneg on the ring after pass 0, xpos and xneg after pass 1
  // each partition muxes its own scan clock, so it takes core_clk ahead of the top's mux

  rtr_port u_port_xpos (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .port_id         (PORT_XPOS),
    .rx_clk          (xpos_rx_clk),
    .rx_rst_n        (xpos_rx_rst_n),
    .rx_valid        (xpos_rx_valid),
    .rx_flit         (xpos_rx_flit),
    .rx_ready        (xpos_rx_ready),
    .rx_credit       (xpos_rx_credit),
    .rx_up           (xpos_rx_up),
    .rx_sender_up    (xpos_rx_sender_up),
    .tx_clk          (xpos_tx_clk),
    .tx_rst_n        (xpos_tx_rst_n),
    .tx_valid        (xpos_tx_valid),
    .tx_flit         (xpos_tx_flit),
    .tx_ready        (xpos_tx_ready),
    .tx_credit       (xpos_tx_credit),
    .tx_up           (xpos_tx_up),
    .tx_sender_up    (xpos_tx_sender_up),
    .port_enable     (port_enable[0]),
    .ring_center_in  (pass_out[1]),
    .ring_far_out    (xpos_far_out),
    .ring_far_in     (xneg_center_out),
    .ring_center_out (xpos_center_out),
    .ring_hold_in    (1'b0),
    .ring_hold_out   (xpos_hold),
    .ring_awake      (ring_awake_out_q),
    .ring_busy       (port_ring_busy[0]),
    .stage_grant     (stage_grant[0]),
    .allow_give      (allow_give[0]),
    .allow_spend     (allow_spend[0]),
    .release_credit  (credit_release[0]),
    .divert_clear    (divert_clear[0]),
    .credit_count    (credit_count[0]),
    .busy            (port_busy[0]),
    .scan_clk        (scan_clk),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[7:0]),
    .scan_out        (scan_out[7:0])
  );

  rtr_port u_port_xneg (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .port_id         (PORT_XNEG),
    .rx_clk          (xneg_rx_clk),
    .rx_rst_n        (xneg_rx_rst_n),
    .rx_valid        (xneg_rx_valid),
    .rx_flit         (xneg_rx_flit),
    .rx_ready        (xneg_rx_ready),
    .rx_credit       (xneg_rx_credit),
    .rx_up           (xneg_rx_up),
    .rx_sender_up    (xneg_rx_sender_up),
    .tx_clk          (xneg_tx_clk),
    .tx_rst_n        (xneg_tx_rst_n),
    .tx_valid        (xneg_tx_valid),
    .tx_flit         (xneg_tx_flit),
    .tx_ready        (xneg_tx_ready),
    .tx_credit       (xneg_tx_credit),
    .tx_up           (xneg_tx_up),
    .tx_sender_up    (xneg_tx_sender_up),
    .port_enable     (port_enable[1]),
    .ring_center_in  (xpos_far_out),
    .ring_far_out    (xneg_far_out),
    .ring_far_in     (xneg_far_out),
    .ring_center_out (xneg_center_out),
    .ring_hold_in    (xpos_hold),
    .ring_hold_out   (unused_xneg_hold),
    .ring_awake      (ring_awake_out_q),
    .ring_busy       (port_ring_busy[1]),
    .stage_grant     (stage_grant[1]),
    .allow_give      (allow_give[1]),
    .allow_spend     (allow_spend[1]),
    .release_credit  (credit_release[1]),
    .divert_clear    (divert_clear[1]),
    .credit_count    (credit_count[1]),
    .busy            (port_busy[1]),
    .scan_clk        (scan_clk),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[15:8]),
    .scan_out        (scan_out[15:8])
  );

  rtr_port u_port_ypos (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .port_id         (PORT_YPOS),
    .rx_clk          (ypos_rx_clk),
    .rx_rst_n        (ypos_rx_rst_n),
    .rx_valid        (ypos_rx_valid),
    .rx_flit         (ypos_rx_flit),
    .rx_ready        (ypos_rx_ready),
    .rx_credit       (ypos_rx_credit),
    .rx_up           (ypos_rx_up),
    .rx_sender_up    (ypos_rx_sender_up),
    .tx_clk          (ypos_tx_clk),
    .tx_rst_n        (ypos_tx_rst_n),
    .tx_valid        (ypos_tx_valid),
    .tx_flit         (ypos_tx_flit),
    .tx_ready        (ypos_tx_ready),
    .tx_credit       (ypos_tx_credit),
    .tx_up           (ypos_tx_up),
    .tx_sender_up    (ypos_tx_sender_up),
    .port_enable     (port_enable[2]),
    .ring_center_in  (pass_out[0]),
    .ring_far_out    (ypos_far_out),
    .ring_far_in     (yneg_center_out),
    .ring_center_out (ypos_center_out),
    .ring_hold_in    (1'b0),
    .ring_hold_out   (ypos_hold),
    .ring_awake      (ring_awake_out_q),
    .ring_busy       (port_ring_busy[2]),
    .stage_grant     (stage_grant[2]),
    .allow_give      (allow_give[2]),
    .allow_spend     (allow_spend[2]),
    .release_credit  (credit_release[2]),
    .divert_clear    (divert_clear[2]),
    .credit_count    (credit_count[2]),
    .busy            (port_busy[2]),
    .scan_clk        (scan_clk),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[23:16]),
    .scan_out        (scan_out[23:16])
  );

  rtr_port u_port_yneg (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .port_id         (PORT_YNEG),
    .rx_clk          (yneg_rx_clk),
    .rx_rst_n        (yneg_rx_rst_n),
    .rx_valid        (yneg_rx_valid),
    .rx_flit         (yneg_rx_flit),
    .rx_ready        (yneg_rx_ready),
    .rx_credit       (yneg_rx_credit),
    .rx_up           (yneg_rx_up),
    .rx_sender_up    (yneg_rx_sender_up),
    .tx_clk          (yneg_tx_clk),
    .tx_rst_n        (yneg_tx_rst_n),
    .tx_valid        (yneg_tx_valid),
    .tx_flit         (yneg_tx_flit),
    .tx_ready        (yneg_tx_ready),
    .tx_credit       (yneg_tx_credit),
    .tx_up           (yneg_tx_up),
    .tx_sender_up    (yneg_tx_sender_up),
    .port_enable     (port_enable[3]),
    .ring_center_in  (ypos_far_out),
    .ring_far_out    (yneg_far_out),
    .ring_far_in     (yneg_far_out),
    .ring_center_out (yneg_center_out),
    .ring_hold_in    (ypos_hold),
    .ring_hold_out   (unused_yneg_hold),
    .ring_awake      (ring_awake_out_q),
    .ring_busy       (port_ring_busy[3]),
    .stage_grant     (stage_grant[3]),
    .allow_give      (allow_give[3]),
    .allow_spend     (allow_spend[3]),
    .release_credit  (credit_release[3]),
    .divert_clear    (divert_clear[3]),
    .credit_count    (credit_count[3]),
    .busy            (port_busy[3]),
    .scan_clk        (scan_clk),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[31:24]),
    .scan_out        (scan_out[31:24])
  );

  assign rx_up = {yneg_rx_up, ypos_rx_up, xneg_rx_up, xpos_rx_up};
  assign tx_up = {yneg_tx_up, ypos_tx_up, xneg_tx_up, xpos_tx_up};

  // top chains are stitched in the layout
  assign scan_out[39:32] = '0;

  // ring-awake, collected and distributed through one register each

  always_ff @(posedge top_clk) begin
    if (!top_rst_n) begin
      ring_awake_q <= 1'b0;
      ring_awake_out_q <= 1'b0;
      awake_hold_count <= '0;
      awake_run_count <= '0;
      inject_allowed <= 1'b0;
    end else begin
      ring_awake_q <= port_ring_busy != '0 || stage_busy != '0 || queue_busy != '0 || reads_in_flight;
      ring_awake_out_q <= ring_awake_q;
      if (ring_awake_q) begin
        awake_hold_count <= 4'(AWAKE_HOLD);
      end else if (awake_hold_count != '0) begin
        awake_hold_count <= awake_hold_count - 4'd1;
      end
      if (!ring_awake_out_q) begin
        awake_run_count <= '0;
      end else if (awake_run_count != 4'(AWAKE_HOLD)) begin
        awake_run_count <= awake_run_count + 4'd1;
      end
      // the injection stages insert only once every ring region has seen ring-awake, as the partitions do.
      // the flag is a register because the injection credit it frees reaches the selector's pick at once.
      inject_allowed <= ring_awake_out_q && awake_run_count >= 4'(AWAKE_HOLD - 1);
    end
  end

  assign ring_awake_hold = ring_awake_q || awake_hold_count != '0;

  // ring region gate, also open for reads on their way to an injection queue and during reset
  assign ring_gate_d = !top_rst_n || ring_awake_hold || reads_in_flight || queue_busy != '0;

  always_ff @(posedge top_clk) begin
    ring_gate_q <= ring_gate_d;
  end

  rtr_clock_gate u_ring_gate (
    .clk         (top_clk),
    .enable      (ring_gate_q),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  // pass 0 runs west to east and feeds ypos and yneg, pass 1 runs east to west and feeds xpos and xneg

  assign pass_in[0] = xpos_center_out;
  assign pass_in[1] = ypos_center_out;

  for (genvar pass = 0; pass < 2; pass++) begin : g_pass
    rtr_ring_pass #(
      .DEST_Y (pass == 0)
    ) u_pass (
      .clk            (top_clk),
      .ring_clk       (ring_clk),
      .rst_n          (top_rst_n),
      .scan_en        (scan_en),
      .inject_allowed (inject_allowed),
      .slot_in        (pass_in[pass]),
      .slot_out       (pass_out[pass]),
      .pending_zero   (pending_zero),
      .host_room_ok   (host_room_ok),
      .eject_want     (eject_want[pass]),
      .eject_class    (eject_class[pass]),
      .eject_flit     (eject_flit[pass]),
      .eject_grant    (eject_grant[pass]),
      .decline_valid  (decline_valid[pass]),
      .decline_port   (decline_port[pass]),
      .decline_vn     (decline_vn[pass]),
      .skip_valid     (skip_valid[pass]),
      .skip_vn        (skip_vn[pass]),
      .skip_port      (skip_port[pass]),
      .skip_entry     (skip_entry[pass]),
      .wr_valid       (wr_valid[pass]),
      .wr_slot        (wr_slot[pass]),
      .wr_check       (wr_check[pass]),
      .wr_accept      (wr_accept[pass]),
      .inj_valid      (inj_valid[pass]),
      .inj_slot       (inj_slot[pass]),
      .inj_free       (inj_free[pass]),
      .stage_busy     (stage_busy[pass]),
      .queue_busy     (queue_busy[pass])
    );
  end

  // host port, class 0 requests and class 1 responses

  rtr_host u_host (
    .clk             (top_clk),
    .rst_n           (top_rst_n),
    .scan_en         (scan_en),
    .ring_awake_hold (ring_awake_hold),
    .gate_open       (host_gate_open),
    .in_valid        ({host_in_rsp_valid, host_in_req_valid}),
    .in_ready        ({host_in_rsp_ready, host_in_req_ready}),
    .in_data         ({host_in_rsp_data, host_in_req_data}),
    .in_sideband     ({host_in_rsp_sideband, host_in_req_sideband}),
    .out_valid       ({host_out_rsp_valid, host_out_req_valid}),
    .out_ready       ({host_out_rsp_ready, host_out_req_ready}),
    .out_data        ({host_out_rsp_data, host_out_req_data}),
    .out_sideband    ({host_out_rsp_sideband, host_out_req_sideband}),
    .wr_valid        (host_wr_valid),
    .wr_flit         (host_wr_flit),
    .wr_check        (host_wr_check),
    .wr_accept       (host_wr_accept),
    .sel             (host_sel),
    .ej_valid        (ej_valid),
    .ej_flit         (ej_flit),
    .ej_port         (ej_port),
    .ej_vn           (ej_vn),
    .ej_from_input   (ej_from_input),
    .room_ok         (host_room_ok),
    .eject_want      (eject_want),
    .eject_class     (eject_class),
    .eject_flit      (eject_flit),
    .eject_grant     (eject_grant),
    .decline_valid   (decline_valid),
    .decline_port    (decline_port),
    .decline_vn      (decline_vn),
    .pending_zero    (pending_zero)
  );

  // turn buffers and output selection

  rtr_buffer u_buffer (
    .clk               (top_clk),
    .rst_n             (top_rst_n),
    .scan_en           (scan_en),
    .ring_awake_hold   (ring_awake_hold),
    .wr_valid          (wr_valid),
    .wr_slot           (wr_slot),
    .wr_check          (wr_check),
    .wr_accept         (wr_accept),
    .host_wr_valid     (host_wr_valid),
    .host_wr_flit      (host_wr_flit),
    .host_wr_check     (host_wr_check),
    .host_wr_accept    (host_wr_accept),
    .skip_valid        (skip_valid),
    .skip_vn           (skip_vn),
    .skip_port         (skip_port),
    .skip_entry        (skip_entry),
    .stage_grant       (stage_grant),
    .allow_give        (allow_give),
    .allow_spend       (allow_spend),
    .credit_release    (credit_release),
    .divert_clear      (divert_clear),
    .inj_valid         (inj_valid),
    .inj_slot          (inj_slot),
    .inj_free          (inj_free),
    .host_room_ok      (host_room_ok),
    .host_sel          (host_sel),
    .ej_valid          (ej_valid),
    .ej_flit           (ej_flit),
    .ej_port           (ej_port),
    .ej_vn             (ej_vn),
    .ej_from_input     (ej_from_input),
    .timeout           (timeout),
    .err_corrected     (err_corrected),
    .err_uncorrectable (err_uncorrectable),
    .err_parity        (err_parity),
    .moved             (moved),
    .err_log_vn        (err_log_vn),
    .err_log_entry     (err_log_entry),
    .err_log_syndrome  (err_log_syndrome),
    .gate_open         (buffer_gate_open),
    .reads_in_flight   (reads_in_flight)
  );

  // register block

  rtr_regs u_regs (
    .clk               (reg_clk),
    .rst_n             (reg_rst_n),
    .core_clk          (top_clk),
    .core_rst_n        (top_rst_n),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .port_enable       (port_enable),
    .timeout           (timeout),
    .rx_up             (rx_up),
    .tx_up             (tx_up),
    .ring_awake        (ring_awake_q),
    .port_busy         (port_busy),
    .ring_gate_open    (ring_gate_q),
    .buffer_gate_open  (buffer_gate_open),
    .host_gate_open    (host_gate_open),
    .credit_count      (credit_count),
    .err_corrected     (err_corrected),
    .err_uncorrectable (err_uncorrectable),
    .err_parity        (err_parity),
    .moved             (moved),
    .err_log_vn        (err_log_vn),
    .err_log_entry     (err_log_entry),
    .err_log_syndrome  (err_log_syndrome)
  );

  // protection bits carry no meaning here, and the top chains exist only after stitching
  assign unused_inputs = ^{axi_awprot, axi_arprot, scan_in[39:32]};

  // checks

  ring_writes_clocked: assert property (@(posedge top_clk) top_rst_n !== 1'b1 || !(inj_valid != '0 || pass_in[0].valid || pass_in[1].valid) || ring_gate_q);

endmodule
