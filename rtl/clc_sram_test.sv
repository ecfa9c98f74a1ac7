// SRAM test multiplexers and comparator
module clc_sram_test
  import clc_pkg::*;
#(
  parameter int ADDRESS_BITS = 7
) (
  input  logic                    clk,

  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [63:0]             write_data,

  input  mbist_port_t             mbist,
  output logic                    mbist_fail,

  output logic                    macro_read_enable,
  output logic [ADDRESS_BITS-1:0] macro_read_address,
  output logic                    macro_write_enable,
  output logic [ADDRESS_BITS-1:0] macro_write_address,
  output logic [63:0]             macro_write_data,
  input  logic [63:0]             macro_read_data
);

  logic        in_range;
  logic [63:0] test_pattern;
  logic        compare_pending;
  logic        expect_invert;
  logic        expect_checkerboard;
  logic        expect_odd_row;
  logic [63:0] expected;
  logic        fail;

  // background for the addressed row
  assign test_pattern = ({32{2'b10}} & {64{mbist.checkerboard}})
                      ^ {64{mbist.checkerboard & mbist.address[0]}}
                      ^ {64{mbist.invert}};

  // A smaller macro skips the rows past its end, since the engine walks the
  // address space of the largest one.
  assign in_range = (mbist.address >> ADDRESS_BITS) == '0;

  // select the port owner
  assign macro_read_enable   = mbist.active ? (mbist.read & in_range) : read_enable;
  assign macro_read_address  = mbist.active ? mbist.address[ADDRESS_BITS-1:0] : read_address;
  assign macro_write_enable  = mbist.active ? (mbist.write & in_range) : write_enable;
  assign macro_write_address = mbist.active ? mbist.address[ADDRESS_BITS-1:0] : write_address;
  assign macro_write_data    = mbist.active ? test_pattern : write_data;

  // remember what the read must return
  always_ff @(posedge clk) begin
    compare_pending <= mbist.active & mbist.read & in_range;
    expect_invert   <= mbist.invert;
    expect_checkerboard <= mbist.checkerboard;
    expect_odd_row  <= mbist.address[0];
  end

  assign expected = ({32{2'b10}} & {64{expect_checkerboard}})
                  ^ {64{expect_checkerboard & expect_odd_row}}
                  ^ {64{expect_invert}};

  // Fail is sticky and has no core reset, because a core reset must not
  // hide a failing macro. The MBIST engine clears it at a run start and
  // while the test access port is in reset.
  always_ff @(posedge clk) begin
    if (mbist.clear) begin
      fail <= 1'b0;
    end else if (compare_pending && (macro_read_data != expected)) begin
      fail <= 1'b1;
    end
  end

  assign mbist_fail = fail;

endmodule
