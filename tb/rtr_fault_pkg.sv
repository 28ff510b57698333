package rtr_fault_pkg;

  // one-shot corruption of the turn-buffer write whose data[31:0] equals key
  logic [31:0]  key;
  bit           key_armed;
  logic [255:0] data_flip;
  logic [27:0]  side_flip;

  // side word to corrupt on its next read, set by the data model
  string        side_path;
  int           side_addr;

  int unsigned  injected;

endpackage
