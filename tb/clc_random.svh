// Repeatable random source
class clc_random;

  bit [31:0] state;

  function new(int unsigned seed);
    state = seed ^ 32'h9E37_79B9;
    if (state == 0) state = 32'h1;
    repeat (8) void'(next());
  endfunction

  // Use xorshift, so that every simulator draws the same stimulus
  function int unsigned next();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function int unsigned below(int unsigned limit);
    if (limit == 0) return 0;
    return next() % limit;
  endfunction

  function int range(int low, int high);
    return low + int'(below($unsigned(high - low + 1)));
  endfunction

  function bit chance(int percent);
    return int'(below(100)) < percent;
  endfunction

endclass
