top-clock-1: trunk, H-tree and column trees
===========================================

Cause
-----

The plan gives the top a trunk from the clock port in the south row's central
channel to the band's centre, an H-tree along the band, and leaves that match
the banks' own latency. Three ways of building it were tried on the placed
top.

* The tree builder alone, from the port: 12 levels, the top's flops between
  299 and 385 ps at SS (86 ps apart), and no trunk or H-tree of the plan's
  shape.
* A hand-placed H-tree (root, west and east branches, one tap in front of each
  pair of banks) with the tree builder run on the four tap nets and on every
  gated net by name: each net got a tree of its own, and the tree builder did
  not balance the gated branches against the rest. 11,631 of the 12,874 top
  flops are behind clock gates, and they came at 417 to 596 ps, against 371 to
  396 ps for the others.
* The same H-tree with the taps' outputs made the clock's sources while the
  trees are built: gated and ungated flops both came to a mean of 394 ps, and
  the bank pins were clocked early by the latency that their timing view
  gives.

The four column trees are balanced each alone, so their depths differed
(column means 380 to 436 ps at SS). After the tree, most scan paths at the top
needed a hold buffer, because neighbours on a chain hung on different leaves:
13,835 hold buffers, 10.8% of the top's cell area.

Fix
---

* The trunk and the H-tree are placed by script (``clk_root``, ``clk_west``,
  ``clk_east``, ``clk_column_0`` to ``3``, all BUFx16f, on the band's centre
  line) and kept as built.
* The taps are the clock's sources while the column trees are built, then the
  constraints are read again from the port.
* Delay buffers (BUFx4f, about 20 ps at SS) go ahead of each tap whose column
  comes early, until every column is within half a buffer of the latest. A
  bank counts in its column as its pin's latency plus the bank budget.
* The scan chains are stitched again leaf by leaf after the tree, at both
  levels.
* The bank budget was set again, once, from flat timing in place: 137.0 ps at
  SS and 83.5 ps at FF (first 153.5 and 91.5 ps, read from the bank alone with
  the constraints' BUFx4 on its clock pin).

Results
-------

From the project's flat clock table on the final layouts (latency from the
clock port, mean of early and late arrival):

.. list-table::
   :header-rows: 1

   * - corner
     - sinks
     - insertion, least to largest (ps)
     - skew (ps)
     - top flops (ps)
     - bank pin to sinks (ps)
   * - SS
     - 42,362
     - 317.4 to 358.7
     - 41.4
     - 326.0 to 358.7
     - 130.3 to 132.2
   * - FF
     - 42,362
     - 191.6 to 218.2
     - 26.6
     - 197.9 to 218.0
     - 78.3 to 78.9

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - hold buffers at the top
     - 13,835 (10.8% of cell area)
     - 3,067 (2.4%)
   * - hold buffers in the bank
     - 6.0%
     - 4.4%
   * - top cells after global routing
     - 63,048
     - 49,779

Every target of the clocks is met: insertion at most 600 ps, skew over both
levels at most 100 ps, every bank within 20 ps of its budget.

Unchecked
---------

The bank's pin-to-sink latency in the table counts its lockup latches as
sinks. The SRAM clock pins rest on typical-only views.
