package rtr_buffer_pkg;

  localparam int NUM_QUEUES = 5;
  localparam int INPUT_ENTRIES = 24;
  localparam int INPUT_AREA = 96;
  localparam int HEADER_W = 14;
  localparam int NUM_CONSUMERS = 3;

  // consumers
  localparam int CONS_INJ0 = 0;
  localparam int CONS_INJ1 = 1;
  localparam int CONS_HOST = 2;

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
    logic [2:0]  consumer;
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
