// Line values: the last written value and the homes' memory

import cpa_pkg::*;
import cpa_tb_pkg::*;

class line_store;

  line_data_t golden[line_t];
  line_data_t memory[line_t];
  int unsigned checks;

  function new();
    checks = 0;
  endfunction

  function void clear();
    golden.delete();
    memory.delete();
  endfunction

  // Memory contents before any write
  function line_data_t initial_value(line_t line);
    line_data_t value;
    for (int word = 0; word < 16; word++) begin
      value[32*word +: 32] = line[31:0] ^ {line[39:32], 24'h0} ^ (32'h9e3779b9 * (word + 1));
    end
    return value;
  endfunction

  function line_data_t fresh_value();
    line_data_t value;
    for (int word = 0; word < 16; word++) begin
      value[32*word +: 32] = $urandom;
    end
    return value;
  endfunction

  function line_data_t golden_of(line_t line);
    if (golden.exists(line)) begin
      return golden[line];
    end
    return initial_value(line);
  endfunction

  function line_data_t memory_of(line_t line);
    if (memory.exists(line)) begin
      return memory[line];
    end
    return initial_value(line);
  endfunction

  function void write_golden(line_t line, line_data_t value);
    golden[line] = value;
  endfunction

  function void write_memory(line_t line, line_data_t value);
    memory[line] = value;
  endfunction

endclass
