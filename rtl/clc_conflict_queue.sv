// Bank conflict queue
module clc_conflict_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 44
) (
  input  logic                  clk,
  input  logic                  reset,

  input  logic [3:0]            write_valid,
  input  logic [3:0][WIDTH-1:0] write_data,

  input  logic                  read,
  output logic                  head_valid,
  output logic [WIDTH-1:0]      head_data,
  output logic                  empty
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]        entries [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    stored;

  logic [3:0]              bypass_pick;
  logic [3:0]              keep;
  logic [3:0][POINTER_BITS-1:0] position;
  logic [2:0]              kept_count;
  logic                    pop_stored;

  // advance a pointer around a queue that need not be a power of two
  function automatic logic [POINTER_BITS-1:0] wrap_add(
    input logic [POINTER_BITS-1:0] pointer,
    input logic [2:0]              step
  );
    logic [POINTER_BITS:0] sum;
    sum = {1'b0, pointer} + (POINTER_BITS + 1)'(step);
    if (sum >= (POINTER_BITS + 1)'(DEPTH)) begin
      sum = sum - (POINTER_BITS + 1)'(DEPTH);
    end
    return sum[POINTER_BITS-1:0];
  endfunction

  // pick the first incoming request when nothing is stored
  always_comb begin
    bypass_pick = '0;
    for (int slot = 0; slot < 4; slot++) begin
      if (write_valid[slot] && (write_valid & ((4'd1 << slot) - 4'd1)) == '0) begin
        bypass_pick[slot] = ~stored;
      end
    end
  end

  assign head_valid = stored | (|write_valid);

  // Select the head by comparison, so that a depth other than a power of
  // two leaves no read past the last entry.
  always_comb begin
    head_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_pointer == POINTER_BITS'(entry)) begin
        head_data = entries[entry];
      end
    end
    if (!stored) begin
      head_data = '0;
      for (int slot = 0; slot < 4; slot++) begin
        head_data = head_data | ({WIDTH{bypass_pick[slot]}} & write_data[slot]);
      end
    end
  end

  // place the requests that stay, in lane order, behind the stored ones
  assign keep = write_valid & ~(bypass_pick & {4{read}});

  always_comb begin
    logic [2:0] running;
    running = 3'd0;
    for (int slot = 0; slot < 4; slot++) begin
      position[slot] = wrap_add(write_pointer, running);
      running        = running + {2'b00, keep[slot]};
    end
    kept_count = running;
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (keep[slot] && position[slot] == POINTER_BITS'(entry)) begin
          entries[entry] <= write_data[slot];
        end
      end
    end
  end

  // move the pointers and the count
  assign pop_stored = read & stored;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
      stored        <= 1'b0;
    end else begin
      read_pointer  <= wrap_add(read_pointer, {2'b00, pop_stored});
      write_pointer <= wrap_add(write_pointer, kept_count);
      count         <= count + COUNT_BITS'(kept_count) - COUNT_BITS'(pop_stored);
      stored        <= (count + COUNT_BITS'(kept_count) - COUNT_BITS'(pop_stored)) != '0;
    end
  end

  assign empty = ~stored;

endmodule
