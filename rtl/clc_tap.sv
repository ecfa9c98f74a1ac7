// IEEE 1149.1 test access port
module clc_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  output logic        mbist_run,           // tck domain, synchronized to clk by the top
  input  logic [15:0] mbist_status         // clk domain, from clc_mbist
);

  localparam logic [3:0]  IDCODE        = 4'h1;
  localparam logic [3:0]  MBIST_CONTROL = 4'h8;
  localparam logic [3:0]  MBIST_STATUS  = 4'h9;
  localparam logic [31:0] IDCODE_VALUE  = 32'h0574_3001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t  state;
  tap_state_t  next_state;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [31:0] data_shift;
  logic [31:0] capture_value;
  logic [31:0] shift_value;
  logic        capture_ir;
  logic        shift_ir;
  logic        capture_dr;
  logic        shift_dr;
  logic        logic_reset;
  logic        update_ir;
  logic        update_run;
  logic [3:0]  status_sync;
  logic        done_sync;

  // step the controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR        : SHIFT_IR;
      default:          next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // shift and update the instruction
  // Each register below loads on an OR of states and takes its value from
  // a two-way select. Written as a chain of states, the hold case became an
  // unknown value in the equivalence reference.
  assign capture_ir = state == CAPTURE_IR;
  assign shift_ir   = state == SHIFT_IR;
  assign capture_dr = state == CAPTURE_DR;
  assign shift_dr   = state == SHIFT_DR;
  assign logic_reset   = state == TEST_LOGIC_RESET;
  assign update_ir  = state == UPDATE_IR;
  assign update_run = state == UPDATE_DR && instruction == MBIST_CONTROL;

  always_ff @(posedge tck) begin
    if (capture_ir || shift_ir) begin
      instruction_shift <= shift_ir ? {tdi, instruction_shift[3:1]} : 4'b0001;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
    end else if (logic_reset || update_ir) begin
      instruction <= update_ir ? instruction_shift : IDCODE;
    end
  end

  // bring the MBIST state into tck
  clc_sync #(
    .WIDTH (4)
  ) u_status_sync (
    .clk   (tck),
    .reset (1'b0),
    .d     (mbist_status[3:0]),
    .q     (status_sync)
  );

  assign done_sync = status_sync[0];

  // Capture and shift the selected data register. The fail bits are taken
  // only while the synchronized done bit is high, because MBIST holds them
  // stable from done until the next run clears it.
  always_comb begin
    case (instruction)
      IDCODE:        capture_value = IDCODE_VALUE;
      MBIST_CONTROL: capture_value = {31'd0, mbist_run};
      MBIST_STATUS:  capture_value = {16'd0, done_sync ? mbist_status[15:4] : 12'd0, status_sync};
      default:       capture_value = 32'd0;
    endcase
  end

  always_comb begin
    case (instruction)
      IDCODE:       shift_value = {tdi, data_shift[31:1]};
      MBIST_STATUS: shift_value = {16'd0, tdi, data_shift[15:1]};
      default:      shift_value = {31'd0, tdi};
    endcase
  end

  always_ff @(posedge tck) begin
    if (capture_dr || shift_dr) begin
      data_shift <= shift_dr ? shift_value : capture_value;
    end
  end

  // update the run bit
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_run <= 1'b0;
    end else if (logic_reset || update_run) begin
      mbist_run <= update_run && data_shift[0];
    end
  end

  // drive tdo on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
