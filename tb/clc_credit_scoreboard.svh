// Credit message scoreboard
class clc_credit_scoreboard;

  credit_expect_t pending[VOQS][$];
  int             outstanding;
  bit [4:0]       next_sequence[PLANES];
  int             received[PLANES];
  int             last_index[PLANES][VOQS];
  credit_expect_t last_match;

  // Planes closed by their registered level, by the edge that registered it
  bit [PLANES-1:0] closed_at[longint];
  longint          given_floor[PLANES];

  function new();
    reset();
  endfunction

  // Drop all and restart sequences
  function void reset();
    foreach (pending[v]) pending[v].delete();
    outstanding = 0;
    foreach (given_floor[p]) given_floor[p] = 0;
    foreach (next_sequence[p]) begin
      next_sequence[p] = 0;
      received[p] = 0;
      for (int v = 0; v < VOQS; v++) last_index[p][v] = -1;
    end
  endfunction

  function void add(credit_expect_t message);
    pending[message.voq].push_back(message);
    outstanding++;
  endfunction

  // Match one message, returning its faults
  function string check(int plane, bit [63:0] data, bit [7:0] device_id, bit pipeline_id);
    bit [11:0] voq;
    int found;
    string problem;
    voq = data[63:52];
    problem = "";
    received[plane]++;

    // Check plane and sequence
    if (int'(data[6:5]) != plane)
      problem = {problem, $sformatf(" plane field %0d;", data[6:5])};
    if (data[4:0] != next_sequence[plane])
      problem = {problem, $sformatf(" sequence %0d, expected %0d;", data[4:0], next_sequence[plane])};
    next_sequence[plane] = data[4:0] + 5'd1;
    if (data[15:8] != device_id || data[7] != pipeline_id)
      problem = {problem, $sformatf(" device %02h pipeline %0d, expected %02h %0d;",
                                    data[15:8], data[7], device_id, pipeline_id)};

    // Find the oldest match
    found = -1;
    for (int i = 0; i < pending[voq].size(); i++) begin
      if (pending[voq][i].amount == data[51:40] && pending[voq][i].tag == data[39:32]
          && pending[voq][i].balance == int'($signed(data[31:18])) && pending[voq][i].state == data[17:16]) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      problem = {problem, " no such grant is outstanding;"};
      if (pending[voq].size() > 0)
        problem = {problem, $sformatf(" oldest for this VOQ: amount %0d tag %02h balance %0d state %0d;",
                                      pending[voq][0].amount, pending[voq][0].tag,
                                      pending[voq][0].balance, pending[voq][0].state)};
      return problem;
    end

    // Check order within the plane
    last_match = pending[voq][found];
    if (last_match.index < last_index[plane][voq])
      problem = {problem, " overtakes an older message of its VOQ on this plane;"};
    last_index[plane][voq] = last_match.index;
    pending[voq].delete(found);
    outstanding--;
    return problem;
  endfunction

  // Keep the levels that each edge registers for the next cycle
  function void record_levels(longint edge_number, bit [3:0] levels[PLANES]);
    bit [PLANES-1:0] closed;
    for (int p = 0; p < PLANES; p++) closed[p] = clc_reference_model::plane_closed(levels[p]);
    if (closed != '0) closed_at[edge_number] = closed;
  endfunction

  function bit closed_in(longint edge_number, int plane);
    return closed_at.exists(edge_number) && closed_at[edge_number][plane];
  endfunction

  // Find a selection cycle for the last matched message in which its plane
  // was open. Selection cycles of one plane rise with its messages, so the
  // earliest open one found also bounds the next message from below.
  function string check_given(int plane, longint visible_edge);
    longint first;
    longint last;
    first = last_match.accept_edge + longint'(SELECT_DELAY);
    if (given_floor[plane] > first) first = given_floor[plane];
    last = visible_edge - longint'(QUEUE_DELAY);
    for (longint e = first; e <= last; e++) begin
      if (!closed_in(e, plane)) begin
        given_floor[plane] = e + 1;
        return "";
      end
    end
    return $sformatf(" given its plane in no cycle with the plane open (selection cycles from edge %0d to %0d);",
                     first, last);
  endfunction

  function string describe(bit [63:0] data);
    return $sformatf("voq %03h amount %0d tag %02h balance %0d state %0d device %02h pipeline %0d plane %0d sequence %0d",
                     data[63:52], data[51:40], data[39:32], $signed(data[31:18]), data[17:16],
                     data[15:8], data[7], data[6:5], data[4:0]);
  endfunction

  // List missing messages
  function void report_missing(int limit);
    int shown;
    shown = 0;
    foreach (pending[v]) begin
      for (int i = 0; i < pending[v].size(); i++) begin
        if (shown < limit)
          $display("  missing: voq %03h amount %0d tag %02h balance %0d state %0d accepted at edge %0d",
                   pending[v][i].voq, pending[v][i].amount, pending[v][i].tag, pending[v][i].balance,
                   pending[v][i].state, pending[v][i].accept_edge);
        shown++;
      end
    end
  endfunction

endclass
