Run 047: record sign-off of the wide-memory derivative
======================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 012cd07 with an empty
build folder, in 59 min 36 s (release 3.0's layout rebuilt and held to its checksum, the
flow to the GDS, the sign-off command at 4 jobs beside CI and two DRC draws, then the own
checks and the hand-off). The sign-off command passed at the wide-memory limits and wrote
15 figures of ``parnaiba_erc_1250_w128`` to ``runs/signoff.csv``::

   figures: bench_samples_per_cycle=0.8764 synth_cells=58757 die_area_um2=35725 core_area_um2=34040 cell_area_um2=11442 wire_length_um=5.4701e+05 power_mw=86.393 period_ns=0.8 setup_slack_ns=0.005954 hold_slack_ns=0.013815 timed_endpoints=72248 exceptions=18 excepted_endpoints=3896 max_delays_ns=10.8 energy_per_sample_pj=78.862
   SIGNOFF PASS parnaiba_erc_1250_w128: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check passed, the view check among them (the ``out_ready`` model error within
its bounds at all three corners), and the hold cells by cause within the plan's bound::

   area: 5,670 hold cells, within the plan's 6,000

The layout is run 046's layout C. The figures below are this run's and its own checks'
(area analysis, clock tree check, power analysis, worst paths), against release 3.0's run
044 and its area analysis; release 3.0's clock split by sink class was measured with the
same check on its rebuilt layout.

Area, cells and utilization
---------------------------

============================  ==============  ==============
Figure                        Release 3.0     Run 047
============================  ==============  ==============
die, core (um2)               35,724.9,       35,724.9,
                              34,039.7        34,039.7
SRAMs and halos (um2)         15,249.9        14,587.0
utilization (cells, SRAMs)    66.8%           67.1%
regions' density              0.58 to 0.71    0.54 to 0.73
pair channels' density        0.49 to 0.75    0.51 to 0.74
placed cells                  71,157          71,256
synthesized cells             58,567          58,757
flops                         17,283 / 6,309  17,161 / 6,268
logic                         40,437 / 3,946  40,687 / 3,959
hold cells                    5,012 / 342     5,670 / 388
repair buffers                5,879 / 448     5,806 / 452
clock buffers                 1,037 / 242     845 / 196
clock gates                   217 / 116       185 / 92
spare cells                   640 / 68        640 / 68
port buffers                  652 / 48        262 / 19
SLVT share                    7.3%            8.3%
============================  ==============  ==============

Cells and um2 by unit, release 3.0 and this run: address unit 12,707 / 1,899 and 12,779 /
1,899; request queue 15,780 / 2,985 and 15,734 / 2,971; tile cache (without its SRAMs)
11,134 / 1,754 and 10,464 / 1,641; reference bus 5,911 / 705 and 6,919 / 777; fill engine
5,386 / 1,007 and 4,969 / 976; bicubic filter 5,714 / 771 and 5,720 / 773; the CORDICs 9,655
/ 1,619 and 9,827 / 1,631; every other unit within 130 cells of release 3.0's.

Hold cells by cause
-------------------

==============================  ===========  ===========
Cause                           Release 3.0  Run 047
==============================  ===========  ===========
SRAM inputs                     1,109        1,055
reference bus inputs            791          1,645
reference bus outputs           322          680
AXI inputs                      897          562
APB and scan ports              76           86
scan links                      1,467        1,325
functional paths                350          317
total                           5,012        5,670
==============================  ===========  ===========

Power and the SRAMs
-------------------

=================================  ============  ============
Figure                             Release 3.0   Run 047
=================================  ============  ============
energy per output sample           84.0 pJ       78.9 pJ
power on the workload              89.56 mW      86.39 mW
SRAM fixed term                    53.44         53.44
SRAM macros (clock pins, leakage)  8.76          5.78
clock network                      6.43          5.89
registers                          11.63         11.76
gates                              9.30          9.51
throughput (samples a cycle)       0.8525        0.8764
SRAM clock edges a sample          2.29          1.59
SRAM writes a sample               0.82          0.41
SRAM reads a sample (requests)     6.02          4.92
reads served from held words       76%           76%
=================================  ============  ============

By unit (SRAM fixed term left out), release 3.0 and this run: tile cache with its macros
11.32 and 8.32 mW, reference bus 6.28 and 6.39, clock tree 5.59 and 5.18, bicubic filter 3.07
and 3.02, address unit 2.38 and 2.42, the CORDICs 3.68 and 3.78, request queue 1.23 and 1.32.
The static drop is 1.29% (8.1 mV) against 1.38%.

Timing
------

=====================  ====================  ====================
Worst slack (ps)       Release 3.0           Run 047
=====================  ====================  ====================
setup func SS/TT/FF    +19.8/+109.1/+147.5   +6.0/+93.9/+137.8
setup shift SS         +5,014                +4,934
hold func FF/TT/SS     +13.6/+20.7/+31.4     +13.8/+21.0/+33.4
hold shift FF          +13.6                 +13.8
SRAM read cycle SS     +75.8                 +88.3
=====================  ====================  ====================

Ten worst setup paths at SS, functional mode (``make worst-paths``; the session's worst
slack equals the sign-off's):

========  =====================================  ===========================================  =====================
Slack     Start                                  End                                          Unit
========  =====================================  ===========================================  =====================
+6.0 ps   ``axi_rresp[1]``                       ``u_fill_engine.axi_error``                  port to fill engine
+9.3 ps   ``axi_arready``                        ``u_fill_engine.u_burst_gate.u_icg``         port to fill engine
+15.6 ps  ``axi_rvalid``                         ``u_fill_engine.axi_rready``                 port to fill engine
+20.1 ps  ``out_ready``                          ``u_output_packer.used[4]``                  port to output packer
+21.1 ps  ``out_ready``                          ``u_output_packer.used[3]``                  port to output packer
+21.9 ps  ``u_cordic_latitude`` iteration 7 q    iteration 8 p[20]                            CORDIC (latitude)
+25.2 ps  ``out_ready``                          ``u_output_packer.issue_ready``              port to output packer
+27.2 ps  ``u_fill_engine.product_tc[1]``        ``u_fill_engine.start_addr[18]``             fill engine
+27.6 ps  ``u_cordic_longitude`` iteration 11 p  ``u_magnitude_scale.partial_high[28]``       CORDIC to scale
+27.7 ps  ``u_tile_cache.out_fx[3]``             ``u_bicubic_filter.product_inner[0][1][9]``  tile cache to filter
========  =====================================  ===========================================  =====================

The worst path is limited by the AXI input budget (480 ps of the 800 ps period outside the
block), by its capture flop, clocked 17 ps before the mean arrival at SS, and by the three
hold delay cells (about 160 ps) that the same input's hold at FF needs.

Ten worst hold paths at FF, functional mode: all ten end on a scan input (``SI``) of a link
between two flops on one leaf, at +13.8 to +14.4 ps: one in each CORDIC, one in the address
unit, and seven in the reference bus's east column. The routed repair holds every end to 12
ps on the flow's extraction, which the sign-off reads about 2 ps higher.

Clock by corner and sink class
------------------------------

==================  ==========================  ==========================
Core clock, SS      Release 3.0                 Run 047
==================  ==========================  ==========================
all registers       268.4 ps mean, skew 61.5    292.1 ps mean, skew 53.3
free-running        268.9, skew 47.0            295.6, skew 43.4
behind clock gates  268.9, skew 61.5            292.1, skew 53.3
port registers      262.6, skew 42.6            288.5, skew 51.9
SRAMs               258.7, skew 27.6            272.4, skew 38.2
==================  ==========================  ==========================

At TT the registers' skew is 45.3 ps in release 3.0 and 41.3 ps here, at FF 37.2 and 35.6
ps; the SRAMs' skew at FF is 20.6 and 29.3 ps. In both layouts the full skew is that of the
registers behind clock gates, which the tree builder balances coarsely; the free-running
registers stay within 43 to 47 ps at SS. The eight SRAMs are clocked 10 to 50 ps before
their input registers at SS, which is intended (run 046).

Wire and overflow
-----------------

==============  ============  ============
Layer (um)      Release 3.0   Run 047
==============  ============  ============
M2              75,921        79,817
M3              117,671       112,800
M4              135,021       130,848
M5              83,654        70,156
M6              144,593       125,564
M7              36,288        27,824
total           593,148       547,010
==============  ============  ============

The global route left 49 tracks of overflow (M2 3, M4 19, M6 27) against release 3.0's 21
(M2 1, M4 2, M6 18), and the router finished without a violation.
