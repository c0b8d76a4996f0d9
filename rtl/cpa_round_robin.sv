// Round-robin arbiter

module cpa_round_robin #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] upper_mask;
  logic [WIDTH-1:0] upper_request;
  logic [WIDTH-1:0] upper_grant;
  logic [WIDTH-1:0] lower_grant;

  // Take the lowest request at or above the pointer, else the lowest overall
  assign upper_request = request & upper_mask;
  assign upper_grant = upper_request & (~upper_request + WIDTH'(1));
  assign lower_grant = request & (~request + WIDTH'(1));
  assign grant = upper_request != '0 ? upper_grant : lower_grant;

  // Move the pointer past the winner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_mask <= '1;
    end else if (advance && grant != '0) begin
      upper_mask <= ~((grant << 1) - WIDTH'(1));
    end
  end

endmodule
