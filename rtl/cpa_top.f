rtl/cpa_pkg.sv
rtl/cpa_fifo.sv
rtl/cpa_fifo_dual.sv
rtl/cpa_round_robin.sv
rtl/cpa_request_queue.sv
rtl/cpa_reset.sv
rtl/cpa_ingress.sv
rtl/cpa_link_rx.sv
rtl/cpa_link_tx.sv
rtl/cpa_mesh_channel.sv
rtl/cpa_mesh_tx.sv
rtl/cpa_xbar_slice.sv
rtl/cpa_xbar.sv
rtl/cpa_regs.sv
rtl/cpa_top.sv
