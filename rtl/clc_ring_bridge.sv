// Register bridge from ring_clk to clk
module clc_ring_bridge (
  // ring side
  input  logic        ring_clk,
  input  logic        ring_reset,          // ring_rst_n through clc_reset_sync in ring_clk
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [11:0] request_address,
  input  logic [31:0] request_write_data,
  output logic        response_valid,
  output logic        response_error,
  output logic [31:0] response_read_data,

  // core side
  input  logic        clk,
  input  logic        ring_reset_clk,      // ring_rst_n through clc_reset_sync in clk
  input  logic        reset,               // core reset, answered with ERROR
  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_read_data
);

  // ring side
  logic        ring_request;
  logic        ring_pending;
  logic        ring_write;
  logic [11:0] ring_address;
  logic [31:0] ring_write_data;
  logic        ring_acknowledge;

  // core side
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ACCESS,
    CORE_ACKNOWLEDGE
  } core_state_t;

  core_state_t core_state;
  logic        core_request;
  logic        core_acknowledge;
  logic        core_error;
  logic [31:0] core_read_data;

  // hold the request for the crossing
  always_ff @(posedge ring_clk) begin
    if (request_valid) begin
      ring_write      <= request_write;
      ring_address    <= request_address;
      ring_write_data <= request_write_data;
    end
  end

  // Run the four-phase handshake. A request that arrives while the previous
  // acknowledge is still high waits in ring_pending, because raising the
  // request before the acknowledge has fallen would be taken as the old one.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_request <= 1'b0;
      ring_pending <= 1'b0;
    end else if (ring_request) begin
      if (ring_acknowledge) begin
        ring_request <= 1'b0;
      end
    end else if ((request_valid || ring_pending) && !ring_acknowledge) begin
      ring_request <= 1'b1;
      ring_pending <= 1'b0;
    end else if (request_valid) begin
      ring_pending <= 1'b1;
    end
  end

  clc_sync u_acknowledge_sync (
    .clk   (ring_clk),
    .reset (ring_reset),
    .d     (core_acknowledge),
    .q     (ring_acknowledge)
  );

  assign response_valid = ring_request && ring_acknowledge;

  // capture the response while the acknowledge holds it
  always_ff @(posedge ring_clk) begin
    if (response_valid) begin
      response_error     <= core_error;
      response_read_data <= core_read_data;
    end
  end

  clc_sync u_request_sync (
    .clk   (clk),
    .reset (ring_reset_clk),
    .d     (ring_request),
    .q     (core_request)
  );

  // capture the request while the request holds it
  always_ff @(posedge clk) begin
    if (core_state == CORE_IDLE && core_request) begin
      access_write      <= ring_write;
      access_address    <= ring_address;
      access_write_data <= ring_write_data;
    end
  end

  // serve the request, or refuse it while the core is in reset
  always_ff @(posedge clk) begin
    if (ring_reset_clk) begin
      core_state       <= CORE_IDLE;
      core_acknowledge <= 1'b0;
      access_valid     <= 1'b0;
    end else begin
      access_valid <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (core_request && reset) begin
            core_acknowledge <= 1'b1;
            core_state       <= CORE_ACKNOWLEDGE;
          end else if (core_request) begin
            access_valid <= 1'b1;
            core_state   <= CORE_ACCESS;
          end
        end
        CORE_ACCESS: begin
          if (access_done || reset) begin
            core_acknowledge <= 1'b1;
            core_state       <= CORE_ACKNOWLEDGE;
          end
        end
        default: begin
          if (!core_request) begin
            core_acknowledge <= 1'b0;
            core_state       <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // A core reset can cut off the register access, so the answer of clc_regs
  // is taken if it came and ERROR is given otherwise. A ring reset reaches
  // this side before the ring side, which can still take the answer on an
  // acknowledge that is crossing, so the answer is kept through the ring
  // reset.
  always_ff @(posedge clk) begin
    if (!ring_reset_clk) begin
      if (core_state == CORE_ACCESS && access_done) begin
        core_error     <= access_error;
        core_read_data <= access_read_data;
      end else if (core_state != CORE_ACKNOWLEDGE) begin
        core_error     <= 1'b1;
        core_read_data <= 32'd0;
      end
    end
  end

endmodule
