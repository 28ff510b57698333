module rtr_turn_buffer
  import rtr_pkg::*;
  import rtr_buffer_pkg::*;
#(
  parameter logic [1:0] VN = 2'd0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    gate_open,

  input  logic [1:0]              pass_request,
  input  logic [1:0]              pass_cancel,
  input  logic [1:0]              pass_marked,
  input  slot_t [1:0]             pass_slot,
  output logic [1:0]              pass_accept,
  input  logic                    host_request,
  input  flit_t                   host_flit,
  output logic                    host_accept,

  input  logic [1:0]              skip_valid,
  input  logic [1:0][6:0]         skip_index,

  input  logic                    read_request,
  input  logic [6:0]              read_entry,
  output logic [FLIT_W+ECC_W-1:0] read_word,
  output logic [1:0]              bank_block,

  input  logic [NUM_QUEUES-1:0]   select,
  input  logic [9:0]              timeout,
  output cand_t [NUM_QUEUES-1:0]  cand,
  output logic [3:0]              release_input,
  output logic [NUM_QUEUES-1:0]   parity_error,
  output logic [3:0]              drop_divert,
  output logic                    busy
);

  logic [4:0]  host_tail;
  logic        host_free_ok;
  logic        occupied;

  // read selected last cycle, at the macros this cycle
  logic        read_valid;
  logic        read_bank;
  logic [5:0]  read_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_request;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= read_entry[0];
    read_addr <= read_entry[6:1];
  end

  // write port arbitration: lane 0, lane 1, host
  // A flit that lost the port once carries a retry mark and wins over unmarked flits and the host. Of two marked
  // flits lane 0's wins. A refused flit meets its vn's station on the other lane next, so a marked flit is written
  // by its next visit to lane 0 at the latest; a toggle between the lanes could refuse one flit every time, since
  // the two stations are an odd number of ring hops apart.
  logic [2:0]  write_request;
  logic [2:0]  write_grant;
  logic [2:0]  fair_grant;
  logic [1:0]  marked;
  logic        write_load;
  logic        write_full;
  logic        write_held;
  logic        write_go;
  logic        write_clk;

  logic [6:0]          write_entry;
  flit_t               write_flit;
  logic                write_diverted;
  logic [ECC_W-1:0]    write_check;
  logic [HEADER_W-2:0] write_route;
  logic [HEADER_W-1:0] write_header;

  logic [6:0]          load_entry;
  flit_t               load_flit;
  logic                load_diverted;

  assign write_request = {host_request && host_free_ok, pass_request};
  assign marked = pass_request & pass_marked;

  rtr_rr_arbiter #(
    .WIDTH (3)
  ) u_write_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (write_request),
    .update  (write_load && marked == '0 && !host_urgent),
    .grant   (fair_grant)
  );

  // A host head that has lost the port for eight cycles in a row wins it next, so that a vn's marked ring flits
  // cannot hold off host injection for as long as they keep coming.
  logic [2:0] host_wait;
  logic       host_urgent;

  assign host_urgent = host_wait == 3'd7 && write_request[2];

  always_comb begin
    case (marked)
      2'b01: write_grant = 3'b001;
      2'b10: write_grant = 3'b010;
      2'b11: write_grant = 3'b001;
      default: write_grant = fair_grant;
    endcase
    if (host_urgent) begin
      write_grant = 3'b100;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || host_accept || !write_request[2]) begin
      host_wait <= '0;
    end else if (host_wait != 3'd7) begin
      host_wait <= host_wait + 3'd1;
    end
  end

  // a held write goes next cycle, so no new write is taken meanwhile. The hold is registered from the
  // next state, so the selector sees it straight from a flop.
  logic write_full_next;
  logic write_bank_next;
  logic held_next;

  always_comb begin
    write_full_next = write_full;
    write_bank_next = write_entry[0];
    if (write_load) begin
      write_full_next = 1'b1;
      write_bank_next = load_entry[0];
    end else if (write_go) begin
      write_full_next = 1'b0;
    end
    held_next = write_full_next && read_request && read_entry[0] == write_bank_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_held <= 1'b0;
    end else begin
      write_held <= held_next;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) write_held == (write_full && read_valid && read_bank == write_entry[0]));

  marked_wins: assert property (@(posedge clk) rst_n !== 1'b1 || !write_load || marked == '0 || host_urgent ||
                                (write_grant[1:0] & marked) != '0);
  assign write_go = write_full && !write_held;
  // A station that passes its flit on to the host station cancels its request late, and the port then stays idle.
  // Each lane's accept sees only its own cancel.
  assign pass_accept = {2{gate_open && !write_held}} & write_grant[1:0] & ~pass_cancel;
  assign host_accept = gate_open && !write_held && write_grant[2];
  assign write_load = pass_accept != '0 || host_accept;


  always_comb begin
    load_entry = {2'b11, host_tail};
    load_flit = host_flit;
    load_diverted = 1'b0;
    for (int k = 0; k < 2; k++) begin
      if (write_grant[k]) begin
        load_entry = 7'(pass_slot[k].port) * 7'd24 + 7'(pass_slot[k].entry);
        load_flit = pass_slot[k].flit;
        load_diverted = pass_slot[k].diverted && !host_bound(pass_slot[k].flit);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_full <= 1'b0;
    end else begin
      write_full <= write_full_next;
    end
  end

  rtr_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_entry <= load_entry;
    write_flit <= load_flit;
    write_diverted <= load_diverted;
  end

  // check bits, once per vn at its write register
  rtr_secded_enc u_encoder (
    .data  (write_flit),
    .check (write_check)
  );

  // parity of the header copy, formed on the way to the copy
  assign write_route = {write_diverted, write_flit[267:256]};
  assign write_header = {^write_route, write_route};

  assign bank_block[0] = write_held && !write_entry[0];
  assign bank_block[1] = write_held && write_entry[0];

  // banks: a read takes the bank ahead of the write register
  logic [1:0]             bank_read;
  logic [1:0]             bank_write;
  logic [1:0]             bank_enable;
  logic [1:0][5:0]        bank_addr;
  logic [3:0]             macro_clk;
  logic [1:0][DATA_W-1:0] bank_data;
  logic [1:0][27:0]       bank_side;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_read[b] = read_valid && read_bank == 1'(b);
    assign bank_write[b] = write_go && write_entry[0] == 1'(b);
    assign bank_enable[b] = bank_read[b] || bank_write[b];
    assign bank_addr[b] = bank_read[b] ? read_addr : write_entry[6:1];
  end

  rtr_clock_gate u_gate_data_even (
    .clk         (clk),
    .enable      (bank_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (macro_clk[0])
  );

  rtr_clock_gate u_gate_data_odd (
    .clk         (clk),
    .enable      (bank_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (macro_clk[1])
  );

  rtr_clock_gate u_gate_side_even (
    .clk         (clk),
    .enable      (bank_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (macro_clk[2])
  );

  rtr_clock_gate u_gate_side_odd (
    .clk         (clk),
    .enable      (bank_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (macro_clk[3])
  );

  rtr_sram_64x256 u_data_even (
    .clk   (macro_clk[0]),
    .ce    (bank_enable[0]),
    .we    (bank_write[0]),
    .addr  (bank_addr[0]),
    .wdata (write_flit[DATA_W-1:0]),
    .rdata (bank_data[0])
  );

  rtr_sram_64x256 u_data_odd (
    .clk   (macro_clk[1]),
    .ce    (bank_enable[1]),
    .we    (bank_write[1]),
    .addr  (bank_addr[1]),
    .wdata (write_flit[DATA_W-1:0]),
    .rdata (bank_data[1])
  );

  rtr_sram_64x28 u_side_even (
    .clk   (macro_clk[2]),
    .ce    (bank_enable[0]),
    .we    (bank_write[0]),
    .addr  (bank_addr[0]),
    .wdata ({2'b00, write_check, write_flit[FLIT_W-1:DATA_W]}),
    .rdata (bank_side[0])
  );

  rtr_sram_64x28 u_side_odd (
    .clk   (macro_clk[3]),
    .ce    (bank_enable[1]),
    .we    (bank_write[1]),
    .addr  (bank_addr[1]),
    .wdata ({2'b00, write_check, write_flit[FLIT_W-1:DATA_W]}),
    .rdata (bank_side[1])
  );

  // macro output register, after bank selection
  // picking the bank here leaves one bus per vn to cross the centre and one load on each read pin
  logic read_captured;
  logic captured_bank;
  logic capture_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_captured <= 1'b0;
    end else begin
      read_captured <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    captured_bank <= read_bank;
  end

  rtr_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read_captured),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // the syndrome is computed in the strip, beside the bank select, so that the read pipes only correct
  logic [FLIT_W-1:0] bank_flit;
  logic [ECC_W-1:0]  bank_syndrome;

  assign bank_flit = {bank_side[captured_bank][15:0], bank_data[captured_bank]};

  rtr_secded_syndrome u_syndrome (
    .data     (bank_flit),
    .check    (bank_side[captured_bank][25:16]),
    .syndrome (bank_syndrome)
  );

  always_ff @(posedge capture_clk) begin
    read_word <= {bank_syndrome, bank_flit};
  end

  // queues, status and header copies
  rtr_queue_ctrl #(
    .VN (VN)
  ) u_queue_ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_done    (write_go),
    .write_entry   (write_entry),
    .write_header  (write_header),
    .skip_valid    (skip_valid),
    .skip_index    (skip_index),
    .host_alloc    (host_accept),
    .host_tail     (host_tail),
    .host_free_ok  (host_free_ok),
    .select        (select),
    .timeout       (timeout),
    .cand          (cand),
    .release_input (release_input),
    .parity_error  (parity_error),
    .drop_divert   (drop_divert),
    .occupied      (occupied)
  );

  assign busy = write_full || occupied || read_valid || read_captured;

endmodule
