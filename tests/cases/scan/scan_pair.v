// Two scan chains of four flops

module scan_pair (clk, rst_n, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire [3:0] a;
  wire [3:0] b;
  wire [3:0] a_data;
  wire [3:0] b_data;

  // Functional paths
  AND2x2_ASAP7_75t_L u_a_data0 (.A(rst_n), .B(a[3]), .Y(a_data[0]));
  AND2x2_ASAP7_75t_L u_a_data1 (.A(rst_n), .B(a[0]), .Y(a_data[1]));
  AND2x2_ASAP7_75t_L u_a_data2 (.A(rst_n), .B(a[1]), .Y(a_data[2]));
  AND2x2_ASAP7_75t_L u_a_data3 (.A(rst_n), .B(a[2]), .Y(a_data[3]));
  AND2x2_ASAP7_75t_L u_b_data0 (.A(rst_n), .B(b[3]), .Y(b_data[0]));
  AND2x2_ASAP7_75t_L u_b_data1 (.A(rst_n), .B(b[0]), .Y(b_data[1]));
  AND2x2_ASAP7_75t_L u_b_data2 (.A(rst_n), .B(b[1]), .Y(b_data[2]));
  AND2x2_ASAP7_75t_L u_b_data3 (.A(rst_n), .B(b[2]), .Y(b_data[3]));

  // Chain 0
  SDFHx1_ASAP7_75t_L u_a0 (.CLK(clk), .D(a_data[0]), .SE(scan_en), .SI(scan_in[0]), .QN(a[0]));
  SDFHx1_ASAP7_75t_L u_a1 (.CLK(clk), .D(a_data[1]), .SE(scan_en), .SI(a[0]), .QN(a[1]));
  SDFHx1_ASAP7_75t_SL u_a2 (.CLK(clk), .D(a_data[2]), .SE(scan_en), .SI(a[1]), .QN(a[2]));
  SDFHx1_ASAP7_75t_L u_a3 (.CLK(clk), .D(a_data[3]), .SE(scan_en), .SI(a[2]), .QN(a[3]));
  BUFx2_ASAP7_75t_L u_out0 (.A(a[3]), .Y(scan_out[0]));

  // Chain 1
  SDFHx1_ASAP7_75t_L u_b0 (.CLK(clk), .D(b_data[0]), .SE(scan_en), .SI(scan_in[1]), .QN(b[0]));
  SDFHx1_ASAP7_75t_L u_b1 (.CLK(clk), .D(b_data[1]), .SE(scan_en), .SI(b[0]), .QN(b[1]));
  SDFHx1_ASAP7_75t_L u_b2 (.CLK(clk), .D(b_data[2]), .SE(scan_en), .SI(b[1]), .QN(b[2]));
  SDFHx1_ASAP7_75t_L u_b3 (.CLK(clk), .D(b_data[3]), .SE(scan_en), .SI(b[2]), .QN(b[3]));
  INVx1_ASAP7_75t_L u_out1 (.A(b[3]), .Y(scan_out[1]));
endmodule
