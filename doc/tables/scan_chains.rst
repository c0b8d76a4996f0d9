.. Written by scripts/handoff_tables.py from runs/signoff-5/cpa_bank_scan_chains.csv runs/signoff-5/cpa_top_scan_chains.csv. Run make doc-tables to refresh.

.. list-table:: Scan chains (signoff-5)
   :header-rows: 1

   * - level
     - chain
     - flip-flops
     - lockup latches
     - inverting stages
     - inverted
     - bank chains
   * - cpa_bank
     - 0
     - 1835
     - 1
     - 1835
     - yes
     - -
   * - cpa_bank
     - 1
     - 1836
     - 1
     - 1836
     - no
     - -
   * - cpa_top
     - 0
     - 5636
     - 3
     - 5636
     - no
     - u_bank0 chain 0 u_bank0 chain 1
   * - cpa_top
     - 1
     - 5636
     - 3
     - 5640
     - no
     - u_bank1 chain 0 u_bank1 chain 1
   * - cpa_top
     - 2
     - 5636
     - 3
     - 5640
     - no
     - u_bank2 chain 0 u_bank2 chain 1
   * - cpa_top
     - 3
     - 5636
     - 3
     - 5642
     - no
     - u_bank3 chain 0 u_bank3 chain 1
   * - cpa_top
     - 4
     - 5636
     - 3
     - 5640
     - no
     - u_bank4 chain 0 u_bank4 chain 1
   * - cpa_top
     - 5
     - 5636
     - 3
     - 5636
     - no
     - u_bank5 chain 0 u_bank5 chain 1
   * - cpa_top
     - 6
     - 5636
     - 3
     - 5638
     - no
     - u_bank6 chain 0 u_bank6 chain 1
   * - cpa_top
     - 7
     - 5637
     - 3
     - 5637
     - yes
     - u_bank7 chain 0 u_bank7 chain 1
