Integration notes
=================

These notes are for the team that places two instances of Parnaiba-ERC in the SoC. The
interface specification gives the behaviour at the ports; this page gives what the SoC's
floorplan, clock tree, power grid and timing need. They describe release 2.1, a metal-only
change of release 2.0, the 1.25 GHz grade. Figures marked 2.1 come from run 034, the release
run of 2.1; the others are release 2.0's (run 028), which the change leaves as they were.

What changes from release 2.0
-----------------------------

Release 2.1 is release 2.0's layout with new wiring on M1 to M7 and 36 of its spare cells
connected: every cell, its place, its orientation, the fill, the outline, the pins, the pin
order and the supply mesh on M8 and M9 are release 2.0's (the sign-off's frozen check holds
them), so the LEF abstract and the pin order are the same files. What changes:

=======================  ===================================  ===================================
Item                     Release 2.0                          Release 2.1
=======================  ===================================  ===================================
``ID``                   0x4552_4301                          0x4552_4302
STATUS bit 4             reads 0                              ``DECODE_ERROR`` (W1C), set by
                                                              DECERR beats
W1C mask of STATUS       bits 2 and 3                         bits 2, 3 and 4
``axi_rresp[0]``         not read, no load                    read: about 10.6 fF of wire and a
                                                              spare buffer, setup and hold arcs
                                                              to ``clk`` in the timing models
Scan chains 12 and 13    1,011 flops each                     1,012 and 1,013 flops
Spare cells free         640 in 40 groups                     604: four groups partly used
=======================  ===================================  ===================================

Software that clears the error bits writes 0x18 to STATUS (0x8 alone leaves
``DECODE_ERROR`` set), and software that tells the releases apart reads ``ID``. Setup and
hold slack, power, static drop, throughput and the clock tree are release 2.0's within the
figures below.

What changed from release 1.1 to 2.0
------------------------------------

The grade takes release 1.1's place without a change to the floorplan: the module, the ports,
the outline and every pin's layer, position and order are release 1.1's (the sign-off's
frozen check holds them). What changes:

=======================  ===================================  ===================================
Item                     Release 1.1                          Release 2.0
=======================  ===================================  ===================================
Core clock               889 ps (1.125 GHz)                   800 ps (1.25 GHz)
Port budgets             AXI 480 ps, output stream 355 ps,    the same, in absolute time
                         reference bus 400 ps, APB 4.0 ns
Power on the workload    122.8 mW, 98.6 mW in the SRAMs       137.6 mW, 109.5 mW in the SRAMs
Leakage (SS)             2.5 mW                               2.8 mW
Static drop in block     1.40% (3 mW an SRAM)                 1.78% (3.34 mW an SRAM)
Threshold mix            RVT 83.3%, LVT 11.5%, SLVT 5.2%      RVT 76.7%, LVT 14.2%, SLVT 9.1%
Clock insertion, SS      304 ps                               279 ps
Timing models            at 889 ps                            at 800 ps, with one listed error
Spare cells              none                                 640 cells in 40 groups
=======================  ===================================  ===================================

The RTL, and so the behaviour at the ports cycle by cycle, is release 1.1's.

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
north-south over the core. Connect each strap to the SoC's grid. On the workload at SS and
1.25 GHz the block draws 137.6 mW, 109.5 mW of it in the sixteen SRAMs by their typical view
and 2.8 mW (2.0%) in leakage. Its own static drop from the M9 straps, with 3.34 mW for each
SRAM (the specification's 3 mW at full rate, scaled to 1.25 GHz), is 1.78% (11.2 mV). The
specification allows 3% in all, so the SoC's grid down to the M9 straps may drop by 1.2% at
most. The power figure comes from the workload run of the
testbench and the SRAMs' typical view, so it is an estimate.

Clocks
------

========== ======== ==========================================================
Clock      Period   Source
========== ======== ==========================================================
core_clk   800 ps   port ``clk``
apb_clk    10 ns    port ``apb_pclk``, asynchronous to ``core_clk``
========== ======== ==========================================================

The block has its own clock trees from ``clk`` and ``apb_pclk``. Balance the SoC's tree to
the mean arrival at the block's port registers, which lies this far after the edge at the
port:

==========  ========  ========  ========
Clock       SS        TT        FF
==========  ========  ========  ========
core_clk    279 ps    205 ps    163 ps
apb_clk     82 ps     59 ps     46 ps
==========  ========  ========  ========

Every port register lies within 12.4 ps of that mean at SS.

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
from release 2.1's models (runs 030 and 034), which are timed on the sign-off command's
parasitics. The AXI inputs' hold requirement rose from release 2.0's 171.5, 137.8 and 119.6 ps
to 199.3, 152.8 and 125.7 ps at SS, TT and FF: it is ``axi_rresp[0]``'s, which release 2.0 did
not read, and it stays inside the block's budget, which counts from the clock's mean arrival
(278.5 ps at SS).

=====================  ======  ==========  ==========  ==========  ==========
Interface              Corner  Setup (ps)  Hold (ps)   Late (ps)   Early (ps)
=====================  ======  ==========  ==========  ==========  ==========
Reference bus in       SS           -13.4       216.9           -           -
Reference bus in       TT           -24.4       163.3           -           -
Reference bus in       FF           -25.3       135.6           -           -
Reference bus out      SS               -           -       527.5       325.4
Reference bus out      TT               -           -       386.3       238.8
Reference bus out      FF               -           -       302.8       189.2
AXI inputs             SS            22.6       199.3           -           -
AXI inputs             TT             4.1       152.8           -           -
AXI inputs             FF             4.4       125.7           -           -
AXI outputs            SS               -           -       452.3       348.3
AXI outputs            TT               -           -       323.7       253.3
AXI outputs            FF               -           -       252.8       199.2
Output stream ready    SS           117.4       177.7           -           -
Output stream ready    TT            84.3       140.7           -           -
Output stream ready    FF            70.9       117.4           -           -
Output stream          SS               -           -       461.6       358.9
Output stream          TT               -           -       327.1       258.6
Output stream          FF               -           -       250.7       201.0
APB inputs             SS           363.0        34.2           -           -
APB inputs             TT           244.2        32.3           -           -
APB inputs             FF           179.8        28.9           -           -
APB outputs            SS               -           -       297.7       197.9
APB outputs            TT               -           -       198.8       137.9
APB outputs            FF               -           -       142.8       103.3
=====================  ======  ==========  ==========  ==========  ==========

The models hold the block's 5% derates on their setup and hold arcs. Their clock-to-output
arcs carry none, so the SoC applies its own. The setup of ``out_ready`` reads 4.2, 3.7 and
2.7 ps lower in the models than in the block's timing at SS, TT and FF (``model_errata.csv``),
so the table's setup for the output stream ready is up to 4.5, 4.0 and 3.0 ps too low there.
From release 2.1 the models read the hold slack of ``axi_rresp[0]`` 2.2 ps higher than the
block at SS, so add 2.5 ps to its hold requirement there. Every other figure agrees with the
block within 2 ps.

``axi_arlen``, ``axi_arsize`` and ``axi_arburst`` are constants (two beats of 32 bytes,
INCR). ``axi_arid`` is the cache slot of the fill, and the block can have up to 32 IDs
outstanding; the fabric may return different IDs out of order and interleave their beats.
``apb_penable``, ``apb_paddr[1:0]``, ``axi_rlast`` and bits 63:60 of each 64-bit word of
``axi_rdata`` are not read. ``axi_rresp[0]`` is read from release 2.1 on; its pin lies at the
north-west corner, and its wire runs about 100 um into the block.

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
0 to 15 on clk  ``scan_in[15:0]`` to ``scan_out[15:0]``  1,011 flops each; chain 9: 1,001,
                                                         chain 12: 1,012 and chain 13:
                                                         1,013 from release 2.1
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
with that view and a 10% derate, so those paths, the SRAM read cycle (+73.6 ps at SS and
800 ps with the flow's extraction of the same layout, ``make report-sram-read``) and the
SRAMs' share of power are estimates.

Threshold mix and leakage
-------------------------

Synthesis for 800 ps maps more of the logic to LVT and SLVT than release 1.1's did, and
setup repair may swap flavours. Of the 74,854 cells (fill, decap and tap cells left out),
76.7% are RVT, 14.2% LVT and 9.1% SLVT; the specification allows 28% SLVT. The SLVT cells are
mostly synthesized gates (5.8% of all cells), setup repair (1.6%) and the reference bus's
east stage (0.9%). Leakage on the workload is 2.8 mW at SS.

Fabric latency
--------------

The workload's 0.8525 samples per cycle was measured with the fabric returning the first
beat 96 core cycles after the request. The cycle model of the miss path
(``model/cycle_model.py --fabric-latency``) gives 0.834 at 107 cycles (release 1.1's 96
cycles at 889 ps, the same time at 800 ps), 0.809 at 120 cycles and 0.790 at 130. Keep the
fabric's read latency at 120 core cycles (96 ns) or less for the 0.8 of the specification.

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

Release 2.1 uses 36 spare cells of four groups (implementation plan, Release 2.1 metal
ECO). The spares left, by module:

=====================  ==========  =====================================================
Module                 Cells free  Groups used by release 2.1, and what each has left
=====================  ==========  =====================================================
``address_unit``       87 of 104   group 0: two INV, BUF, XOR2, flop; group 1: BUF,
                                   NAND2, OAI22, XOR2
``bicubic_filter``     91 of 91
``config_regs``        1 of 13     group 0: XOR2
``cordic_vectoring``   78 of 78
``fill_engine``        71 of 78    group 0: INV, two NAND2, AND2, AOI22, OAI22
``magnitude_scale``    26 of 26
``output_packer``      26 of 26
``request_queue``      26 of 26
``ray_generator``      26 of 26
``tile_cache``         52 of 52
=====================  ==========  =====================================================

A later change in the register file takes the address unit's groups 2 and 3, the nearest
complete groups. ``build/handoff/spare_cells.csv`` lists every spare cell with its master,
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
or within the bound of a listed model error. Two are listed: the models read the setup of
``out_ready`` 4.2, 3.7 and 2.7 ps lower than the block at SS, TT and FF, so add 4.5, 4.0 and
3.0 ps to it at the top, and from release 2.1 the hold slack of ``axi_rresp[0]`` 2.2 ps higher
at SS, so add 2.5 ps to its hold requirement there.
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
constraints, as the sign-off command reads them, which covers every port. Then with the
paths that the sign-off command reported for that mode and corner: the worst path into every
output, and each reported path that starts at an input, timed from that input to that
endpoint. An input's worst slack may lie below its reported paths, since the sign-off reports
only each endpoint's worst path, but not above them. A port missing on one side, or timed on
one side only, fails, and every slack must agree within 2 ps.
