Integration notes
=================

These notes are for the team that places two instances of Parnaiba-ERC in the SoC. The
interface specification gives the behaviour at the ports; this page gives what the SoC's
floorplan, clock tree, power grid and timing need. They describe release 5.1: release 5.0,
the 1.333 GHz grade of the wide-memory derivative, with ``axi_arvalid`` held low while
``rst_n`` is low. Figures come from run 063, the record run of release 5.1, unless marked
otherwise. What earlier releases changed is in the release history.

What changes from release 5.0
-----------------------------

The layout is release 5.0's routed layout with three cells added: an AND2x4 that gates
``axi_arvalid`` with ``rst_n`` beside its output buffer, and two BUFx6f that carry ``rst_n``
up from the south edge. Every other cell, the clock tree, the outline, the pins and the pin
order are release 5.0's, and only the five nets of the new cells are routed again (the
sign-off's frozen check and ``make reset-gate-wires`` hold them to release 5.0's layout).
What the SoC sees differently:

============================  ===================================  ===================================
Item                          Release 5.0                          Release 5.1
============================  ===================================  ===================================
``axi_arvalid`` in reset      1 until the third rising edge after  0 from the fall, without a clock
                              the fall, or the fourth, while a     edge; at the fabric by the second
                              burst waits                          edge at the latest
``rst_n`` to ``axi_arvalid``  no path                              through the AND2, 126.5 ps from the
                                                                   pin at SS, within 750 ps with the
                                                                   480 ps output budget
Timing models                 no arc from ``rst_n`` to an output   a combinational arc from ``rst_n``
                                                                   to ``axi_arvalid``
Cells                         73,003                               73,006
Worst setup at SS             +15.4 ps                             +14.2 ps
============================  ===================================  ===================================

The clock insertion, the port registers' clock arrivals, the hold cells, the power and the
static drop below equal release 5.0's record run (run 059) to the figures given there.

Outline and pins
----------------

The block is a rectangle of 253.476 x 140.940 um (35,724.9 um2), long side east-west, with
its core 2.16 um inside each edge. Put the block so that its north edge faces the memory
fabric and its south edge faces the encoder core.

=====  ==========================================  =======================  ==================
Edge   Ports                                       Layers                   Pins
=====  ==========================================  =======================  ==================
West   ``ref_in[511:0]``                           M6                       512
East   ``ref_out[511:0]``                          M6                       512
North  ``axi_*``                                   M5 (195), M7 (131)       326
South  output stream, APB, clocks, resets, scan    M5 (104), M7 (83)        187
=====  ==========================================  =======================  ==================

The reference bus stands in bit order from ``ref_in[0]`` at y = 2.192 um upwards, on the M6
tracks, 0.192 to 0.320 um apart (0.267 um on average over the 136.6 um of the core), and
each ``ref_out`` bit faces its ``ref_in`` bit at the same height. Run the bus on M6 up to
both edges. The north and south pins spread along the whole edge between x = 1.884 and
251.724 um. ``build/handoff/pin_order.csv`` gives each pin's name, direction,
edge, layer and position, in order along each edge.

The block holds eight ``fakeram_256x128`` (16.72 x 84.00 um), the SoC's memory list for it,
in one row of four face-to-face pairs in the middle of the block. They sit under the block's
own M5 to M9 grid and take no connection from the top.

Signals use M2 to M7 inside the block. M8 carries the block's own grid and is blocked over
the whole block in the abstract. M9 carries the supply pins, so the SoC may run only its
power over the block, on M9, and must keep its signals off M8 and M9 there.

Power
-----

``VDD`` and ``VSS`` are 12 straps each on M9, 1.6 um wide at a pitch of 21.6 um, running
north-south over the core. Connect each strap to the SoC's grid. On the workload at SS and
1.333 GHz the block draws 93.2 mW, 79.9 pJ for each output sample:

=====================================  ========  =====================================================
Part                                   mW        Note
=====================================  ========  =====================================================
SRAM fixed term                        56.96     7.12 mW a 256 x 128 SRAM, counted whatever the block
                                                 does
SRAM clock pins                        4.94      2.69 pJ an edge, in 17.2% of the bank cycles
SRAM leakage and other pins            1.14
clock tree (buffers and gates)         6.28
registers                              12.60
gates                                  11.29
total                                  93.21     leakage 1.75
=====================================  ========  =====================================================

The fixed term is the specification's static-drop assumption of 3 mW for each 64-bit SRAM
at full rate, scaled to 1.333 GHz and to the 128-bit word, and the sign-off adds it to the
power of every SRAM's Liberty view, so it does not change with the design. On the workload
the eight macros are clocked 233,704 times, about 1.58 edges an output sample, because a read
that repeats the bank's last word is served from a register.

The block's own static drop from the M9 straps, with that power, is 1.26% (7.9 mV). The
specification allows 3% in all, so the SoC's grid down to the M9 straps may drop by 1.7% at
most. The power figure comes from the workload run of the testbench and the SRAMs' typical
view, so it is an estimate.

Clocks
------

========== ======== ==========================================================
Clock      Period   Source
========== ======== ==========================================================
core_clk   750 ps   port ``clk``
apb_clk    10 ns    port ``apb_pclk``, asynchronous to ``core_clk``
========== ======== ==========================================================

The block has its own clock trees from ``clk`` and ``apb_pclk``. Balance the SoC's tree to
the mean arrival at the block's registers, which lies this far after the edge at the port:

==========  ========  ========  ========
Clock       SS        TT        FF
==========  ========  ========  ========
core_clk    282.9 ps  207.1 ps  164.3 ps
apb_clk     90.2 ps   64.5 ps   50.5 ps
==========  ========  ========  ========

The port budgets count from the arrival at the register nearest that mean that the
sign-off's timing takes (284.3, 208.4 and 165.6 ps for ``core_clk``). The input port
registers are clocked before the mean by design: at SS the AXI R inputs 13.6 to 25.4 ps
before it, the AXI AR inputs 6.2 to 27.0, ``out_ready`` 6.1 to 19.0 and the reference bus
inputs 15.2 to 31.8 (at FF 9.2 to 17.0, 3.0 to 16.5, 5.5 to 11.5 and 8.9 to 18.7). Every port
register lies within 31.8 ps of the mean at SS (23.1 at TT, 18.7 at FF), the sign-off allows
37.5. Each SRAM's clock passes a buffer and a clock gate beside the SRAM and arrives within
15.2 ps of the registers that drive its inputs at SS.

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
from release 5.1's models (run 063), which are timed on the sign-off command's parasitics,
and every figure stays inside the block's budgets, which count from the clock's mean
arrival. A negative setup requirement means that the input may arrive after the clock edge
at the port, since its register is clocked later. The arc from ``rst_n`` to ``axi_arvalid``
is not in the table (see Resets).

=====================  ======  ==========  ==========  ==========  ==========
Interface              Corner  Setup (ps)  Hold (ps)   Late (ps)   Early (ps)
=====================  ======  ==========  ==========  ==========  ==========
Reference bus in       SS           -10.8       201.0           -           -
Reference bus in       TT           -22.3       157.5           -           -
Reference bus in       FF           -24.9       132.6           -           -
Reference bus out      SS               -           -       463.7       337.8
Reference bus out      TT               -           -       331.6       249.2
Reference bus out      FF               -           -       256.3       197.7
AXI inputs             SS           -28.1       182.1           -           -
AXI inputs             TT           -23.6       142.1           -           -
AXI inputs             FF           -14.3       124.7           -           -
AXI outputs            SS               -           -       464.2       327.2
AXI outputs            TT               -           -       331.5       243.4
AXI outputs            FF               -           -       257.3       195.5
Output stream ready    SS            54.4       177.4           -           -
Output stream ready    TT            36.9       142.5           -           -
Output stream ready    FF            27.5       121.6           -           -
Output stream          SS               -           -       468.4       357.0
Output stream          TT               -           -       329.3       256.6
Output stream          FF               -           -       250.9       198.8
APB inputs             SS           380.5        35.7           -           -
APB inputs             TT           256.3        33.7           -           -
APB inputs             FF           188.1        29.7           -           -
APB outputs            SS               -           -       286.3       204.6
APB outputs            TT               -           -       190.4       140.6
APB outputs            FF               -           -       138.1       104.5
=====================  ======  ==========  ==========  ==========  ==========

The models hold the block's 5% derates on their setup and hold arcs. Their clock-to-output
arcs carry none, so the SoC applies its own. Four setup figures read lower in the models
than in the block's timing, each listed with its bound in ``model_errata.csv``, on the safe
side, and with its cause not traced: ``out_ready`` by 7.1, 5.1 and 4.3 ps at SS, TT and FF
(bounds 7.5, 5.5 and 4.5 ps) and ``axi_arready`` by 2.1 ps at FF (bound 2.5 ps). The table's
output stream ready and AXI input setup figures are up to that much pessimistic there.
Every other figure agrees with the block within 1.86 ps.

``axi_arlen``, ``axi_arsize`` and ``axi_arburst`` are constants (two beats of 32 bytes,
INCR). ``axi_arid`` is the cache slot of the fill, and the block can have up to 32 IDs
outstanding; the fabric may return different IDs out of order and interleave their beats.
``apb_penable``, ``apb_paddr[1:0]``, ``axi_rlast`` and bits 63:60 of each 64-bit word of
``axi_rdata`` are not read. ``axi_rresp[0]`` is read from release 2.1 on.

Resets
------

Both resets are asynchronous at the ports and synchronized inside on both edges. Keep
``rst_n`` low for at least 40 ns with both clocks running, and ``apb_presetn`` low for at
least 40 ns. Either may be asserted alone or both together, in any order; the interface
specification gives the effect of each. ``rst_n`` is also the ARESETn of the block's AXI
port: reset the fabric's slave port with it, because reads outstanding at the reset are not
expected back.

``rst_n`` also gates ``axi_arvalid`` through an AND2, so that the port is low during reset.
Its fall reaches ``axi_arvalid`` without a clock edge, 126.5 ps after the pin at SS (the
rise of ``rst_n`` finds the block's register clear, so it never reaches the port). Either
assert ``rst_n`` at a ``clk`` edge, so that the fabric sees ``axi_arvalid`` at 0 by the next
edge, or reset the fabric's AR input stage from ``rst_n`` asynchronously, since the fall
arrives between its clock edges. The block bounds every path from each reset port by one
period of its clock, ``rst_n``'s path to ``axi_arvalid`` with the 480 ps output budget (750
ps from the pin), and checks no hold on them. The Liberty models show the paths to the
synchronizers as setup and hold checks against the clock and the path to ``axi_arvalid`` as
a combinational arc, so keep the SoC's own bound on both resets, with that arc timed.

Scan and test modes
-------------------

==============  =======================================  ================================
Chains          Ports                                    Length
==============  =======================================  ================================
0 to 15 on clk  ``scan_in[15:0]`` to ``scan_out[15:0]``  1,076 flops each; chain 9: 1,075
16 on apb_pclk  ``scan_in[16]`` to ``scan_out[16]``      80 flops
==============  =======================================  ================================

Inside each chain the flops follow the clock tree: flops on one leaf of the tree stand
together, and the leaves run from the latest clock to the earliest. In functional use, tie
``scan_en`` and ``scan_mode`` to 0. In scan shift both clocks run at
10 ns with ``scan_en`` and ``scan_mode`` at 1. The block is timed in two modes: functional
(both inputs at 0) and scan shift (both at 1, every port with 4.0 ns budgets). Capture with
``scan_mode`` high and at-speed test are not timed. Synchronizer flip-flops are not on a
chain, and ``scan_mode`` bypasses the reset synchronizers. ``scan_en`` opens every clock
gate, the SRAMs' too, so in scan shift the SRAMs are clocked every cycle and the data that
they read then is not defined. After a shift, functional use
needs both resets, as the interface specification's Scan section gives: assert ``rst_n`` and
``apb_presetn`` for at least 40 ns with both clocks running once ``scan_en`` has fallen,
release them, and wait five ``apb_pclk`` cycles before the first register access. From the
start of the shift until then, keep the AXI read port away from the fabric (``axi_arready``
and ``axi_rvalid`` at 0) and ignore ``out_valid``. The chains' order follows the clock tree,
so a test program takes them from release 5.0's netlist, which release 5.1 keeps.

Estimates
---------

The SRAM has a typical view only. Every path into or out of an SRAM is timed at SS and FF
with that view and a 10% derate, so those paths, the SRAM read cycle (+40.6 ps at SS and
750 ps with the flow's extraction of the same layout, ``make report-sram-read``) and the
SRAMs' share of power are estimates.

Threshold mix and leakage
-------------------------

Synthesis for 750 ps maps part of the logic to LVT and SLVT, and setup repair may swap
flavours. Of the 73,006 cells (fill, decap and tap cells left out), 72.8% are RVT, 17.3% LVT
and 9.9% SLVT, and the specification allows 28% SLVT. Leakage on the workload is 1.75 mW at
SS.

Fabric latency
--------------

The workload's 0.8746 samples per cycle was measured with the fabric returning the first
beat 96 core cycles after the request. At 114 cycles (85.3 ns, the time of release 1.1's 96
cycles at 889 ps) the workload gives 0.8361 (``make bench-fabric-latency``), and by the cycle
model of the miss path (implementation plan, 1.333 GHz grade) the rate falls to 0.8 at about
129 cycles (96.8 ns). Keep the fabric's
read latency at 125 core cycles (93.8 ns) or less for the 0.8 of the specification.

Spare cells
-----------

The layout carries 40 groups of spare cells for a metal-only change, 640 cells in all. A
group holds two INVx2, a BUFx4, two NAND2x1, two NOR2x1, an AND2x2, an OR2x2, an AOI22x1, an
OAI22x1 and an XOR2x1 (LVT), one scan flop (SDFHx1, RVT) and three tie-low cells on which
every input is held. The flop is clocked by ``clk`` and is on no scan chain. The groups stand
among the logic of the units where a late fix is most likely:

=====================  ======
Module                 Groups
=====================  ======
``address_unit``       8
``bicubic_filter``     7
``fill_engine``        6
``cordic_vectoring``   6 (both CORDICs)
``tile_cache``         4
``magnitude_scale``    2
``output_packer``      2
``request_queue``      2
``ray_generator``      2
``config_regs``        1
=====================  ======

Release 5.1 adds new cells and uses no spare cell, so all 640 are free, at release 5.0's
places.

``build/handoff/spare_cells.csv`` lists every spare cell with its master,
group, place and state (free, used or tie). The free cells have open outputs and tied
inputs, so they add no timing path.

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
``spare_cells.csv``                             spare cells: master, group, place, state
``model_errata.csv``                            known errors of the timing models, with bounds
==============================================  =============================================================

The check of the views holds the abstract to the layout's die, pins, edges and layers (M1 to
M8 blocked over the whole block, the supply pins on M9 and not blocked), the pin order to the
abstract, each Liberty to the netlist's ports, and each model's arcs to the routed block's
own timing at that corner, within 2 ps (early figures up to 12 ps on the pessimistic side),
or within the bound of a listed model error. Four errors are listed, each pessimistic and
with its cause not traced: the models read the setup slack of ``out_ready`` 7.1, 5.1 and
4.3 ps lower than the block at SS, TT and FF (bounds 7.5, 5.5 and 4.5 ps) and that of
``axi_arready`` 2.1 ps lower at FF (bound 2.5 ps), so subtract up to the bound from the
port's setup requirement at the top if the margin is needed. ``out_ready`` and
``axi_arready`` each drive the hold-mux selects of a port stage through a buffer tree.
It also times each hand-off SDC, as described below. The views have not been read by the
SoC's own tools.

Hand-off constraints
--------------------

Each SDC holds the project's constraints of one mode at one corner and reads in a plain
OpenSTA session with the hand-off netlist, the kit's Liberty of that corner, the SRAM's
Liberty and the hand-off SPEF of that corner. It sources no other file. The port budgets in
the table under Port timing count from a clock's arrival at the register nearest the mean
arrival of its registers, the register that the sign-off's timing of that mode and corner
took (several lie within a fraction of a picosecond of the mean with early and late
arrivals a few picoseconds apart, so another session may pick another). In the hand-off SDC that arrival is written in as a number, so
every port delay counts from the clock's edge at the port: the arrival is added to each
input delay and taken off each output delay, the late arrival for ``-max`` and the early one
for ``-min``. ``rst_n``'s input delay counts from the clock's edge at the port already and
is kept. The reset's bound, which ignores clock latency, also holds the path through the
``axi_arvalid`` gate, whose output delay has had the arrival taken off, so that path gets a
bound of its own less the late arrival (444.232 ps at SS in the functional mode). The SDC
also sets both clocks propagated and keeps the project's driving cell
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
setup and hold slack twice. First with the same views timed under the constraints that the
sign-off command applied in that mode and corner (its ``effective.sdc``), which covers every
port. Then with the
paths that the sign-off command reported for that mode and corner: the worst path into every
output, and each reported path that starts at an input, timed from that input to that
endpoint. An input's worst slack may lie below its reported paths, since the sign-off reports
only each endpoint's worst path, but not above them. A port missing on one side, or timed on
one side only, fails, and every slack must agree within 2 ps.
