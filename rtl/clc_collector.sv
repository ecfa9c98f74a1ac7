// Return buffers and collector
module clc_collector
  import clc_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // return buses from the banks
  input  logic [7:0]       message_valid,
  input  logic [7:0][47:0] message,
  output logic [7:0]       message_credit,

  // messages that the planes can take this cycle, one for each eligible plane
  input  logic [2:0]       take_limit,

  // the cycle's messages, oldest bank first from the rotating start
  output logic [3:0]       pick_valid,
  output logic [3:0][47:0] pick_message,

  // a message starts its third cycle here while a plane is eligible
  output logic             backlog,
  output logic             planes_open,

  output logic             idle
);

  logic [7:0][RETURN_PLACES-1:0][47:0] buffer;
  logic [7:0][2:0]       write_pointer;
  logic [7:0][2:0]       read_pointer;
  logic [7:0][2:0]       count;
  logic [7:0]            waiting;
  logic [7:0][47:0]      oldest;

  logic [2:0]            start;
  logic [7:0]            rotated;
  logic [3:0][7:0]       chosen_rotated;
  logic [3:0][7:0]       chosen;
  logic [3:0]            take;
  logic [7:0]            taken;
  logic [7:0]            taken_rotated;
  logic [2:0]            last_taken;
  logic [3:0][47:0]      chosen_message;
  logic [7:0]            arrived;
  logic [7:0]            arrived_before;
  logic [7:0]            late;

  logic [7:0][RETURN_PLACES-1:0] entry_enable;
  logic [7:0][RETURN_PLACES-1:0] entry_clk;

  function automatic logic [2:0] advance(logic [2:0] pointer, logic step);
    if (!step) begin
      return pointer;
    end
    return (pointer == 3'(RETURN_PLACES - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  // Write each return bus straight into its buffer. Each entry has its own
  // gate from the ungated clock, and the gate is the entry's only hold.
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    for (genvar entry = 0; entry < RETURN_PLACES; entry++) begin : g_entry
      assign entry_enable[bank][entry] = message_valid[bank] & (write_pointer[bank] == 3'(entry));

      clc_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_enable[bank][entry]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[bank][entry])
      );

      always_ff @(posedge entry_clk[bank][entry]) begin
        buffer[bank][entry] <= message[bank];
      end
    end
  end

  // Select each oldest entry by compare, because the pointers never reach
  // the two codes past the last entry
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      waiting[bank] = count[bank] != 3'd0;
      oldest[bank]  = '0;
      for (int entry = 0; entry < RETURN_PLACES; entry++) begin
        if (read_pointer[bank] == 3'(entry)) begin
          oldest[bank] = buffer[bank][entry];
        end
      end
    end
  end

  // Find the first four waiting buffers from the rotating start
  always_comb begin
    for (int place = 0; place < 8; place++) begin
      rotated[place] = waiting[3'(start + 3'(place))];
    end
  end

  always_comb begin
    logic [2:0] seen;
    seen = 3'd0;
    chosen_rotated = '0;
    for (int place = 0; place < 8; place++) begin
      for (int order = 0; order < 4; order++) begin
        chosen_rotated[order][place] = rotated[place] & (seen == 3'(order));
      end
      if (rotated[place] && seen != 3'd4) begin
        seen = seen + 3'd1;
      end
    end
  end

  always_comb begin
    for (int order = 0; order < 4; order++) begin
      for (int bank = 0; bank < 8; bank++) begin
        chosen[order][bank] = chosen_rotated[order][3'(3'(bank) - start)];
      end
    end
  end

  // Take as many as the planes can, in order
  always_comb begin
    for (int order = 0; order < 4; order++) begin
      take[order] = (|chosen[order]) & (take_limit > 3'(order));
    end
  end

  always_comb begin
    taken         = '0;
    taken_rotated = '0;
    for (int order = 0; order < 4; order++) begin
      taken         = taken | (chosen[order] & {8{take[order]}});
      taken_rotated = taken_rotated | (chosen_rotated[order] & {8{take[order]}});
    end
  end

  always_comb begin
    chosen_message = '0;
    last_taken     = start;
    for (int order = 0; order < 4; order++) begin
      for (int bank = 0; bank < 8; bank++) begin
        chosen_message[order] = chosen_message[order] | ({48{chosen[order][bank]}} & oldest[bank]);
      end
    end
    for (int place = 0; place < 8; place++) begin
      if (taken_rotated[place]) begin
        last_taken = 3'(start + 3'(place));
      end
    end
  end

  // Find messages in their third cycle here or later. A bank writes at
  // most one message per cycle and the buffer is first in, first out, so
  // they are those beyond the last two arrivals.
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      late[bank] = count[bank] > 3'(arrived[bank]) + 3'(arrived_before[bank]);
    end
  end

  // Move the pointers and return a credit for each message taken
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer  <= '0;
      read_pointer   <= '0;
      count          <= '0;
      start          <= 3'd0;
      message_credit <= '0;
      pick_valid     <= '0;
      backlog        <= 1'b0;
      planes_open    <= 1'b0;
      arrived        <= '0;
      arrived_before <= '0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        write_pointer[bank] <= advance(write_pointer[bank], message_valid[bank]);
        read_pointer[bank]  <= advance(read_pointer[bank], taken[bank]);
        count[bank]         <= count[bank] + 3'(message_valid[bank]) - 3'(taken[bank]);
      end
      if (take[0]) begin
        start <= last_taken + 3'd1;
      end
      message_credit <= taken;
      pick_valid     <= take;
      arrived        <= message_valid;
      arrived_before <= arrived;
      backlog        <= (|late) & (take_limit != 3'd0);
      planes_open    <= take_limit != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    pick_message <= chosen_message;
  end

  assign idle = ~|waiting & ~|pick_valid;

endmodule
