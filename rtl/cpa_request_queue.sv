// Request queue, oldest ready entry first

module cpa_request_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8,
  parameter int TARGETS = 8,
  parameter int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic [TARGETS-1:0] push_target,
  input  logic [TARGETS-1:0] target_ready,
  output logic take,
  output logic [WIDTH-1:0] take_data,
  output logic [TARGETS-1:0] take_target,
  output logic [TARGETS-1:0] waiting_targets,
  output logic [COUNT_BITS-1:0] count
);

  logic [COUNT_BITS-1:0] write_place;
  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] eligible;
  logic [DEPTH-1:0] pick;
  logic [DEPTH-2:0] shift;
  logic [DEPTH-1:0][WIDTH-1:0] stored_data;
  logic [DEPTH-1:0][TARGETS-1:0] stored_target;

  // Entries below the count are valid, the oldest at place 0
  always_comb begin
    for (int place = 0; place < DEPTH; place++) begin
      valid[place] = COUNT_BITS'(place) < count;
      eligible[place] = valid[place] && (stored_target[place] & target_ready) != '0;
    end
  end

  // Take the oldest entry whose target has room, so one full target holds up only its own entries
  assign pick = eligible & (~eligible + DEPTH'(1));
  assign take = pick != '0;

  always_comb begin
    take_data = '0;
    take_target = '0;
    waiting_targets = '0;
    for (int place = 0; place < DEPTH; place++) begin
      take_data = take_data | (stored_data[place] & {WIDTH{pick[place]}});
      take_target = take_target | (stored_target[place] & {TARGETS{pick[place]}});
      waiting_targets = waiting_targets | (stored_target[place] & {TARGETS{valid[place]}});
    end
  end

  // Close the gap above the taken entry and write behind the last one
  assign shift = (DEPTH - 1)'(~(pick - DEPTH'(1)));

  assign write_place = count - COUNT_BITS'(take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(take);
    end
  end

  for (genvar place = 0; place < DEPTH; place++) begin : g_entry
    logic written;
    logic moved;
    logic entry_clock;
    logic [WIDTH-1:0] next_data;
    logic [TARGETS-1:0] next_target;
    logic [WIDTH-1:0] entry_data;
    logic [TARGETS-1:0] entry_target;

    assign written = push && write_place == COUNT_BITS'(place);

    if (place < DEPTH - 1) begin : g_above
      assign moved = shift[place] & !written;
      assign next_data = moved ? stored_data[place + 1] : push_data;
      assign next_target = moved ? stored_target[place + 1] : push_target;
    end else begin : g_top
      assign moved = 1'b0;
      assign next_data = push_data;
      assign next_target = push_target;
    end

    cpa_clock_gate u_gate (
      .clk(clk),
      .enable(written | moved | !rst_n),
      .test_enable(scan_en),
      .clock_out(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= next_data;
      entry_target <= next_target;
    end

    assign stored_data[place] = entry_data;
    assign stored_target[place] = entry_target;
  end

endmodule
