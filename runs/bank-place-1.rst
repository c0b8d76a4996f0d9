bank-place-1: first bank placement
==================================

Cause
-----

The plan sized the bank at 100 x 77 um for about 22,000 cells. The first
synthesis of the real RTL, with ``ENTRIES`` at 32, gave 10,823 cells (3,676
registers and 89 clock gates) in 1,827 um2 of standard cells. Synthesis's
own area figure of 3,427 um2 counts the two SRAMs' Liberty areas (1,517 and
82 um2) too. On the planned outline the cells would have filled only about
33% of the core less the SRAMs and halos.

Fix
---

The outline was derived again from the cell area, at 54% utilization over the
core less the SRAMs and their halos:

* free area needed: 1,827 / 0.54 = 3,383 um2
* SRAMs with a 1.08 um halo: 35.41 x 48.96 + 8.24 x 18.96 = 1,890 um2
* core: about 5,270 um2, kept near the planned aspect ratio
* die: 83.376 x 66.96 um (193 columns of 0.432 um and 31 rows of 2.16 um),
  core 81.216 x 64.8 um with a 1.08 um margin

The die is a whole number of 0.432 um columns and 2.16 um rows, so that the
site, M4 and M5 tracks repeat at every bank of the top in R0 and MX.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - planned outline
     - this run
   * - die
     - 100 x 77 um
     - 83.376 x 66.96 um
   * - utilization at the floorplan
     - about 33%
     - 53.5%
   * - WNS at SS, detailed placement
     -
     - +127.6 ps
   * - TNS
     -
     - 0
   * - cells after placement
     -
     - 11,321
   * - scan flops, chains
     -
     - 3,676 on 2 chains of 1,838

From the detailed placement report::

    u_snoop_queue.u_fifo.count[2]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1053.09  925.44  127.65 (MET)
    Design area 3841 um^2 73% utilization.

The longest register-to-register path runs from the update queue's read
pointer through S0 select to ``u_pipeline.s1_line[13]`` in 26 cells (874 ps,
+174 ps of slack).

Unchecked
---------

Timing is on placement estimates with ideal clocks. The clock tree, hold and
routing are not run yet. The SRAM figures rest on typical-only views and are
estimates.
