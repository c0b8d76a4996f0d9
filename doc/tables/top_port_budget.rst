.. Written by scripts/handoff_tables.py from runs/signoff-5/cpa_top_port_budget.csv. Run make doc-tables to refresh.

.. list-table:: Port budgets of ``cpa_top`` (signoff-5)
   :header-rows: 1
   :widths: 8 8 44 6 8 9 9 8

   * - edge
     - direction
     - ports
     - pins
     - layers
     - max delay (ps)
     - min delay (ps)
     - timed in
   * - west
     - input
     - ``mesh_in_dat_data[255:0]``, ``mesh_in_dat_tag[8:0]``, ``mesh_in_dat_valid``, ``mesh_in_req_hdr[95:0]``, ``mesh_in_req_valid``, ``mesh_in_rsp_hdr[95:0]``, ``mesh_in_rsp_valid``, ``mesh_out_dat_credit``, ``mesh_out_rsp_credit``, ``mesh_out_snp_credit``
     - 463
     - M4
     - 720
     - 0
     - func shift
   * - west
     - output
     - ``mesh_in_dat_credit``, ``mesh_in_req_credit``, ``mesh_in_rsp_credit``, ``mesh_out_dat_data[255:0]``, ``mesh_out_dat_tag[20:0]``, ``mesh_out_dat_valid``, ``mesh_out_rsp_hdr[95:0]``, ``mesh_out_rsp_valid``, ``mesh_out_snp_hdr[95:0]``, ``mesh_out_snp_valid``
     - 475
     - M4
     - 720
     - 0
     - func shift
   * - east
     - input
     - ``link_rx_flit[255:0]``, ``link_rx_valid``, ``link_tx_credit[3:0]``
     - 261
     - M4
     - 500
     - 0
     - func shift
   * - east
     - output
     - ``link_rx_credit[3:0]``, ``link_tx_flit[255:0]``, ``link_tx_valid``
     - 261
     - M4
     - 500
     - 0
     - func shift
   * - south
     - input
     - ``ahb_haddr[11:0]``, ``ahb_hready``, ``ahb_hsel``, ``ahb_hsize[2:0]``, ``ahb_htrans[1:0]``, ``ahb_hwdata[31:0]``, ``ahb_hwrite``, ``rst_n``, ``scan_in[7:0]``
     - 61
     - M5 M7
     - 600
     - 0
     - func shift
   * - south
     - input
     - ``scan_en``
     - 1
     - M7
     - 600
     - 0
     - shift
   * - south
     - output
     - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - 34
     - M5 M7
     - 600
     - 0
     - func shift
   * - south
     - output
     - ``scan_out[7:0]``
     - 8
     - M5 M7
     - 600
     - 0
     - shift
   * - south
     - clock
     - ``clk``
     - 1
     - M7
     - -
     - -
     - func shift
