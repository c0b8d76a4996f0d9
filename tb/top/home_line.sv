// One line at its remote home

import cpa_pkg::*;
import cpa_tb_pkg::*;

class home_line;

  typedef enum int {
    PHASE_IDLE,
    PHASE_SNOOPING,
    PHASE_RESPONDING,
    PHASE_WAITING_ACK
  } phase_t;

  line_t line;
  phase_t phase;
  home_request_t current;
  home_request_t queue[$];
  bit may_hold;
  longint ready;
  bit snoop_done;
  logic [3:0] snoop_response;

  function new(line_t line);
    this.line = line;
    phase = PHASE_IDLE;
    may_hold = 0;
    ready = 0;
    snoop_done = 0;
    snoop_response = 0;
  endfunction

  function bit idle();
    return phase == PHASE_IDLE && queue.size() == 0;
  endfunction

endclass
