.. Written by scripts/handoff_tables.py from runs/signoff-5/cpa_top_flat_timing.csv. Run make doc-tables to refresh.

.. list-table:: Flat timing over both levels (signoff-5)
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
     - +37.2
     - +25.3
     - +92.5
     - +57.1
     - 99.7%
     - pass
   * - func
     - FF
     - +211.3
     - +6.2
     - +280.4
     - +23.2
     - 99.7%
     - pass
   * - shift
     - SS
     - +4182.2
     - +24.4
     - +4595.1
     - +57.1
     - 99.7%
     - pass
   * - shift
     - FF
     - +4256.1
     - +6.2
     - +4746.1
     - +23.2
     - 99.7%
     - pass
