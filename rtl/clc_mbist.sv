// Memory BIST controller
module clc_mbist
  import clc_pkg::*;
(
  input  logic        clk,
  input  logic        reset,          // core reset
  input  logic        results_reset,  // trst_n through clc_reset_sync in clk, active high
  input  logic        scan_en,
  input  logic        run,            // MBIST run bit, synchronized to clk by the top (clc_sync)
  output logic        hold_ports,     // close the input ports (ready low)
  input  logic        drained,        // nothing accepted is left in the pipeline, return buffers or plane queues
  output logic        clear_request,  // one-cycle pulse: clear the VOQ table
  input  logic        clear_active,   // the table clear is running
  output logic        active,         // MBIST owns the macro ports; opens every clock gate
  output mbist_port_t mbist_port,     // broadcast to all twelve SRAM wrappers
  input  logic [11:0] fail,           // mbist_fail of bank 0..7 wrappers, then plane queue 0..3
  output logic [15:0] status          // MBIST_STATUS layout, clk domain
);

  localparam int SETTLE_CYCLES = 64;

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    MARCH,
    CLEAR
  } mbist_state_t;

  mbist_state_t state;
  logic [1:0]   reset_history;
  logic         run_previous;
  logic         start_pending;
  logic         start;
  logic         busy;
  logic         done;
  logic         not_started;
  logic         aborted;
  logic         clear_seen;
  logic [5:0]   settle_count;
  logic         settled;
  logic         march_go;
  logic         march_stop;
  logic         march_complete;
  logic         results_clear;

  logic         engine_clk;
  logic         background;
  logic [2:0]   element;
  logic [6:0]   address;
  logic         second_op;
  logic         finishing;
  logic [1:0]   tail_count;
  logic         op_read;
  logic         op_write;
  logic         op_invert;
  logic         two_ops;
  logic         descending;
  logic         last_address;
  logic         port_active;
  logic         port_read;
  logic         port_write;
  logic [6:0]   port_address;
  logic         port_invert;
  logic         port_checkerboard;
  logic         port_clear;

  // Take the run bit as high during a core reset and for two cycles after it,
  // because a run synchronizer on the core reset shows 0 for those cycles and
  // its true value would then look like a new rise.
  always_ff @(posedge clk) begin
    reset_history <= {reset_history[0], reset};
  end

  always_ff @(posedge clk) begin
    if (reset || reset_history != 2'b00) begin
      run_previous <= 1'b1;
    end else begin
      run_previous <= run;
    end
  end

  // Keep a rise of the run bit that comes while the table is still being
  // cleared, so that the run starts once the controller is idle.
  always_ff @(posedge clk) begin
    if (reset || !run || start) begin
      start_pending <= 1'b0;
    end else if (run && !run_previous && state != IDLE) begin
      start_pending <= 1'b1;
    end
  end

  assign start = !reset && state == IDLE && run && (!run_previous || start_pending);

  // The fail bits are cleared only after SETTLE_CYCLES, so that the test
  // access port sees done fall before the fail bits it qualifies can change.
  // 64 cycles are 80 ns, four tck periods at the functional clock rates.
  assign settled  = settle_count == 6'(SETTLE_CYCLES - 1);
  assign march_go = settled && drained && !clear_active;

  assign march_stop = !run || results_reset || march_complete;

  // sequence the run
  always_ff @(posedge clk) begin
    if (reset) begin
      state         <= IDLE;
      busy          <= 1'b0;
      clear_request <= 1'b0;
      clear_seen    <= 1'b0;
    end else begin
      clear_request <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            busy  <= 1'b1;
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!run || results_reset) begin
            busy  <= 1'b0;
            state <= IDLE;
          end else if (march_go) begin
            state <= MARCH;
          end
        end
        MARCH: begin
          if (march_stop) begin
            clear_request <= 1'b1;
            clear_seen    <= 1'b0;
            state         <= CLEAR;
          end
        end
        default: begin
          if (clear_active) begin
            clear_seen <= 1'b1;
          end
          if (clear_seen && !clear_active) begin
            busy  <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // count the settling cycles of a drain
  always_ff @(posedge clk) begin
    if (reset || state == IDLE) begin
      settle_count <= 6'd0;
    end else if (state == DRAIN && !settled) begin
      settle_count <= settle_count + 6'd1;
    end
  end

  assign hold_ports = busy;

  // keep the results until the next run or a test access port reset
  assign results_clear = results_reset || start;

  always_ff @(posedge clk) begin
    if (results_clear) begin
      done        <= 1'b0;
      not_started <= 1'b0;
      aborted     <= 1'b0;
    end else if (!reset) begin
      if (state == DRAIN && !run) begin
        not_started <= 1'b1;
      end
      if (state == MARCH && !run) begin
        aborted <= 1'b1;
      end
      if (state == MARCH && run && march_complete) begin
        done <= 1'b1;
      end
    end
  end

  // clear the sticky fail bits in the wrappers
  always_ff @(posedge clk) begin
    port_clear <= results_reset || (!reset && state == DRAIN && run && march_go);
  end

  // select the March C- operation of this step
  always_comb begin
    op_read   = 1'b0;
    op_write  = 1'b0;
    op_invert = 1'b0;
    case (element)
      3'd0: begin
        op_write = 1'b1;
      end
      3'd1, 3'd3: begin
        op_read   = !second_op;
        op_write  = second_op;
        op_invert = second_op;
      end
      3'd2, 3'd4: begin
        op_read   = !second_op;
        op_write  = second_op;
        op_invert = !second_op;
      end
      default: begin
        op_read = 1'b1;
      end
    endcase
  end

  assign two_ops      = element != 3'd0 && element != 3'd5;
  assign descending   = element == 3'd3 || element == 3'd4;
  assign last_address = descending ? (address == 7'd0) : (address == 7'd127);

  // The last read is compared one cycle after it is issued, so done waits
  // two more cycles and never rises ahead of the fail bits.
  assign march_complete = finishing && tail_count == 2'd2;

  clc_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      ((state == MARCH) | reset),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // step through the elements, one operation per cycle
  always_ff @(posedge engine_clk) begin
    if (reset || state != MARCH || march_stop) begin
      background  <= 1'b0;
      element     <= 3'd0;
      address     <= 7'd0;
      second_op   <= 1'b0;
      finishing   <= 1'b0;
      tail_count  <= 2'd0;
      port_active <= 1'b0;
      port_read   <= 1'b0;
      port_write  <= 1'b0;
    end else if (finishing) begin
      tail_count <= tail_count + 2'd1;
      port_read  <= 1'b0;
      port_write <= 1'b0;
    end else begin
      port_active       <= 1'b1;
      port_read         <= op_read;
      port_write        <= op_write;
      port_address      <= address;
      port_invert       <= op_invert;
      port_checkerboard <= background;

      if (two_ops && !second_op) begin
        second_op <= 1'b1;
      end else begin
        second_op <= 1'b0;
        if (!last_address) begin
          address <= descending ? address - 7'd1 : address + 7'd1;
        end else if (element == 3'd5) begin
          element <= 3'd0;
          address <= 7'd0;
          if (background) begin
            finishing <= 1'b1;
          end else begin
            background <= 1'b1;
          end
        end else begin
          element <= element + 3'd1;
          address <= (element == 3'd2 || element == 3'd3) ? 7'd127 : 7'd0;
        end
      end
    end
  end

  assign mbist_port.active       = port_active;
  assign mbist_port.read         = port_read;
  assign mbist_port.write        = port_write;
  assign mbist_port.address      = port_address;
  assign mbist_port.invert       = port_invert;
  assign mbist_port.checkerboard = port_checkerboard;
  assign mbist_port.clear        = port_clear;

  assign active = port_active;

  assign status = {fail, busy, aborted, not_started, done};

endmodule
