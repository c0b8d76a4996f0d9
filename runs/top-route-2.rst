top-route-2: banks aligned with their columns, port hold and scan outputs
=========================================================================

Cause
-----

After top-route-1 the RTL of the top grew (13,461 scan flops), and three faults
showed on the new layout.

* Flat hold at FF was +0.2 ps, on the mesh data inputs::

      mesh_in_dat_data[8] (input port clocked by clk)
      u_ingress.dat_port_data[8]$_DFF_P_/D
        200.34   input external delay (reference register, early)
        228.46   u_ingress.dat_port_data[8]$_DFF_P_/CLK (late)
          0.24   slack (MET)

  Flat timing counts the port budgets from a register near the mean over the
  banks' registers too. Its early arrival came 8 to 10 ps before the reference
  that the top alone uses, so the top's 5 ps of hold margin were used up.
* The banks of column 1 came 30 ps before the top's flops beside them (skew
  55.0 ps at SS over both levels). A column's tree clocks its banks early by
  the latency of their timing view, which counts the bank's latest sink, not
  its mean.
* Sign-off's electrical check found ``scan_out[1]`` of the bank driven by its
  lockup latch with no buffer, because the ports were buffered before the
  chains were stitched.
* Sign-off's parasitics check found the 14 nets of the hand-placed H-tree with
  no parasitics at any corner (``clk_column_0`` and 13 more). Each net had the
  name of its driving instance, and the parasitics file then named both alike.

Fix
---

* The top's hold margin is 15 ps.
* After the column trees, each bank gets delay buffers (BUFx4f) in front of its
  clock pin until its pin latency plus the bank budget is within half a buffer
  of the mean of its column's top flops. Then the columns are balanced as
  before. Six banks took one buffer each, and the taps seven in all.
* Ports are buffered after the chains are stitched, at both levels.
* The H-tree's nets are named ``clknet_*``, apart from their buffers.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - this run
   * - flat hold WNS, func, SS / FF (ps)
     - +4.8 / +0.2
     - +24.0 / +8.9
   * - flat setup WNS, func, SS / FF (ps)
     - +41.4 / +175.6
     - +45.5 / +182.8
   * - clock over both levels, SS: insertion / skew (ps)
     - 322.5 to 377.5 / 55.0
     - 330.8 to 366.4 / 35.6
   * - clock over both levels, FF: insertion / skew (ps)
     - 195.4 to 228.8 / 33.4
     - 202.3 to 222.9 / 20.6
   * - bank pin to sinks, SS / FF (ps)
     - 137.6 to 141.6 / 82.0 to 84.3
     - 138.9 to 140.0 / 82.4 to 83.3
   * - top hold buffers, share of cell area
     - 1.8%
     - 2.0%
   * - top cells, final
     - 53,684
     - 54,156
   * - bank sign-off, electrical
     - fail (scan_out[1])
     - pass
   * - top sign-off, parasitics
     - fail (14 nets)
     - pass

The top alone ends at +47.0 / +25.5 ps (setup / hold, SS) and +181.0 /
+11.1 ps (FF) on its extracted wires, with no router DRC marker. The global
route's overflow after repair was 87 tracks (M2 15, M4 49, M6 22), and 3,433
nets cross the centre line. Shift mode meets everywhere.

Both levels passed sign-off's placement, macros, grid, routing, drc, lvs,
corners, parasitics, slack, clocks, electrical, sdc, constrained and
exceptions checks, each level in a run of its own (``--only`` those checks):

.. list-table::
   :header-rows: 1

   * - level
     - setup slack (ps)
     - hold slack (ps)
     - run time
   * - cpa_bank
     - +66.1
     - +6.4
     - 6 min
   * - cpa_top
     - +41.8
     - +10.5
     - 50 min

Antenna is not applicable on ASAP7. The top's DRC ran on 193 of its 962
windows, as the command draws them, and its LVS traced the banks to their
pins only.

Unchecked
---------

Sign-off's function, logic, power and IR checks were not part of these runs.
The top's sign-off times the banks by their Liberty views, and flat timing is
the project's own check. The SRAM paths rest on typical-only views.
