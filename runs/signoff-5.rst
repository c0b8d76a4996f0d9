signoff-5: the reset and scan enable mends through layout and sign-off
======================================================================

The RTL of commit 4c0ac6c (reset held past the pin, one mesh DAT credit) and
the constraints of commit 06f796a (``scan_en`` timed in ``shift``) change
both laid-out levels, so both were built again with ``make gds`` at eight
threads, and each got a whole sign-off with ``--record``, the bank first,
then the own checks ran on the same layout (``runs/reset-1.rst`` has the
faults and the testbench runs).

First build
-----------

The first build, with the flow of commit 06f796a, routed both levels clean.
Its bank was the layout of ``runs/signoff-4.rst`` (same DEF and netlist), and
it gave SIGNOFF PASS with ``--record``. The top's first whole run failed two
checks:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 131 s
           fail bench/runs: 14 runs (at most 12)
   FAIL  electrical   12 of 13 items passed, 1190 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

The sign-off bench allows twelve runs, so the two new runs replace
``test=stride`` and the second random seed there (commit 6b3755a); both
stay in ``make sim``, where all fourteen pass. ``rst_n`` now feeds a gate
first, the port register reset. The flow put the input buffer back after the
first placement, and the incremental timing-driven placement took it out
again (``flow: input rst_n buffered after buffer_ports``, then a 5_global_place
netlist with ``rst_n`` on an inverter and an AND2). The flow now holds each
input's net to its buffer from there on (commit 0a5b8df); the scan inputs
stay free, because the chains are stitched again after the clock tree. That
rebuilds both levels from their global placement.

Layout
------

.. list-table:: Build of commit 0a5b8df, eight threads
   :header-rows: 1

   * - figure
     - bank
     - top
   * - synthesis
     - 11,199 cells, 1,889.9 um2, 55.4% of the rows at the floorplan
     - 45,807 cells at the floorplan
   * - global route: setup, hold, tracks over the reserve
     - +51.0 ps, +5.5 ps, 13
     - +35.3 ps, +10.8 ps, 367
   * - final, after the routed ECO stage: setup, hold
     - +56.7 ps, +5.9 ps (no miss)
     - +50.2 ps, +12.2 ps (a hold miss of 1.0 ps with the shifted input delays repaired, 2,233 nets routed again)
   * - detailed-route violations
     - 0
     - 0
   * - cells at the end, hold buffers, SLVT
     - 13,774; 4.30% of cell area; 0.9% of cells
     - 62,986; 2.48% of cell area; 2.9% of cells

Against ``runs/signoff-4.rst`` the top has 286 more cells and 1,492 more
hold buffers. By the hold-cell breakdown of the own checks, those on input
port paths rose from 1,185 to 2,455 (1.59% of cell area) and those on
internal paths from 319 to 432, while the scan shift's rose from 746 to 864.
The cause of the rise on the input paths was not traced further. The top's
global route ends with 367 tracks over the reserve instead of 142, and the
bank's with 13 instead of 20; the detailed router clears both.

Flat timing over both levels (``make own-checks``) gives +37.2 ps setup and
+25.3 ps hold at SS, and +6.2 ps hold at FF, in both modes. Clock insertion
from the top's root is 326.8 to 360.0 ps at SS and 196.2 to 221.1 ps at FF,
with 33.2 and 24.9 ps of skew over all sinks, and each bank's pin-to-sink
latency lies within 6 ps of its budget at both corners (131.5 to 133.9 ps
against 137.0 at SS, 81.1 to 82.5 against 83.5 at FF). The scan shift check
passes on every chain (5,636 to 5,637 flip-flops in each top chain) and the
four-state reset check passes at both levels.

The bank
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 48 s
   PASS  ir           2 of 2 items passed, 216 s
   PASS  mutants      2 of 2 items passed, 220 s
   figures: synth_cells=11199 die_area_um2=5582.9 core_area_um2=5262.8 cell_area_um2=2428.9
            ... power_mw=15.987 period_ns=1.111 setup_slack_ns=0.058571 hold_slack_ns=0.003103 ...
   SIGNOFF PASS cpa_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Bank sign-off
   :header-rows: 1

   * - figure
     - ``runs/signoff-4.rst``
     - this run
   * - setup, hold
     - +48.3 ps, +5.2 ps
     - +58.6 ps, +3.1 ps
   * - cell area at the end
     - 2,432.1 um2
     - 2,428.9 um2
   * - IR drop, VDD and VSS, fed at the top's vias
     - 0.37%, 0.35%
     - 0.37%, 0.35%
   * - mutants caught, all and control
     - 90% (27 of 30), 95% (19 of 20)
     - 93% (28 of 30), 95% (19 of 20)

In ``shift`` the bank's worst ``scan_en`` path, to a write-buffer clock
gate's test enable, takes 540 ps from the pin at SS, against 9.2 ns left by
its 778 ps budget.

The top
-------

The top's whole run with ``--record`` ran after the bank's, beside the own
checks and a CI run of a clean clone for part of its time; its constraint
checks finished 57 minutes into the run, within the time-outs that
``patience = 2`` doubles.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 117 s
   PASS  mutants      2 of 2 items passed, 885 s
   PASS  drc          3 of 3 items passed, 1067 s
   PASS  electrical   13 of 13 items passed, 1130 s
   PASS  slack        36 of 36 items passed, 1132 s
   PASS  sdc          20 of 20 items passed, 3423 s
   PASS  ir           2 of 2 items passed, 3643 s
   PASS  routing      6 of 6 items passed, 4043 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: bench_cycles_per_1000_txn=780 bench_link_tx_cycles_per_100_lines=300
            bench_link_rx_cycles_per_100_lines=300 bench_mesh_in_cycles_per_100_lines=265
            bench_mesh_out_cycles_per_100_lines=300 bench_snoop_latency_cycles=9 synth_cells=45807
            ... power_mw=146.12 period_ns=1.111 setup_slack_ns=0.053798 hold_slack_ns=0.011987 ...
   SIGNOFF PASS cpa_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Top sign-off
   :header-rows: 1

   * - figure
     - ``runs/signoff-4.rst``
     - this run
   * - setup (``func`` at SS), hold (FF)
     - +34.4 ps, +9.0 ps
     - +53.8 ps, +12.0 ps
   * - IR drop, VDD and VSS, fed at the bumps
     - 1.12%, 1.33%
     - 1.12%, 1.33%
   * - flat IR drop, bumps to the cells of ``u_bank0`` and ``u_bank4``
     - 0.68%, 0.87%
     - 0.68%, 0.87%; each bank at most 0.40% below its pins
   * - new transactions, cycles per 1,000
     - 780
     - 780
   * - link transmit, link receive, mesh in, mesh out, cycles per 100 lines
     - 300, 300, 265, 300
     - 300, 300, 265, 300
   * - snoop latency, cycles
     - 9
     - 9
   * - mutants caught, all and control
     - 93% (28 of 30), 70% (14 of 20)
     - 93% (28 of 30), 75% (15 of 20)

Both levels give SIGNOFF PASS. The top's seven surviving mutants are all in
the banks: the offer's search (``deferred_next``), a bit of the stored line
of the match read, a reset term of a match-flop gate enable, the offer's
hold on the watched entry, the grant room's link-line term, a watch entry
bit, and the line-data mesh queue's push. None has a test yet. The draw
takes its mutants from the whole design, so none of them lies in the code
that this change added.

What was not checked
--------------------

The sign-off's DRC deck ran on 193 of the top's 962 windows and 36 of the
bank's 63, as in earlier runs. The top's global route still ends with
tracks over the reserve (367), and detailed routing started from it.
