top-place-2: repeaters on the band
==================================

Cause
-----

top-place-1 added about 25,000 repeaters to the 34,000 cells of synthesis.
Tracing every repeater back to its driver gave three causes.

* Synthesis flattened the crossbar, and the per-column merge of the banks'
  outbound data folded into complex gates at the middle of the band. Each
  bank's 256 data bits then ran there on their own, through four or five
  repeaters, for example bank 3 (x = 327 um) to an ``AO332`` at x = 189 um.
* The router's repair sharpens the edges of every net that runs into or over a
  bank, against crosstalk that no limit of the specification asks about. It
  accounted for 12,000 of the cells of placement, and on the global routes of
  the first clock-tree run it added 20,170 buffers to 19,450 nets and raised
  the band's overflow from 343 to 711 tracks.
* The rest is the band's wire count. About 4,000 nets span 60 to 360 um, and
  at the kit's wire resistance the repair keeps unbuffered runs to some 60 to
  100 um.

Pricing signal wires at M6 and M7 cut the repeaters by a quarter, but the
global route puts the long nets on M2 to M4 as much as on M6 (their guides:
25% M2, 18% M3, 25% M4, 10% M5, 16% M6, 5% M7), a weighted 27 ohm/um against
the kit's estimate of 32. The kit's value was kept.

Fix
---

* The crossbar's column slices (``cpa_xbar_slice``) stay modules in synthesis,
  so each column merges its two banks in place.
* The crosstalk repair is turned off in the router's settings (tools/).
* Every top port gets a buffer (BUFx2 in, BUFx4f out), as the electrical check
  asks.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - cells after detailed placement
     - added to synthesis
   * - top-place-1
     - 60,832
     - 26,743
   * - slices kept
     - 60,147
     - 26,017
   * - port buffers added
     - 57,761
     - 23,672
   * - crosstalk repair off (this run)
     - 45,755
     - 11,666

Setup at detailed placement stayed met (WNS +64.6 ps, SS, estimated wires).

Left in the RTL
---------------

Of the 2,479 signals that cross the die's vertical centre line, about 1,000 are
the four 256-bit data streams, which the plan accounts for. The rest are bus
copies that the RTL sends across the whole band:

* every bank's header outputs (``msg_*``, 72 bits) go to both the mesh egress
  at the west edge and the link transmit orderer at the east edge, so all
  eight headers cross the band (about 600 signals) where a per-column merge,
  like the data streams', would send each direction's headers once;
* the request and snoop headers (``req_*``, ``snp_*``, 61 bits each) are
  broadcast from the west and east edges to all eight banks;
* the counters and error logs (``csr_*``, 16 bits a bank) all run to the
  register port.

Unchecked
---------

The repeater counts are those of the placement. The clock tree and hold
repair add their own cells later (top-route-1).
