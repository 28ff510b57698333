package rtr_pkg;

  localparam int FLIT_W = 272;
  localparam int DATA_W = 256;
  localparam int SIDE_W = 16;
  localparam int ECC_W = 10;
  localparam int NUM_PORTS = 4;
  localparam int NUM_VNS = 4;
  localparam int LINK_CREDITS = 24;
  localparam int HOST_ENTRIES = 32;
  localparam int TB_ENTRIES = 128;
  localparam int RX_FIFO_DEPTH = 16;
  localparam int TX_FIFO_DEPTH = 8;
  localparam int INSERT_DEPTH = 4;

  // port index
  localparam logic [1:0] PORT_XPOS = 2'd0;
  localparam logic [1:0] PORT_XNEG = 2'd1;
  localparam logic [1:0] PORT_YPOS = 2'd2;
  localparam logic [1:0] PORT_YNEG = 2'd3;

  // flit fields
  localparam int TYPE_HI = 271;
  localparam int TYPE_LO = 270;
  localparam int VN_HI = 269;
  localparam int VN_LO = 268;
  localparam int XDIR = 267;
  localparam int XHOPS_HI = 266;
  localparam int XHOPS_LO = 262;
  localparam int YDIR = 261;
  localparam int YHOPS_HI = 260;
  localparam int YHOPS_LO = 256;

  localparam logic [1:0] TYPE_DATA = 2'd0;
  localparam logic [1:0] TYPE_POISONED = 2'd1;

  typedef logic [FLIT_W-1:0] flit_t;

  typedef struct packed {
    logic valid;
    logic outbound;
    logic [1:0] port;
    logic [4:0] entry;
    logic diverted;
    logic declined;
    flit_t flit;
  } slot_t;

  localparam int SLOT_W = $bits(slot_t);

endpackage
