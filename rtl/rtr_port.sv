module rtr_port
  import rtr_pkg::*;
#(
  parameter int STAGING_DEPTH = 6
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [1:0]  port_id,
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        rx_valid,
  input  flit_t       rx_flit,
  output logic        rx_ready,
  output logic [3:0]  rx_credit,
  output logic        rx_up,
  input  logic        rx_sender_up,
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  output logic        tx_valid,
  output flit_t       tx_flit,
  input  logic        tx_ready,
  input  logic [3:0]  tx_credit,
  input  logic        tx_up,
  output logic        tx_sender_up,
  input  logic        port_enable,
  input  slot_t       ring_center_in,
  output slot_t       ring_far_out,
  input  slot_t       ring_far_in,
  output slot_t       ring_center_out,
  input  logic        ring_hold_in,
  output logic        ring_hold_out,
  input  logic        ring_awake,
  output logic        ring_busy,
  output logic        stage_grant,
  output logic [3:0]  allow_give,
  input  logic [3:0]  allow_spend,
  input  logic [3:0]  release_credit,
  input  logic [3:0]  divert_clear,
  output logic [19:0] credit_count,
  output logic        busy,
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int STAGE_COUNT_W = $clog2(STAGING_DEPTH + 1);

  // clocks for scan
  logic clk;
  logic rx_clock;
  logic tx_clock;
  logic gated_clk;

  rtr_clock_mux u_core_clock_mux (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (clk)
  );

  rtr_clock_mux u_rx_clock_mux (
    .clk0    (rx_clk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (rx_clock)
  );

  rtr_clock_mux u_tx_clock_mux (
    .clk0    (tx_clk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (tx_clock)
  );

  // a core reset also resets both link sides, and each link reset also resets the core-side half
  // of its FIFO. a FIFO then never runs one side against a side in reset.
  // the link sides release four edges after their reset, because their data synchronizers have no
  // reset. by then each has sampled the other side in reset, which holds while no clock of the pair
  // is slower than two periods of the other.
  logic rx_any_rst_n;
  logic tx_any_rst_n;
  logic rst_n;
  logic rx_rst_sync_n;
  logic rx_read_rst_n;
  logic tx_rst_sync_n;
  logic tx_write_rst_n;

  assign rx_any_rst_n = rx_rst_n && core_rst_n;
  assign tx_any_rst_n = tx_rst_n && core_rst_n;

  rtr_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (rst_n)
  );

  rtr_reset_sync #(
    .STAGES (4)
  ) u_rx_reset (
    .clk       (rx_clock),
    .rst_n_in  (rx_any_rst_n),
    .rst_n_out (rx_rst_sync_n)
  );

  rtr_reset_sync #(
    .STAGES (4)
  ) u_rx_read_reset (
    .clk       (clk),
    .rst_n_in  (rx_any_rst_n),
    .rst_n_out (rx_read_rst_n)
  );

  rtr_reset_sync #(
    .STAGES (4)
  ) u_tx_reset (
    .clk       (tx_clock),
    .rst_n_in  (tx_any_rst_n),
    .rst_n_out (tx_rst_sync_n)
  );

  rtr_reset_sync #(
    .STAGES (4)
  ) u_tx_write_reset (
    .clk       (clk),
    .rst_n_in  (tx_any_rst_n),
    .rst_n_out (tx_write_rst_n)
  );

  // the enable register of the regional gate holds the gate open during reset, because the gated
  // registers reset synchronously.
  logic gate_open;
  logic gate_request;
  logic ring_awake_hold;
  logic rx_pending;
  logic route_active;
  logic output_active;
  logic staging_active;
  logic ring_active;

  // the head can still be read in the cycle the link falls, when the FIFO's own request is already masked
  assign gate_request = ring_awake_hold || rx_pending || head_valid || route_active || output_active || staging_active ||
                        ring_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_open <= 1'b1;
    end else begin
      gate_open <= gate_request;
    end
  end

  rtr_clock_gate u_region_gate (
    .clk         (clk),
    .enable      (gate_open),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  assign busy = gate_open;

  // receive link and FIFO
  logic       rx_write;
  logic       rx_write_clear;
  logic       rx_write_full;
  logic       rx_write_room;
  logic       rx_write_at_zero;
  logic       link_up;
  logic       head_valid;
  logic [1:0] head_vn;
  logic       head_hops;
  logic       ring_soon;
  flit_t      head_flit;
  logic       read;
  logic       read_straight;
  logic [3:0] straight_vn;
  logic [3:0] ring_vn;
  logic [3:0] straight_waiting;

  rtr_port_rx_link u_rx_link (
    .rx_clk         (rx_clock),
    .rx_rst_n       (rx_rst_sync_n),
    .rx_valid       (rx_valid),
    .rx_sender_up   (rx_sender_up),
    .port_enable    (port_enable),
    .write_full     (rx_write_full),
    .write_room     (rx_write_room),
    .write_at_zero  (rx_write_at_zero),
    .write          (rx_write),
    .write_clear    (rx_write_clear),
    .rx_ready       (rx_ready),
    .rx_up          (rx_up),
    .rx_credit      (rx_credit),
    .clk            (clk),
    .rst_n          (rst_n),
    .read_rst_n     (rx_read_rst_n),
    .read_ring      (ring_vn),
    .read_straight  (straight_vn),
    .release_credit (release_credit),
    .link_up        (link_up)
  );

  rtr_port_rx_fifo u_rx_fifo (
    .rx_clk        (rx_clock),
    .rx_rst_n      (rx_rst_sync_n),
    .scan_en       (scan_en),
    .write         (rx_write),
    .write_flit    (rx_flit),
    .write_clear   (rx_write_clear),
    .write_full    (rx_write_full),
    .write_room    (rx_write_room),
    .write_at_zero (rx_write_at_zero),
    .clk           (clk),
    .read_rst_n    (rx_read_rst_n),
    .y_dimension   (port_id[1]),
    .read          (read),
    .read_clear    (!link_up),
    .head_valid    (head_valid),
    .head_vn       (head_vn),
    .head_hops     (head_hops),
    .ring_soon     (ring_soon),
    .pending       (rx_pending),
    .head_flit     (head_flit)
  );

  // route stage
  logic [3:0] credit_ready;
  logic       straight_slot;
  logic       straight_want;
  logic       insert_room;
  logic       leave;
  logic [3:0] leave_vn;
  logic [3:0] leave_diverted;
  logic       route_valid;
  logic       route_straight;
  logic [4:0] route_entry;
  logic       route_diverted;
  flit_t      route_flit;

  rtr_port_route u_route (
    .clk              (clk),
    .gated_clk        (gated_clk),
    .rst_n            (rst_n),
    .head_valid       (head_valid),
    .head_vn          (head_vn),
    .head_hops        (head_hops),
    .head_flit        (head_flit),
    .credit_ready     (credit_ready),
    .straight_slot    (straight_slot),
    .insert_room      (insert_room),
    .leave_diverted   (leave_diverted),
    .divert_clear     (divert_clear),
    .straight_want    (straight_want),
    .read             (read),
    .read_straight    (read_straight),
    .straight_vn      (straight_vn),
    .ring_vn          (ring_vn),
    .straight_waiting (straight_waiting),
    .route_valid      (route_valid),
    .route_straight   (route_straight),
    .route_entry      (route_entry),
    .route_diverted   (route_diverted),
    .route_flit       (route_flit),
    .active           (route_active)
  );

  // ring stations and insertion queue
  logic remove;

  rtr_port_ring u_ring (
    .clk             (clk),
    .gated_clk       (gated_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .port_id         (port_id),
    .ring_center_in  (ring_center_in),
    .ring_far_out    (ring_far_out),
    .ring_far_in     (ring_far_in),
    .ring_center_out (ring_center_out),
    .ring_hold_in    (ring_hold_in),
    .ring_hold_out   (ring_hold_out),
    .ring_awake      (ring_awake),
    .ring_busy       (ring_busy),
    .ring_awake_hold (ring_awake_hold),
    .insert_write    (route_valid && !route_straight),
    .insert_entry    (route_entry),
    .insert_diverted (route_diverted),
    .insert_flit     (route_flit),
    .insert_room     (insert_room),
    .remove          (remove),
    .active          (ring_active)
  );

  // staging queue and grants
  logic [STAGE_COUNT_W-1:0] stage_count;
  flit_t                    stage_flit;
  logic                     stage_diverted;
  logic                     stage_pop;

  rtr_port_staging #(
    .STAGING_DEPTH (STAGING_DEPTH)
  ) u_staging (
    .clk           (clk),
    .gated_clk     (gated_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .push          (remove),
    .push_flit     (ring_center_in.flit),
    .push_diverted (ring_center_in.diverted),
    .pop           (stage_pop),
    .count         (stage_count),
    .head_flit     (stage_flit),
    .head_diverted (stage_diverted),
    .stage_grant   (stage_grant),
    .active        (staging_active)
  );

  // output register
  logic                            tx_link_ok;
  logic [$clog2(TX_FIFO_DEPTH):0]  tx_used;
  flit_t                           out_flit;

  rtr_port_output #(
    .STAGING_DEPTH (STAGING_DEPTH)
  ) u_output (
    .clk            (clk),
    .gated_clk      (gated_clk),
    .rst_n          (rst_n),
    .y_dimension    (port_id[1]),
    .tx_link_ok     (tx_link_ok),
    .tx_used        (tx_used),
    .straight_want  (straight_want),
    .ring_soon      (ring_soon),
    .read_straight  (read_straight),
    .route_valid    (route_valid),
    .route_straight (route_straight),
    .route_flit     (route_flit),
    .stage_count    (stage_count),
    .stage_flit     (stage_flit),
    .stage_diverted (stage_diverted),
    .straight_slot  (straight_slot),
    .stage_pop      (stage_pop),
    .leave          (leave),
    .leave_vn       (leave_vn),
    .leave_diverted (leave_diverted),
    .out_flit       (out_flit),
    .active         (output_active)
  );

  // transmit link state. while the synchronized tx_up is low the transmit FIFO is drained as if
  // every flit were taken. the link comes back only after the core has answered the last session
  // and finished writing its flits, and the FIFO is empty, so no flit crosses into the next session,
  // and the core sees the link up only through this state. a session can end before the core sees
  // it, so tx_session holds until the core's answer arrives, however short the session was.
  logic       tx_up_seen;
  logic       tx_live;
  logic       tx_start;
  logic       tx_session;
  logic       session_core;
  logic       core_sending;
  logic       core_sending_tx;
  logic       core_sending_late;
  logic       fifo_valid;
  logic       credit_open;
  logic [3:0] credit_step;

  rtr_sync #(.WIDTH(1)) u_tx_up_sync (
    .clk (tx_clock),
    .d   (tx_up),
    .q   (tx_up_seen)
  );

  rtr_sync #(.WIDTH(1)) u_sending_sync (
    .clk (tx_clock),
    .d   (core_sending),
    .q   (core_sending_tx)
  );

  always_ff @(posedge tx_clock) begin
    if (!tx_rst_sync_n) begin
      tx_live <= 1'b0;
      tx_session <= 1'b0;
      core_sending_late <= 1'b1;
    end else begin
      tx_live <= tx_up_seen && (tx_live || tx_start);
      tx_session <= tx_start || (tx_session && !core_sending_late);
      core_sending_late <= core_sending_tx;
    end
  end

  assign tx_start = tx_up_seen && !tx_live && !tx_session && !core_sending_late && !fifo_valid;

  // credits are ignored while the synchronized tx_up is low. those that arrive before the core has
  // seen the link up wait here, because the core drops every arrival while its view is down.
  assign credit_open = tx_live && core_sending_tx;

  for (genvar v = 0; v < 4; v++) begin : g_credit_wait
    logic [4:0] waiting;

    assign credit_step[v] = credit_open && (tx_credit[v] || (waiting != '0));

    always_ff @(posedge tx_clock) begin
      if (!tx_rst_sync_n || !tx_up_seen) begin
        waiting <= '0;
      end else begin
        waiting <= waiting + 5'(tx_credit[v]) - 5'(credit_step[v]);
      end
    end

    assert property (@(posedge tx_clock) disable iff (!tx_rst_sync_n) waiting <= 5'(LINK_CREDITS));
  end

  // the core counts as sending from the time it sees a session open until its last booked flit is
  // in the FIFO, and one cycle longer so that the write pointer crosses to tx_clk before this does
  logic link_before;
  logic output_before;

  rtr_sync #(.WIDTH(1)) u_session_sync (
    .clk (clk),
    .d   (tx_session),
    .q   (session_core)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_before <= 1'b0;
      output_before <= 1'b0;
      core_sending <= 1'b0;
    end else begin
      link_before <= tx_link_ok;
      output_before <= output_active;
      core_sending <= session_core || tx_link_ok || link_before || output_active || output_before;
    end
  end

  // transmit FIFO and downstream credits
  rtr_port_tx_fifo u_tx_fifo (
    .clk         (clk),
    .gated_clk   (gated_clk),
    .write_rst_n (tx_write_rst_n),
    .scan_en     (scan_en),
    .write       (leave),
    .write_flit  (out_flit),
    .used        (tx_used),
    .tx_clk      (tx_clock),
    .tx_rst_n    (tx_rst_sync_n),
    .tx_ready    (tx_ready || !tx_live),
    .tx_valid    (fifo_valid),
    .tx_flit     (tx_flit)
  );

  assign tx_valid = fifo_valid && tx_live;

  rtr_port_tx_credit u_tx_credit (
    .tx_clk       (tx_clock),
    .tx_rst_n     (tx_rst_sync_n),
    .port_enable  (port_enable),
    .tx_credit    (credit_step),
    .tx_sender_up (tx_sender_up),
    .clk          (clk),
    .rst_n        (rst_n),
    .write_rst_n  (tx_write_rst_n),
    .tx_up        (tx_live),
    .take         (straight_vn),
    .take_waiting (straight_waiting),
    .leave        (leave_vn),
    .allow_spend  (allow_spend),
    .allow_give   (allow_give),
    .credit_count (credit_count),
    .credit_ready (credit_ready),
    .link_ok      (tx_link_ok)
  );

  // every valid bit of the gated region has already opened the gate
  assert property (@(posedge clk) disable iff (!rst_n) !(head_valid || route_active || output_active || staging_active) || gate_open);

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
