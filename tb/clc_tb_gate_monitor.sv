// Clock gate monitors

// Judge each pulse of one gated clock against its enable rule
module clc_tb_gate_rule #(
  parameter string GROUP = "gates"
) (
  input logic clk,
  input logic reset,
  input logic gated_clk,
  input logic allowed
);

  int index;
  bit reset_seen;
  bit armed;
  bit permitted;
  bit reported;

  initial index = clc_tb_clock_pkg::add_monitor("enable rule", GROUP, $sformatf("%m"));

  // Sample the rule half a cycle before the edge that it decides. Every
  // term comes from registers on clk, so it holds until that edge, and no
  // race with the edge itself arises. Judging starts once reset has acted
  // at an edge.
  always @(negedge clk) begin
    if (reset_seen) armed = 1'b1;
    if (reset === 1'b1) reset_seen = 1'b1;
    permitted = allowed === 1'b1;
  end

  always @(posedge gated_clk) begin
    if (gated_clk === 1'b1 && armed) begin
      clc_tb_clock_pkg::monitor_judged[index]++;
      if (!permitted) begin
        clc_tb_clock_pkg::monitor_failed[index]++;
        if (!reported) begin
          clc_tb_pkg::bench_error($sformatf("gate monitor: %s gate %m pulsed in a cycle outside its enable rule",
                                            GROUP));
        end
        reported = 1'b1;
      end
    end
  end

endmodule

// Check that a gated clock rises only at a rising edge of the bench clock
module clc_tb_gate_edge (
  input logic gated_clk
);

  int      index;
  realtime clock_rise;
  realtime gate_rise;
  bit      pending;
  bit      reported;

  initial index = clc_tb_clock_pkg::add_monitor("rising edge", "clock gate cells", $sformatf("%m"));

  always @(posedge westport_clc_tb.clk) clock_rise = $realtime;

  always @(posedge gated_clk) begin
    if (gated_clk === 1'b1) begin
      gate_rise = $realtime;
      pending = 1'b1;
    end
  end

  // Compare at the next falling edge, once both rises of a time step have
  // been recorded in whatever order the simulator ran them
  always @(negedge westport_clc_tb.clk) begin
    if (pending) begin
      pending = 1'b0;
      clc_tb_clock_pkg::monitor_judged[index]++;
      if (gate_rise != clock_rise) begin
        clc_tb_clock_pkg::monitor_failed[index]++;
        if (!reported) begin
          clc_tb_pkg::bench_error($sformatf("gate monitor: %m rose at %0.3f ns, away from the rising edges of clk (last at %0.3f ns)",
                                            gate_rise / 1.0ns, clock_rise / 1.0ns));
        end
        reported = 1'b1;
      end
    end
  end

endmodule

// Conflict queue entries
module clc_tb_queue_monitor #(
  parameter int DEPTH = 8
) (
  input logic                       clk,
  input logic                       reset,
  input logic                       scan_en,
  input logic                       clock_force,
  input logic [3:0]                 write_valid,
  input logic [$clog2(DEPTH)-1:0]   write_pointer,
  input logic [$clog2(DEPTH)-1:0]   read_pointer,
  input logic                       stored,
  input logic [DEPTH-1:0]           entry_clk
);

  logic [DEPTH-1:0] in_window;
  bit   [DEPTH-1:0] window_at_edge;
  bit   [DEPTH-1:0] window_loaded;
  int               read_index;
  int               force_index;
  bit               reset_seen;
  bit               armed;
  bit               read_reported;
  bit               force_reported;

  // Find the entries that the valid lane slots reach from the write pointer
  always_comb begin
    int slots;
    slots = 0;
    for (int slot = 0; slot < 4; slot++) slots += int'(write_valid[slot] === 1'b1);
    for (int entry = 0; entry < DEPTH; entry++) begin
      in_window[entry] = !$isunknown(write_pointer) && !$isunknown(write_valid)
                         && ((entry - int'(write_pointer) + DEPTH) % DEPTH) < slots;
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    clc_tb_gate_rule #(
      .GROUP ("conflict queue entries")
    ) u_rule (
      .clk       (clk),
      .reset     (reset),
      .gated_clk (entry_clk[entry]),
      .allowed   (scan_en | clock_force | in_window[entry])
    );

    // Remember whether the last load came through the window
    always @(posedge entry_clk[entry]) begin
      if (entry_clk[entry] === 1'b1) window_loaded[entry] = window_at_edge[entry];
    end
  end

  // An entry that the queue reads as its head must have been loaded
  // through the window since its last forced load, and the forced opening
  // may find requests stored only in core reset, which drops them. Then
  // the forced loads never reach the head.
  initial begin
    window_loaded = '0;
    read_index = clc_tb_clock_pkg::add_monitor("stored entry read", "conflict queues", $sformatf("%m"));
    force_index = clc_tb_clock_pkg::add_monitor("forced opening", "conflict queues", $sformatf("%m"));
  end

  always @(negedge clk) begin
    window_at_edge = in_window;
    if (reset_seen) armed = 1'b1;
    if (reset === 1'b1) reset_seen = 1'b1;
    if (armed && reset !== 1'b1 && stored === 1'b1 && !$isunknown(read_pointer) && int'(read_pointer) < DEPTH) begin
      clc_tb_clock_pkg::monitor_judged[read_index]++;
      if (!window_loaded[read_pointer]) begin
        clc_tb_clock_pkg::monitor_failed[read_index]++;
        if (!read_reported) begin
          clc_tb_pkg::bench_error($sformatf("gate monitor: %m reads entry %0d, whose last load was not through the window",
                                            read_pointer));
        end
        read_reported = 1'b1;
      end
    end
    if (armed && clock_force === 1'b1 && reset !== 1'b1) begin
      clc_tb_clock_pkg::monitor_judged[force_index]++;
      if (stored !== 1'b0) begin
        clc_tb_clock_pkg::monitor_failed[force_index]++;
        if (!force_reported) begin
          clc_tb_pkg::bench_error($sformatf("gate monitor: %m is forced open outside core reset with requests stored"));
        end
        force_reported = 1'b1;
      end
    end
  end

endmodule

// Lane slots, update fields, forwarding word and credit message of a bank
module clc_tb_bank_monitor #(
  parameter int BANK = 0
) (
  input logic            clk,
  input logic            reset,
  input logic            scan_en,
  input logic            clock_force,
  input logic [3:0]      lane_valid,
  input logic [3:0][2:0] lane_bank,
  input logic [3:0]      slot_valid,
  input logic            queue_empty,
  input logic            update_valid,
  input logic            update_grant,
  input logic            register_file_write,
  input logic [3:0]      slot_clk,
  input logic            update_clk,
  input logic            forward_clk,
  input logic            message_clk
);

  logic forced;

  assign forced = scan_en | clock_force;

  // A slot loads only a lane that carries a request for this bank
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    clc_tb_gate_rule #(
      .GROUP ("lane slots")
    ) u_rule (
      .clk       (clk),
      .reset     (reset),
      .gated_clk (slot_clk[slot]),
      .allowed   (forced | (lane_valid[slot] & (lane_bank[slot] == 3'(BANK))))
    );
  end

  // The update fields load while a request waits or sits in a slot
  clc_tb_gate_rule #(
    .GROUP ("update fields")
  ) u_update_rule (
    .clk       (clk),
    .reset     (reset),
    .gated_clk (update_clk),
    .allowed   (forced | ~queue_empty | (|slot_valid))
  );

  // The forwarding word loads only with a register file write
  clc_tb_gate_rule #(
    .GROUP ("forwarding words")
  ) u_forward_rule (
    .clk       (clk),
    .reset     (reset),
    .gated_clk (forward_clk),
    .allowed   (scan_en | register_file_write)
  );

  // The credit message loads only while a grant is updated
  clc_tb_gate_rule #(
    .GROUP ("credit messages")
  ) u_message_rule (
    .clk       (clk),
    .reset     (reset),
    .gated_clk (message_clk),
    .allowed   (forced | (update_valid & update_grant))
  );

endmodule

// Return buffer places of the collector
module clc_tb_collector_monitor #(
  parameter int PLACES = 4
) (
  input logic                   clk,
  input logic                   reset,
  input logic                   scan_en,
  input logic [7:0]             message_valid,
  input logic [7:0][PLACES-1:0] entry_clk
);

  int next_place[8];

  // Count each bank's arrivals since reset to find its next place
  always @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (reset) next_place[bank] <= 0;
      else if (message_valid[bank]) next_place[bank] <= (next_place[bank] + 1) % PLACES;
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    for (genvar place = 0; place < PLACES; place++) begin : g_place
      clc_tb_gate_rule #(
        .GROUP ("return buffer places")
      ) u_rule (
        .clk       (clk),
        .reset     (reset),
        .gated_clk (entry_clk[bank][place]),
        .allowed   (scan_en | (message_valid[bank] & (next_place[bank] == place)))
      );
    end
  end

endmodule

// Buffer places of a plane queue
module clc_tb_plane_monitor (
  input logic       clk,
  input logic       reset,
  input logic       scan_en,
  input logic       in_valid,
  input logic       in_flight,
  input logic       register_file_write,
  input logic       buffer_write,
  input logic [1:0] buffer_clk
);

  logic arrival;

  // A message reaches the buffer from a register file read, or straight
  // from the selector when it is not written into the register file
  assign arrival = in_flight | (in_valid & ~register_file_write);

  for (genvar place = 0; place < 2; place++) begin : g_place
    clc_tb_gate_rule #(
      .GROUP ("plane queue buffer places")
    ) u_rule (
      .clk       (clk),
      .reset     (reset),
      .gated_clk (buffer_clk[place]),
      .allowed   (scan_en | (arrival & (buffer_write == 1'(place))))
    );
  end

endmodule

// Bind the monitors
bind clc_conflict_queue clc_tb_queue_monitor #(
  .DEPTH (DEPTH)
) u_gate_monitor (
  .clk           (clk),
  .reset         (reset),
  .scan_en       (scan_en),
  .clock_force   (clock_force),
  .write_valid   (write_valid),
  .write_pointer (write_pointer),
  .read_pointer  (read_pointer),
  .stored        (stored),
  .entry_clk     (entry_clk)
);

bind clc_bank clc_tb_bank_monitor #(
  .BANK (BANK)
) u_gate_monitor (
  .clk                 (clk),
  .reset               (reset),
  .scan_en             (scan_en),
  .clock_force         (clock_force),
  .lane_valid          (lane_valid),
  .lane_bank           (lane_bank),
  .slot_valid          (slot_valid),
  .queue_empty         (queue_empty),
  .update_valid        (update_valid),
  .update_grant        (update_grant),
  .register_file_write (u_sram.u_macro.wen_in),
  .slot_clk            (slot_clk),
  .update_clk          (update_clk),
  .forward_clk         (forward_clk),
  .message_clk         (message_clk)
);

// Take the number of places from the collector's own gated clocks
bind clc_collector clc_tb_collector_monitor #(
  .PLACES ($bits(entry_clk) / 8)
) u_gate_monitor (
  .clk           (clk),
  .reset         (reset),
  .scan_en       (scan_en),
  .message_valid (message_valid),
  .entry_clk     (entry_clk)
);

bind clc_plane_queue clc_tb_plane_monitor u_gate_monitor (
  .clk                 (clk),
  .reset               (reset),
  .scan_en             (scan_en),
  .in_valid            (in_valid),
  .in_flight           (in_flight),
  .register_file_write (u_sram.u_macro.wen_in),
  .buffer_write        (buffer_write),
  .buffer_clk          (buffer_clk)
);

// The cell is the only gate of the design, and keeps its name in a
// flattened netlist, so this bind also reaches a rewritten design
bind ICGx1_ASAP7_75t_R clc_tb_gate_edge u_edge_monitor (
  .gated_clk (GCLK)
);
