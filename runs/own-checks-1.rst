own-checks-1: flat timing, clock table and cell mix of the routed design
=======================================================================

``make own-checks`` on the layout rebuilt at commit c7a045d (both levels
routed, the bank with its strengthened grid). The CSV files beside this
record are copies of what ``scripts/flat_timing.tcl``,
``scripts/clock_table.tcl`` and ``scripts/cell_mix.tcl`` wrote into
``build/checks/``. Every check passed.

Flat timing
-----------

The top netlist is linked with the eight banks' netlists, and each bank's
SPEF is read by its instance path (99.7% of drivers annotated).

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - hold WNS (ps)
     - worst bank-boundary setup / hold (ps)
   * - func
     - SS
     - +18.0
     - +14.1
     - +56.3 / +47.1
   * - func
     - FF
     - +173.0
     - +5.4
     - +273.7 / +21.9
   * - shift
     - SS
     - +4191.3
     - +14.1
     - +4597.0 / +47.1
   * - shift
     - FF
     - +4274.7
     - +5.4
     - +4739.4 / +21.9

Clock
-----

Insertion from the top's clock port to every flip-flop and SRAM clock pin is
333.1 to 373.9 ps at SS (skew 40.8 ps) and 199.6 to 225.5 ps at FF (skew
25.9 ps), against 600 and 100 ps. Each bank's pin-to-sink latency lies
between 139.8 and 141.5 ps at SS and at 83.5 ps at FF, within 20 ps of the
budget of 137.0 and 83.5 ps. The table per bank instance is in
``clock_table_slow.csv`` and ``clock_table_fast.csv``.

Cell mix
--------

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - hold buffers, share of cell area
     - SLVT share of cells
     - utilization at the floorplan, final
   * - cpa_bank
     - 13,523
     - 4.07%
     - 0.4%
     - 53.9%, 69.5%
   * - cpa_top
     - 54,188
     - 2.27%
     - 2.1%
     - 15.4%, 21.2%

Scan and reset
--------------

Each bank's two chains shift 1,841 flip-flops each, and the top's eight
chains 5,363 or 5,364 each, bank chains included; every chain passes the
shift simulation. The four-state reset check leaves no control output
unknown after reset at either level.
