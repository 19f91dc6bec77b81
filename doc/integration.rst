Integration notes
=================

These notes are for the team that places two instances of Parnaiba-ERC in the SoC. The
interface specification gives the behaviour at the ports; this page gives what the SoC's
floorplan, clock tree, power grid and timing need. Every figure below comes from run 021,
the whole sign-off of the release 1.1 layout, which is release 1.0's layout with the slot
order ECO. The ECO changed no pin, no edge of the outline and no cell of the clock tree.

Outline and pins
----------------

The block is a rectangle of 275.076 x 152.820 um (42,037.1 um2), long side east-west, with
its core 2.16 um inside each edge. The outline was fixed at RTL freeze and does not change
with later builds. Put the block so that its north edge faces the memory fabric and its
south edge faces the encoder core.

=====  ==========================================  =======================  ==================
Edge   Ports                                       Layers                   Pins
=====  ==========================================  =======================  ==================
West   ``ref_in[511:0]``                           M6                       512
East   ``ref_out[511:0]``                          M6                       512
North  ``axi_*``                                   M5 (195), M7 (131)       326
South  output stream, APB, clocks, resets, scan    M5 (104), M7 (83)        187
=====  ==========================================  =======================  ==================

The reference bus stands in bit order from ``ref_in[0]`` at y = 2.320 um upwards, at the
M6 track pitch, 0.256 and 0.320 um in turn (0.290 um on average over the 148.5 um of the
core), and each ``ref_out`` bit faces its ``ref_in`` bit at the same height. Run the bus
on M6 up to both edges. The north and south pins spread along the whole edge between
x = 2.028 and 273.036 um. ``build/handoff/pin_order.csv`` gives each pin's name, direction,
edge, layer and position, in order along each edge.

Signals use M2 to M7 inside the block. M8 carries the block's own grid and is blocked over
the whole block in the abstract. M9 carries the supply pins, so the SoC may run only its
power over the block, on M9, and must keep its signals off M8 and M9 there.

Power
-----

``VDD`` and ``VSS`` are 13 straps each on M9, 1.6 um wide at a pitch of 21.6 um, running
north-south over the core. Connect each strap to the SoC's grid. On the workload at SS the
block draws 122.8 mW, 98.6 mW of it in the sixteen SRAMs by their typical view. Its own
static drop from the M9 straps, with the specification's 3 mW for each SRAM at full rate,
is 1.40% (8.8 mV). The specification allows 3% in all, so the SoC's grid down to the M9
straps may drop by 1.6% at most. The power figure comes from the workload run of the
testbench and the SRAMs' typical view, so it is an estimate.

Clocks
------

========== ======== ==========================================================
Clock      Period   Source
========== ======== ==========================================================
core_clk   889 ps   port ``clk``
apb_clk    10 ns    port ``apb_pclk``, asynchronous to ``core_clk``
========== ======== ==========================================================

The block has its own clock trees from ``clk`` and ``apb_pclk``. Balance the SoC's tree to
the mean arrival at the block's port registers, which lies this far after the edge at the
port:

==========  ========  ========  ========
Clock       SS        TT        FF
==========  ========  ========  ========
core_clk    304 ps    229 ps    187 ps
apb_clk     85 ps     61 ps     48 ps
==========  ========  ========  ========

Every port register lies within 13.2 ps of that mean at SS.

Port timing
-----------

The block was timed with the budgets below, against the mean clock arrival at its
registers, with every input driven by ``BUFx4_ASAP7_75t_R`` and every output loaded with
5 fF.

=====================  =========================  ============================
Interface              Ports                      Budget in functional mode
=====================  =========================  ============================
Reference bus          ``ref_in``, ``ref_out``    400 ps input, 400 ps output
AXI4 read master       ``axi_*``                  480 ps input and output
Output stream          ``out_*``                  355 ps input and output
APB                    ``apb_*``                  4.0 ns input and output
Scan (shift mode)      every port                 4.0 ns input and output
=====================  =========================  ============================

The Liberty models give the timing of each port from the clock edge at the port. The table
sums them by interface: the largest setup and hold requirement of the inputs, and the
latest and earliest clock-to-output delay of the outputs, at 5 fF. The hold requirements
and the clock-to-output delays include the clock insertion delay above, so they are only
met once the SoC's tree is balanced to it. The figures were written by ``make port-timing``
from the models of run 021, which are timed on the sign-off command's parasitics.

=====================  ======  ==========  ==========  ==========  ==========
Interface              Corner  Setup (ps)  Hold (ps)   Late (ps)   Early (ps)
=====================  ======  ==========  ==========  ==========  ==========
Reference bus in       SS           -24.7       245.2           -           -
Reference bus in       TT           -41.5       183.7           -           -
Reference bus in       FF           -44.2       157.6           -           -
Reference bus out      SS               -           -       647.3       381.4
Reference bus out      TT               -           -       455.5       281.7
Reference bus out      FF               -           -       351.1       224.1
AXI inputs             SS            36.5       197.5           -           -
AXI inputs             TT             6.5       164.6           -           -
AXI inputs             FF            -5.3       145.2           -           -
AXI outputs            SS               -           -       549.4       415.7
AXI outputs            TT               -           -       402.9       305.1
AXI outputs            FF               -           -       317.0       240.8
Output stream ready    SS           177.3       204.9           -           -
Output stream ready    TT           118.8       165.5           -           -
Output stream ready    FF            93.4       146.0           -           -
Output stream          SS               -           -       521.9       405.7
Output stream          TT               -           -       376.0       296.7
Output stream          FF               -           -       292.7       234.4
APB inputs             SS           432.1        29.1           -           -
APB inputs             TT           296.1        29.9           -           -
APB inputs             FF           219.5        27.4           -           -
APB outputs            SS               -           -       289.6       199.4
APB outputs            TT               -           -       194.6       137.7
APB outputs            FF               -           -       141.9       103.1
=====================  ======  ==========  ==========  ==========  ==========

The models hold the block's 5% derates on their setup and hold arcs. Their clock-to-output
arcs carry none, so the SoC applies its own. The hold of ``out_ready`` at SS reads 7.7 ps
worse in the model than in the block's own timing, because the router timed the two pins of
one gate that it reaches as switching together; the model is pessimistic there and nowhere
optimistic by more than 2 ps.

``axi_arlen``, ``axi_arsize`` and ``axi_arburst`` are constants (two beats of 32 bytes,
INCR). ``axi_arid`` is the cache slot of the fill, and the block can have up to 32 IDs
outstanding; the fabric may return different IDs out of order and interleave their beats.
``apb_penable``, ``apb_paddr[1:0]``, ``axi_rlast``, ``axi_rresp[0]`` and bits 63:60 of each
64-bit word of ``axi_rdata`` are not read.

Resets
------

Both resets are asynchronous at the ports and synchronized inside on both edges. Keep
``rst_n`` low for at least 40 ns with both clocks running, and ``apb_presetn`` low for at
least 40 ns. Either may be asserted alone or both together, in any order; the interface
specification gives the effect of each. ``rst_n`` is also the ARESETn of the block's AXI
port: reset the fabric's slave port with it, because reads outstanding at the reset are not
expected back.

The block bounds the delay from each reset port to its synchronizer. The Liberty models
show those paths as setup and hold checks against the clock, which they are not, so keep
the SoC's own false path or bound on ``rst_n`` and ``apb_presetn``.

Scan and test modes
-------------------

==============  =======================================  ================================
Chains          Ports                                    Length
==============  =======================================  ================================
0 to 15 on clk  ``scan_in[15:0]`` to ``scan_out[15:0]``  1,009 flops each, chain 9: 1,000,
                                                         chain 15: 1,040
16 on apb_pclk  ``scan_in[16]`` to ``scan_out[16]``      80 flops
==============  =======================================  ================================

In functional use, tie ``scan_en`` and ``scan_mode`` to 0. In scan shift both clocks run at
10 ns with ``scan_en`` and ``scan_mode`` at 1. The block is timed in two modes: functional
(both inputs at 0) and scan shift (both at 1, every port with 4.0 ns budgets). Capture with
``scan_mode`` high and at-speed test are not timed. Synchronizer flip-flops are not on a
chain, and ``scan_mode`` bypasses the reset synchronizers.

Estimates
---------

The SRAM has a typical view only. Every path into or out of an SRAM is timed at SS and FF
with that view and a 10% derate, so those paths, the SRAM read cycle (+107.7 ps at SS with
the flow's extraction of the same layout, ``make report-sram-read``) and the SRAMs' share
of power are estimates.

Hand-off views
--------------

``make handoff`` writes the views of the routed layout into ``build/handoff``, and ``make
signoff`` writes them from the layout that it judged and checks them with ``make
check-views``:

==============================================  =============================================================
File                                            Contents
==============================================  =============================================================
``parnaiba_erc.gds``                            merged layout, cells included
``parnaiba_erc.v``                              final netlist without taps, fillers and decaps
``parnaiba_erc_physical.v``                     final netlist with every cell and the supply connections
``parnaiba_erc.lef``                            abstract: size, signal pins, M1 to M8 blocked, M9 supply pins
``parnaiba_erc_{SS,TT,FF}.lib``                 timing models, one corner a session, without port drivers
``parnaiba_erc_{SS,TT,FF}.spef``                sign-off parasitics; the kit has one extraction corner
``parnaiba_erc_{func,shift}_{SS,TT,FF}.sdc``    stand-alone constraints of each mode at each corner
``pin_order.csv``                               pin order along each edge
==============================================  =============================================================

The check of the views holds the abstract to the layout's die, pins, edges and layers (M1 to
M8 blocked over the whole block, the supply pins on M9 and not blocked), the pin order to the
abstract, each Liberty to the netlist's ports, and each model's arcs to the routed block's
own timing at that corner, within 2 ps (early figures up to 12 ps on the pessimistic side).
It also times each hand-off SDC, as described below. The views have not been read by the
SoC's own tools.

Hand-off constraints
--------------------

Each SDC holds the project's constraints of one mode at one corner and reads in a plain
OpenSTA session with the hand-off netlist, the kit's Liberty of that corner, the SRAM's
Liberty and the hand-off SPEF of that corner. It sources no other file. The port budgets in
the table under Port timing count from a clock's arrival at the register nearest the mean
arrival of its registers. In the hand-off SDC that arrival is written in as a number, so
every port delay counts from the clock's edge at the port: the arrival is added to each
input delay and taken off each output delay, the late arrival for ``-max`` and the early one
for ``-min``. The SDC also sets both clocks propagated and keeps the project's driving cell
(``BUFx4_ASAP7_75t_R``), load, derates and exceptions.

``make handoff`` measures these arrivals in OpenSTA on the hand-off netlist and SPEF of each
corner, under the project's constraints of each mode, and writes them into the SDC. Each
file's header lists them with the register they were measured at.

The hand-off SPEF is the sign-off command's own extraction of the layout that it judged, and
the timing models are written on it, so the views time the ports as the sign-off did. The
kit's clock gates (``ICG``) carry a ``when`` condition on their arcs from ``CLK`` to
``GCLK``, under which OpenSTA leaves most registers unclocked once ``scan_en`` is held at 1
in shift mode (13,427 of 16,241 on the release 1.0 layout). The sign-off command times the
clock gates without that condition, and so do the hand-off and its check: ``make
timing-libraries`` writes copies of the kit's sequential libraries with the condition taken
off those arcs alone. Read shift mode with such copies.

The check of the views times each hand-off SDC in that session and compares every port's
setup and hold slack twice. First with the same views timed under the project's own
constraints, as the sign-off command reads them, which covers every port. Then with the port
slacks that the sign-off command reported for that mode and corner (the worst path into
every output and from every input that starts one of its reported paths). A port missing on
one side, or timed on one side only, fails, and every slack must agree within 2 ps.
