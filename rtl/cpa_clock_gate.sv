// Clock gate wrapper

module cpa_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic clock_out
);

  ICGx1_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (clock_out)
  );

endmodule
