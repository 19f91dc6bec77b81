Run 060: release 5.0
====================

``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit 270bc67 with an empty
build folder, 8 threads for the flow and 4 jobs for the sign-off, took 79.9
minutes (the sign-off 53.7 of them, the rest the flow and the own checks, beside the DRC
draws of run 061 and a CI run)::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS parnaiba_erc_1333_w128: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release bars judged every check; antenna, rebuilt, levels and faults had nothing to
judge. The record check held the run's figures to run 059's within 2%. The layout's DEF
equals run 059's and the main line's (4314c08d9a2ab98ac0ce7cb7d8eb3e62).

Every own check passed: the floorplan and unit zone checks on the placed and routed layout,
the threshold share (SLVT 9.9%), utilization (67.1%), the clock tree by corner and mode with
the port registers' windows and the eight gated SRAM branches, the SRAM read cycle (+40.6
ps), the scan shift simulation of all 17 chains, the reset after scan, the four-state
simulation, the top-level and tile cache benches, the bank-conflict check, release 3.0's
tile cache and release 2.0's ``DECODE_ERROR`` runs and their mutants, the address unit bench,
the worst paths (the session's worst slacks equal the sign-off's, and the broken case fails
on the shift report), the power analysis (79.9 pJ a sample), the hold cells by cause (5,585
within 6,000), the hand-off views and their check, the LEF outline, pins and pin order
against release 4.0's, and the pin table::

   check_views: SS: 2985 figures compared, largest difference 1.86 ps at out_ready (hold slack), 0 over 2.0 ps
   check_views: passed
   same_lef_pins: PASS outline 253.476 x 140.940 um and 1537 pins equal release 4.0's, shape by shape
   area: 5,585 hold cells, within the plan's 6,000

Two attempts came before this run. The first, at commit 27b0695, was stopped after 24
minutes, when run 059's own checks found the hand-off models' setup errors at ``out_ready``
and ``axi_arready`` unlisted; they were listed in commit 2dd0008. The second, at 2dd0008, did
not start its sign-off: a process of the stopped attempt had written into the new clone's
output folder, and the sign-off refused it (``SIGNOFF ERROR: ... holds files that signoff
did not write``). This run used a new folder.
