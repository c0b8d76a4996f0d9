own-checks-2: the project's own checks of the signed-off layout
================================================================

``make own-checks`` and ``make own-checks-selftest`` on the layout rebuilt at
commit 3460a0f, the one that ``runs/signoff-2.rst`` signs off. The CSV files
beside this record are copies of what the scripts wrote into
``build/checks/``. Every check passed, and every self-test failed on its bad
input.

Flat timing
-----------

The top netlist is linked with the eight banks' netlists, and each bank's
SPEF is read by its instance path (99.8% of drivers annotated).

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - hold WNS (ps)
     - worst bank-boundary setup / hold (ps)
   * - func
     - SS
     - +31.5
     - +27.2
     - +58.2 / +53.8
   * - func
     - FF
     - +160.4
     - +10.3
     - +254.8 / +20.6
   * - shift
     - SS
     - +4176.5
     - +27.2
     - +4554.4 / +53.8
   * - shift
     - FF
     - +4261.0
     - +10.3
     - +4715.6 / +20.6

With the top's hold margin at 15 ps the same check read -1.8 ps of hold at FF
from the input ``mesh_in_dat_data[208]`` to its port register. That input's
budget counts from a register inside a bank, which the flat clock reaches
earlier than the top alone assumes. The margin is now 25 ps.

Clock
-----

Insertion from the top's clock port to every flip-flop and SRAM clock pin is
374.8 to 414.7 ps at SS (skew 39.9 ps) and 226.6 to 255.5 ps at FF (skew
29.0 ps), against 600 and 100 ps. Each bank's pin-to-sink latency lies
between 141.5 and 144.0 ps at SS and between 85.2 and 87.1 ps at FF, within
20 ps of the budget of 137.0 and 83.5 ps. The table per bank instance is in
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
     - 13,472
     - 3.33%
     - 0.5%
     - 54.4%, 69.4%
   * - cpa_top
     - 77,207
     - 9.30%
     - 11.3%
     - 17.9%, 27.0%

The 25 ps hold margin added about 14,000 delay cells at the top, against
3,375 hold cells at 15 ps. The share stays under 10%, but only the inputs
whose budgets count from a bank's register need the larger margin.

Flat IR
-------

``make own-flat-ir`` reads 0.99% on VDD and 1.66% on VSS from the bumps to
the worst cell of ``u_bank0`` and ``u_bank4``, against 3%
(``runs/flat-ir-1.rst``, ``flat_ir.csv``).

Scan and reset
--------------

Each bank's two chains shift 1,850 flip-flops each, and the top's eight
chains 5,663 or 5,664 each, bank chains included; every chain passes the
shift simulation. The four-state reset check leaves no control output
unknown after reset at either level.
