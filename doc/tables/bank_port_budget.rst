.. Written by scripts/handoff_tables.py from runs/signoff-5/cpa_bank_port_budget.csv. Run make doc-tables to refresh.

.. list-table:: Port budgets of ``cpa_bank`` (signoff-5)
   :header-rows: 1
   :widths: 8 8 44 6 8 9 9 8

   * - channel
     - direction
     - ports
     - pins
     - layers
     - max delay (ps)
     - min delay (ps)
     - timed in
   * - hom
     - input
     - ``hom_read_credit``
     - 1
     - M5
     - 778
     - 0
     - func shift
   * - msg
     - input
     - ``msg_credit[3:0]``
     - 4
     - M3 M5
     - 778
     - 0
     - func shift
   * - rdat
     - input
     - ``rdat_grant[1:0]``
     - 2
     - M3 M5
     - 778
     - 0
     - func shift
   * - req
     - input
     - ``req_line[36:0]``, ``req_node[7:0]``, ``req_opcode[3:0]``, ``req_txn[11:0]``, ``req_valid``
     - 62
     - M3 M5
     - 778
     - 0
     - func shift
   * - rst
     - input
     - ``rst_n``
     - 1
     - M3
     - 778
     - 0
     - func shift
   * - scan
     - input
     - ``scan_en``
     - 1
     - M3
     - 778
     - 0
     - shift
   * - scan
     - input
     - ``scan_in[1:0]``
     - 2
     - M3 M5
     - 778
     - 0
     - func shift
   * - snp
     - input
     - ``snp_line[36:0]``, ``snp_node[7:0]``, ``snp_opcode[3:0]``, ``snp_txn[11:0]``, ``snp_valid``
     - 62
     - M3 M5
     - 778
     - 0
     - func shift
   * - upd
     - input
     - ``upd_entry[4:0]``, ``upd_opcode[3:0]``, ``upd_source[1:0]``, ``upd_valid``
     - 12
     - M3 M5
     - 778
     - 0
     - func shift
   * - wdat
     - input
     - ``wdat_data[255:0]``, ``wdat_entry[4:0]``, ``wdat_half``, ``wdat_valid``
     - 263
     - M3 M5
     - 778
     - 0
     - func shift
   * - csr
     - output
     - ``csr_error``, ``csr_error_code[1:0]``, ``csr_error_entry[4:0]``, ``csr_occupancy[5:0]``, ``csr_request_accepted``, ``csr_snoop_accepted``
     - 16
     - M3 M5
     - 778
     - 0
     - func shift
   * - msg
     - output
     - ``msg_dest[1:0]``, ``msg_entry[4:0]``, ``msg_line[36:0]``, ``msg_node[7:0]``, ``msg_opcode[3:0]``, ``msg_txn[11:0]``, ``msg_valid``
     - 69
     - M3 M5
     - 778
     - 0
     - func shift
   * - rdat
     - output
     - ``rdat_data[255:0]``, ``rdat_dest``, ``rdat_entry[4:0]``, ``rdat_half``, ``rdat_node[7:0]``, ``rdat_request[1:0]``, ``rdat_txn[11:0]``, ``rdat_valid``
     - 286
     - M3 M5
     - 778
     - 0
     - func shift
   * - req
     - output
     - ``req_credit``
     - 1
     - M5
     - 778
     - 0
     - func shift
   * - scan
     - output
     - ``scan_out[1:0]``
     - 2
     - M3 M5
     - 778
     - 0
     - shift
   * - snp
     - output
     - ``snp_credit``
     - 1
     - M5
     - 778
     - 0
     - func shift
   * - upd
     - output
     - ``upd_credit``
     - 1
     - M3
     - 778
     - 0
     - func shift
   * - wdat
     - output
     - ``wdat_credit``
     - 1
     - M3
     - 778
     - 0
     - func shift
   * - clk
     - clock
     - ``clk``
     - 1
     - M5
     - -
     - -
     - func shift
