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

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic                    arrived;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_slot;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   owed;
  logic [WIDTH-1:0]        slot_data [DEPTH];

  // Pick the slot for the pin from registers alone, so the pin meets only a write enable
  assign write_slot = arrived ? ((write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1)
                              : write_pointer;

  // Slots, which are the pin registers of the data
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic             slot_clock;
    logic [WIDTH-1:0] data;

    cpa_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset | (in_valid && write_slot == POINTER_BITS'(slot))),
      .test_enable (scan_en),
      .clock_out   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      data <= in_data;
    end

    assign slot_data[slot] = data;
  end

  assign head = slot_data[read_pointer];

  // A beat that arrived last cycle is visible at once and counted from the registered valid
  assign waiting = arrived || count != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      arrived <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      arrived <= in_valid;
      if (arrived) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(arrived) - COUNT_BITS'(pop);
    end
  end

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
