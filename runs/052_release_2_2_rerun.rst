Run 052: release 2.2's whole sign-off run again from its commit
===============================================================

As run 051 did for release 3.0, this run checked out release 2.2's commit b333302 in a fresh
clone beside the present lock, with an empty build folder, and ran ``make signoff`` there (no
``--release``): release 2.1's layout rebuilt and held to its checksum, release 2.2's layout
built, the whole sign-off at 4 jobs and the commit's own checks. It took 53.2 minutes (3,191
s), alone on the machine.

The routed DEF is release 2.2's (8701a0f7..., the checksum that ``make release-2-2-layout``
holds). The sign-off ended::

   FAIL  lock         2 of 3 items passed, 0 s
           fail files: 2 of 37 locked files are missing or changed: signoff/parnaiba_erc_1250_compact.limits.toml, signoff/parnaiba_erc_1250_w128.limits.toml
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_samples_per_cycle=0.8525 synth_cells=58567 die_area_um2=42037 core_area_um2=40207 cell_area_um2=12318 wire_length_um=6.7263e+05 power_mw=91.964 period_ns=0.8 setup_slack_ns=0.016251 hold_slack_ns=0.013046 timed_endpoints=72956 exceptions=18 excepted_endpoints=3988 max_delays_ns=10.8 energy_per_sample_pj=86.3
   SIGNOFF FAIL parnaiba_erc_1250_lp (not signed off): 29 passed; failed: lock; not applicable: antenna, rebuilt, levels, faults

Every group but the lock passed, and the record check found all 17 figures equal to those
that release 2.2 recorded (86.3 pJ a sample, setup +16.3 ps at SS, hold +13.0 ps at FF). The
lock group fails on the two locked files that the commit predates, the limits of releases 3.0
and 4.0; no other locked file differs. Every own check of that commit passed, none printing
a failure: ``check-floorplan``, ``check-vt-share``, ``check-utilization``,
``check-clock-tree`` (three corners, both modes), ``report-sram-read``, ``scan-sim``,
``xprop-sim``, ``bench``, ``decode-error-release-2-0``, ``decode-error-broken``,
``bank-clock-broken``, ``address-unit-bench``, ``worst-paths``, ``power-analysis``,
``handoff``, ``check-views`` and ``check-release-views``.
