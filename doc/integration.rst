Integration notes
=================

This page is for the chip team that places Seabreeze-CPA next to the mesh
stop and the link layer. The behaviour at the ports is specified in
``doc/interface.rst``, and the structure and budgets in ``doc/plan.rst``.

Views
-----

``make handoff`` builds the views from a clean checkout into
``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``cpa_top.gds``, ``cpa_bank.gds``
   * - abstract
     - ``cpa_top.lef``, ``cpa_bank.lef``
   * - timing
     - ``cpa_top_{ss,tt,ff}.lib``, ``cpa_bank_{ss,tt,ff}.lib``, each written with one corner loaded
   * - netlist
     - ``cpa_top.v``, ``cpa_bank.v``
   * - parasitics
     - ``cpa_top_{ss,ff}.spef``, ``cpa_bank_{ss,ff}.spef``
   * - constraints
     - ``cpa_top.func.sdc``, ``cpa_top.shift.sdc``

The SRAM macros have only a typical timing view. Every figure that rests on
them is an estimate, and the block is timed with a 10% derate on them.

Placement
---------

The mesh ports lie on the west edge, the link ports on the east edge, and the
register port, scan, reset and clock on the south edge, with ``clk`` at the
central channel of the south bank row. Place the block so that the mesh
stop's port registers face the west edge and the link layer's face the east
edge. The port budgets assume no more than a buffer and a short wire outside
the block. The block uses M1 to M7 for signals and M8 and M9 for supply.
Supply must reach the M9 straps from bumps at a 50 um pitch for each rail.
The drop figures assume 16 um pads on the straps at the places given in
``doc/plan.rst`` (section Power grid).

Clock
-----

``clk`` is the only clock. Its insertion delay from the port to any sink is
at most 600 ps, and the skew across the block, SRAM clock pins included, is
at most 100 ps. The table of insertion delay and skew for each bank instance
is in ``runs/`` and the README.

Reset and bring-up
------------------

``rst_n`` is synchronous and active low, timed as an input with 600 ps
outside the block. The mesh stop and the link layer must clear their credit
counters for this block in the same cycle in which they see ``rst_n`` low.
The block returns its receive credits one a cycle a few cycles after reset.

After every reset, software writes 1 to ``CTRL.ENABLE`` before any local
request or remote snoop can enter. After a reset of this block alone, do this
only once the remote homes and the on-die caching agents hold no transaction
from before the reset, because a late response could otherwise be taken by a
new transaction with the same tracker ID.

Test
----

Scan shift runs at 100 MHz with ``scan_en`` high. The eight chains run from
``scan_in[k]`` to ``scan_out[k]``, each through a share of the top's
flip-flops and bank ``k``'s two chains. Scan flip-flops have only an inverted
output, so each chain inverts the data an odd or even number of times; the
chain table in ``runs/`` gives the length and inversion of each chain.
