Integration notes
=================

These notes are for the team that places two instances of Parnaiba-ERC in the SoC. The
interface specification gives the behaviour at the ports; this page gives what the SoC's
floorplan, clock tree, power grid and timing need. They describe release 5.0, the 1.333 GHz
grade of the wide-memory derivative: release 4.0's function, outline, pins and pin order
with the core clock at 750 ps. Figures come from run 059, the record run of release 5.0,
unless marked otherwise; the sections after the first keep the notes of earlier releases.

What changes from release 4.0
-----------------------------

The module, the ports, the register map, ``ID`` (0x4552_4302), the outline (253.476 x
140.940 um), every pin's layer, shape and place, the pin order, the memory list (eight
``fakeram_256x128``) and the bank latency (3 cycles) are release 4.0's. The sign-off's
frozen check holds the ports, pins and outline to release 4.0's routed layout, and ``make
check-release-views`` holds the abstract's outline, every pin shape and the hand-off pin
order to it. What the SoC sees differently:

=========================  ===================================  ===================================
Item                       Release 4.0                          Release 5.0
=========================  ===================================  ===================================
Core clock                 800 ps (1.25 GHz)                    750 ps (1.333 GHz)
Port budgets, outside      AXI 480 ps, output stream 355 ps,    the same in absolute time
                           reference bus 400 ps, APB 4.0 ns
Port registers' clock      within 27.8 ps of the mean at SS     inputs 6 to 32 ps before the mean
                                                                at SS, every one within 31.8 ps
Cycles at the AXI ports    first ``axi_arvalid`` of a fill 13   14 cycles after the request; R data
                           cycles after the request             and the output stream unchanged
Throughput, workload       0.8764 samples a cycle               0.8746 samples a cycle
Fabric latency bound       125 cycles (100 ns)                  125 cycles (93.8 ns)
Power on the workload      86.4 mW, 78.9 pJ a sample            93.2 mW, 79.9 pJ a sample
SRAM power assumption      6.68 mW each at full rate            7.12 mW each at full rate
Static drop in block       1.29% (8.1 mV)                       1.26% (7.9 mV)
Clock insertion, SS        292 ps (sign-off mean 296 ps)        sign-off mean 284 ps
Cells                      71,256                               73,003
Threshold mix              RVT 79.0%, LVT 12.8%, SLVT 8.3%      RVT 72.8%, LVT 17.3%, SLVT 9.9%
Timing models              ``out_ready`` setup 5.1, 4.1 and     no listed error
                           3.4 ps low at SS, TT and FF
=========================  ===================================  ===================================

The port budgets count from the mean clock arrival at the block's registers, as before, and
stay in absolute time, so the wires and registers outside the block keep their budgets.
Inside the block every input port goes into a register through at most one level of logic
(the R data and response into the fill engine's beat registers, ``axi_arready`` and
``out_ready`` into the next valid flags and the hold of the port registers), and every
output comes from a register. The block clocks its input port registers before the mean
arrival (the reference bus column 15 to 32 ps before at SS, 9 to 19 ps at FF), which the SoC
sees only through the budgets.

The AR channel now has a port stage with a skid entry, which adds one cycle to each fill's
first request: ``axi_arvalid`` rises 14 core cycles after the miss's request instead of 13.
Bursts stay back to back while ``axi_arready`` is high. The R channel's beat is taken into
the beat registers in the cycle it is accepted, as before, and the STATUS bits still follow
an error beat by two cycles. The output stream holds a beat in a skid entry while
``out_ready`` is low and adds no cycle when it is high. ``axi_rready`` may now fall for a
cycle in some near-full cases where it stayed high.

The fabric latency bound stays at 125 core cycles (93.8 ns at 750 ps): the workload gives
0.8361 samples a cycle at 114 cycles (85.3 ns, the time of design review G4's 96 cycles at
889 ps) and falls to 0.8 at about 129 cycles (96.8 ns), against 0.8379 and about 129
cycles with release 4.0's RTL. The SRAMs' power assumption at 1.333 GHz is 7.12 mW each at
full rate (56.96 mW for the eight), the 3 mW of a 64-bit SRAM at 1.125 GHz scaled to the clock
and the word.

The hand-off views are written from the new layout at 750 ps, each corner's timing view in
a session of its own. The router's model of ``out_ready`` no longer reads low, since
``out_ready`` no longer passes the output packer's adders, and the view check finds every
port within its allowance with no listed error.

What changed from release 3.0 to 4.0
------------------------------------

The module, the ports, the register map, ``ID`` (0x4552_4302), the outline (253.476 x
140.940 um), every pin's layer, shape and place, the pin order and the bank latency (3
cycles) are release 3.0's. The sign-off's frozen check holds the ports, pins and outline to
release 3.0's routed layout, and ``make check-release-views`` holds the abstract's outline
and every pin shape and the hand-off pin order to it. What the SoC sees differently:

=======================  ===================================  ===================================
Item                     Release 3.0                          Release 4.0
=======================  ===================================  ===================================
Memory list              16 x ``fakeram_256x64``              8 x ``fakeram_256x128``
Throughput, workload     0.8525 samples a cycle               0.8764 samples a cycle
Power on the workload    89.6 mW, 84.0 pJ a sample            86.4 mW, 78.9 pJ a sample
SRAM clock edges         2.28 a sample, 12.1% of bank cycles  1.59 a sample, 17.3% of bank cycles
Static drop in block     1.38% (8.7 mV)                       1.29% (8.1 mV)
Clock insertion, SS      268 ps (sign-off mean 271 ps)        292 ps (sign-off mean 296 ps)
Cells                    71,157                               71,256
Threshold mix            RVT 77.2%, LVT 15.6%, SLVT 7.3%      RVT 79.0%, LVT 12.8%, SLVT 8.3%
Fabric latency bound     120 cycles (0.8 at about 125)        125 cycles (0.8 at about 129)
Timing models            ``out_ready`` setup 6.3 ps low at    ``out_ready`` setup 5.1, 4.1 and
                         SS and 3.6 ps at TT                  3.4 ps low at SS, TT and FF
=======================  ===================================  ===================================

The SoC's memory list for this block holds eight ``fakeram_256x128`` (16.72 x 84.00 um) in
one row of four face-to-face pairs in the middle of the block; the SoC's SRAM power
assumption of 6.68 mW for each at full rate gives the same 53.44 mW as release 3.0's
sixteen. The SRAMs sit under the block's own M5 to M9 grid and take no connection from the
top. The static drop is the block's own from its M9 supply pins, with the SRAMs' fixed term
in.

The bound on the fabric's read latency rises from 120 to 125 cycles (see Fabric latency):
with 32 reads outstanding and the workload's traffic, the cycle model keeps 0.8 samples a
cycle up to about 129 cycles from an address to its first beat (0.8207 at 120, 0.7981 at
130), against about 125 with release 3.0's organization. The throughput at the workload's 96 cycles rose from 0.8525 to 0.8764,
because a fill word may now be written in a cycle whose read of its bank is served from
the bank's held word.

After scan, functional use needs both resets, as the interface specification's Scan
section gives: assert ``rst_n`` and ``apb_presetn`` for at least 40 ns with both clocks
running once ``scan_en`` has fallen, release them, and wait five ``apb_pclk`` cycles before
the first register access. From the start of the shift until then, keep the AXI read port
away from the fabric (``axi_arready`` and ``axi_rvalid`` at 0) and ignore ``out_valid``.
``make reset-after-scan`` showed on the gate netlist that a pass without the resets never
completes (the shift leaves a pass running and the staging registers locked), and that a
pass after both equals a pass without scan, beat for beat.

The scan chains keep their count and ports; their lengths follow the 122 registers fewer
(1,067 flops on chains 0 to 15 but chain 9 with 1,066, and 80 on chain 16), and their order
follows the clock tree, so a test program must take the chains from release 4.0's netlist.
The 640 spare cells stand in 40 groups by module, listed in the hand-off's
``spare_cells.csv``.

What changed from release 2.2 to 3.0
------------------------------------

The module, the ports, the register map, ``ID`` (0x4552_4302), the throughput (0.8525
samples per cycle on the workload) and the bank latency (3 cycles) are release 2.2's, and
every port stays on the same edge, on the same layer, in the same order along it (the
sign-off's frozen check and ``make check-release-views`` hold them). The outline, the pin
positions and the LEF are new:

=======================  ===================================  ===================================
Item                     Release 2.2                          Release 3.0
=======================  ===================================  ===================================
Outline                  275.076 x 152.820 um (42,037.1 um2)  253.476 x 140.940 um (35,724.9 um2)
Reference bus pitch      0.290 um on average                  0.267 um on average
North and south pins     x = 2.028 to 273.036 um              x = 1.884 to 251.724 um
Supply straps on M9      13 each                              12 each
Power on the workload    92.0 mW, 86.3 pJ a sample            89.6 mW, 84.0 pJ a sample
Static drop in block     1.20% (7.6 mV)                       1.38% (8.7 mV)
Clock insertion, SS      321 ps                               271 ps
Cells                    83,627                               71,157
Threshold mix            RVT 73.8%, LVT 18.8%, SLVT 7.4%      RVT 77.2%, LVT 15.6%, SLVT 7.3%
Timing models            ``out_ready`` setup 7.0 ps low and   ``out_ready`` setup 6.3 ps low at SS
                         hold 18.2 ps low at SS               and 3.6 ps at TT
=======================  ===================================  ===================================

The scan chains keep their ports and lengths, but their order inside the block follows the
clock tree, so a test program that names the flops of a chain by place must take them from
release 3.0's netlist.

What changed from release 2.1 to 2.2
------------------------------------

Nothing changed at the pins: the module, the ports, the register map, ``ID``
(0x4552_4302), the outline, every pin's layer, position and order, and the LEF abstract
were release 2.1's. The throughput on the workload (0.8525 samples per cycle) and the bank
latency (3 cycles) were unchanged. What changed:

=======================  ===================================  ===================================
Item                     Release 2.1                          Release 2.2
=======================  ===================================  ===================================
Power on the workload    137.6 mW, 129.2 pJ a sample          92.0 mW, 86.3 pJ a sample
SRAM clocks              every cycle                          gated: 12.1% of the cycles
Static drop in block     1.78% (11.2 mV)                      1.20% (7.6 mV)
Leakage (SS)             2.8 mW                               2.8 mW
Clock insertion, SS      279 ps                               321 ps
Cells                    74,854                               83,627
Threshold mix            RVT 76.7%, LVT 14.2%, SLVT 9.1%      RVT 73.8%, LVT 18.8%, SLVT 7.4%
Scan chains 0 to 15      1,011 flops (chain 9: 1,001; 12      1,075 flops (chain 9: 1,068)
                         and 13: 1,012, 1,013)
Spare cells free         604 of 640                           640 of 640 in 40 groups
Timing models            ``out_ready`` setup 4.2 ps low,      ``out_ready`` setup 7.0 ps low and
                         ``axi_rresp[0]`` hold 2.2 ps high    hold 18.2 ps low at SS
=======================  ===================================  ===================================

Each SRAM is clocked through a clock gate of its own, open only in the cycle in which the
SRAM reads or writes, and a read of the word that the bank read last, with no write
between, is served from a register instead of the SRAM. The SoC sees this only as lower
power and a lower static drop. ``scan_en`` opens the SRAM clock gates as it opens every
other clock gate, so in scan shift the SRAMs are clocked every cycle, as before; the data
read while ``scan_en`` is high are not defined, and functional operation after scan starts
with a reset.

What changed from release 2.0 to 2.1
------------------------------------

Release 2.1 was release 2.0's layout with new wiring and 36 spare cells:

=======================  ===================================  ===================================
Item                     Release 2.0                          Release 2.1
=======================  ===================================  ===================================
``ID``                   0x4552_4301                          0x4552_4302
STATUS bit 4             reads 0                              ``DECODE_ERROR`` (W1C), set by
                                                              DECERR beats
W1C mask of STATUS       bits 2 and 3                         bits 2, 3 and 4
``axi_rresp[0]``         not read, no load                    read; in release 2.2 through a
                                                              port buffer like the other inputs
=======================  ===================================  ===================================

Software that clears the error bits writes 0x18 to STATUS (0x8 alone leaves
``DECODE_ERROR`` set), and software that tells the releases apart reads ``ID``.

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

Signals use M2 to M7 inside the block. M8 carries the block's own grid and is blocked over
the whole block in the abstract. M9 carries the supply pins, so the SoC may run only its
power over the block, on M9, and must keep its signals off M8 and M9 there.

Power
-----

``VDD`` and ``VSS`` are 12 straps each on M9, 1.6 um wide at a pitch of 21.6 um, running
north-south over the core. Connect each strap to the SoC's grid. On the workload at SS and
1.25 GHz the block draws 86.4 mW, 78.9 pJ for each output sample:

=====================================  ========  =====================================================
Part                                   mW        Note
=====================================  ========  =====================================================
SRAM fixed term                        53.44     6.68 mW a 256 x 128 SRAM, counted whatever the block
                                                 does
SRAM clock pins                        4.65      1.345 pJ an edge, in 17.3% of the cycles
SRAM leakage and other pins            1.13
clock tree (buffers and gates)         5.89
registers                              11.76
gates                                  9.51
total                                  86.39     leakage 1.68
=====================================  ========  =====================================================

The fixed term is the specification's static-drop assumption of 3 mW for each 64-bit SRAM
at full rate, scaled to 1.25 GHz and to the 128-bit word; the sign-off adds it to the power
of every SRAM's Liberty view, so it does not change with the design. On the workload the
eight macros are clocked 233,983 times for 147,456 output samples, 1.59 edges a sample
(0.41 writes and 1.17 reads that do not repeat the bank's held word), against 2.29 for
release 3.0's sixteen.

The block's own static drop from the M9 straps, with that power, is 1.29% (8.1 mV). The
specification allows 3% in all, so the SoC's grid down to the M9 straps may drop by 1.6% at
most. The power figure comes from the workload run of the testbench and the SRAMs' typical
view, so it is an estimate.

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
core_clk    297 ps    217 ps    173 ps
apb_clk     85 ps     61 ps     48 ps
==========  ========  ========  ========

Every port register lies within 27.8 ps of that mean at SS (18.4 ps at FF, the same in
shift). Each SRAM's clock passes a buffer and a clock gate beside the SRAM and arrives 10 to
50 ps before the registers that drive its inputs at SS (at most 30.7 ps at FF).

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
from release 4.0's models (run 047), which are timed on the sign-off command's parasitics.
They moved from release 3.0's with the new layout and its later clock (297 ps at SS against
271): the reference bus inputs' hold requirement is 189.6 ps at SS (197.1 in release 3.0),
and every figure stays inside the block's budgets, which count from the clock's mean
arrival.

=====================  ======  ==========  ==========  ==========  ==========
Interface              Corner  Setup (ps)  Hold (ps)   Late (ps)   Early (ps)
=====================  ======  ==========  ==========  ==========  ==========
Reference bus in       SS            30.0       189.6           -           -
Reference bus in       TT             0.1       153.0           -           -
Reference bus in       FF           -11.4       132.1           -           -
Reference bus out      SS               -           -       479.1       343.1
Reference bus out      TT               -           -       342.0       253.0
Reference bus out      FF               -           -       264.6       201.0
AXI inputs             SS            21.9       181.2           -           -
AXI inputs             TT             5.2       146.2           -           -
AXI inputs             FF             4.1       129.2           -           -
AXI outputs            SS               -           -       473.4       370.1
AXI outputs            TT               -           -       341.1       270.6
AXI outputs            FF               -           -       268.3       212.2
Output stream ready    SS           132.6       175.8           -           -
Output stream ready    TT            89.7       143.1           -           -
Output stream ready    FF            72.4       123.8           -           -
Output stream          SS               -           -       515.0       379.2
Output stream          TT               -           -       370.5       271.9
Output stream          FF               -           -       288.4       211.0
APB inputs             SS           381.5        30.9           -           -
APB inputs             TT           260.3        31.3           -           -
APB inputs             FF           191.8        28.6           -           -
APB outputs            SS               -           -       275.2       208.6
APB outputs            TT               -           -       185.5       143.4
APB outputs            FF               -           -       135.4       106.6
=====================  ======  ==========  ==========  ==========  ==========

The models hold the block's 5% derates on their setup and hold arcs. Their clock-to-output
arcs carry none, so the SoC applies its own. The setup of ``out_ready`` reads 5.1, 4.1 and
3.4 ps lower in the models than in the block's timing at SS, TT and FF
(``model_errata.csv``), so the table's output stream ready setup figures are up to that much
pessimistic there. Every other figure agrees with the block within 0.92 ps.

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

The block bounds the delay from each reset port to its synchronizer. The Liberty models
show those paths as setup and hold checks against the clock, which they are not, so keep
the SoC's own false path or bound on ``rst_n`` and ``apb_presetn``.

Scan and test modes
-------------------

==============  =======================================  ================================
Chains          Ports                                    Length
==============  =======================================  ================================
0 to 15 on clk  ``scan_in[15:0]`` to ``scan_out[15:0]``  1,067 flops each; chain 9: 1,066
16 on apb_pclk  ``scan_in[16]`` to ``scan_out[16]``      80 flops
==============  =======================================  ================================

Inside each chain the flops follow the clock tree: flops on one leaf of the tree stand
together, and the leaves run from the latest clock to the earliest. In functional use, tie
``scan_en`` and ``scan_mode`` to 0. In scan shift both clocks run at
10 ns with ``scan_en`` and ``scan_mode`` at 1. The block is timed in two modes: functional
(both inputs at 0) and scan shift (both at 1, every port with 4.0 ns budgets). Capture with
``scan_mode`` high and at-speed test are not timed. Synchronizer flip-flops are not on a
chain, and ``scan_mode`` bypasses the reset synchronizers. After a shift, functional use
needs both resets (see What changes from release 3.0).

Estimates
---------

The SRAM has a typical view only. Every path into or out of an SRAM is timed at SS and FF
with that view and a 10% derate, so those paths, the SRAM read cycle (+88.3 ps at SS and
800 ps with the flow's extraction of the same layout, ``make report-sram-read``) and the
SRAMs' share of power are estimates.

Threshold mix and leakage
-------------------------

Synthesis for 800 ps maps more of the logic to LVT and SLVT than release 1.1's did, and
setup repair may swap flavours. Of the 71,256 cells (fill, decap and tap cells left out),
79.0% are RVT, 12.8% LVT and 8.3% SLVT; the specification allows 28% SLVT. Leakage on the
workload is 1.7 mW at SS, less than release 3.0's 2.7 mW with half as many SRAMs.

Fabric latency
--------------

The workload's 0.8764 samples per cycle was measured with the fabric returning the first
beat 96 core cycles after the request. The cycle model of the miss path
(``model/cycle_model.py --fabric-latency``, release 4.0's eight banks) gives 0.8510 at 107
cycles (release 1.1's 96 cycles at 889 ps, the same time at 800 ps), 0.8207 at 120 cycles
and 0.7981 at 130, and crosses 0.8 at about 129 cycles. Keep the fabric's read latency at
125 core cycles (100 ns) or less for the 0.8 of the specification, which keeps the model's
margin of release 3.0's bound of 120 cycles (0.809 there).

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

Release 4.0 is a new layout, so all 640 spare cells are free, in the same groups by module
as in release 3.0 and at new places.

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
or within the bound of a listed model error. One port is listed: the models read the setup
slack of ``out_ready`` 5.1, 4.1 and 3.4 ps lower than the block at SS, TT and FF, so
subtract up to 7.5, 5.5 and 4.5 ps from its setup requirement at the top if the margin is
needed; the error lies on the safe side. It comes from the router's model of the output packer's chained full adders,
which only ``out_ready``'s paths pass (run 043).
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
setup and hold slack twice. First with the same views timed under the constraints that the
sign-off command applied in that mode and corner (its ``effective.sdc``), which covers every
port. Then with the
paths that the sign-off command reported for that mode and corner: the worst path into every
output, and each reported path that starts at an input, timed from that input to that
endpoint. An input's worst slack may lie below its reported paths, since the sign-off reports
only each endpoint's worst path, but not above them. A port missing on one side, or timed on
one side only, fails, and every slack must agree within 2 ps.
