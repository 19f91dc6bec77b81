Run 050: the first wide-memory layouts judged again at global route
===================================================================

Run 046 judged its layouts of the wide-memory field on the routed database, not at
placement or global route. This run judges three of them at global route, after the fact,
with ``make judge-global-route`` (``scripts/judge_global_route.tcl``), and sets each figure
beside the routed one, to learn what a judgment before detailed routing would have decided
and how far the estimates stand from the routed figures. The decision of run 046 stands;
nothing here changes the flow or the released layout.

The judge reads the global route's database, estimates every wire from its global route at
SS, FF and TT, and writes a DEF and the estimated parasitics of each corner. On those it
runs the flow's timing at each corner in the functional mode (scan flops, clock gates,
derates and uncertainty of the functional constraints), the SRAM read cycle at SS, power at
SS on an activity table, the clock tree check (``scripts/check_clock_tree.tcl``) at the
three corners with its sink classes and each SRAM against its input registers, and the
hold-cell analysis (``scripts/area_analysis.py``, with the plan's bound of 6,000) with the
global route's overflow by layer. The target fails when a check fails or a figure is
missing. ``make judge-global-route-broken`` gives it an activity table whose unit names are
changed, and it stops::

   judge: activity for 54871 of 73446 driving pins (74.7%)
   Error: judge_global_route.tcl, 103 judge: the activity table names too few of the layout's nets

On layout C, with the table as written, 73,397 of the 73,446 driving pins are named
(99.9%). The script's first form looked the table up by net name, found 0.9% of the nets
and stopped on the same check; the table names pins.

Power at global route is an estimate: each output pin takes its switching and duty from the
activity table of sign-off run 048, which simulated release 4.0's routed netlist on the
workload; the timer propagates the rest. On layouts A and B, whose hold and tree buffers
differ, 98.5% and 98.1% of the driving pins are named. The SRAMs' fixed term of 53.44 mW
is added below; the energy is that power over 1.25 GHz times 0.8764 samples a cycle.

Layouts A and B were rebuilt in clones of commit e5606e0 with the flow settings of run 046
(A: ``ram_gate_levels_up 1``, no buffer; B: two levels, no buffer), at 8 threads. Both
reproduced run 046's routed layouts: 71,732 and 71,658 cells, flow setup +14.0 and +17.9 ps,
hold cells 6,192 and 5,734. Layout C is the main line's, the released layout (DEF
9b17de3c...). Layout D, the bus input column a level earlier, was an edit of the clock stage
that was not kept, so it was not judged again.

=======================================  ==============  ==============  ==============
Figure, global route / routed            A: one level    B: two levels   C: two levels
                                                                         and a buffer
=======================================  ==============  ==============  ==============
setup SS, functional (ps)                +11.6 / +14.0   +16.8 / +17.9   +13.5 / +2.0
hold FF (ps)                             +9.9 / +14.3    +9.1 / +14.0    +9.8 / +14.3
SRAM read cycle, SS (ps)                 +85.7 / +82.7   +96.9 / +85.5   +85.6 / +88.3
core clock insertion, SS (ps)            315.0 / 289.1   319.7 / 291.9   319.7 / 292.1
core skew, SS (ps)                       59.5 / 44.7     63.6 / 43.8     67.6 / 53.3
worst SRAM before its inputs, SS (ps)    28.0 / 26.6     91.1 / 79.2     62.9 / 49.9
clock tree check, SS                     pass / pass     FAIL / FAIL     FAIL / pass
hold cells                               4,991 / 6,192   4,944 / 5,734   4,629 / 5,670
of which scan links                      747 / 1,346     753 / 1,298     730 / 1,325
of which SRAM inputs                     1,570 / 1,668   588 / 709       937 / 1,055
of which AXI inputs                      254 / 634       926 / 827       605 / 562
hold cells within 6,000                  yes / no        yes / yes       yes / yes
power, SS, with the fixed term (mW)      87.94 / 86.97   87.84 / n.r.    87.34 / 86.39
energy per sample (pJ)                   80.3 / 79.4     80.2 / n.r.     79.7 / 78.9
overflow, tracks (M2, M4, M6)            36 (4, 15, 17)  49 (5, 31, 13)  49 (3, 19, 27)
=======================================  ==============  ==============  ==============

The routed figures are run 046's (flow setup and hold, SRAM read cycle, hold cells, clock
tree check), the clock tree check of this run's rebuilt A and B, and the sign-off power of
layout A (run 046) and of layout C (runs 047 and 048); n.r.: not run. The global route is
the same stage in both columns, so the overflow is one figure. The SRAM offsets by bank at
SS, global route against routed, in ps before the input registers (a plus sign: after):

======  ==================  ==================  ==================
Bank    A                   B                   C
======  ==================  ==================  ==================
0       24.8 / 26.6         91.1 / 79.2         62.9 / 49.9
1       13.3 / 3.3          68.4 / 55.7         18.8 / 15.0
2       27.6 / 14.8         71.2 / 61.5         44.6 / 26.6
3       26.1 / 13.8         68.0 / 59.0         43.2 / 25.0
4       28.0 / 13.6         79.4 / 55.3         51.5 / 30.5
5       +10.8 / +4.5        37.7 / 36.4         10.5 / 9.8
6       18.2 / 4.6          72.5 / 46.7         42.6 / 23.6
7       +12.3 / +4.6        36.6 / 33.0         8.1 / 10.0
======  ==================  ==================  ==================

What the judgment at global route shows:

- Layout B fails the clock tree check at global route as it does routed, on more banks (six
  at SS and two at TT, against two at SS routed): a judgment there would have dropped it
  before routing.
- Layout A passes everything at global route, with 4,991 hold cells, but its routed layout
  holds 6,192, over the bound: the repair on extracted wires after routing adds 790 to
  1,200 hold cells on these layouts, 550 to 600 of them on scan links, whose routed wires
  are faster than their estimates.
- Layout C fails the clock tree check at global route by 2.9 ps (bank 0 62.9 ps before its
  inputs, against 49.9 routed). The estimate reads the clock wires' capacitance above the
  flow's extraction (5.2 pF against 4.5 pF over layout C's 847 clock nets, the largest nets
  by 19 to 37%; 7% over every net), the insertion delay 26 to 28 ps later and the skew 14 to
  20 ps larger, and each SRAM from 2 ps later to 26 ps earlier against its inputs than
  routed, the most on the macros hung two levels up.
- Setup at SS on the estimate is within 2.4 ps of the routed flow figure for A and B; for C
  it is 11.5 ps better, since the hold repair after routing put three delay cells on the
  AXI input path that is now its worst. The SRAM read cycle is within 3 ps for A and C and
  11 ps high for B. Power is 0.95 to 0.97 mW (1.1%) over the sign-off's on A and C, which
  rank the same on it.

So at the bars that the routed layout must meet, a judgment at global route would have kept
B out, routed A to find its hold cells over the bound, and held back C, the layout that
signs off. Two of the three decisions sit within the estimate's error of a bar: the hold
cells (790 to 1,200 after routing) and the SRAM clock offset (up to 26 ps earlier at global
route). The flow reaches the final database of these layouts about 30 s after global route
(layout A: global route written at 18:52:34, final database at 18:53:03), so routing them
to decide was the cheaper way here; on a layout whose routing takes
longer, a judgment at global route needs margins of that size on those two figures, and
the plan's Outcome says so.
