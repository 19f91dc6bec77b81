Run 044: release 3.0
====================

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of commit dfb3668 with an empty
build folder, in 59 min 3 s on 15 cores (2 min to rebuild release 2.2's layout and hold it to
its checksum, 3 min to the GDS, 43 min in the sign-off command at 4 jobs beside two DRC draws
and CI, 11 min in the own checks, the hand-off and its check)::

   figures: bench_samples_per_cycle=0.8525 synth_cells=58567 die_area_um2=35725 core_area_um2=34040 cell_area_um2=11519 wire_length_um=5.9315e+05 power_mw=89.557 period_ns=0.8 setup_slack_ns=0.019775 hold_slack_ns=0.013597 timed_endpoints=72956 exceptions=18 excepted_endpoints=3988 max_delays_ns=10.8 energy_per_sample_pj=84.042
   SIGNOFF PASS parnaiba_erc_1250_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   check_views: passed

The record check found all 17 figures equal to run 042's, and the routed DEF is run 042's
(76ae31f3...). Every own check passed, the check of the hand-off views with the model error
of ``out_ready`` within its listed bounds (6.3 ps at SS, 3.6 ps at TT). The area analysis
(``make hold-causes``) read the judged layout.

Against release 2.2
-------------------

==========================================  ======================  ======================
Figure                                      Release 2.2 (run 038)   Release 3.0 (run 044)
==========================================  ======================  ======================
die                                         275.076 x 152.820 um    253.476 x 140.940 um
                                            (42,037.1 um2)          (35,724.9 um2)
core                                        40,207.3 um2            34,039.7 um2
utilization, cells and SRAMs                58.6%                   66.8%
density by region (4 x 3, min to max)       0.49 to 0.64 (north-    0.58 to 0.71
                                            east corner 0.12)
density of the pair channels                0.37 to 0.67            0.49 to 0.75
density of the middle channel               0.60                    0.66
placed cells, um2                           83,627, 12,318          71,157, 11,519
flops                                       17,283, 6,307.9         17,283, 6,309.3
logic                                       40,473, 3,952.8         40,437, 3,946.2
hold cells                                  15,531, 965.4           5,012, 342.4
repair buffers                              7,561, 532.8            5,879, 447.5
clock buffers                               1,454, 339.2            1,037, 241.9
clock gates                                 217, 117.2              217, 115.6
spare cells                                 640, 68.2               640, 68.2
port buffers                                468, 34.2               652, 47.7
filler and decap                            12,273.4 um2            6,971.3 um2
hold cells: scan links                      11,348                  1,467
hold cells: SRAM inputs                     1,009                   1,109
hold cells: port inputs and outputs         2,092                   2,086
hold cells: functional paths                1,082                   350
energy per sample                           86.3 pJ                 84.0 pJ
power: SRAM fixed term                      53.44 mW                53.44 mW
power: SRAMs otherwise                      8.75 mW                 8.76 mW
power: clock network                        7.35 mW                 6.43 mW
power: registers                            11.65 mW                11.63 mW
power: gates                                10.77 mW                9.30 mW
throughput                                  0.8525                  0.8525
setup SS / TT / FF, functional (ps)         +16.3 / +98.1 / +141.5  +19.8 / +109.1 / +147.5
setup SS / TT / FF, shift (ns)              +4.93 / +5.23 / +5.41   +5.01 / +5.29 / +5.44
hold SS / TT / FF, both modes (ps)          +33.2 / +20.3 / +13.0   +31.4 / +20.7 / +13.6
static drop                                 1.20% (7.6 mV)          1.38% (8.7 mV)
SLVT share                                  7.4%                    7.3%
core clock insertion SS / TT / FF (ps)      318 / 234 / 188         268 / 199 / 160
core clock skew SS / TT / FF (ps)           44.7 / 35.1 / 30.8      61.5 / 45.3 / 37.2
wire M2 / M3 / M4 (mm)                      98.2 / 129.6 / 156.6    75.9 / 117.7 / 135.0
wire M5 / M6 / M7 (mm)                      91.5 / 150.0 / 46.7     83.7 / 144.6 / 36.3
wire in all                                 672.6 mm                593.1 mm
global route overflow by layer              20 tracks, by layer     M2 1, M4 2, M6 18
                                            not logged              (21 tracks)
==========================================  ======================  ======================

Power by unit changes little: the reference bus 7.38 to 6.28 mW and the tree's buffers 6.46
to 5.59 mW, with the shorter wires; every other unit within 0.15 mW. By unit, the cells'
area fell most in the request queue (3,392 to 2,985 um2: 379 to 33 um2 of hold cells), the
fill engine (1,081 to 1,007 um2) and the reference bus (769 to 705 um2); the flops and the
logic of every unit stay within 1%. Ten of the 18 unit boxes lie outside their zones in
``flow/unit_intent.csv``, among them the address unit, west of the field beside the
CORDICs, and the fill engine, whose flops reach into the field; the request queue keeps to
its zone. Release 2.2's figures come from run 038 and from the area analysis of its rebuilt
layout (run 040), whose route log had no table by layer.
