module rtr_buffer
  import rtr_pkg::*;
  import rtr_buffer_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic                                   ring_awake_hold,

  input  logic [NUM_VNS-1:0][NUM_LANES-1:0]      wr_request,
  input  logic [NUM_CLASSES-1:0][NUM_LANES-1:0]  wr_cancel,
  input  logic [NUM_CLASSES-1:0][NUM_LANES-1:0]  wr_marked,
  input  slot_t [NUM_CLASSES-1:0][NUM_LANES-1:0] wr_slot,
  output logic [NUM_VNS-1:0][NUM_LANES-1:0]      wr_accept,

  input  logic [NUM_CLASSES-1:0]                 host_wr_valid,
  input  flit_t [NUM_CLASSES-1:0]                host_wr_flit,
  output logic [NUM_CLASSES-1:0]                 host_wr_accept,

  input  logic [NUM_LANES-1:0]                   skip_valid,
  input  logic [NUM_LANES-1:0][1:0]              skip_vn,
  input  logic [NUM_LANES-1:0][1:0]              skip_port,
  input  logic [NUM_LANES-1:0][4:0]              skip_entry,

  input  logic [NUM_PORTS-1:0]                   stage_grant,
  input  logic [NUM_PORTS-1:0][NUM_VNS-1:0]      allow_give,
  output logic [NUM_PORTS-1:0][NUM_VNS-1:0]      allow_spend,
  output logic [NUM_PORTS-1:0][NUM_VNS-1:0]      credit_release,
  output logic [NUM_PORTS-1:0][NUM_VNS-1:0]      divert_clear,

  output logic [NUM_CLASSES-1:0][NUM_LANES-1:0]  read_valid,
  output read_t [NUM_CLASSES-1:0][NUM_LANES-1:0] read_data,
  input  logic [NUM_CLASSES-1:0][NUM_LANES-1:0]  read_free,

  input  logic [NUM_CLASSES-1:0]                 host_read_ok,
  output logic [NUM_CLASSES-1:0]                 host_read_want,
  output logic [NUM_CLASSES-1:0]                 host_read_take,

  input  logic [9:0]                             timeout,
  output logic                                   err_corrected,
  output logic                                   err_uncorrectable,
  output logic                                   err_parity,
  output logic                                   moved,
  output logic [1:0]                             err_log_vn,
  output logic [6:0]                             err_log_entry,
  output logic [ECC_W-1:0]                       err_log_syndrome,

  output logic                                   gate_open,
  output logic                                   reads_in_flight
);

  logic region_clk;
  logic region_busy;

  logic [NUM_VNS-1:0]                        host_request;
  logic [NUM_VNS-1:0]                        host_accept;
  logic [NUM_VNS-1:0][1:0]                   skip_hit;
  logic [1:0][6:0]                           skip_index;

  logic [NUM_VNS-1:0]                        read_request;
  logic [NUM_VNS-1:0][6:0]                   read_entry;
  logic [NUM_VNS-1:0][FLIT_W+ECC_W-1:0]      read_word;
  logic [NUM_VNS-1:0][1:0]                   bank_block;

  logic [NUM_VNS-1:0][NUM_QUEUES-1:0]        select;
  cand_t [NUM_VNS-1:0][NUM_QUEUES-1:0]       cand;
  logic [NUM_VNS-1:0][3:0]                   release_input;
  logic [NUM_VNS-1:0][NUM_QUEUES-1:0]        parity_error;
  logic [NUM_VNS-1:0][3:0]                   drop_divert;
  logic [NUM_VNS-1:0]                        buffer_busy;

  sel_t [NUM_CONSUMERS-1:0]                  sel;
  logic [NUM_PORTS-1:0][NUM_VNS-1:0]         spend;
  logic [NUM_PORTS-1:0][NUM_VNS-1:0]         selected_divert_clear;
  logic [NUM_CONSUMERS-1:0]                  moved_event;
  logic [NUM_CLASSES-1:0]                    read_busy;

  logic [NUM_CONSUMERS-1:0]                  corrected;
  logic [NUM_CONSUMERS-1:0]                  uncorrectable;
  logic [NUM_CONSUMERS-1:0][1:0]             error_vn;
  logic [NUM_CONSUMERS-1:0][6:0]             error_entry;
  logic [NUM_CONSUMERS-1:0][ECC_W-1:0]       error_syndrome;
  logic [3:0]                                pulse_pending;

  // regional gate, enable registered on the free-running clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_open <= 1'b1;
    end else begin
      gate_open <= region_busy;
    end
  end

  rtr_clock_gate u_region_gate (
    .clk         (clk),
    .enable      (gate_open),
    .test_enable (scan_en),
    .gated_clk   (region_clk)
  );

  assign region_busy = ring_awake_hold || |wr_request || |host_wr_valid || |skip_valid ||
                       |buffer_busy || |read_busy || |pulse_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_in_flight <= 1'b0;
    end else begin
      reads_in_flight <= |buffer_busy || |read_busy;
    end
  end

  // ring flits arrive only while the ring has been awake, so the region is open
  assert property (@(posedge clk) disable iff (!rst_n) !(|skip_valid) || gate_open);

  // requests per vn
  always_comb begin
    for (int v = 0; v < NUM_VNS; v++) begin
      for (int k = 0; k < 2; k++) begin
        skip_hit[v][k] = skip_valid[k] && skip_vn[k] == 2'(v);
      end
      host_request[v] = host_wr_valid[v / 2] && host_wr_flit[v / 2][VN_LO] == 1'(v % 2);
    end
    for (int k = 0; k < 2; k++) begin
      skip_index[k] = 7'(skip_port[k]) * 7'd24 + 7'(skip_entry[k]);
      host_wr_accept[k] = host_accept[2 * k] || host_accept[2 * k + 1];
    end
  end

  // turn buffers
  rtr_turn_buffer #(
    .VN (2'd0)
  ) u_vn0 (
    .clk           (region_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .gate_open     (gate_open),
    .pass_request  (wr_request[0]),
    .pass_cancel   (wr_cancel[0]),
    .pass_marked   (wr_marked[0]),
    .pass_slot     (wr_slot[0]),
    .pass_accept   (wr_accept[0]),
    .host_request  (host_request[0]),
    .host_flit     (host_wr_flit[0]),
    .host_accept   (host_accept[0]),
    .skip_valid    (skip_hit[0]),
    .skip_index    (skip_index),
    .read_request  (read_request[0]),
    .read_entry    (read_entry[0]),
    .read_word     (read_word[0]),
    .bank_block    (bank_block[0]),
    .select        (select[0]),
    .timeout       (timeout),
    .cand          (cand[0]),
    .release_input (release_input[0]),
    .parity_error  (parity_error[0]),
    .drop_divert   (drop_divert[0]),
    .busy          (buffer_busy[0])
  );

  rtr_turn_buffer #(
    .VN (2'd1)
  ) u_vn1 (
    .clk           (region_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .gate_open     (gate_open),
    .pass_request  (wr_request[1]),
    .pass_cancel   (wr_cancel[0]),
    .pass_marked   (wr_marked[0]),
    .pass_slot     (wr_slot[0]),
    .pass_accept   (wr_accept[1]),
    .host_request  (host_request[1]),
    .host_flit     (host_wr_flit[0]),
    .host_accept   (host_accept[1]),
    .skip_valid    (skip_hit[1]),
    .skip_index    (skip_index),
    .read_request  (read_request[1]),
    .read_entry    (read_entry[1]),
    .read_word     (read_word[1]),
    .bank_block    (bank_block[1]),
    .select        (select[1]),
    .timeout       (timeout),
    .cand          (cand[1]),
    .release_input (release_input[1]),
    .parity_error  (parity_error[1]),
    .drop_divert   (drop_divert[1]),
    .busy          (buffer_busy[1])
  );

  rtr_turn_buffer #(
    .VN (2'd2)
  ) u_vn2 (
    .clk           (region_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .gate_open     (gate_open),
    .pass_request  (wr_request[2]),
    .pass_cancel   (wr_cancel[1]),
    .pass_marked   (wr_marked[1]),
    .pass_slot     (wr_slot[1]),
    .pass_accept   (wr_accept[2]),
    .host_request  (host_request[2]),
    .host_flit     (host_wr_flit[1]),
    .host_accept   (host_accept[2]),
    .skip_valid    (skip_hit[2]),
    .skip_index    (skip_index),
    .read_request  (read_request[2]),
    .read_entry    (read_entry[2]),
    .read_word     (read_word[2]),
    .bank_block    (bank_block[2]),
    .select        (select[2]),
    .timeout       (timeout),
    .cand          (cand[2]),
    .release_input (release_input[2]),
    .parity_error  (parity_error[2]),
    .drop_divert   (drop_divert[2]),
    .busy          (buffer_busy[2])
  );

  rtr_turn_buffer #(
    .VN (2'd3)
  ) u_vn3 (
    .clk           (region_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .gate_open     (gate_open),
    .pass_request  (wr_request[3]),
    .pass_cancel   (wr_cancel[1]),
    .pass_marked   (wr_marked[1]),
    .pass_slot     (wr_slot[1]),
    .pass_accept   (wr_accept[3]),
    .host_request  (host_request[3]),
    .host_flit     (host_wr_flit[1]),
    .host_accept   (host_accept[3]),
    .skip_valid    (skip_hit[3]),
    .skip_index    (skip_index),
    .read_request  (read_request[3]),
    .read_entry    (read_entry[3]),
    .read_word     (read_word[3]),
    .bank_block    (bank_block[3]),
    .select        (select[3]),
    .timeout       (timeout),
    .cand          (cand[3]),
    .release_input (release_input[3]),
    .parity_error  (parity_error[3]),
    .drop_divert   (drop_divert[3]),
    .busy          (buffer_busy[3])
  );

  // selection
  rtr_selector u_selector (
    .clk            (region_clk),
    .free_clk       (clk),
    .rst_n          (rst_n),
    .gate_open      (gate_open),
    .cand           (cand),
    .bank_block     (bank_block),
    .host_read_ok   (host_read_ok),
    .host_read_want (host_read_want),
    .host_read_take (host_read_take),
    .stage_grant    (stage_grant),
    .allow_give     (allow_give),
    .read_free      (read_free),
    .select         (select),
    .read_request   (read_request),
    .read_entry     (read_entry),
    .sel            (sel),
    .spend          (spend),
    .divert_clear   (selected_divert_clear),
    .moved          (moved_event)
  );

  // reads, corrected beside each class's stations
  rtr_read_pipe #(
    .CLASS (1'b0)
  ) u_read_request (
    .clk            (region_clk),
    .rst_n          (rst_n),
    .sel            (sel[1:0]),
    .read_word      (read_word[1:0]),
    .read_valid     (read_valid[0]),
    .read_data      (read_data[0]),
    .corrected      (corrected[1:0]),
    .uncorrectable  (uncorrectable[1:0]),
    .error_vn       (error_vn[1:0]),
    .error_entry    (error_entry[1:0]),
    .error_syndrome (error_syndrome[1:0]),
    .busy           (read_busy[0])
  );

  rtr_read_pipe #(
    .CLASS (1'b1)
  ) u_read_response (
    .clk            (region_clk),
    .rst_n          (rst_n),
    .sel            (sel[3:2]),
    .read_word      (read_word[3:2]),
    .read_valid     (read_valid[1]),
    .read_data      (read_data[1]),
    .corrected      (corrected[3:2]),
    .uncorrectable  (uncorrectable[3:2]),
    .error_vn       (error_vn[3:2]),
    .error_entry    (error_entry[3:2]),
    .error_syndrome (error_syndrome[3:2]),
    .busy           (read_busy[1])
  );

  // pulses to the rest of the top
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allow_spend <= '0;
      credit_release <= '0;
      divert_clear <= '0;
    end else begin
      allow_spend <= spend;
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int v = 0; v < NUM_VNS; v++) begin
          credit_release[p][v] <= gate_open && release_input[v][p];
          divert_clear[p][v] <= selected_divert_clear[p][v] || (gate_open && drop_divert[v][p]);
        end
      end
    end
  end

  rtr_event_pulse #(
    .WIDTH (NUM_CONSUMERS)
  ) u_corrected_pulse (
    .clk     (clk),
    .rst_n   (rst_n),
    .events  (gate_open ? corrected : '0),
    .pulse   (err_corrected),
    .pending (pulse_pending[0])
  );

  rtr_event_pulse #(
    .WIDTH (NUM_CONSUMERS)
  ) u_uncorrectable_pulse (
    .clk     (clk),
    .rst_n   (rst_n),
    .events  (gate_open ? uncorrectable : '0),
    .pulse   (err_uncorrectable),
    .pending (pulse_pending[1])
  );

  rtr_event_pulse #(
    .WIDTH (NUM_VNS * NUM_QUEUES)
  ) u_parity_pulse (
    .clk     (clk),
    .rst_n   (rst_n),
    .events  (gate_open ? parity_error : '0),
    .pulse   (err_parity),
    .pending (pulse_pending[2])
  );

  rtr_event_pulse #(
    .WIDTH (NUM_CONSUMERS)
  ) u_moved_pulse (
    .clk     (clk),
    .rst_n   (rst_n),
    .events  (moved_event),
    .pulse   (moved),
    .pending (pulse_pending[3])
  );

  // log of the last uncorrectable word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_log_vn <= '0;
      err_log_entry <= '0;
      err_log_syndrome <= '0;
    end else if (gate_open) begin
      for (int k = 0; k < NUM_CONSUMERS; k++) begin
        if (uncorrectable[k]) begin
          err_log_vn <= error_vn[k];
          err_log_entry <= error_entry[k];
          err_log_syndrome <= error_syndrome[k];
        end
      end
    end
  end

endmodule
