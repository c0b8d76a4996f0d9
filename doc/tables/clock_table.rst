.. Written by scripts/handoff_tables.py from runs/signoff-4/cpa_top_clock_table.csv. Run make doc-tables to refresh.

.. list-table:: Clock insertion and skew by instance (signoff-4)
   :header-rows: 1

   * - instance
     - insertion SS (ps)
     - mean SS (ps)
     - skew SS (ps)
     - pin to sink SS (ps)
     - insertion FF (ps)
     - mean FF (ps)
     - skew FF (ps)
     - pin to sink FF (ps)
   * - ``u_bank0``
     - 324.3 to 335.6
     - 329.3
     - 11.3
     - 132.9
     - 198.3 to 207.7
     - 203.0
     - 9.4
     - 81.7
   * - ``u_bank1``
     - 324.6 to 335.9
     - 329.6
     - 11.3
     - 133.0
     - 198.2 to 207.6
     - 202.9
     - 9.4
     - 81.7
   * - ``u_bank2``
     - 329.9 to 341.2
     - 334.9
     - 11.3
     - 133.1
     - 200.5 to 209.9
     - 205.2
     - 9.4
     - 81.7
   * - ``u_bank3``
     - 320.7 to 332.0
     - 325.7
     - 11.3
     - 134.4
     - 198.1 to 207.5
     - 202.7
     - 9.4
     - 83.1
   * - ``u_bank4``
     - 324.2 to 335.5
     - 329.1
     - 11.3
     - 132.9
     - 198.2 to 207.6
     - 202.8
     - 9.4
     - 81.6
   * - ``u_bank5``
     - 325.4 to 336.7
     - 330.4
     - 11.3
     - 133.0
     - 199.0 to 208.4
     - 203.6
     - 9.4
     - 81.7
   * - ``u_bank6``
     - 330.2 to 341.5
     - 335.2
     - 11.3
     - 133.1
     - 200.8 to 210.2
     - 205.5
     - 9.4
     - 81.8
   * - ``u_bank7``
     - 322.3 to 333.7
     - 327.3
     - 11.3
     - 134.1
     - 199.5 to 208.9
     - 204.1
     - 9.4
     - 83.1
   * - top
     - 320.3 to 350.4
     - 332.2
     - 30.1
     - -
     - 191.8 to 209.6
     - 201.3
     - 17.8
     - -
   * - all sinks
     - 320.3 to 350.4
     - 330.9
     - 30.1
     - -
     - 191.8 to 210.2
     - 202.9
     - 18.4
     - -
