package rtr_buffer_pkg;

  import rtr_pkg::*;

  localparam int NUM_QUEUES = 5;
  localparam int INPUT_ENTRIES = 24;
  localparam int INPUT_AREA = 96;
  localparam int HEADER_W = 14;
  localparam int NUM_LANES = 2;
  localparam int NUM_CLASSES = 2;
  localparam int NUM_CONSUMERS = NUM_CLASSES * NUM_LANES;

  // lane 0 runs west to east and feeds ypos and yneg, lane 1 runs east to west and feeds xpos and xneg.
  // each class's reads for the host ride the lane toward the host station.
  function automatic int host_lane(int class_index);
    return class_index == 0 ? 0 : 1;
  endfunction

  function automatic logic host_bound(flit_t flit);
    return flit[XHOPS_HI:XHOPS_LO] == '0 && flit[YHOPS_HI:YHOPS_LO] == '0;
  endfunction

  // The partitions' ring pins have no spare bit, so an inbound slot's retry mark rides in the flag that its flit's
  // kind leaves unused: a turning flit is never declined and a host-bound flit is never diverted.
  function automatic logic slot_marked(slot_t slot);
    return host_bound(slot.flit) ? slot.diverted : slot.declined;
  endfunction

  // an outbound slot with the declined flag set is a turn-buffer read for the host station, and its entry field
  // carries the read's source: {from an input queue, source vn}
  function automatic logic slot_for_host(slot_t slot);
    return slot.valid && slot.outbound && slot.declined;
  endfunction

  // a read on its way into a station's insertion queue
  typedef struct packed {
    logic       host;
    logic [1:0] port;
    logic       diverted;
    logic       from_input;
    logic [1:0] vn;
    flit_t      flit;
  } read_t;

  // queue head as seen by the selector, registered one cycle ahead
  typedef struct packed {
    logic        valid;
    logic        drop;
    logic [6:0]  entry;
    logic        hostbound;
    logic        opt_x;
    logic        opt_y;
    logic        port_x;
    logic        port_y;
    logic        need_two;
    logic [1:0]  vn_out;
    logic        moved;
    logic        out_diverted;
    logic        clear_divert;
    logic [11:0] header;
  } cand_t;

  // the queue a vn offers to the consumers, picked one cycle ahead
  typedef struct packed {
    logic        valid;
    logic [4:0]  origin;
    logic [1:0]  consumer;
    logic        host;
    logic [1:0]  dest;
    logic [1:0]  vn_out;
    logic        need_two;
    logic [15:0] want;
    logic [6:0]  entry;
    logic        out_diverted;
    logic        moved;
    logic        clear_divert;
    logic [11:0] header;
  } pick_t;

  // one read granted to a consumer
  typedef struct packed {
    logic        valid;
    logic        host;
    logic [1:0]  vn;
    logic [2:0]  source;
    logic [6:0]  entry;
    logic [1:0]  vn_out;
    logic [1:0]  dest;
    logic        out_diverted;
    logic        moved;
    logic        clear_divert;
    logic [11:0] header;
  } sel_t;

endpackage
