Run 053: release 2.1's whole sign-off run again from its commit
===============================================================

As runs 051 and 052 did for releases 3.0 and 2.2, this run checked out release 2.1's commit
5e9b01b in a fresh clone beside the present lock, with an empty build folder, and ran ``make
signoff`` there (no ``--release``): release 2.0's layout built, the metal ECO of release 2.1
on it, the whole sign-off at 4 jobs, the ECO's wiring comparison and the commit's own
checks. It took 46.0 minutes (2,757 s), alone on the machine.

The routed DEF of the ECO is release 2.1's (13c12135..., the checksum that ``make
release-2-1-layout`` holds), and the layout under it is release 2.0's (7ce97446...). The
sign-off ended::

   FAIL  lock         1 of 2 items passed, 0 s
           fail files: 5 of 37 locked files are missing or changed: signoff/parnaiba_erc_1250_compact.limits.toml, signoff/parnaiba_erc_1250_lp.limits.toml, signoff/parnaiba_erc_1250_w128.limits.toml, tb/axi_read_fabric.sv, tb/parnaiba_erc_tb.sv
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_samples_per_cycle=0.8525 synth_cells=55876 die_area_um2=42037 core_area_um2=40207 cell_area_um2=11332 wire_length_um=6.2925e+05 power_mw=137.63 period_ns=0.8 setup_slack_ns=0.019935 hold_slack_ns=0.013342 timed_endpoints=68796 exceptions=18 excepted_endpoints=3924 max_delays_ns=10.8
   SIGNOFF FAIL parnaiba_erc_1250_eco (not signed off): 29 passed; failed: lock; not applicable: antenna, rebuilt, levels, faults

Every group but the lock passed, the bench on the commit's own testbench, and the record
check found all 16 figures equal to those that release 2.1 recorded (137.63 mW, setup +19.9
ps at SS, hold +13.3 ps at FF). The lock group fails on five files: the limits of releases
2.2, 3.0 and 4.0, which the commit predates, and the two testbench files, which the lock
holds with release 2.1's bench changes applied and the commit keeps as release 2.0's files
and a patch, as the README foretold. The wiring comparison and every own check of that commit passed, none
printing a failure: ``check-floorplan``, ``check-vt-share``, ``check-utilization``,
``check-clock-tree`` (three corners, both modes), ``report-sram-read``, ``scan-sim``,
``xprop-sim``, ``eco-bench``, ``decode-error-release-2-0``, ``eco-bench-broken``,
``address-unit-bench``, ``worst-paths``, ``handoff``, ``check-views`` and
``check-eco-views``.
