Run 064: release 5.1
====================

``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit 506db4a with an empty
build folder, 8 threads for the flow and 4 jobs for the sign-off, took 111.6 minutes (the
sign-off 74.6 of them, the rest the rebuilds of releases 3.0 and 5.0, the gate stage and the
own checks, beside two CI runs)::

   PASS  frozen       5 of 5 items passed, 360 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS parnaiba_erc_1333_w128: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release bars judged every check; antenna, rebuilt, levels and faults had nothing to
judge. The record check held the run's figures to run 063's within 2%, and they are equal.
The layout's DEF equals run 063's and the main line's (a222749868a9943e26f7aa22c9b0d4d1).

Every own check passed: the floorplan and unit zone checks on the placed and routed layout,
the threshold share (SLVT 9.9%), utilization (67.1%), the clock tree by corner and mode with
the port registers' windows and the eight gated SRAM branches, the SRAM read cycle (+40.6
ps), the scan shift simulation of all 17 chains, the reset after scan, the four-state
simulation, the top-level and tile cache benches, the bank-conflict check, release 3.0's
tile cache and release 2.0's ``DECODE_ERROR`` runs and their mutants, the address unit bench,
the worst paths (the session's worst slacks equal the sign-off's), the power analysis (79.9
pJ a sample), the hold cells by cause (5,585 within 6,000), the hand-off views and their
check, the LEF outline, pins and pin order against release 5.0's, the pin table, the reset
bench of ``axi_arvalid`` (7 of 7 offsets at 12 and at 16 CORDIC iterations) and the gate's
wiring against release 5.0's with its broken case::

   check_views: SS: 2985 figures compared, largest difference 1.86 ps at out_ready (hold slack), 0 over 2.0 ps
   check_views: SS: hand-off constraints within 0.001 ps of the sign-off timing, largest at axi_araddr[10] (shift setup slack)
   check_views: passed
   same_lef_pins: PASS outline 253.476 x 140.940 um and 1537 pins equal release 5.0's, shape by shape
   eco_wire_diff: 3 nets added: reset_gate_arvalid_out reset_gate_rst_n_lower14877 reset_gate_rst_n_upper14876
   eco_wire_diff: passed

The further DRC draws were started beside this run and stopped so as not to slow it; eight
of them ran on its GDS afterwards (run 065).
