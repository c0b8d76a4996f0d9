// Gated FIFO

module cpa_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [COUNT_BITS-1:0] count
);

  logic [DEPTH-1:0] write_pointer;
  logic [DEPTH-1:0] read_pointer;
  logic [DEPTH-1:0][WIDTH-1:0] selected;

  // Move the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (pop) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // Write each entry through its own clock gate
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clock;
    logic [WIDTH-1:0] entry;

    cpa_clock_gate u_gate (
      .clk(clk),
      .enable((push & write_pointer[index]) | !rst_n),
      .test_enable(scan_en),
      .clock_out(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= push_data;
    end

    assign selected[index] = entry & {WIDTH{read_pointer[index]}};
  end

  // Read the head
  assign head_valid = count != '0;

  always_comb begin
    head_data = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head_data = head_data | selected[index];
    end
  end

endmodule
