.. Written by scripts/handoff_tables.py from runs/signoff-4/cpa_top_flat_timing.csv. Run make doc-tables to refresh.

.. list-table:: Flat timing over both levels (signoff-4)
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - hold WNS (ps)
     - worst boundary setup (ps)
     - worst boundary hold (ps)
     - drivers with parasitics
     - result
   * - func
     - SS
     - +28.7
     - +24.7
     - +67.1
     - +56.2
     - 99.7%
     - pass
   * - func
     - FF
     - +206.4
     - +6.6
     - +266.9
     - +22.1
     - 99.7%
     - pass
   * - shift
     - SS
     - +4206.0
     - +24.7
     - +4585.7
     - +56.2
     - 99.7%
     - pass
   * - shift
     - FF
     - +4262.2
     - +6.6
     - +4738.8
     - +22.1
     - 99.7%
     - pass
