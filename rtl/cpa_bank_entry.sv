// Tracker entry match flops

module cpa_bank_entry
  import cpa_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // Status clock, opened by the group's stage selects
  input  logic                  status_clock,

  // Writes from S1
  input  logic                  allocate,
  input  logic                  allocate_writeback,
  input  logic                  allocate_unsent,
  input  logic                  allocate_snoop,
  input  logic [MATCH_BITS-1:0] allocate_line,
  input  logic                  allocate_waiting,
  input  logic                  allocate_held,
  input  logic                  clear_tail,
  input  logic                  clear_waiting,
  input  logic                  set_response_seen,
  input  logic                  set_data_seen,
  input  logic                  clear_unsent,
  input  logic                  set_holding,
  input  logic                  set_held,
  input  logic                  clear_held,

  // Writes from S2 and the line data unit
  input  logic                  retire,
  input  logic                  read_start,
  input  logic                  read_done,

  // Match
  input  logic [MATCH_BITS-1:0] compare_line,
  output logic                  line_match,

  output logic [MATCH_BITS-1:0] line,
  output logic                  writeback,
  output logic                  snoop,
  output logic                  valid,
  output logic                  tail,
  output logic                  waiting,
  output logic                  response_seen,
  output logic                  data_seen,
  output logic                  unsent,
  output logic                  holding,
  output logic                  held,
  output logic                  read_pending
);

  logic line_clock;

  // Line and kind change only on allocation
  cpa_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (allocate | reset),
    .test_enable (scan_en),
    .clock_out   (line_clock)
  );

  always_ff @(posedge line_clock) begin
    line <= allocate_line;
    writeback <= allocate_writeback;
    snoop <= allocate_snoop;
  end

  // Status bits
  // Every write below is qualified by this entry's own select, so the bits hold while another
  // entry of the group opens the shared gate.
  always_ff @(posedge status_clock) begin
    if (reset) begin
      valid <= 1'b0;
      tail <= 1'b0;
      waiting <= 1'b0;
      response_seen <= 1'b0;
      data_seen <= 1'b0;
      unsent <= 1'b0;
      held <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      valid <= allocate | (valid & ~retire);
      tail <= allocate | (tail & ~clear_tail);
      waiting <= allocate ? allocate_waiting : waiting & ~clear_waiting;
      response_seen <= ~allocate & (response_seen | set_response_seen);
      data_seen <= ~allocate & (data_seen | set_data_seen);
      unsent <= allocate ? allocate_unsent : unsent & ~clear_unsent;
      // Held (reads and snoops) and holding (writebacks) share one flop. A writeback's holding
      // ends with its unsent flag.
      held <= allocate ? allocate_held
            : ~clear_held & ~(clear_unsent & writeback) & (held | set_held | set_holding);
      read_pending <= read_start | (read_pending & ~read_done);
    end
  end

  assign holding = held;

  // Compare with the event in S1
  assign line_match = valid & (line == compare_line);

endmodule
