Run 062: the reset gate of axi_arvalid
======================================

Release 5.0's ``axi_arvalid`` is a fill engine register that clears through the two-flop
reset synchronizer, so with a burst waiting on ``axi_arready`` the port stayed at 1 for three
rising edges after ``rst_n`` fell, or four, while AXI4 has a master drive ARVALID low during
reset. The RTL now gates the port with ``rst_n`` (commit 79f6916), and ``make
reset-arvalid-release-5-0`` shows the new reset bench failing on release 5.0's RTL at every
one of its seven offsets (1 ps after the fall and at edges 1 to 3). This run put the gate
into the layout. Every trial ran at 8 threads on this machine.

Constraint
----------

The path from ``rst_n`` through the gate took four forms:

====================  ===========================================================================
Form                  Outcome
====================  ===========================================================================
bound, from the mean  -187.8 ps after the tree in a flow from the RTL: the reset's bound counts
                      the mean clock arrival in the input delay (356.5 ps) and the fabric's
                      480 ps output budget
false path            no check on the fall, the edge that the fabric sees (design review,
                      Release 5.1, R1)
port budgets          the reset's bound only into registers, the gate's path at the core clock's
                      budgets: -45.6 ps at SS on the first gate stage, and the sign-off's
                      constrained (port_hold) and sdc (input_delay/func) checks fail, since rst_n
                      is then a clocked port with hold cut and no budget
bound, from the pin   the reset's bound with rst_n's input delay counted from the pin: +143.5 ps
                      at SS (126.5 ps from the pin), +193.0 ps at FF (taken)
====================  ===========================================================================

The reset's bound is ``set_max_delay 750 -ignore_clock_latency -from rst_n``, with ``set_false_path
-hold -from rst_n``. The sign-off's words on the third form, from a run of its constraint checks alone on the
layout of commit 4f56b8a::

   FAIL  constrained  18 of 19 items passed
           fail port_hold: 1 ports are timed against a clock for setup, with hold cut (give an
           asynchronous one a set_max_delay): rst_n
   FAIL  sdc          20 of 21 items passed
           fail input_delay/func: rst_n: no [[timing.port]] gives input_ns

In the taken form every path from ``rst_n`` keeps the bound of one core period with no hold
check, and the input delay counts from the clock's edge at the pin, since the gate's path
reaches no register. A fall of ``rst_n`` then reaches the fabric, with its 480 ps budget,
within one period.

Flow from the RTL
-----------------

With the false path, the whole flow from the new RTL gave this layout:

=========================  =====================  =========================
Figure                     Release 5.0 (rebuilt)  RTL with the gate
=========================  =====================  =========================
synthesis cells            59,645                 59,577
worst setup at placement   +13.2 ps               -121.6 ps (request queue)
setup SS / hold FF, tree   +20.9 / +9.0 ps        +11.4 / +9.7 ps
port branches taken back   4                      36
setup SS, global route     -5.1 ps                +7.1 ps
setup SS / hold FF, final  +13.8 / +14.2 ps       +6.8 / +14.2 ps
cells                      73,011                 72,768
=========================  =====================  =========================

The clock tree check failed it at SS and TT: the ``axi_rready`` register 48.6 ps after the
mean at SS (40.1 at TT) against the sign-off's 37.5 ps, two scan chain heads 47.7 ps after
it, and one AXI R input register 0.4 ps after the mean at FF, outside its window of -37.5 to
0 ps::

   clock_tree: FAIL SS core_clk port registers within 37.5 ps of the mean: worst 48.6 ps at
       u_fill_engine.axi_rready$_SDFF_PP0_, 3 of 1412 over
   clock_tree: FAIL SS input scan registers 16, +1.3 to +47.7 ps from the mean
   clock_tree: FAIL FF input axi_r registers 248, -10.0 to +0.4 ps from the mean

One gate changed placement and the tree everywhere, and the flow's port register clocks,
tuned on release 5.0's tree (run 057), no longer held every register in its window. The run
was not taken further.

Gate on release 5.0's database
------------------------------

``flow/reset_gate.tcl`` starts from release 5.0's routed and repaired database (its
``5_3_eco.odb``, rebuilt from 270bc67 and equal to the released DEF by checksum), locks every
cell, inserts the gate before the ``axi_arvalid`` output buffer and routes the changed nets
again. Three versions ran (the path timed at the core clock's port budgets, the third form above):

=================================  ==============  ==============  ====================
Version                            rst_n to port   New cells       Nets routed again
=================================  ==============  ==============  ====================
AND2x2 RVT, ``repair_design``      not timed       5               10
AND2x2 RVT, one BUFx4              -45.6 ps (SS)   2               4
AND2x4 SLVT, two BUFx6f SLVT       +77.1 ps (SS)   3               5
from the port's net
=================================  ==============  ==============  ====================

``repair_design`` put one buffer on the ``rst_n`` wire and three more on other nets near the
south edge, which it judged on placement estimates, so the next version inserts its own
buffer. Timed at the core clock's budgets, that version missed by 45.6 ps: the input buffer
already drives the synchronizer's wire at 152 ps of slew (82 ps), and one BUFx4 drove the
137 um up to the north edge in 99 ps. The taken version takes the gate's input from the port's
net, with one BUFx6f beside the pin and one half way up. Its stage log under the taken
constraint (commit d03dfed)::

   reset_gate: 3 new cells, 0 moved, 5 nets routed again
   reset_gate: SS setup 13.8 ps, hold 32.1 ps
   reset_gate: FF setup 115.0 ps, hold 14.2 ps
   reset_gate: SS setup slack from the rise of rst_n to axi_arvalid 147.8 ps
   reset_gate: SS setup slack from the fall of rst_n to axi_arvalid 143.5 ps
   reset_gate: SS setup slack from the arvalid register to axi_arvalid 50.5 ps
   reset_gate: FF hold slack from the arvalid register to axi_arvalid 53.2 ps
   reset_gate: no slew, capacitance or fanout limit broken
   reset_gate: 0 violations

The layout's worst slacks on the flow's extraction are release 5.0's. The final netlist is
equivalent to the RTL (``make equivalence`` on it: EQUIVALENT). On the second version, the
sign-off's frozen check from release 5.0's layout, keeping ports, pins, outline, placement
and the clock tree, passed 5 of 5 with 2 cells added, 0 moved and 4 nets rerouted, and
``make reset-gate-wires`` found 2 nets added, 2 reconnected, none removed and the supply
wiring unchanged. The record run of the taken version is run 063.
