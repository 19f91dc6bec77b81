018 Whole sign-off at the frozen outline
========================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 1d98215 with an empty
build folder. It rebuilt the block from synthesis to GDS with the outline taken from the
settings, ran the whole sign-off with 4 jobs, then the project's own checks, and wrote and
checked the hand-off views. It took 49 minutes and ended with every check passing::

   PASS  slack        36 of 36 items passed, 961 s
   PASS  coverage     3 of 3 items passed, 1159 s
   PASS  ir           2 of 2 items passed, 1495 s
   PASS  clocks       16 of 16 items passed, 2032 s
   PASS  drc          3 of 3 items passed, 2511 s
   PASS  mutants      2 of 2 items passed, 2595 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS parnaiba_erc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals check read the die area as 42,037 um2, inside the locked 42,030 to 42,045 um2,
and ``runs/signoff.csv`` was written anew. The layout is the one of run 017, byte for byte:
the flow gave the same final DEF at 8 threads as at 4.

==============================  ===========================  ===========================  =======
Figure                          Run 016                      Run 018                      Limit
==============================  ===========================  ===========================  =======
Setup WNS, SS / TT / FF         +24.0 / +161.4 / +218.5 ps   +20.4 / +155.6 / +214.5 ps   0
Hold WNS, SS / TT / FF          +21.9 / +14.6 / +4.3 ps      +30.6 / +20.3 / +13.4 ps     0
Setup WNS in shift, SS          +4,914 ps                    +4,918 ps                    0
Hold WNS in shift, FF           +4.3 ps                      +13.4 ps                     0
Clock latency, mean at SS       306 ps                       304 ps
Port register skew at SS        14.1 ps                      13.1 ps                      44.5 ps
Clock pin slew at TT            29.8 ps                      29.9 ps                      60 ps
Static drop                     1.40% (8.8 mV)               1.40% (8.8 mV)               3%
Power at SS on the workload     123.6 mW                     122.7 mW (98.6 in SRAMs)
DRC markers beyond stock        0                            0                            0
Placed cells, utilization       75,656, 57.0%                74,735, 56.3%
Wire length                     630 mm                       624 mm, 698,216 vias
Coverage, lines / branches      98.6% / 96.6%                98.6% / 96.6%                90%
Mutants, all / control          29 of 30 / 18 of 20          29 of 30 / 19 of 20          85 / 70%
Throughput on the workload      0.8525                       0.8525                       0.8
==============================  ===========================  ===========================  =======

Worst paths
-----------

``make worst-paths`` listed them from the sign-off reports of this run.

Setup at SS, functional mode:

========  =====  ============================================================================  ========
Slack     Depth  Start to end                                                                  Distance
========  =====  ============================================================================  ========
+20.4 ps  19     ``u_bicubic_filter.weight_inner_2[12]`` to ``vertical_inner[1][18]``          4 um
+20.9 ps  15     ``u_bicubic_filter.weight_outer_2[7]`` to ``vertical_outer[1][15]``           10 um
+24.2 ps  19     ``u_bicubic_filter.weight_inner_2[12]`` to ``vertical_inner[1][17]``          4 um
+24.5 ps  25     ``u_cordic_longitude.skid_valid`` to ``u_magnitude_scale.partial_low[23]``    12 um
+24.5 ps  23     ``u_cordic_longitude.skid_mag[1]`` to ``u_magnitude_scale.partial_high[31]``  20 um
========  =====  ============================================================================  ========

The first three are the vertical pass of the bicubic filter, a weight times a row value
summed in one cycle; the other two are the first partial products of the magnitude scaling
behind the longitude CORDIC. Each stays inside its unit and spans 4 to 20 um, so logic depth
(15 to 25 cells of multiplier and adder) limits them, not wire.

Setup at SS, shift mode: the five worst (+4,918 to +4,938 ps) run from ``rst_n`` through 19
or 20 cells to ``u_apb_bridge.ack_rdata``, on the 10 ns shift clock with the 4.0 ns budget of
every port. The port budget limits them; the logic has most of the cycle to spare.

Hold at FF, both modes alike:

========  =====  ==================================================================  ========
Slack     Depth  Start to end                                                        Distance
========  =====  ==================================================================  ========
+13.4 ps  0      ``u_address_unit.pinned[20]`` to ``filling[29]``                    2 um
+13.6 ps  0      ``u_tile_cache.gen_bank_side[10].wdata[33]`` to ``[11].wdata[32]``  2 um
+13.9 ps  0      ``u_cordic_longitude.skid_mag[4]`` to ``skid_mag[0]``               2 um
+13.9 ps  0      ``u_address_unit.s4_tc_right[0]`` to ``s4_tc_right[1]``             1 um
+14.0 ps  0      ``u_tile_cache.gen_bank_side[10].wdata[36]`` to ``[11].wdata[30]``  2 um
========  =====  ==================================================================  ========

All end on a scan input (SI) and join neighbouring flops, with the launching flop's output wired to
the next flop's scan input through the hold cells that repair put there. The routed hold
repair's margin (12 ps on the flow's extraction) limits them. No SRAM input, port register
or bus column flop is among the worst 20.

Own checks
----------

All passed on the layout that the sign-off judged::

   check_floorplan: 0 misses
   vt_share: PASS SLVT 4.5% of 68187 cells, limit 28.0%
   utilization: pass 55.9% (56.3% with taps), at most 60% from the 52% start
   clock_tree: passed (func and shift at SS, TT and FF)
   SCAN PASS
   XPROP PASS
   tile_cache                   PASS    0.34 s  FIGURE bank_latency_cycles 3
   BENCH PASS (address unit bench)
   check_views: SS: 2984 figures compared, largest difference 1.04 ps at ref_out[6] (min arrival)
   check_views: SS out_ready hold slack: -192.0 ps in the block, -198.8 ps in the model, 6.8 ps pessimistic
   check_views: TT: 2984 figures compared, largest difference 1.34 ps at out_ready (setup slack)
   check_views: FF: 2984 figures compared, largest difference 1.28 ps at out_ready (setup slack)
   check_views: passed

The SRAM read cycle on the same layout, with the flow's extraction (``make
report-sram-read``): +108.4 ps at SS, bank 9 to ``out_window[127]``.

The mutation check caught the APB mutant that survived before (an error completion after a
core reset returning the held read data) with the new back-to-back reads of the reset_core
run. Run 016's record said that the simulator's four-state build caught it; that was not
reproduced in any build. The two survivors left change only timing, the least recently used
slot choice (slot 18 against slot 22) and the read issue pause of lane 0; the address unit
and tile cache benches catch both, and the sign-off command counts only the top-level bench.

Checks seen to fail
-------------------

The new and changed checks were run once on broken inputs, on the layout of this run, and
failed as they must::

   make check-floorplan-broken
   FAIL die 288.829 x 152.820 um at (0.000, 0.000), frozen 275.076 x 152.820 um at the origin
   die_changed: failed as expected
   make check-views-broken
   check_views: FAIL pin ref_in[0] is on the east edge in the LEF and on the west edge in the DEF
   check_views: FAIL SS ref_in[5] setup slack: 925.9 ps in the block, 915.8 ps in the model, 10.1 ps apart
   check_views: FAIL SS ref_in[5] hold slack: -182.0 ps in the block, -176.9 ps in the model, 5.1 ps apart
   make address-unit-lru-broken
   ERROR cycle 2111: lru 22 then 18: miss 1 took slot 0, the least recently used free slot is 18
   make tile-cache-wait-broken
   ERROR edge 10947: pause, lane 0: the issue paused 28 cycles after the fill word began to wait, expected 8
   make bench-apb-reset-broken
   ERROR cycle 43700 (38849.615 ns): APB error completion at 0x000 returned data 0x45524301, not 0
   make floorplan-stop-broken
   floorplan: cells need 38627.8 um2 at 25% density, the core leaves 24957.3 um2 beside the SRAMs
   floorplan: the netlist does not fit the frozen outline of 275.076 x 152.820 um; ...

The last one runs the floorplan stage on the synthesized netlist with the placement density
lowered to 0.25 in a copy of the settings, so that the cells no longer fit the frozen core.
