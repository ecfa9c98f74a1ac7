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

  // messages that the planes can take this cycle, at most two
  input  logic [1:0]       take_limit,

  // the cycle's first and second message
  output logic [1:0]       pick_valid,
  output logic [1:0][47:0] pick_message,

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
  logic [7:0]            first_rotated;
  logic [7:0]            second_rotated;
  logic [7:0]            first;
  logic [7:0]            second;
  logic                  take_first;
  logic                  take_second;
  logic [7:0]            taken;
  logic [2:0]            last_taken;
  logic [47:0]           first_message;
  logic [47:0]           second_message;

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

  // Find the first two waiting buffers from the rotating start
  always_comb begin
    for (int place = 0; place < 8; place++) begin
      rotated[place] = waiting[3'(start + 3'(place))];
    end
  end

  always_comb begin
    logic [1:0] seen;
    seen = 2'd0;
    for (int place = 0; place < 8; place++) begin
      first_rotated[place]  = rotated[place] & (seen == 2'd0);
      second_rotated[place] = rotated[place] & (seen == 2'd1);
      if (rotated[place] && seen != 2'd2) begin
        seen = seen + 2'd1;
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      first[bank]  = first_rotated[3'(3'(bank) - start)];
      second[bank] = second_rotated[3'(3'(bank) - start)];
    end
  end

  assign take_first  = (|first) & (take_limit != 2'd0);
  assign take_second = (|second) & (take_limit == 2'd2);
  assign taken       = (first & {8{take_first}}) | (second & {8{take_second}});

  always_comb begin
    first_message  = '0;
    second_message = '0;
    last_taken     = start;
    for (int bank = 0; bank < 8; bank++) begin
      first_message  = first_message | ({48{first[bank]}} & oldest[bank]);
      second_message = second_message | ({48{second[bank]}} & oldest[bank]);
    end
    for (int place = 0; place < 8; place++) begin
      if ((take_first && first_rotated[place]) || (take_second && second_rotated[place])) begin
        last_taken = 3'(start + 3'(place));
      end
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
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        write_pointer[bank] <= advance(write_pointer[bank], message_valid[bank]);
        read_pointer[bank]  <= advance(read_pointer[bank], taken[bank]);
        count[bank]         <= count[bank] + 3'(message_valid[bank]) - 3'(taken[bank]);
      end
      if (take_first) begin
        start <= last_taken + 3'd1;
      end
      message_credit <= taken;
      pick_valid     <= {take_second, take_first};
    end
  end

  always_ff @(posedge clk) begin
    pick_message <= {second_message, first_message};
  end

  assign idle = ~|waiting & ~|pick_valid;

endmodule
