034 Release 2.1
===============

``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit 5e9b01b with an empty build
folder, the release run of release 2.1, took 51 minutes on 15 cores: 2 to the merged GDS of
the ECO layout (release 2.0's flow from synthesis to the routed database, its checksum, the
patched RTL's synthesis and the ECO stage), 40 in the sign-off command at 4 jobs and 9 in the
wiring comparison, the own checks, the hand-off and its check. It ended in SIGNOFF PASS at
the release bars, and every own check passed::

   PASS  frozen       9 of 9 items passed, 131 s
   PASS  equiv        6 of 6 items passed, 578 s
   PASS  rtl          7 of 7 items passed, 1161 s
   PASS  bench        16 of 16 items passed, 1310 s
   PASS  drc          3 of 3 items passed, 2288 s
   PASS  mutants      2 of 2 items passed, 2360 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS parnaiba_erc_1250_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check found all 16 figures equal to run 031's. The ECO DEF has the md5 of runs
029 to 032 (``13c12135...``), and its GDS holds the same layout as the one that the DRC draws
of run 033 checked (``scripts/same_gds.py``).

Own checks::

   eco_wire_diff: 36 nets added, 0 removed, 39 with changed pins and rerouted; layers M1 to M7,
                  V1 to V6; supply wiring unchanged; passed
   check_floorplan: 0 misses (the patch's 3 spare flops on chains, 37 spare flops tied)
   vt_share: PASS SLVT 9.1% of 74854 cells
   utilization: pass 56.1%
   clock_tree: passed (6 of 6, both modes, SS, TT, FF)
   sram_read: worst 73.6 ps at SS; passed
   scan: 17 chains, 0 failures (chains 12 and 13 at 1012 and 1013 flops); SCAN PASS
   XPROP PASS
   eco-bench: 15 passed, 0 failed (the 14 top-level runs and the tile cache bench)
   release_2_0_decode_error: failed as expected, and passed on the patched RTL
   five mutants of the new RTL: failed as expected
   address unit bench: BENCH PASS
   check_views: passed (models within 1.93 ps but two listed errors; constraints within
                0.001 ps of the project-SDC session and 1.17 ps of the sign-off's paths)
   same_views: LEF equals release 2.0's; pin order equals release 2.0's

==============================  ==========================  ==========================
Figure                          Release 2.0 (run 028)       Release 2.1 (run 034)
==============================  ==========================  ==========================
Setup, func SS / TT / FF        +19.7 / +107.3 / +146.7 ps  +19.9 / +107.3 / +148.1 ps
Hold, func and shift, FF        +12.6 ps                    +13.3 ps
Cells placed                    74,854                      74,854, none added, removed,
                                                            moved or resized
Nets rerouted                   n/a                         75
Power on the workload           137.6 mW                    137.6 mW
Static drop                     1.78%                       1.78%
Throughput                      0.8525                      0.8525
==============================  ==========================  ==========================
