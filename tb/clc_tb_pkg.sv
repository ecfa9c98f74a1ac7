// Testbench types and field helpers
package clc_tb_pkg;

  localparam int VOQS = 4096;
  localparam int BANKS = 8;
  localparam int PLANES = 4;
  localparam int PLANE_PLACES = 67;
  localparam int RETURN_PLACES = 6;
  localparam int BALANCE_MAX = 8191;
  localparam int BALANCE_MIN = -8192;
  localparam int LANES = 4;
  localparam bit [3:0] LEVEL_CLOSED = 4'd15;

  // Edges from the accepting edge to the one that starts the selection
  // cycle, and from there to credit valid on an empty plane queue
  localparam int SELECT_DELAY = 5;
  localparam int QUEUE_DELAY = 3;

  // Lanes in order of application
  localparam int LANE_STATUS0 = 0;
  localparam int LANE_STATUS1 = 1;
  localparam int LANE_GRANT0 = 2;
  localparam int LANE_GRANT1 = 3;

  localparam bit [1:0] STATE_OFF = 2'd0;
  localparam bit [1:0] STATE_ON = 2'd1;
  localparam bit [1:0] STATE_BACKLOG = 2'd2;

  // Register numbers
  localparam bit [11:0] REG_DEVICE_ID = 12'h000;
  localparam bit [11:0] REG_PIPELINE_ID = 12'h001;
  localparam bit [11:0] REG_PLANE_ENABLE = 12'h002;
  localparam bit [11:0] REG_CONGESTION_WEIGHT = 12'h003;
  localparam bit [11:0] REG_BLOCK_STATUS = 12'h004;
  localparam bit [11:0] REG_CLASS_CEILING0 = 12'h010;
  localparam bit [11:0] REG_GRANTS_PASSED = 12'h020;
  localparam bit [11:0] REG_GRANTS_REFUSED = 12'h021;
  localparam bit [11:0] REG_STATUS_APPLIED = 12'h022;
  localparam bit [11:0] REG_STATUS_MALFORMED = 12'h023;
  localparam bit [11:0] REG_SATURATIONS_HIGH = 12'h024;
  localparam bit [11:0] REG_SATURATIONS_LOW = 12'h025;
  localparam bit [11:0] REG_DISPATCH_HOLDS = 12'h026;
  localparam bit [11:0] REG_CREDITS_SENT0 = 12'h028;

  // Ring flit fields
  localparam bit [1:0] OP_READ = 2'd0;
  localparam bit [1:0] OP_WRITE = 2'd1;
  localparam bit [1:0] OP_READ_RESPONSE = 2'd2;
  localparam bit [1:0] OP_WRITE_RESPONSE = 2'd3;
  localparam bit [1:0] RING_OK = 2'd0;
  localparam bit [1:0] RING_ERROR = 2'd1;
  localparam bit [1:0] RING_RETRY = 2'd2;

  // Test access port
  localparam bit [3:0] IR_IDCODE = 4'h1;
  localparam bit [3:0] IR_MBIST_CONTROL = 4'h8;
  localparam bit [3:0] IR_MBIST_STATUS = 4'h9;
  localparam bit [3:0] IR_BYPASS = 4'hF;
  localparam bit [31:0] IDCODE_VALUE = 32'h0574_3001;

  // Expected credit message
  typedef struct {
    bit [11:0] voq;
    bit [11:0] amount;
    bit [7:0]  tag;
    int        balance;
    bit [1:0]  state;
    int        index;
    longint    accept_edge;
  } credit_expect_t;

  // Credit message as it left
  typedef struct {
    bit [11:0] voq;
    bit [7:0]  tag;
    int        plane;
    longint    accept_edge;
    longint    visible_edge;
  } credit_seen_t;

  // Congestion level to show on a plane's pins at an edge
  typedef struct {
    longint    edge_number;
    int        plane;
    bit [3:0]  level;
  } level_change_t;

  // Requests of one accepting edge
  typedef struct {
    bit [LANES-1:0] valid;
    bit [31:0]      data[LANES];
  } row_t;

  // Pack a grant
  function automatic bit [31:0] grant_word(bit [11:0] voq, bit [11:0] amount, bit [7:0] tag);
    return {voq, amount, tag};
  endfunction

  // Pack a status with even parity
  function automatic bit [31:0] status_word(bit [11:0] voq, int consumed, bit set_state, bit [1:0] state);
    bit [31:0] word;
    bit [11:0] consumed_bits;
    consumed_bits = 12'(consumed);
    word = {voq, set_state ? state : 2'd0, consumed_bits, 4'd0, set_state, 1'b0};
    word[0] = ^word[31:1];
    return word;
  endfunction

  // Fix the parity bit
  function automatic bit [31:0] with_parity(bit [31:0] word);
    word[0] = ^word[31:1];
    return word;
  endfunction

  function automatic bit [9:0] word_of(bit [11:0] voq);
    return voq[11:2];
  endfunction

  function automatic int bank_of(bit [11:0] voq);
    bit [9:0] word;
    word = voq[11:2];
    return int'(3'(word[2:0] ^ word[5:3] ^ word[8:6]));
  endfunction

  function automatic int row_of(bit [11:0] voq);
    bit [9:0] word;
    word = voq[11:2];
    return int'(word[9:3]);
  endfunction

  // Move a VOQ into a bank, keeping its class and its lane in the word
  function automatic bit [11:0] voq_in_bank(bit [11:0] voq, int bank);
    bit [9:0] word;
    word = voq[11:2];
    word[5:3] = 3'(bank) ^ word[2:0] ^ word[8:6];
    return {word, voq[1:0]};
  endfunction

  function automatic bit [63:0] flit(bit [1:0] op, bit [7:0] node, bit [11:0] address, bit [7:0] tag,
                                     bit [1:0] status, bit [31:0] data);
    return {op, node, address, tag, status, data};
  endfunction

  // Count and print errors
  int bench_errors = 0;

  function automatic void bench_error(string text);
    bench_errors++;
    if (bench_errors <= 40) $display("%0.1f ns ERROR %s", $realtime / 1.0ns, text);
    if (bench_errors == 40) $display("further errors are counted but not printed");
  endfunction

  `include "clc_random.svh"
  `include "clc_stimulus.svh"
  `include "clc_reference_model.svh"
  `include "clc_credit_scoreboard.svh"
  `include "clc_ring_access.svh"

endpackage
