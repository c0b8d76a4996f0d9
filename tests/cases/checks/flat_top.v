// Small top with two banks in series

module cpa_top (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;
  wire launch_q;
  wire bank0_out;
  wire bank1_out;
  wire capture_q;

  DFFHQNx1_ASAP7_75t_L launch_flop (.CLK(clk), .D(data_in), .QN(launch_q));
  cpa_bank u_bank0 (.clk(clk), .data_in(launch_q), .data_out(bank0_out));
  cpa_bank u_bank1 (.clk(clk), .data_in(bank0_out), .data_out(bank1_out));
  DFFHQNx1_ASAP7_75t_L capture_flop (.CLK(clk), .D(bank1_out), .QN(capture_q));
  BUFx2_ASAP7_75t_L out_buffer (.A(capture_q), .Y(data_out));
endmodule
