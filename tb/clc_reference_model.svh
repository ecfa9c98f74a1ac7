// VOQ table and register reference model
class clc_reference_model;

  int        balance[VOQS];
  bit [1:0]  state[VOQS];

  bit [7:0]  device_id;
  bit        pipeline_id;
  bit [3:0]  plane_enable;
  bit [3:0]  congestion_weight;
  bit [12:0] class_ceiling[8];

  bit [31:0] grants_passed;
  bit [31:0] grants_refused;
  bit [31:0] status_applied;
  bit [31:0] status_malformed;
  bit [31:0] saturations_high;
  bit [31:0] saturations_low;
  bit [31:0] credits_sent[PLANES];

  int             message_index;
  credit_expect_t produced[$];

  function new();
    message_index = 0;
    reset();
  endfunction

  // Return to the reset state
  function void reset();
    device_id = 8'h00;
    pipeline_id = 1'b0;
    plane_enable = 4'hF;
    congestion_weight = 4'd4;
    foreach (class_ceiling[c]) class_ceiling[c] = 13'h1FFF;
    grants_passed = 0;
    grants_refused = 0;
    status_applied = 0;
    status_malformed = 0;
    saturations_high = 0;
    saturations_low = 0;
    foreach (credits_sent[p]) credits_sent[p] = 0;
    produced.delete();
    clear_table();
  endfunction

  function void clear_table();
    foreach (balance[v]) begin
      balance[v] = 0;
      state[v] = STATE_ON;
    end
  endfunction

  static function bit malformed(bit [31:0] word);
    if (^word) return 1;
    if (word[5:2] != 4'd0) return 1;
    if (word[1] && word[19:18] == 2'd3) return 1;
    if (!word[1] && word[19:18] != 2'd0) return 1;
    return 0;
  endfunction

  function void apply_status(bit [31:0] word);
    bit [11:0] voq;
    int next_balance;
    if (malformed(word)) begin
      status_malformed++;
      return;
    end
    voq = word[31:20];
    next_balance = balance[voq] - int'($signed(word[17:6]));
    if (next_balance > BALANCE_MAX) begin
      next_balance = BALANCE_MAX;
      saturations_high++;
    end
    if (next_balance < BALANCE_MIN) begin
      next_balance = BALANCE_MIN;
      saturations_low++;
    end
    balance[voq] = next_balance;
    if (word[1]) state[voq] = word[19:18];
    status_applied++;
  endfunction

  function bit grant_passes(bit [31:0] word);
    bit [11:0] voq;
    voq = word[31:20];
    return state[voq] != STATE_OFF && balance[voq] + int'(word[19:8]) <= int'(class_ceiling[voq[2:0]]);
  endfunction

  function void apply_grant(bit [31:0] word, longint accept_edge);
    credit_expect_t message;
    bit [11:0] voq;
    voq = word[31:20];
    if (!grant_passes(word)) begin
      grants_refused++;
      return;
    end
    balance[voq] += int'(word[19:8]);
    message.voq = voq;
    message.amount = word[19:8];
    message.tag = word[7:0];
    message.balance = balance[voq];
    message.state = state[voq];
    message.index = message_index++;
    message.accept_edge = accept_edge;
    produced.push_back(message);
    grants_passed++;
  endfunction

  // Apply one row in lane order
  function void apply_row(bit [LANES-1:0] valid, bit [31:0] data[LANES], longint accept_edge);
    for (int lane = 0; lane < LANES; lane++) begin
      if (!valid[lane]) continue;
      if (lane == LANE_STATUS0 || lane == LANE_STATUS1) apply_status(data[lane]);
      else apply_grant(data[lane], accept_edge);
    end
  endfunction

  // Plane selection

  static function bit plane_closed(bit [3:0] level);
    return level == LEVEL_CLOSED;
  endfunction

  static function bit plane_eligible(bit enable, bit [3:0] level, int depth);
    return enable && !plane_closed(level) && depth < PLANE_PLACES;
  endfunction

  // Pick the eligible plane of lowest cost, the lower number on a tie, or -1
  static function int cheapest_plane(bit [3:0] levels[PLANES], int weight, bit [3:0] enable, int depth[PLANES],
                                     int skip = -1);
    int best;
    int best_cost;
    best = -1;
    best_cost = 0;
    for (int p = 0; p < PLANES; p++) begin
      int cost;
      if (p == skip || !plane_eligible(enable[p], levels[p], depth[p])) continue;
      cost = depth[p] + int'(levels[p]) * weight;
      if (best < 0 || cost < best_cost) begin
        best = p;
        best_cost = cost;
      end
    end
    return best;
  endfunction

  // Registers

  static function bit register_exists(bit [11:0] address);
    return address <= REG_BLOCK_STATUS
        || (address >= REG_CLASS_CEILING0 && address <= REG_CLASS_CEILING0 + 7)
        || (address >= REG_GRANTS_PASSED && address <= REG_DISPATCH_HOLDS)
        || (address >= REG_CREDITS_SENT0 && address <= REG_CREDITS_SENT0 + 3);
  endfunction

  static function bit register_writable(bit [11:0] address);
    return address <= REG_CONGESTION_WEIGHT
        || (address >= REG_CLASS_CEILING0 && address <= REG_CLASS_CEILING0 + 7);
  endfunction

  static function bit [31:0] register_mask(bit [11:0] address);
    case (address)
      REG_DEVICE_ID: return 32'hFF;
      REG_PIPELINE_ID: return 32'h1;
      REG_PLANE_ENABLE: return 32'hF;
      REG_CONGESTION_WEIGHT: return 32'hF;
      REG_BLOCK_STATUS: return 32'h7;
      default: begin
        if (address >= REG_CLASS_CEILING0 && address <= REG_CLASS_CEILING0 + 7) return 32'h1FFF;
        return 32'hFFFF_FFFF;
      end
    endcase
  endfunction

  // Predict a register of a quiet block; DISPATCH_HOLDS is not predicted
  function bit [31:0] register_value(bit [11:0] address);
    case (address)
      REG_DEVICE_ID: return 32'(device_id);
      REG_PIPELINE_ID: return 32'(pipeline_id);
      REG_PLANE_ENABLE: return 32'(plane_enable);
      REG_CONGESTION_WEIGHT: return 32'(congestion_weight);
      REG_BLOCK_STATUS: return 32'h4;
      REG_GRANTS_PASSED: return grants_passed;
      REG_GRANTS_REFUSED: return grants_refused;
      REG_STATUS_APPLIED: return status_applied;
      REG_STATUS_MALFORMED: return status_malformed;
      REG_SATURATIONS_HIGH: return saturations_high;
      REG_SATURATIONS_LOW: return saturations_low;
      default: begin
        if (address >= REG_CLASS_CEILING0 && address <= REG_CLASS_CEILING0 + 7)
          return 32'(class_ceiling[3'(address - REG_CLASS_CEILING0)]);
        if (address >= REG_CREDITS_SENT0 && address <= REG_CREDITS_SENT0 + 3)
          return credits_sent[2'(address - REG_CREDITS_SENT0)];
        return 32'h0;
      end
    endcase
  endfunction

  function void register_write(bit [11:0] address, bit [31:0] data);
    if (!register_writable(address)) return;
    case (address)
      REG_DEVICE_ID: device_id = data[7:0];
      REG_PIPELINE_ID: pipeline_id = data[0];
      REG_PLANE_ENABLE: plane_enable = data[3:0];
      REG_CONGESTION_WEIGHT: congestion_weight = data[3:0];
      default: class_ceiling[3'(address - REG_CLASS_CEILING0)] = data[12:0];
    endcase
  endfunction

endclass
