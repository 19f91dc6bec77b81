Run 042: record sign-off of the compact derivative
==================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 53bea9e with an empty
build folder, in 57 min 56 s (2 min 12 s to rebuild release 2.2's layout and hold it to its
checksum, about 3 min to the GDS, 42 min in the sign-off command at 4 jobs beside two DRC
draws, 10 min in the own checks). The sign-off command passed at the compact limits and
wrote 15 figures to ``runs/signoff.csv``::

   figures: bench_samples_per_cycle=0.8525 synth_cells=58567 die_area_um2=35725 core_area_um2=34040 cell_area_um2=11519 wire_length_um=5.9315e+05 power_mw=89.557 period_ns=0.8 setup_slack_ns=0.019775 hold_slack_ns=0.013597 timed_endpoints=72956 exceptions=18 excepted_endpoints=3988 max_delays_ns=10.8 energy_per_sample_pj=84.042
   SIGNOFF PASS parnaiba_erc_1250_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=====================================  ==============  ==============
Figure                                 Release 2.2     Run 042
                                       (run 038)
=====================================  ==============  ==============
die area                               42,037.1 um2    35,724.9 um2
placed cells                           83,627          71,157
cell area                              12,318 um2      11,519 um2
utilization (cells and SRAMs)          58.6%           66.8%
energy per sample                      86.3 pJ         84.0 pJ
power on the workload                  91.96 mW        89.56 mW
setup SS / TT / FF (ps)                +16.3 / +98.1   +19.8 / +109.1
                                       / +141.5        / +147.5
hold FF / TT / SS (ps)                 +13.0 / +20.3   +13.6 / +20.7
                                       / +33.2         / +31.4
static drop                            1.20%           1.38% (8.7 mV)
routed wire                            672.6 mm        593.1 mm
SRAM read cycle at SS                  +78.5 ps        +75.8 ps
mutants (all, control)                 30/30, 18/20    30/30, 18/20
coverage (lines, branches)             98.6%, 96.7%    98.6%, 96.7%
=====================================  ==============  ==============

Every own check passed but the check of the hand-off views, which failed on its list of
model errors: two of the four listed errors of ``out_ready`` had gone in the new layout::

   check_views: SS out_ready setup slack: 694.8 ps in the block, 688.5 ps in the model, 6.3 ps apart, a listed model error within 7.5 ps (router model of out_ready; cause not found)
   check_views: FAIL SS out_ready hold slack: listed as a model error, but the model is within 2.0 ps
   check_views: TT out_ready setup slack: 723.5 ps in the block, 719.9 ps in the model, 3.6 ps apart, a listed model error within 5.5 ps (router model of out_ready; cause not found)
   check_views: FAIL FF out_ready setup slack: listed as a model error, but the model is within 2.0 ps

The worst hold path of ``out_ready`` no longer passes the output packer's adders, and the
FF setup error shrank under 2 ps. The trace of the remaining error is run 043; with its list
of errors (SS and TT setup) the view check passes on this run's views. The other own checks:
the floorplan (placed), utilization 66.8% within 71.4%, SLVT 7.3% of 71,157 cells, the clock
tree in both modes at every corner (core clock insertion at SS 268.4 ps with 61.5 ps of
skew, port registers within 24.1 ps in the functional mode and 28.2 ps in shift, SRAMs
within 40.6 ps of their input registers), the SRAM read cycle, the scan shift simulation
of all 17 chains, the four-state simulation, the benches and broken designs, the power
analysis (89.56 mW: SRAM fixed term 53.44, SRAMs 8.76, clock network 6.43, registers 11.63,
gates 9.30), the pin table and the pin order against release 2.2, and the hold cells by
cause (5,012 against the plan's 6,000).
