.. Written by scripts/handoff_tables.py from runs/signoff-5/cpa_bank_clock_budget.csv. Run make doc-tables to refresh.

.. list-table:: Clock budget of every ``cpa_bank`` instance (signoff-5)
   :header-rows: 1

   * - corner
     - pin-to-sink budget (ps)
     - tolerance (ps)
     - first budget (ps)
     - rebudgets
   * - SS
     - 137.0
     - 20
     - 153.5
     - 1
   * - FF
     - 83.5
     - 20
     - 91.5
     - 1
