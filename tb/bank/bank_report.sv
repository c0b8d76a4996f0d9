// Bank bench report

package bank_report_pkg;

  class bank_report;
    static int errors;
    static int now;
    static int error_limit = 20;

    // Report a failed check
    static function void fail(string text);
      errors++;
      $display("BENCH ERROR step %0d: %s", now, text);
      if (errors == error_limit) begin
        $display("BENCH FAIL: %0d errors, stopping", errors);
        $fatal(1, "too many errors");
      end
    endfunction

    // Print progress
    static function void note(string text);
      $display("[%0d] %s", now, text);
    endfunction
  endclass

endpackage
