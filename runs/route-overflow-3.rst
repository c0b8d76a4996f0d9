route-overflow-3: the bank's last tracks, and the early SRAM clock's skew
=========================================================================

Variant B5 of ``runs/route-overflow-2.rst`` (SRAM clock pins hung 25 ps ahead
of the flops' mean latency, and the cells on the line SRAM's read and write
data pins fenced into two boxes west of its pin strip through both
placements) came closest to a bank global route without tracks over the
reserve. This run found where its last tracks lie, tried to remove them, and
looked for the early clock at a smaller skew. Every variant started from the
release's saved stages (commit a5a0ac7, whose flow, RTL and constraints are
84e0e98's) and went to global route at one thread on placement seeds 1 to 4.
None of it is in the design.

Reading the count
-----------------

The router prints its overflow line before each extra repair iteration, so
when the last iteration clears the last track no line follows. The earlier
record read that last line, and gave B5 one track on every seed. The final
congestion table of the same logs reads 1, 0, 0 and 1: seeds 2 and 3 end
clean, and the router warns that the congestion report file then still
holds the first route's markers. The places that record gives for B5's seeds
2 and 3 were therefore the first route's, and its counts for the fence
variants after B5 may be one track high on some seeds; their layouts were
not kept, so this was not checked. The release's own counts (17 in the bank,
90 at the top) agree with their final tables. The counts below are the final
tables' totals.

Where the tracks lie
--------------------

.. list-table:: B5's last tracks
   :header-rows: 1

   * - seed
     - gcell (um)
     - layer
     - nets
   * - 1
     - (42.75, 24.51)
     - M3, vertical, 13 tracks
     - 8 write-select outputs, 2 read-select nets, a gated clock leaf
   * - 4
     - (48.45, 35.34)
     - M6, horizontal, 6 tracks
     - 7 write-select outputs

Both belong to the 256 wires from the write buffer's head select below the
line SRAM to the inverters that drive its write-data pins. Those wires reach
the pins either up the corridor west of the SRAM, which the 256 read wires
share in the other direction, or over the SRAM and across its pin column on
M6, where M4 is taken by the pins. The router splits them between the two by
cost, each route is full to within a track, and the placement seed decides
which one tips. Changes that tilt the split only move the track:

- fencing the write-select gates below the corridor: 560, 566, 3, 7;
- fencing the write drivers into the pin strip: 16, 11, 10, 7;
- a 6.48 um strip for the line SRAM, a lane free of cells (X1): 0, 1, 3, 0,
  with the read fence then short of horizontal tracks;
- the bank's line-data pins held west of the SRAM's edge: 47 to 65, and it
  would change the pins the top sees.

Zero on every seed therefore needs fewer wires through that corner, not
another split of the same 512.

The early clock's skew
----------------------

B5's skew at global route is 40 to 52 ps against the release's 13.5 ps. To be
early, each SRAM's clock buffer is fed from a trunk net of the tree, and the
wire to the SRAM then becomes part of that net and makes every sink below it
up to 20 ps late (367 sinks above 180 ps on seed 1, 262 of them the write
buffer's flops). A smaller advance alone (10, 15 or 20 ps) cuts the skew to
17 to 40 ps but brings back 8 to 403 hold cells on the write-data pins and
1 to 4 tracks per seed. An isolation buffer beside the feed's driver takes
that wire off the trunk (K2), and leaving the state SRAM at the mean, whose
inputs do not need the advance (K3), gives a skew of 25 to 42 ps.

.. list-table:: Bank at global route, seeds 1 to 4
   :header-rows: 1

   * - variant
     - tracks over the reserve
     - WNS (ps)
     - hold WNS (ps)
     - skew (ps)
     - hold cells, all (on the write-data pins)
   * - release (seed 1)
     - 17
     - 18.8
     - 8.4
     - 13.5
     - 1,442 (218)
   * - B5
     - 1, 0, 0, 1
     - 49.1, 27.6, 39.3, 29.9
     - 9.2, 8.5, 7.9, 9.4
     - 51.8, 46.9, 40.4, 44.8
     - 846 to 1,440 (0 to 66)
   * - K2
     - 0, 1, 0, 1
     - 17.9, 10.9, 29.3, 31.7
     - 9.9, 6.5, 8.5, 9.3
     - 24.1, 35.3, 45.6, 28.9
     - 833 to 1,032 (0 to 32)
   * - K3
     - 1, 1, 0, 0
     - 41.8, 4.8, 39.2, 34.0
     - 9.7, 8.9, 7.9, 8.6
     - 24.9, 33.5, 41.5, 32.1
     - 741 to 1,030 (0 to 20)
   * - X1 with K3
     - 1, 0, 1, 0
     - 6.6, 32.7, 25.1, 35.3
     - 8.0, 8.9, 7.2, 8.9
     - 33.0, 26.6, 45.7, 25.4
     - 711 to 1,007 (0 to 23)

The patches of B5, K2, K3 and X1 are kept in ``runs/route-overflow-3/``
(``patch -p1`` on this commit). K2 and K3 change ``flow/clock.tcl`` and X1
``flow/global_place.tcl``, which the top shares.

Not done
--------

- No variant reached zero on every seed, so none was routed on to the end;
  B5's seed 1 route of the earlier record stands.
- Flat skew, flat hold and the top with any of these banks were not run, and
  X1's floorplan was not put through the floorplan check, whose utilization
  its wider strip raises.
- Some hold-cell counts of the variants not listed were not taken before
  their layouts were removed.
