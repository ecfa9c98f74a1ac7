// Register ring port of the testbench
module clc_tb_ring
  import clc_tb_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  node_id,
  output logic        ring_in_valid,
  output logic [63:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [63:0] ring_out_data
);

  clc_random random;

  // Test controls
  int  request_percent;
  int  foreign_percent;
  bit  hold_requests;
  bit  armed;

  // Statistics
  longint edge_count;
  int     retries_seen;
  int     responses_seen;
  int     foreign_passed;
  int     dropped_seen;

  clc_ring_access send_queue[$];
  clc_ring_access open_access;
  bit [7:0]       next_tag;

  // Slots in the node, [0] driven at the last falling edge
  bit             slot_checked[2];
  bit             slot_valid[2];
  bit [63:0]      slot_data[2];
  clc_ring_access slot_access[2];
  bit             slot_dropped[2];
  longint         slot_edge[2];

  // Ring reset synchronizer, 1 while running
  bit sync_first;
  bit sync_second;
  bit sync_second_before;

  // Initialize everything
  initial begin
    random = new(7);
    request_percent = 100;
    foreign_percent = 0;
    hold_requests = 0;
    armed = 0;
    edge_count = 0;
    retries_seen = 0;
    responses_seen = 0;
    foreign_passed = 0;
    dropped_seen = 0;
    open_access = null;
    next_tag = 8'h00;
    for (int i = 0; i < 2; i++) begin
      slot_checked[i] = 0;
      slot_valid[i] = 0;
      slot_data[i] = 64'h0;
      slot_access[i] = null;
      slot_dropped[i] = 0;
      slot_edge[i] = 0;
    end
    sync_first = 0;
    sync_second = 0;
    sync_second_before = 0;
    ring_in_valid = 1'b0;
    ring_in_data = 64'h0;
  end

  always @(posedge ring_clk) begin
    edge_count++;
    sync_second = sync_first;
    sync_first = ring_rst_n;
  end

  always @(negedge ring_clk) step();

  function automatic bit [63:0] retry_of(bit [63:0] request);
    return {request[63:62] + 2'd2, request[61:34], RING_RETRY, 32'h0};
  endfunction

  function automatic bit is_response(bit [63:0] data, clc_ring_access access);
    if (access == null) return 0;
    return data[63:62] == (access.write ? OP_WRITE_RESPONSE : OP_READ_RESPONSE)
        && data[61:54] == node_id && data[53:42] == access.address && data[41:34] == access.tag
        && data[33:32] != RING_RETRY;
  endfunction

  function automatic void drop(clc_ring_access access);
    if (access == null) return;
    if (access.finished()) return;
    access.dropped = 1;
    dropped_seen++;
  endfunction

  function automatic void complete(clc_ring_access access, bit [63:0] data);
    access.status = data[33:32];
    access.read_data = data[31:0];
    access.done = 1;
    responses_seen++;
    if (data[33:32] == 2'd3) bench_error($sformatf("ring: %s answered with status 3", access.describe()));
    if (!(data[33:32] == RING_OK && !access.write) && data[31:0] != 32'h0)
      bench_error($sformatf("ring: %s answered with data %08h where 0 is expected", access.describe(), data[31:0]));
    access.judge();
  endfunction

  // Check the slot of a flit captured two edges ago
  function automatic void evaluate(bit output_reset);
    bit out_valid;
    bit [63:0] out_data;
    bit mine;
    bit late;

    if (!slot_checked[1]) return;
    if ($isunknown(ring_out_valid) || (ring_out_valid === 1'b1 && $isunknown(ring_out_data))) begin
      bench_error("ring: ring_out unknown");
      return;
    end
    out_valid = ring_out_valid;
    out_data = ring_out_data;

    // Check slots that the ring reset drops
    if (output_reset || slot_dropped[1]) begin
      if (out_valid) bench_error($sformatf("ring: flit %016h leaves during the ring reset", out_data));
      drop(slot_access[1]);
      return;
    end

    mine = slot_valid[1] && !slot_data[1][63] && slot_data[1][61:54] == node_id;
    late = 0;
    if (open_access != null) late = slot_edge[1] - open_access.taken_edge >= 13;
    if (mine) begin
      if (open_access == null) begin
        if (out_valid) bench_error($sformatf("ring: request %016h not taken off the ring, out %016h", slot_data[1], out_data));
        open_access = slot_access[1];
        if (open_access != null) open_access.taken_edge = slot_edge[1];
      end else if (out_valid && is_response(out_data, open_access)) begin
        complete(open_access, out_data);
        open_access = slot_access[1];
        if (open_access != null) open_access.taken_edge = slot_edge[1];
      end else if (out_valid && out_data == retry_of(slot_data[1])) begin
        if (late) bench_error($sformatf("ring: %s not answered within 12 cycles", open_access.describe()));
        retries_seen++;
        if (slot_access[1] != null) begin
          slot_access[1].retries++;
          send_queue.push_front(slot_access[1]);
        end
      end else begin
        bench_error($sformatf("ring: request %016h gave %s %016h", slot_data[1], out_valid ? "flit" : "idle slot", out_data));
      end
    end else if (!slot_valid[1]) begin
      if (out_valid && is_response(out_data, open_access)) begin
        complete(open_access, out_data);
        open_access = null;
      end else if (out_valid) begin
        bench_error($sformatf("ring: unexpected flit %016h in an idle slot", out_data));
      end else if (late) begin
        bench_error($sformatf("ring: %s not answered within 12 cycles", open_access.describe()));
        open_access.taken_edge = slot_edge[1];
      end
    end else begin
      if (!out_valid || out_data != slot_data[1])
        bench_error($sformatf("ring: flit %016h left as %s %016h", slot_data[1], out_valid ? "flit" : "idle slot", out_data));
      else
        foreign_passed++;
    end
  endfunction

  // Make a flit for another node
  function automatic bit [63:0] foreign_flit();
    bit [63:0] data;
    data[63:32] = random.next();
    data[31:0] = random.next();
    if (!data[63] && data[61:54] == node_id) data[61:54] = node_id + 8'(1 + random.below(255));
    return data;
  endfunction

  function automatic void step();
    bit drive_valid;
    bit [63:0] drive_data;
    clc_ring_access access;

    // Check the outgoing slot
    if (armed) evaluate(!sync_second_before);

    // Drop the open request when the node enters reset
    if (!sync_second && open_access != null) begin
      drop(open_access);
      open_access = null;
    end
    sync_second_before = sync_second;

    // Choose the next incoming slot
    access = null;
    drive_valid = 0;
    drive_data[63:32] = random.next();
    drive_data[31:0] = random.next();
    if (armed && !hold_requests && send_queue.size() > 0 && random.chance(request_percent)) begin
      access = send_queue.pop_front();
      access.sent = 1;
      drive_valid = 1;
      drive_data = flit(access.write ? OP_WRITE : OP_READ, node_id, access.address, access.tag, RING_OK, access.data);
    end else if (armed && random.chance(foreign_percent)) begin
      drive_valid = 1;
      drive_data = foreign_flit();
    end
    ring_in_valid = drive_valid;
    ring_in_data = drive_data;

    slot_checked[1] = slot_checked[0];
    slot_valid[1] = slot_valid[0];
    slot_data[1] = slot_data[0];
    slot_access[1] = slot_access[0];
    slot_dropped[1] = slot_dropped[0];
    slot_edge[1] = slot_edge[0];
    slot_checked[0] = armed;
    slot_valid[0] = drive_valid;
    slot_data[0] = drive_data;
    slot_access[0] = access;
    slot_dropped[0] = !sync_second;
    slot_edge[0] = edge_count + 1;
  endfunction

  // Test helpers

  function automatic void seed(int unsigned value);
    random = new(value);
  endfunction

  function automatic clc_ring_access submit(bit write, bit [11:0] address, bit [31:0] data);
    clc_ring_access access;
    access = new(write, address, data);
    access.tag = next_tag;
    next_tag++;
    send_queue.push_back(access);
    return access;
  endfunction

  task automatic wait_for(clc_ring_access access, string where, int limit = 400);
    int waited;
    waited = 0;
    while (!access.finished() && waited < limit) begin
      @(negedge ring_clk);
      waited++;
    end
    report_unfinished(access, where);
  endtask

  function automatic void report_unfinished(clc_ring_access access, string where);
    if (!access.finished()) bench_error($sformatf("%s: no response to %s", where, access.describe()));
  endfunction

  // Wait for every access to finish
  task automatic wait_idle(string where, int limit = 4000);
    int waited;
    waited = 0;
    while (busy() && waited < limit) begin
      @(negedge ring_clk);
      waited++;
    end
    report_busy(where);
  endtask

  function automatic void report_busy(string where);
    if (busy()) bench_error($sformatf("%s: ring accesses still open, %0d waiting to be sent", where, send_queue.size()));
  endfunction

  function automatic bit busy();
    return send_queue.size() > 0 || open_access != null
        || slot_access[0] != null || slot_access[1] != null;
  endfunction

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

endmodule
