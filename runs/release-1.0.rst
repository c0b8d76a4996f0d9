release-1.0: the release run of commit e777763
===============================================

Release 1.0 is commit e777763. A clean checkout of that commit, with
``build/`` linked to an empty folder, was built with
``make signoff THREADS=12 SIGNOFF_FLAGS="--release --record"``. The flow
built both levels from the sources to GDS and the hand-off views in 8 min 49 s,
and the hand-off checks passed. The two sign-off runs of that target stopped
at once with ``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``, since a release run may not write the
record. On the same build, the whole sign-off of each level then ran with
``--record`` (bank first, then the top), and ``make own-checks`` after it.
The bank's whole run took about 6 minutes and the top's 78 minutes, of which
the exceptions audit took 31. ``signoff run --release`` then ran on each level
(the top's in a later session), on the same build with the new record in
place (below).

The record these runs wrote is ``runs/signoff.csv`` in commit 65e08eb,
the commit after the release that adds this record.

cpa_bank
--------

::

   PASS  slack        36 of 36 items passed, 57 s
           setup/func/SS: 0.029259 ns, snp_valid to u_snoop_queue.g_slot[1].u_gate.u_cell/ENA
           hold/func/SS: 0.023901 ns
   PASS  ir           2 of 2 items passed
           drop/VDD: 0.36671 % (at most 0.5), 2.57 mV at u_pipeline.u_state.u_macro (25.072, 32.304)
           drop/VSS: 0.35329 % (at most 0.5), 2.47 mV at u_pipeline.u_state.u_macro (25.072, 31.536)
           note: static, with ideal supplies: VDD at the 117 points of power.sources; VSS at the 120 points of power.sources
   PASS  drc          3 of 3 items passed, 238 s
           note: the deck ran on 36 of the die's 63 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
           all: 96.667 % (at least 85), 29 of 30 caught (4 others proved equivalent)
           control: 80 % (at least 70), 16 of 20 caught
   PASS  coverage     lines 502 of 502, branches 200 of 200
   PASS  goals        die_area_um2: 5582.9 (at most 5583)
   figures: synth_cells=11342 die_area_um2=5582.9 core_area_um2=5262.8 cell_area_um2=2428.4
            wire_length_um=1.0265e+05 power_mw=15.118 period_ns=1.111
            setup_slack_ns=0.029259 hold_slack_ns=0.008184
   SIGNOFF PASS cpa_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The hold slack of 8.2 ps is at FF.

``signoff run signoff/cpa_bank.toml --release`` on the same build, with the
new record in place, gave::

   PASS  record       14 of 14 items passed
   SIGNOFF PASS cpa_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults The mutant survivors are 8, 97, 99, 104
and 108 of this draw. Survivor 97 sets ``replay_push_second`` for any S2
action whenever both release flags are set, and those flags are set only in
the S1 decisions of a writeback's send or cancel, so no input can tell it
apart; the others are the clock-gate, reset-gate and reset-credit cases that
``runs/mutants-1.rst`` argues, under their new numbers. That was read from the
mutant notes, not proved again.

cpa_top
-------

::

   PASS  size         cells: 45176 cells (at most 48000), buffers and ties aside
   PASS  bench        15 of 15 items passed
   PASS  mutants      all: 90 %, 27 of 30 caught; control: 90 %, 18 of 20 caught
   PASS  coverage     lines 1323 of 1326, branches 445 of 449
   PASS  drc          3 of 3 items passed
   PASS  slack        36 of 36 items passed
           setup/func/SS: 0.061416 ns, mesh_in_rsp_valid to u_ingress.u_gate_rsp_port.u_cell/ENA
           hold/func/SS: 0.028821 ns
   PASS  exceptions   3 of 3 items passed, 3515 s
   PASS  ir           2 of 2 items passed
           drop/VDD: 1.0593 % (at most 2.5), 7.41 mV at u_bank0 (41.688, 221.4)
           drop/VSS: 1.257 % (at most 2.5), 8.8 mV at u_bank7 (321.624, 33.48)
   PASS  routing      6 of 6 items passed (0 opens, 0 shorts, 0 violations)
   PASS  levels       1 of 1 items passed
   OPEN  goals        4 of 7 items passed
           fail bench_link_tx_cycles_per_100_lines 313 (at most 300)
           fail bench_link_rx_cycles_per_100_lines 313 (at most 300)
           pass bench_mesh_in_cycles_per_100_lines 300 (at most 300)
           fail bench_mesh_out_cycles_per_100_lines 325 (at most 300)
           pass die_area_um2 92601 (at most 92601)
   figures: synth_cells=45247 die_area_um2=92601 core_area_um2=43161 cell_area_um2=10644
            wire_length_um=1.4867e+06 power_mw=139.21 period_ns=1.111
            setup_slack_ns=0.061416 hold_slack_ns=0.008255
   SIGNOFF OPEN cpa_top (not signed off): 28 passed; open: goals

Every check passes except the three line-rate goals, which stand in
``signoff/pending`` with their cause (``runs/throughput-3.rst``,
``runs/throughput-4.rst``). The worst hold of 8.3 ps is at FF.

Own checks
----------

``make own-checks`` on the same build passed every check in 2 min 4 s.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, both netlists and SPEF
     - setup +48.5 ps at SS, hold +24.5 ps at SS and +8.6 ps at FF, both modes; across a bank boundary at least +82.0 ps setup and +18.3 ps hold
   * - clock table
     - insertion up to 372.1 ps at SS and 227.8 ps at FF, skew 34.3 and 27.4 ps; bank pin to sink 142.8 to 143.0 ps at SS and 85.7 to 85.9 ps at FF
   * - cell mix
     - bank 14,125 cells, hold buffers 5.11% of cell area, SLVT 0.5%, 55.0% at the floorplan; top 60,636 cells, hold buffers 2.27%, SLVT 1.9%
   * - hold cells by mode and class
     - bank 1,266 on input ports and 369 internal in func, 54 scan shift; top 2,290 on input ports, 117 at the bank boundary, 362 internal in func, 683 scan shift
   * - flat IR from the bumps
     - 0.68% VDD and 0.84% VSS at worst; each expanded bank at most 0.39% below its own pins
   * - scan chains
     - 1,853 and 1,854 flip-flops in the bank chains; 5,671 to 5,672 in each top chain

Against the README
------------------

The README's figures were written from these runs, so each matches. They
differ from those of the earlier runs as follows: the top's setup slack rose
from +36.3 to +61.4 ps, its hold cells fell from 9.30% to 2.27% of its cell
area (``runs/hold-1.rst``), the top's cells from 77,207 to 60,636, and the
bank grew from 13,472 to 14,125 cells with the held-read logic. The
line-rate figures of the sign-off bench went from 300, 303, 304 and 299 to
313, 313, 300 and 325.

The top's release run
---------------------

``signoff run signoff/cpa_top.toml --release`` ran later on the same build,
with the new record in place, and took 83 min 37 s::

   PASS  exceptions   3 of 3 items passed
   PASS  routing      6 of 6 items passed
   FAIL  goals        4 of 7 items passed
           fail bench_link_tx_cycles_per_100_lines: 313 (at most 300)
           fail bench_link_rx_cycles_per_100_lines: 313 (at most 300)
           fail bench_mesh_out_cycles_per_100_lines: 325 (at most 300)
   PASS  record       21 of 21 items passed
   SIGNOFF FAIL cpa_top (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

Every check passes except the three line-rate goals. A release allows nothing
open, so the goals on the pending list fail it. All 21 recorded figures lie
within 2% of the record, and its figures equal those of the recorded run
above, so the README's figures stand.

Not run
-------

No DRC or LVS of the hand-off GDS beyond the sign-off's sampled windows and
traced pins. The SRAM cells in it are empty.
