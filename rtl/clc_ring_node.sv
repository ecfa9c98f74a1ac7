// Register ring node
module clc_ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset,          // ring_rst_n through clc_reset_sync in ring_clk

  // ring pins
  input  logic [7:0]  ring_node_id,
  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,

  // register access to clc_ring_bridge
  output logic        request_valid,       // one-cycle pulse
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_write_data,
  input  logic        response_valid,      // one-cycle pulse
  input  logic        response_error,      // held from response_valid to the next request
  input  logic [31:0] response_read_data   // held from response_valid to the next request
);

  localparam logic [1:0] STATUS_OK    = 2'd0;
  localparam logic [1:0] STATUS_ERROR = 2'd1;
  localparam logic [1:0] STATUS_RETRY = 2'd2;

  logic        in_valid;
  logic [63:0] in_data;
  logic [7:0]  node_id;

  logic [1:0]  in_op;
  logic [7:0]  in_node;
  logic [11:0] in_address;
  logic [7:0]  in_tag;
  logic        in_request_here;

  logic        open;
  logic        open_write;
  logic [11:0] open_address;
  logic [7:0]  open_tag;
  logic        response_ready;

  logic [63:0] response_flit;
  logic [63:0] retry_flit;
  logic        send_response;
  logic        take_request;

  // capture the pins
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
    in_data <= ring_in_data;
    node_id <= ring_node_id;
  end

  // split the incoming flit
  assign in_op      = in_data[63:62];
  assign in_node    = in_data[61:54];
  assign in_address = in_data[53:42];
  assign in_tag     = in_data[41:34];

  assign in_request_here = in_valid && !in_op[1] && (in_node == node_id);

  // A waiting response leaves in the first idle slot or in the slot of a new
  // request for this node, which then becomes the open request. A stream of
  // requests therefore cannot hold a response back.
  assign send_response = response_ready && (!in_valid || in_request_here);
  assign take_request  = in_request_here && (!open || response_ready);

  // build the outgoing flits
  assign response_flit = {1'b1, open_write, node_id, open_address, open_tag,
                          response_error ? STATUS_ERROR : STATUS_OK,
                          (response_error || open_write) ? 32'd0 : response_read_data};

  assign retry_flit = {1'b1, in_op[0], in_data[61:34], STATUS_RETRY, 32'd0};

  // track the open request
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      open           <= 1'b0;
      response_ready <= 1'b0;
    end else if (take_request) begin
      open           <= 1'b1;
      response_ready <= 1'b0;
    end else if (send_response) begin
      open           <= 1'b0;
      response_ready <= 1'b0;
    end else if (response_valid) begin
      response_ready <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (take_request) begin
      open_write   <= in_op[0];
      open_address <= in_address;
      open_tag     <= in_tag;
    end
  end

  // drive the outgoing slot
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= send_response || (in_valid && !take_request);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (send_response) begin
      ring_out_data <= response_flit;
    end else if (in_request_here && open) begin
      ring_out_data <= retry_flit;
    end else begin
      ring_out_data <= in_data;
    end
  end

  // hand the request to the bridge
  assign request_valid      = take_request;
  assign request_write      = in_op[0];
  assign request_address    = in_address;
  assign request_write_data = in_data[31:0];

endmodule
