021 Recorded sign-off of the slot order ECO
===========================================

``make signoff SIGNOFF_ARGS=--record`` at commit 63232cc rebuilt release 1.0's layout from
the committed files (its DEF matched ``eco/release_1_0.md5``), applied the ECO stage with the
supply fix of run 020, and judged the result. It ended in SIGNOFF PASS with 29 checks passed
(antenna, rebuilt, levels and faults had nothing to judge, and the record check wrote the
figures of ``parnaiba_erc_eco`` to ``runs/signoff.csv``). Every own check, the frozen check
exceptions, the paths through the ECO's cells, the hand-off and the view check passed. Wall
time 51 minutes, of which about 4 went to the merged GDS and the picture and about 11 to the
own checks after the sign-off command.

::

   PASS  frozen       7 of 7 items passed, 149 s
   PASS  equiv        6 of 6 items passed, 202 s
   PASS  rtl          7 of 7 items passed, 879 s
   PASS  slack        36 of 36 items passed, 448 s
   PASS  mutants      2 of 2 items passed
           note: survivor 100 (control): fill_engine.sv:341: u_fill_engine.lane_wait[1] stuck at 0
   figures: cells_added=1195 cells_removed=1099 cells_resized=0 cells_moved=0 nets_rerouted=3003
   SIGNOFF PASS parnaiba_erc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Against release 1.0
-------------------

==================================  ===========================  ===========================
Figure                              Release 1.0 (run 019)        Release 1.1 (run 021)
==================================  ===========================  ===========================
Setup WNS func, SS / TT / FF        +20.4 / +155.6 / +214.5 ps   +20.3 / +156.1 / +214.0 ps
Setup WNS shift, SS / TT / FF       +4,918 / +5,232 / +5,404 ps  +4,918 / +5,231 / +5,403 ps
Hold WNS, both modes, SS / TT / FF  +30.6 / +20.3 / +13.4 ps     +30.6 / +20.3 / +13.4 ps
Placed cells (sign-off count)       74,735                       74,831
Cells at synthesis                  54,328                       55,774 (resynthesized)
Registers                           16,225                       16,256
Utilization                         56.3%                        56.3%
Power on the workload               122.7 mW                     122.8 mW
Static drop at SS                   1.40%                        1.40%
Mutants, all / control              29 of 30 / 19 of 20          30 of 30 / 19 of 20
Coverage, lines / branches          98.6% / 96.6%                98.6% / 96.6%
Throughput on the workload          0.8525                       0.8525
DRC markers beyond stock, LVS       0, clean                     0, clean
==================================  ===========================  ===========================

The ECO cost 0.1 ps of setup at SS and nothing of hold at FF, whose worst ends are scan
links outside the changed logic (+13.4 ps, ``u_address_unit.pinned[20]`` to
``filling[29]``, the same margin as release 1.0).

Frozen check
------------

The ``[frozen]`` table keeps ports, pins, pin order, outline, clock tree and placement
against release 1.0's DEF. 1,195 cells were added and 1,099 removed, none resized or moved,
and 3,003 nets were routed again (the router also rerouted neighbours of the freed nets).
The exceptions name the 31 window registers, which join the clock tree as sinks, and the
1,099 removed cells of the old next-state logic; ``make frozen-exceptions`` found the
committed list equal to the one written from the stage's cell list.

Paths through the new cells
---------------------------

``make eco-paths`` times the paths through the added cells. In this run it read the flow's
own extraction (+11.5 ps setup at SS, +18.9 ps hold at FF); it was then changed to read the
sign-off command's parasitics and run again on this layout, which gave:

==========  =====  ========  =======================================================
Mode        Check  Slack     End
==========  =====  ========  =======================================================
func, SS    setup  +23.8 ps  ``u_address_unit.older[109]/D``, from ``filling[11]``
func, FF    hold   +18.1 ps  ``u_address_unit.window_slots[21]/SI`` (scan link)
shift, SS   setup  +5.0 ns   ``u_address_unit.older[85]/D``
shift, FF   hold   +18.1 ps  ``u_address_unit.window_slots[21]/SI``
==========  =====  ========  =======================================================

The setup path runs from the free-slot state through the least recently used choice into
the new next-state gates of ``older`` (depth 17, 15 um). It is the third worst setup path of
the block; the two worst stay in the bicubic filter's vertical pass (+20.3 and +20.8 ps).

Scan and views
--------------

The scan shift simulation traced 16,246 scan flops on 17 chains, chain 15 with 1,040 flops
including the 31 window registers, and shifted every chain without a failure. The view
check compared the hand-off constraints with the sign-off command's port slacks within
1.24 ps at SS, 1.02 ps at TT and 0.69 ps at FF in both modes, and the models with the
block's timing within 0.89, 0.99 and 1.03 ps (``out_ready`` hold 7.7 ps pessimistic at SS,
inside the allowance).

Not run or open
---------------

The surviving mutant, a stuck bit of the fill engine's wait count, changes only the timing
of a read issue pause. Three attempts to catch it in the sign-off count missed it: the
checker bound into the fill engine fails the sign-off command's design check (the bench may
not reach inside the design); built against the command's flattened mutant netlist it finds
no fill engine to attach to; and nothing at the ports shows the pause (the workload figure
read 0.8526 against 0.8525, all data correct). ``make bench``, ``bench-wait-broken`` and the
tile cache bench catch it.
