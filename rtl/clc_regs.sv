// Configuration and counter registers
module clc_regs (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             clock_force,
  // one register access at a time from the core side of the bridge
  input  logic             access_valid,       // one-cycle pulse
  input  logic             access_write,
  input  logic [11:0]      access_address,     // register number
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      access_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             access_done,        // one-cycle pulse, one or two cycles after access_valid
  output logic             access_error,       // valid with access_done
  output logic [31:0]      access_read_data,   // valid with access_done
  // configuration
  output logic [7:0]       device_id,
  output logic             pipeline_id,
  output logic [3:0]       plane_enable,
  output logic [3:0]       congestion_weight,
  output logic [7:0][12:0] class_ceiling,      // [class]
  // BLOCK_STATUS
  input  logic             table_clearing,
  input  logic             mbist_holding,
  input  logic             ports_open,
  // events of one cycle, each driven from a register at its source; clc_regs registers them again on arrival
  input  logic [7:0]       grants_passed,      // one bit per bank
  input  logic [7:0]       grants_refused,     // one bit per bank
  input  logic [7:0]       status_applied,     // one bit per bank
  input  logic [7:0]       saturations_high,   // one bit per bank
  input  logic [7:0]       saturations_low,    // one bit per bank
  input  logic [1:0]       status_malformed,   // one bit per status lane
  input  logic             dispatch_hold,
  input  logic [3:0]       credits_sent        // one bit per plane: a transfer on creditN
);

  localparam int COUNTERS = 11;

  // register numbers
  localparam logic [11:0] DEVICE_ID         = 12'h000;
  localparam logic [11:0] PIPELINE_ID       = 12'h001;
  localparam logic [11:0] PLANE_ENABLE      = 12'h002;
  localparam logic [11:0] CONGESTION_WEIGHT = 12'h003;
  localparam logic [11:0] BLOCK_STATUS      = 12'h004;
  localparam logic [11:0] CLASS_CEILING     = 12'h010;
  localparam logic [11:0] GRANTS_PASSED     = 12'h020;
  localparam logic [11:0] DISPATCH_HOLDS    = 12'h026;
  localparam logic [11:0] CREDITS_SENT      = 12'h028;

  logic [7:0]  arrived_grants_passed;
  logic [7:0]  arrived_grants_refused;
  logic [7:0]  arrived_status_applied;
  logic [7:0]  arrived_saturations_high;
  logic [7:0]  arrived_saturations_low;
  logic [1:0]  arrived_status_malformed;
  logic        arrived_dispatch_hold;
  logic [3:0]  arrived_credits_sent;

  logic [7:0]  counter_events [COUNTERS];
  logic [31:0] counter_value  [COUNTERS];

  logic        access_known;
  logic        access_writable;
  logic        pending;
  logic        pending_write;
  logic [11:0] pending_address;
  logic [31:0] selected;

  // register the events on arrival
  always_ff @(posedge clk) begin
    arrived_grants_passed    <= grants_passed;
    arrived_grants_refused   <= grants_refused;
    arrived_status_applied   <= status_applied;
    arrived_saturations_high <= saturations_high;
    arrived_saturations_low  <= saturations_low;
    arrived_status_malformed <= status_malformed;
    arrived_dispatch_hold    <= dispatch_hold;
    arrived_credits_sent     <= credits_sent;
  end

  // order the counters by register number
  assign counter_events[0] = arrived_grants_passed;
  assign counter_events[1] = arrived_grants_refused;
  assign counter_events[2] = arrived_status_applied;
  assign counter_events[3] = {6'd0, arrived_status_malformed};
  assign counter_events[4] = arrived_saturations_high;
  assign counter_events[5] = arrived_saturations_low;
  assign counter_events[6] = {7'd0, arrived_dispatch_hold};
  assign counter_events[7] = {7'd0, arrived_credits_sent[0]};
  assign counter_events[8] = {7'd0, arrived_credits_sent[1]};
  assign counter_events[9] = {7'd0, arrived_credits_sent[2]};
  assign counter_events[10] = {7'd0, arrived_credits_sent[3]};

  // count each group behind its own clock gate
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        gated_clk;
    logic [3:0]  increment;
    logic [31:0] count;

    clc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      ((|counter_events[index]) | clock_force),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_comb begin
      increment = 4'd0;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        increment = increment + {3'd0, counter_events[index][bit_index]};
      end
    end

    always_ff @(posedge gated_clk) begin
      if (reset) begin
        count <= 32'd0;
      end else begin
        count <= count + {28'd0, increment};
      end
    end

    assign counter_value[index] = count;
  end

  // decode the register number
  always_comb begin
    access_known    = 1'b0;
    access_writable = 1'b0;
    if (access_address <= CONGESTION_WEIGHT) begin
      access_known    = 1'b1;
      access_writable = 1'b1;
    end else if (access_address == BLOCK_STATUS) begin
      access_known = 1'b1;
    end else if (access_address[11:3] == CLASS_CEILING[11:3]) begin
      access_known    = 1'b1;
      access_writable = 1'b1;
    end else if (access_address >= GRANTS_PASSED && access_address <= DISPATCH_HOLDS) begin
      access_known = 1'b1;
    end else if (access_address[11:2] == CREDITS_SENT[11:2]) begin
      access_known = 1'b1;
    end
  end

  // write the configuration
  always_ff @(posedge clk) begin
    if (reset) begin
      device_id         <= 8'h00;
      pipeline_id       <= 1'b0;
      plane_enable      <= 4'hF;
      congestion_weight <= 4'd4;
      class_ceiling     <= {8{13'h1FFF}};
    end else if (access_valid && access_write && access_writable) begin
      if (access_address == DEVICE_ID) begin
        device_id <= access_write_data[7:0];
      end
      if (access_address == PIPELINE_ID) begin
        pipeline_id <= access_write_data[0];
      end
      if (access_address == PLANE_ENABLE) begin
        plane_enable <= access_write_data[3:0];
      end
      if (access_address == CONGESTION_WEIGHT) begin
        congestion_weight <= access_write_data[3:0];
      end
      for (int class_index = 0; class_index < 8; class_index++) begin
        if (access_address == CLASS_CEILING + 12'(class_index)) begin
          class_ceiling[class_index] <= access_write_data[12:0];
        end
      end
    end
  end

  // hold the access for the read
  always_ff @(posedge clk) begin
    if (reset) begin
      pending     <= 1'b0;
      access_done <= 1'b0;
    end else begin
      pending     <= access_valid;
      access_done <= pending;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      pending_write   <= access_write;
      pending_address <= access_address;
      access_error    <= !access_known || (access_write && !access_writable);
    end
  end

  // select the register to read
  always_comb begin
    selected = 32'd0;
    case (pending_address)
      DEVICE_ID:         selected = {24'd0, device_id};
      PIPELINE_ID:       selected = {31'd0, pipeline_id};
      PLANE_ENABLE:      selected = {28'd0, plane_enable};
      CONGESTION_WEIGHT: selected = {28'd0, congestion_weight};
      BLOCK_STATUS:      selected = {29'd0, ports_open, mbist_holding, table_clearing};
      default: begin
        if (pending_address[11:3] == CLASS_CEILING[11:3]) begin
          selected = {19'd0, class_ceiling[pending_address[2:0]]};
        end else if (pending_address >= GRANTS_PASSED && pending_address <= DISPATCH_HOLDS) begin
          for (int index = 0; index < 7; index++) begin
            if (pending_address[2:0] == 3'(index)) begin
              selected = counter_value[index];
            end
          end
        end else if (pending_address[11:2] == CREDITS_SENT[11:2]) begin
          for (int index = 0; index < 4; index++) begin
            if (pending_address[1:0] == 2'(index)) begin
              selected = counter_value[7 + index];
            end
          end
        end
      end
    endcase
  end

  // Writes and refused accesses return 0, so the bridge can pass the data on
  // without looking at the access.
  always_ff @(posedge clk) begin
    if (pending) begin
      access_read_data <= (pending_write || access_error) ? 32'd0 : selected;
    end
  end

endmodule
