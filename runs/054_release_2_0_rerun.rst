Run 054: release 2.0's whole sign-off run again from its commit
===============================================================

As runs 051 to 053 did for releases 3.0, 2.2 and 2.1, this run checked out release 2.0's
commit 59e2a96 in a fresh clone beside the present lock, with an empty build folder, and ran
``make signoff`` there (no ``--release``): release 1.1's layout rebuilt for the pin table,
release 2.0's layout built, the whole sign-off at 4 jobs and the commit's own checks. It took
48.9 minutes (2,933 s), alone on the machine.

The routed DEF is release 2.0's (7ce97446..., the checksum that ``make release-2-0-layout``
holds). The sign-off ended::

   FAIL  lock         2 of 3 items passed, 0 s
           fail files: 5 of 37 locked files are missing or changed: signoff/parnaiba_erc_1250_compact.limits.toml, signoff/parnaiba_erc_1250_lp.limits.toml, signoff/parnaiba_erc_1250_w128.limits.toml, tb/axi_read_fabric.sv, tb/parnaiba_erc_tb.sv
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_samples_per_cycle=0.8525 synth_cells=56110 die_area_um2=42037 core_area_um2=40207 cell_area_um2=11332 wire_length_um=6.2824e+05 power_mw=137.63 period_ns=0.8 setup_slack_ns=0.019721 hold_slack_ns=0.012619 timed_endpoints=68784 exceptions=18 excepted_endpoints=3916 max_delays_ns=10.8
   SIGNOFF FAIL parnaiba_erc_1250 (not signed off): 29 passed; failed: lock; not applicable: antenna, rebuilt, levels, faults

Every group but the lock passed, the bench on the commit's own testbench, and the record
check found all 16 figures equal to those that release 2.0 recorded (137.63 mW, setup +19.7
ps at SS, hold +12.6 ps at FF). The lock group fails on five files that the commit predates:
the limits of releases 2.2, 3.0 and 4.0, and the two testbench files with release 2.1's
bench changes. Every own check of that commit passed, none printing a failure:
``check-floorplan``, ``check-vt-share``, ``check-utilization``, ``check-clock-tree`` (three
corners, both modes), ``report-sram-read``, ``scan-sim``, ``xprop-sim``,
``tile-cache-bench``, ``address-unit-bench``, ``worst-paths``, ``handoff`` and
``check-views``, and the pin table against release 1.1's layout ahead of them.
