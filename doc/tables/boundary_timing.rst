.. Written by scripts/handoff_tables.py from runs/signoff-4/cpa_top_boundary_timing.csv. Run make doc-tables to refresh.

.. list-table:: Worst slack across each bank boundary, func mode (signoff-4)
   :header-rows: 1

   * - instance
     - direction
     - setup SS (ps)
     - hold SS (ps)
     - setup FF (ps)
     - hold FF (ps)
   * - ``u_bank0``
     - top to bank
     - +114.1
     - +153.6
     - +281.1
     - +68.5
   * - ``u_bank0``
     - bank to top
     - +67.1
     - +101.0
     - +300.5
     - +49.2
   * - ``u_bank1``
     - top to bank
     - +115.0
     - +109.0
     - +304.3
     - +50.8
   * - ``u_bank1``
     - bank to top
     - +74.6
     - +65.4
     - +304.3
     - +27.3
   * - ``u_bank2``
     - top to bank
     - +154.2
     - +123.2
     - +285.8
     - +64.6
   * - ``u_bank2``
     - bank to top
     - +73.9
     - +63.7
     - +298.2
     - +26.4
   * - ``u_bank3``
     - top to bank
     - +123.0
     - +135.0
     - +287.5
     - +69.3
   * - ``u_bank3``
     - bank to top
     - +80.8
     - +92.3
     - +303.0
     - +45.0
   * - ``u_bank4``
     - top to bank
     - +88.7
     - +147.1
     - +279.1
     - +65.1
   * - ``u_bank4``
     - bank to top
     - +113.2
     - +56.2
     - +294.3
     - +24.7
   * - ``u_bank5``
     - top to bank
     - +99.1
     - +62.0
     - +303.7
     - +28.6
   * - ``u_bank5``
     - bank to top
     - +129.6
     - +56.6
     - +303.7
     - +22.1
   * - ``u_bank6``
     - top to bank
     - +116.3
     - +126.4
     - +303.8
     - +53.0
   * - ``u_bank6``
     - bank to top
     - +96.3
     - +62.6
     - +303.8
     - +26.3
   * - ``u_bank7``
     - top to bank
     - +93.4
     - +149.6
     - +266.9
     - +64.6
   * - ``u_bank7``
     - bank to top
     - +120.3
     - +81.2
     - +305.9
     - +38.4

.. list-table:: Worst slack across each bank boundary, shift mode (signoff-4)
   :header-rows: 1

   * - instance
     - direction
     - setup SS (ps)
     - hold SS (ps)
     - setup FF (ps)
     - hold FF (ps)
   * - ``u_bank0``
     - top to bank
     - +4593.5
     - +153.6
     - +4745.0
     - +68.5
   * - ``u_bank0``
     - bank to top
     - +4593.5
     - +101.0
     - +4745.0
     - +49.2
   * - ``u_bank1``
     - top to bank
     - +4599.0
     - +109.0
     - +4748.8
     - +50.8
   * - ``u_bank1``
     - bank to top
     - +4599.0
     - +65.4
     - +4748.8
     - +27.3
   * - ``u_bank2``
     - top to bank
     - +4598.7
     - +123.2
     - +4742.7
     - +64.6
   * - ``u_bank2``
     - bank to top
     - +4598.7
     - +63.7
     - +4742.7
     - +26.4
   * - ``u_bank3``
     - top to bank
     - +4608.6
     - +135.0
     - +4756.2
     - +69.3
   * - ``u_bank3``
     - bank to top
     - +4608.6
     - +92.3
     - +4747.5
     - +45.0
   * - ``u_bank4``
     - top to bank
     - +4585.7
     - +147.1
     - +4738.8
     - +65.1
   * - ``u_bank4``
     - bank to top
     - +4585.7
     - +56.2
     - +4738.8
     - +24.7
   * - ``u_bank5``
     - top to bank
     - +4596.4
     - +62.0
     - +4748.3
     - +28.6
   * - ``u_bank5``
     - bank to top
     - +4596.4
     - +56.6
     - +4748.3
     - +22.1
   * - ``u_bank6``
     - top to bank
     - +4598.5
     - +126.4
     - +4748.3
     - +53.0
   * - ``u_bank6``
     - bank to top
     - +4598.5
     - +62.6
     - +4748.3
     - +26.3
   * - ``u_bank7``
     - top to bank
     - +4601.2
     - +149.6
     - +4750.4
     - +64.6
   * - ``u_bank7``
     - bank to top
     - +4601.2
     - +81.2
     - +4750.4
     - +38.4
