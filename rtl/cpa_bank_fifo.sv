// Bank FIFO

module cpa_bank_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  localparam int POINTER_BITS = $clog2(DEPTH),
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic [WIDTH-1:0]      head,
  output logic [COUNT_BITS-1:0] count
);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [WIDTH-1:0]        slot_data [DEPTH];

  // Slots, each loaded straight from push_data under its own gate
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic             slot_clock;
    logic [WIDTH-1:0] data;

    cpa_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset | (push && write_pointer == POINTER_BITS'(slot))),
      .test_enable (scan_en),
      .clock_out   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      data <= push_data;
    end

    assign slot_data[slot] = data;
  end

  assign head = slot_data[read_pointer];

  // Pointers and fill level
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

endmodule
