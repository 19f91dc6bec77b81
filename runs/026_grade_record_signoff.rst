026 Recorded sign-off of the 1.25 GHz grade
===========================================

``make signoff SIGNOFF_ARGS=--record`` at commit 205ec59 rebuilt the grade from synthesis,
ran the sign-off command with ``--record`` and every own check, in 45 minutes (3 to the
merged GDS, 35 in the sign-off command at 4 jobs, 7 in the own checks, the hand-off and its
check). It ended::

   SIGNOFF PASS parnaiba_erc_1250: 29 passed; not applicable: antenna, rebuilt, levels,
   faults, record

The record check has nothing to compare in a run that writes the record; ``runs/signoff.csv``
gained the 14 recorded figures of ``parnaiba_erc_1250``. Every figure equals run 025's: setup
+19.7 ps at SS, hold +12.6 ps at FF, 56,110 synthesized cells, 137.6 mW, 628,242 um of wire.
Every own check passed:

==============================  ============================================================
Check                           Result
==============================  ============================================================
Floorplan and scan targets      passed; 40 spare flops off the chains, inputs tied
SLVT share                      9.1% of 74,854 cells
Utilization                     56.1% (56.6% with taps), at most 60%
Clock tree, both modes          passed at SS, TT and FF; port registers within 40 ps
SRAM read cycle                 +73.6 ps at SS
Scan shift                      17 chains, 0 failures
Four-state simulation           passed
Tile cache and address unit     passed; bank latency 3 cycles
Hand-off views                  models within 0.84 ps but the listed ``out_ready`` error;
                                constraints within 1.45 ps of the sign-off's paths
==============================  ============================================================

CI (``make ci``) passed in a fresh clone of the same commit with an empty home folder, in
387 seconds.
