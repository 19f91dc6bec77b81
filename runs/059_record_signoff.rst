Run 059: record sign-off of release 5.0
=======================================

``make signoff SIGNOFF_ARGS=--record`` at commit 2a83fef, in a fresh clone with an empty
build folder, 8 threads for the flow and 4 jobs for the sign-off::

   SIGNOFF PASS parnaiba_erc_1333_w128: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The sign-off took 45 minutes, the own checks another 35. Every own check passed but the view
check, which found the router's models reading the setup of ``out_ready`` 7.1, 5.1 and 4.3 ps
low at SS, TT and FF and of ``axi_arready`` 2.1 ps low at FF, against no listed error (run
058's layout had them within 2 ps). The errors are pessimistic and were listed with bounds
(commit 2dd0008), and the view check run again on this run's build with that list passed::

   check_views: SS: 2985 figures compared, largest difference 1.86 ps at out_ready (hold slack), 0 over 2.0 ps
   check_views: FF axi_arready setup slack: 766.9 ps in the block, 764.8 ps in the model, 2.1 ps apart, a listed model error within 2.5 ps
   check_views: passed

The layout is the main line's (DEF 4314c08d9a2ab98ac0ce7cb7d8eb3e62). ``make judge-global-route``
on it, with this run's predecessor's activity table (run 058, 99.9% of the driving pins),
passed at SS, FF and TT with 4,538 hold cells against the guarded 4,800; its setup at SS read
-11.7 ps on a scan input, which the routed repair closes.

Timing
------

=====================  ====================  ====================
Worst slack (ps)       Release 4.0 (047)     Run 059
=====================  ====================  ====================
period                 800                   750
setup func SS/TT/FF    +6.0/+93.9/+137.8     +15.4/+82.8/+117.7
setup shift SS         +4,934                +4,983
hold func FF/TT/SS     +13.8/+21.0/+33.4     +13.6/+20.9/+31.3
hold shift FF          +13.8                 +13.6
SRAM read cycle SS     +88.3                 +40.6
=====================  ====================  ====================

Ten worst setup paths at SS in the functional mode (``make worst-paths``), all from a port
into the fill engine: ``axi_rdata`` into its beat register at +15.4 (bit 238) to +16.4 ps,
nine of the ten, and ``axi_arready`` into ``address_skid_valid`` at +15.7 ps. What limits
the worst is the port buffer taken up to an HB cell and one or two hold delay cells in
front of a register that is clocked 14 to 25 ps before the mean. The ten worst hold paths at
FF are +13.6 to +14.2 ps, on register pairs a micron apart (the address unit's pin mask and
age bits, the east bus column, the configuration registers) and ``apb_pwdata[8]`` into the
bridge (+13.8 ps).

Cells, area and thresholds
--------------------------

73,003 placed cells in 11,588.0 um2 (release 4.0: 71,256 in 11,442 um2), 67.1% with the SRAMs
(bound 71.4%): flops 17,305 (6,322.1 um2), logic 41,605 (4,041.5), hold 5,585 (363.6), repair
buffers 6,359 (462.6), clock buffers 937 (207.4), clock gates 188 (94.4), spares 640 (68.2),
port buffers 384 (28.1). By unit the largest are the request queue (15,887 cells, 2,980 um2),
the address unit (12,960, 1,926), the tile cache without its SRAMs (10,737, 1,644), the
reference bus (6,798, 743) and the bicubic filter (5,979, 795); the fill engine has 5,715
(1,049). RVT 72.8%, LVT 17.3%, SLVT 9.9% (release 4.0: 79.0, 12.8, 8.3).

Hold cells by cause
-------------------

==============================  ===========  ===========
Cause                           Release 4.0  Run 059
==============================  ===========  ===========
SRAM inputs                     1,055        1,282
reference bus inputs            1,645        1,099
reference bus outputs           680          398
AXI inputs                      562          599
AXI outputs                     -            13
APB, scan and stream ports      86           70
scan links                      1,325        1,350
functional paths                317          774
  of them in the fill engine    -            533
total (bound 6,000)             5,670        5,585
==============================  ===========  ===========

Power
-----

=================================  ============  ============
Figure                             Release 4.0   Run 059
=================================  ============  ============
energy per output sample           78.9 pJ       79.9 pJ
power on the workload              86.39 mW      93.21 mW
SRAM fixed term                    53.44         56.96
SRAM macros (clock pins, leakage)  5.78          6.08
clock network                      5.89          6.28
registers                          11.76         12.60
gates                              9.51          11.29
throughput (samples a cycle)       0.8764        0.8746
SRAM clock edges a cycle per bank  -             0.17
=================================  ============  ============

By unit (SRAM fixed term left out): tile cache with its macros 8.72 mW, reference bus 7.54,
clock tree 5.56, bicubic filter 3.52, address unit 2.58, the CORDICs 2.06 and 1.95, request
queue 1.42, fill engine 0.83, ports 0.64. The static drop is 1.26% (7.9 mV; release 4.0:
1.29%).

Clock
-----

Core clock by sink class (``make check-clock-tree``), mean insertion and skew in ps:

=====================  ===============  ===============  ===============
Sinks                  SS               TT               FF
=====================  ===============  ===============  ===============
all registers          282.9, 54.4      207.1, 39.6      164.3, 33.6
free-running           289.9, 35.7      212.0, 24.6      168.1, 18.5
behind gates           283.6, 36.6      207.6, 28.0      164.7, 24.7
port registers         266.5, 50.1      195.6, 35.6      155.6, 28.7
SRAMs                  283.4, 19.0      204.7, 17.4      160.4, 16.7
=====================  ===============  ===============  ===============

Release 4.0 at SS: all 292.1 ps mean with 53.3 ps skew, port registers within 27.8 ps of the
mean. The port registers' offsets from the mean at SS (FF): AXI R inputs -25.4 to -13.6
(-17.0 to -9.2), AXI AR inputs -27.0 to -6.2 (-16.5 to -3.0), ``out_ready`` -19.0 to -6.1
(-11.5 to -5.5), reference bus inputs -31.8 to -15.2 (-18.7 to -8.9); outputs: reference bus
-14.6 to -5.8, output stream -7.4 to -6.1, AXI AR -27.0 to -15.2. Every SRAM lies within 15.2
ps of its input registers. The sign-off's port skew is 31.1 ps.

Wire
----

566.1 mm (M2 88.1, M3 116.7, M4 141.1, M5 74.6, M6 110.9, M7 34.8 mm; release 4.0: 547.0 mm).
The global route's overflow was 98 tracks (M4 61, M6 20, M2 16, M3 1; release 4.0: 49), and
detailed routing ended with no violation.

Mutants and coverage: 100% of all and 90% of control mutants caught (18 of 20, the two
survivors of release 4.0), lines 98.6%, branches 96.8%.
