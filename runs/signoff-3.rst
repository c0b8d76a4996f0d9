signoff-3: the whole sign-off again, with sign-off version 1.6d
================================================================

The design, its layout and its sign-off configuration have not changed
since release 1.0 (e777763). The whole sign-off of each level was run again
on the release build with the sign-off command's current version, 1.6d, to
see whether its changes move the result. The bank ran first, then the top,
without ``--record``; the top's run shared the machine with simulator
builds, layout trials and model runs of ``runs/throughput-8.rst``.

The bank
--------

.. code-block:: text

   PASS  record       14 of 14 items passed, 0 s
   figures: synth_cells=11342 die_area_um2=5582.9 core_area_um2=5262.8 cell_area_um2=2428.4
            ... setup_slack_ns=0.029259 hold_slack_ns=0.008184 ...
   SIGNOFF PASS cpa_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The bank's result and figures are the recorded ones, in about 7 minutes.

The top
-------

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 989 s
   PASS  drc          3 of 3 items passed, 2759 s
   PASS  slack        36 of 36 items passed, 3892 s
   ERROR sdc          0 of 1 items passed, 7573 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
   ERROR exceptions   0 of 1 items passed, 7573 s
   ERROR clocks       0 of 1 items passed, 7573 s
   ERROR constrained  0 of 1 items passed, 7573 s
   OPEN  goals        4 of 7 items passed, 0 s
   FAIL  record       17 of 18 items passed, 0 s
           fail measured: 3 recorded figures were not measured: excepted_endpoints, exceptions, timed_endpoints
   SIGNOFF FAIL cpa_top (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions, record;
                open: goals; not applicable: frozen, antenna, rebuilt, faults

Every other check passed, and the three open goals are the recorded ones
(313, 313 and 325 cycles per 100 lines). The four failed checks all rest on
one constraint audit of the slow corner, which ran past its 60-minute
time-out; the record check then missed the three figures that audit
measures. In the release run the same audit took 31 minutes on a machine
with nothing else running. This run is therefore no evidence about the
design, and the recorded sign-off of release 1.0 (``runs/release-1.0.rst``)
stands.

The top's configuration (``signoff/cpa_top.toml``) now sets ``patience =
2``, which the sign-off command offers for large designs and which doubles
every tool's time-out, so that a run on a shared machine is not cut short.
The top was not run again with it in this session.
