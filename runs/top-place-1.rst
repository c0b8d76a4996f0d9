top-place-1: first top placement
================================

Cause
-----

With the bank at 83.376 x 66.96 um (bank-place-1), the planned die of about
430 x 254 um no longer fits the banks. The top was floorplanned around the
placed bank's abstract (LEF and slow-corner timing view from the detailed
placement, written without port drivers).

Fix
---

The die follows from the banks, the channels and the band:

* width: 4 x 83.376 + 3 x 9.936 = 363.312 um (channels 9.936 um, at most 12)
* height: 2 x 66.96 + 103.68 = 237.6 um (band from the wire count, about
  104 um, in rows of 2.16 um)

``u_bank0`` to ``u_bank3`` are placed in the north row in R0 and ``u_bank4``
to ``u_bank7`` in the south row in MX, so every bank's pins face the band. The
channels keep no rows, and the band keeps 1.08 um clear of the bank pins.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - global placement
     - detailed placement
   * - WNS at SS
     - +19.2 ps
     - +64.3 ps
   * - TNS
     - 0
     - 0
   * - cells (top only)
     - 61,826
     - 60,108
   * - scan flops, chains
     - 12,874
     - 8 chains of 1,591 to 1,592 top flops

Synthesis gave 34,066 cells (12,874 registers). Placement repair added about
25,000 repeaters (``rebuffer*``), mostly on the request, snoop and data buses
that run from the west edge to all eight banks.

From the detailed placement report::

    u_regs.requests[31]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1047.58  983.26   64.32 (MET)
    mesh_out_dat_data[246] (output)       356.00  278.81   77.19 (MET)

Global placement estimated the worst 1% of the routing at 1.160 of its
target, and the worst 5% at 1.116 horizontally and 0.715 vertically (the
placer's line is kept in ``tools/logs/top-place.txt``).

Unchecked
---------

The worst 5% of the band is estimated at 1.1 times its horizontal routing
capacity, which the global route must confirm. Timing rests on the bank's
placement-stage abstract with ideal clocks, and is an estimate. The top file
list had no ``cpa_clock_gate.sv``, so this run read a copy of the list with it
added.
