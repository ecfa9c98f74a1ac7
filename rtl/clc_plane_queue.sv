// Plane queue
module clc_plane_queue
  import clc_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        clock_force,

  // enqueue register
  input  logic        in_valid,
  input  logic [63:0] in_message,

  // credit port
  output logic        credit_valid,
  output logic [63:0] credit_data,
  input  logic        credit_ready,
  output logic        sent,

  input  mbist_port_t mbist_port,
  output logic        mbist_fail,
  output logic        idle
);

  logic             queue_clk;
  logic             clock_enable;
  logic             busy;

  logic [2:0]       stage_valid;
  logic [2:0][63:0] stage_message;
  logic [1:0]       stage_count;
  logic [5:0]       read_pointer;
  logic [5:0]       write_pointer;
  logic [6:0]       stored;
  logic             in_flight;
  logic [63:0]      read_data;

  logic             bypass;
  logic             to_sram;
  logic             read;
  logic             fill_valid;
  logic [63:0]      fill;
  logic             pop;
  logic [2:0]       hold_valid;
  logic [2:0]       shift_valid;
  logic [2:0][63:0] hold_message;
  logic [2:0][63:0] shift_message;

  // Gate the queue clock, SRAM included
  assign busy = (|stage_valid) | (stored != 7'd0) | in_flight | sent;

  assign clock_enable = clock_force | mbist_port.clear | busy | in_valid;

  clc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  // The output register and the two-entry buffer behind it hold the oldest
  // messages. A message goes straight there while the SRAM holds none.
  assign stage_count = stage_valid[2] ? 2'd3
                     : stage_valid[1] ? 2'd2
                     : stage_valid[0] ? 2'd1
                     : 2'd0;

  assign bypass  = in_valid & (stored == 7'd0) & ~in_flight & (stage_count != 2'd3);
  assign to_sram = in_valid & ~bypass;

  // Read ahead only into places that stay free even if nothing leaves, so
  // that the read never waits on the ready pin.
  assign read = (stored != 7'd0) & ((3'(stage_count) + 3'(in_flight)) < 3'd3);

  assign fill_valid = bypass | in_flight;
  assign fill       = in_flight ? read_data : in_message;

  // Work out both next states, then let the ready pin choose
  always_comb begin
    for (int place = 0; place < 3; place++) begin
      hold_valid[place]   = stage_valid[place] | (fill_valid & (stage_count == 2'(place)));
      hold_message[place] = stage_valid[place] ? stage_message[place] : fill;
      if (place < 2) begin
        shift_valid[place]   = stage_valid[place + 1] | (fill_valid & (stage_count == 2'(place + 1)));
        shift_message[place] = stage_valid[place + 1] ? stage_message[place + 1] : fill;
      end else begin
        shift_valid[place]   = fill_valid & (stage_count == 2'd3);
        shift_message[place] = fill;
      end
    end
  end

  assign pop = stage_valid[0] & credit_ready;

  always_ff @(posedge queue_clk) begin
    if (reset) begin
      stage_valid <= '0;
      sent        <= 1'b0;
    end else begin
      stage_valid <= pop ? shift_valid : hold_valid;
      sent        <= pop;
    end
  end

  always_ff @(posedge queue_clk) begin
    stage_message <= pop ? shift_message : hold_message;
  end

  // Queue the rest in the SRAM
  always_ff @(posedge queue_clk) begin
    if (reset) begin
      read_pointer  <= 6'd0;
      write_pointer <= 6'd0;
      stored        <= 7'd0;
      in_flight     <= 1'b0;
    end else begin
      read_pointer  <= read_pointer + 6'(read);
      write_pointer <= write_pointer + 6'(to_sram);
      stored        <= stored + 7'(to_sram) - 7'(read);
      in_flight     <= read;
    end
  end

  clc_sram_64x64 u_sram (
    .clk           (queue_clk),
    .read_enable   (read),
    .read_address  (read_pointer),
    .read_data     (read_data),
    .write_enable  (to_sram),
    .write_address (write_pointer),
    .write_data    (in_message),
    .mbist         (mbist_port),
    .mbist_fail    (mbist_fail)
  );

  // Valid falls at once when the core reset asserts
  assign credit_valid = stage_valid[0] & ~reset;
  assign credit_data  = stage_message[0];

  assign idle = ~|stage_valid & (stored == 7'd0) & ~in_flight;

endmodule
