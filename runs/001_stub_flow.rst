001 Flow on a stand-in netlist
==============================

The flow was brought up through detailed placement on a disposable stand-in of the block, because the
RTL of several units did not yet exist. The stand-in has the exact ports, the sixteen SRAM wrappers,
the two 512-bit reference bus stages, an APB handshake through two synchronizers, one clock gate and
some registered arithmetic. Its figures say nothing about the block's timing. They show that each
stage runs and that its checks pass.

Floorplan
---------

The floorplan stage derived these sizes from the netlist and the LEF views::

   floorplan: cells 1791.6 um2, 16 SRAMs 11235.8 um2, core 25052.9 um2 at 52%
   floorplan: 433 rows of 3961 sites, die 218.214 x 121.230 um
   macros: 74 inputs a SRAM, pair channel 9.180 um, gap between pairs 4.050 um
   macros: field 182.6 x 95.0 um at x 20.898, central channel 10.9 um
   scan_swap: 3204 flops swapped, 8 synchronizer flops kept plain, 0 without a twin

The first try sized the core at 1.8:1 and added the margins afterwards, which gave a die of 1.77:1.
The floorplan now solves for the core height that keeps the die itself at 1.8:1.

Faults found and mended
-----------------------

* The scan swap copied only pins of signal type SIGNAL, so the new flops lost their clock (type
  CLOCK). The stitch found this when it walked back from a clock pin. Every pin but the supplies is
  now copied.
* ``all_registers -clock apb_clk`` returned 4 of the 69 APB flops after the swap. The stitch now finds
  each flop's clock port by walking back through clock gates and buffers.
* The router's supply check fails on cells that global placement has not yet put on rows. After global
  placement the grid is checked by its own shapes, and after detailed placement in full.
* The functional constraints first gave the scan ports delays that no budget of the limits covers, and
  the early sign-off check failed on that (``no [[timing.port]] gives input_ns``). Without delays it
  failed on ports with no delay. ``scan_en`` and ``scan_mode`` are now held low by case analysis in
  this mode, and ``scan_in`` and ``scan_out`` keep the output stream's budget. The sign-off
  configuration needs a ``[[timing.port]]`` entry for ``scan_in*`` and ``scan_out*`` in ``func`` with
  0.355 ns input and output.

Results
-------

==========================  ==============
Figure                      Value
==========================  ==============
Die                         218.2 x 121.2 um
Utilization after repair    54%
Setup WNS at SS (placed)    +11.2 ps
Setup TNS                   0
Hold WNS (ideal clocks)     -7.1 ps
Global placement overflow   0.096
Scan chains                 16 of 195 or 196 flops on ``clk``, 1 of 69 on ``apb_pclk``
==========================  ==============

The floorplan check passed on the placed DEF, and failed as it should on a copy with one SRAM moved
6 um (rows and cells in its halo, pair channel of 3.18 um) and on a copy with ``ref_in[0]`` on the
east edge. The flow checks after global placement failed as they should on a port name that matches
nothing, on the output stream without output delay (64 unconstrained endpoints), on an SRAM moved
onto its neighbour and on the vias cut over another SRAM's supply pins. The equivalence check passed
on the placed netlist and failed on a copy with two reference bus bits crossed.

Unchecked
---------

Hold is not repaired before the clock tree is built. Routing, parasitics and every corner but SS
are not yet run.
