Run 051: release 3.0's whole sign-off run again from its commit
===============================================================

Release 3.0's record named its rebuild (``make release-3-0-layout``) but said that its whole
sign-off had not been run again since the lock gained the wide-memory limits. This run
checked out commit dfb3668 in a fresh clone beside the lock, with an empty build folder, and
ran ``make signoff`` there (no ``--release``, so the record is read, not written): release
2.2's layout rebuilt and held to its checksum, release 3.0's layout built, the whole
sign-off at 4 jobs and the commit's own checks. It took 50.5 minutes (3,029 s) beside one
other flow run.

The routed DEF is release 3.0's (76ae31f3...). The sign-off ended::

   FAIL  lock         2 of 3 items passed, 0 s
           fail files: 1 of 37 locked files are missing or changed: signoff/parnaiba_erc_1250_w128.limits.toml
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_samples_per_cycle=0.8525 synth_cells=58567 die_area_um2=35725 core_area_um2=34040 cell_area_um2=11519 wire_length_um=5.9315e+05 power_mw=89.557 period_ns=0.8 setup_slack_ns=0.019775 hold_slack_ns=0.013597 timed_endpoints=72956 exceptions=18 excepted_endpoints=3988 max_delays_ns=10.8 energy_per_sample_pj=84.042
   SIGNOFF FAIL parnaiba_erc_1250_compact (not signed off): 29 passed; failed: lock; not applicable: antenna, rebuilt, levels, faults

Every group but the lock passed, and the record check found all 17 figures equal to those
that release 3.0 recorded (84.04 pJ a sample, setup +19.8 ps at SS, hold +13.6 ps at FF).
The lock group fails as the README foretold: the lock now holds release 4.0's wide-memory
limits, a file that the commit of release 3.0 predates. No other locked file differs.
Every own check of that commit passed, none printing a failure: ``check-floorplan``,
``check-floorplan-final``, ``check-vt-share`` (SLVT 7.3%), ``check-utilization`` (66.8%),
``check-clock-tree`` (three corners, both modes), ``report-sram-read`` (+75.8 ps at SS),
``scan-sim``, ``xprop-sim``, ``bench``, ``decode-error-release-2-0``,
``decode-error-broken``, ``bank-clock-broken``, ``address-unit-bench``, ``worst-paths``,
``power-analysis``, ``handoff``, ``check-views``, ``check-release-views``,
``check-pin-table`` and ``hold-causes``.

Release 3.0 therefore still judges as released in everything but the lock, whose
difference is the later release's limits file alone.
