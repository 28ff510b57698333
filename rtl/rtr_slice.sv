module rtr_slice
  import rtr_pkg::*;
  import rtr_buffer_pkg::*;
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

  // lane stages, in the order a slot meets them
  slot_t                  lane0_in;
  slot_t                  request0_out;
  slot_t                  host0_out;
  slot_t                  response0_out;
  slot_t                  lane1_in;
  slot_t                  response1_out;
  slot_t                  host1_out;
  slot_t                  request1_out;

  logic [1:0][1:0]        station_hold;
  logic [1:0]             part_hold_q;
  logic [1:0][1:0]        station_stage_busy;
  logic [1:0][1:0]        station_queue_busy;
  logic [1:0]             host_stage_busy;

  logic [3:0][1:0]        wr_request;
  logic [1:0][1:0]        wr_cancel;
  logic [1:0][1:0]        wr_marked;
  slot_t [1:0][1:0]       wr_slot;
  logic [3:0][1:0]        wr_accept;
  logic [1:0][1:0][1:0]   station_request;
  logic [1:0][1:0][1:0]   station_accept;

  logic [1:0][1:0]        read_valid;
  read_t [1:0][1:0]       read_data;
  logic [1:0][1:0]        read_free;

  logic [1:0]             read_ok;
  logic [1:0]             read_want;
  logic [1:0]             read_take;
  logic [1:0]             reserve_ok;
  logic [1:0]             reserve_take;
  logic [1:0]             direct_ok;
  logic [1:0]             direct_take;
  logic [1:0]             lane_direct_take;
  logic [3:0]             decline_valid;
  logic [3:0][1:0]        decline_port;
  logic [3:0][1:0]        decline_vn;
  logic [3:0][3:0]        pending_zero;

  logic [1:0]             eject_valid;
  logic [1:0]             eject_class;
  flit_t [1:0]            eject_flit;
  logic [1:0]             arrive_claimed;
  logic [1:0]             read_arrive;
  logic [1:0][1:0]        read_port;
  logic [1:0][1:0]        read_vn;

  logic [1:0]             skip_valid;
  logic [1:0][1:0]        skip_vn;
  logic [1:0][1:0]        skip_port;
  logic [1:0][4:0]        skip_entry;

  logic [1:0]             unused_reserve_take;
  logic [1:0]             unused_decline_valid;
  logic [1:0][1:0]        unused_decline_port;
  logic [1:0][1:0]        unused_decline_vn;

  logic [1:0]             host_wr_valid;
  flit_t [1:0]            host_wr_flit;
  logic [1:0]             host_wr_accept;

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
  logic        ring_awake_west_q;
  logic        ring_awake_east_q;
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

  // partitions, ypos and yneg on the ring after lane 0, xpos and xneg after lane 1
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
    .ring_center_in  (request1_out),
    .ring_far_out    (xpos_far_out),
    .ring_far_in     (xneg_center_out),
    .ring_center_out (xpos_center_out),
    .ring_hold_in    (part_hold_q[0]),
    .ring_hold_out   (xpos_hold),
    .ring_awake      (ring_awake_west_q),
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
    .ring_hold_in    (xpos_hold || part_hold_q[0]),
    .ring_hold_out   (unused_xneg_hold),
    .ring_awake      (ring_awake_west_q),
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
    .ring_center_in  (response0_out),
    .ring_far_out    (ypos_far_out),
    .ring_far_in     (yneg_center_out),
    .ring_center_out (ypos_center_out),
    .ring_hold_in    (part_hold_q[1]),
    .ring_hold_out   (ypos_hold),
    .ring_awake      (ring_awake_east_q),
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
    .ring_hold_in    (ypos_hold || part_hold_q[1]),
    .ring_hold_out   (unused_yneg_hold),
    .ring_awake      (ring_awake_east_q),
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
      ring_awake_west_q <= 1'b0;
      ring_awake_east_q <= 1'b0;
      awake_hold_count <= '0;
      awake_run_count <= '0;
      inject_allowed <= 1'b0;
    end else begin
      ring_awake_q <= port_ring_busy != '0 || station_stage_busy != '0 || host_stage_busy != '0 ||
                      station_queue_busy != '0 || reads_in_flight;
      ring_awake_out_q <= ring_awake_q;
      // copies for the partitions of each side, which stand up to 360 um from the middle
      ring_awake_west_q <= ring_awake_q;
      ring_awake_east_q <= ring_awake_q;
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
      // the stations insert only once every ring region has seen ring-awake, as the partitions do.
      // the flag is a register because the insertion credit it frees reaches the selector at once.
      inject_allowed <= ring_awake_out_q && awake_run_count >= 4'(AWAKE_HOLD - 1);
    end
  end

  assign ring_awake_hold = ring_awake_q || awake_hold_count != '0;

  // partitions' holds
  // A lane's last station stands at the far end of the centre from the partitions that feed the lane, so its hold
  // register is some 300 um from the near partition's ring_hold_in and 450 um from the end partition's, which the
  // wire did not reach in one cycle (layouts D2 and D3: 75 to 95 ps short at the end partition, D6: 56 ps at the
  // near one). Both partitions of a lane take the stations' holds a cycle later from a register between them, and
  // the end partition also the near partition's own hold as before. The hold only spreads empty slots, so a
  // cycle's delay costs a waiting head at most one slot.

  always_ff @(posedge top_clk) begin
    if (!top_rst_n) begin
      part_hold_q <= '0;
    end else begin
      part_hold_q[0] <= station_hold[0][0] || station_hold[1][0];
      part_hold_q[1] <= station_hold[0][1] || station_hold[1][1];
    end
  end

  // ring region gate, also open for reads on their way to an insertion queue and during reset
  assign ring_gate_d = !top_rst_n || ring_awake_hold || reads_in_flight || station_queue_busy != '0;

  always_ff @(posedge top_clk) begin
    ring_gate_q <= ring_gate_d;
  end

  rtr_clock_gate u_ring_gate (
    .clk         (top_clk),
    .enable      (ring_gate_q),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  // ring lanes
  // Lane 0 runs west to east from xpos to ypos past the request, host and response stations, lane 1 east to
  // west in the reverse order. Station [c][l] is class c's on lane l; the station that stands last on a lane
  // holds the first one, and both hold the two partitions that feed the lane.

  assign lane0_in = xpos_center_out;
  assign lane1_in = ypos_center_out;

  rtr_vn_station #(
    .CLASS  (1'b0),
    .AHEAD  (1'b1),
    .DEST_Y (1'b1)
  ) u_request_station0 (
    .clk            (top_clk),
    .ring_clk       (ring_clk),
    .rst_n          (top_rst_n),
    .scan_en        (scan_en),
    .inject_allowed (inject_allowed),
    .hold_in        (station_hold[1][0]),
    .hold_out       (station_hold[0][0]),
    .slot_in        (lane0_in),
    .slot_out       (request0_out),
    .wr_request     (station_request[0][0]),
    .wr_cancel      (wr_cancel[0][0]),
    .wr_marked      (wr_marked[0][0]),
    .wr_slot        (wr_slot[0][0]),
    .wr_accept      (station_accept[0][0]),
    .reserve_ok     (reserve_ok[0]),
    .pending_zero   (pending_zero),
    .reserve_take   (reserve_take[0]),
    .decline_valid  (decline_valid[0]),
    .decline_port   (decline_port[0]),
    .decline_vn     (decline_vn[0]),
    .read_valid     (read_valid[0][0]),
    .read_data      (read_data[0][0]),
    .read_free      (read_free[0][0]),
    .stage_busy     (station_stage_busy[0][0]),
    .queue_busy     (station_queue_busy[0][0])
  );

  rtr_host_station #(
    .AHEAD_CLASS (1'b0)
  ) u_host_station0 (
    .clk            (top_clk),
    .ring_clk       (ring_clk),
    .rst_n          (top_rst_n),
    .slot_in        (request0_out),
    .slot_out       (host0_out),
    .direct_ok      (direct_ok[1]),
    .pending_zero   (pending_zero),
    .direct_take    (lane_direct_take[0]),
    .decline_valid  (decline_valid[2]),
    .decline_port   (decline_port[2]),
    .decline_vn     (decline_vn[2]),
    .eject_valid    (eject_valid[0]),
    .eject_class    (eject_class[0]),
    .eject_flit     (eject_flit[0]),
    .arrive_claimed (arrive_claimed[0]),
    .read_arrive    (read_arrive[0]),
    .read_port      (read_port[0]),
    .read_vn        (read_vn[0]),
    .skip_valid     (skip_valid[0]),
    .skip_vn        (skip_vn[0]),
    .skip_port      (skip_port[0]),
    .skip_entry     (skip_entry[0]),
    .stage_busy     (host_stage_busy[0])
  );

  rtr_vn_station #(
    .CLASS  (1'b1),
    .AHEAD  (1'b0),
    .DEST_Y (1'b1)
  ) u_response_station0 (
    .clk            (top_clk),
    .ring_clk       (ring_clk),
    .rst_n          (top_rst_n),
    .scan_en        (scan_en),
    .inject_allowed (inject_allowed),
    .hold_in        (1'b0),
    .hold_out       (station_hold[1][0]),
    .slot_in        (host0_out),
    .slot_out       (response0_out),
    .wr_request     (station_request[1][0]),
    .wr_cancel      (wr_cancel[1][0]),
    .wr_marked      (wr_marked[1][0]),
    .wr_slot        (wr_slot[1][0]),
    .wr_accept      (station_accept[1][0]),
    .reserve_ok     (1'b0),
    .pending_zero   (pending_zero),
    .reserve_take   (unused_reserve_take[0]),
    .decline_valid  (unused_decline_valid[0]),
    .decline_port   (unused_decline_port[0]),
    .decline_vn     (unused_decline_vn[0]),
    .read_valid     (read_valid[1][0]),
    .read_data      (read_data[1][0]),
    .read_free      (read_free[1][0]),
    .stage_busy     (station_stage_busy[1][0]),
    .queue_busy     (station_queue_busy[1][0])
  );

  rtr_vn_station #(
    .CLASS  (1'b1),
    .AHEAD  (1'b1),
    .DEST_Y (1'b0)
  ) u_response_station1 (
    .clk            (top_clk),
    .ring_clk       (ring_clk),
    .rst_n          (top_rst_n),
    .scan_en        (scan_en),
    .inject_allowed (inject_allowed),
    .hold_in        (station_hold[0][1]),
    .hold_out       (station_hold[1][1]),
    .slot_in        (lane1_in),
    .slot_out       (response1_out),
    .wr_request     (station_request[1][1]),
    .wr_cancel      (wr_cancel[1][1]),
    .wr_marked      (wr_marked[1][1]),
    .wr_slot        (wr_slot[1][1]),
    .wr_accept      (station_accept[1][1]),
    .reserve_ok     (reserve_ok[1]),
    .pending_zero   (pending_zero),
    .reserve_take   (reserve_take[1]),
    .decline_valid  (decline_valid[1]),
    .decline_port   (decline_port[1]),
    .decline_vn     (decline_vn[1]),
    .read_valid     (read_valid[1][1]),
    .read_data      (read_data[1][1]),
    .read_free      (read_free[1][1]),
    .stage_busy     (station_stage_busy[1][1]),
    .queue_busy     (station_queue_busy[1][1])
  );

  rtr_host_station #(
    .AHEAD_CLASS (1'b1)
  ) u_host_station1 (
    .clk            (top_clk),
    .ring_clk       (ring_clk),
    .rst_n          (top_rst_n),
    .slot_in        (response1_out),
    .slot_out       (host1_out),
    .direct_ok      (direct_ok[0]),
    .pending_zero   (pending_zero),
    .direct_take    (lane_direct_take[1]),
    .decline_valid  (decline_valid[3]),
    .decline_port   (decline_port[3]),
    .decline_vn     (decline_vn[3]),
    .eject_valid    (eject_valid[1]),
    .eject_class    (eject_class[1]),
    .eject_flit     (eject_flit[1]),
    .arrive_claimed (arrive_claimed[1]),
    .read_arrive    (read_arrive[1]),
    .read_port      (read_port[1]),
    .read_vn        (read_vn[1]),
    .skip_valid     (skip_valid[1]),
    .skip_vn        (skip_vn[1]),
    .skip_port      (skip_port[1]),
    .skip_entry     (skip_entry[1]),
    .stage_busy     (host_stage_busy[1])
  );

  rtr_vn_station #(
    .CLASS  (1'b0),
    .AHEAD  (1'b0),
    .DEST_Y (1'b0)
  ) u_request_station1 (
    .clk            (top_clk),
    .ring_clk       (ring_clk),
    .rst_n          (top_rst_n),
    .scan_en        (scan_en),
    .inject_allowed (inject_allowed),
    .hold_in        (1'b0),
    .hold_out       (station_hold[0][1]),
    .slot_in        (host1_out),
    .slot_out       (request1_out),
    .wr_request     (station_request[0][1]),
    .wr_cancel      (wr_cancel[0][1]),
    .wr_marked      (wr_marked[0][1]),
    .wr_slot        (wr_slot[0][1]),
    .wr_accept      (station_accept[0][1]),
    .reserve_ok     (1'b0),
    .pending_zero   (pending_zero),
    .reserve_take   (unused_reserve_take[1]),
    .decline_valid  (unused_decline_valid[1]),
    .decline_port   (unused_decline_port[1]),
    .decline_vn     (unused_decline_vn[1]),
    .read_valid     (read_valid[0][1]),
    .read_data      (read_data[0][1]),
    .read_free      (read_free[0][1]),
    .stage_busy     (station_stage_busy[0][1]),
    .queue_busy     (station_queue_busy[0][1])
  );

  // write requests by vn and lane; a station's two vns are its class's even and odd one
  always_comb begin
    for (int v = 0; v < NUM_VNS; v++) begin
      for (int lane = 0; lane < 2; lane++) begin
        wr_request[v][lane] = station_request[v / 2][lane][v % 2];
        station_accept[v / 2][lane][v % 2] = wr_accept[v][lane];
      end
    end
  end

  // a class's direct ejection happens on the lane where its station stands after the host station
  assign direct_take[0] = lane_direct_take[1];
  assign direct_take[1] = lane_direct_take[0];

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
    .wr_accept       (host_wr_accept),
    .read_ok         (read_ok),
    .read_want       (read_want),
    .read_take       (read_take),
    .reserve_ok      (reserve_ok),
    .reserve_take    (reserve_take),
    .direct_ok       (direct_ok),
    .direct_take     (direct_take),
    .eject_valid     (eject_valid),
    .eject_class     (eject_class),
    .eject_flit      (eject_flit),
    .arrive_claimed  (arrive_claimed),
    .read_arrive     (read_arrive),
    .read_port       (read_port),
    .read_vn         (read_vn),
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
    .wr_request        (wr_request),
    .wr_cancel         (wr_cancel),
    .wr_marked         (wr_marked),
    .wr_slot           (wr_slot),
    .wr_accept         (wr_accept),
    .host_wr_valid     (host_wr_valid),
    .host_wr_flit      (host_wr_flit),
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
    .read_valid        (read_valid),
    .read_data         (read_data),
    .read_free         (read_free),
    .host_read_ok      (read_ok),
    .host_read_want    (read_want),
    .host_read_take    (read_take),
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

  // protection bits carry no meaning here, and the top chains exist only after stitching. The vn stations
  // that stand after the host station on their lane never reserve or decline.
  assign unused_inputs = ^{axi_awprot, axi_arprot, scan_in[39:32], unused_reserve_take, unused_decline_valid,
                           unused_decline_port, unused_decline_vn};

  // checks

  ring_writes_clocked: assert property (@(posedge top_clk) top_rst_n !== 1'b1 || !(read_valid != '0 || lane0_in.valid || lane1_in.valid) || ring_gate_q);

endmodule
