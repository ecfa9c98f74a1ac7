// IEEE 1149.1 test access port
module clc_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  output logic        mbist_run,           // tck domain, synchronized to clk by the top
  input  logic [15:0] mbist_status         // clk domain, from clc_mbist
);

  assign tdo       = 1'b0;
  assign mbist_run = 1'b0;

endmodule
