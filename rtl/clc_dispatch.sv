// Request dispatch to the banks
module clc_dispatch
  import clc_pkg::*;
#(
  parameter int CONFLICT_DEPTH = 8
) (
  input  logic             clk,
  input  logic             reset,

  // oldest accepted row, in lane order status0, status1, grant0, grant1
  input  logic             head_valid,
  input  logic [3:0]       head_lane_valid,
  input  logic [3:0][31:0] head_lane_data,
  output logic             take,

  input  logic [7:0][12:0] class_ceiling,

  // crossbar lane registers
  output logic [3:0]       lane_valid,
  output logic [3:0][2:0]  lane_bank,
  output logic [1:0][STATUS_FIELDS-1:0] lane_status,
  output logic [1:0][GRANT_FIELDS-1:0]  lane_grant,

  // one credit from each bank per issued request
  input  logic [7:0]       credit_return,

  // messages that wait for a plane, grants that wait for a return place
  input  logic             collector_backlog,
  input  logic [7:0]       place_wait,
  input  logic             planes_open,
  output logic             drain_hold,

  // table clear
  input  logic             clear_request,
  output logic             clear_active,
  output logic [6:0]       clear_row,

  // events
  output logic [1:0]       status_malformed,
  output logic             dispatch_hold,

  output logic             idle
);

  localparam int CREDIT_BITS = $clog2(CONFLICT_DEPTH + 1);

  logic [3:0]                  offered;
  logic [3:0]                  malformed;
  logic [3:0]                  sent;
  logic [3:0][2:0]             bank;
  logic [3:0][43:0]            request;
  logic [7:0][2:0]             needed;
  logic [7:0][2:0]             used;
  logic [7:0]                  room;
  logic [7:0]                  credit_arrived;
  logic [7:0][CREDIT_BITS-1:0] credits;
  logic                        credits_home;

  // Decode each lane
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [31:0] data;
      logic [9:0]  word;
      data = head_lane_data[lane];
      word = data[31:22];
      offered[lane] = head_valid & head_lane_valid[lane];
      bank[lane]    = word[2:0] ^ word[5:3] ^ word[8:6];

      // grant: amount, tag, and the highest balance at which it passes
      if (lane >= 2) begin
        logic [12:0] ceiling;
        ceiling = class_ceiling[data[22:20]];
        malformed[lane] = 1'b0;
        request[lane]   = {1'b1, word[9:3], data[21:20], data[19:8], data[7:0],
                           {1'b0, ceiling} - {2'b00, data[19:8]}};
      end else begin
        // status: parity, reserved bits and state code
        malformed[lane] = (^data) | (|data[5:2])
                        | (data[1] & (data[19:18] == 2'd3))
                        | (~data[1] & (data[19:18] != 2'd0));
        request[lane]   = {1'b0, word[9:3], data[21:20], data[17:6],
                           5'd0, data[1], data[19:18], 14'd0};
      end
    end
  end

  assign sent = offered & ~malformed;

  // Count the requests of this row for each bank. A malformed status is held
  // against the credits too, which keeps its check out of the hold decision.
  always_comb begin
    for (int target = 0; target < 8; target++) begin
      needed[target] = 3'd0;
      used[target]   = 3'd0;
      for (int lane = 0; lane < 4; lane++) begin
        if (bank[lane] == 3'(target)) begin
          needed[target] = needed[target] + 3'(offered[lane]);
          used[target]   = used[target] + 3'(sent[lane]);
        end
      end
      room[target] = CREDIT_BITS'(needed[target]) <= credits[target];
    end
  end

  // Move the whole row or hold it
  assign take = head_valid & (&room) & ~clear_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= sent & {4{take}};
    end
  end

  always_ff @(posedge clk) begin
    lane_bank <= bank;
    for (int lane = 0; lane < 2; lane++) begin
      lane_status[lane] <= {request[lane][42:22], request[lane][16:14]};
      lane_grant[lane]  <= request[lane + 2][42:0];
    end
  end

  // Keep one credit per free entry of each bank queue
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_arrived <= '0;
    end else begin
      credit_arrived <= credit_return;
    end
  end

  always_ff @(posedge clk) begin
    for (int target = 0; target < 8; target++) begin
      if (reset) begin
        credits[target] <= CREDIT_BITS'(CONFLICT_DEPTH);
      end else if (take) begin
        credits[target] <= credits[target] - CREDIT_BITS'(used[target])
                         + CREDIT_BITS'(credit_arrived[target]);
      end else begin
        credits[target] <= credits[target] + CREDIT_BITS'(credit_arrived[target]);
      end
    end
  end

  // Close the ports while messages wait for planes or grants wait for
  // return places, and keep them closed until every bank queue has
  // emptied. A bank fed at every edge can never work off a backlog of its
  // own, so later grants would stay late. With no eligible plane the hold
  // lets go, so that status messages still pass.
  always_comb begin
    credits_home = 1'b1;
    for (int target = 0; target < 8; target++) begin
      credits_home = credits_home & (credits[target] == CREDIT_BITS'(CONFLICT_DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_hold <= 1'b0;
    end else begin
      drain_hold <= collector_backlog | (planes_open & ((|place_wait) | (drain_hold & ~credits_home)));
    end
  end

  // Clear the table after reset and on request, one row of every bank per cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_active <= 1'b1;
      clear_row    <= 7'd0;
    end else if (clear_request) begin
      clear_active <= 1'b1;
      clear_row    <= 7'd0;
    end else if (clear_active) begin
      clear_active <= clear_row != 7'd127;
      clear_row    <= clear_row + 7'd1;
    end
  end

  // Count malformed status and holds
  always_ff @(posedge clk) begin
    if (reset) begin
      status_malformed <= '0;
      dispatch_hold    <= 1'b0;
    end else begin
      status_malformed <= offered[1:0] & malformed[1:0] & {2{take}};
      dispatch_hold    <= head_valid & ~take;
    end
  end

  assign idle = ~|lane_valid;

endmodule
