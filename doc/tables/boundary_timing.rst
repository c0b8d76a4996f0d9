.. Written by scripts/handoff_tables.py from runs/signoff-5/cpa_top_boundary_timing.csv. Run make doc-tables to refresh.

.. list-table:: Worst slack across each bank boundary, func mode (signoff-5)
   :header-rows: 1

   * - instance
     - direction
     - setup SS (ps)
     - hold SS (ps)
     - setup FF (ps)
     - hold FF (ps)
   * - ``u_bank0``
     - top to bank
     - +100.5
     - +152.4
     - +283.4
     - +70.4
   * - ``u_bank0``
     - bank to top
     - +105.3
     - +92.3
     - +305.5
     - +46.4
   * - ``u_bank1``
     - top to bank
     - +143.7
     - +113.9
     - +304.0
     - +51.0
   * - ``u_bank1``
     - bank to top
     - +113.2
     - +62.0
     - +304.0
     - +26.7
   * - ``u_bank2``
     - top to bank
     - +129.4
     - +141.7
     - +283.4
     - +68.2
   * - ``u_bank2``
     - bank to top
     - +107.7
     - +68.7
     - +310.3
     - +29.6
   * - ``u_bank3``
     - top to bank
     - +116.9
     - +131.6
     - +280.4
     - +57.1
   * - ``u_bank3``
     - bank to top
     - +92.5
     - +111.8
     - +313.7
     - +54.0
   * - ``u_bank4``
     - top to bank
     - +98.2
     - +160.7
     - +289.4
     - +64.7
   * - ``u_bank4``
     - bank to top
     - +139.3
     - +63.1
     - +304.9
     - +28.7
   * - ``u_bank5``
     - top to bank
     - +118.2
     - +75.7
     - +307.3
     - +35.2
   * - ``u_bank5``
     - bank to top
     - +137.6
     - +57.1
     - +307.3
     - +24.4
   * - ``u_bank6``
     - top to bank
     - +111.8
     - +129.1
     - +301.6
     - +52.6
   * - ``u_bank6``
     - bank to top
     - +153.7
     - +63.7
     - +301.6
     - +23.2
   * - ``u_bank7``
     - top to bank
     - +124.6
     - +127.8
     - +285.7
     - +54.0
   * - ``u_bank7``
     - bank to top
     - +125.2
     - +81.3
     - +316.8
     - +35.1

.. list-table:: Worst slack across each bank boundary, shift mode (signoff-5)
   :header-rows: 1

   * - instance
     - direction
     - setup SS (ps)
     - hold SS (ps)
     - setup FF (ps)
     - hold FF (ps)
   * - ``u_bank0``
     - top to bank
     - +4595.1
     - +152.4
     - +4750.0
     - +70.4
   * - ``u_bank0``
     - bank to top
     - +4595.1
     - +92.3
     - +4750.0
     - +46.4
   * - ``u_bank1``
     - top to bank
     - +4595.5
     - +113.9
     - +4748.5
     - +51.0
   * - ``u_bank1``
     - bank to top
     - +4595.5
     - +62.0
     - +4748.5
     - +26.7
   * - ``u_bank2``
     - top to bank
     - +4612.3
     - +141.7
     - +4754.8
     - +68.2
   * - ``u_bank2``
     - bank to top
     - +4612.3
     - +68.7
     - +4754.8
     - +29.6
   * - ``u_bank3``
     - top to bank
     - +4613.7
     - +131.6
     - +4761.1
     - +57.1
   * - ``u_bank3``
     - bank to top
     - +4613.7
     - +111.8
     - +4758.2
     - +54.0
   * - ``u_bank4``
     - top to bank
     - +4595.8
     - +160.7
     - +4749.4
     - +64.7
   * - ``u_bank4``
     - bank to top
     - +4595.8
     - +63.1
     - +4749.4
     - +28.7
   * - ``u_bank5``
     - top to bank
     - +4604.2
     - +75.7
     - +4751.8
     - +35.2
   * - ``u_bank5``
     - bank to top
     - +4604.2
     - +57.1
     - +4751.8
     - +24.4
   * - ``u_bank6``
     - top to bank
     - +4598.2
     - +129.1
     - +4746.1
     - +52.6
   * - ``u_bank6``
     - bank to top
     - +4598.2
     - +63.7
     - +4746.1
     - +23.2
   * - ``u_bank7``
     - top to bank
     - +4615.0
     - +127.8
     - +4761.3
     - +54.0
   * - ``u_bank7``
     - bank to top
     - +4615.0
     - +81.3
     - +4761.3
     - +35.1
