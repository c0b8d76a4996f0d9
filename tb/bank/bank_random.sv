// Bank bench random source

package bank_random_pkg;

  // A xorshift generator gives the same draws in every simulator
  class bank_random;
    local bit [63:0] state;

    function new(int unsigned seed);
      state = 64'h9e37_79b9_7f4a_7c15 ^ {seed, ~seed};
      if (state == 0) state = 64'h1;
      repeat (4) void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    // Draw from low to high, both included
    function int range(int low, int high);
      bit [31:0] span;
      if (high <= low) return low;
      span = high - low + 1;
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function logic [255:0] data();
      logic [255:0] value;
      for (int word = 0; word < 8; word++) value[32*word +: 32] = next();
      return value;
    endfunction
  endclass

endpackage
