// Scan capture bench
module scan_capture_tb;

  localparam int CHAINS = 16;
  localparam int INPUT_BITS = 229;
  localparam int OUTPUT_BITS = 346;
  localparam int MAX_PATTERNS = 1024;
  localparam int MAX_CYCLES = 1024;
  localparam int MAX_SHIFTS = (MAX_PATTERNS + 1) * MAX_CYCLES;
  localparam int REPORTED = 10;

  real         period_ns;
  string       folder;
  int          patterns;
  int          cycles;

  logic        clk;
  logic        ring_clk;
  logic        tck;
  logic        test_mode;
  logic        trst_n;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  logic                   rst_n;
  logic                   ring_rst_n;
  logic                   grant0_valid;
  logic [31:0]            grant0_data;
  logic                   grant1_valid;
  logic [31:0]            grant1_data;
  logic                   status0_valid;
  logic [31:0]            status0_data;
  logic                   status1_valid;
  logic [31:0]            status1_data;
  logic [15:0]            plane_congestion;
  logic [3:0]             credit_ready;
  logic                   ring_in_valid;
  logic [63:0]            ring_in_data;
  logic [7:0]             ring_node_id;
  logic                   tms;
  logic                   tdi;

  logic                   grant0_ready;
  logic                   grant1_ready;
  logic                   status0_ready;
  logic                   status1_ready;
  logic [3:0]             credit_valid;
  logic [63:0]            credit_data [4];
  logic                   ring_out_valid;
  logic [63:0]            ring_out_data;
  logic                   tdo;

  logic [INPUT_BITS-1:0]  input_rows [MAX_PATTERNS];
  logic [OUTPUT_BITS-1:0] output_rows [MAX_PATTERNS];
  logic [15:0]            shift_rows [MAX_SHIFTS];
  logic [15:0]            expect_rows [MAX_SHIFTS];
  int                     length [CHAINS];
  string                  flop_names [CHAINS][MAX_CYCLES];
  string                  output_names [OUTPUT_BITS];

  int          compared [CHAINS];
  int          unknown [CHAINS];
  int          mismatches [CHAINS];
  bit          observed [CHAINS][MAX_CYCLES];
  int          output_compared;
  int          output_unknown;
  int          output_mismatches;
  int          reported;
  int          record;

  westport_clc dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .grant0_valid     (grant0_valid),
    .grant0_data      (grant0_data),
    .grant0_ready     (grant0_ready),
    .grant1_valid     (grant1_valid),
    .grant1_data      (grant1_data),
    .grant1_ready     (grant1_ready),
    .status0_valid    (status0_valid),
    .status0_data     (status0_data),
    .status0_ready    (status0_ready),
    .status1_valid    (status1_valid),
    .status1_data     (status1_data),
    .status1_ready    (status1_ready),
    .plane_congestion (plane_congestion),
    .credit0_valid    (credit_valid[0]),
    .credit0_data     (credit_data[0]),
    .credit0_ready    (credit_ready[0]),
    .credit1_valid    (credit_valid[1]),
    .credit1_data     (credit_data[1]),
    .credit1_ready    (credit_ready[1]),
    .credit2_valid    (credit_valid[2]),
    .credit2_data     (credit_data[2]),
    .credit2_ready    (credit_ready[2]),
    .credit3_valid    (credit_valid[3]),
    .credit3_data     (credit_data[3]),
    .credit3_ready    (credit_ready[3]),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_node_id     (ring_node_id),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .tck              (tck),
    .tms              (tms),
    .tdi              (tdi),
    .trst_n           (trst_n),
    .tdo              (tdo),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Register file loads, written by the capture script for the netlist's macros
  scan_capture_register_files register_files ();

  // Read the chain lengths and the flop names
  task automatic read_tables();
    int handle;
    int index;
    int position;
    int fields;
    string name;

    handle = $fopen({folder, "/chains.txt"}, "r");
    if (handle == 0) $fatal(1, "capture: cannot open %s/chains.txt", folder);
    for (int i = 0; i < CHAINS; i++) begin
      fields = $fscanf(handle, "%d %d\n", index, position);
      if (fields != 2 || index != i || position <= 0 || position > cycles)
        $fatal(1, "capture: chain table row %0d is wrong", i);
      length[i] = position;
    end
    $fclose(handle);

    handle = $fopen({folder, "/flops.txt"}, "r");
    if (handle == 0) $fatal(1, "capture: cannot open %s/flops.txt", folder);
    while ($fscanf(handle, "%d %d %s\n", index, position, name) == 3) begin
      if (index < 0 || index >= CHAINS || position < 0 || position >= length[index])
        $fatal(1, "capture: flop table names chain %0d position %0d", index, position);
      flop_names[index][position] = name;
    end
    $fclose(handle);

    handle = $fopen({folder, "/outputs.txt"}, "r");
    if (handle == 0) $fatal(1, "capture: cannot open %s/outputs.txt", folder);
    for (int i = 0; i < OUTPUT_BITS; i++) begin
      if ($fscanf(handle, "%s\n", name) != 1) $fatal(1, "capture: output table has %0d rows", i);
      output_names[i] = name;
    end
    $fclose(handle);

    $readmemb({folder, "/inputs.mem"}, input_rows);
    $readmemb({folder, "/outputs.mem"}, output_rows);
    $readmemb({folder, "/shift.mem"}, shift_rows);
    $readmemb({folder, "/expect.mem"}, expect_rows);
    if ($isunknown(input_rows[patterns - 1]) || $isunknown(shift_rows[patterns * cycles + cycles - 1]))
      $fatal(1, "capture: pattern files in %s are short", folder);
  endtask

  // Hold the functional inputs of one pattern
  task automatic apply_inputs(int pattern);
    {rst_n, ring_rst_n, grant0_valid, grant0_data, grant1_valid, grant1_data,
     status0_valid, status0_data, status1_valid, status1_data, plane_congestion,
     credit_ready[0], credit_ready[1], credit_ready[2], credit_ready[3],
     ring_in_valid, ring_in_data, ring_node_id, tms, tdi} = input_rows[pattern];
  endtask

  function automatic logic [OUTPUT_BITS-1:0] output_vector();
    return {grant0_ready, grant1_ready, status0_ready, status1_ready,
            credit_valid[0], credit_data[0], credit_valid[1], credit_data[1],
            credit_valid[2], credit_data[2], credit_valid[3], credit_data[3],
            ring_out_valid, ring_out_data, tdo, scan_out};
  endfunction

  // Judge one bit against its expected value: z is no bit, x is unknown
  function automatic int judge(logic read, logic expected);
    if (expected === 1'bz) return 0;
    if (expected === 1'bx) return 1;
    if (read === expected) return 2;
    return 3;
  endfunction

  // Compare every primary output after a load, before any capture edge
  task automatic compare_outputs(int pattern);
    logic [OUTPUT_BITS-1:0] read;
    logic [OUTPUT_BITS-1:0] expected;
    int verdict;
    read = output_vector();
    expected = output_rows[pattern];
    for (int i = 0; i < OUTPUT_BITS; i++) begin
      verdict = judge(read[OUTPUT_BITS - 1 - i], expected[OUTPUT_BITS - 1 - i]);
      if (verdict == 1) output_unknown++;
      if (verdict >= 2) output_compared++;
      if (verdict == 3) begin
        output_mismatches++;
        $fdisplay(record, "%0d -1 %0d %b %b", pattern, i, read[OUTPUT_BITS - 1 - i], expected[OUTPUT_BITS - 1 - i]);
        if (reported < REPORTED) begin
          reported++;
          $display("capture: pattern %0d output %s reads %b, expected %b", pattern, output_names[i],
                   read[OUTPUT_BITS - 1 - i], expected[OUTPUT_BITS - 1 - i]);
        end
      end
    end
  endtask

  // Shift once, checking scan_out against the unload of the previous pattern
  task automatic shift_cycle(int phase, int cycle);
    logic [15:0] expected;
    int verdict;
    int position;
    scan_in = shift_rows[phase * cycles + cycle];
    expected = expect_rows[phase * cycles + cycle];
    #(period_ns / 4.0);
    for (int i = 0; i < CHAINS; i++) begin
      verdict = judge(scan_out[i], expected[i]);
      position = length[i] - 1 - cycle;
      if (verdict == 1) unknown[i]++;
      if (verdict >= 2) begin
        compared[i]++;
        observed[i][position] = 1;
      end
      if (verdict == 3) begin
        mismatches[i]++;
        $fdisplay(record, "%0d %0d %0d %b %b", phase - 1, i, position, scan_out[i], expected[i]);
        if (reported < REPORTED) begin
          reported++;
          $display("capture: pattern %0d chain %0d position %0d %s reads %b, expected %b",
                   phase - 1, i, position, flop_names[i][position], scan_out[i], expected[i]);
        end
      end
    end
    // Load the register files just before the last shift edge, whose read feeds the capture
    if (phase < patterns && cycle == cycles - 1) register_files.load(phase);
    #(period_ns / 4.0);
    clk = 1;
    ring_clk = 1;
    #(period_ns / 2.0);
    clk = 0;
    ring_clk = 0;
  endtask

  initial begin
    int failed;
    int before_compared;
    int before_unknown;
    int before_mismatches;
    int total_compared;
    int total_unknown;
    int total_mismatches;
    int flops;

    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 10.0;
    if (!$value$plusargs("dir=%s", folder)) $fatal(1, "capture: give +dir=FOLDER");
    if (!$value$plusargs("patterns=%d", patterns)) $fatal(1, "capture: give +patterns=N");
    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "capture: give +cycles=N");
    if (patterns <= 0 || patterns > MAX_PATTERNS || cycles <= 0 || cycles > MAX_CYCLES)
      $fatal(1, "capture: %0d patterns of %0d cycles is out of range", patterns, cycles);
    read_tables();
    register_files.read(folder);
    record = $fopen({folder, "/mismatches.txt"}, "w");
    if (record == 0) $fatal(1, "capture: cannot write %s/mismatches.txt", folder);

    // Test mode, test access port held in reset, tck low
    clk = 0;
    ring_clk = 0;
    tck = 0;
    test_mode = 1;
    trst_n = 0;
    scan_en = 1;
    scan_in = '0;
    reported = 0;
    $display("capture: %0d patterns, %0d shift cycles each at %.1f ns", patterns, cycles, period_ns);

    for (int phase = 0; phase <= patterns; phase++) begin
      before_compared = 0;
      before_unknown = 0;
      before_mismatches = 0;
      for (int i = 0; i < CHAINS; i++) begin
        before_compared += compared[i];
        before_unknown += unknown[i];
        before_mismatches += mismatches[i];
      end

      // Unload the previous pattern while loading this one
      if (phase < patterns) apply_inputs(phase);
      scan_en = 1;
      for (int cycle = 0; cycle < cycles; cycle++) shift_cycle(phase, cycle);

      if (phase > 0) begin
        total_compared = -before_compared;
        total_unknown = -before_unknown;
        total_mismatches = -before_mismatches;
        for (int i = 0; i < CHAINS; i++) begin
          total_compared += compared[i];
          total_unknown += unknown[i];
          total_mismatches += mismatches[i];
        end
        $display("capture: pattern %0d unloaded, %0d bits compared, %0d unknown, %0d mismatches",
                 phase - 1, total_compared, total_unknown, total_mismatches);
      end
      if (phase == patterns) break;

      // Capture: outputs first, then one clk pulse, then one ring_clk pulse
      scan_en = 0;
      #(period_ns / 4.0);
      before_compared = output_compared;
      before_unknown = output_unknown;
      before_mismatches = output_mismatches;
      compare_outputs(phase);
      $display("capture: pattern %0d loaded, outputs %0d bits compared, %0d unknown, %0d mismatches",
               phase, output_compared - before_compared, output_unknown - before_unknown,
               output_mismatches - before_mismatches);
      #(period_ns / 4.0);
      clk = 1;
      #(period_ns / 2.0);
      clk = 0;
      #(period_ns / 2.0);
      ring_clk = 1;
      #(period_ns / 2.0);
      ring_clk = 0;
      #(period_ns / 2.0);
    end
    $fclose(record);

    // Report each chain
    failed = 0;
    total_mismatches = output_mismatches;
    for (int i = 0; i < CHAINS; i++) begin
      flops = 0;
      for (int position = 0; position < length[i]; position++) flops += observed[i][position];
      $display("capture: chain %0d: %0d flops observed, %0d bits compared, %0d unknown, %0d mismatches",
               i, flops, compared[i], unknown[i], mismatches[i]);
      if (mismatches[i] != 0) failed++;
      total_mismatches += mismatches[i];
    end
    $display("capture: outputs: %0d bits compared, %0d unknown, %0d mismatches",
             output_compared, output_unknown, output_mismatches);

    if (total_mismatches == 0) $display("CAPTURE PASS");
    else $display("CAPTURE FAIL: %0d mismatches, %0d in the outputs and the rest in %0d chains",
                  total_mismatches, output_mismatches, failed);
    $finish;
  end

endmodule
