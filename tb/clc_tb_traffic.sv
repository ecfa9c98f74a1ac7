// Grant, status and credit ports of the testbench
module clc_tb_traffic
  import clc_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        grant0_valid,
  output logic [31:0] grant0_data,
  input  logic        grant0_ready,
  output logic        grant1_valid,
  output logic [31:0] grant1_data,
  input  logic        grant1_ready,
  output logic        status0_valid,
  output logic [31:0] status0_data,
  input  logic        status0_ready,
  output logic        status1_valid,
  output logic [31:0] status1_data,
  input  logic        status1_ready,
  output logic [15:0] plane_congestion,
  input  logic        credit0_valid,
  input  logic [63:0] credit0_data,
  output logic        credit0_ready,
  input  logic        credit1_valid,
  input  logic [63:0] credit1_data,
  output logic        credit1_ready,
  input  logic        credit2_valid,
  input  logic [63:0] credit2_data,
  output logic        credit2_ready,
  input  logic        credit3_valid,
  input  logic [63:0] credit3_data,
  output logic        credit3_ready
);

  clc_reference_model   model;
  clc_credit_scoreboard board;
  clc_random            random;
  clc_stimulus          requests;

  // Test controls
  int              valid_percent[LANES];
  int              ready_percent[PLANES];
  bit [3:0]        congestion_level[PLANES];
  int              congestion_change_percent;
  bit [PLANES-1:0] plane_forbidden;
  level_change_t   level_schedule[$];
  bit              log_seen;
  bit              clear_table_on_reopen;
  int              outstanding_at_reopen;
  bit              check_reopen;
  bit              armed;

  // Credit ready pattern, in place of the random draw from pattern_from on.
  // Every ready stays low until pattern_hold_until, and from then on plane p
  // is ready at edge e when bit (e modulo pattern_length) of its pattern is 1.
  longint          pattern_from;
  longint          pattern_hold_until;
  int              pattern_length;
  bit [15:0]       ready_pattern[PLANES];

  // Plane stays of the messages that left
  typedef struct {
    int     plane;
    longint selection_edge;
    longint transfer_edge;
  } plane_stay_t;

  bit              record_stays;
  plane_stay_t     stays[$];

  // Driven values
  logic            lane_valid[LANES];
  logic [31:0]     lane_data[LANES];
  bit              lane_taken[LANES];
  logic            credit_ready[PLANES];

  // Core reset synchronizer, 1 while running
  bit              sync_first;
  bit              sync_second;
  bit              reset_applied;
  bit              rst_n_before;
  longint          rst_n_rise_edge;
  bit              waiting_for_open;

  bit              holding[PLANES];
  bit [63:0]       held_data[PLANES];
  longint          valid_since[PLANES];
  bit              ready_before;

  // Statistics
  longint          edge_count;
  longint          accepted_requests;
  longint          accepted_rows;
  longint          ready_low_run;
  longint          transferred[PLANES];
  int              latency_max;
  int              latency_min;
  int              latency_count;
  int              resets_seen;
  longint          last_accept_edge;
  longint          closed_cycles[PLANES];
  credit_seen_t    seen[$];

  assign status0_valid = lane_valid[LANE_STATUS0];
  assign status0_data = lane_data[LANE_STATUS0];
  assign status1_valid = lane_valid[LANE_STATUS1];
  assign status1_data = lane_data[LANE_STATUS1];
  assign grant0_valid = lane_valid[LANE_GRANT0];
  assign grant0_data = lane_data[LANE_GRANT0];
  assign grant1_valid = lane_valid[LANE_GRANT1];
  assign grant1_data = lane_data[LANE_GRANT1];
  assign credit0_ready = credit_ready[0];
  assign credit1_ready = credit_ready[1];
  assign credit2_ready = credit_ready[2];
  assign credit3_ready = credit_ready[3];

  // Initialize everything
  initial begin
    model = new();
    board = new();
    random = new(1);
    requests = new(1);
    armed = 0;
    clear_table_on_reopen = 0;
    outstanding_at_reopen = 0;
    check_reopen = 1;
    plane_forbidden = '0;
    congestion_change_percent = 0;
    log_seen = 0;
    last_accept_edge = 0;
    pattern_from = 0;
    pattern_hold_until = 0;
    pattern_length = 0;
    record_stays = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      valid_percent[lane] = 100;
      lane_valid[lane] = 1'b0;
      lane_data[lane] = 32'h0;
      lane_taken[lane] = 0;
    end
    for (int plane = 0; plane < PLANES; plane++) begin
      ready_percent[plane] = 100;
      ready_pattern[plane] = '1;
      congestion_level[plane] = 4'd0;
      credit_ready[plane] = 1'b0;
      holding[plane] = 0;
      held_data[plane] = 64'h0;
      valid_since[plane] = 0;
      transferred[plane] = 0;
      closed_cycles[plane] = 0;
    end
    plane_congestion = 16'h0;
    sync_first = 0;
    sync_second = 0;
    reset_applied = 0;
    rst_n_before = 0;
    rst_n_rise_edge = 0;
    waiting_for_open = 0;
    ready_before = 0;
    edge_count = 0;
    accepted_requests = 0;
    accepted_rows = 0;
    ready_low_run = 0;
    resets_seen = 0;
    clear_latency();
  end

  always @(posedge clk) begin
    bit [3:0] registered[PLANES];
    edge_count++;

    // Register the levels as the block does, 0 while its logic is in reset
    for (int plane = 0; plane < PLANES; plane++) begin
      registered[plane] = sync_second ? plane_congestion[4 * plane +: 4] : 4'd0;
      if (armed && sync_second && clc_reference_model::plane_closed(registered[plane])) closed_cycles[plane]++;
    end
    board.record_levels(edge_count, registered);

    sync_second = sync_first;
    sync_first = rst_n;
  end

  always @(negedge clk) step();

  function automatic void step();
    logic [3:0] ready_bits;
    bit ready_high;
    bit in_reset;
    bit [LANES-1:0] row_valid;
    bit [31:0] row_data[LANES];
    bit [3:0] new_level;
    int level_plane;

    in_reset = !sync_second;

    // Reset the model when the logic enters reset
    if (in_reset && !reset_applied) begin
      model.reset();
      board.reset();
      clear_table_on_reopen = 0;
      for (int plane = 0; plane < PLANES; plane++) holding[plane] = 0;
      reset_applied = 1;
      if (armed) resets_seen++;
    end
    if (!in_reset) reset_applied = 0;

    // Check the shared ready
    ready_bits = {grant1_ready, grant0_ready, status1_ready, status0_ready};
    if (armed) begin
      if ($isunknown(ready_bits)) bench_error($sformatf("ready outputs unknown (%b)", ready_bits));
      else if (ready_bits != 4'h0 && ready_bits != 4'hF)
        bench_error($sformatf("the four ready outputs differ (%b)", ready_bits));
      if (in_reset && ready_bits !== 4'h0) bench_error("ready high while the core is in reset");
    end
    ready_high = armed && !in_reset && ready_bits === 4'hF;
    ready_low_run = ready_high ? 0 : ready_low_run + 1;

    // Check ready 140 cycles after reset
    if (rst_n === 1'b1 && !rst_n_before) begin
      rst_n_rise_edge = edge_count;
      waiting_for_open = 1;
    end
    rst_n_before = (rst_n === 1'b1);
    if (ready_high) waiting_for_open = 0;
    if (armed && check_reopen && waiting_for_open && edge_count - rst_n_rise_edge > 141) begin
      bench_error("ready did not rise within 140 cycles of the core reset release");
      waiting_for_open = 0;
    end

    // Clear the table after a memory test
    if (ready_high && !ready_before && clear_table_on_reopen) begin
      model.clear_table();
      clear_table_on_reopen = 0;
      outstanding_at_reopen = board.outstanding;
    end
    ready_before = ready_high;

    // Free transferred lanes
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_taken[lane]) begin
        lane_valid[lane] = 1'b0;
        lane_taken[lane] = 0;
      end
    end

    // Offer the next row
    if (requests.row_queue.size() > 0 && lane_valid[0] !== 1'b1 && lane_valid[1] !== 1'b1
        && lane_valid[2] !== 1'b1 && lane_valid[3] !== 1'b1) begin
      row_t row;
      row = requests.row_queue.pop_front();
      for (int lane = 0; lane < LANES; lane++) begin
        lane_valid[lane] = row.valid[lane];
        lane_data[lane] = row.valid[lane] ? row.data[lane] : random.next();
      end
    end

    // Offer lane requests
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_valid[lane] !== 1'b1) begin
        lane_valid[lane] = 1'b0;
        if (requests.lane_queue[lane].size() > 0 && random.chance(valid_percent[lane])) begin
          lane_valid[lane] = 1'b1;
          lane_data[lane] = requests.lane_queue[lane].pop_front();
        end else begin
          lane_data[lane] = random.next();
        end
      end
    end

    // Accept the coming row
    row_valid = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      row_valid[lane] = lane_valid[lane];
      row_data[lane] = lane_data[lane];
    end
    if (ready_high && row_valid != '0) begin
      model.apply_row(row_valid, row_data, edge_count + 1);
      last_accept_edge = edge_count + 1;
      while (model.produced.size() > 0) board.add(model.produced.pop_front());
      accepted_requests += $countones(row_valid);
      accepted_rows++;
      for (int lane = 0; lane < LANES; lane++) lane_taken[lane] = row_valid[lane];
    end

    // Drive congestion levels, drawing the level before the plane
    if (congestion_change_percent > 0 && random.chance(congestion_change_percent)) begin
      new_level = 4'(random.next());
      level_plane = random.below(PLANES);
      congestion_level[level_plane] = new_level;
    end
    apply_level_changes();
    plane_congestion = {congestion_level[3], congestion_level[2], congestion_level[1], congestion_level[0]};

    // Take credit messages
    credit_plane(0, credit0_valid, credit0_data, in_reset);
    credit_plane(1, credit1_valid, credit1_data, in_reset);
    credit_plane(2, credit2_valid, credit2_data, in_reset);
    credit_plane(3, credit3_valid, credit3_data, in_reset);
  endfunction

  function automatic void credit_plane(int plane, logic valid, logic [63:0] data, bit in_reset);
    string problem;
    int latency;
    bit offered;

    // Check valid and ready rules
    if (armed) begin
      if ($isunknown(valid)) bench_error($sformatf("credit%0d_valid unknown", plane));
      else if (valid && $isunknown(data)) bench_error($sformatf("credit%0d_data unknown while valid", plane));
      if (in_reset && valid === 1'b1) bench_error($sformatf("credit%0d_valid high while the core is in reset", plane));
      if (holding[plane] && !in_reset && (valid !== 1'b1 || data !== held_data[plane]))
        bench_error($sformatf("credit message on plane %0d withdrawn or changed before it transferred", plane));
    end
    offered = armed && !in_reset && valid === 1'b1;
    if (offered && !holding[plane]) valid_since[plane] = edge_count;

    // Draw ready even under a pattern, so that later draws stay those of the seed
    credit_ready[plane] = armed && random.chance(ready_percent[plane]);
    if (pattern_length > 0 && edge_count + 1 >= pattern_from)
      credit_ready[plane] = armed && edge_count + 1 >= pattern_hold_until
                            && ready_pattern[plane][4'((edge_count + 1) % longint'(pattern_length))];
    if (offered && credit_ready[plane]) begin
      problem = board.check(plane, data, model.device_id, model.pipeline_id);
      if (problem == "") problem = board.check_given(plane, valid_since[plane]);
      if (plane_forbidden[plane]) problem = {problem, " the plane is disabled;"};
      if (problem != "") begin
        bench_error($sformatf("plane %0d: %s:%s", plane, board.describe(data), problem));
      end else begin
        latency = int'(valid_since[plane] - board.last_match.accept_edge);
        latency_count++;
        if (latency > latency_max) latency_max = latency;
        if (latency < latency_min) latency_min = latency;
        if (log_seen) seen.push_back('{board.last_match.voq, board.last_match.tag, plane,
                                       board.last_match.accept_edge, valid_since[plane]});

        // Start the stay at the earliest selection edge that the scoreboard
        // allows, because the ports do not show the actual one
        if (record_stays) stays.push_back('{plane, board.given_floor[plane] - 1, edge_count + 1});
      end
      model.credits_sent[plane]++;
      transferred[plane]++;
      holding[plane] = 0;
    end else begin
      holding[plane] = offered;
      held_data[plane] = data;
    end
  endfunction

  // Drive the levels that are due at the coming edge
  function automatic void apply_level_changes();
    level_change_t change;
    int i;
    i = 0;
    while (i < level_schedule.size()) begin
      change = level_schedule[i];
      if (change.edge_number > edge_count + 1) begin
        i++;
        continue;
      end
      if (change.edge_number < edge_count + 1)
        bench_error($sformatf("level %0d for plane %0d at edge %0d was scheduled too late", change.level,
                              change.plane, change.edge_number));
      congestion_level[change.plane] = change.level;
      level_schedule.delete(i);
    end
  endfunction

  // Test helpers

  function automatic void schedule_level(longint edge_number, int plane, bit [3:0] level);
    level_change_t change;
    change.edge_number = edge_number;
    change.plane = plane;
    change.level = level;
    level_schedule.push_back(change);
  endfunction

  function automatic void seed(int unsigned value);
    random = new(value);
  endfunction

  function automatic void clear_latency();
    latency_max = 0;
    latency_min = 1 << 30;
    latency_count = 0;
  endfunction

  function automatic void set_ready(int percent);
    for (int plane = 0; plane < PLANES; plane++) ready_percent[plane] = percent;
  endfunction

  // Start a ready pattern at an edge, after holding every ready low
  function automatic void set_ready_pattern(longint from_edge, int hold_cycles, int length,
                                            bit [15:0] pattern[PLANES]);
    pattern_from = from_edge;
    pattern_hold_until = from_edge + longint'(hold_cycles);
    pattern_length = length;
    for (int plane = 0; plane < PLANES; plane++) ready_pattern[plane] = pattern[plane];
  endfunction

  function automatic void set_valid(int percent);
    for (int lane = 0; lane < LANES; lane++) valid_percent[lane] = percent;
  endfunction

  function automatic int queued();
    int total;
    total = 0;
    total = requests.queued();
    for (int lane = 0; lane < LANES; lane++) total += (lane_valid[lane] === 1'b1 ? 1 : 0);
    return total;
  endfunction

  function automatic bit idle();
    return queued() == 0 && board.outstanding == 0
        && credit0_valid !== 1'b1 && credit1_valid !== 1'b1 && credit2_valid !== 1'b1 && credit3_valid !== 1'b1;
  endfunction

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Wait until everything has left
  task automatic drain(string where, int limit = 20000);
    int waited;
    waited = 0;
    while (!idle() && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    report_drain(where, limit);
    repeat (32) @(negedge clk);
  endtask

  function automatic void report_drain(string where, int limit);
    if (idle()) return;
    bench_error($sformatf("%s: not drained after %0d cycles, %0d requests queued, %0d messages outstanding",
                          where, limit, queued(), board.outstanding));
    board.report_missing(8);
  endfunction

  // Wait for ready low or high
  task automatic wait_ready(bit high, int cycles, int limit, string where);
    int waited;
    waited = 0;
    while ((high ? ready_low_run > 0 : ready_low_run < longint'(cycles)) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    report_ready(high, cycles, where);
  endtask

  function automatic void report_ready(bit high, int cycles, string where);
    if (high && ready_low_run > 0) bench_error($sformatf("%s: ready did not rise", where));
    if (!high && ready_low_run < longint'(cycles)) bench_error($sformatf("%s: ready did not fall", where));
  endfunction

endmodule
