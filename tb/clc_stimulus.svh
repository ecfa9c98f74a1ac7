// Request builder and the queues of requests waiting to be offered
class clc_stimulus;

  clc_random random;
  bit [7:0]  next_tag;
  bit [31:0] lane_queue[LANES][$];
  row_t      row_queue[$];

  function new(int unsigned seed);
    random = new(seed);
    next_tag = 8'h00;
  endfunction

  function bit [7:0] tag();
    next_tag++;
    return next_tag;
  endfunction

  function bit [31:0] grant(bit [11:0] voq, int amount);
    return grant_word(voq, 12'(amount), tag());
  endfunction

  function bit [31:0] status(bit [11:0] voq, int consumed, bit set_state = 0, bit [1:0] state = STATE_OFF);
    return status_word(voq, consumed, set_state, state);
  endfunction

  function bit [11:0] voq();
    return 12'(random.below(VOQS));
  endfunction

  function bit [31:0] random_grant(bit [11:0] voq, int max_amount);
    return grant(voq, random.range(0, max_amount));
  endfunction

  // Make a random well-formed status
  function bit [31:0] random_status(bit [11:0] voq, int low, int high, int set_percent, int off_percent);
    bit set_state;
    bit [1:0] state;
    set_state = random.chance(set_percent);
    state = STATE_ON;
    if (set_state) begin
      if (random.chance(off_percent)) state = STATE_OFF;
      else if (random.chance(30)) state = STATE_BACKLOG;
    end
    return status(voq, random.range(low, high), set_state, state);
  endfunction

  function void push(int lane, bit [31:0] word);
    lane_queue[lane].push_back(word);
  endfunction

  function void push_row(bit [LANES-1:0] valid, bit [31:0] status0, bit [31:0] status1,
                         bit [31:0] grant0, bit [31:0] grant1);
    row_t row;
    row.valid = valid;
    row.data[LANE_STATUS0] = status0;
    row.data[LANE_STATUS1] = status1;
    row.data[LANE_GRANT0] = grant0;
    row.data[LANE_GRANT1] = grant1;
    row_queue.push_back(row);
  endfunction

  // Send one request as a row
  function void send_grant(bit [11:0] voq, int amount, int lane = LANE_GRANT0);
    bit [LANES-1:0] valid;
    bit [31:0] word;
    valid = '0;
    valid[lane] = 1'b1;
    word = grant(voq, amount);
    push_row(valid, 32'h0, 32'h0, word, word);
  endfunction

  function void send_status(bit [11:0] voq, int consumed, bit set_state = 0, bit [1:0] state = STATE_OFF,
                            int lane = LANE_STATUS0);
    bit [LANES-1:0] valid;
    bit [31:0] word;
    valid = '0;
    valid[lane] = 1'b1;
    word = status(voq, consumed, set_state, state);
    push_row(valid, word, word, 32'h0, 32'h0);
  endfunction

  // Refill every lane with random requests
  function void top_up(int depth, int bank = -1);
    bit [11:0] target;
    for (int lane = 0; lane < LANES; lane++) begin
      while (lane_queue[lane].size() < depth) begin
        target = voq();
        if (bank >= 0) target = voq_in_bank(target, bank);
        if (lane == LANE_STATUS0 || lane == LANE_STATUS1)
          push(lane, random_status(target, 0, 32, 10, 5));
        else
          push(lane, grant(target, random.range(1, 32)));
      end
    end
  endfunction

  // Refill every lane with uniformly random requests whose status never
  // turns a VOQ off, so that every grant can pass
  function void top_up_open(int depth);
    bit [11:0] target;
    for (int lane = 0; lane < LANES; lane++) begin
      while (lane_queue[lane].size() < depth) begin
        target = voq();
        if (lane == LANE_STATUS0 || lane == LANE_STATUS1)
          push(lane, random_status(target, 0, 32, 10, 0));
        else
          push(lane, grant(target, random.range(1, 32)));
      end
    end
  endfunction

  // Push a row with two grants. Give grant1 its tag before grant0, which
  // keeps the tags that every seed has always produced.
  function void push_grant_row(bit [LANES-1:0] valid, bit [31:0] status0, bit [31:0] status1,
                               bit [11:0] voq0, int amount0, bit [11:0] voq1, int amount1);
    bit [31:0] grant0;
    bit [31:0] grant1;
    grant1 = grant(voq1, amount1);
    grant0 = grant(voq0, amount0);
    push_row(valid, status0, status1, grant0, grant1);
  endfunction

  // Fill one bank to hold dispatch. Each row is drawn from grant1 back to
  // status0, the order that keeps every seed's stimulus.
  function void flood_bank(int bank, int rows);
    bit [31:0] status0;
    bit [31:0] status1;
    bit [31:0] grant0;
    bit [31:0] grant1;
    for (int i = 0; i < rows; i++) begin
      grant1 = random_grant(voq_in_bank(voq(), bank), 10);
      grant0 = random_grant(voq_in_bank(voq(), bank), 10);
      status1 = random_status(voq_in_bank(voq(), bank), 0, 10, 0, 0);
      status0 = random_status(voq_in_bank(voq(), bank), 0, 10, 0, 0);
      push_row(4'hF, status0, status1, grant0, grant1);
    end
  endfunction

  function void clear_lanes();
    for (int lane = 0; lane < LANES; lane++) lane_queue[lane].delete();
  endfunction

  function int queued();
    int total;
    total = row_queue.size();
    for (int lane = 0; lane < LANES; lane++) total += lane_queue[lane].size();
    return total;
  endfunction

endclass
