// Reset pipeline

module cpa_reset
  import cpa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic port_rst_n,
  output logic [BANKS-1:0] bank_rst_n,
  output logic ingress_rst_n,
  output logic link_rx_rst_n,
  output logic link_tx_rst_n,
  output logic mesh_tx_rst_n,
  output logic xbar_rst_n
);

  // Stretch the reset near the pad
  // A reset can be a single cycle, while the top's units see it two cycles after the pin and the
  // banks three. Held for RESET_HOLD cycles after the pin rises, it reaches every unit after all
  // that was under way at the pin has reached that unit. Each unit is then in reset for at least four cycles.
  localparam int RESET_HOLD = 4;

  logic [1:0] hold_count;
  logic rst_n_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= 2'(RESET_HOLD - 1);
      rst_n_stage <= 1'b0;
    end else begin
      if (hold_count != '0) begin
        hold_count <= hold_count - 2'd1;
      end
      rst_n_stage <= hold_count == '0;
    end
  end

  // Hold the port registers from the pin until the units are reset
  // The valid and credit outputs clear at the first edge that sees the pin low, and stay clear
  // until the units behind them have been reset, so that nothing from before the reset leaves.
  assign port_rst_n = rst_n & rst_n_stage;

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
