// Input ports and skid buffer
module clc_accept (
  input  logic             clk,
  input  logic             reset,

  input  logic             grant0_valid,
  input  logic [31:0]      grant0_data,
  input  logic             grant1_valid,
  input  logic [31:0]      grant1_data,
  input  logic             status0_valid,
  input  logic [31:0]      status0_data,
  input  logic             status1_valid,
  input  logic [31:0]      status1_data,
  output logic             ready,

  // table clear or MBIST
  input  logic             close,

  // the oldest row, in lane order status0, status1, grant0, grant1
  output logic             head_valid,
  output logic [3:0]       head_lane_valid,
  output logic [3:0][31:0] head_lane_data,
  input  logic             take,

  output logic             ports_open,
  output logic             idle
);

  logic             ready_register;
  logic             pin_open;
  logic [3:0]       pin_valid;
  logic [3:0][31:0] pin_data;
  logic             pin_row;

  logic [1:0][3:0]       skid_valid;
  logic [1:0][3:0][31:0] skid_data;
  logic                  read_pointer;
  logic                  write_pointer;
  logic [1:0]            count;
  logic                  stored;
  logic                  take_stored;
  logic [2:0]            pending;

  // Ready falls at once when the core reset asserts
  assign ready = ready_register & ~reset;

  // Register the pins
  always_ff @(posedge clk) begin
    if (reset) begin
      pin_open  <= 1'b0;
      pin_valid <= '0;
    end else begin
      pin_open  <= ready;
      pin_valid <= {grant1_valid, grant0_valid, status1_valid, status0_valid};
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= {grant1_data, grant0_data, status1_data, status0_data};
  end

  assign pin_row = pin_open & (|pin_valid);

  // Give the oldest row to dispatch
  assign head_valid      = (count != 2'd0) | pin_row;
  assign head_lane_valid = (count != 2'd0) ? skid_valid[read_pointer] : pin_valid;
  assign head_lane_data  = (count != 2'd0) ? skid_data[read_pointer] : pin_data;

  // Write every row into the skid buffer, and keep it unless dispatch took it
  // straight from the pins. A full buffer always gives up its head in the same
  // cycle, because ready counts the rows still to come.
  assign stored      = pin_row & ~(take & (count == 2'd0));
  assign take_stored = take & (count != 2'd0);

  always_ff @(posedge clk) begin
    if (pin_row) begin
      skid_valid[write_pointer] <= pin_valid;
      skid_data[write_pointer]  <= pin_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer  <= 1'b0;
      write_pointer <= 1'b0;
      count         <= 2'd0;
    end else begin
      read_pointer  <= read_pointer ^ take_stored;
      write_pointer <= write_pointer ^ stored;
      count         <= count + 2'(stored) - 2'(take_stored);
    end
  end

  // Keep ready high only while two rows can still be placed: the one that may
  // transfer at the next edge and the one after it.
  assign pending = 3'(count) + 3'(pin_row) + 3'(ready_register) - 3'(take);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_register <= 1'b0;
    end else begin
      ready_register <= ~close & (pending <= 3'd1);
    end
  end

  assign ports_open = ready_register;
  assign idle       = ~ready_register & ~pin_row & (count == 2'd0);

endmodule
