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

  // Crossbar requests. The lane fixes the kind, and a status request has
  // no limit and only three tag bits, so only the other fields are
  // registered on the way to the bank queues.
  localparam int STATUS_FIELDS = 24;
  localparam int GRANT_FIELDS = 43;

  function automatic logic [43:0] status_request(logic [STATUS_FIELDS-1:0] fields);
    return {1'b0, fields[23:3], 5'd0, fields[2:0], 14'd0};
  endfunction

  function automatic logic [43:0] grant_request(logic [GRANT_FIELDS-1:0] fields);
    return {1'b1, fields};
  endfunction

  // Return buffer places of each bank. A place is held from the issue edge
  // until the collector's credit for it has crossed back, six cycles, so a
  // bank needs six to send a message every cycle.
  localparam int RETURN_PLACES = 6;

endpackage
