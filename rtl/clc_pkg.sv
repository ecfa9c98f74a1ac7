// Shared types of the credit controller
package clc_pkg;

  // MBIST control of one macro, broadcast to all twelve
  typedef struct packed {
    logic       active;
    logic       write;
    logic       read;
    logic [6:0] address;
    logic       invert;
    logic       checkerboard;
    logic       clear;
  } mbist_port_t;

endpackage
