// Two-port SRAM wrapper, 64x64
module clc_sram_64x64
  import clc_pkg::*;
(
  input  logic         clk,

  input  logic         read_enable,
  input  logic [5:0] read_address,
  output logic [63:0]  read_data,
  input  logic         write_enable,
  input  logic [5:0] write_address,
  input  logic [63:0]  write_data,

  input  mbist_port_t  mbist,
  output logic         mbist_fail
);

  logic        macro_read_enable;
  logic [5:0] macro_read_address;
  logic        macro_write_enable;
  logic [5:0] macro_write_address;
  logic [63:0] macro_write_data;

  clc_sram_test #(
    .ADDRESS_BITS (6)
  ) u_test (
    .clk                 (clk),
    .read_enable         (read_enable),
    .read_address        (read_address),
    .write_enable        (write_enable),
    .write_address       (write_address),
    .write_data          (write_data),
    .mbist               (mbist),
    .mbist_fail          (mbist_fail),
    .macro_read_enable   (macro_read_enable),
    .macro_read_address  (macro_read_address),
    .macro_write_enable  (macro_write_enable),
    .macro_write_address (macro_write_address),
    .macro_write_data    (macro_write_data),
    .macro_read_data     (read_data)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_read_enable),
    .raddr_in  (macro_read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (macro_write_enable),
    .waddr_in  (macro_write_address),
    .wdata_in  (macro_write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
