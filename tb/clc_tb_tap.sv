// Test access port driver of the testbench
module clc_tb_tap
  import clc_tb_pkg::*;
(
  input  logic tck,
  input  logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  // Scan kinds
  localparam int SCAN_IR = 0;
  localparam int SCAN_DR = 1;
  localparam int SCAN_RESET = 2;
  localparam int SCAN_DR_TWICE = 3;
  localparam int SCAN_DR_PAUSED = 4;

  tap_state_t state;
  bit         armed;

  // One scan at a time, served by the process below
  bit         request;
  int         request_kind;
  bit [63:0]  request_data;
  bit [63:0]  request_second;
  int         request_length;
  int         request_pause;
  bit [63:0]  captured;
  bit         served;

  initial begin
    state = TEST_LOGIC_RESET;
    armed = 0;
    request = 0;
    request_kind = SCAN_IR;
    request_data = 64'h0;
    request_second = 64'h0;
    request_length = 0;
    request_pause = 0;
    captured = 64'h0;
    served = 0;
    tms = 1'b0;
    tdi = 1'b0;
  end

  function automatic tap_state_t next_state(tap_state_t now, bit mode);
    case (now)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPDATE_IR : SHIFT_IR;
      default: return mode ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // Follow the controller and check tdo
  always @(posedge tck or negedge trst_n) begin
    if (trst_n !== 1'b1) begin
      state = TEST_LOGIC_RESET;
    end else begin
      if (armed) begin
        if ($isunknown(tdo)) bench_error("tap: tdo unknown");
        else if (state != SHIFT_DR && state != SHIFT_IR && tdo !== 1'b0)
          bench_error($sformatf("tap: tdo high in state %s", state.name()));
      end
      state = next_state(state, tms);
    end
  end

  // Drive one tck cycle
  task automatic clock_tap(bit mode, bit data_in, output bit data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  // Serve the scans
  initial begin
    bit bit_out;
    forever begin
      @(negedge tck);
      if (request && trst_n === 1'b1) begin
        captured = 64'h0;
        if (request_kind == SCAN_RESET) begin
          repeat (5) clock_tap(1, 0, bit_out);
          if (state != TEST_LOGIC_RESET) bench_error("tap: five cycles with tms high did not reach Test-Logic-Reset");
        end else if (request_kind == SCAN_DR_PAUSED) begin
          if (state == TEST_LOGIC_RESET) clock_tap(0, 0, bit_out);
          clock_tap(1, 0, bit_out);
          clock_tap(0, 0, bit_out);
          clock_tap(0, 0, bit_out);
          for (int i = 0; i < request_length; i++) begin
            clock_tap(i == request_pause - 1 || i == request_length - 1, request_data[i], bit_out);
            captured[i] = bit_out;

            // Wait in Pause-DR, then go on through Exit2-DR
            if (i == request_pause - 1) begin
              repeat (3) clock_tap(0, 0, bit_out);
              clock_tap(1, 0, bit_out);
              if (i < request_length - 1) clock_tap(0, 0, bit_out);
            end
          end
          clock_tap(1, 0, bit_out);
        end else begin
          if (state == TEST_LOGIC_RESET) clock_tap(0, 0, bit_out);
          clock_tap(1, 0, bit_out);
          if (request_kind == SCAN_IR) clock_tap(1, 0, bit_out);
          clock_tap(0, 0, bit_out);
          clock_tap(0, 0, bit_out);
          for (int i = 0; i < request_length; i++) begin
            clock_tap(i == request_length - 1, request_data[i], bit_out);
            captured[i] = bit_out;
          end
          clock_tap(1, 0, bit_out);

          // Go from Update-DR straight to Select-DR-Scan for the second scan
          if (request_kind == SCAN_DR_TWICE) begin
            clock_tap(1, 0, bit_out);
            clock_tap(0, 0, bit_out);
            clock_tap(0, 0, bit_out);
            for (int i = 0; i < request_length; i++) clock_tap(i == request_length - 1, request_second[i], bit_out);
            clock_tap(1, 0, bit_out);
          end
        end
        clock_tap(0, 0, bit_out);
        request = 0;
        served = 1;
      end
    end
  end

  task automatic scan(int kind, bit [63:0] data_in, int length, output bit [63:0] data_out);
    served = 0;
    request_kind = kind;
    request_data = data_in;
    request_length = length;
    request = 1;
    while (!served) @(posedge tck);
    data_out = captured;
  endtask

  function automatic void check_capture_ir(bit [63:0] value);
    if (value[3:0] !== 4'b0001) bench_error($sformatf("tap: Capture-IR loaded %b", value[3:0]));
  endfunction

  // Load an instruction
  task automatic instruction(bit [3:0] code);
    bit [63:0] value;
    scan(SCAN_IR, 64'(code), 4, value);
    check_capture_ir(value);
  endtask

  // Shift a data register, LSB first
  task automatic scan_dr(bit [63:0] data_in, int length, output bit [63:0] data_out);
    scan(SCAN_DR, data_in, length, data_out);
  endtask

  // Update a data register twice, 5 tck cycles apart, without passing
  // through Run-Test/Idle
  task automatic scan_dr_twice(bit [63:0] first, bit [63:0] second, int length);
    bit [63:0] unused;
    request_second = second;
    scan(SCAN_DR_TWICE, first, length, unused);
  endtask

  // Shift a data register with a stop in Pause-DR after the first pause
  // bits. With pause equal to length, Exit2-DR leads straight to Update-DR.
  task automatic scan_dr_paused(bit [63:0] data_in, int length, int pause, output bit [63:0] data_out);
    request_pause = pause;
    scan(SCAN_DR_PAUSED, data_in, length, data_out);
  endtask

  task automatic reset_by_tms();
    bit [63:0] unused;
    scan(SCAN_RESET, 64'h0, 0, unused);
  endtask

endmodule
