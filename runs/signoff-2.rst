signoff-2: whole sign-off of both levels after the line-rate change
===================================================================

Both levels were built from the sources (``make gds handoff pictures``) with
the changes since ``signoff-1.rst``: the state SRAM's narrower straps, the
bump feed points and the top's wider M8 and M9, the read share of the banks'
HOM places, the input buffers placed before timing-driven placement, and the
top's hold margin of 25 ps. The layout is that of commit 3460a0f. The bank
ran first (``signoff run signoff/cpa_bank.toml --record``), then the top. The
own checks of the same layout are in ``own-checks-2.rst``.

cpa_bank
--------

::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD: 0.35 % (at most 0.5), 2.45 mV at clkbuf_macro_0 (20.358, 39.15)
           drop/VSS: 0.30843 % (at most 0.5), 2.16 mV at u_pipeline.u_state.u_macro (25.072, 31.536)
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   figures: synth_cells=11079 die_area_um2=5582.9 core_area_um2=5262.8 cell_area_um2=2370.8
            wire_length_um=1.0141e+05 power_mw=15.089 period_ns=1.111
            setup_slack_ns=0.044295 hold_slack_ns=0.007902
   SIGNOFF PASS cpa_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Lines and branches are covered in full. The mutant draw caught 29 of 30
(all) and 17 of 20 (control), and the four survivors are argued in
``mutants-1.rst``. The bank's DRC samples 36 of its 63 windows. The top's
DRC samples each bank's copy over the top's own windows, and neither found a
marker outside the rules that stock blocks break.

cpa_top
-------

::

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 193 of the die's 962 windows; --seed draws others
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 1785 points of power.sources; VSS at the 1785 points of power.sources
   PASS  routing      6 of 6 items passed
   OPEN  goals        4 of 6 items passed
           fail bench_link_rx_cycles_per_100_lines: 303 (at most 300) [open: ...]
           fail bench_mesh_in_cycles_per_100_lines: 304 (at most 300) [open: ...]
   figures: bench_cycles_per_1000_txn=780 bench_link_tx_cycles_per_100_lines=300
            bench_link_rx_cycles_per_100_lines=303 bench_mesh_in_cycles_per_100_lines=304
            bench_mesh_out_cycles_per_100_lines=299 bench_snoop_latency_cycles=8
            synth_cells=45259 cell_area_um2=11644 power_mw=140.61
            setup_slack_ns=0.036313 hold_slack_ns=0.011648
   SIGNOFF OPEN cpa_top (not signed off): 28 passed; open: goals

Every check passes. The static drop is 1.25% on VDD and 1.29% on VSS of the supply, fed
only at the bump points. The DRC found no M4.W.3 marker over the banks'
state SRAMs and nothing outside the rules that stock blocks break. The
electrical check, which had found ``mesh_in_dat_valid`` meeting logic with
no buffer in the run before the input buffers were moved ahead of placement,
passes. The top mutant draw caught 27 of 30 (all) and 18 of 20 (control),
with the five survivors argued in ``mutants-1.rst``.

Two goals stay open and are listed in ``signoff/pending``. Link receive and
mesh in need 303 and 304 cycles per 100 lines against 300, with link
transmit at 300 and mesh out at 299. ``throughput-2.rst`` shows that
``mesh_out_rsp`` has no spare cycle at this rate with as many reads as
writebacks.

Unchecked
---------

The DRC samples windows at both levels. The SRAM power and so the drop over
the SRAMs are estimates from typical-only models. The run before this one,
on the same layout except the input buffers and the hold margin, was
stopped after its electrical check failed, and is not recorded here.
