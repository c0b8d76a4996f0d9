// Reset pipeline

module cpa_reset
  import cpa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic [BANKS-1:0] bank_rst_n,
  output logic ingress_rst_n,
  output logic link_rx_rst_n,
  output logic link_tx_rst_n,
  output logic mesh_tx_rst_n,
  output logic xbar_rst_n
);

  logic rst_n_stage;

  // Register the port once near the pad
  always_ff @(posedge clk) begin
    rst_n_stage <= rst_n;
  end

  // Give every bank and unit its own second stage, so all see the reset in the same cycle
  always_ff @(posedge clk) begin
    bank_rst_n <= {BANKS{rst_n_stage}};
    ingress_rst_n <= rst_n_stage;
    link_rx_rst_n <= rst_n_stage;
    link_tx_rst_n <= rst_n_stage;
    mesh_tx_rst_n <= rst_n_stage;
    xbar_rst_n <= rst_n_stage;
  end

endmodule
