// WESTPORT-CLC top-level testbench
module westport_clc_tb;
  import clc_tb_pkg::*;

  localparam bit [7:0] NODE_ID = 8'h3C;
  localparam bit [11:0] ONE_BANK_VOQ = 12'h29E;

  // Rows offered by the latency cases after closed or stopped planes
  typedef enum {ROWS_SPREAD, ROWS_ONE_BANK, ROWS_ONE_BANK_AND_OTHERS} latency_rows_t;

  real         period_ns;
  string       test_name;
  int unsigned seed;
  clc_stimulus stimulus;
  event        started;
  bit          touched[VOQS];
  int          latency_worst;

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
    latency_worst = 0;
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
                            "core_reset", "ring_reset", "mbist", "mbist_fault", "random", "plane_closed"})) begin
      bench_error($sformatf("unknown test %s", test_name));
      finish_bench();
    end
    start_up();
    -> started;
  end

  // Give each test a process of its own, because one process holding
  // every test takes minutes to compile. The planes run also takes the
  // closed-plane cases, since the bench may have twelve runs at most, and
  // +test=plane_closed runs those alone.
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
      latency_full_rate();
      latency_no_conflicts();
      latency_after_closing("latency three planes closed", 0, 4'b1110, 4'b0000);
      latency_after_closing("latency two planes kept closed", 0, 4'b1110, 4'b1100);
      latency_after_closing("latency one bank, every plane closed", 1, 4'b1111, 4'b0000);
      latency_every_plane_stopped(0);
      latency_every_plane_stopped(1);
      latency_single_closed_cycles(0);
      latency_single_closed_cycles(1);
      latency_each_bank();
      $display("FIGURE grant_latency_cycles %0d", latency_worst);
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
      test_plane_closed();
      counter_carry();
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
      ring_reset_across_write();
      finish_bench();
    end
  end

  initial begin
    @(started);
    if (test_name == "mbist") begin
      test_mbist();
      test_mbist_timing();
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

  initial begin
    @(started);
    if (test_name == "plane_closed") begin
      test_plane_closed();
      finish_bench();
    end
  end

  task automatic finish_bench();
    $display("bench: %0d rows accepted, %0d requests, %0d credit messages, %0d grants refused, %0d ring responses",
             traffic.accepted_rows, traffic.accepted_requests,
             traffic.transferred[0] + traffic.transferred[1] + traffic.transferred[2] + traffic.transferred[3],
             traffic.model.grants_refused, ring.responses_seen);
    $display("bench: credit messages by plane %0d %0d %0d %0d, cycles closed by plane %0d %0d %0d %0d",
             traffic.transferred[0], traffic.transferred[1], traffic.transferred[2], traffic.transferred[3],
             traffic.closed_cycles[0], traffic.closed_cycles[1], traffic.closed_cycles[2], traffic.closed_cycles[3]);
    clc_tb_clock_pkg::report_monitors();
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

  // Pulse rst_n at a phase of clk. Keep the fall 1 ps off the clock edges,
  // because at phase 0.5 it lands on the falling edge, and there the two
  // simulators were seen to disagree on waking a forked process.
  task automatic core_reset(real phase, int cycles);
    @(posedge clk);
    #(phase * period_ns * 1ns + 1ps);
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
    int hold;
    bit [15:0] pattern[PLANES];
    longint start_requests;
    longint start_edge;
    longint start_passed;
    longint start_refused;
    longint start_sent;
    longint end_edge;
    longint cycles;
    longint passed;
    longint refused;
    longint sent;
    real rate;
    warm_up = 800;
    window = 4000;
    hold = 80;

    // Hold every credit ready low for 80 cycles, then make two planes ready
    // at each edge. The ports then take exactly the two messages per cycle
    // that the grants bring, so the backlog of the hold, about 35 messages a
    // plane, stays in the plane queues and every message passes through a
    // register file. Ready on two cycles in three could take 2.67 messages
    // per cycle, so the queues would drain and leave the register files idle.
    pattern[0] = 16'b01;
    pattern[1] = 16'b10;
    pattern[2] = 16'b01;
    pattern[3] = 16'b10;
    traffic.set_valid(100);
    traffic.set_ready_pattern(traffic.edge_count + 2, hold, 2, pattern);
    $display("sustained: four lanes offered every cycle, uniformly random VOQs, no status turns a VOQ off");
    $display("sustained: credit ready low for %0d cycles, then high on every other cycle of each plane", hold);

    start_requests = 0;
    start_edge = 0;
    start_passed = 0;
    start_refused = 0;
    start_sent = 0;
    for (int cycle = 0; cycle < warm_up + window; cycle++) begin
      @(negedge clk);
      stimulus.top_up_open(4);
      if (cycle == warm_up) begin
        start_requests = traffic.accepted_requests;
        start_edge = traffic.edge_count;
        start_passed = longint'(traffic.model.grants_passed);
        start_refused = longint'(traffic.model.grants_refused);
        start_sent = all_transferred();
        traffic.stays.delete();
        traffic.record_stays = 1;
        $display("FIGURE sustained_start_ns %0.1f", now_ns());
      end
    end
    end_edge = traffic.edge_count;
    cycles = end_edge - start_edge;
    rate = real'(traffic.accepted_requests - start_requests) / real'(cycles);
    $display("FIGURE sustained_end_ns %0.1f", now_ns());
    $display("FIGURE updates_per_cycle %0.3f", rate);
    if (rate < 3.96) bench_error($sformatf("sustained rate %0.3f updates per cycle is below 3.96", rate));

    // Check that every grant of the window passed
    passed = longint'(traffic.model.grants_passed) - start_passed;
    refused = longint'(traffic.model.grants_refused) - start_refused;
    sent = all_transferred() - start_sent;
    $display("sustained: %0d grants passed and %0d refused in %0d window cycles, %0.3f credit messages per cycle made, %0.3f sent",
             passed, refused, cycles, real'(passed) / real'(cycles), real'(sent) / real'(cycles));
    if (refused != 0) bench_error($sformatf("sustained: %0d grants refused in the window, expected none", refused));

    check_idle_clocks("sustained");
    traffic.record_stays = 0;
    check_plane_queues("sustained", start_edge, end_edge, 90);
    $display("sustained: %0d requests, %0d grants passed, %0d refused", traffic.accepted_requests,
             traffic.model.grants_passed, traffic.model.grants_refused);
    check_registers("sustained");
  endtask

  // Register file use of each plane queue. A plane that holds six or more
  // messages has one in its register file, because the output register and
  // the two-entry buffer take three, and the cycle in which a message is
  // given its plane and the enqueue register each carry at most one more on
  // the way. Stays start at the earliest selection edge that the ports allow,
  // so a message that waits at the collector counts a few cycles early.
  function automatic void check_plane_queues(string where, longint from_edge, longint to_edge, int min_percent);
    int depth_threshold;
    int cycles;
    int change[PLANES][];
    longint first;
    longint last;
    int plane;
    int held;
    int deep_cycles;
    int least;
    longint total;
    depth_threshold = 6;
    cycles = int'(to_edge - from_edge);

    // Check that every message left, since stays are recorded as they end
    if (traffic.board.outstanding != 0)
      bench_error($sformatf("%s: %0d credit messages never left", where, traffic.board.outstanding));

    // Mark where each stay enters and leaves the window
    foreach (change[p]) change[p] = new[cycles + 1];
    foreach (traffic.stays[i]) begin
      plane = traffic.stays[i].plane;
      first = traffic.stays[i].selection_edge + 1;
      last = traffic.stays[i].transfer_edge;
      if (first <= from_edge) first = from_edge + 1;
      if (last > to_edge + 1) last = to_edge + 1;
      if (first >= last) continue;
      change[plane][first - from_edge - 1]++;
      change[plane][last - from_edge - 1]--;
    end

    // Count the deep cycles of each plane
    for (int p = 0; p < PLANES; p++) begin
      held = 0;
      deep_cycles = 0;
      least = PLANE_PLACES;
      total = 0;
      for (int i = 0; i < cycles; i++) begin
        held += change[p][i];
        if (held >= depth_threshold) deep_cycles++;
        if (held < least) least = held;
        total += longint'(held);
      end
      $display("%s: plane %0d held %0d or more messages in %0d of %0d window cycles (%0.1f%%), %0.1f on average, %0d at least",
               where, p, depth_threshold, deep_cycles, cycles, 100.0 * real'(deep_cycles) / real'(cycles),
               real'(total) / real'(cycles), least);
      if (deep_cycles * 100 < min_percent * cycles)
        bench_error($sformatf("%s: plane %0d held %0d or more messages in %0d of %0d window cycles, fewer than %0d%%",
                              where, p, depth_threshold, deep_cycles, cycles, min_percent));
    end
  endfunction

  // Keep the worst latency of the run for its figure
  function automatic void note_latency(int edges);
    if (edges > latency_worst) latency_worst = edges;
  endfunction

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
    $display("latency: single grants, worst %0d edges", traffic.latency_max);
    note_latency(traffic.latency_max);
    read_holds(holds);
    if (holds != 0) bench_error($sformatf("latency: %0d dispatch holds without a bank conflict", holds));
    check_registers("latency");
  endtask

  // Full-rate latency

  // Offer rows until all are accepted, and count the edges at which ready
  // was low. Each step looks a quarter cycle after the falling edge, when the
  // port model has decided the coming edge.
  task automatic watch_ready(longint rows_before, int rows, string where, output longint first_edge,
                             output longint low_edge, output int low_edges);
    int waited;
    first_edge = -1;
    low_edge = -1;
    low_edges = 0;
    waited = 0;
    while (traffic.accepted_rows - rows_before < longint'(rows) && waited < 20 * rows + 400) begin
      @(negedge clk);
      #(period_ns * 0.25 * 1ns);
      waited++;
      if (first_edge < 0 && traffic.accepted_rows > rows_before) first_edge = traffic.last_accept_edge;
      if (first_edge >= 0 && traffic.ready_low_run > 0) begin
        if (low_edge < 0) low_edge = traffic.edge_count + 1 - first_edge;
        low_edges++;
      end
    end
    if (traffic.accepted_rows - rows_before < longint'(rows))
      bench_error($sformatf("%s: %0d of %0d rows accepted in %0d cycles", where, traffic.accepted_rows - rows_before,
                            rows, waited));
    if (low_edges > 0)
      bench_error($sformatf("%s: ready fell at edge %0d after the first row and was low at %0d edges before the last of %0d rows was accepted",
                            where, low_edge, low_edges, rows));
  endtask

  // Send a grant for one VOQ on grant0 at every edge from a core reset. Back-to-back
  // updates to one VOQ never stall, and each message finds its plane queue empty.
  task automatic latency_full_rate();
    bit [11:0] voq;
    int grants;
    int late;
    int fastest;
    int slowest;
    int latency;
    longint rows_before;
    longint first_edge;
    longint low_edge;
    int low_edges;
    credit_seen_t first_late;
    voq = 12'h29E;
    grants = 300;

    // Start from defaults
    $display("latency: one bank at full rate, grant0 offers VOQ %03h at every edge after a core reset", voq);
    for (int p = 0; p < PLANES; p++) traffic.congestion_level[p] = 4'd0;
    traffic.set_ready(100);
    core_reset(0.5, 5);
    traffic.wait_ready(1, 0, 200, "latency full rate");
    if (!traffic.model.grant_passes(grant_word(voq, 12'd0, 8'd0)))
      bench_error($sformatf("latency full rate: the model refuses a grant of 0 to VOQ %03h", voq));

    // Offer tag n at edge n
    traffic.seen.delete();
    traffic.log_seen = 1;
    rows_before = traffic.accepted_rows;
    for (int n = 0; n < grants; n++) stimulus.push_row(4'b0100, 32'h0, 32'h0, grant_word(voq, 12'd0, 8'(n)), 32'h0);
    watch_ready(rows_before, grants, "latency full rate", first_edge, low_edge, low_edges);
    traffic.drain("latency full rate");
    traffic.log_seen = 0;

    // Check each message at edge 8
    late = 0;
    fastest = 1 << 30;
    slowest = 0;
    foreach (traffic.seen[i]) begin
      latency = int'(traffic.seen[i].visible_edge - traffic.seen[i].accept_edge);
      if (latency < fastest) fastest = latency;
      if (latency > slowest) slowest = latency;
      if (latency != 8) begin
        if (late == 0) first_late = traffic.seen[i];
        late++;
      end
    end
    $display("latency full rate: worst %0d edges over %0d credit messages", slowest, traffic.seen.size());
    note_latency(slowest);
    if (traffic.seen.size() != grants)
      bench_error($sformatf("latency full rate: %0d credit messages seen, expected %0d", traffic.seen.size(), grants));
    if (late > 0)
      bench_error($sformatf("latency full rate: %0d of %0d credit messages not at edge 8 (%0d to %0d edges), first tag %02h accepted at edge %0d rose at edge %0d",
                            late, traffic.seen.size(), fastest, slowest, first_late.tag,
                            first_late.accept_edge - first_edge, first_late.visible_edge - first_late.accept_edge));
    if (low_edges == 0 && late == 0 && traffic.seen.size() == grants)
      $display("latency full rate: %0d grants accepted at %0d edges in a row, every credit message at edge 8", grants,
               grants);
  endtask

  // Queue a row of two status messages and two grants for four different
  // banks, drawn at random. Status messages keep every flow state on, so
  // every grant can pass.
  function automatic void push_spread_row();
    int banks[BANKS];
    int pick;
    int swap;
    int consumed[2];
    bit set_state[2];
    bit [1:0] state[2];
    int amount[2];
    bit [11:0] voq[LANES];
    bit [31:0] word[LANES];

    // Draw four banks without repeats
    for (int bank = 0; bank < BANKS; bank++) banks[bank] = bank;
    for (int lane = 0; lane < LANES; lane++) begin
      pick = lane + int'(stimulus.random.below(BANKS - lane));
      swap = banks[lane];
      banks[lane] = banks[pick];
      banks[pick] = swap;
      voq[lane] = voq_in_bank(stimulus.voq(), banks[lane]);
    end

    // Build the requests
    for (int lane = LANE_STATUS0; lane <= LANE_STATUS1; lane++) begin
      consumed[lane] = stimulus.random.range(-8, 24);
      set_state[lane] = stimulus.random.chance(10);
      state[lane] = stimulus.random.chance(50) ? STATE_ON : STATE_BACKLOG;
      word[lane] = stimulus.status(voq[lane], consumed[lane], set_state[lane], set_state[lane] ? state[lane] : STATE_OFF);
    end
    for (int lane = LANE_GRANT0; lane <= LANE_GRANT1; lane++) begin
      amount[lane - LANE_GRANT0] = stimulus.random.range(0, 32);
      word[lane] = stimulus.grant(voq[lane], amount[lane - LANE_GRANT0]);
    end
    stimulus.push_row(4'hF, word[LANE_STATUS0], word[LANE_STATUS1], word[LANE_GRANT0], word[LANE_GRANT1]);
  endfunction

  // Offer four requests for four different banks at every edge, with every
  // plane taking a message in every cycle
  task automatic latency_no_conflicts();
    int rows;
    int late;
    int slowest;
    int empty;
    int empty_late;
    int latency;
    int histogram[32];
    bit queue_empty;
    longint rows_before;
    bit [31:0] refused_before;
    longint first_edge;
    longint low_edge;
    int low_edges;
    longint last_transfer[PLANES];
    credit_seen_t message;
    credit_seen_t first_late;
    credit_seen_t first_empty_late;
    string counts;
    rows = 4000;

    $display("latency: %0d rows of four requests for four different banks, drawn at random for each row", rows);
    traffic.set_valid(100);
    traffic.set_ready(100);
    refused_before = traffic.model.grants_refused;
    traffic.seen.delete();
    traffic.log_seen = 1;
    rows_before = traffic.accepted_rows;
    for (int row = 0; row < rows; row++) push_spread_row();
    watch_ready(rows_before, rows, "latency no conflicts", first_edge, low_edge, low_edges);
    traffic.drain("latency no conflicts");
    traffic.log_seen = 0;
    if (traffic.model.grants_refused != refused_before)
      bench_error($sformatf("latency no conflicts: %0d grants refused, so not every grant could pass",
                            traffic.model.grants_refused - refused_before));
    if (traffic.seen.size() != 2 * rows)
      bench_error($sformatf("latency no conflicts: %0d credit messages seen, expected %0d", traffic.seen.size(),
                            2 * rows));

    // A message finds its plane queue empty when every earlier message of its
    // plane has transferred by the edge at which it is due on credit valid,
    // the accepting edge plus 8, so that nothing waits ahead of it. With
    // credit ready held high a message transfers at the edge after it is
    // first seen, and the messages of one plane transfer in the order seen.
    foreach (last_transfer[p]) last_transfer[p] = 0;
    foreach (histogram[i]) histogram[i] = 0;
    late = 0;
    slowest = 0;
    empty = 0;
    empty_late = 0;
    foreach (traffic.seen[i]) begin
      message = traffic.seen[i];
      latency = int'(message.visible_edge - message.accept_edge);
      queue_empty = last_transfer[message.plane]
                    <= message.accept_edge + longint'(SELECT_DELAY) + longint'(QUEUE_DELAY);
      last_transfer[message.plane] = message.visible_edge + 1;
      histogram[latency < 31 ? latency : 31]++;
      if (latency > slowest) slowest = latency;
      if (queue_empty) empty++;
      if (latency > 10) begin
        if (late == 0) first_late = message;
        late++;
      end
      if (queue_empty && latency != 8) begin
        if (empty_late == 0) first_empty_late = message;
        empty_late++;
      end
    end

    // Report the spread
    counts = "";
    foreach (histogram[i]) if (histogram[i] > 0) counts = {counts, $sformatf(" %0d edges: %0d,", i, histogram[i])};
    $display("latency no conflicts: %0d messages,%s %0d into empty plane queues", traffic.seen.size(), counts, empty);
    $display("latency no conflicts: worst %0d edges", slowest);
    note_latency(slowest);

    // Judge the edges
    if (late > 0)
      bench_error($sformatf("latency no conflicts: %0d of %0d credit messages rose after edge 10 (up to edge %0d), first voq %03h tag %02h on plane %0d accepted at edge %0d rose at edge %0d",
                            late, traffic.seen.size(), slowest, first_late.voq, first_late.tag, first_late.plane,
                            first_late.accept_edge - first_edge, first_late.visible_edge - first_late.accept_edge));
    if (empty_late > 0)
      bench_error($sformatf("latency no conflicts: %0d of %0d credit messages into an empty plane queue not at edge 8, first voq %03h tag %02h on plane %0d accepted at edge %0d rose at edge %0d",
                            empty_late, empty, first_empty_late.voq, first_empty_late.tag, first_empty_late.plane,
                            first_empty_late.accept_edge - first_edge,
                            first_empty_late.visible_edge - first_empty_late.accept_edge));
    if (empty == 0) bench_error("latency no conflicts: no message found its plane queue empty, so edge 8 went unchecked");
    if (low_edges == 0 && late == 0 && empty_late == 0 && empty > 0 && traffic.seen.size() == 2 * rows)
      $display("latency no conflicts: %0d rows accepted at %0d edges in a row, every credit message by edge 10, the %0d into empty plane queues at edge 8",
               rows, rows, empty);
    check_registers("latency no conflicts");
  endtask

  // Grants after closed planes reopen

  function automatic string plane_list(bit [PLANES-1:0] planes);
    string text;
    text = "";
    for (int p = 0; p < PLANES; p++) if (planes[p]) text = {text, $sformatf(" %0d", p)};
    return text;
  endfunction

  // Offer a row at every edge from a core reset, show level 15 on the closed
  // planes from edge 298 to edge 307, and judge every grant accepted from
  // edge 348. Planes in kept_closed stay at 15 until the last row. With every
  // plane closed the block may back up into dispatch.
  task automatic latency_after_closing(string where, bit one_bank, bit [PLANES-1:0] closed,
                                       bit [PLANES-1:0] kept_closed);
    int close_edge;
    int reopen_edge;
    longint judge_edge;
    int last_row_edge;
    level_change_t levels[$];
    string kept;
    close_edge = 298;
    reopen_edge = 308;
    judge_edge = 348;
    last_row_edge = 1399;

    // Describe the case
    kept = "";
    if (kept_closed != '0) kept = {", planes", plane_list(kept_closed), " until the last row"};
    if (one_bank)
      $display("%s: grant0 offers VOQ %03h at every edge, planes%s closed from edge %0d to %0d%s", where,
               ONE_BANK_VOQ, plane_list(closed), close_edge, reopen_edge - 1, kept);
    else
      $display("%s: rows of four requests for four different banks at every edge, planes%s closed from edge %0d to %0d%s",
               where, plane_list(closed), close_edge, reopen_edge - 1, kept);

    // Close and reopen the planes
    for (int p = 0; p < PLANES; p++) begin
      if (!closed[p]) continue;
      levels.push_back(change(close_edge, p, LEVEL_CLOSED));
      levels.push_back(change(kept_closed[p] ? last_row_edge + 1 : reopen_edge, p, 4'd0));
    end
    latency_after_stop(where, one_bank ? ROWS_ONE_BANK : ROWS_SPREAD, levels, -1, -1, judge_edge, 1000, closed == '1);
  endtask

  // One bank at every edge while every plane is full or closed, so that the
  // block backs up behind the planes. With credit ready low from edge 300 to
  // edge 599 each plane queue fills, and the grants are judged from edge 800,
  // once the queues have had time to drain. The other variant closes every
  // plane from edge 298 to edge 337 instead.
  task automatic latency_every_plane_stopped(bit by_level);
    string where;
    level_change_t levels[$];
    if (by_level) begin
      where = "latency one bank, every plane closed for 40 cycles";
      $display("%s: grant0 offers VOQ %03h at every edge, planes%s closed from edge 298 to 337", where, ONE_BANK_VOQ,
               plane_list('1));
      for (int p = 0; p < PLANES; p++) begin
        levels.push_back(change(298, p, LEVEL_CLOSED));
        levels.push_back(change(338, p, 4'd0));
      end
      latency_after_stop(where, ROWS_ONE_BANK, levels, -1, -1, 378, 500, 1);
    end else begin
      where = "latency one bank, credit ready stopped";
      $display("%s: grant0 offers VOQ %03h at every edge, every credit ready low from edge 300 to 599", where,
               ONE_BANK_VOQ);
      latency_after_stop(where, ROWS_ONE_BANK, levels, 300, 599, 800, 500, 1);
    end
  endtask

  // One bank at every edge with planes 1 to 3 closed for a single cycle at
  // edges 300, 400 and 500, leaving plane 0 the only eligible plane then.
  // The second variant adds grant1 to each other bank in turn, so that two
  // messages reach the collector in every cycle, its full rate.
  task automatic latency_single_closed_cycles(bit two_grants);
    string where;
    level_change_t levels[$];
    if (two_grants) begin
      where = "latency two grants a row, single closed cycles";
      $display("%s: grant0 offers VOQ %03h and grant1 a VOQ of each other bank in turn at every edge, planes 1 2 3 closed for one cycle at edges 300, 400 and 500",
               where, ONE_BANK_VOQ);
    end else begin
      where = "latency one bank, single closed cycles";
      $display("%s: grant0 offers VOQ %03h at every edge, planes 1 2 3 closed for one cycle at edges 300, 400 and 500",
               where, ONE_BANK_VOQ);
    end
    for (int closing = 300; closing <= 500; closing += 100) begin
      for (int p = 1; p < PLANES; p++) begin
        levels.push_back(change(closing, p, LEVEL_CLOSED));
        levels.push_back(change(closing + 1, p, 4'd0));
      end
    end
    if (two_grants) latency_after_stop(where, ROWS_ONE_BANK_AND_OTHERS, levels, -1, -1, 540, 1000, 1);
    else latency_after_stop(where, ROWS_ONE_BANK, levels, -1, -1, 540, 500, 1);
  endtask

  // Close every plane from edge 298 to edge 337 with grant0 on a VOQ of each
  // bank in turn, offering rows up to edge 599 only. Each bank gives about
  // 220 grants from the judging edge.
  task automatic latency_each_bank();
    string where;
    bit [11:0] voq;
    level_change_t levels[$];
    for (int p = 0; p < PLANES; p++) begin
      levels.push_back(change(298, p, LEVEL_CLOSED));
      levels.push_back(change(338, p, 4'd0));
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      voq = voq_in_bank(ONE_BANK_VOQ, bank);
      where = $sformatf("latency bank %0d, every plane closed for 40 cycles", bank);
      $display("%s: grant0 offers VOQ %03h at every edge up to edge 599, planes%s closed from edge 298 to 337", where,
               voq, plane_list('1));
      latency_after_stop(where, ROWS_ONE_BANK, levels, -1, -1, 378, 200, 1, voq, 599);
    end
  endtask

  // Offer a row at every edge from a core reset up to the last row edge,
  // counting edges from the first row. Apply the level changes, hold every
  // credit ready low from stop_from to stop_to when stop_from is not
  // negative, and judge every grant accepted from judge_edge against the
  // 10-edge limit.
  // Ready may fall, and a row that it does not take stays offered until it
  // is taken. With backed_up set the block may back up into dispatch, which
  // then holds legally, so dispatch holds must only stop rising by the
  // judging edge. Otherwise there must be none.
  task automatic latency_after_stop(string where, latency_rows_t rows, level_change_t levels[$], longint stop_from,
                                    longint stop_to, longint judge_edge, int least_judged, bit backed_up,
                                    bit [11:0] voq = ONE_BANK_VOQ, longint last_row_edge = 1399);
    int rows_pushed;
    int other_bank;
    int limit;
    int grants_per_row;
    int ready_low;
    int stop_ready_low;
    int waiting_at_stop;
    int judged;
    int late;
    int slowest;
    int early_slowest;
    int latency;
    int histogram[64];
    bit [15:0] every_edge[PLANES];
    longint first_edge;
    longint rows_before;
    longint expected;
    bit [31:0] passed_before;
    bit [31:0] refused_before;
    bit [31:0] passed;
    bit [31:0] holds;
    clc_ring_access holds_read;
    longint holds_read_edge;
    credit_seen_t message;
    credit_seen_t first_late;
    string counts;
    limit = 10;
    grants_per_row = rows == ROWS_ONE_BANK ? 1 : 2;

    // Start from defaults
    traffic.congestion_change_percent = 0;
    for (int p = 0; p < PLANES; p++) traffic.congestion_level[p] = 4'd0;
    traffic.set_valid(100);
    traffic.set_ready(100);
    core_reset(0.5, 5);
    traffic.wait_ready(1, 0, 200, where);
    if (rows != ROWS_SPREAD && !traffic.model.grant_passes(grant_word(voq, 12'd0, 8'd0)))
      bench_error($sformatf("%s: the model refuses a grant of 0 to VOQ %03h", where, voq));
    traffic.seen.delete();
    traffic.log_seen = 1;
    rows_before = traffic.accepted_rows;
    passed_before = traffic.model.grants_passed;
    refused_before = traffic.model.grants_refused;

    // Number edges from the coming one, which offers the first row. A level
    // scheduled for an edge is on the pins from the falling edge before it,
    // and so is credit ready.
    @(posedge clk);
    #(period_ns * 0.25 * 1ns);
    first_edge = traffic.edge_count + 1;
    foreach (levels[i]) traffic.schedule_level(first_edge + levels[i].edge_number, levels[i].plane, levels[i].level);
    foreach (every_edge[p]) every_edge[p] = '1;
    if (stop_from >= 0)
      traffic.set_ready_pattern(first_edge + stop_from, int'(stop_to - stop_from + 1), 1, every_edge);

    // Keep one row waiting behind the lanes up to the last row edge, and
    // start a read of the dispatch holds at the judging edge
    ready_low = 0;
    stop_ready_low = 0;
    waiting_at_stop = 0;
    holds_read = null;
    holds_read_edge = -1;
    rows_pushed = 0;
    for (longint n = 0; n <= last_row_edge; n++) begin
      if (stimulus.row_queue.size() == 0) begin
        case (rows)
          ROWS_SPREAD: push_spread_row();
          ROWS_ONE_BANK: stimulus.push_row(4'b0100, 32'h0, 32'h0, grant_word(voq, 12'd0, 8'(n)), 32'h0);
          ROWS_ONE_BANK_AND_OTHERS: begin
            other_bank = (bank_of(voq) + 1 + rows_pushed % (BANKS - 1)) % BANKS;
            stimulus.push_row(4'b1100, 32'h0, 32'h0, grant_word(voq, 12'd0, 8'(n)),
                              grant_word(voq_in_bank(stimulus.voq(), other_bank), 12'd0, 8'(n)));
          end
        endcase
        rows_pushed++;
      end
      if (n == judge_edge) holds_read = ring.submit(0, REG_DISPATCH_HOLDS, 32'h0);
      @(posedge clk);
      #(period_ns * 0.25 * 1ns);
      if (n >= judge_edge && traffic.ready_low_run > 0) ready_low++;
      if (n >= stop_from && n <= stop_to && traffic.ready_low_run > 0) stop_ready_low++;
      if (n == stop_to) waiting_at_stop = traffic.board.outstanding;
      if (holds_read != null && holds_read.done && holds_read_edge < 0) holds_read_edge = n;
    end
    if (stop_from >= 0) traffic.set_ready_pattern(0, 0, 0, every_edge);

    // Drop the row not yet offered, and keep the offered one until it is taken
    stimulus.row_queue.delete();
    traffic.drain(where);
    traffic.log_seen = 0;

    // Check that every accepted grant passed and left once
    expected = longint'(grants_per_row) * (traffic.accepted_rows - rows_before);
    if (traffic.model.grants_refused != refused_before)
      bench_error($sformatf("%s: %0d grants refused, so not every grant could pass", where,
                            traffic.model.grants_refused - refused_before));
    passed = traffic.model.grants_passed - passed_before;
    if (longint'(passed) != expected)
      bench_error($sformatf("%s: %0d grants passed, expected %0d", where, passed, expected));
    if (longint'(traffic.seen.size()) != expected)
      bench_error($sformatf("%s: %0d credit messages seen, expected %0d", where, traffic.seen.size(), expected));

    // Check that the stop filled every plane queue, since a plane takes at
    // most 67 messages and nothing leaves while ready is low
    if (stop_from >= 0) begin
      $display("%s: %0d credit messages waiting at edge %0d, ready low at %0d of the %0d stopped edges", where,
               waiting_at_stop, stop_to, stop_ready_low, stop_to - stop_from + 1);
      if (waiting_at_stop < PLANES * PLANE_PLACES)
        bench_error($sformatf("%s: %0d credit messages waiting at edge %0d, fewer than the %0d places of the plane queues",
                              where, waiting_at_stop, stop_to, PLANES * PLANE_PLACES));
    end

    // Judge the grants accepted from the judging edge on
    foreach (histogram[i]) histogram[i] = 0;
    judged = 0;
    late = 0;
    slowest = 0;
    early_slowest = 0;
    foreach (traffic.seen[i]) begin
      message = traffic.seen[i];
      latency = int'(message.visible_edge - message.accept_edge);
      if (message.accept_edge - first_edge < judge_edge) begin
        if (latency > early_slowest) early_slowest = latency;
        continue;
      end
      judged++;
      histogram[latency < 63 ? latency : 63]++;
      if (latency > slowest) slowest = latency;
      if (latency > limit) begin
        if (late == 0 || message.accept_edge < first_late.accept_edge) first_late = message;
        late++;
      end
    end

    // Report the spread
    counts = "";
    foreach (histogram[i]) begin
      if (histogram[i] == 0) continue;
      if (i == 63) counts = {counts, $sformatf(" %0d or more edges: %0d,", i, histogram[i])};
      else counts = {counts, $sformatf(" %0d edges: %0d,", i, histogram[i])};
    end
    $display("%s: %0d rows accepted, worst %0d edges for grants accepted before edge %0d", where,
             traffic.accepted_rows - rows_before, early_slowest, judge_edge);
    $display("%s: %0d grants judged,%s worst %0d edges, ready low at %0d edges from edge %0d to %0d", where, judged,
             counts, slowest, ready_low, judge_edge, last_row_edge);
    note_latency(slowest);

    // Judge the edges and the count
    if (late > 0)
      bench_error($sformatf("%s: %0d of %0d judged grants rose after edge %0d (up to edge %0d), first voq %03h tag %02h on plane %0d accepted at edge %0d rose at edge %0d",
                            where, late, judged, limit, slowest, first_late.voq, first_late.tag, first_late.plane,
                            first_late.accept_edge - first_edge, first_late.visible_edge - first_late.accept_edge));
    if (judged < least_judged)
      bench_error($sformatf("%s: %0d grants judged from edge %0d, fewer than %0d", where, judged, judge_edge,
                            least_judged));

    // Check the dispatch holds
    ring.wait_for(holds_read, where);
    if (holds_read.status != RING_OK) bench_error($sformatf("%s: DISPATCH_HOLDS read failed", where));
    read_holds(holds);
    $display("%s: %0d dispatch holds by the read started at edge %0d and answered by edge %0d, %0d at the end", where,
             holds_read.read_data, judge_edge, holds_read_edge, holds);
    if (!backed_up && holds != 0)
      bench_error($sformatf("%s: %0d dispatch holds without a bank conflict", where, holds));
    if (backed_up && holds != holds_read.read_data)
      bench_error($sformatf("%s: %0d dispatch holds after edge %0d, with every plane open and no bank conflict", where,
                            holds - holds_read.read_data, judge_edge));
    check_registers(where);
  endtask

  // A grant to an untouched VOQ of a bank that reaches its class ceiling, or passes it by one
  function automatic bit [31:0] boundary_grant(int bank, int ceilings[8], int over);
    bit [11:0] voq;
    do voq = voq_in_bank(stimulus.voq(), bank);
    while (traffic.model.balance[voq] != 0 || touched[voq]);
    touched[voq] = 1;
    return stimulus.grant(voq, ceilings[voq[2:0]] + over);
  endfunction

  // Draw a VOQ of a bank for a fill. The fills that are compared take only
  // VOQs whose grant of 1 passes, because a refused grant gives its return
  // place back and its bank can then take one more request. Step on from the
  // drawn VOQ rather than draw again, so that the seed's later draws stay.
  function automatic bit [11:0] fill_voq(int bank, int kind);
    bit [11:0] drawn;
    bit [11:0] voq;
    int steps;
    drawn = stimulus.voq();
    voq = voq_in_bank(drawn, bank);
    steps = 0;
    while (kind != 1 && !traffic.model.grant_passes(grant_word(voq, 12'd1, 8'd0)) && steps < VOQS) begin
      steps++;
      voq = voq_in_bank(drawn + 12'(steps), bank);
    end
    if (steps == VOQS) bench_error($sformatf("hotspot: no grant to bank %0d passes", bank));
    return voq;
  endfunction

  function automatic string fill_name(int kind);
    if (kind == 0) return "single grants";
    if (kind == 1) return "rows of random lanes after 5 grants";
    return $sformatf("rows of three after %0d grants", 3 + kind);
  endfunction

  task automatic test_hotspot();
    int ceilings[8];
    int taken[5][BANKS];
    bit [31:0] refused;
    string counts;
    bit [31:0] holds;
    bit [11:0] voq;
    bit [9:0] word;
    bit [31:0] status0;
    bit [31:0] status1;
    bit [31:0] grant0;
    bit [31:0] grant1;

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
      refused = traffic.model.grants_refused;
      if (kind > 0) repeat (kind < 2 ? 5 : 3 + kind) stimulus.send_grant(fill_voq(bank, kind), 1);
      while (traffic.ready_low_run < 50) begin
        @(negedge clk);
        lanes = kind == 1 ? 4'(1 + stimulus.random.below(15)) : 4'b1101;
        if (stimulus.queued() == 0 && kind == 0) begin
          stimulus.send_grant(fill_voq(bank, kind), 1, LANE_GRANT0 + bank % 2);
        end else if (stimulus.queued() == 0) begin
          grant1 = stimulus.grant(fill_voq(bank, kind), 1);
          grant0 = stimulus.grant(fill_voq(bank, kind), 1);
          status1 = stimulus.status(voq_in_bank(stimulus.voq(), bank), 2);
          status0 = stimulus.status(voq_in_bank(stimulus.voq(), bank), 1);
          stimulus.push_row(lanes, status0, status1, grant0, grant1);
        end
      end
      taken[kind][bank] = int'(traffic.accepted_requests - accepted);
      $display("hotspot: bank %0d took %0d requests with every plane disabled", bank, taken[kind][bank]);
      if (kind != 1 && traffic.model.grants_refused != refused)
        bench_error($sformatf("hotspot: %0d grants to bank %0d refused while it filled",
                              traffic.model.grants_refused - refused, bank));
      stimulus.clear_lanes();
      stimulus.row_queue.delete();
      write_register(REG_PLANE_ENABLE, 32'hF);
      traffic.drain("hotspot full bank");
    end

    // Compare the banks of each fill. The banks are alike, so each must take
    // the same number of requests, except where the lanes are drawn.
    for (int kind = 0; kind < 5; kind++) begin
      counts = "";
      for (int bank = 0; bank < BANKS; bank++) counts = {counts, $sformatf(" %0d", taken[kind][bank])};
      $display("hotspot: %s, banks 0 to 7 took%s requests", fill_name(kind), counts);
      if (kind == 1) continue;
      for (int bank = 1; bank < BANKS; bank++) begin
        if (taken[kind][bank] != taken[kind][0]) begin
          bench_error($sformatf("hotspot: %s, banks 0 to 7 took%s requests, not the same number", fill_name(kind),
                                counts));
          break;
        end
      end
    end

    // Grant exactly to the ceiling and one past it from the queue of each bank.
    // Rows here and below are drawn from grant1 back to status0, the order
    // that keeps every seed's stimulus.
    ceilings = '{1, 2, 255, 256, 1023, 2048, 4094, 3001};
    for (int c = 0; c < 8; c++) write_register(REG_CLASS_CEILING0 + 12'(c), 32'(ceilings[c]));
    for (int bank = 0; bank < BANKS; bank++) begin
      $display("hotspot: bank %0d grants at the ceilings", bank);
      stimulus.flood_bank(bank, 4);
      for (int i = 0; i < 24; i++) begin
        grant1 = boundary_grant(bank, ceilings, 1);
        grant0 = boundary_grant(bank, ceilings, 0);
        status1 = stimulus.status(voq_in_bank(stimulus.voq(), bank), -3);
        status0 = stimulus.status(voq_in_bank(stimulus.voq(), bank), 3);
        stimulus.push_row(4'hF, status0, status1, grant0, grant1);
      end
      traffic.drain("hotspot ceilings");
    end

    // Flood each bank with wide amounts against low ceilings
    for (int c = 0; c < 8; c++) write_register(REG_CLASS_CEILING0 + 12'(c), 32'(stimulus.random.range(300, 3000)));
    for (int bank = 0; bank < BANKS; bank++) begin
      $display("hotspot: bank %0d near the ceilings", bank);
      for (int i = 0; i < 60; i++) begin
        grant1 = stimulus.random_grant(voq_in_bank(stimulus.voq(), bank), 4095);
        grant0 = stimulus.random_grant(voq_in_bank(stimulus.voq() & 12'h0FF, bank), 4095);
        status1 = stimulus.random_status(voq_in_bank(stimulus.voq() & 12'h0FF, bank), -2048, 2047, 10, 10);
        status0 = stimulus.random_status(voq_in_bank(stimulus.voq(), bank), -2048, 2047, 10, 10);
        stimulus.push_row(4'hF, status0, status1, grant0, grant1);
      end
      traffic.drain("hotspot ceilings");
    end
    for (int c = 0; c < 8; c++) write_register(REG_CLASS_CEILING0 + 12'(c), 32'h1FFF);

    // Hit one VOQ from all lanes
    $display("hotspot: one VOQ on all four lanes, back to back");
    voq = stimulus.voq();
    for (int i = 0; i < 300; i++) begin
      grant1 = stimulus.random_grant(voq, 30);
      grant0 = stimulus.random_grant(voq, 30);
      status1 = stimulus.random_status(voq, -10, 30, 20, 10);
      status0 = stimulus.random_status(voq, 0, 30, 20, 10);
      stimulus.push_row(4'hF, status0, status1, grant0, grant1);
    end
    traffic.drain("hotspot one VOQ");

    // Hit the four VOQs of one word
    $display("hotspot: the four VOQs of one word");
    word = 10'(stimulus.random.below(1024));
    for (int i = 0; i < 300; i++) begin
      grant1 = stimulus.random_grant({word, 2'd3}, 30);
      grant0 = stimulus.random_grant({word, 2'd2}, 30);
      status1 = stimulus.random_status({word, 2'd1}, -5, 30, 20, 10);
      status0 = stimulus.random_status({word, 2'd0}, -5, 30, 20, 10);
      stimulus.push_row(4'hF, status0, status1, grant0, grant1);
    end
    traffic.drain("hotspot one word");

    // Count one VOQ up at full rate
    $display("hotspot: one grant lane at full rate");
    voq = stimulus.voq();
    for (int i = 0; i < 200; i++) begin
      grant0 = stimulus.grant(voq, 1);
      status1 = stimulus.random_status(voq ^ 12'h1, -3, 3, 10, 0);
      stimulus.push_row(4'b0110, 32'h0, status1, grant0, 32'h0);
    end
    check_idle_clocks("hotspot full rate");
    check_registers("hotspot");
    status_past_full_buffers();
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
    stimulus.push_grant_row(4'hF, stimulus.status(voq, 0, 1, STATE_OFF), stimulus.status(voq, 0, 1, STATE_ON), voq, 10, voq, 20);
    stimulus.push_grant_row(4'hF, stimulus.status(voq, 0, 1, STATE_ON), stimulus.status(voq, 0, 1, STATE_OFF), voq, 10, voq, 20);
    stimulus.push_grant_row(4'hF, stimulus.status(voq, 100, 1, STATE_BACKLOG), stimulus.status(voq, -30), voq, 1, voq, 2);
    stimulus.push_grant_row(4'b1101, stimulus.status(voq, -4000), 32'h0, voq, 4000, voq, 4095);
    traffic.drain("ordering lanes");

    // Send two grants to one VOQ in a row
    $display("ordering: two grants to one VOQ in one row");
    write_register(REG_CLASS_CEILING0 + 3, 100);
    voq = 12'h0F3;
    stimulus.push_grant_row(4'b1100, 32'h0, 32'h0, voq, 60, voq, 50);
    stimulus.push_grant_row(4'b1100, 32'h0, 32'h0, voq, 30, voq, 10);
    stimulus.push_grant_row(4'b1100, 32'h0, 32'h0, voq, 0, voq, 1);
    stimulus.push_grant_row(4'b1111, stimulus.status(voq, 100), stimulus.status(voq, 50), voq, 49, voq, 51);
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
    stimulus.push_grant_row(4'b1111, with_parity(stimulus.status(voq, 9) | 32'h20), stimulus.status(voq, 7), voq, 1, voq, 1);
    check_idle_clocks("ordering malformed");
    if (traffic.model.status_malformed != 11)
      bench_error($sformatf("ordering: the model counted %0d malformed messages", traffic.model.status_malformed));
    check_registers("ordering");
  endtask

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
    expected = clc_reference_model::cheapest_plane(levels, weight, enable, depth);
    stimulus.send_grant(stimulus.voq(), 1);

    // Hold the grant while no plane is eligible, then open the closed planes
    if (expected < 0) begin
      traffic.wait_cycles(100);
      if (traffic.board.outstanding != 1)
        bench_error($sformatf("planes: levels %0d %0d %0d %0d, enable %b: a message left with no plane eligible",
                              levels[0], levels[1], levels[2], levels[3], enable));
      for (int p = 0; p < PLANES; p++)
        if (clc_reference_model::plane_closed(levels[p])) levels[p] = LEVEL_CLOSED - 1;
      expected = clc_reference_model::cheapest_plane(levels, weight, enable, depth);
      set_congestion(levels);
    end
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
    int amount;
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
        first = clc_reference_model::cheapest_plane(levels, 2, 4'hF, depth);
        second = clc_reference_model::cheapest_plane(levels, 2, 4'hF, depth, first);
        depth[first]++;
        depth[second]++;
        stimulus.push_grant_row(4'b1100, 32'h0, 32'h0, voq, 1, voq_in_bank(voq, (i + 4) % BANKS), 1);
      end else begin
        depth[clc_reference_model::cheapest_plane(levels, 2, 4'hF, depth)]++;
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
      for (int lane = LANE_GRANT0; lane <= LANE_GRANT1; lane++) begin
        if (stimulus.lane_queue[lane].size() >= 2) continue;
        amount = stimulus.random.range(0, 20);
        stimulus.push(lane, stimulus.grant(stimulus.voq(), amount));
      end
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
    stimulus.push_grant_row(4'b1111, stimulus.status(voq, 2047), stimulus.status(voq, 2047), voq, 4095, voq, 4095);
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
      stimulus.push_grant_row(4'b1111, stimulus.status(voq, -2048), stimulus.status(voq, 2047), voq, 1, voq, 0);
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
    stimulus.push_grant_row(4'b1100, 32'h0, 32'h0, voq, 0, voq, 4095);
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
    release_sweep();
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

  // Ring reset across a write

  // Write CONGESTION_WEIGHT and pull ring_rst_n low a delay after the node
  // takes the write off the ring, from 0 to 60 ns in steps of 1 ns. A write
  // answered ERROR must leave the register as it was, one answered OK must
  // have written it, and one dropped without a response may have done either.
  task automatic ring_reset_across_write();
    clc_ring_access access;
    clc_ring_access check;
    bit [31:0] previous;
    bit [31:0] value;
    bit [31:0] read_back;
    real taken_ns;
    real fall_ns;
    real rise_ns;
    real answer_ns;
    int answered_ok;
    int answered_error;
    int unanswered;
    int disagreed;
    string outcome;
    bit wrong;

    $display("ring reset: ring_rst_n low for 39 ns from 0 to 60 ns after a write is taken off the ring");
    ring.foreign_percent = 0;
    ring.request_percent = 100;
    ring.hold_requests = 0;
    check = ring.submit(0, REG_CONGESTION_WEIGHT, 32'h0);
    ring.wait_for(check, "ring reset across a write");
    if (check.dropped || check.status != RING_OK)
      bench_error("ring reset across a write: the first read of CONGESTION_WEIGHT failed");
    previous = check.read_data;
    answered_ok = 0;
    answered_error = 0;
    unanswered = 0;
    disagreed = 0;

    for (int delay = 0; delay <= 60; delay++) begin
      value = 32'(4'(previous[3:0] + 4'd1 + 4'(stimulus.random.below(15))));
      access = ring.submit(1, REG_CONGESTION_WEIGHT, value);

      // Find the ring_clk edge at which the node captures the write
      do @(posedge ring_clk); while (!access.sent);
      taken_ns = now_ns();

      // Keep each change of ring_rst_n 1 ps off the ring_clk edges, where the
      // bench's copy of the reset synchronizer and the node's could disagree
      answer_ns = -1.0;
      fall_ns = 0.0;
      rise_ns = 0.0;
      fork
        begin
          #(delay * 1ns + 1ps);
          ring_rst_n = 1'b0;
          fall_ns = now_ns();
          #(39ns);
          ring_rst_n = 1'b1;
          rise_ns = now_ns();
        end
        begin
          for (int cycle = 0; cycle < 20 && answer_ns < 0.0 && !access.dropped; cycle++) begin
            @(posedge ring_clk);
            #1ps;
            if (ring_out_valid === 1'b1 && ring_out_data[63:62] == OP_WRITE_RESPONSE && ring_out_data[41:34] == access.tag)
              answer_ns = now_ns() - 0.001;
          end
        end
      join

      // Read back once the node is out of reset
      while (!ring.sync_second) @(negedge ring_clk);
      ring.wait_cycles(2);
      check = ring.submit(0, REG_CONGESTION_WEIGHT, 32'h0);
      ring.wait_for(check, "ring reset across a write");
      if (check.dropped || check.status != RING_OK)
        bench_error($sformatf("ring reset across a write: the read after the reset at delay %0d ns %s", delay,
                              check.dropped ? "was dropped" : "failed"));
      read_back = check.read_data;

      // Judge the write by its response
      wrong = 0;
      if (!access.finished()) begin
        outcome = "still open";
        wrong = 1;
      end else if (access.dropped) begin
        outcome = "dropped without a response";
        unanswered++;
        wrong = read_back != previous && read_back != value;
      end else if (access.status == RING_OK) begin
        outcome = $sformatf("answered OK, the response leaving at %0.1f ns", answer_ns);
        answered_ok++;
        wrong = read_back != value;
      end else if (access.status == RING_ERROR) begin
        outcome = $sformatf("answered ERROR, the response leaving at %0.1f ns", answer_ns);
        answered_error++;
        wrong = read_back != previous;
      end else begin
        outcome = $sformatf("answered status %0d, the response leaving at %0.1f ns", access.status, answer_ns);
        wrong = 1;
      end
      if (wrong) begin
        disagreed++;
        bench_error($sformatf("ring reset across a write: write of %0d taken off the ring at %0.1f ns, ring_rst_n low from %0.1f to %0.1f ns, %s, then CONGESTION_WEIGHT reads %0d (was %0d)",
                              value, taken_ns, fall_ns, rise_ns, outcome, read_back, previous));
      end else begin
        $display("ring reset: delay %0d ns, write of %0d %s, CONGESTION_WEIGHT reads %0d", delay, value, outcome,
                 read_back);
      end
      previous = read_back;
      traffic.model.congestion_weight = read_back[3:0];
    end

    $display("ring reset: %0d writes across a ring reset, %0d answered OK, %0d answered ERROR, %0d without a response",
             answered_ok + answered_error + unanswered, answered_ok, answered_error, unanswered);
    if (answered_ok == 0 || unanswered == 0)
      bench_error("ring reset across a write: the delays did not reach from a dropped write to an answered one");
    else if (disagreed == 0)
      $display("ring reset across a write: every response agrees with the value read back");
    check_registers("ring reset across a write");
  endtask

  task automatic test_mbist();
    bit [15:0] value;
    bit [63:0] captured;
    bit [3:0] codes[5];
    bit [1:0] status_code;
    bit [31:0] block_status;
    bit [11:0] voq_a;
    bit [11:0] voq_b;
    bit [11:0] voq_off;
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
    // Stop the traffic in the process that offered it, because the order in
    // which simulators resume a process after join differs
    fork
      tap_reset();
      begin
        repeat (200) begin
          @(negedge clk);
          stimulus.top_up(2);
        end
        stimulus.clear_lanes();
        traffic.set_ready(100);
      end
    join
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

    // Request a run while requests wait in a bank queue (S1). With
    // every plane stopped, ready stays low only once the queues are full.
    $display("mbist: a run requested while requests wait in the bank 6 queue");
    voq_off = voq_in_bank(12'h2D5, 6);
    stimulus.send_status(voq_off, 500, 1, STATE_OFF);
    traffic.drain("mbist before queued run");
    traffic.set_valid(100);
    traffic.set_ready(0);
    while (traffic.ready_low_run < 50) begin
      @(negedge clk);
      stimulus.top_up(2, 6);
    end
    $display("mbist: ports closed by full queues, %0d credit messages wait", traffic.board.outstanding);
    traffic.clear_table_on_reopen = 1;
    mbist_run_bit(1);
    mbist_status(value);
    expect_mbist(value, 16'h0008, "mbist queued draining");
    traffic.set_ready(100);
    mbist_wait(value, "mbist queued");
    expect_mbist(value, 16'h0001, "mbist queued");
    traffic.wait_ready(1, 0, 200, "mbist queued");
    if (traffic.clear_table_on_reopen)
      bench_error("mbist: ready did not reopen after the run with queued requests");
    else if (traffic.outstanding_at_reopen != 0)
      bench_error($sformatf("mbist: %0d credit messages had not left when ready rose after the run",
                            traffic.outstanding_at_reopen));
    else
      $display("mbist: every credit message left before ready rose");

    // Run traffic after the run, and grant to a VOQ that the clear turned on
    repeat (200) begin
      @(negedge clk);
      stimulus.top_up(2);
    end
    stimulus.clear_lanes();
    mbist_run_bit(0);
    stimulus.send_grant(voq_off, 7);
    traffic.drain("mbist after queued run");
    check_registers("mbist queued run");

    // Raise the run bit again while the aborted run clears the table. The
    // second update comes 5 tck cycles (100 ns) after the first, inside the
    // 128-cycle clear, so the rise reaches the engine while it is busy.
    $display("mbist: a rise of the run bit while the engine is busy");
    traffic.clear_table_on_reopen = 1;
    mbist_run_bit(1);
    #(400ns);
    tap.scan_dr_twice(64'h0, 64'h1, 1);
    #(300ns);
    mbist_status(value);
    expect_mbist(value, 16'h0008, "mbist kept rise");
    mbist_wait(value, "mbist kept rise");
    expect_mbist(value, 16'h0001, "mbist kept rise");
    mbist_run_bit(0);
    stimulus.send_grant(voq_a, 5);
    traffic.drain("mbist kept rise");
    if (traffic.clear_table_on_reopen) bench_error("mbist: ready never closed for the kept run");
    check_idle_clocks("mbist kept rise");
    check_registers("mbist kept rise");
  endtask

  // Wait until ready rises and give the cycles it was low
  task automatic wait_port_hold(output longint cycles, input string where);
    int waited;
    cycles = 0;
    waited = 0;
    while (!(traffic.ready_low_run == 0 && cycles > 0) && waited < 20000) begin
      @(negedge clk);
      if (traffic.ready_low_run > 0) cycles = traffic.ready_low_run;
      waited++;
    end
    if (traffic.ready_low_run > 0 || cycles == 0) bench_error($sformatf("%s: ready did not fall and rise again", where));
  endtask

  task automatic test_mbist_timing();
    localparam longint HOLD_CYCLES = 2757;
    bit [15:0] value;
    bit [63:0] captured;
    longint held;
    int edges;

    // Read IDCODE with a stop in Pause-DR, and set the run bit through Exit2-DR
    $display("mbist: data register scans through Pause-DR");
    traffic.drain("mbist before paused scans");
    tap.instruction(IR_IDCODE);
    tap.scan_dr_paused(64'h0, 32, 16, captured);
    if (captured[31:0] != IDCODE_VALUE)
      bench_error($sformatf("mbist: IDCODE read with a stop in Pause-DR reads %08h", captured[31:0]));
    tap.instruction(IR_MBIST_CONTROL);
    traffic.clear_table_on_reopen = 1;
    tap.scan_dr_paused(64'h1, 1, 1, captured);
    tap.scan_dr(64'h1, 1, captured);
    if (captured[0] != 1'b1) bench_error("mbist: Update-DR after Exit2-DR did not set the run bit");
    mbist_wait(value, "mbist paused update");
    expect_mbist(value, 16'h0001, "mbist paused update");
    mbist_run_bit(0);
    traffic.drain("mbist paused update");

    // Time the port hold of two runs on an idle block
    for (int run = 0; run < 2; run++) begin
      $display("mbist: port hold of run %0d on an idle block", run + 1);
      traffic.clear_table_on_reopen = 1;
      mbist_run_bit(1);
      wait_port_hold(held, "mbist timed run");
      mbist_status(value);
      expect_mbist(value, 16'h0001, "mbist timed run");
      if (held != HOLD_CYCLES)
        bench_error($sformatf("mbist: ready low for %0d cycles in run %0d, expected %0d", held, run + 1, HOLD_CYCLES));
      else
        $display("mbist: ready low for %0d cycles", held);
      mbist_run_bit(0);
      traffic.drain("mbist timed run");
    end

    // Stop a draining run by trst_n at a known phase of clk
    $display("mbist: trst_n while the block drains");
    write_register(REG_CONGESTION_WEIGHT, 0);
    traffic.ready_percent[2] = 0;
    for (int i = 0; i < 12; i++) stimulus.send_grant(stimulus.voq(), 6, (i % 2 == 1) ? LANE_GRANT1 : LANE_GRANT0);
    traffic.wait_cycles(100);
    if (traffic.board.outstanding == 0) bench_error("mbist: nothing waits on plane 2 before trst_n");
    mbist_run_bit(1);
    #(1us);
    mbist_status(value);
    expect_mbist(value, 16'h0008, "mbist draining before trst_n");
    edges = 0;
    fork
      begin
        @(posedge clk);
        #(period_ns * 0.4 * 1ns);
        trst_n = 1'b0;
        #(40ns);
        trst_n = 1'b1;
      end
      begin
        @(negedge trst_n);
        while (grant0_ready !== 1'b1 && edges < 20) begin
          @(posedge clk);
          edges++;
          #(period_ns * 0.25 * 1ns);
        end
      end
    join
    if (edges != 4)
      bench_error($sformatf("mbist: ready rose at clk edge %0d after trst_n fell in the drain, expected 4", edges));
    else
      $display("mbist: ready rose at clk edge %0d after trst_n fell", edges);
    mbist_status(value);
    expect_mbist(value, 16'h0000, "mbist trst_n in the drain");
    traffic.ready_percent[2] = 100;
    traffic.drain("mbist trst_n in the drain");
    write_register(REG_CONGESTION_WEIGHT, 4);
    check_registers("mbist timing");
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

      // Open closed planes, since their messages wait until the level falls
      for (int p = 0; p < PLANES; p++)
        if (clc_reference_model::plane_closed(traffic.congestion_level[p])) traffic.congestion_level[p] = LEVEL_CLOSED - 1;
      check_idle_clocks($sformatf("random phase %0d", phase));
      check_registers($sformatf("random phase %0d", phase));
    end
  endtask

  // Closed planes

  // Level change at an edge counted from the accepting edge
  function automatic level_change_t change(int offset, int plane, bit [3:0] level);
    level_change_t entry;
    entry.edge_number = longint'(offset);
    entry.plane = plane;
    entry.level = level;
    return entry;
  endfunction

  // Levels on the pins at the selection edge, changes applied in list order
  function automatic int predicted_plane(level_change_t changes[$]);
    bit [3:0] levels[PLANES];
    int depth[PLANES];
    for (int p = 0; p < PLANES; p++) begin
      levels[p] = traffic.congestion_level[p];
      depth[p] = 0;
    end
    foreach (changes[i])
      if (changes[i].edge_number <= longint'(SELECT_DELAY)) levels[changes[i].plane] = changes[i].level;
    return clc_reference_model::cheapest_plane(levels, int'(traffic.model.congestion_weight), traffic.model.plane_enable,
                                               depth);
  endfunction

  // Offer one row to the idle block and return its accepting edge
  task automatic offer_row(bit [3:0] lanes, bit [11:0] voq_first, bit [11:0] voq_second, output longint accept_edge);
    longint rows;
    rows = traffic.accepted_rows;
    stimulus.push_grant_row(lanes, 32'h0, 32'h0, voq_first, 1, voq_second, 1);
    while (traffic.accepted_rows == rows) @(negedge clk);
    accept_edge = traffic.last_accept_edge;
  endtask

  function automatic void judge_seen(string where, bit [11:0] voq, int plane, longint edge_number,
                                     longint accept_edge);
    credit_seen_t found[$];
    found = traffic.seen.find(item) with (item.voq == voq);
    if (found.size() != 1)
      bench_error($sformatf("%s: %0d messages of VOQ %03h seen, expected one", where, found.size(), voq));
    else if (found[0].plane != plane || found[0].visible_edge != edge_number)
      bench_error($sformatf("%s: message on plane %0d at edge %0d, expected plane %0d at edge %0d", where,
                            found[0].plane, found[0].visible_edge - accept_edge, plane, edge_number - accept_edge));
    else
      $display("%s: plane %0d at edge %0d", where, plane, edge_number - accept_edge);
  endfunction

  // Send one grant to the idle block, change levels at edges counted from
  // its accepting edge, and check its plane and the edge of credit valid
  task automatic timed_grant(string where, level_change_t changes[$]);
    longint accept_edge;
    bit [11:0] voq;
    int expected;
    expected = predicted_plane(changes);
    if (expected < 0) bench_error($sformatf("%s: no plane eligible for the message", where));

    // Take a VOQ whose grant passes, since earlier traffic may have turned
    // some VOQs off
    do voq = stimulus.voq();
    while (!traffic.model.grant_passes(grant_word(voq, 12'd1, 8'd0)));
    traffic.seen.delete();
    traffic.log_seen = 1;
    offer_row(4'b0100, voq, voq, accept_edge);
    foreach (changes[i])
      traffic.schedule_level(accept_edge + changes[i].edge_number, changes[i].plane, changes[i].level);
    traffic.drain(where);
    traffic.log_seen = 0;
    judge_seen(where, voq, expected, accept_edge + longint'(SELECT_DELAY) + longint'(QUEUE_DELAY), accept_edge);
  endtask

  // Run traffic on every lane for some cycles
  task automatic run_traffic(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      stimulus.top_up(2);
    end
  endtask

  function automatic longint all_transferred();
    return traffic.transferred[0] + traffic.transferred[1] + traffic.transferred[2] + traffic.transferred[3];
  endfunction

  task automatic test_plane_closed();
    bit [3:0] levels[PLANES];
    level_change_t changes[$];
    longint accept_edge;
    longint sent_before;
    longint left_closed;
    longint sent_open;
    longint sent_closed;
    int queued_before;
    bit [31:0] passed_before;
    bit [11:0] voq_first;
    bit [11:0] voq_second;
    traffic.set_ready(100);

    // Open and close plane 0 at the selection cycle of one grant
    $display("plane_closed: level of plane 0 changed at edges 4 to 6 after the accepting edge");
    write_register(REG_CONGESTION_WEIGHT, 0);
    levels = '{15, 0, 0, 0};
    set_congestion(levels);
    changes = '{change(5, 0, 14)};
    timed_grant("plane_closed: opens at edge 5", changes);
    set_congestion(levels);
    changes = '{change(6, 0, 14)};
    timed_grant("plane_closed: opens at edge 6", changes);
    levels = '{0, 0, 0, 0};
    set_congestion(levels);
    changes = '{change(5, 0, 15)};
    timed_grant("plane_closed: closes at edge 5", changes);
    set_congestion(levels);
    changes = '{change(6, 0, 15)};
    timed_grant("plane_closed: closes at edge 6", changes);
    set_congestion(levels);
    changes = '{change(5, 0, 15), change(6, 0, 0)};
    timed_grant("plane_closed: closed at edge 5 alone", changes);
    set_congestion(levels);
    changes = '{change(4, 0, 15), change(5, 0, 0)};
    timed_grant("plane_closed: closed at edge 4 alone", changes);

    // Reopen plane 0 as the best choice, and as an open plane that is not
    $display("plane_closed: plane 0 reopens under weight 4");
    write_register(REG_CONGESTION_WEIGHT, 4);
    levels = '{15, 2, 1, 3};
    set_congestion(levels);
    changes = '{change(5, 0, 0)};
    timed_grant("plane_closed: opens at level 0", changes);
    set_congestion(levels);
    changes = '{change(5, 0, 14)};
    timed_grant("plane_closed: opens at level 14", changes);

    // Keep level 14 open
    $display("plane_closed: level 14");
    levels = '{14, 15, 15, 15};
    set_congestion(levels);
    changes.delete();
    timed_grant("plane_closed: only plane 0 at 14", changes);
    levels = '{15, 14, 15, 14};
    set_congestion(levels);
    timed_grant("plane_closed: planes 1 and 3 at 14", changes);
    write_register(REG_CONGESTION_WEIGHT, 1);
    levels = '{14, 13, 15, 15};
    set_congestion(levels);
    timed_grant("plane_closed: levels 14 and 13", changes);
    write_register(REG_CONGESTION_WEIGHT, 0);
    levels = '{14, 14, 14, 14};
    set_congestion(levels);
    timed_grant("plane_closed: every plane at 14", changes);

    // Give two grants of one row to the one open plane, one cycle apart
    $display("plane_closed: two grants of one row with plane 2 alone open");
    levels = '{15, 15, 14, 15};
    set_congestion(levels);
    voq_first = voq_in_bank(stimulus.voq(), 2);
    voq_second = voq_in_bank(stimulus.voq(), 5);
    traffic.seen.delete();
    traffic.log_seen = 1;
    offer_row(4'b1100, voq_first, voq_second, accept_edge);
    traffic.drain("plane_closed: one open plane");
    traffic.log_seen = 0;
    if (traffic.seen.size() != 2 || traffic.seen[0].plane != 2 || traffic.seen[1].plane != 2
        || traffic.seen[0].visible_edge != accept_edge + 8 || traffic.seen[1].visible_edge != accept_edge + 9)
      bench_error($sformatf("plane_closed: %0d messages of the row seen, expected two on plane 2 at edges 8 and 9",
                            traffic.seen.size()));
    else
      $display("plane_closed: both on plane 2, at edges 8 and 9");

    // Close plane 1 in mid-traffic with messages queued on it
    $display("plane_closed: plane 1 closes and opens in mid-traffic");
    write_register(REG_CONGESTION_WEIGHT, 1);
    levels = '{2, 0, 3, 1};
    set_congestion(levels);
    traffic.set_valid(100);
    left_closed = 0;
    for (int round = 0; round < 6; round++) begin
      traffic.ready_percent[1] = 0;
      run_traffic(40);
      traffic.schedule_level(traffic.edge_count + 2, 1, LEVEL_CLOSED);
      run_traffic(20);
      sent_before = traffic.transferred[1];
      traffic.ready_percent[1] = 100;

      // Vary the other planes, and close them all for a while
      for (int step = 0; step < 5; step++) begin
        for (int p = 0; p < PLANES; p++)
          if (p != 1) traffic.congestion_level[p] = step == 2 ? LEVEL_CLOSED : 4'(stimulus.random.below(15));
        run_traffic(30);
      end
      left_closed += traffic.transferred[1] - sent_before;
      sent_closed = traffic.transferred[1] - sent_before;
      traffic.schedule_level(traffic.edge_count + 2, 1, 4'd0);
      sent_open = traffic.transferred[1];
      run_traffic(150);
      if (traffic.transferred[1] == sent_open)
        bench_error($sformatf("plane_closed: plane 1 took no message in round %0d after it opened", round));
      $display("plane_closed: round %0d, %0d queued messages left plane 1 while closed, %0d after it opened", round,
               sent_closed, traffic.transferred[1] - sent_open);
    end
    if (left_closed == 0) bench_error("plane_closed: no queued message left plane 1 while it was closed");
    stimulus.clear_lanes();
    levels = '{0, 0, 0, 0};
    set_congestion(levels);
    traffic.drain("plane_closed: mid-traffic");

    // Close every plane with messages queued on each
    $display("plane_closed: every plane closed");
    traffic.set_ready(0);
    passed_before = traffic.model.grants_passed;
    for (int i = 0; i < 48; i++) stimulus.send_grant(stimulus.voq(), 2, (i % 2 == 1) ? LANE_GRANT1 : LANE_GRANT0);
    traffic.wait_cycles(150);
    queued_before = traffic.board.outstanding;
    if (queued_before != int'(traffic.model.grants_passed - passed_before) || queued_before == 0)
      bench_error($sformatf("plane_closed: %0d messages wait, expected %0d", queued_before,
                            traffic.model.grants_passed - passed_before));
    for (int p = 0; p < PLANES; p++) traffic.schedule_level(traffic.edge_count + 2, p, LEVEL_CLOSED);
    traffic.wait_cycles(4);
    sent_before = all_transferred();
    traffic.set_ready(100);
    for (int waited = 0; waited < 5000 && traffic.ready_low_run < 200; waited++) run_traffic(1);
    traffic.report_ready(0, 200, "plane_closed: every plane closed");
    if (all_transferred() - sent_before != longint'(queued_before))
      bench_error($sformatf("plane_closed: %0d messages left with every plane closed, expected the %0d queued",
                            all_transferred() - sent_before, queued_before));
    $display("plane_closed: %0d queued messages left, ready low for %0d cycles, %0d messages wait",
             all_transferred() - sent_before, traffic.ready_low_run, traffic.board.outstanding);
    if (traffic.board.outstanding == 0) bench_error("plane_closed: no message waits with every plane closed");

    // Open plane 2 alone, then the rest
    traffic.schedule_level(traffic.edge_count + 2, 2, 14);
    sent_before = traffic.transferred[2];
    traffic.wait_ready(1, 0, 200, "plane_closed: plane 2 open");
    run_traffic(200);
    if (traffic.transferred[2] == sent_before) bench_error("plane_closed: plane 2 took no message after it opened");
    $display("plane_closed: plane 2 open, %0d messages on it", traffic.transferred[2] - sent_before);
    levels = '{3, 0, 14, 7};
    set_congestion(levels);
    run_traffic(200);
    stimulus.clear_lanes();
    traffic.drain("plane_closed: every plane closed");
    check_registers("plane_closed: every plane closed");

    // Close a disabled plane, then lift one condition at a time
    $display("plane_closed: plane 0 closed and disabled");
    write_register(REG_CONGESTION_WEIGHT, 0);
    write_register(REG_PLANE_ENABLE, 32'hE);
    traffic.plane_forbidden = 4'b0001;
    levels = '{15, 0, 0, 0};
    set_congestion(levels);
    changes.delete();
    timed_grant("plane_closed: closed and disabled", changes);
    changes = '{change(5, 0, 0)};
    timed_grant("plane_closed: opens while disabled", changes);
    changes.delete();
    timed_grant("plane_closed: open and disabled", changes);
    levels = '{15, 0, 0, 0};
    set_congestion(levels);
    write_register(REG_PLANE_ENABLE, 32'hF);
    traffic.plane_forbidden = 4'b0000;
    timed_grant("plane_closed: enabled while closed", changes);
    changes = '{change(5, 0, 0)};
    timed_grant("plane_closed: opens while enabled", changes);

    // Hold plane 0 at 15 across a core reset
    $display("plane_closed: plane 0 at level 15 from the release of a core reset");
    levels = '{15, 0, 0, 0};
    set_congestion(levels);
    core_reset(0.5, 5);
    traffic.wait_ready(1, 0, 200, "plane_closed: core reset");
    changes.delete();
    timed_grant("plane_closed: closed after reset", changes);
    changes = '{change(5, 0, 0)};
    timed_grant("plane_closed: opens after reset", changes);
    check_registers("plane_closed");
  endtask

  // Status past full message buffers

  // With no plane enabled, fill one bank's six message places with passing
  // grants, then offer status messages to the same bank. A status needs no
  // place, so every one must be accepted and applied.
  task automatic status_past_full_buffers();
    bit [11:0] voq;
    int amount;
    int waited;
    int statuses;
    statuses = 48;
    $display("hotspot: status messages to a bank whose message buffer is full, no plane enabled");
    for (int bank = 0; bank < BANKS; bank++) begin
      write_register(REG_PLANE_ENABLE, 32'h0);

      // Fill the places
      for (int i = 0; i < RETURN_PLACES; i++) begin
        do voq = voq_in_bank(stimulus.voq(), bank);
        while (!traffic.model.grant_passes(grant_word(voq, 12'd1, 8'd0)));
        stimulus.send_grant(voq, 1, LANE_GRANT0 + i % 2);
      end
      traffic.wait_cycles(40);

      // Offer status messages on both lanes, each draw in its own statement
      // so that both simulators draw in the same order
      for (int i = 0; i < statuses; i++) begin
        amount = stimulus.random.range(-3, 3);
        voq = voq_in_bank(stimulus.voq(), bank);
        stimulus.send_status(voq, amount, 0, STATE_OFF, LANE_STATUS0 + i % 2);
      end
      waited = 0;
      while (traffic.queued() > 0 && waited < 400) begin
        @(negedge clk);
        waited++;
      end
      if (traffic.queued() > 0)
        bench_error($sformatf("hotspot: bank %0d took %0d of %0d status messages in %0d cycles with its message buffer full",
                              bank, statuses - traffic.queued(), statuses, waited));
      traffic.wait_cycles(16);
      check_register(REG_STATUS_APPLIED, "hotspot full buffer");

      // Let the grants leave
      stimulus.row_queue.delete();
      write_register(REG_PLANE_ENABLE, 32'hF);
      traffic.drain("hotspot full buffer");
    end
    check_registers("hotspot full buffers");
  endtask

  // Reads around the core reset release

  // Hold a read of CONGESTION_WEIGHT on the ring while the core is in reset,
  // send it, and release rst_n half a cycle later in each trial. The read
  // before each trial is of DEVICE_ID, whose value after reset (0) differs
  // from the weight's (4), so a stale answer cannot pass.
  task automatic release_sweep();
    clc_ring_access access;
    int answered_ok;
    int answered_error;
    answered_ok = 0;
    answered_error = 0;
    $display("core reset: a read reaching the core in each cycle around the release");
    for (int half = 16; half < 52; half++) begin
      check_register(REG_DEVICE_ID, "core reset release sweep");
      ring.hold_requests = 1;
      access = ring.submit(0, REG_CONGESTION_WEIGHT, 0);
      @(posedge clk);
      #(period_ns * 0.3 * 1ns);
      rst_n = 1'b0;
      repeat (6) @(posedge clk);

      // Send the read, then release the reset
      @(posedge ring_clk);
      ring.hold_requests = 0;
      #(half * period_ns * 0.5 * 1ns);
      @(posedge clk);
      #(period_ns * 0.4 * 1ns);
      rst_n = 1'b1;
      ring.wait_for(access, "core reset release sweep");
      traffic.wait_ready(1, 0, 200, "core reset release sweep");

      // Judge the answer
      if (access.dropped || (access.status != RING_OK && access.status != RING_ERROR)) begin
        bench_error($sformatf("core reset: %s at release offset %0d half cycles %s", access.describe(), half,
                              access.dropped ? "dropped" : "answered RETRY"));
      end else if (access.status == RING_ERROR) begin
        answered_error++;
      end else begin
        answered_ok++;
        if (access.read_data != traffic.model.register_value(REG_CONGESTION_WEIGHT))
          bench_error($sformatf("core reset: %s at release offset %0d half cycles read %08h, expected %08h",
                                access.describe(), half, access.read_data,
                                traffic.model.register_value(REG_CONGESTION_WEIGHT)));
      end
    end
    $display("core reset: release sweep, %0d reads answered OK, %0d with an error status", answered_ok, answered_error);
    if (answered_ok == 0 || answered_error == 0)
      bench_error("core reset: the release sweep did not cross the release");
    check_registers("core reset release sweep");
  endtask

  // Credit counters past bit 15

  // Send at least 32,800 messages on every plane since the last core reset,
  // two planes at a time so that each takes one message per cycle.
  task automatic counter_carry();
    bit [3:0] levels[PLANES];
    bit [3:0] pairs[2];
    int target;
    int cycles;
    bit reached;
    target = 32800;
    $display("planes: more than 32,768 messages on every plane, two planes at a time");
    traffic.set_ready(100);
    traffic.set_valid(100);
    levels = '{0, 0, 0, 0};
    set_congestion(levels);
    pairs = '{4'b0011, 4'b1100};
    foreach (pairs[i]) begin
      write_register(REG_PLANE_ENABLE, 32'(pairs[i]));
      cycles = 0;
      while (cycles < 3 * target) begin
        reached = 1;
        for (int p = 0; p < PLANES; p++)
          if (pairs[i][p] && traffic.model.credits_sent[p] < 32'(target)) reached = 0;
        if (reached) break;
        @(negedge clk);
        cycles++;
        for (int lane = LANE_GRANT0; lane <= LANE_GRANT1; lane++)
          if (stimulus.lane_queue[lane].size() < 2) stimulus.push(lane, stimulus.grant(stimulus.voq(), 1));
      end
      stimulus.clear_lanes();
      traffic.drain("planes counter carry");
      $display("planes: enable %b, %0d cycles, messages by plane since reset %0d %0d %0d %0d", pairs[i], cycles,
               traffic.model.credits_sent[0], traffic.model.credits_sent[1], traffic.model.credits_sent[2],
               traffic.model.credits_sent[3]);
    end
    for (int p = 0; p < PLANES; p++)
      if (traffic.model.credits_sent[p] < 32'(target))
        bench_error($sformatf("planes: plane %0d sent %0d messages since reset, short of %0d", p,
                              traffic.model.credits_sent[p], target));
    write_register(REG_PLANE_ENABLE, 32'hF);
    check_registers("planes counter carry");
  endtask

endmodule
