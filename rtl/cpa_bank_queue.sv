// Bank input queue with credit return

module cpa_bank_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  input  logic             pop,
  output logic             waiting,
  output logic [WIDTH-1:0] head,
  output logic             credit
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] owed;

  // Storage, which is also the pin register
  cpa_bank_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (in_valid),
    .push_data (in_data),
    .pop       (pop),
    .head      (head),
    .count     (count)
  );

  assign waiting = count != '0;

  // Return one credit a cycle, the whole depth after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      owed <= COUNT_BITS'(DEPTH);
      credit <= 1'b0;
    end else begin
      owed <= owed - COUNT_BITS'(owed != '0) + COUNT_BITS'(pop);
      credit <= owed != '0;
    end
  end

endmodule
