// Bench messages and error count

import cpa_pkg::*;
import cpa_tb_pkg::*;

class bench_log;

  longint cycle;
  int errors;
  int error_limit;
  bit verbose;

  function new();
    cycle = 0;
    errors = 0;
    error_limit = 12;
    verbose = 0;
  endfunction

  function void error(string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    if (errors >= error_limit) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  function void debug(string text);
    if (verbose) begin
      $display("[%0d] %s", cycle, text);
    end
  endfunction

endclass
