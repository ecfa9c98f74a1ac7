// Unknown control outputs after reset
module xprop_tb;

  localparam bit [7:0] NODE_ID = 8'h3C;

  logic        clk;
  logic        rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        tck;
  logic        trst_n;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic [15:0] scan_out;

  logic        grant0_valid;
  logic [31:0] grant0_data;
  logic        grant0_ready;
  logic        grant1_valid;
  logic [31:0] grant1_data;
  logic        grant1_ready;
  logic        status0_valid;
  logic [31:0] status0_data;
  logic        status0_ready;
  logic        status1_valid;
  logic [31:0] status1_data;
  logic        status1_ready;
  logic [3:0]  credit_valid;
  logic [63:0] credit_data [4];
  logic        ring_in_valid;
  logic [63:0] ring_in_data;
  logic        ring_out_valid;
  logic [63:0] ring_out_data;

  bit          checking;
  int          samples;
  int          unknowns;
  int          unknown_count [string];
  int          credits;
  int          ring_flits;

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
    .plane_congestion (16'h1234),
    .credit0_valid    (credit_valid[0]),
    .credit0_data     (credit_data[0]),
    .credit0_ready    (1'b1),
    .credit1_valid    (credit_valid[1]),
    .credit1_data     (credit_data[1]),
    .credit1_ready    (1'b1),
    .credit2_valid    (credit_valid[2]),
    .credit2_data     (credit_data[2]),
    .credit2_ready    (1'b1),
    .credit3_valid    (credit_valid[3]),
    .credit3_data     (credit_data[3]),
    .credit3_ready    (1'b1),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_node_id     (NODE_ID),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .tck              (tck),
    .tms              (tms),
    .tdi              (tdi),
    .trst_n           (trst_n),
    .tdo              (tdo),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (16'h0),
    .scan_out         (scan_out)
  );

  // Clocks at their functional periods, out of phase
  initial begin
    clk = 1'b0;
    forever #0.625 clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3.1;
    forever #5 ring_clk = ~ring_clk;
  end

  initial begin
    tck = 1'b0;
    #7.3;
    forever #10 tck = ~tck;
  end

  // Check every control output a short time after each clk edge
  task automatic note_unknown(string name, logic value);
    if (!$isunknown(value)) return;
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      $display("xprop: %s is %b at %0.3f ns", name, value, $realtime);
    end
    unknown_count[name]++;
    unknowns++;
  endtask

  task automatic check_outputs();
    samples++;
    note_unknown("grant0_ready", grant0_ready);
    note_unknown("grant1_ready", grant1_ready);
    note_unknown("status0_ready", status0_ready);
    note_unknown("status1_ready", status1_ready);
    for (int i = 0; i < 4; i++) note_unknown($sformatf("credit%0d_valid", i), credit_valid[i]);
    note_unknown("ring_out_valid", ring_out_valid);
    note_unknown("tdo", tdo);
    for (int i = 0; i < 16; i++) note_unknown($sformatf("scan_out[%0d]", i), scan_out[i]);
  endtask

  always @(posedge clk) begin
    if (checking) begin
      #0.3;
      check_outputs();
    end
  end

  // Count what leaves the block
  always @(posedge clk) begin
    for (int i = 0; i < 4; i++) if (credit_valid[i] === 1'b1) credits++;
  end

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) ring_flits++;
  end

  // Build a well-formed status that sets the flow state ON
  function automatic logic [31:0] status_on(logic [11:0] voq);
    logic [31:0] status;
    status = {voq, 2'd1, 12'd5, 4'd0, 1'b1, 1'b0};
    status[0] = ^status;
    return status;
  endfunction

  // Offer one row of four requests and wait for the shared ready
  task automatic offer_row(logic [11:0] voq);
    status0_data = status_on(voq);
    status1_data = status_on(voq ^ 12'h010);
    grant0_data = {voq, 12'd20, 8'h5A};
    grant1_data = {voq ^ 12'h010, 12'd20, 8'hA5};
    status0_valid = 1'b1;
    status1_valid = 1'b1;
    grant0_valid = 1'b1;
    grant1_valid = 1'b1;
    do @(posedge clk); while (grant0_ready !== 1'b1);
    #0.1;
    status0_valid = 1'b0;
    status1_valid = 1'b0;
    grant0_valid = 1'b0;
    grant1_valid = 1'b0;
  endtask

  // Read the IDCODE register through the test access port
  task automatic read_idcode();
    bit [4:0] prefix = 5'b00010;
    for (int i = 0; i < 5; i++) begin
      @(negedge tck);
      tms = prefix[i];
    end
    for (int i = 0; i < 32; i++) begin
      @(negedge tck);
      tms = (i == 31);
    end
    @(negedge tck);
    tms = 1'b1;
    @(negedge tck);
    tms = 1'b0;
  endtask

  // Send one read of DEVICE_ID and one flit for another node
  task automatic ring_traffic();
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {2'd0, NODE_ID, 12'h000, 8'h21, 2'd0, 32'h0};
    @(negedge ring_clk);
    ring_in_data = {2'd0, NODE_ID + 8'd1, 12'h004, 8'h22, 2'd0, 32'h0};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  initial begin
    int unsigned cycles;

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    grant0_valid = 1'b0;
    grant1_valid = 1'b0;
    status0_valid = 1'b0;
    status1_valid = 1'b0;
    grant0_data = '0;
    grant1_data = '0;
    status0_data = '0;
    status1_data = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    checking = 0;
    samples = 0;
    unknowns = 0;
    credits = 0;
    ring_flits = 0;

    // Hold every reset past its minimum, then check from then on
    #50;
    $display("xprop: resets held, checking from %0.3f ns", $realtime);
    checking = 1;
    #30;
    trst_n = 1'b1;
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    $display("xprop: resets released at %0.3f ns", $realtime);

    // Wait for the table clear to open the ports
    cycles = 0;
    while (grant0_ready !== 1'b1 && cycles < 400) begin
      @(posedge clk);
      cycles++;
    end
    if (grant0_ready !== 1'b1) $display("xprop: ready did not rise within 400 cycles");
    else $display("xprop: ready rose %0d cycles after release", cycles);

    // Exercise traffic, ring and test access port together
    fork
      for (int row = 0; row < 32; row++) offer_row(12'(row * 37));
      ring_traffic();
      read_idcode();
    join
    repeat (300) @(posedge clk);
    checking = 0;

    $display("xprop: %0d samples, %0d credit messages, %0d ring flits, %0d unknown values",
             samples, credits, ring_flits, unknowns);
    foreach (unknown_count[name]) $display("xprop: %s unknown in %0d of %0d samples", name, unknown_count[name], samples);
    if (unknowns == 0 && credits > 0 && ring_flits > 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL");
      $error("%0d unknown control outputs, %0d credit messages, %0d ring flits", unknowns, credits, ring_flits);
    end
    $finish;
  end

  initial begin
    #20000;
    $display("XPROP FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
