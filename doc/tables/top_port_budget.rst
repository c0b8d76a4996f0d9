.. Written by scripts/handoff_tables.py from runs/signoff-4/cpa_top_port_budget.csv. Run make doc-tables to refresh.

.. list-table:: Port budgets of ``cpa_top`` (signoff-4)
   :header-rows: 1
   :widths: 8 8 50 6 8 10 10

   * - edge
     - direction
     - ports
     - pins
     - layers
     - max delay (ps)
     - min delay (ps)
   * - west
     - input
     - ``mesh_in_dat_data[255:0]``, ``mesh_in_dat_tag[8:0]``, ``mesh_in_dat_valid``, ``mesh_in_req_hdr[95:0]``, ``mesh_in_req_valid``, ``mesh_in_rsp_hdr[95:0]``, ``mesh_in_rsp_valid``, ``mesh_out_dat_credit``, ``mesh_out_rsp_credit``, ``mesh_out_snp_credit``
     - 463
     - M4
     - 720
     - 0
   * - west
     - output
     - ``mesh_in_dat_credit``, ``mesh_in_req_credit``, ``mesh_in_rsp_credit``, ``mesh_out_dat_data[255:0]``, ``mesh_out_dat_tag[20:0]``, ``mesh_out_dat_valid``, ``mesh_out_rsp_hdr[95:0]``, ``mesh_out_rsp_valid``, ``mesh_out_snp_hdr[95:0]``, ``mesh_out_snp_valid``
     - 475
     - M4
     - 720
     - 0
   * - east
     - input
     - ``link_rx_flit[255:0]``, ``link_rx_valid``, ``link_tx_credit[3:0]``
     - 261
     - M4
     - 500
     - 0
   * - east
     - output
     - ``link_rx_credit[3:0]``, ``link_tx_flit[255:0]``, ``link_tx_valid``
     - 261
     - M4
     - 500
     - 0
   * - south
     - input
     - ``ahb_haddr[11:0]``, ``ahb_hready``, ``ahb_hsel``, ``ahb_hsize[2:0]``, ``ahb_htrans[1:0]``, ``ahb_hwdata[31:0]``, ``ahb_hwrite``, ``rst_n``, ``scan_en``, ``scan_in[7:0]``
     - 62
     - M5 M7
     - 600
     - 0
   * - south
     - output
     - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``, ``scan_out[7:0]``
     - 42
     - M5 M7
     - 600
     - 0
   * - south
     - clock
     - ``clk``
     - 1
     - M7
     - -
     - -
