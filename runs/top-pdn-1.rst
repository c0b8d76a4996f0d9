top-pdn-1: bump feed points and the top's M8 and M9 straps
==========================================================

Cause
-----

Until this run, sign-off fed the top's static IR analysis along every M9
strap, which is as if the whole M9 layer were a bump. With the feed points of
35 pads of 16 um for each rail on a 50 um grid (``scripts/bump_sources.py``,
``doc/plan.rst``, section Power grid) the top missed its 2.5% share on the
layout of commit 953d85d::

    FAIL  ir           0 of 2 items passed, 1365 s
            fail drop/VDD: 2.8456 % (at most 2.5), 19.9 mV at u_bank0 (41.688, 221.4)
            fail drop/VSS: 3.35 % (at most 2.5), 23.4 mV at u_bank6 (228.312, 33.48)

The M8 and M9 straps were 1.6 um wide, 25 um apart for each net, so each pad
fed one M9 strap, and the current of a corner bank crossed up to 25 um of
1.6 um M9 and M8 (0.25 ohm/um) on its way in. The flat run of the whole path
(``make own-flat-ir``, ``runs/flat-ir-1.rst``) read 3.59% on VDD and 4.08% on
VSS on that grid, against 3%.

Fix
---

M8 and M9 carry supply alone at the top, so their straps now take the
layers' width limit of 2 um at a pitch of 6.25 um for each net, with 1.125 um
between a VDD and a VSS strap. A pad covers three straps of its net, and the
feed points lie every micrometre along each of them (1,785 points a rail).
M7 and the band's M5 and M6 are unchanged, so the signal layers keep their
tracks.

Results
-------

Figures from the top's sign-off IR check and from the flat run, both at the
sign-off power (140.9 mW, each bank 15.43 mW with the SRAM shares added).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.6 um every 25 um
     - 2 um every 6.25 um
   * - top alone, VDD / VSS (%)
     - 2.85 / 3.35
     - 1.28 / 1.32
   * - flat, VDD / VSS (%)
     - 3.59 / 4.08
     - 0.99 / 1.67
   * - top setup at SS / hold at FF, flow's final report (ps)
     - +49.4 / +4.7
     - +45.7 / +4.7

The top's whole sign-off run on this grid (before the line-rate change of
commit 731f73a) passed every check but the four line-rate goals, DRC on
193 of 962 windows included, with no M4.W.3 marker left over the banks' state
SRAMs::

    PASS  ir           2 of 2 items passed, 2904 s
    PASS  drc          3 of 3 items passed, 1962 s
    PASS  grid         7 of 7 items passed, 907 s
    SIGNOFF OPEN cpa_top (not signed off): 28 passed; open: goals

Unchecked
---------

The feed points are ideal sources: the bump, package and board resistance is
not modelled, nor are the pads themselves. The bump places are an assumption
of this block, and a chip's bump map may differ. The SRAM power is the kit's
Liberty figure plus the fixed shares of the bank's limits, so the drop over
the SRAMs is an estimate.
