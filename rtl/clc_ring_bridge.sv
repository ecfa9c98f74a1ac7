// Register bridge from ring_clk to clk
module clc_ring_bridge (
  // ring side
  input  logic        ring_clk,
  input  logic        ring_reset,          // ring_rst_n through clc_reset_sync in ring_clk
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [11:0] request_address,
  input  logic [31:0] request_write_data,
  output logic        response_valid,
  output logic        response_error,
  output logic [31:0] response_read_data,

  // core side
  input  logic        clk,
  input  logic        ring_reset_clk,      // ring_rst_n through clc_reset_sync in clk
  input  logic        reset,               // core reset, answered with ERROR
  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_read_data
);

  assign response_valid     = 1'b0;
  assign response_error     = 1'b0;
  assign response_read_data = '0;
  assign access_valid       = 1'b0;
  assign access_write       = 1'b0;
  assign access_address     = '0;
  assign access_write_data  = '0;

endmodule
