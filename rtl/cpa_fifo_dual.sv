// Gated FIFO with two writes a cycle

module cpa_fifo_dual #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8,
  parameter int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic push_first,
  input  logic [WIDTH-1:0] first_data,
  input  logic push_second,
  input  logic [WIDTH-1:0] second_data,
  input  logic pop,
  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [COUNT_BITS-1:0] count
);

  logic [DEPTH-1:0] write_pointer;
  logic [DEPTH-1:0] next_write_pointer;
  logic [DEPTH-1:0] read_pointer;
  logic [DEPTH-1:0][WIDTH-1:0] selected;
  logic write_one;
  logic write_two;
  logic [WIDTH-1:0] lead_data;

  // The earlier of the two writes goes to the write pointer
  assign write_one = push_first | push_second;
  assign write_two = push_first & push_second;
  assign lead_data = push_first ? first_data : second_data;
  assign next_write_pointer = {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};

  // Move the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      count <= '0;
    end else begin
      if (write_two) begin
        write_pointer <= {next_write_pointer[DEPTH-2:0], next_write_pointer[DEPTH-1]};
      end else if (write_one) begin
        write_pointer <= next_write_pointer;
      end
      if (pop) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
      count <= count + COUNT_BITS'(push_first) + COUNT_BITS'(push_second) - COUNT_BITS'(pop);
    end
  end

  // Write each entry through its own clock gate
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic lead_write;
    logic trail_write;
    logic entry_clock;
    logic [WIDTH-1:0] entry;

    assign lead_write = write_one & write_pointer[index];
    assign trail_write = write_two & next_write_pointer[index];

    cpa_clock_gate u_gate (
      .clk(clk),
      .enable(lead_write | trail_write | !rst_n),
      .test_enable(scan_en),
      .clock_out(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= write_pointer[index] ? lead_data : second_data;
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
