// WESTPORT-CLC top-level testbench
module westport_clc_tb;
  import clc_tb_pkg::*;

  localparam bit [7:0] NODE_ID = 8'h3C;

  real         period_ns;
  string       test_name;
  int unsigned seed;
  clc_stimulus stimulus;
  event        started;
  bit          touched[VOQS];

  logic        clk;
  logic        rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        tck;
  logic        trst_n;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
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
  logic [15:0] plane_congestion;
  logic        credit0_valid;
  logic [63:0] credit0_data;
  logic        credit0_ready;
  logic        credit1_valid;
  logic [63:0] credit1_data;
  logic        credit1_ready;
  logic        credit2_valid;
  logic [63:0] credit2_data;
  logic        credit2_ready;
  logic        credit3_valid;
  logic [63:0] credit3_data;
  logic        credit3_ready;
  logic        ring_in_valid;
  logic [63:0] ring_in_data;
  logic        ring_out_valid;
  logic [63:0] ring_out_data;
  logic [7:0]  ring_node_id;
  logic        tms;
  logic        tdi;
  logic        tdo;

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
    .credit0_valid    (credit0_valid),
    .credit0_data     (credit0_data),
    .credit0_ready    (credit0_ready),
    .credit1_valid    (credit1_valid),
    .credit1_data     (credit1_data),
    .credit1_ready    (credit1_ready),
    .credit2_valid    (credit2_valid),
    .credit2_data     (credit2_data),
    .credit2_ready    (credit2_ready),
    .credit3_valid    (credit3_valid),
    .credit3_data     (credit3_data),
    .credit3_ready    (credit3_ready),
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

  clc_tb_traffic traffic (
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
    .credit0_valid    (credit0_valid),
    .credit0_data     (credit0_data),
    .credit0_ready    (credit0_ready),
    .credit1_valid    (credit1_valid),
    .credit1_data     (credit1_data),
    .credit1_ready    (credit1_ready),
    .credit2_valid    (credit2_valid),
    .credit2_data     (credit2_data),
    .credit2_ready    (credit2_ready),
    .credit3_valid    (credit3_valid),
    .credit3_data     (credit3_data),
    .credit3_ready    (credit3_ready)
  );

  clc_tb_ring ring (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .node_id          (ring_node_id),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data)
  );

  clc_tb_tap tap (
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo)
  );

  // Clocks
  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0 * 1ns) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3.1ns;
    forever #5ns ring_clk = ~ring_clk;
  end

  initial begin
    tck = 1'b0;
    #7.3ns;
    forever #10ns tck = ~tck;
  end

  // Assert resets, hold scan inputs
  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'h0;
    ring_node_id = NODE_ID;
  end

  // Watchdog
  initial begin
    int limit_us;
    limit_us = 600;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1us);
    bench_error($sformatf("watchdog: the run did not end within %0d us", limit_us));
    finish_bench();
  end

  // Run the selected test
  initial begin
    bench_errors = 0;
    foreach (touched[v]) touched[v] = 0;
    seed = 1;
    test_name = "";
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "sustained";
    stimulus = new(seed);
    #0;
    traffic.requests = stimulus;
    traffic.seed(seed * 3 + 1);
    ring.seed(seed * 5 + 2);
    $display("bench: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    if (!(test_name inside {"sustained", "latency", "hotspot", "ordering", "planes", "saturation", "ring",
                            "core_reset", "ring_reset", "mbist", "mbist_fault", "random"})) begin
      bench_error($sformatf("unknown test %s", test_name));
      finish_bench();
    end
    start_up();
    -> started;
  end

  // Give each test a process of its own, because one process holding
  // every test takes minutes to compile
  initial begin
    @(started);
    if (test_name == "sustained") begin
      test_sustained();
      finish_bench();
    end
  end

  initial begin
    @(started);
    if (test_name == "latency") begin
      test_latency();
      finish_bench();
    end
  end

  initial begin
    @(started);
    if (test_name == "hotspot") begin
      test_hotspot();
      finish_bench();
    end
  end

  initial begin
    @(started);
    if (test_name == "ordering") begin
      test_ordering();
      finish_bench();
    end
  end

  initial begin
    @(started);
    if (test_name == "planes") begin
      test_planes();
      finish_bench();
    end
  end

  initial begin
    @(started);
    if (test_name == "saturation") begin
      test_saturation();
      finish_bench();
    end
  end

  initial begin
    @(started);
    if (test_name == "ring") begin
      test_ring();
      finish_bench();
    end
  end

  initial begin
    @(started);
    if (test_name == "core_reset") begin
      test_core_reset();
      finish_bench();
    end
  end

  initial begin
    @(started);
    if (test_name == "ring_reset") begin
      test_ring_reset();
      finish_bench();
    end
  end

  initial begin
    @(started);
    if (test_name == "mbist") begin
      test_mbist();
      finish_bench();
    end
  end

  initial begin
    @(started);
    if (test_name == "mbist_fault") begin
      test_mbist_fault();
      finish_bench();
    end
  end

  initial begin
    @(started);
    if (test_name == "random") begin
      test_random();
      finish_bench();
    end
  end

  task automatic finish_bench();
    $display("bench: %0d rows accepted, %0d requests, %0d credit messages, %0d grants refused, %0d ring responses",
             traffic.accepted_rows, traffic.accepted_requests,
             traffic.transferred[0] + traffic.transferred[1] + traffic.transferred[2] + traffic.transferred[3],
             traffic.model.grants_refused, ring.responses_seen);
    if (bench_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", bench_errors, test_name);
      $error("%0d errors", bench_errors);
    end
    $finish;
  endtask

  function automatic real now_ns();
    return $realtime / 1.0ns;
  endfunction

  // Resets

  task automatic start_up();
    #(60ns);
    trst_n = 1'b1;
    #(3.3ns);
    ring_rst_n = 1'b1;
    @(posedge clk);
    #(period_ns * 0.4 * 1ns);
    rst_n = 1'b1;
    traffic.armed = 1;
    ring.armed = 1;
    tap.armed = 1;
    traffic.wait_ready(1, 0, 200, "start");
    $display("bench: ports open at %0.1f ns", now_ns());
  endtask

  // Pulse rst_n at a phase of clk
  task automatic core_reset(real phase, int cycles);
    @(posedge clk);
    #(phase * period_ns * 1ns);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.4 * 1ns);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(int cycles);
    @(posedge ring_clk);
    #(2.7ns);
    ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    #(3.9ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic tap_reset();
    @(posedge tck);
    #(4.1ns);
    trst_n = 1'b0;
    #(40ns);
    trst_n = 1'b1;
  endtask

  // Registers

  // Queue a judged write
  function automatic clc_ring_access submit_write(bit [11:0] address, bit [31:0] data, string where);
    clc_ring_access access;
    access = ring.submit(1, address, data);
    access.check_status = 1;
    access.expected_status = clc_reference_model::register_writable(address) ? RING_OK : RING_ERROR;
    access.where = where;
    access.model = traffic.model;
    return access;
  endfunction

  // Queue a judged read
  function automatic clc_ring_access submit_check(bit [11:0] address, string where);
    clc_ring_access access;
    access = ring.submit(0, address, 32'h0);
    access.check_status = 1;
    access.expected_status = clc_reference_model::register_exists(address) ? RING_OK : RING_ERROR;
    access.check_data = address != REG_DISPATCH_HOLDS;
    access.expected_data = traffic.model.register_value(address);
    access.where = where;
    return access;
  endfunction

  function automatic void submit_all_checks(string where);
    for (bit [11:0] address = REG_DEVICE_ID; address <= REG_BLOCK_STATUS; address++) void'(submit_check(address, where));
    for (int c = 0; c < 8; c++) void'(submit_check(REG_CLASS_CEILING0 + 12'(c), where));
    for (bit [11:0] address = REG_GRANTS_PASSED; address <= REG_SATURATIONS_LOW; address++) void'(submit_check(address, where));
    for (int p = 0; p < PLANES; p++) void'(submit_check(REG_CREDITS_SENT0 + 12'(p), where));
  endfunction

  // Write and let the value settle
  task automatic write_register(bit [11:0] address, bit [31:0] data);
    void'(submit_write(address, data, "register write"));
    ring.wait_idle("register write");
    traffic.wait_cycles(16);
  endtask

  task automatic check_register(bit [11:0] address, string where);
    void'(submit_check(address, where));
    ring.wait_idle(where);
  endtask

  // Check every register
  task automatic check_registers(string where);
    submit_all_checks(where);
    ring.wait_idle(where);
    $display("%s: registers and counters checked at %0.1f ns", where, now_ns());
  endtask

  task automatic read_register(bit [11:0] address, output bit [1:0] status_code, output bit [31:0] value);
    clc_ring_access access;
    access = ring.submit(0, address, 32'h0);
    ring.wait_for(access, "register read");
    status_code = access.status;
    value = access.read_data;
  endtask

  task automatic read_holds(output bit [31:0] holds);
    bit [1:0] status_code;
    read_register(REG_DISPATCH_HOLDS, status_code, holds);
    if (status_code != RING_OK) bench_error("DISPATCH_HOLDS read failed");
  endtask

  // Memory test

  task automatic mbist_run_bit(bit value);
    bit [63:0] captured;
    tap.instruction(IR_MBIST_CONTROL);
    tap.scan_dr(64'(value), 1, captured);
  endtask

  task automatic mbist_status(output bit [15:0] value);
    bit [63:0] captured;
    tap.instruction(IR_MBIST_STATUS);
    tap.scan_dr(64'h0, 16, captured);
    value = captured[15:0];
  endtask

  // Poll until busy falls
  task automatic mbist_wait(output bit [15:0] value, input string where);
    bit [63:0] captured;
    int polls;
    polls = 0;
    tap.instruction(IR_MBIST_STATUS);
    captured = 64'h8;
    while (captured[3] && polls < 40) begin
      tap.scan_dr(64'h0, 16, captured);
      polls++;
    end
    value = captured[15:0];
    report_busy_mbist(value, where);
  endtask

  function automatic void report_busy_mbist(bit [15:0] value, string where);
    if (value[3]) bench_error($sformatf("%s: MBIST still busy", where));
  endfunction

  function automatic void expect_mbist(bit [15:0] value, bit [15:0] expected, string where);
    if (value !== expected)
      bench_error($sformatf("%s: MBIST_STATUS %04h, expected %04h", where, value, expected));
    else
      $display("%s: MBIST_STATUS %04h", where, value);
  endfunction

  // Register file clocks

  function automatic bit quiet_cycle();
    return traffic.idle() && !ring.busy() && traffic.ready_low_run == 0 && rst_n === 1'b1;
  endfunction

  // Count every register file clock edge over a window that starts 16 cycles
  // after the last accepted request or credit message, and fail each clock that ran
  task automatic check_idle_clocks(string where);
    longint edges_before[string];
    longint ran;
    int quiet;
    int waited;
    bit disturbed;
    int window;
    window = 64;

    // Wait for the ports and the ring to settle
    quiet = 0;
    waited = 0;
    while (quiet <= 16 && waited < 20000) begin
      @(negedge clk);
      quiet = quiet_cycle() ? quiet + 1 : 0;
      waited++;
    end
    if (quiet <= 16) begin
      traffic.report_drain(where, waited);
      bench_error($sformatf("%s: no quiet window for the register file clock check in %0d cycles", where, waited));
      return;
    end

    // Take the edge counts at the start of the window
    edges_before = clc_tb_clock_pkg::clock_edges;
    if (edges_before.num() != BANKS + PLANES)
      bench_error($sformatf("%s: clock edges recorded for %0d register files, expected %0d", where,
                            edges_before.num(), BANKS + PLANES));
    foreach (edges_before[name])
      if (edges_before[name] == 0)
        bench_error($sformatf("%s: no clock edge ever recorded for register file %s", where, name));

    disturbed = 0;
    repeat (window) begin
      @(negedge clk);
      if (!quiet_cycle()) disturbed = 1;
    end
    if (disturbed) bench_error($sformatf("%s: traffic, a ring access or a reset fell into the idle clock window", where));

    // Compare each register file's count
    foreach (edges_before[name]) begin
      ran = clc_tb_clock_pkg::clock_edges[name] - edges_before[name];
      if (ran != 0)
        bench_error($sformatf("%s: the clock of register file %s ran %0d times in %0d idle cycles", where, name, ran,
                              window));
    end
    $display("%s: %0d register file clocks stopped over %0d idle cycles at %0.1f ns", where, edges_before.num(), window,
             now_ns());
  endtask

  // Tests

  task automatic test_sustained();
    int warm_up;
    int window;
    longint start_requests;
    longint start_edge;
    real rate;
    warm_up = 800;
    window = 4000;

    // Refuse most grants of class 7, so that the collector is loaded below its two messages per cycle
    write_register(REG_CLASS_CEILING0 + 7, 0);
    traffic.set_valid(100);
    traffic.set_ready(100);
    $display("sustained: four lanes offered every cycle, uniformly random VOQs");

    start_requests = 0;
    start_edge = 0;
    for (int cycle = 0; cycle < warm_up + window; cycle++) begin
      @(negedge clk);
      stimulus.top_up(4);
      if (cycle == warm_up) begin
        start_requests = traffic.accepted_requests;
        start_edge = traffic.edge_count;
        $display("FIGURE sustained_start_ns %0.1f", now_ns());
      end
    end
    rate = real'(traffic.accepted_requests - start_requests) / real'(traffic.edge_count - start_edge);
    $display("FIGURE sustained_end_ns %0.1f", now_ns());
    $display("FIGURE updates_per_cycle %0.3f", rate);
    if (rate < 3.96) bench_error($sformatf("sustained rate %0.3f updates per cycle is below 3.96", rate));

    check_idle_clocks("sustained");
    $display("sustained: %0d requests, %0d grants passed, %0d refused", traffic.accepted_requests,
             traffic.model.grants_passed, traffic.model.grants_refused);
    check_registers("sustained");
  endtask

  task automatic test_latency();
    bit [31:0] holds;
    bit [11:0] voq;
    traffic.set_ready(100);
    traffic.clear_latency();
    $display("latency: single grants into empty plane queues");
    for (int i = 0; i < 32; i++) begin
      voq = voq_in_bank(stimulus.voq(), i % BANKS);
      stimulus.send_grant(voq, stimulus.random.range(0, 200), (i % 2 == 1) ? LANE_GRANT1 : LANE_GRANT0);
      check_idle_clocks("latency");
    end
    if (traffic.latency_count != 32) bench_error($sformatf("latency: %0d of 32 grants measured", traffic.latency_count));
    if (traffic.latency_min != 8 || traffic.latency_max != 8)
      bench_error($sformatf("latency: %0d to %0d edges, expected 8", traffic.latency_min, traffic.latency_max));
    $display("FIGURE grant_latency_cycles %0d", traffic.latency_max);
    read_holds(holds);
    if (holds != 0) bench_error($sformatf("latency: %0d dispatch holds without a bank conflict", holds));
    check_registers("latency");
  endtask

  // A grant to an untouched VOQ of a bank that reaches its class ceiling, or passes it by one
  function automatic bit [31:0] boundary_grant(int bank, int ceilings[8], int over);
    bit [11:0] voq;
    do voq = voq_in_bank(stimulus.voq(), bank);
    while (traffic.model.balance[voq] != 0 || touched[voq]);
    touched[voq] = 1;
    return stimulus.grant(voq, ceilings[voq[2:0]] + over);
  endfunction

  task automatic test_hotspot();
    int ceilings[8];
    bit [31:0] holds;
    bit [11:0] voq;
    bit [9:0] word;

    // Hit each bank in turn from all lanes
    traffic.set_valid(100);
    traffic.set_ready(100);
    for (int bank = 0; bank < BANKS; bank++) begin
      $display("hotspot: every lane on bank %0d", bank);
      repeat (120) begin
        @(negedge clk);
        stimulus.top_up(4, bank);
      end
      check_idle_clocks("hotspot bank");
    end
    read_holds(holds);
    if (holds == 0) bench_error("hotspot: no dispatch hold counted with every lane on one bank");
    $display("hotspot: %0d dispatch holds", holds);

    // Fill each bank's queue while no plane is enabled: with single grants, with rows of one
    // to four requests, and with rows of three after five, six or seven grants that cannot leave
    for (int fill = 0; fill < 5 * BANKS; fill++) begin
      int bank;
      int kind;
      bit [3:0] lanes;
      longint accepted;
      bank = fill % BANKS;
      kind = fill / BANKS;
      write_register(REG_PLANE_ENABLE, 32'h0);
      accepted = traffic.accepted_requests;
      if (kind > 0) repeat (kind < 2 ? 5 : 3 + kind) stimulus.send_grant(voq_in_bank(stimulus.voq(), bank), 1);
      while (traffic.ready_low_run < 50) begin
        @(negedge clk);
        lanes = kind == 1 ? 4'(1 + stimulus.random.below(15)) : 4'b1101;
        if (stimulus.queued() == 0 && kind == 0)
          stimulus.send_grant(voq_in_bank(stimulus.voq(), bank), 1, LANE_GRANT0 + bank % 2);
        else if (stimulus.queued() == 0)
          stimulus.push_row(lanes, stimulus.status(voq_in_bank(stimulus.voq(), bank), 1),
                            stimulus.status(voq_in_bank(stimulus.voq(), bank), 2),
                            stimulus.grant(voq_in_bank(stimulus.voq(), bank), 1), stimulus.grant(voq_in_bank(stimulus.voq(), bank), 1));
      end
      $display("hotspot: bank %0d took %0d requests with every plane disabled", bank,
               traffic.accepted_requests - accepted);
      stimulus.clear_lanes();
      stimulus.row_queue.delete();
      write_register(REG_PLANE_ENABLE, 32'hF);
      traffic.drain("hotspot full bank");
    end

    // Grant exactly to the ceiling and one past it from the queue of each bank
    ceilings = '{1, 2, 255, 256, 1023, 2048, 4094, 3001};
    for (int c = 0; c < 8; c++) write_register(REG_CLASS_CEILING0 + 12'(c), 32'(ceilings[c]));
    for (int bank = 0; bank < BANKS; bank++) begin
      $display("hotspot: bank %0d grants at the ceilings", bank);
      stimulus.flood_bank(bank, 4);
      for (int i = 0; i < 24; i++)
        stimulus.push_row(4'hF, stimulus.status(voq_in_bank(stimulus.voq(), bank), 3),
                          stimulus.status(voq_in_bank(stimulus.voq(), bank), -3),
                          boundary_grant(bank, ceilings, 0), boundary_grant(bank, ceilings, 1));
      traffic.drain("hotspot ceilings");
    end

    // Flood each bank with wide amounts against low ceilings
    for (int c = 0; c < 8; c++) write_register(REG_CLASS_CEILING0 + 12'(c), 32'(stimulus.random.range(300, 3000)));
    for (int bank = 0; bank < BANKS; bank++) begin
      $display("hotspot: bank %0d near the ceilings", bank);
      for (int i = 0; i < 60; i++)
        stimulus.push_row(4'hF, stimulus.random_status(voq_in_bank(stimulus.voq(), bank), -2048, 2047, 10, 10),
                          stimulus.random_status(voq_in_bank(stimulus.voq() & 12'h0FF, bank), -2048, 2047, 10, 10),
                          stimulus.random_grant(voq_in_bank(stimulus.voq() & 12'h0FF, bank), 4095),
                          stimulus.random_grant(voq_in_bank(stimulus.voq(), bank), 4095));
      traffic.drain("hotspot ceilings");
    end
    for (int c = 0; c < 8; c++) write_register(REG_CLASS_CEILING0 + 12'(c), 32'h1FFF);

    // Hit one VOQ from all lanes
    $display("hotspot: one VOQ on all four lanes, back to back");
    voq = stimulus.voq();
    for (int i = 0; i < 300; i++)
      stimulus.push_row(4'hF, stimulus.random_status(voq, 0, 30, 20, 10), stimulus.random_status(voq, -10, 30, 20, 10),
                       stimulus.random_grant(voq, 30), stimulus.random_grant(voq, 30));
    traffic.drain("hotspot one VOQ");

    // Hit the four VOQs of one word
    $display("hotspot: the four VOQs of one word");
    word = 10'(stimulus.random.below(1024));
    for (int i = 0; i < 300; i++)
      stimulus.push_row(4'hF, stimulus.random_status({word, 2'd0}, -5, 30, 20, 10), stimulus.random_status({word, 2'd1}, -5, 30, 20, 10),
                       stimulus.random_grant({word, 2'd2}, 30), stimulus.random_grant({word, 2'd3}, 30));
    traffic.drain("hotspot one word");

    // Count one VOQ up at full rate
    $display("hotspot: one grant lane at full rate");
    voq = stimulus.voq();
    for (int i = 0; i < 200; i++)
      stimulus.push_row(4'b0110, 32'h0, stimulus.random_status(voq ^ 12'h1, -3, 3, 10, 0), stimulus.grant(voq, 1), 32'h0);
    check_idle_clocks("hotspot full rate");
    check_registers("hotspot");
  endtask

  task automatic test_ordering();
    bit [31:0] holds;
    bit [11:0] voq;
    bit [31:0] word;
    traffic.set_ready(100);

    // Send grant then status behind a hold (R1)
    $display("ordering: grant then status behind a held dispatch");
    voq = 12'h2A5;
    stimulus.flood_bank(3, 12);
    stimulus.send_grant(voq, 1000);
    stimulus.send_status(voq, 0, 1, STATE_OFF);
    stimulus.send_grant(voq, 5);
    traffic.drain("ordering grant first");

    $display("ordering: status then grant behind a held dispatch");
    stimulus.flood_bank(bank_of(voq), 12);
    stimulus.send_status(voq, 0, 1, STATE_ON);
    stimulus.send_grant(voq, 7);
    stimulus.flood_bank(1, 12);
    stimulus.send_status(voq, 200, 1, STATE_OFF, LANE_STATUS1);
    stimulus.send_grant(voq, 9, LANE_GRANT1);
    stimulus.send_status(voq, -50, 1, STATE_BACKLOG, LANE_STATUS1);
    stimulus.send_grant(voq, 11, LANE_GRANT0);
    traffic.drain("ordering status first");
    read_holds(holds);
    if (holds == 0) bench_error("ordering: the flooded bank never held dispatch");

    // Check lane order within a row
    $display("ordering: lane order within one row");
    voq = 12'h5C3;
    stimulus.push_row(4'hF, stimulus.status(voq, 0, 1, STATE_OFF), stimulus.status(voq, 0, 1, STATE_ON), stimulus.grant(voq, 10), stimulus.grant(voq, 20));
    stimulus.push_row(4'hF, stimulus.status(voq, 0, 1, STATE_ON), stimulus.status(voq, 0, 1, STATE_OFF), stimulus.grant(voq, 10), stimulus.grant(voq, 20));
    stimulus.push_row(4'hF, stimulus.status(voq, 100, 1, STATE_BACKLOG), stimulus.status(voq, -30), stimulus.grant(voq, 1), stimulus.grant(voq, 2));
    stimulus.push_row(4'b1101, stimulus.status(voq, -4000), 32'h0, stimulus.grant(voq, 4000), stimulus.grant(voq, 4095));
    traffic.drain("ordering lanes");

    // Send two grants to one VOQ in a row
    $display("ordering: two grants to one VOQ in one row");
    write_register(REG_CLASS_CEILING0 + 3, 100);
    voq = 12'h0F3;
    stimulus.push_row(4'b1100, 32'h0, 32'h0, stimulus.grant(voq, 60), stimulus.grant(voq, 50));
    stimulus.push_row(4'b1100, 32'h0, 32'h0, stimulus.grant(voq, 30), stimulus.grant(voq, 10));
    stimulus.push_row(4'b1100, 32'h0, 32'h0, stimulus.grant(voq, 0), stimulus.grant(voq, 1));
    stimulus.push_row(4'b1111, stimulus.status(voq, 100), stimulus.status(voq, 50), stimulus.grant(voq, 49), stimulus.grant(voq, 51));
    traffic.drain("ordering two grants");

    // Send every kind of malformed status
    $display("ordering: malformed status messages");
    voq = 12'h777;
    stimulus.push_row(4'b0101, stimulus.status(voq, 100, 1, STATE_ON), 32'h0, stimulus.grant(voq, 1), 32'h0);
    word = stimulus.status(voq, 500, 1, STATE_OFF) ^ 32'h1;
    stimulus.push_row(4'b0101, word, 32'h0, stimulus.grant(voq, 2), 32'h0);
    word = stimulus.status(voq, 500, 1, STATE_OFF) ^ 32'h0010_0000;
    stimulus.push_row(4'b0110, 32'h0, word, stimulus.grant(voq, 3), 32'h0);
    for (int bit_index = 2; bit_index <= 5; bit_index++) begin
      word = with_parity(stimulus.status(voq, 500, 1, STATE_OFF) | (32'h1 << bit_index));
      stimulus.push_row(4'b0101, word, 32'h0, stimulus.grant(voq, 4), 32'h0);
    end
    word = with_parity({voq, 2'd3, 12'd500, 4'd0, 1'b1, 1'b0});
    stimulus.push_row(4'b0110, 32'h0, word, stimulus.grant(voq, 5), 32'h0);
    for (int state_code = 1; state_code <= 3; state_code++) begin
      word = with_parity({voq, 2'(state_code), 12'd500, 4'd0, 1'b0, 1'b0});
      stimulus.push_row(4'b0101, word, 32'h0, stimulus.grant(voq, 6), 32'h0);
    end
    stimulus.push_row(4'b1111, with_parity(stimulus.status(voq, 9) | 32'h20), stimulus.status(voq, 7), stimulus.grant(voq, 1), stimulus.grant(voq, 1));
    check_idle_clocks("ordering malformed");
    if (traffic.model.status_malformed != 11)
      bench_error($sformatf("ordering: the model counted %0d malformed messages", traffic.model.status_malformed));
    check_registers("ordering");
  endtask

  // Predict the plane of one message
  function automatic int cheapest_plane(bit [3:0] levels[PLANES], int weight, bit [3:0] enable, int depth[PLANES],
                                        int skip = -1);
    int best;
    int best_cost;
    best = -1;
    best_cost = 0;
    for (int p = 0; p < PLANES; p++) begin
      int cost;
      if (!enable[p] || p == skip || depth[p] >= PLANE_PLACES) continue;
      cost = depth[p] + int'(levels[p]) * weight;
      if (best < 0 || cost < best_cost) begin
        best = p;
        best_cost = cost;
      end
    end
    return best;
  endfunction

  task automatic set_congestion(bit [3:0] levels[PLANES]);
    for (int p = 0; p < PLANES; p++) traffic.congestion_level[p] = levels[p];
    traffic.wait_cycles(4);
  endtask

  task automatic single_choice(bit [3:0] levels[PLANES], int weight, bit [3:0] enable);
    longint sent_before[PLANES];
    int depth[PLANES];
    int expected;
    write_register(REG_CONGESTION_WEIGHT, 32'(weight));
    write_register(REG_PLANE_ENABLE, 32'(enable));
    set_congestion(levels);
    for (int p = 0; p < PLANES; p++) begin
      sent_before[p] = traffic.transferred[p];
      depth[p] = 0;
    end
    expected = cheapest_plane(levels, weight, enable, depth);
    stimulus.send_grant(stimulus.voq(), 1);
    traffic.drain("planes single");
    for (int p = 0; p < PLANES; p++) begin
      if (traffic.transferred[p] - sent_before[p] != (p == expected ? 1 : 0))
        bench_error($sformatf("planes: levels %0d %0d %0d %0d, weight %0d, enable %b: message not on plane %0d",
                              levels[0], levels[1], levels[2], levels[3], weight, enable, expected));
    end
  endtask

  task automatic test_planes();
    bit [3:0] levels[PLANES];
    int depth[PLANES];
    longint sent_before[PLANES];
    longint accepted;
    int queued_before;
    int first;
    int second;
    traffic.set_ready(100);

    // Check single plane choices
    $display("planes: choice by congestion, weight, ties and enables");
    levels = '{0, 0, 0, 0};
    single_choice(levels, 4, 4'hF);
    levels = '{5, 0, 3, 0};
    single_choice(levels, 4, 4'hF);
    single_choice(levels, 0, 4'hF);
    single_choice(levels, 4, 4'b1101);
    levels = '{1, 2, 3, 0};
    single_choice(levels, 15, 4'hF);
    single_choice(levels, 15, 4'b0110);
    levels = '{15, 15, 15, 14};
    single_choice(levels, 1, 4'hF);
    single_choice(levels, 1, 4'b0111);
    levels = '{2, 2, 1, 1};
    single_choice(levels, 3, 4'b0011);
    single_choice(levels, 3, 4'b1100);

    // Fill stopped planes under congestion
    $display("planes: filling stopped planes under congestion");
    levels = '{3, 0, 1, 5};
    write_register(REG_CONGESTION_WEIGHT, 2);
    write_register(REG_PLANE_ENABLE, 32'hF);
    set_congestion(levels);
    traffic.set_ready(0);
    for (int p = 0; p < PLANES; p++) begin
      depth[p] = 0;
      sent_before[p] = traffic.transferred[p];
    end
    for (int i = 0; i < 40; i++) begin
      bit [11:0] voq;
      voq = voq_in_bank(stimulus.voq(), i % BANKS);
      if (i % 4 == 3) begin
        first = cheapest_plane(levels, 2, 4'hF, depth);
        second = cheapest_plane(levels, 2, 4'hF, depth, first);
        depth[first]++;
        depth[second]++;
        stimulus.push_row(4'b1100, 32'h0, 32'h0, stimulus.grant(voq, 1), stimulus.grant(voq_in_bank(voq, (i + 4) % BANKS), 1));
      end else begin
        depth[cheapest_plane(levels, 2, 4'hF, depth)]++;
        stimulus.push_row(4'b0100, 32'h0, 32'h0, stimulus.grant(voq, 1), 32'h0);
      end
      stimulus.push_row(4'b0000, 32'h0, 32'h0, 32'h0, 32'h0);
      stimulus.push_row(4'b0000, 32'h0, 32'h0, 32'h0, 32'h0);
    end
    traffic.wait_cycles(200);
    traffic.set_ready(100);
    traffic.drain("planes congestion");
    for (int p = 0; p < PLANES; p++) begin
      if (traffic.transferred[p] - sent_before[p] != longint'(depth[p]))
        bench_error($sformatf("planes: plane %0d took %0d messages, expected %0d", p,
                              traffic.transferred[p] - sent_before[p], depth[p]));
    end

    // Fill every plane, then release (R8)
    $display("planes: every plane full, then released");
    levels = '{0, 0, 0, 0};
    set_congestion(levels);
    traffic.set_ready(0);
    accepted = traffic.accepted_requests;
    while (traffic.ready_low_run < 200 && traffic.accepted_requests - accepted < 1200) begin
      @(negedge clk);
      for (int lane = LANE_GRANT0; lane <= LANE_GRANT1; lane++)
        if (stimulus.lane_queue[lane].size() < 2) stimulus.push(lane, stimulus.grant(stimulus.voq(), stimulus.random.range(0, 20)));
    end
    if (traffic.ready_low_run < 200) bench_error("planes: ready did not fall with every plane stopped");
    $display("planes: ready fell after %0d grants", traffic.accepted_requests - accepted);
    if (traffic.accepted_requests - accepted < PLANES * PLANE_PLACES)
      bench_error("planes: ready fell before the plane queues were full");
    stimulus.clear_lanes();
    traffic.set_ready(100);
    traffic.wait_cycles(1);
    for (int p = 0; p < PLANES; p++) sent_before[p] = traffic.transferred[p];
    traffic.wait_cycles(60);
    for (int p = 0; p < PLANES; p++) begin
      if (traffic.transferred[p] - sent_before[p] != 60)
        bench_error($sformatf("planes: plane %0d sent %0d messages in 60 cycles of ready", p,
                              traffic.transferred[p] - sent_before[p]));
    end
    check_idle_clocks("planes full");

    // Disable a plane holding messages
    $display("planes: disabling a plane that holds messages");
    write_register(REG_CONGESTION_WEIGHT, 0);
    traffic.ready_percent[0] = 0;
    for (int i = 0; i < 24; i++) stimulus.send_grant(stimulus.voq(), 2, (i % 2 == 1) ? LANE_GRANT1 : LANE_GRANT0);
    traffic.wait_cycles(100);
    queued_before = traffic.board.outstanding;
    if (queued_before == 0) bench_error("planes: no message waits on the stopped plane 0");
    write_register(REG_PLANE_ENABLE, 32'hE);
    for (int i = 0; i < 24; i++) stimulus.send_grant(stimulus.voq(), 3, (i % 2 == 1) ? LANE_GRANT1 : LANE_GRANT0);
    traffic.wait_cycles(150);
    if (traffic.board.outstanding != queued_before)
      bench_error($sformatf("planes: %0d messages wait after disabling plane 0, expected %0d",
                            traffic.board.outstanding, queued_before));
    traffic.ready_percent[0] = 100;
    traffic.drain("planes disabled");
    traffic.plane_forbidden = 4'b0001;
    for (int i = 0; i < 24; i++) stimulus.send_grant(stimulus.voq(), 4, (i % 2 == 1) ? LANE_GRANT1 : LANE_GRANT0);
    traffic.drain("planes disabled");

    // Disable every plane
    $display("planes: every plane disabled");
    write_register(REG_PLANE_ENABLE, 32'h0);
    traffic.plane_forbidden = 4'b1111;
    accepted = traffic.accepted_requests;
    while (traffic.ready_low_run < 200 && traffic.accepted_requests - accepted < 1000) begin
      @(negedge clk);
      if (stimulus.lane_queue[LANE_GRANT0].size() < 2) stimulus.push(LANE_GRANT0, stimulus.grant(stimulus.voq(), 1));
    end
    if (traffic.ready_low_run < 200) bench_error("planes: ready did not fall with every plane disabled");
    stimulus.clear_lanes();
    traffic.plane_forbidden = 4'b0000;
    write_register(REG_PLANE_ENABLE, 32'hF);
    write_register(REG_CONGESTION_WEIGHT, 4);
    check_idle_clocks("planes none enabled");
    check_registers("planes");
  endtask

  task automatic test_saturation();
    int ceilings[8];
    bit [11:0] voq;
    traffic.set_ready(100);

    // Saturate at both limits in every bank
    $display("saturation: balances to -8192 and 8191 in every bank");
    for (int bank = 0; bank < BANKS; bank++) begin
      voq = voq_in_bank(stimulus.voq(), bank);
      repeat (5) stimulus.send_status(voq, 2047, 0, STATE_OFF, bank % 2 == 1 ? LANE_STATUS1 : LANE_STATUS0);
      stimulus.send_grant(voq, 1);
      voq = voq_in_bank(stimulus.voq(), bank);
      repeat (5) stimulus.send_status(voq, -2048, 0, STATE_OFF, bank % 2 == 1 ? LANE_STATUS0 : LANE_STATUS1);
      stimulus.send_grant(voq, 0, LANE_GRANT1);
    end
    voq = 12'h123;
    repeat (7) stimulus.send_status(voq, 2047);
    stimulus.send_grant(voq, 4095);
    stimulus.send_grant(voq, 0);
    voq = 12'h456;
    repeat (7) stimulus.send_status(voq, -2048, 0, STATE_OFF, LANE_STATUS1);
    stimulus.send_grant(voq, 0);
    stimulus.send_grant(voq, 1);
    stimulus.push_row(4'b0011, stimulus.status(voq, -2048), stimulus.status(voq, 1), 32'h0, 32'h0);
    voq = 12'h789;
    stimulus.push_row(4'b0011, stimulus.status(voq, 2047), stimulus.status(voq, 2047), 32'h0, 32'h0);
    repeat (3) stimulus.push_row(4'b0011, stimulus.status(voq, 2047), stimulus.status(voq, -2048), 32'h0, 32'h0);
    stimulus.push_row(4'b1111, stimulus.status(voq, 2047), stimulus.status(voq, 2047), stimulus.grant(voq, 4095), stimulus.grant(voq, 4095));
    traffic.drain("saturation limits");

    // Grant up to each ceiling (R12)
    $display("saturation: grants at the ceiling of each class");
    for (int i = 0; i < 2 * 8 * BANKS; i++) begin
      int c;
      c = i % 8;
      if (i == 0) ceilings = '{0, 1, 100, 2047, 4095, 4096, 8190, 8191};
      if (i == 8 * BANKS) ceilings = '{'h0AAA, 'h1555, 'h0F0F, 'h10F0, 'h0333, 'h1CCC, 'h00FF, 'h1F00};
      if (i % (8 * BANKS) == 0) begin
        traffic.drain("saturation ceilings");
        for (int k = 0; k < 8; k++) write_register(REG_CLASS_CEILING0 + 12'(k), 32'(ceilings[k]));
      end
      voq = voq_in_bank({9'(stimulus.random.below(512)), 3'(c)}, (i / 8) % BANKS);
      if (ceilings[c] > 4095) begin
        stimulus.send_grant(voq, 4095);
        stimulus.send_grant(voq, ceilings[c] - 4095);
      end else begin
        stimulus.send_grant(voq, ceilings[c]);
      end
      stimulus.send_grant(voq, 1, LANE_GRANT1);
      stimulus.send_grant(voq, 0);
      stimulus.send_status(voq, 5);
      stimulus.send_grant(voq, 6);
      stimulus.send_grant(voq, 5, LANE_GRANT1);
      stimulus.push_row(4'b1111, stimulus.status(voq, -2048), stimulus.status(voq, 2047), stimulus.grant(voq, 1), stimulus.grant(voq, 0));
    end
    traffic.drain("saturation ceilings");

    // Grant at a saturated balance
    voq = 12'hFF7;
    repeat (5) stimulus.send_status(voq, -2048);
    stimulus.send_grant(voq, 0);
    stimulus.send_grant(voq, 1);

    // Refuse grants in state OFF
    $display("saturation: state OFF refusals");
    voq = 12'hABC;
    stimulus.send_status(voq, 1000, 1, STATE_OFF);
    stimulus.send_grant(voq, 0);
    stimulus.send_grant(voq, 1, LANE_GRANT1);
    stimulus.push_row(4'b1100, 32'h0, 32'h0, stimulus.grant(voq, 0), stimulus.grant(voq, 4095));
    stimulus.send_status(voq, 0, 1, STATE_BACKLOG);
    stimulus.send_grant(voq, 1000);
    stimulus.send_status(voq, 0, 0);
    stimulus.send_grant(voq, 2);
    check_idle_clocks("saturation states");
    if (traffic.model.saturations_low == 0 || traffic.model.saturations_high == 0)
      bench_error("saturation: the model saw no saturation");
    check_registers("saturation");
  endtask

  task automatic test_ring();
    bit [1:0] status_code;
    bit [31:0] value;
    bit [31:0] data;
    bit [11:0] undefined[$];
    clc_ring_access accesses[$];
    clc_ring_access access;
    bit [11:0] address;

    // Access every register back to back
    $display("ring: every register at reset");
    ring.foreign_percent = 30;
    ring.request_percent = 100;
    check_registers("ring reset values");
    $display("ring: writes and read-back of every configuration register");
    for (address = REG_DEVICE_ID; address <= REG_CONGESTION_WEIGHT; address++) begin
      data = stimulus.random.next();
      if (address == REG_PLANE_ENABLE && data[3:0] == 4'h0) data[0] = 1'b1;
      write_register(address, data);
      check_register(address, "ring write");
    end
    for (int c = 0; c < 8; c++) begin
      write_register(REG_CLASS_CEILING0 + 12'(c), stimulus.random.next());
      check_register(REG_CLASS_CEILING0 + 12'(c), "ring write");
    end

    // Access undefined and read-only registers
    $display("ring: undefined and read-only registers");
    undefined = '{12'h005, 12'h00F, 12'h018, 12'h01F, 12'h027, 12'h02C, 12'h030, 12'h100, 12'h800, 12'hFFF};
    foreach (undefined[i]) begin
      check_register(undefined[i], "ring undefined");
      write_register(undefined[i], stimulus.random.next());
    end
    write_register(REG_BLOCK_STATUS, 32'hFFFF_FFFF);
    for (address = REG_GRANTS_PASSED; address <= REG_DISPATCH_HOLDS; address++) write_register(address, stimulus.random.next());
    for (int p = 0; p < PLANES; p++) write_register(REG_CREDITS_SENT0 + 12'(p), stimulus.random.next());
    check_registers("ring after errors");

    // Read counters after traffic
    $display("ring: counters after traffic");
    write_register(REG_PLANE_ENABLE, 32'hF);
    traffic.set_valid(60);
    traffic.set_ready(80);
    repeat (300) begin
      @(negedge clk);
      stimulus.top_up(2);
    end
    stimulus.clear_lanes();
    traffic.set_ready(100);
    traffic.drain("ring traffic");
    check_registers("ring counters");

    // Send a request to a busy node
    $display("ring: a request to a busy node");
    ring.foreign_percent = 0;
    accesses.delete();
    accesses.push_back(ring.submit(0, REG_DEVICE_ID, 0));
    accesses.push_back(ring.submit(0, REG_CLASS_CEILING0 + 1, 0));
    foreach (accesses[i]) ring.wait_for(accesses[i], "ring busy");
    if (ring.retries_seen == 0) bench_error("ring: a request to a busy node was not answered RETRY");
    foreach (accesses[i])
      if (accesses[i].status != RING_OK || accesses[i].read_data != traffic.model.register_value(accesses[i].address))
        bench_error($sformatf("ring: %s answered %0d with %08h", accesses[i].describe(), accesses[i].status,
                              accesses[i].read_data));

    // Stream requests, resending on RETRY
    $display("ring: a continuous stream of requests");
    accesses.delete();
    for (int i = 0; i < 48; i++) begin
      if (i % 4 == 1) begin
        access = submit_write(REG_CLASS_CEILING0 + 12'((i / 4) % 8), stimulus.random.next(), "ring stream");
      end else begin
        address = (i % 3 == 0) ? REG_DEVICE_ID : (i % 3 == 1 ? REG_GRANTS_PASSED : REG_CREDITS_SENT0 + 2);
        access = ring.submit(0, address, 0);
      end
      accesses.push_back(access);
    end
    foreach (accesses[i]) ring.wait_for(accesses[i], "ring stream", 2000);
    foreach (accesses[i]) begin
      access = accesses[i];
      if (access.status != RING_OK)
        bench_error($sformatf("ring stream: %s answered %0d", access.describe(), access.status));
      else if (!access.write && access.read_data != traffic.model.register_value(access.address))
        bench_error($sformatf("ring stream: %s read %08h", access.describe(), access.read_data));
    end
    $display("ring: stream done, %0d retries, %0d foreign flits passed", ring.retries_seen, ring.foreign_passed);

    // Pass flits for other nodes
    $display("ring: flits for other nodes");
    ring.foreign_percent = 90;
    ring.request_percent = 20;
    for (int c = 0; c < 8; c++) check_register(REG_CLASS_CEILING0 + 12'(c), "ring passing");
    ring.wait_cycles(50);
    ring.foreign_percent = 0;
    ring.request_percent = 100;
    check_registers("ring");
  endtask

  // Queue an access that must be answered with an error status
  function automatic void expect_error(bit write, bit [11:0] address);
    clc_ring_access access;
    access = ring.submit(write, address, 32'h3);
    access.check_status = 1;
    access.expected_status = RING_ERROR;
    access.where = "core held in reset";
  endfunction

  // Meet a ring access with a core reset (R7)
  task automatic ring_access_at_reset(bit write, int delay_ns, int cycles);
    clc_ring_access access;
    bit [1:0] status_code;
    bit [31:0] value;
    write_register(REG_DEVICE_ID, 32'h5A);
    access = ring.submit(write, REG_DEVICE_ID, 32'h77);
    while (ring.send_queue.size() > 0) @(negedge ring_clk);
    #(delay_ns * 1ns);
    core_reset(0.3, cycles);
    ring.wait_for(access, "core reset access");
    traffic.wait_ready(1, 0, 200, "core reset access");
    read_register(REG_DEVICE_ID, status_code, value);
    judge_access_at_reset(access, value, cycles >= 20);
    traffic.model.device_id = value[7:0];
    traffic.wait_cycles(200);
    check_register(REG_DEVICE_ID, "core reset access");
  endtask

  // Judge an access that met a core reset. Only a short reset can end before the access is
  // presented, and only then may a read see the reset value or a write outlast the reset.
  function automatic void judge_access_at_reset(clc_ring_access access, bit [31:0] after, bit long_reset);
    string outcome;
    bit served_after;
    served_after = !long_reset && access.status == RING_OK;
    if (access.dropped)
      bench_error($sformatf("core reset: %s dropped", access.describe()));
    else if (access.status != RING_OK && access.status != RING_ERROR)
      bench_error($sformatf("core reset: %s answered %0d", access.describe(), access.status));
    else if (access.status == RING_OK && !access.write && access.read_data != 32'h5A
             && !(served_after && access.read_data == 32'h0))
      bench_error($sformatf("core reset: %s read %08h", access.describe(), access.read_data));
    if (after != 32'h0 && !(access.write && served_after && after == 32'h77))
      bench_error($sformatf("core reset: DEVICE_ID reads %08h after the reset, %s answered %0d", after,
                            access.describe(), access.status));
    outcome = access.status == RING_OK ? "OK" : "with an error status";
    $display("core reset: %s answered %s, DEVICE_ID %02h after the reset", access.describe(), outcome, after);
  endfunction

  task automatic test_core_reset();
    real phases[5];
    clc_ring_access access;
    string outcome;

    // Reset mid-traffic, plane 1 stopped (R5)
    $display("core reset: mid-traffic with plane 1 stopped");
    write_register(REG_DEVICE_ID, 32'h5A);
    write_register(REG_CONGESTION_WEIGHT, 7);
    write_register(REG_CLASS_CEILING0 + 2, 3000);
    traffic.set_valid(80);
    traffic.set_ready(100);
    traffic.ready_percent[1] = 0;
    repeat (300) begin
      @(negedge clk);
      stimulus.top_up(2);
    end
    core_reset(0.37, 6);
    traffic.wait_ready(1, 0, 200, "core reset");
    repeat (100) begin
      @(negedge clk);
      stimulus.top_up(2);
    end
    traffic.ready_percent[1] = 100;
    repeat (100) begin
      @(negedge clk);
      stimulus.top_up(2);
    end
    stimulus.clear_lanes();
    check_idle_clocks("core reset mid-traffic");
    check_registers("core reset mid-traffic");

    // Reset at several phases (R6)
    phases = '{0.05, 0.25, 0.5, 0.75, 0.95};
    traffic.set_valid(100);
    foreach (phases[i]) begin
      $display("core reset: asserted %0.2f of a cycle after the edge, every input offered", phases[i]);
      repeat (60) begin
        @(negedge clk);
        stimulus.top_up(3);
      end
      fork
        core_reset(phases[i], 3 + i);
        repeat (30) begin
          @(negedge clk);
          stimulus.top_up(3);
        end
      join
      traffic.wait_ready(1, 0, 200, "core reset phase");
      repeat (60) begin
        @(negedge clk);
        stimulus.top_up(3);
      end
    end
    stimulus.clear_lanes();
    traffic.drain("core reset phases");
    if (traffic.resets_seen < 6) bench_error($sformatf("core reset: %0d resets followed", traffic.resets_seen));
    check_registers("core reset phases");

    // Reset with ring accesses open (R7)
    $display("core reset: ring accesses open at the reset");
    for (int delay = 0; delay < 20; delay++) begin
      ring_access_at_reset(0, delay, 40);
      ring_access_at_reset(1, delay, 40);
    end
    for (int delay = 0; delay < 4; delay++) begin
      ring_access_at_reset(0, delay, 3);
      ring_access_at_reset(1, delay, 3);
    end

    // Access registers while the core is held in reset
    $display("core reset: register accesses during a long reset");
    write_register(REG_CONGESTION_WEIGHT, 11);
    fork
      core_reset(0.5, 400);
      begin
        traffic.wait_cycles(20);
        expect_error(0, REG_CONGESTION_WEIGHT);
        expect_error(1, REG_CONGESTION_WEIGHT);
        expect_error(1, REG_DEVICE_ID);
        expect_error(0, REG_GRANTS_PASSED);
        ring.wait_idle("core reset held");
      end
    join
    traffic.wait_ready(1, 0, 200, "core reset held");
    check_registers("core reset held");

    // Offer accesses right after reset
    $display("core reset: accesses in the first cycle after the reset");
    stimulus.send_grant(12'h111, 77);
    stimulus.send_status(12'h111, 7, 1, STATE_BACKLOG);
    stimulus.send_grant(12'h111, 5);
    core_reset(0.6, 4);
    access = ring.submit(0, REG_CONGESTION_WEIGHT, 0);
    traffic.drain("core reset first cycle");
    ring.wait_for(access, "core reset first cycle");
    if (access.status == RING_OK && access.read_data != 32'd4)
      bench_error($sformatf("core reset: first access read %08h", access.read_data));
    outcome = access.status == RING_OK ? "OK" : "with an error status";
    $display("core reset: first ring access answered %s", outcome);
    check_registers("core reset");
  endtask

  task automatic test_ring_reset();
    clc_ring_access access;
    bit [1:0] status_code;
    bit [31:0] value;

    // Reset mid-traffic and mid-access
    $display("ring reset: mid-traffic, with a write open");
    write_register(REG_DEVICE_ID, 32'h21);
    traffic.set_valid(70);
    traffic.set_ready(90);
    ring.foreign_percent = 40;
    repeat (100) begin
      @(negedge clk);
      stimulus.top_up(2);
    end
    access = ring.submit(1, REG_CONGESTION_WEIGHT, 9);
    while (ring.send_queue.size() > 0) @(negedge ring_clk);
    ring.foreign_percent = 100;
    fork
      ring_reset(4);
      repeat (120) begin
        @(negedge clk);
        stimulus.top_up(2);
      end
    join
    ring.wait_cycles(2);
    if (!access.finished()) bench_error("ring reset: the open write neither finished nor dropped");
    if (access.dropped) $display("ring reset: the open write was dropped");
    else $display("ring reset: the open write was answered");
    ring.foreign_percent = 30;
    read_register(REG_CONGESTION_WEIGHT, status_code, value);
    if (status_code != RING_OK || (value != 4 && value != 9))
      bench_error($sformatf("ring reset: CONGESTION_WEIGHT reads %0d status %0d", value, status_code));
    traffic.model.congestion_weight = value[3:0];
    repeat (200) begin
      @(negedge clk);
      stimulus.top_up(2);
    end

    // Send a request in the first slot
    $display("ring reset: a request in the first slot after the reset");
    ring.foreign_percent = 100;
    ring.hold_requests = 1;
    fork
      ring_reset(3);
      begin
        @(negedge ring_rst_n);
        access = ring.submit(0, REG_DEVICE_ID, 0);
        @(posedge ring_rst_n);
        while (!ring.sync_second) @(posedge ring_clk);
        ring.hold_requests = 0;
        ring.wait_cycles(3);
        ring.foreign_percent = 50;
      end
    join
    ring.wait_for(access, "ring reset first slot");
    if (access.dropped || access.status != RING_OK || access.read_data != 32'h21)
      bench_error($sformatf("ring reset: first access %s", access.dropped ? "dropped" : "answered wrongly"));
    ring.foreign_percent = 0;

    // Reset at each step of a read and a write
    $display("ring reset: at each step of an access");
    for (int step = 0; step < 8; step++) begin
      access = ring.submit(step % 2, step % 2 ? REG_CLASS_CEILING0 + 5 : REG_GRANTS_PASSED, 32'(100 + step));
      while (ring.send_queue.size() > 0) @(negedge ring_clk);
      ring.wait_cycles(step / 2);
      ring_reset(3);
      ring.wait_cycles(4);
      if (!access.finished()) bench_error("ring reset: an open access neither finished nor dropped");
      read_register(REG_CLASS_CEILING0 + 5, status_code, value);
      if (status_code != RING_OK) bench_error("ring reset: the first access after the reset failed");
      traffic.model.class_ceiling[5] = value[12:0];
    end

    $display("ring reset: %0d accesses dropped, %0d flits for other nodes passed", ring.dropped_seen, ring.foreign_passed);
    stimulus.clear_lanes();
    traffic.set_ready(100);
    traffic.drain("ring reset");
    check_registers("ring reset");
  endtask

  task automatic test_mbist();
    bit [15:0] value;
    bit [63:0] captured;
    bit [3:0] codes[5];
    bit [1:0] status_code;
    bit [31:0] block_status;
    bit [11:0] voq_a;
    bit [11:0] voq_b;
    traffic.set_ready(100);

    // Check IDCODE and BYPASS
    $display("mbist: IDCODE and BYPASS");
    tap.scan_dr(64'h0, 32, captured);
    if (captured[31:0] != IDCODE_VALUE) bench_error($sformatf("mbist: IDCODE after trst_n reads %08h", captured[31:0]));
    codes = '{4'h0, 4'h2, 4'h7, 4'hA, 4'hF};
    foreach (codes[i]) begin
      tap.instruction(codes[i]);
      tap.scan_dr(64'hA5, 9, captured);
      if (captured[8:0] != {8'hA5, 1'b0})
        bench_error($sformatf("mbist: instruction %h shifts %03h, not a one-bit bypass", codes[i], captured[8:0]));
    end
    tap.instruction(IR_IDCODE);
    tap.scan_dr(64'h0, 32, captured);
    if (captured[31:0] != IDCODE_VALUE) bench_error($sformatf("mbist: IDCODE reads %08h", captured[31:0]));
    tap.instruction(IR_BYPASS);
    tap.reset_by_tms();
    tap.scan_dr(64'h0, 32, captured);
    if (captured[31:0] != IDCODE_VALUE) bench_error("mbist: five cycles with tms high did not select IDCODE");

    // Run a passing test
    $display("mbist: a passing run");
    voq_a = 12'h3A1;
    voq_b = 12'h4B2;
    stimulus.send_status(voq_a, 300, 1, STATE_OFF);
    stimulus.send_status(voq_b, -900, 1, STATE_BACKLOG);
    stimulus.send_grant(voq_b, 10);
    traffic.drain("mbist before");
    traffic.clear_table_on_reopen = 1;
    mbist_run_bit(1);
    stimulus.send_grant(voq_a, 40);
    stimulus.send_grant(voq_b, 50);
    mbist_wait(value, "mbist pass");
    expect_mbist(value, 16'h0001, "mbist pass");
    check_idle_clocks("mbist pass");
    if (traffic.clear_table_on_reopen) bench_error("mbist: ready never closed for the run");
    tap.instruction(IR_MBIST_CONTROL);
    tap.scan_dr(64'h0, 1, captured);
    if (captured[0] != 1'b1) bench_error("mbist: MBIST_CONTROL does not capture the run bit");
    mbist_status(value);
    expect_mbist(value, 16'h0001, "mbist run bit low");

    // Keep results through a core reset
    $display("mbist: results through a core reset");
    core_reset(0.5, 5);
    traffic.wait_ready(1, 0, 200, "mbist core reset");
    mbist_status(value);
    expect_mbist(value, 16'h0001, "mbist after core reset");

    // Request a run during the clear after a core reset
    $display("mbist: a run requested during the clear after a core reset");
    tap.instruction(IR_MBIST_CONTROL);
    traffic.check_reopen = 0;
    fork
      core_reset(0.5, 4);
      begin
        @(posedge rst_n);
        tap.scan_dr(64'h1, 1, captured);
      end
    join
    mbist_wait(value, "mbist during clear");
    expect_mbist(value, 16'h0001, "mbist during clear");
    mbist_run_bit(0);
    traffic.wait_ready(1, 0, 200, "mbist during clear");
    traffic.check_reopen = 1;

    // Abort during the March
    $display("mbist: abort during the March");
    stimulus.send_status(voq_a, 10, 1, STATE_OFF);
    traffic.drain("mbist before abort");
    traffic.clear_table_on_reopen = 1;
    mbist_run_bit(1);
    #(400ns);
    mbist_run_bit(0);
    mbist_wait(value, "mbist abort");
    expect_mbist(value, 16'h0004, "mbist abort");
    stimulus.send_grant(voq_a, 3);
    traffic.drain("mbist abort");
    if (traffic.clear_table_on_reopen) bench_error("mbist: ready never closed for the aborted run");

    // Raise the run bit again during the clear that follows an abort
    $display("mbist: a run requested during the clear after an abort");
    traffic.clear_table_on_reopen = 1;
    mbist_run_bit(1);
    #(400ns);
    mbist_run_bit(0);
    tap.scan_dr(64'h1, 1, captured);
    mbist_wait(value, "mbist after abort");
    expect_mbist(value, 16'h0001, "mbist after abort");
    mbist_run_bit(0);
    stimulus.send_grant(voq_a, 4);
    traffic.drain("mbist after abort");

    // Stop a run that cannot drain (R13)
    $display("mbist: a run with plane 2 stopped");
    write_register(REG_CONGESTION_WEIGHT, 0);
    traffic.ready_percent[2] = 0;
    stimulus.send_status(voq_b, 0, 1, STATE_OFF);
    for (int i = 0; i < 12; i++) stimulus.send_grant(stimulus.voq(), 5, (i % 2 == 1) ? LANE_GRANT1 : LANE_GRANT0);
    traffic.wait_cycles(100);
    if (traffic.board.outstanding == 0) bench_error("mbist: nothing waits on plane 2");
    mbist_run_bit(1);
    #(1us);
    mbist_status(value);
    expect_mbist(value, 16'h0008, "mbist draining");
    read_register(REG_BLOCK_STATUS, status_code, block_status);
    if (status_code != RING_OK || block_status != 32'h2)
      bench_error($sformatf("mbist: BLOCK_STATUS %08h while MBIST holds the ports", block_status));
    mbist_run_bit(0);
    mbist_wait(value, "mbist not started");
    expect_mbist(value, 16'h0002, "mbist not started");
    stimulus.send_grant(voq_b, 1);
    traffic.ready_percent[2] = 100;
    traffic.drain("mbist not started");
    write_register(REG_CONGESTION_WEIGHT, 4);

    // Reset the port during a run
    $display("mbist: trst_n during a run");
    traffic.clear_table_on_reopen = 1;
    mbist_run_bit(1);
    #(400ns);
    tap_reset();
    tap.scan_dr(64'h0, 32, captured);
    if (captured[31:0] != IDCODE_VALUE) bench_error("mbist: IDCODE in the first cycle after trst_n fails");
    mbist_wait(value, "mbist trst_n");
    expect_mbist(value, 16'h0000, "mbist trst_n");
    tap.instruction(IR_MBIST_CONTROL);
    tap.scan_dr(64'h0, 1, captured);
    if (captured[0] != 1'b0) bench_error("mbist: the run bit survived trst_n");
    stimulus.send_grant(voq_a, 8);
    traffic.drain("mbist trst_n");
    if (traffic.clear_table_on_reopen) bench_error("mbist: ready never closed for the run stopped by trst_n");

    // Reset the port mid-traffic
    $display("mbist: trst_n in mid-traffic");
    traffic.set_valid(70);
    traffic.set_ready(90);
    fork
      tap_reset();
      repeat (200) begin
        @(negedge clk);
        stimulus.top_up(2);
      end
    join
    stimulus.clear_lanes();
    traffic.set_ready(100);
    traffic.drain("mbist trst_n traffic");

    // Reset the core during a run
    $display("mbist: core reset during a run");
    mbist_run_bit(1);
    #(400ns);
    core_reset(0.2, 5);
    traffic.wait_ready(1, 0, 200, "mbist core reset during run");
    mbist_wait(value, "mbist core reset during run");
    if (value[0] || value[3]) bench_error($sformatf("mbist: MBIST_STATUS %04h after a core reset during a run", value));
    #(3us);
    mbist_status(value);
    if (value[0] || value[3]) bench_error($sformatf("mbist: a run bit held high started a run (%04h)", value));

    // Run again from a new rise
    $display("mbist: a second passing run");
    mbist_run_bit(0);
    traffic.clear_table_on_reopen = 1;
    mbist_run_bit(1);
    mbist_wait(value, "mbist second pass");
    expect_mbist(value, 16'h0001, "mbist second pass");
    mbist_run_bit(0);
    stimulus.send_grant(voq_b, 9);
    check_idle_clocks("mbist end");
    check_registers("mbist");
  endtask

  task automatic test_mbist_fault();
    bit [15:0] value;
    string pattern;
    int unsigned expected_fail;
    if (!$value$plusargs("sram_fault=%s", pattern)) bench_error("mbist_fault: no +sram_fault pattern given");
    if (!$value$plusargs("fault_bits=%h", expected_fail)) bench_error("mbist_fault: no +fault_bits mask given");
    $display("mbist_fault: stuck bit in every macro matching %s, fail bits %03h expected", pattern, expected_fail);
    mbist_run_bit(1);
    mbist_wait(value, "mbist fault");
    if (!value[0]) bench_error($sformatf("mbist_fault: the run did not finish (%04h)", value));
    if (value[15:4] != 12'(expected_fail))
      bench_error($sformatf("mbist_fault: fail bits %03h, expected %03h", value[15:4], expected_fail));
    else
      $display("mbist_fault: fail bits %03h", value[15:4]);
    mbist_run_bit(0);
  endtask

  task automatic test_random();
    int phases;
    int cycles;
    bit [11:0] hot[$];
    bit [11:0] voq;
    phases = 6;
    cycles = 700;
    ring.foreign_percent = 20;
    for (int i = 0; i < 48; i++) hot.push_back(stimulus.voq());

    for (int phase = 0; phase < phases; phase++) begin
      // Configure the phase while the block is quiet
      write_register(REG_CONGESTION_WEIGHT, stimulus.random.below(16));
      write_register(REG_PLANE_ENABLE, 1 + stimulus.random.below(15));
      write_register(REG_DEVICE_ID, stimulus.random.below(256));
      write_register(REG_PIPELINE_ID, stimulus.random.below(2));
      for (int c = 0; c < 8; c++)
        write_register(REG_CLASS_CEILING0 + 12'(c), stimulus.random.chance(50) ? 8191 : stimulus.random.range(0, 3000));
      for (int lane = 0; lane < LANES; lane++) traffic.valid_percent[lane] = stimulus.random.range(20, 100);
      for (int p = 0; p < PLANES; p++) traffic.ready_percent[p] = stimulus.random.range(10, 100);
      traffic.congestion_change_percent = stimulus.random.range(0, 20);
      $display("random: phase %0d, weight %0d, planes %b, device %02h", phase, traffic.model.congestion_weight,
               traffic.model.plane_enable, traffic.model.device_id);

      // Mixed requests, a third of them on a few hot VOQs
      for (int cycle = 0; cycle < cycles; cycle++) begin
        @(negedge clk);
        for (int lane = 0; lane < LANES; lane++) begin
          if (stimulus.lane_queue[lane].size() >= 2) continue;
          voq = stimulus.random.chance(35) ? hot[stimulus.random.below(hot.size())] : stimulus.voq();
          if (lane == LANE_STATUS0 || lane == LANE_STATUS1) begin
            if (stimulus.random.chance(4))
              stimulus.push(lane, stimulus.random.next());
            else if (stimulus.random.chance(5))
              stimulus.push(lane, stimulus.random_status(voq, -2048, 2047, 30, 20));
            else
              stimulus.push(lane, stimulus.random_status(voq, -20, 60, 15, 10));
          end else begin
            stimulus.push(lane, stimulus.grant(voq, stimulus.random.chance(5) ? stimulus.random.range(0, 4095) : stimulus.random.range(0, 60)));
          end
        end
      end

      // Drain and compare every counter
      stimulus.clear_lanes();
      traffic.set_ready(100);
      traffic.congestion_change_percent = 0;
      check_idle_clocks($sformatf("random phase %0d", phase));
      check_registers($sformatf("random phase %0d", phase));
    end
  endtask

endmodule
