status-total-1: the STATUS open-entry total against each bank's count
=====================================================================

The register run of the top bench had no case in which banks 0 and 1 hold
different numbers of open entries while STATUS is read: its occupancy check
held reads in banks 2 and 6 only. A STATUS total that adds bank 1's count in
place of bank 0's therefore passed every run. The run ``test=registers`` now
also holds b + 1 reads open in bank b, for banks 0 to 7, reads each
OCCUPANCY register and STATUS (36 open entries), then releases the reads and
reads STATUS again when idle. No two banks hold the same count, so a total
that takes any bank's count in place of another's, or leaves one out, reads
wrong. The RTL is unchanged.

Runs, on the RTL of commit d65008a
----------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make sim`` (Verilator, all 14 top runs)
     - 0 of 14 failed; ``test=registers`` takes 1,957 cycles
   * - ``make sim-four-state TOP_TB_RUNS=test=registers``
     - pass
   * - ``make sim-mutant PATCH=tests/cases/top/status_total_repeats_bank.patch RUN=test=registers``
     - caught: ``BENCH FAIL cycle 1405: STATUS with 1 to 8 reads open in banks 0 to 7: register 004 reads 00002500, expected 00002400 under mask 0001ff01``
   * - sign-off ``--only lock,design,bench,coverage,mutants`` at the top (what CI runs)
     - PASS; lines 99.7% (1,468 of 1,473), branches 98.8% (496 of 502); mutants 27 of 30 (1 proved equivalent) and 15 of 20
   * - sign-off ``--only gatesim`` at the top, on the synthesized and final netlists of the layout rebuilt by ``make gds`` (its ``final.v`` has the SHA-256 that ``runs/signoff-5/cpa_top_manifest.csv`` gives for ``cpa_top.v``)
     - PASS, 24 of 24 items, every run from three random starts and from all ones

The same ``--only lock,design,bench,mutants`` run on the previous commit,
f68bda3, gives the same mutant verdicts: 27 of 30 and 15 of 20, with the same
eight survivors (4, 24, 28, 93, 97, 99, 100, 109). The new check neither
catches nor loses a mutant of the sign-off's draw. Mutant 28 (the writeback
term of an entry's ``held`` flop in bank 2, stuck at 0) survives these
``--only`` runs of both commits, while the whole sign-off of
``runs/signoff-5.rst`` counted 28 of 30 with seven survivors that do not
include it. Why the two runs differ on it was not studied here, and the
mutant has no test of its own yet.

What was not run
----------------

No layout stage, timing or whole sign-off was run for this change: the RTL,
constraints and flow are those of commit 0a5b8df, and the figures of
``runs/signoff-5.rst`` stand for them. The bank bench is unchanged and its
checks were not rerun.
