// Two-port register file model, 64 x 64
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [0:63];

  // The memory test's fault hook: +sram_fault=PATTERN[,PATTERN...] makes bit 17
  // of row 5 read as 1 in every instance whose name contains one of the
  // patterns. Punctuation is ignored on both sides, so that one pattern
  // matches the RTL hierarchy and the flattened names of a netlist.
  localparam int FAULT_ROW = 5;
  localparam int FAULT_BIT = 17;

  bit fault_on;

  function automatic string letters(string text);
    string kept;
    kept = "";
    for (int i = 0; i < text.len(); i++) begin
      if ((text[i] >= "a" && text[i] <= "z") || (text[i] >= "A" && text[i] <= "Z") || (text[i] >= "0" && text[i] <= "9"))
        kept = {kept, text.substr(i, i)};
    end
    return kept;
  endfunction

  function automatic bit contains(string text, string part);
    if (part.len() == 0) return 0;
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1;
    end
    return 0;
  endfunction

  initial begin
    string pattern;
    string name;
    int first;
    fault_on = 0;
    if ($value$plusargs("sram_fault=%s", pattern)) begin
      name = letters($sformatf("%m"));
      first = 0;
      for (int i = 0; i <= pattern.len(); i++) begin
        if (i == pattern.len() || pattern[i] == ",") begin
          if (contains(name, letters(pattern.substr(first, i - 1)))) fault_on = 1;
          first = i + 1;
        end
      end
      if (fault_on) $display("fakeregfile_64x64: stuck bit in %m");
    end
  end

  // Record each clock edge for the testbench's idle clock check
  initial clc_tb_clock_pkg::add_register_file($sformatf("%m"));

  always @(posedge rclk) clc_tb_clock_pkg::count_clock_edge($sformatf("%m"));

  // write the masked bits
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read of the row written at the same edge returns the inverse of the
  // new word, so that a design without a write bypass fails its bench.
  // Both ports run on one clock in this design, which the check relies on.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && (waddr_in == raddr_in)) begin
        rdata_out <= ~wdata_in;
      end else begin
        rdata_out <= mem[raddr_in];
      end
      if (fault_on && raddr_in == 6'(FAULT_ROW)) begin
        rdata_out[FAULT_BIT] <= 1'b1;
      end
    end
  end

endmodule
