// Register ring node
module clc_ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset,          // ring_rst_n through clc_reset_sync in ring_clk

  // ring pins
  input  logic [7:0]  ring_node_id,
  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,

  // register access to clc_ring_bridge
  output logic        request_valid,       // one-cycle pulse
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_write_data,
  input  logic        response_valid,      // one-cycle pulse
  input  logic        response_error,      // held from response_valid to the next request
  input  logic [31:0] response_read_data   // held from response_valid to the next request
);

  assign ring_out_valid     = 1'b0;
  assign ring_out_data      = '0;
  assign request_valid      = 1'b0;
  assign request_write      = 1'b0;
  assign request_address    = '0;
  assign request_write_data = '0;

endmodule
