top-route-1: band height, routing and the first routed top
==========================================================

Cause
-----

The first global route of the top, with the band at 103.68 um, ended with
1,007 tracks of overflow: 632 on M4, 144 on M6 and 231 on M2. M4 and M6 were
used to 56% and 55%. This is the test of design-review finding DR-11. The
global route's guides showed 3,115 nets crossing the die's vertical centre
line, from 2,479 distinct signals, against the plan's estimate of about 1,900.
At 55% use of M4 and M6 that needs about 124 um of band before the supply
straps take their share.

The first detailed route then stopped at 230 violations, all but a few at the
die's edges:

* west and east pins on M6 met the ends of the band's M6 supply straps
  (end-of-line keep-outs to VDD and VSS);
* south pins in the central channel sat on the M7 straps that cross it
  (shorts to VSS at x = 180.6 um);
* the band's M5 and M6 straps ran on into the channels and ended against the
  banks' own M6 straps (112 metal-spacing markers at x = 83.376 um).

Fix
---

* The band is 120.96 um high, which makes the die 363.312 x 254.88 um, within
  the plan's goal of about 430 x 254 um.
* West and east pins are on M4 alone, which carries no supply strap.
* South pins keep 0.25 um clear of each M7 strap in the channel, VDD and VSS
  alike (the straps are centred every half pitch from the offset).
* The banks' macro grid has a halo of a channel's width across and the band
  gap along the band, so the band's M5 and M6 straps stop short of the
  channels.
* The ECO stage repairs only the kinds of miss that are there. Its first run
  also resized cells for setup that met, and had to route 7,269 nets again.

DR-11 at global route
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - band 103.68 um
     - band 120.96 um (this run)
   * - overflow after repair (tracks): M2 / M4 / M6 / total
     - 231 / 632 / 144 / 1,007
     - 68 / 184 / 57 / 352
   * - use of M4 / M6
     - 56% / 55%
     - 53% / 52%
   * - nets crossing the centre line
     - 3,115
     - 3,381
   * - their guides on M2 / M4 / M6 at the line
     - 1,586 / 1,840 / 1,064
     - 1,877 / 1,944 / 1,105

The overflow of the first global route varies between runs (2,191 to 7,599
tracks before repair), while the route after repair stayed between 107 and
352. Detailed routing cleared it every time: 7,076 markers after the first
pass, none after the sixth.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - router DRC markers, routed and after fill
     - 0
   * - setup WNS, func, SS / FF, extracted (ps)
     - +41.2 / +181.2
   * - hold WNS, func, SS / FF, extracted (ps)
     - +18.3 / +6.8
   * - flat setup / hold, func, SS (ps)
     - +48.5 / +15.6
   * - flat setup / hold, func, FF (ps)
     - +184.1 / +3.2
   * - cells at the top, final
     - 49,781
   * - hold buffers, share of cell area
     - 2.36%
   * - SLVT cells
     - 2.9%
   * - utilization of the band's rows
     - 20.2%
   * - signal wire
     - 1,360 mm

Shift mode meets at both corners (flat: +4,110 ps setup, +3.2 ps hold). The
ECO stage found six slew misses on the extracted wires and routed four nets
again.

Unchecked
---------

The bank timing inside the flat run rests on the SRAMs' typical-only views
and is an estimate. The layout checks are the router's own. Sign-off's DRC and
LVS of the top GDS had not been run when this was written. ASAP7 has no
antenna rules.
