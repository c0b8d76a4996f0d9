bank-route-1: first routed bank
===============================

Cause
-----

The first clock tree of the bank left the state SRAM's read clock 44 ps behind
the latest flop and put 2,374 hold buffers into the bank, 8.9% of its cell
area. Two things did it. The SRAM clock pins (25 fF each) were hung on the
nearest ungated leaf, which was the small leaf of the lockup latches, so that
net's buffer drove 60 fF with a 138 ps edge::

    clkbuf_leaf_36_clk/Y (BUFx6f_ASAP7_75t_L)   59.95 fF  138.43 slew   39.93
    u_pipeline.u_state.u_macro/wclk              142.19 slew   43.33

And hold repair had only BUFx2 and BUFx4 to work with, since the kit's delay
cells are barred with the other small cells. The SRAM inputs need 50 ps of hold
(the typical-only view), and every bank input port needs 30 to 45 ps, because
its register is clocked after the mean arrival that the port budget counts
from, and the 5% derates widen that at the slow corner.

Fix
---

* Each SRAM gets a BUFx12f of its own at its clock pin. Its input is tried on
  the 16 nearest ungated tree nets, and the one that brings the pin nearest to
  the flops' mean latency at the slow corner is kept (150.1 ps against a mean
  of 156.7 ps).
* The delay cells ``HB1xp67`` to ``HB4xp67`` are freed for hold repair alone.
  ``HB4xp67`` gives about 50 ps at the slow corner in the area of a BUFx4.
* The hold margin is 5 ps, which covers the 4 to 6 ps by which flat timing
  reads hold inside a bank worse than the bank alone.
* Every port gets a buffer (BUFx2 in, BUFx4f out), as the electrical check
  asks.
* After the tree is built, the scan chains are stitched again leaf by leaf, so
  that neighbours on a chain share their clock leaf (131 and 86 leaves on the
  two chains).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first tree
     - this run
   * - clock skew, SS / FF (ps)
     - 62.3 / 43.1
     - 18.8 / 16.9
   * - latency, mean SS / FF (ps)
     - 159.5 / 95.9
     - 146.3 / 86.7
   * - hold buffers, share of cell area
     - 8.9%
     - 4.0%
   * - setup WNS, SS, extracted (ps)
     -
     - +49.9
   * - hold WNS, FF, extracted (ps)
     -
     - +7.0
   * - router DRC markers
     -
     - 0
   * - cells
     - 13,917
     - 13,535

Both modes are met at both corners (shift: +4,036 ps setup, +7.0 ps hold).
The bank's clock budget was first set from this bank (153.5 ps SS, 91.5 ps FF)
and set again once, in top-route-1, to what it takes in place.

Unchecked
---------

The SRAM timing rests on the kit's typical-only views (10% derate) and is an
estimate. ASAP7's technology LEF has no antenna rules, so the antenna check
finds nothing by construction. The layout check here is the router's own;
sign-off's DRC and LVS have not been run on this GDS.
