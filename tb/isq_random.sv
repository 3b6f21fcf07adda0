// Testbench random numbers

class isq_random;
  bit [63:0] state;

  // Keep the generator in the bench so that every simulator and every start state draws the same stimulus
  function new(bit [63:0] seed);
    state = seed ^ 64'h9e37_79b9_7f4a_7c15;
    if (state == 0)
      state = 64'h1;
  endfunction

  function bit [63:0] next64();
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    return state * 64'h2545_f491_4f6c_dd1d;
  endfunction

  function int below(int limit);
    bit [63:0] draw;
    if (limit <= 1)
      return 0;
    draw = next64();
    return int'(draw[62:32]) % limit;
  endfunction

  function int range(int low, int high);
    return low + below(high - low + 1);
  endfunction

  function bit chance(int percent);
    return below(100) < percent;
  endfunction
endclass
