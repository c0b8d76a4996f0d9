bank-pdn-1: bank power grid for the static drop limit
=====================================================

Cause
-----

The bank's share of the static drop is 0.5% of each rail. The routed bank read
2.04% on VDD and 2.49% on VSS, and both worst points were the state SRAM::

    FAIL  ir
      fail drop/VDD: 2.0407 % (at most 0.5), 14.3 mV at u_pipeline.u_state.u_macro (25.072, 32.304)
      fail drop/VSS: 2.4854 % (at most 0.5), 17.4 mV at u_pipeline.u_state.u_macro (25.072, 31.536)

The state SRAM draws 5.98 mW in the analysis (its Liberty power and the 1 mW
added for it), about 8.5 mA on each rail. Its supply pins are 11 M4 bars a net,
0.096 um wide and 6 um long, and the analysis takes each pin's current at the
middle of the bar. The core grid crossed the SRAM with one M5 strap of each net,
0.9 um (VDD) and 1.8 um (VSS) off that middle. Each VDD pin was fed through one
two-cut M4-M5 via (5.9 ohm) and 0.9 um of M4 (4.5 ohm), and those eleven paths
carried 0.6 to 1.0 mA each. The via and the M4 gave about 10 mV of the 14.3 mV.
The single 0.12 um M5 strap and its two-cut M5-M6 vias gave the rest.

The cells were within the limit on VDD but not on VSS. The rows beside the state
SRAM end 1.08 um from it, where the SRAM's clock buffer (``clkbuf_macro_0``,
BUFx12f) is placed. With VSS straps every 5.4 um, that row end was fed from one
side over 4.9 um of rail, which left the buffer 6.1 mV above ground.

Fix
---

* The state SRAM has a macro grid of its own. M5 straps 0.312 um wide (a width
  of the M5 width table) run across it at a pitch of 0.864 um a net, with one
  VDD and one VSS strap 0.216 um either side of its centre line, 7 of each in
  all. Every pin now gets five-cut vias to seven straps, the nearest 0.216 um
  from its middle, and each strap lands on the M6 straps of its net over the
  SRAM. The offset is computed from the master's width.
* That grid has no halo. The core straps stop at the halo of a grid with straps
  of its own, and with the 1.08 um halo they missed the rails of the rows next
  to the SRAM. Without it the core straps run up to the SRAM's edge.
* The core M5 straps are placed every 2.7 um a net in place of 5.4 um, so that
  every row end beside an SRAM has a strap of each net within one pitch.
* The M6 straps, and so the bank's supply pins, are unchanged, so they stay
  symmetric about the horizontal centre line.

Results
-------

Drop figures come from the static IR check on the routed bank. The middle column
has the SRAM grid alone, with the core M5 straps still at 5.4 um.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - SRAM grid
     - this run
   * - drop on VDD (%)
     - 2.04
     - 0.36
     - 0.34
   * - drop on VSS (%)
     - 2.49
     - 0.88
     - 0.25
   * - state SRAM, VDD / VSS (mV)
     - 14.29 / 17.40
     - 1.87 / 1.75
     - 1.87 / 1.75
   * - line SRAM, VDD / VSS (mV)
     - 1.83 / 1.61
     - 1.83 / 1.61
     - 1.19 / 1.16
   * - worst cell, VDD / VSS (mV)
     - 2.50 / 6.10
     - 2.49 / 6.13
     - 2.38 / 1.30
   * - signal wire, all / M5 (um)
     - 99,356 / 23,231
     -
     - 99,766 / 24,200
   * - signal vias
     - 142,532
     -
     - 145,649
   * - global route overflow (tracks)
     - 9
     -
     - 14
   * - setup, SS / hold, FF (ps)
     - +66.1 / +6.4
     -
     - +64.5 / +7.2

The worst point on VDD is now the end of the row that holds ``clkbuf_macro_0``,
1.6 um past the last VDD strap::

    PASS  ir           2 of 2 items passed, 138 s
      drop/VDD: 0.33986 % (at most 0.5), 2.38 mV at clkbuf_macro_0 (20.358, 39.15)
      drop/VSS: 0.24971 % (at most 0.5), 1.75 mV at u_pipeline.u_state.u_macro (25.072, 31.536)

The grid, routing, DRC, LVS and slack checks pass on the new layout, with no
router violations and no DRC marker outside the rules that stock blocks break.
The global router's overflow was cleared by the detailed router.

Unchecked
---------

The SRAM power is the kit's Liberty figure plus the fixed share given for the
analysis, so the drop over the SRAMs is an estimate. The analysis feeds the bank
at its M6 pins as ideal sources, and the top's own drop comes on top of this. The
top was not rebuilt with the new bank. The full sign-off of the bank was not run
in this step.
