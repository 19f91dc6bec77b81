Run 056: judging at global route on the extraction rules
========================================================

Run 050 found that the judgment at global route read release 4.0's clock tree late and
heavy: the clock nets carried more capacitance than the flow's extraction, the insertion
delay came out 26 to 28 ps later than routed, and bank 0's SRAM stood 62.9 ps before its
input registers against 49.9 ps routed, so ``make judge-global-route`` failed on the
released layout. This run measures the estimate against the routed layout on release
4.0's own databases, finds the cause, fixes it in the judge and derives the guard bands
that stay.

The layout is release 4.0's, rebuilt from commit 1e01151 into ``build/release_4_0``
(DEF 9b17de3c...), judged with its own functional constraints at 800 ps. The reference is
the flow's extraction of the routed database before the routed repair
(``5_2_route.odb``, the same netlist as the global route), which times exactly as the
first round of ``flow/eco.tcl`` (setup +2.0 ps at SS, hold +9.3 ps at FF). The sign-off's
extraction was reproduced by the commands of a sign-off run's parasitics script (OpenROAD
reading the DEF, with the sign-off's resistance on every cut layer), because no sign-off
run of release 4.0 is left in the build folder to read its own SPEF from. The judgments
below ran on the main line as committed (21b9030) with this change, in a copy of the
repository, since the working tree held the 750 ps constraints and the port registers'
windows in progress.

Cause
-----

The judge estimated every wire from the platform's per-layer values (``setRC.tcl``). The
router says so in the judge's log::

   [INFO EST-0322] Estimates go by set_wire_rc and set_layer_rc alone. After set_extraction_rules_file they foretell extraction.
   [INFO EST-0326] Clock trunks are priced by the layers on which they will be routed, not by set_wire_rc -clock

Those values are a correlation to signal wiring in other designs and price every metal
layer at 0.15 to 0.19 fF/um. The extraction rules give the tree's routed wires 0.12 to
0.14 fF/um on M3 to M7, while the resistance per length agrees within 8% there. The global route
also puts the clock on lower layers than the detailed router does. The values below are
fitted over the 1,032 clock nets (wire by layer against each net's total capacitance and
resistance):

=====  ==============  ==============  =============  =============  ===========  ===========
Layer  Platform        Extraction      Platform       Extraction     Global       Routed
       (fF/um)         (fF/um)         (ohm/um)       (ohm/um)       route (um)   (um)
=====  ==============  ==============  =============  =============  ===========  ===========
M2     0.185           0.213           46.2           33.3           7,590        3,679
M3     0.154           0.129           36.3           36.2           17,373       7,350
M4     0.189           0.143           20.3           19.6           10,609       6,830
M5     0.172           0.137           19.3           18.6           4,244        5,093
M6     0.176           0.142           11.9           11.0           5,144        7,581
M7     0.147           0.122           12.5           11.6           5,224        7,127
=====  ==============  ==============  =============  =============  ===========  ===========

The M2 fit rests on short pin stubs and is the least certain. The router's report adds one
gcell to each global-route wire, so its lengths overstate the route. The estimate used 17.2,
11.8 and 8.2 ohm a cut, and the fit of the extraction gives 15.3 ohm a via. The sign-off's
cut values give the same driver-to-load resistance within 2%, so via resistance is not the
cause. The non-default rule (double spacing) is on the 11 root nets alone. The platform
values read them 3 to 41% heavy with up to twice the resistance, and the rules read them
within 15%. The flow's ``set_wire_rc -clock -layer M5`` has no effect at global route,
where clock wires are priced by their layers (EST-0326).

Fix
---

``scripts/judge_global_route.tcl`` now calls ``set_extraction_rules_file`` with the
platform's ``rcx_patterns.rules`` after ``flow/setup.tcl`` and before the estimate, so the
estimate is made from the rules that the flow extracts with. A later ``set_layer_rc`` or
``set_wire_rc`` would end the rules, so nothing follows it. The judge also reports the hold
ends at FF under the routed repair's margin. The Makefile's ``JUDGE_FLOW_DIR`` lets the
judge read another checkout's flow folder without remaking or writing it.

Results
-------

The judge's figures on release 4.0's layout before and after the fix, against the routed
layout's extraction:

=========================================  ============  ============  ============
Figure                                     Before        After         Routed
=========================================  ============  ============  ============
clock net capacitance, 1,032 nets (pF)     6.411         5.492         5.519
  per net, median ratio to routed          1.136         0.990
  100 largest nets, median (range)         1.209         1.019
                                           (0.97-1.42)   (0.90-1.15)
  driver-to-load R, 50 largest, median     1.226         1.000
every net's capacitance, ratio to routed   1.069         0.992
core clock insertion SS / FF / TT (ps)     319.7 /       293.3 /       292.1 /
                                           188.8 /       171.0 /       169.9 /
                                           235.3         215.0         213.8
core skew SS / FF / TT (ps)                67.6 /        52.4 /        53.3 /
                                           48.3 /        37.0 /        35.6 /
                                           55.4          42.5          41.3
worst port register from the mean, SS      38.0          26.3          27.8
worst SRAM before its inputs, SS (ps)      62.9          51.7          49.9
setup SS, functional (ps)                  +13.5         -0.0          +2.0
setup TT (ps)                              +105.0        +102.1        +103.2
hold FF (ps)                               +9.8          +9.8          +9.3
hold ends at FF under 12 ps                153           163           159
SRAM read cycle, SS (ps)                   +85.6         +87.3         +88.3
clock tree check, SS                       FAIL          pass          pass
=========================================  ============  ============  ============

The SRAM offsets by bank at SS, in ps from their input registers (minus: before them):

======  ==========  ==========  ==========
Bank    Before      After       Routed
======  ==========  ==========  ==========
0       -62.9       -51.7       -49.9
1       -18.8       -18.5       -15.0
2       -44.6       -27.4       -26.6
3       -43.2       -25.8       -25.0
4       -51.5       -28.6       -30.4
5       -10.5       -9.6        -9.8
6       -42.6       -20.9       -23.5
7       -8.1        -6.6        -10.0
======  ==========  ==========  ==========

After the fix the insertion delay stands 1.1 to 1.2 ps above the routed one at every
corner, and each register's offset from the mean at FF within 2.6 ps of the routed one for
99% of the 17,300 core registers (5.4 ps at most, against 17.2 ps before). Setup at SS
reads 2.0 ps low, on the same AXI path (``axi_rresp[1]`` to ``u_fill_engine.axi_error``)
that limits the routed layout. The power estimate is 33.10 mW at SS without the SRAMs'
fixed term (33.80 mW before), against 32.95 mW from sign-off run 048.

The sign-off's extraction differs from the flow's by more than the judge now does. On the
same routed database it reads 9% less capacitance over every net, yet the tree 4.4 ps later
at SS with 4.4 ps more skew, setup at SS +4.9 ps, hold at FF +9.2 ps and the SRAM read
cycle +94.1 ps. Its SRAM offsets lie within 3.7 ps of the flow's, and within 7.1 ps of the
judge's.

Guard bands
-----------

Two differences stay, and the judge's limits allow for them. The clock check's bars are
4 ps tighter at global route (``JUDGE_CLOCK_GUARD``, passed to the check as
``GUARD_BAND``), because the estimated SRAM offsets stood within 3.9 ps of the routed ones
at SS, FF and TT (24 readings, either sign) and the worst port register within 1.5 ps. The
SRAM bar is then 56 ps and the port-register bar 36 ps at 800 ps.

The hold cells grow after routing, because the routed repair takes every end under its
margin of 12 ps (``routed_hold_margin``), while ``flow/global_route.tcl`` repairs to 10 ps.
On release 4.0 the routed repair found 159 ends and inserted 889 buffers, and the layout
went from 4,629 hold cells at global route to 5,670 routed (+1,041), 595 of them on scan
links. Run 050 measured +1,201 on layout A and +790 on layout B. The judge therefore holds
the hold cells at global route to the plan's 6,000 less 1,200 (``JUDGE_HOLD_GUARD``), that
is 4,800. Release 4.0 passes with 4,629, and layout A (4,991) would have been stopped
before routing, as its routed 6,192 deserved. Layout B (4,944) would have been stopped
too, though it routed to 5,734.

With the fix and the guard bands the judge passes on release 4.0's layout::

   clock_tree: pass SS SRAMs within 56.0 ps of their input registers: worst 51.7 ps, 0 of 8 over
   clock_tree: SS passed
   clock_tree: FF passed
   clock_tree: TT passed
   area: 4,629 hold cells, within the plan's 4,800

``make judge-global-route-broken`` stops on the renamed activity table as before, and on
the clock check with a guard band as wide as the SRAM bar::

   clock_tree: FAIL SS SRAMs within 0.0 ps of their input registers: worst 51.7 ps, 8 of 8 over
   guard_band: failed as expected

For the flow
------------

The flow's own estimates (placement, clock tree and the repairs at global route) still take
the platform's values, because ``flow/setup.tcl`` sets no extraction rules. The repair at
global route therefore works on clock nets 16% heavy and a tree 28 ps late. Setting the
rules at the end of ``flow/setup.tcl``, and repairing hold at global route to the routed
margin, would let the flow's estimate and its hold cell count foretell the routed result.
Neither was tried, and the guard bands above hold for the flow as it is.

Not checked
-----------

The activity table of sign-off run 048 is no longer in the build folder, and the default
``JUDGE_ACTIVITY`` (the 1.333 GHz sign-off run's) does not exist yet. Both judgments took
the table of ``build/signoff/trial1``, which simulated layout A's netlist and names 98.8% of
release 4.0's driving pins. Layouts A and B were not rebuilt, so their hold-cell growth is
run 050's figure. The guard bands rest on one routed layout for the clock and three for the
hold cells, and should be measured again on the first routed layout of the 1.333 GHz
grade. In the working tree, whose clock check holds the input port registers to their new
windows, the judge fails release 4.0 on the windows of the axi_r, axi_ar, out_ready and
ref_in registers, which release 4.0 was not built to, and its other figures are those
above. The windows do not yet take the clock guard band.

Commands, from the root of the copy, with MAIN the project's root::

   make judge-global-route THREADS=4 JUDGE_FLOW_DIR=$MAIN/build/release_4_0/build/flow \
       JUDGE_DIR=$MAIN/build/h5/judge_after TIMING_LIB_DIR=$MAIN/build/h5/timing_libraries \
       JUDGE_ACTIVITY=$MAIN/build/signoff/trial1/activity/activity.tcl
   make judge-global-route-broken THREADS=4 JUDGE_FLOW_DIR=$MAIN/build/release_4_0/build/flow \
       BROKEN_DIR=$MAIN/build/h5/broken TIMING_LIB_DIR=$MAIN/build/h5/timing_libraries \
       JUDGE_ACTIVITY=$MAIN/build/signoff/trial1/activity/activity.tcl

Each judgment takes about 1 minute 45 seconds at 4 threads.
