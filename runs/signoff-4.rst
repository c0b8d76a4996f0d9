signoff-4: the adopted line-rate design through layout and sign-off
===================================================================

The line-rate design of ``runs/throughput-9.rst`` was adopted in commit
3a3fe0f, with the bank testbench's cases of commits 5f2d626 and ddadcfa.
Both levels were built with ``make gds`` at eight threads from those
sources, then the own checks ran, and each level got a whole sign-off with
``--record``, the bank first. The top's run started during the bank's third
run and shared the machine with testbench and mutant runs and a CI run of a
clean clone.

Layout
------

.. list-table:: Build of commit 3a3fe0f, eight threads
   :header-rows: 1

   * - figure
     - bank
     - top
   * - synthesis
     - 11,199 cells, 1,889.9 um2 of standard cells, 55.4% of the rows at the floorplan
     - 47,275 cells at the floorplan
   * - global route: setup, hold, tracks over the reserve
     - +41.9 ps, +7.3 ps, 20
     - +24.4 ps, +11.1 ps, 142
   * - final, after the routed ECO stage: setup, hold
     - +47.0 ps, +6.6 ps (no miss)
     - +24.3 ps, +4.4 ps (no miss)
   * - detailed-route violations
     - 0
     - 0
   * - cells at the end, hold buffers, SLVT
     - 13,851; 4.36% of cell area; 1.0% of cells
     - 62,700; 1.75% of cell area; 2.7% of cells

A build at four threads gave the same figures. Before the review's offer fix
(R5-1), a build of the adopted RTL gave 279 tracks over the reserve at the
top and 29 in the bank, so the count moves with small changes of the
netlist, as the placement draws of ``runs/route-overflow-2.rst`` showed.

Flat timing over both levels (``make own-checks``) gives +28.7 ps setup and
+24.7 ps hold at SS, and +6.6 ps hold at FF, in both modes. Clock insertion
from the top's root is 320.3 to 350.4 ps at SS and 191.8 to 210.2 ps at FF,
with 30.1 and 18.4 ps of skew over all sinks, and each bank's pin-to-sink
latency lies within 2 ps of its budget at both corners (132.9 to 134.4 ps
against 137.0 at SS, 81.6 to 83.1 against 83.5 at FF).

The bank
--------

The first whole run failed its design check: the testbench's bound on a
parked read's wait read the pipeline's flops, and a bench may not reach
inside the design. With the bound taken at the ports the second run failed
only on mutants, 25 of 30 caught against 85%. Two new cases of the bank
testbench caught three of the survivors (commits 5f2d626 and ddadcfa), and
the third run passed:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 97 s
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed, 707 s
   PASS  mutants      2 of 2 items passed, 770 s
   figures: synth_cells=11199 die_area_um2=5582.9 core_area_um2=5262.8 cell_area_um2=2432.1
            ... power_mw=15.995 period_ns=1.111 setup_slack_ns=0.048309 hold_slack_ns=0.005195 ...
   SIGNOFF PASS cpa_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Bank sign-off, against the release
   :header-rows: 1

   * - figure
     - release 1.0
     - this run
   * - setup, hold
     - +29.3 ps, +8.2 ps
     - +48.3 ps, +5.2 ps
   * - cells at synthesis
     - 11,342
     - 11,199
   * - cell area at the end
     - 2,428.4 um2
     - 2,432.1 um2
   * - IR drop, VDD and VSS, fed at the top's vias
     - 0.37%, 0.35%
     - 0.37%, 0.35%
   * - lines and branches covered
     - above 90%
     - 99.7%, 99.2%
   * - mutants caught, all and control
     - above 85% and 70%
     - 90% (27 of 30), 95% (19 of 20)

The mutants that survive are a clock inverted at the state SRAM's write
clock pin, the grant count missing a grant of the offer in S1, a check in
S1 for a parked data event at a snoop entry that no event reaches, and the
output register's reload not holding off a new line's read in the same
cycle. They are listed and have no test yet.

The top
-------

The top's whole run with ``--record`` started at 01:32 and shared the
machine with the bank's third run, the mutant cases and a CI run; its
constraint audit took 41 minutes of the 120 that ``patience = 2`` allows.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 304 s
   PASS  mutants      2 of 2 items passed, 1241 s
   PASS  drc          3 of 3 items passed, 2929 s
   PASS  slack        36 of 36 items passed, 3367 s
   PASS  sdc          20 of 20 items passed, 5838 s
   PASS  ir           2 of 2 items passed, 5973 s
   PASS  routing      6 of 6 items passed, 6690 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cpa_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Top sign-off, against release 1.0
   :header-rows: 1

   * - figure
     - release 1.0
     - this run
   * - setup (``func`` at SS), hold (FF)
     - +61.4 ps, +8.3 ps
     - +34.4 ps, +9.0 ps
   * - IR drop, VDD and VSS, fed at the bumps
     - 1.06%, 1.26%
     - 1.12%, 1.33%
   * - new transactions, cycles per 1,000
     - 780
     - 780
   * - link transmit, link receive, mesh in, mesh out, cycles per 100 lines
     - 313, 313, 300, 325
     - 300, 300, 265, 300
   * - snoop latency, cycles
     - 8
     - 9
   * - mutants caught, all and control
     - above 85% and 70%
     - 93% (28 of 30), 70% (14 of 20)

Both levels give SIGNOFF PASS. The top's control mutants are caught exactly
at the bar. Its survivors include the offer's search, the shared ``held``
flop's clear for writebacks and a reset term of a match-flop gate enable,
all in the banks, and have no test yet.
