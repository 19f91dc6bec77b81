028 Release 2.0, the 1.25 GHz grade
===================================

``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit 59e2a96, with no build
folder, rebuilt release 1.1's routed layout from its commit (the DEF matched the released
checksum), held ``flow/pins.tsv`` to it, built the grade from synthesis to the merged GDS,
and judged it at the release bars, where nothing may be open. It took 46 minutes on 15 cores:
4 to the merged GDS with release 1.1's layout, 35 in the sign-off command at 4 jobs, and 7 in
the own checks, the hand-off views and their check. It ended::

   PASS  record       16 of 16 items passed
   SIGNOFF PASS parnaiba_erc_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check found all 16 recorded figures equal to run 026's. Every own check and the
check of the hand-off views passed, with the same figures as run 026:

==============================  ============================================================
Figure                          Run 028
==============================  ============================================================
Setup WNS func SS / TT / FF     +19.7 / +107.3 / +146.7 ps at 800 ps
Hold WNS SS / TT / FF           +31.6 / +20.5 / +12.6 ps in both modes
Cells                           56,110 synthesized, 74,854 placed, 640 of them spare
SLVT share                      9.1% (RVT 76.7%, LVT 14.2%)
Power, static drop              137.6 mW on the workload at SS, 1.78% (11.2 mV)
Throughput, bank latency        0.8525 samples per cycle, 3 cycles
SRAM read cycle                 +73.6 ps at SS (estimate)
Scan shift                      17 chains, 0 failures
Mutants, coverage               30 of 30 and 19 of 20; 98.6% lines, 96.6% branches
View check                      models within 0.84 ps but the listed ``out_ready`` error;
                                constraints within 0.001 ps of the project's session and
                                1.45 ps of the sign-off's reported paths
==============================  ============================================================
