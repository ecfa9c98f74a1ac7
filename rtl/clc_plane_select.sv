// Plane selection
module clc_plane_select (
  input  logic             clk,
  input  logic             reset,

  input  logic [15:0]      plane_congestion,

  // configuration
  input  logic [3:0]       plane_enable,
  input  logic [3:0]       congestion_weight,
  input  logic [7:0]       device_id,
  input  logic             pipeline_id,

  // a transfer on each credit port at the last edge
  input  logic [3:0]       plane_sent,

  // collector handshake
  output logic [2:0]       take_limit,
  input  logic [3:0]       pick_valid,
  input  logic [3:0][47:0] pick_message,

  // enqueue registers at the plane queues
  output logic [3:0]       queue_valid,
  output logic [3:0][63:0] queue_message,

  output logic             idle
);

  localparam logic [6:0] PLANE_PLACES = 7'd67;

  logic [3:0][3:0] level;
  logic [3:0][6:0] depth;
  logic [3:0][1:0] plane_order;
  logic [3:0]      plane_chosen;
  logic [3:0][4:0] sequence_number;
  logic [3:0][61:0] queue_fields;

  logic [3:0]      given;
  logic [3:0][6:0] depth_now;
  logic [3:0]      closed;
  logic [3:0]      eligible;
  logic [3:0][8:0] cost;
  logic [3:0][3:0] beaten_by;
  logic [3:0][1:0] order;

  // Register the congestion pins
  always_ff @(posedge clk) begin
    if (reset) begin
      level <= '0;
    end else begin
      level <= plane_congestion;
    end
  end

  // Count the messages given at the last edge and those that left. Adding
  // them here rather than before the register keeps the credit ready pins
  // off the depth adders. A plane whose registered congestion level is 15,
  // the highest, is closed and takes no new message, as if disabled.
  always_comb begin
    for (int plane = 0; plane < 4; plane++) begin
      given[plane]       = plane_chosen[plane] & pick_valid[plane_order[plane]];
      depth_now[plane]   = depth[plane] + 7'(given[plane]) - 7'(plane_sent[plane]);
      closed[plane]      = &level[plane];
      eligible[plane]    = plane_enable[plane] & ~closed[plane] & (depth_now[plane] < PLANE_PLACES);
      cost[plane]        = 9'(depth_now[plane]) + 9'(level[plane] * congestion_weight);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      depth <= '0;
    end else begin
      depth <= depth_now;
    end
  end

  // Rank the eligible planes by cost, the lower number first on a tie. The
  // collector's messages of the cycle go to the planes in rank order.
  always_comb begin
    for (int plane = 0; plane < 4; plane++) begin
      for (int other = 0; other < 4; other++) begin
        if (other < plane) begin
          beaten_by[plane][other] = eligible[other] & (cost[other] <= cost[plane]);
        end else if (other > plane) begin
          beaten_by[plane][other] = eligible[other] & (cost[other] < cost[plane]);
        end else begin
          beaten_by[plane][other] = 1'b0;
        end
      end
      order[plane] = 2'($countones(beaten_by[plane]));
    end
  end

  assign take_limit = 3'($countones(eligible));

  always_ff @(posedge clk) begin
    if (reset) begin
      plane_order  <= '0;
      plane_chosen <= '0;
    end else begin
      plane_order  <= order;
      plane_chosen <= eligible;
    end
  end

  // Stamp each message and register it at its plane queue
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_valid     <= '0;
      sequence_number <= '0;
    end else begin
      queue_valid <= given;
      for (int plane = 0; plane < 4; plane++) begin
        sequence_number[plane] <= sequence_number[plane] + 5'(given[plane]);
      end
    end
  end

  // The plane number is fixed for each queue and joins the message after
  // the register.
  always_ff @(posedge clk) begin
    for (int plane = 0; plane < 4; plane++) begin
      queue_fields[plane] <= {pick_message[plane_order[plane]], device_id, pipeline_id, sequence_number[plane]};
    end
  end

  always_comb begin
    for (int plane = 0; plane < 4; plane++) begin
      queue_message[plane] = {queue_fields[plane][61:5], 2'(plane), queue_fields[plane][4:0]};
    end
  end

  assign idle = ~|queue_valid;

endmodule
