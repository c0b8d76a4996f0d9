.. Written by scripts/handoff_tables.py from runs/signoff-5/cpa_top_clock_table.csv. Run make doc-tables to refresh.

.. list-table:: Clock insertion and skew by instance (signoff-5)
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
     - 327.5 to 338.6
     - 332.1
     - 11.2
     - 133.4
     - 201.6 to 210.3
     - 206.0
     - 8.7
     - 82.4
   * - ``u_bank1``
     - 331.5 to 342.7
     - 336.1
     - 11.2
     - 131.5
     - 203.6 to 212.3
     - 208.0
     - 8.7
     - 81.1
   * - ``u_bank2``
     - 335.9 to 347.1
     - 340.5
     - 11.2
     - 132.8
     - 203.1 to 211.8
     - 207.5
     - 8.7
     - 81.4
   * - ``u_bank3``
     - 348.8 to 360.0
     - 353.5
     - 11.2
     - 133.8
     - 212.4 to 221.1
     - 216.8
     - 8.7
     - 81.8
   * - ``u_bank4``
     - 326.8 to 338.0
     - 331.4
     - 11.2
     - 133.5
     - 201.2 to 209.9
     - 205.6
     - 8.7
     - 82.5
   * - ``u_bank5``
     - 330.8 to 342.0
     - 335.4
     - 11.2
     - 131.5
     - 202.9 to 211.6
     - 207.3
     - 8.7
     - 81.1
   * - ``u_bank6``
     - 335.8 to 347.0
     - 340.5
     - 11.2
     - 131.6
     - 206.1 to 214.8
     - 210.5
     - 8.7
     - 81.1
   * - ``u_bank7``
     - 347.5 to 358.7
     - 352.2
     - 11.2
     - 133.9
     - 211.0 to 219.7
     - 215.4
     - 8.7
     - 81.8
   * - top
     - 331.5 to 357.9
     - 342.3
     - 26.4
     - -
     - 196.2 to 219.2
     - 207.9
     - 23.0
     - -
   * - all sinks
     - 326.8 to 360.0
     - 340.9
     - 33.2
     - -
     - 196.2 to 221.1
     - 209.0
     - 24.9
     - -
