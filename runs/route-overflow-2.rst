route-overflow-2: where the tracks over the reserve come from
=============================================================

``runs/route-overflow-1.rst`` found that the router stops its repair rounds
once no gcell edge is short of real tracks, and that more rounds or a
smaller reserve do not take the count over the 25% reserve to zero. This run
looks for the demand behind the count at both levels, and tries placement,
floorplan and clock changes aimed at it, in two rounds. Every variant was
taken from its first changed stage to the global route on the release RTL
(commits 8417d43 and 84e0e98, the same RTL and scripts), with
the global placement seed (``place_seed``) drawn anew, since one draw moves
the count by more than most of the changes do. None of the changes is in the
design.

The top
-------

The release layout (seed 1) has 90 tracks over the reserve. 67 lie in the
band's south half at x = 93 um and most of the rest at x = 210 to 230 um.
The nets that cross a vertical cut through the band were counted from their
pins' bounding boxes, which is a lower bound on the tracks that they need.

.. list-table:: Nets across a vertical cut through the band, release layout, seed 1
   :header-rows: 1

   * - cut
     - south half
     - north half
     - largest groups in the south half
   * - x = 90 um
     - 1,676
     - 1,007
     - mesh egress internal 607, crossbar slice 0 to slice 1 575
   * - x = 100 um
     - 1,618
     - 1,014
     - slice 0 to slice 1 573, mesh egress internal 507
   * - x = 210 um
     - 1,860
     - 1,222
     -
   * - x = 220 um
     - 1,818
     - 1,194
     - link transmit internal 707, slice 1 to slice 2 280, slice 2 to the crossbar's arbiters 234
   * - x = 300 um
     - 1,133
     - 948
     -

At the band's use of M4 and M6 with a quarter kept (``doc/plan.rst``, 0.75 x
(20.8 + 0.83 x 15.6) = 25.3 wires per um), the band carries about 3,060
wires across a cut and each half about 1,530. At x = 210 um the nets alone
come to 3,082, and in the south half at both spots to 1,676 to 1,860. The
outbound units sit in the south half, since their pins are there (mesh out
on the west edge from y = 70 to 134 um, link transmit on the east edge from
75 to 126 um), and each of them is spread over about 90 um of the band, so
its own nets cross the same cuts as the crossbar's chained data on its way
to it. The band height that ``doc/plan.rst`` derives counted 1,900 wires at
the centre line, and the cuts near the two ends of the crossbar carry more.

.. list-table:: Top, tracks over the reserve at the final global route
   :header-rows: 1

   * - variant
     - seed 1
     - seed 2
     - seed 3
   * - release floorplan
     - 90
     - 102
     - 1,810
   * - band M5 straps at twice the pitch (half the M2-to-M5 via stacks)
     - 243
     -
     -
   * - mesh egress cells padded by one site on each side
     - 99
     -
     -
   * - mesh units guided into x = 0 to 88 um, slice 0 into 90 to 130 um
     - 140
     -
     -
   * - link transmit pins on the north half of the east edge, link receive on the south half
     - 110
     - 1,248
     -
   * - mesh units guided into x = 0 to 75 um, slice 0 into 78 to 128 um
     - 120
     - 118
     - 124
   * - mesh units and slice 0 guided into x = 0 to 80 um
     - 350
     - 110
     - 127
   * - guides kept through the second, incremental global placement
     - no route
     - no route
     - no route

Seed 3 of the release floorplan overflows at the same two places, ten times
as much, so the release layout's 90 is a good draw of a band that is full at
those cuts. Moving the link pins moved the hot spots into the north half.
Guiding the mesh units into the west end took seed 3 from 1,810 to 124 but
left about 120 on every seed, now at x = 80 to 100 um in the south half,
where slice 0, pushed out of its column, meets the mesh units. Keeping the guides through the incremental placement
left the port buffers and lockup latches, which belong to no guide, to the
gaps between the boxes, and the global route failed (GRT-0116).

The bank
--------

The bank's tracks lie in the gcell column across the line-data SRAM's west
edge and the row just below it. The SRAM's 256 read-data pins take the lowest
12.3 um of that edge and its 256 write-data pins the next, so all 512 data
wires turn round the SRAM's lower west corner on their way to and from the
south pin edge and the read registers below the SRAM. The cells there are
packed by repair: in the release layout the 8.8 um west of the SRAM's edge
are 62 to 90% full from y = 6 to 18 um, just below the SRAM, with 73 to 85
hold buffers in each 6 um of that height, against the placement density of
70%.

.. list-table:: Bank, tracks over the reserve at the final global route
   :header-rows: 1

   * - variant
     - seeds 1, 2, 3, 4
     - mean
   * - release floorplan
     - 17, 21, 18, 9
     - 16.3
   * - pin-edge soft blockage carried on 5.4 um below the SRAMs
     - 4, 8, 6, 16
     - 8.5
   * - 50% density cap on the corner (10.8 um west of the SRAM, up to 8.64 um above its lower edge) in global placement
     - 10, 14, 11, 13
     - 12.0
   * - both of the above
     - 6, 11, 5, 6
     - 7.0
   * - line SRAM mirrored (MX), read pins at the top of its edge
     - 16, 17, 19, 18
     - 17.5
   * - write-data pins at x = 24 to 48 um, read-data pins at 49 to 81 um
     - 31, 33, 18, 46
     - 32.0
   * - all data pins at x = 10 to 48 um
     - 16, 78, 63, 158
     - 78.8

Single draws (seed 1) of seven further variants gave 15 with the SRAM one
column (0.432 um) further west, with and without the strip carried on below
it, 11 and 14 with a 2.16 um soft blockage below the SRAM's whole width,
without and with that strip, 15 with a 6.48 um pin strip, and 7 and 8 with a
wider strip at the lower end of the edge. With the SRAM mirrored, the tracks move to the middle
of its edge, beside the write-data pins. Capping the corner's density in the
detailed placement as well stops it (DPL-0033), because the corner's taps and
end caps are fixed cells under the blockage.

Further variants
----------------

A second round, from commit 84e0e98, started from the same analysis and
aimed at the two causes directly. Each variant's reason, diff and figures
are summarized here.

In the bank, the SRAM's 50 ps input hold time had put 214 hold buffers on
the write-data pins alone, all in the strip and the corner, while those
inputs keep at least 250 ps of setup slack. Hanging the SRAMs' clock pins
25 ps ahead of the flops' mean latency (the SRAM's 218 ps clock-to-output
keeps read hold) takes most of them away. Fencing the cells on the read and
write pins into two boxes west of the pin strip, through both global
placements, then keeps the data wires from turning round the corner.

.. list-table:: Bank, second round, tracks over the reserve
   :header-rows: 1

   * - variant
     - seeds 1, 2, 3, 4
   * - SRAM clocks 25 ps early
     - 14, 27, 10, 5
   * - the same, with the strip below the SRAMs and the corner cap
     - 9, 6, 10, 7
   * - the same clocks, read-pin loads fenced west of the strip through both placements
     - 6, 6, 4, 2
   * - and a second fence for the write-pin drivers (B5)
     - 1, 1, 1, 1 (1, 0, 0, 1 by the final congestion table, ``runs/route-overflow-3.rst``)
   * - B5 without the early SRAM clocks
     - 1, 5, 1, 2
   * - B5 with the write select gates or a second logic level in the fences
     - 64 to 300

B5's one track lies at another place on each seed, and four more changes to
its fences did no better. Its seed 1 routed to the end without a violation,
with the ECO at +55.3 ps setup and +9.1 ps hold, and the bank's pins
unchanged. Its own clock skew at global route grows from 13.5 ps to 40 to
52 ps, and flat skew and hold were not run with it.

At the top, interleaving each edge's outbound and inbound pins over the
whole band height balances the two halves (at x = 100 um, 1,424 south and
1,147 north on seed 1), clears the spot at x = 210 to 230 um and ends the
collapse of seed 3. It also spreads the outbound units over the whole
height, so the band's total at x = 210 um rises from 3,043 to 3,117 nets.

.. list-table:: Top, second round, tracks over the reserve
   :header-rows: 1

   * - variant
     - seeds 1, 2, 3
   * - band M6 straps at twice the pitch
     - 91, 478, 88
   * - pins interleaved on both edges, with those straps
     - 108, 50, 32
   * - link edge interleaved alone, with those straps
     - 110, 515, 69
   * - pins interleaved on both edges alone
     - 102, 55, 75
   * - interleaved, mesh egress guided into the band's middle 40 um
     - 134, 81, 74
   * - interleaved, slice boxes of columns 1 and 2, or of column 1 alone, at full height
     - 101 to 112, or 77 to 107

The tracks left lie at x = 100 to 110 um in the south half, among the mesh
egress's per-bank header queues, where the nets across the cut come to 231
to 280 in each 10 um of height against roughly 250 tracks. Those nets, about
one header width for each east bank and channel, cross the cut wherever the
queues sit. The interleaved seed 3 routed to the end without a violation
(ECO +44.5 ps setup, +0.7 ps hold). The static drop with the wider M6 pitch,
flat timing and the new pin order's effect on the mesh stop and the link
layer were not checked.

Conclusion
----------

At the top, the count comes from two cuts of the band that are full: the
south half at the west end of the crossbar, where the mesh egress's own nets
meet the chained data from slice 1, and the south half at x = 210 to 230 um,
where the link transmitter's own nets meet the data from slices 1 and 2. The
outline goal fixes the band's height, so zero needs fewer nets across those
cuts. Interleaving the pins removes the second cut's count but not the
first's, since the mesh egress's per-bank header queues bring about one
header width for each east bank and channel across it wherever they sit.
That cut needs a change to the RTL or to the band's floorplan, with its own
timing closure. In the bank, early SRAM clocks and fences for the data-pin
cells take the count to one track on every seed, at the cost of the bank's
own skew. Neither level reaches zero in any variant, so no change was
adopted, and both counts stay open in the README.
