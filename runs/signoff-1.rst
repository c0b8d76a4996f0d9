signoff-1: the first whole sign-off of both levels
==================================================

Both levels were built from commit c7a045d (``make gds handoff pictures``)
and then run through the whole sign-off, the bank first
(``signoff run signoff/cpa_bank.toml --record``) and the top after it. The
own checks of the same layout are in ``own-checks-1.rst``.

cpa_bank
--------

::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 36 of the die's 63 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
   figures: synth_cells=10901 die_area_um2=5582.9 cell_area_um2=2372.3 power_mw=15.432
            setup_slack_ns=0.064499 hold_slack_ns=0.00719
   SIGNOFF PASS cpa_bank: 27 passed

The bank's DRC sampled 36 of its 63 windows. The top's run below found a
fault inside every bank that those windows missed, so the bank's PASS does
not stand for DRC.

cpa_top
-------

::

   FAIL  structure    5 of 7 items passed
           fail constant_output: 1 constant outputs not listed ... link_rx_credit[1]
           fail unread_input: 153 unread inputs not listed ... ahb_haddr[0], ahb_haddr[1], ...
   PASS  equiv, rtl, gatesim, coverage, mutants, crossings, lvs, grid, power
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed (2.03% VDD, 2.07% VSS)
   FAIL  drc          3 of 4 items passed
           fail rule/M4.W.3: 135 of 'M4 vertical width may not be an even integer
           multiple of its minimum width' at (305.94, 222.53) in cpa_top ...

The structure failures are pins that the specification fixes or ignores:
the HOM receive credit, which is never returned, and input bits such as the
register port's byte address and size, the transmit credits of the classes
that the agent never sends, and reserved header fields. They are listed in
``signoff/cpa_top.toml`` with their reasons after this run.

The DRC markers lie at x = 305.9 to 308.0 um and y = 220.9 to 224.9 um, inside
``u_bank3`` over its state SRAM. The state SRAM's macro grid, added to meet
the bank's IR share (``bank-pdn-1.rst``), joins the SRAM's 0.096 um M4 pins to
0.312 um M5 straps, and the vias' M4 pads take the pin's 0.096 um height,
four times the M4 minimum width, which rule M4.W.3 forbids. The next run
changes the pads to an odd multiple and runs both levels again.

The run ended with::

   PASS  routing      6 of 6 items passed
   PASS  levels       1 of 1 items passed
   FAIL  goals        2 of 6 items passed
           fail bench_link_tx_cycles_per_100_lines: 326 (at most 300)
           fail bench_link_rx_cycles_per_100_lines: 326 (at most 300)
           fail bench_mesh_in_cycles_per_100_lines: 322 (at most 300)
           fail bench_mesh_out_cycles_per_100_lines: 331 (at most 300)
   figures: bench_cycles_per_1000_txn=780 bench_snoop_latency_cycles=8 synth_cells=38018
            die_area_um2=92601 cell_area_um2=9169.5 power_mw=140.31
            setup_slack_ns=0.030809 hold_slack_ns=0.005357
   SIGNOFF FAIL cpa_top (not signed off): 26 passed; failed: structure, drc, goals

The four line-rate goals are open items in ``signoff/pending``
(``throughput-1.rst``); the run read the list before those rows were
written, so it reports them as failures. The structure failures are listed
under ``[[allow]]`` since. The DRC fault stands.
