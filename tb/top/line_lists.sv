// Open transactions of one line, oldest first

import cpa_pkg::*;
import cpa_tb_pkg::*;

class line_lists;

  tracked_transaction reads[$];
  tracked_transaction writebacks[$];
  tracked_transaction snoops[$];

  function bit empty();
    return reads.size() == 0 && writebacks.size() == 0 && snoops.size() == 0;
  endfunction

  function void remove(tracked_transaction transaction);
    case (transaction.kind)
      KIND_READ: begin
        foreach (reads[index]) begin
          if (reads[index] == transaction) begin
            reads.delete(index);
            return;
          end
        end
      end
      KIND_WRITEBACK: begin
        foreach (writebacks[index]) begin
          if (writebacks[index] == transaction) begin
            writebacks.delete(index);
            return;
          end
        end
      end
      default: begin
        foreach (snoops[index]) begin
          if (snoops[index] == transaction) begin
            snoops.delete(index);
            return;
          end
        end
      end
    endcase
  endfunction

endclass
