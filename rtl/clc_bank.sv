// VOQ table bank
module clc_bank
  import clc_pkg::*;
#(
  parameter int BANK = 0,
  parameter int CONFLICT_DEPTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             clock_force,

  // crossbar lanes, in lane order status0, status1, grant0, grant1
  input  logic [3:0]       lane_valid,
  input  logic [3:0][2:0]  lane_bank,
  input  logic [1:0][STATUS_FIELDS-1:0] lane_status,
  input  logic [1:0][GRANT_FIELDS-1:0]  lane_grant,

  // table clear
  input  logic             clear_valid,
  input  logic [6:0]       clear_row,

  // one credit back to dispatch for each issued request
  output logic             credit_return,

  // return bus and its buffer places at the collector
  output logic             message_valid,
  output logic [47:0]      message,
  input  logic             message_credit,

  // a grant waits for a return place
  output logic             place_wait,

  // events
  output logic             grant_passed,
  output logic             grant_refused,
  output logic             status_applied,
  output logic             saturation_high,
  output logic             saturation_low,

  input  mbist_port_t      mbist_port,
  output logic             mbist_fail,
  output logic             idle
);

  // request fields
  localparam int REQUEST_GRANT = 43;
  localparam int REQUEST_ROW = 36;
  localparam int REQUEST_LANE = 34;
  localparam int REQUEST_AMOUNT = 22;
  localparam int REQUEST_TAG = 14;
  localparam int REQUEST_SET_STATE = 16;
  localparam int REQUEST_STATE = 14;
  localparam int REQUEST_LIMIT = 0;

  localparam logic [1:0] STATE_OFF = 2'd0;
  localparam logic [1:0] STATE_ON = 2'd1;
  localparam logic [63:0] CLEAR_WORD = {4{14'd0, STATE_ON}};

  logic             bank_clk;
  logic             clock_enable;
  logic             busy;
  logic [3:0]       lane_match;
  logic [3:0]       slot_enable;
  logic [3:0]       slot_clk;

  logic [3:0]       slot_valid;
  logic [1:0][STATUS_FIELDS-1:0] slot_status;
  logic [1:0][GRANT_FIELDS-1:0]  slot_grant;
  logic [3:0][43:0] slot_request;
  logic             clear_write;
  logic [6:0]       clear_write_row;

  logic             head_valid;
  logic [43:0]      head;
  logic             queue_empty;
  logic             head_grant;
  logic [6:0]       head_row;
  logic             issue;
  logic [2:0]       message_places;
  logic             message_credit_arrived;
  logic             refund;
  logic             update_enable;
  logic             update_clk;

  logic             update_valid;
  logic             update_grant;
  logic [6:0]       update_row;
  logic [1:0]       update_lane;
  logic [11:0]      update_amount;
  logic [7:0]       update_tag;
  logic             update_set_state;
  logic [1:0]       update_state;
  logic [13:0]      update_limit;
  logic [14:0]      update_delta;
  logic             update_forward;

  logic             write_enable;
  logic [6:0]       write_row;
  logic [63:0]      write_word;
  logic [63:0]      forward_word;
  logic             forward_clk;
  logic [63:0]      read_word;

  logic [63:0]      word;
  logic [15:0]      entry;
  logic [13:0]      balance;
  logic [1:0]       state;
  logic [14:0]      sum;
  logic             pass;
  logic             clip_high;
  logic             clip_low;
  logic [13:0]      new_balance;
  logic [1:0]       new_state;
  logic [63:0]      merged_word;
  logic [2:0]       word_low;
  logic             message_enable;
  logic             message_clk;

  // Gate the bank clock, SRAM included
  assign busy = |slot_valid | ~queue_empty | update_valid | clear_write | refund
              | message_credit_arrived | credit_return | message_valid
              | grant_passed | grant_refused | status_applied
              | saturation_high | saturation_low;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      lane_match[slot] = lane_valid[slot] & (lane_bank[slot] == 3'(BANK));
    end
  end

  // The sticky fail bit in the SRAM wrapper can be cleared while MBIST is
  // idle, so the clear also opens the gate.
  assign clock_enable = clock_force | mbist_port.clear | busy | (|lane_match)
                      | clear_valid | message_credit;

  clc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // Capture the crossbar lanes and the clear row
  always_ff @(posedge bank_clk) begin
    if (reset) begin
      slot_valid  <= '0;
      clear_write <= 1'b0;
    end else begin
      slot_valid  <= lane_match;
      clear_write <= clear_valid;
    end
  end

  always_ff @(posedge bank_clk) begin
    clear_write_row <= clear_row;
  end

  // Gate each lane slot from the ungated clock. A slot loads its lane only
  // when the lane is for this bank, and its fields are read only while its
  // valid bit is set, which the same edge loads.
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    assign slot_enable[slot] = clock_force | lane_match[slot];

    clc_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_enable[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[slot])
    );

    if (slot < 2) begin : g_status
      always_ff @(posedge slot_clk[slot]) begin
        slot_status[slot] <= lane_status[slot];
      end
    end else begin : g_grant
      always_ff @(posedge slot_clk[slot]) begin
        slot_grant[slot - 2] <= lane_grant[slot - 2];
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      slot_request[slot]     = status_request(slot_status[slot]);
      slot_request[slot + 2] = grant_request(slot_grant[slot]);
    end
  end

  // Issue the oldest request
  clc_conflict_queue #(
    .DEPTH (CONFLICT_DEPTH),
    .WIDTH (44)
  ) u_queue (
    .clk         (clk),
    .bank_clk    (bank_clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .clock_force (clock_force),
    .write_valid (slot_valid),
    .write_data  (slot_request),
    .read        (issue),
    .head_valid  (head_valid),
    .head_data   (head),
    .empty       (queue_empty)
  );

  assign head_grant = head[REQUEST_GRANT];
  assign head_row   = head[REQUEST_ROW +: 7];

  // A grant waits for a place in the return buffer, so that the collector
  // never has to refuse a message.
  assign issue = head_valid & (~head_grant | (message_places != 3'd0));

  always_ff @(posedge bank_clk) begin
    if (reset) begin
      update_valid           <= 1'b0;
      credit_return          <= 1'b0;
      message_credit_arrived <= 1'b0;
      message_places         <= 3'(RETURN_PLACES);
    end else begin
      update_valid           <= issue;
      credit_return          <= issue;
      message_credit_arrived <= message_credit;
      message_places         <= message_places
                              - 3'(issue & head_grant)
                              + 3'(refund)
                              + 3'(message_credit_arrived);
    end
  end

  // Flag a grant held for want of a place. The flop is on the ungated clock
  // so that it clears when the bank goes idle.
  always_ff @(posedge clk) begin
    if (reset) begin
      place_wait <= 1'b0;
    end else begin
      place_wait <= head_valid & head_grant & (message_places == 3'd0);
    end
  end

  // Forward when the update ahead writes the row being read. The update
  // fields are read only while update_valid is set, so their gate opens on
  // any head and not on the issue choice.
  assign update_enable = clock_force | head_valid;

  clc_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (update_enable),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_grant     <= head_grant;
    update_row       <= head_row;
    update_lane      <= head[REQUEST_LANE +: 2];
    update_amount    <= head[REQUEST_AMOUNT +: 12];
    update_tag       <= head[REQUEST_TAG +: 8];
    update_set_state <= head[REQUEST_SET_STATE];
    update_state     <= head[REQUEST_STATE +: 2];
    update_limit     <= head[REQUEST_LIMIT +: 14];
    update_forward   <= write_enable & (write_row == head_row);
    if (head_grant) begin
      update_delta <= {3'b000, head[REQUEST_AMOUNT +: 12]};
    end else begin
      update_delta <= -{{3{head[REQUEST_AMOUNT + 11]}}, head[REQUEST_AMOUNT +: 12]};
    end
  end

  // Read and write the table
  assign write_enable = update_valid | clear_write;
  assign write_row    = clear_write ? clear_write_row : update_row;
  assign write_word   = clear_write ? CLEAR_WORD : merged_word;

  clc_sram_128x64 u_sram (
    .clk           (bank_clk),
    .read_enable   (issue),
    .read_address  (head_row),
    .read_data     (read_word),
    .write_enable  (write_enable),
    .write_address (write_row),
    .write_data    (write_word),
    .mbist         (mbist_port),
    .mbist_fail    (mbist_fail)
  );

  // Keep each written word for the update behind it
  clc_clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    forward_word <= write_word;
  end

  // Apply the update to its entry
  assign word    = update_forward ? forward_word : read_word;
  assign entry   = word[update_lane * 16 +: 16];
  assign balance = entry[15:2];
  assign state   = entry[1:0];

  assign sum       = {balance[13], balance} + update_delta;
  assign clip_high = ~sum[14] & sum[13];
  assign clip_low  = sum[14] & ~sum[13];
  assign pass      = (state != STATE_OFF) & ($signed(balance) <= $signed(update_limit));

  always_comb begin
    if (update_grant) begin
      new_balance = pass ? sum[13:0] : balance;
      new_state   = state;
    end else begin
      if (clip_high) begin
        new_balance = 14'h1fff;
      end else if (clip_low) begin
        new_balance = 14'h2000;
      end else begin
        new_balance = sum[13:0];
      end
      new_state = update_set_state ? update_state : state;
    end
  end

  // Select each lane with a constant slice, because a variable slice on the
  // left of an assignment was read wrongly by one synthesis front end.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (update_lane == 2'(lane)) begin
        merged_word[lane * 16 +: 16] = {new_balance, new_state};
      end else begin
        merged_word[lane * 16 +: 16] = word[lane * 16 +: 16];
      end
    end
  end

  // Send the credit message and count the outcome
  assign word_low = 3'(BANK) ^ update_row[2:0] ^ update_row[5:3];

  always_ff @(posedge bank_clk) begin
    if (reset) begin
      message_valid   <= 1'b0;
      refund          <= 1'b0;
      grant_passed    <= 1'b0;
      grant_refused   <= 1'b0;
      status_applied  <= 1'b0;
      saturation_high <= 1'b0;
      saturation_low  <= 1'b0;
    end else begin
      message_valid   <= update_valid & update_grant & pass;
      refund          <= update_valid & update_grant & ~pass;
      grant_passed    <= update_valid & update_grant & pass;
      grant_refused   <= update_valid & update_grant & ~pass;
      status_applied  <= update_valid & ~update_grant;
      saturation_high <= update_valid & ~update_grant & clip_high;
      saturation_low  <= update_valid & ~update_grant & clip_low;
    end
  end

  // Load the message only for a grant, because the collector takes it
  // only with message_valid.
  assign message_enable = clock_force | (update_valid & update_grant);

  clc_clock_gate u_message_gate (
    .clk         (clk),
    .enable      (message_enable),
    .test_enable (scan_en),
    .gated_clk   (message_clk)
  );

  always_ff @(posedge message_clk) begin
    message <= {update_row, word_low, update_lane, update_amount, update_tag, new_balance, state};
  end

  assign idle = ~|slot_valid & queue_empty & ~update_valid & ~message_valid;

endmodule
