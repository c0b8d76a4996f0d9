flat-ir-1: static drop from the bumps into a north and a south bank
===================================================================

Run
---

Each level's sign-off analyses its own grid: the bank fed at its M6 pins as
ideal sources, the top with every bank drawing its current at its pins. The
drop that the top grid adds on the way into a bank's own grid, and the drop
along a bank's M6 straps between the top's M7 straps, are seen only when both
are solved in one piece (design review DR-12). ``make own-flat-ir`` builds
one flat layout in which ``u_bank0`` (north, R0) and ``u_bank4`` (south, MX)
are expanded from the routed bank, and solves both rails from the bump feed
points of ``signoff/cpa_top.toml`` against the 3% limit.

``scripts/flat_ir.py build`` places the bank's cells, SRAMs and supply wiring
at each instance's origin, mirroring the south copy, and leaves the other six
banks as macros. Fillers draw nothing and are left out, and the signal nets
are not read. The supply pins of both levels become plain wires, and each
feed point becomes a 1 um source pin on M9. The run checks that every one of
the top's M6-M7 vias over an expanded bank lands on that bank's own M6 wires
(104 on VDD and 84 on VSS for each bank) and that both grids are connected.
``scripts/flat_ir.tcl`` then gives every instance its power and solves each
rail.

.. list-table::
   :header-rows: 1

   * - layers
     - resistance
     - source
   * - M1 to M6
     - 1.268, 0.832, 0.654, 0.487, 0.463, 0.380 ohm/sq
     - the kit's RC script, per-micron value times minimum width
   * - M7 to M9
     - 0.401 ohm/sq
     - M7's kit value, also given to M8 and M9, which have none
   * - V1 to V8
     - 17.2, 17.2, 17.2, 11.8, 11.8, 8.2, 8.2, 6.3 ohm a cut
     - the kit's RC script

Power follows the sign-off runs of the same layout. Top cells take the top's
report, bank cells the bank's, and each SRAM its report figure plus the share
that the bank's limits add for the drop analysis (3 mW a line-data SRAM, 1 mW
a state SRAM), as the bank's own IR check does. The top's report gives a bank
instance no power of its own, so each of the six macro banks draws what an
expanded bank does (15.43 mW). The design draws 140.61 mW in all, and every
one of the 109,671 instances has a figure.

Results
-------

On the layout of commit 3460a0f, with the top's M8 and M9 straps 2 um wide
every 6.25 um a net (``runs/top-pdn-1.rst``)::

      pass  VDD: worst drop 6.92 mV (0.99% of 0.7 V) at u_bank4/u_pipeline.u_state.u_macro (25.1, 34.7), at most 3%
      pass  VSS: worst drop 11.63 mV (1.66% of 0.7 V) at u_bank4/u_pipeline.u_state.u_macro (25.1, 35.4), at most 3%

.. list-table::
   :header-rows: 1

   * - region
     - VDD worst (mV / %)
     - VSS worst (mV / %)
   * - ``u_bank0``
     - 5.23 / 0.75
     - 11.54 / 1.65
   * - ``u_bank4``
     - 6.92 / 0.99
     - 11.63 / 1.66
   * - band
     - 3.59 / 0.51
     - 2.79 / 0.40
   * - six macro banks, at their pins
     - 4.20 / 0.60
     - 3.83 / 0.55

The same run on the earlier grid (1.6 um M8 and M9 straps every 25 um) read
3.59% on VDD and 4.08% on VSS.

The worst point in both banks is the state SRAM. It draws about 6 mW, 8.5 mA
a rail, which reaches it along the bank's 0.288 um M6 straps from the top's M7
straps, 10.8 um apart for each net. The bank alone, fed along its whole M6
straps, reads only 0.31% there. In the flat run the cells of a bank lie 1.0%
(VDD) and 1.6% (VSS) below its least-drooped cell, which is more than the
bank's 0.5% share, while the total stays within 3%. M7 straps over each bank's
state SRAM would shorten that path.

Self-test
---------

``make own-checks-selftest`` runs the check on two bad inputs. A missing top
power report stops it with ``FAIL  power report: no file``. A copy of the top
layout without its M6-M7 vias over ``u_bank4`` fails with ``0 of 0 top M6-M7
vias land`` for that bank on both nets and with both grids found
disconnected, while ``u_bank0`` still passes.

Unchecked
---------

The SRAM figures come from typical-only models, so every drop over an SRAM
is an estimate. The feed points are ideal sources, and the bump and package
resistance is not modelled. The six macro banks draw their power at their
pins, so their figures leave out their own grid. Only the static drop at one
supply voltage was solved.
