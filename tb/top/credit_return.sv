// Credits a receiver owes its sender

import cpa_pkg::*;
import cpa_tb_pkg::*;

class credit_return;

  longint due[$];
  int held;
  bit withhold;
  int places;
  int latency;
  int delay_max;

  function new();
    withhold = 0;
    places = 0;
    latency = 0;
    delay_max = 0;
    clear();
  endfunction

  function void clear();
    due.delete();
    held = 0;
  endfunction

  // Shrink the receiver to that many places (0 for no limit). Credits over the limit are dropped
  // instead of returned.
  function void set_places(int count);
    places = count;
    while (places > 0 && due.size() > 0 && held + due.size() > places) begin
      void'(due.pop_back());
    end
  endfunction

  function void schedule(longint cycle);
    if (places > 0 && held + due.size() >= places) begin
      return;
    end
    if (delay_max > 0) begin
      due.push_back(cycle + latency + longint'($urandom_range(delay_max)));
    end else begin
      due.push_back(cycle + latency);
    end
  endfunction

  // Take a credit for a transfer; returns 0 when the sender had none
  function bit take();
    if (held == 0) begin
      return 0;
    end
    held--;
    return 1;
  endfunction

  // Return one credit that is due, at most one a cycle
  function logic pulse(longint cycle);
    if (withhold) begin
      return 0;
    end
    for (int index = 0; index < due.size(); index++) begin
      if (due[index] <= cycle) begin
        due.delete(index);
        held++;
        return 1;
      end
    end
    return 0;
  endfunction

endclass
