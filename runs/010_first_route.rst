010 First clock tree and route
==============================

The flow was taken past detailed placement for the first time: clock tree, global routing with
repair, detailed routing with fill, repair on extracted wires and the final views. Setup and hold are
repaired at SS and FF together from the tree on. The tree is built with BUFx12 in LVT on M5 wire
values and a skew bound of 30 ps. The stages ran in seconds to a few minutes each on 8 threads.

Two faults of the flow showed in this run, and one of the layout.

Stages behind the tree read the constraints with ideal clocks
-------------------------------------------------------------

The clock stage set ``clock_tree_built`` before it read the constraints again, but the stages after
it read them afresh without it. Global routing therefore repaired hold and setup against ideal clocks
and port budgets counted from the clock edge. Every stage behind the tree now sets it before the
constraints are read, and reads them once more after the wires are estimated, so that the mean
arrival is taken from the wired tree.

Extraction did not reach the timer
----------------------------------

The repair and the final reports extracted the routed wires, but the router's extraction hands its
result to the timer only with ``-for_timing`` or through a SPEF file. The reports after extraction
were therefore timed without wires, and showed hold misses of up to 33.7 ps at SS that do not exist::

   eco: SS setup 46.0 ps, hold -33.7 ps
   eco: FF setup 259.5 ps, hold -23.5 ps

The repair stage then spent a round on them. It now extracts with ``-for_timing``, and the final
stage reads back the SPEF that it writes. Timed so, the same routed layout met hold at both corners::

   eco: SS setup 19.7 ps, hold 24.3 ps
   eco: FF setup 228.8 ps, hold 7.8 ps

The scan enable tree broke the slew limit
-----------------------------------------

A sign-off run of the slack, clock and electrical checks on this first layout failed on three items::

   fail slew/func/SS: 40 pins over; worst rebuffer2335/A 0.3469 ns (at most 0.32)
   fail hold/func/FF: -0.001922 ns (at least 0), u_request_queue.head[32]$_DFF_P_/QN to
        u_request_queue.g_group[12].place[2][40]$_DFF_P_/SI; 1 of 33655 endpoints miss
   fail slew/func/TT: 123.12 ps (at most 60), u_tile_cache.bank_ce[14]$_DFF_P_/CLK; 31 of 16225 pins over

The slew misses lie on the buffer tree of ``scan_en``, which feeds the SE pin of every flop. Both
modes hold ``scan_en`` by case analysis, and wire repair passes over constant nets, so the tree was
never repaired after placement. The global routing stage now lifts the case analysis of ``scan_en``
and ``scan_mode`` for one wire repair with a slew margin of 20%, and reads the constraints again. The
clock pin slew at the bank registers is taken up in run 012. The hold miss of 1.9 ps fell within the
10 ps hold margin once the repairs were timed on the right clocks.

==========================  ===================  =================
Figure                      First route          After the fixes
==========================  ===================  =================
Setup WNS, SS (sign-off)    +36.4 ps             see run 013
Hold WNS, FF (sign-off)     -1.9 ps              see run 013
Clock skew (sign-off)       87.6 ps              see run 012
Router violations           0                    0
==========================  ===================  =================
