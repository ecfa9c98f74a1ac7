// Reset synchronizer
module clc_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic meta;
  logic held;

  // Both edges of the reset pass two flops, so that running logic and the
  // ready pins see assertion and release only just after a clock edge.
  always_ff @(posedge clk) begin
    meta <= ~reset_n;
    held <= meta;
  end

  // Scan asserts the reset straight from the pin. The release still passes
  // the flops, and a plain OR keeps the raw pin away from running logic
  // while test_mode is low.
  assign reset = held | (test_mode & ~reset_n);

endmodule
