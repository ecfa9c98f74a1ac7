// Scan shift bench
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 256;

  real         period_ns;
  string       chain_file;
  int unsigned seed;

  logic        clk;
  logic        ring_clk;
  logic        tck;
  logic        rst_n;
  logic        ring_rst_n;
  logic        trst_n;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  int          length [CHAINS];
  bit          inverting [CHAINS];
  bit          pattern [CHAINS][$];
  int          checked [CHAINS];
  int          mismatches [CHAINS];

  westport_clc dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .grant0_valid     (1'b0),
    .grant0_data      (32'h0),
    .grant0_ready     (),
    .grant1_valid     (1'b0),
    .grant1_data      (32'h0),
    .grant1_ready     (),
    .status0_valid    (1'b0),
    .status0_data     (32'h0),
    .status0_ready    (),
    .status1_valid    (1'b0),
    .status1_data     (32'h0),
    .status1_ready    (),
    .plane_congestion (16'h0),
    .credit0_valid    (),
    .credit0_data     (),
    .credit0_ready    (1'b0),
    .credit1_valid    (),
    .credit1_data     (),
    .credit1_ready    (1'b0),
    .credit2_valid    (),
    .credit2_data     (),
    .credit2_ready    (1'b0),
    .credit3_valid    (),
    .credit3_data     (),
    .credit3_ready    (1'b0),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_valid    (1'b0),
    .ring_in_data     (64'h0),
    .ring_node_id     (8'h3C),
    .ring_out_valid   (),
    .ring_out_data    (),
    .tck              (tck),
    .tms              (1'b1),
    .tdi              (1'b0),
    .trst_n           (trst_n),
    .tdo              (),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Run clk and ring_clk together at the shift period
  initial begin
    clk = 0;
    ring_clk = 0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
      ring_clk = ~ring_clk;
    end
  end

  initial begin
    tck = 0;
    forever #(period_ns) tck = ~tck;
  end

  // Read the chain table: index, length, 1 for an inverting chain
  task automatic read_chains();
    int handle;
    int index;
    int flops;
    int polarity;
    int fields;
    bit seen [CHAINS];
    handle = $fopen(chain_file, "r");
    if (handle == 0) $fatal(1, "scan: cannot open chain table %s", chain_file);
    for (int i = 0; i < CHAINS; i++) begin
      fields = $fscanf(handle, "%d %d %d\n", index, flops, polarity);
      if (fields != 3) $fatal(1, "scan: chain table %s has %0d rows, not %0d", chain_file, i, CHAINS);
      if (index < 0 || index >= CHAINS || seen[index]) $fatal(1, "scan: chain %0d out of range or repeated", index);
      if (flops <= 0) $fatal(1, "scan: chain %0d has length %0d", index, flops);
      seen[index] = 1;
      length[index] = flops;
      inverting[index] = polarity != 0;
    end
    $fclose(handle);
  endtask

  // Drive one bit into every chain and check every output
  task automatic shift_cycle(int cycle);
    bit expected;
    for (int i = 0; i < CHAINS; i++) begin
      pattern[i].push_back(1'($urandom));
      scan_in[i] = pattern[i][cycle];
    end

    @(posedge clk);
    #(period_ns / 4.0);

    for (int i = 0; i < CHAINS; i++) begin
      if (cycle < length[i] - 1) continue;
      expected = pattern[i][cycle - length[i] + 1] ^ inverting[i];
      checked[i]++;
      if (scan_out[i] !== expected) begin
        mismatches[i]++;
        if (mismatches[i] <= 3)
          $display("scan: chain %0d bit %0d reads %b at scan_out, expected %b",
                   i, cycle - length[i] + 1, scan_out[i], expected);
      end
    end
  endtask

  initial begin
    int longest;
    int cycles;
    int failed;

    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 10.0;
    if (!$value$plusargs("chains=%s", chain_file)) $fatal(1, "scan: give +chains=FILE");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    read_chains();

    longest = 0;
    for (int i = 0; i < CHAINS; i++) longest = length[i] > longest ? length[i] : longest;
    cycles = longest + PATTERN_BITS;

    // Shift with the resets released and the test access port held in reset
    test_mode = 1;
    scan_en = 1;
    rst_n = 1;
    ring_rst_n = 1;
    trst_n = 0;
    scan_in = '0;
    $display("scan: shifting %0d cycles at %.1f ns, longest chain %0d flops", cycles, period_ns, longest);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      shift_cycle(cycle);
      if (cycle > 0 && cycle % 200 == 0) $display("scan: %0d of %0d cycles", cycle, cycles);
    end

    // Report each chain
    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      string polarity;
      if (inverting[i]) polarity = "inverting";
      else polarity = "non-inverting";
      $display("scan: chain %0d %0d flops %s, %0d bits checked, %0d mismatches",
               i, length[i], polarity, checked[i], mismatches[i]);
      if (mismatches[i] != 0 || checked[i] < PATTERN_BITS) failed++;
    end

    if (failed == 0) $display("SCAN PASS");
    else $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

  initial begin
    #(1.0e6);
    $display("SCAN FAIL: watchdog");
    $finish;
  end

endmodule
