Run 038: release of 2.2
=======================

``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit b333302 with an empty build
folder, beside the lock: release 2.1's layout rebuilt from its commit and held to its
checksum (2 minutes), the flow to the merged GDS (2.5 minutes), the sign-off command at 4
jobs (47 minutes, beside two DRC draws of run 039) and the own checks with the hand-off (10.5
minutes), 62 minutes in all. The target ended with status 0.

::

   PASS  frozen       4 of 4 items passed, 188 s
   PASS  slack        36 of 36 items passed, 1231 s
   PASS  power        4 of 4 items passed, 1380 s
   PASS  drc          3 of 3 items passed, 2674 s
   PASS  mutants      2 of 2 items passed, 2819 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_samples_per_cycle=0.8525 synth_cells=58567 die_area_um2=42037 core_area_um2=40207
   cell_area_um2=12318 wire_length_um=6.7263e+05 power_mw=91.964 period_ns=0.8 setup_slack_ns=0.016251
   hold_slack_ns=0.013046 timed_endpoints=72956 exceptions=18 excepted_endpoints=3988 max_delays_ns=10.8
   energy_per_sample_pj=86.3
   SIGNOFF PASS parnaiba_erc_1250_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check found all 15 figures of run 037 again. The routed DEF is run 037's
(md5 8701a0f7ffd28382b30276343a8d63c2), and the GDS holds the same layout as run 037's
(``scripts/same_gds.py``; the files differ only in their time stamps), so the further DRC
draws of run 039 on run 037's GDS apply to it.

Own checks, all passed: floorplan (0 misses), SLVT share 7.4% of 83,627 cells, utilization
58.6%, clock tree at SS, TT and FF in both modes with every SRAM within 45.4 ps of its input
registers, SRAM read cycle +78.5 ps at SS, scan shift of all 17 chains, four-state
simulation, the 14 bench runs and the tile cache bench, the DECODE_ERROR tests on release
2.0's RTL and on five mutants, nine bank-clock mutants, the address unit bench, the worst
paths, the power analysis (86.3 pJ; the power run's macro edges agree with the bench's),
the hand-off, the view check and the comparison of LEF and pin order with release 2.1's.

The view check::

   check_views: SS: 2984 figures compared, largest difference 0.72 ps at axi_arvalid (max arrival), 0 over 2.0 ps
   check_views: SS out_ready setup slack: 705.5 ps in the block, 698.5 ps in the model, 7.0 ps apart,
   a listed model error within 7.5 ps (router model of out_ready; cause not found)
   check_views: SS out_ready hold slack: -210.6 ps in the block, -228.8 ps in the model, 18.2 ps apart,
   a listed model error within 18.5 ps (router model of out_ready; cause not found)
   check_views: SS: hand-off constraints within 0.001 ps of the sign-off timing, largest at apb_prdata[11]
   same_views: LEF equals release 2.1's (12380 lines)
   same_views: pin order equals release 2.1's (1538 lines)

Afterwards, on this run's layout, ``make check-views-broken check-release-views-broken
check-clock-tree-broken power-analysis-broken`` showed each of those checks failing on its
broken inputs: moved_pin, shifted_setup, shifted_hold, changed_budget, copied_sdc, covered_supply,
errata_exceeded (with the +2 ps shift of commit ab5d80e), moved_pin_lef, root_clocked, sram_ungated and
free_running_bank_table each "failed as expected".
