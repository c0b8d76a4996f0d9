route-overflow-1: the global routes' tracks over the reserve
=============================================================

Both levels keep a quarter of each routing layer's capacity for the detailed
router (``routing_adjustments`` in each level's settings). The final global
route of release 1.0 ends with tracks over that reserve at both levels, and
with no gcell edge short of real tracks. The detailed router then routes both
levels without a violation. This run reads the congestion maps of those
routes and asks whether the router can take the count to zero.

Where the tracks are
--------------------

The top's 90 tracks lie on 89 gcell edges, on the horizontal layers only (M2
25, M4 48, M6 17). 67 of them are in one column of gcells at x = 92.9 to
93.5 um, y = 88 to 122 um, in the south half of the band where it meets the
west end of the second bank column. That column holds the mesh egress's
header queues of the east banks (64 scan flops, 25 three-input select gates
and 12 clock gates within 3 um), and the band's east-west nets pass through
it: the 784 nets on those edges span 74 um in the median. Most of the rest
(20 tracks) lie at x = 210 to 230 um in the same half of the band.

The bank's 17 tracks lie on 14 edges (M3 8, M5 2, M6 7), at x = 42 to 50 um,
y = 16 to 24 um. That is the lower west corner of the line SRAM (placed at
48.8, 17.3 um), where the wires to the first of its west-edge pins turn in.

Router experiments
------------------

Each experiment opened the saved global-route database of the release build
(placement unchanged) and ran the global route again. Run again as in the
flow, the bank's count comes out at 16, one below the flow's own route.

.. list-table:: Tracks over the reserve (gcell edges)
   :header-rows: 1

   * - global route
     - cpa_top
     - cpa_bank
   * - as in the flow, a quarter of each layer kept
     - 90 (89)
     - 16 (14)
   * - a fifth kept on M4 and above, a quarter on M2 and M3
     - 85 (83)
     - 12 (10)
   * - as in the flow, with up to 100 rounds of congestion repair
     - 90 (89)
     - 16 (14)

Two more runs of the bank took the flow from the floorplan to the global
route with the soft blockage in front of the SRAMs' pin edges carried on
below each SRAM, which leaves the wires into the lowest pins more room.

.. list-table:: Bank, blockage strip carried on below the SRAMs
   :header-rows: 1

   * - strip below each SRAM
     - tracks over the reserve (edges)
     - setup slack at global route
   * - none (release 1.0)
     - 17 (14)
     - +18.8 ps
   * - 5.4 um
     - 4 (3), all at the line SRAM's lower west corner
     - +20.1 ps
   * - 10.8 um
     - 12 (10), over the bank's middle
     - +32.0 ps

The router ends its repair rounds as soon as no edge is short of real tracks,
after 17 rounds at the top and 6 in the bank in these runs, and a higher
limit on rounds changes nothing. A
smaller reserve lowers the count only by what it frees, and the router again
stops short of zero. So the count falls only with less demand at the two
spots above, as the bank's 5.4 um strip shows, though it does not reach zero
either. At the top it would mean moving the mesh egress's east-bank queues.
Each such change rebuilds its level and needs a new whole sign-off, so none
was made in the design, and the counts stay open.

The router's own lines from these runs are in ``tools/logs/route-overflow-1.txt``.
