top-place-3: the top's units guided onto their data flow
=========================================================

Cause
-----

The layout pictures, redrawn with each cell coloured by its unit, showed the
placer's own arrangement of the band. The queues that collect the eight banks'
headers sat near the middle of the band (mesh egress, link transmit HOM
queues), and crossbar slices 0 and 3 sat in columns 1 and 2, away from the
banks they serve. The table gives the median x of each unit's cells after
detailed placement, with anonymous logic counted in the unit of most of its
wired neighbours. The bank columns are centred at 41.7, 135.0, 228.3 and
321.6 um.

.. list-table::
   :header-rows: 1

   * - unit
     - unguided (um)
     - guided (um)
   * - mesh ingress
     - 97.0
     - 79.8
   * - mesh egress
     - 116.8
     - 95.8
   * - crossbar slice 0
     - 134.5
     - 66.0
   * - crossbar slice 1
     - 151.3
     - 146.4
   * - crossbar slice 2
     - 241.0
     - 240.1
   * - crossbar slice 3
     - 249.1
     - 319.7
   * - link receive
     - 251.5
     - 294.2
   * - link transmit
     - 173.4
     - 225.7

Fix
---

The first global placement fences the mesh ingress, the mesh egress and slice
0 into the west end of the band, the link receive decoder, the link transmit
orderer and slice 3 into the east end, and slices 1 and 2 into boxes of their
columns. The fences are removed right after it. The plan's floorplan section
gives the boxes. Registers and
the slices' cells are found by instance name. The anonymous logic joins the
unit of most of its wired neighbours. Beside the 20,204 named cells, 25,642
anonymous cells got their unit that way, in 4 rounds.

Three other ways were tried on the same netlist and left out:

* Starting the placement from the named cells set into their boxes changed
  nothing. The first placement ended at 1,198,325 um of wire against
  1,202,125 um, with every unit where it was before.
* Fences that held only the named cells kept the anonymous logic out of them,
  so a unit's logic sat outside its own registers. The first placement ended
  at 1,957,712 um of wire, against 1,202,125 um unguided.
* Fences for the slices alone, 40 x 60 um at each column's centre, met
  setup at global routing by only +4.1 ps and left 3,624 tracks of overflow.

End boxes 105 um wide, with the slice boxes centred on columns 1 and 2, gave
+30.7 ps of setup WNS, 2,028 tracks of overflow, 1,632,118 um of wire and
76,068 cells at global routing. The kept boxes (130 um ends) gave more
overflow but less wire and fewer cells, and both routed without violations.

Results
-------

Both runs start from the same synthesis netlist (commit 906d5a0 unguided,
d8c9018 guided) with 4 threads. The unguided rebuild gave the same figures as
the 8-thread build before it.

The unguided global route ended with 1,253 tracks over the reserve on 1,248
gcell edges, one edge short of real tracks, its tightest area at 106% of what
detailed routing can fill, and 1,794,070 um of wire. The guided one ended
with 2,256 tracks on 2,094 edges, none short of real tracks, its tightest
area at 108%, and 1,604,626 um of wire. The router's lines are kept in
``tools/logs/top-place.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - unguided
     - guided
   * - setup WNS after detailed placement, SS (ps)
     - +70.8
     - +59.2
   * - setup WNS / TNS at global routing, SS (ps)
     - -5.2 / -5.2
     - +32.3 / 0.0
   * - hold WNS at global routing (ps)
     - +12.7
     - +20.6
   * - global-route wirelength (um)
     - 1,794,070
     - 1,604,626
   * - global-route overflow (tracks)
     - 1,253
     - 2,256
   * - nets across the die's vertical centre line
     - 3,759
     - 2,485
   * - cells at global routing
     - 77,170
     - 73,365
   * - cell area at global routing (um2)
     - 11,640.6
     - 11,305.2
   * - hold buffers, share of cell area
     - 9.04%
     - 8.65%
   * - SLVT share of cells
     - 11.3%
     - 3.3%
   * - top clock sinks at global routing, SS: mean / skew (ps)
     - 415.3 / 60.8
     - 370.7 / 25.8
   * - detailed-route wirelength (um)
     - 1,565,582
     - 1,427,468
   * - detailed-route violations
     - 0
     - 0
   * - final setup / hold WNS, func, SS (ps)
     - +24.4 / +32.9
     - +41.0 / +49.0
   * - final setup / hold WNS, func, FF (ps)
     - +171.8 / +17.6
     - +206.2 / +20.2
   * - top clock sinks, final, SS: mean / skew (ps)
     - 389.7 / 40.0
     - 350.1 / 21.2

The guides are kept. Every figure improves but the global-route overflow,
which rises by 1,003 tracks. It gathers at x from 80 to 120 um near the
band's north edge, where the north banks' header buses enter the mesh egress,
and at x from 200 to 220 um, at the east edge of the column 2 box. The
detailed router clears it. The final figures are the flow's own reports of
the routed top, not sign-off's.

Unchecked
---------

Sign-off, flat timing over both levels, the clock table per bank instance,
the flat IR run and the scan shift were not run on the guided layout. The
final rows above come from this rebuild to the final database, and the
unguided ones from the build of commit 906d5a0. Because the global placement
script changed, the bank's flow stages are stamped anew and rebuild. The
rebuilt bank's abstract and the top's synthesis netlist were compared by
checksum and are unchanged.
