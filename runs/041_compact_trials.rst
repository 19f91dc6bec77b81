Run 041: first layouts of the compact outline
=============================================

Release 2.2's RTL went through the flow in the compact outline (253.476 x 140.940 um), with
release 2.2's floorplan rules, grid, spares and tree, and the pin table scaled to the
shorter edges. Synthesis gives 58,583 cells, and the floorplan stage counts them at 63.4%
of the core with the SRAMs.

The first placement stopped in legalization: 12 flops of the reference bus columns found no
room (``DPL-0036``), because the columns, sized for their flops at half density, also take
the repair cells that stand in them, and each column is 8% shorter. At 40% (3.42 um wide)
they legalize. Layout A then routed as it was; layout B adds the scan order by the tree
after the clock tree (``flow/scan_order.tcl``).

==============================  ==========  ===========  ===========  ============
Figure                          Release     A: scan by   B: scan by   Change B
                                2.2         location     the tree     against 2.2
==============================  ==========  ===========  ===========  ============
placed cells                    83,627      78,729       71,173       -14.9%
hold cells                      15,531      11,655       5,012        -67.7%
of which on scan links          11,348      7,503        1,467        -87.1%
clock buffers                   1,454       n/a          1,037        -28.7%
flow SS setup, routed (ps)      +10.9       +5.6         +15.8
flow FF hold, routed (ps)       +13.9       +13.0        +14.3
global route overflow (edges)   20          35           21
router violations               0           0            0
==============================  ==========  ===========  ===========  ============

A sign-off run of layout A without the bench (``--only slack,clocks,electrical,power,ir,
goals,frozen,placement,routing``) passed every group it ran but goals, which has no
throughput without the bench::

   figures: die_area_um2=35725 core_area_um2=34040 cell_area_um2=11943 wire_length_um=6.0582e+05 power_mw=89.333 period_ns=0.8 setup_slack_ns=0.005909 hold_slack_ns=0.012321

With release 2.2's throughput of 0.8525 samples per cycle that is 83.8 pJ a sample; the
static drop was 1.43%. Layout B's scan order gives 1,296 scan links with hold cells (release
2.2: 7,644), and every chain shifts in the scan shift simulation, after the chain tracer
learnt that a CKINV cell is an inverter (repair had put one on a link of chain 15). The
request queue stays together at x 0.71 to 0.98 of the core, so no region was tried. Layout
B is the flow's setting (commit 2027966); a rebuild gives the same DEF (76ae31f3...).

Layout C, after the design review, ordered each chain's leaves depth first over the tree,
with the branches under a buffer or gate taken latest first, so that neighbouring leaves
share the deepest part of the tree (a trial copy of ``flow/scan_order.tcl``, not committed):

==================================  ===========  ===========
Figure                              B            C
==================================  ===========  ===========
hold cells                          5,012        4,776
of which on scan links              1,467        593
links between flops' centres        37.7 mm      65.8 mm
routed wire                         593.1 mm     621.0 mm
global route overflow (tracks)      21           41
flow SS setup, routed (ps)          +15.8        +26.3
==================================  ===========  ===========

The links between leaves then share more of the tree, but jump further, and the wire and
the congestion that they add outweigh 236 hold cells (16 um2): the scan inputs hang on the
flops' functional outputs, so longer links also switch more in the functional mode. Layout
B stays the flow's setting.
