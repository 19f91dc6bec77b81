Integration notes
=================

These notes are for the team that places Parnaiba-ERC in the SoC. The interface
specification gives the behaviour at the ports; this page gives what the floorplan, the
clocks and the hand-off views of the SoC need.

Placement in the SoC
--------------------

The block is a rectangle at 1.8:1 with its long side east-west. Put it so that its north
edge faces the memory fabric (AXI read master) and its south edge faces the encoder core
(output stream, APB, clock, resets and scan). The encoder's reconstructed-reference bus
enters on the west edge (``ref_in``) and leaves on the east edge (``ref_out``); inside, it
passes two register stages on ``core_clk``, so it adds exactly two cycles of latency to that
bus whatever the state of this block.

Signals use M1 to M7 inside the block. M8 and M9 carry only power, and the block's supply
pins are its M9 straps. Route over the block on M8 and M9 only with power.

Clocks and resets
-----------------

========== ======== ==========================================================
Clock      Period   Source
========== ======== ==========================================================
core_clk   889 ps   port ``clk``
apb_clk    10 ns    port ``apb_pclk``, asynchronous to ``core_clk``
========== ======== ==========================================================

Both resets are asynchronous at the ports and synchronized inside on both edges. Keep
``rst_n`` low for at least 40 ns with both clocks running, and ``apb_presetn`` low for at
least 40 ns. ``rst_n`` is also the ARESETn of the AXI fabric port of this block: reset the
fabric's slave port with it, because reads outstanding at the reset are not expected back.

In functional use, tie ``scan_en`` and ``scan_mode`` to 0. In scan shift both clocks run at
10 ns with ``scan_en`` and ``scan_mode`` at 1; chains 0 to 15 are on ``clk`` and chain 16 on
``apb_pclk``.

Port budgets
------------

The block is timed with the budgets below, against the mean arrival of its clock at its
registers. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output loaded with 5 fF.

=====================  =========================  ============================
Interface              Ports                      Budget in functional mode
=====================  =========================  ============================
Reference bus          ``ref_in``, ``ref_out``    400 ps input, 400 ps output
AXI4 read master       ``axi_*``                  480 ps input and output
Output stream          ``out_*``                  355 ps input and output
APB                    ``apb_*``                  4.0 ns input and output
Scan (shift mode)      every port                 4.0 ns input and output
=====================  =========================  ============================

``axi_arlen``, ``axi_arsize`` and ``axi_arburst`` are constants (two beats of 32 bytes,
INCR). ``axi_arid`` is the cache slot of the fill, and the block can have up to 32 IDs
outstanding; the fabric may return different IDs out of order and interleave their beats.

Hand-off views
--------------

``make handoff`` writes the GDS, the netlist, the LEF abstract, a Liberty timing model for
each corner (SS, TT, FF), the SPEF and the SDC of each mode into ``build/handoff``. The
Liberty models are written from an SDC without the port driving cells, so that the driver
is not counted into every arc. The pin order is written beside them as ``pin_order.csv``
(pin, direction, edge, layer and position in um), sorted by edge and along it: 326 pins
north, 512 east, 187 south and 512 west. The views were written once from the layout of the
sign-off run and have not been checked against the SoC's own flow.
