024 The grade's flow with release 1.1's pins and spare cells
============================================================

The grade's flow before commit 675981c differed from run 023 in two ways: every signal
pin came from ``flow/pins.tsv`` (release 1.1's routed layout), and 40 groups of spare cells
(640 cells) were added before detailed placement. The flow ran from run 023's synthesis to
the routed repair stage, in folders of its own. A first version with spare cells and the
placer's pins ended at +24.9 ps at SS on the flow's extraction. With the pin table it ended
at -0.1 ps:

::

   eco: SS setup -4.8 ps, hold 21.4 ps        (routed, before the repair)
   eco: 2501 new cells, 0 moved, 4937 nets routed again
   final: SS setup -0.1 ps, hold 32.3 ps
   final: FF setup 146.7 ps, hold 14.1 ps

Cause
-----

239 ends under 20 ps at SS were all AXI read data registers (``u_fill_engine.beat_data``).
The router's breakdown of the worst path gave no logic and 239 ps of buffers::

   end                              start            slack  skew   launch  logic  buffer
   u_fill_engine.beat_data[209]/D   axi_rdata[209]   3.5    -26.9  480.0   0.0    239.1

The buffers were hold delay cells (HB1xp67 to HB4xp67) and the port buffer, which hold repair
had resized to HB2xp67. The AXI inputs have a minimum delay of 0 from the mean arrival, and
the registers at the north edge are clocked 18 ps after the mean at FF (and on time at SS),
so hold needs about 48 ps of data delay at FF. Hold repair before routing, on estimated
clock wires, put in twice that: after routing the path had +46.6 ps of hold slack at FF, and
the same cells cost 239 ps at SS.

Fix
---

The routed repair stage now takes out hold delay cells that the extracted wires do not need
(``trim_hold_delay`` in ``flow/eco.tcl``). From each end under 40 ps of setup it walks back the
chain of delay cells that feeds that end alone, past a port buffer, and removes a cell while
the end's hold slack less the cell's delay at the fast corner, and a fifth more for the
wire, stays at the 12 ps margin. Hold repair then runs as before. On the same routed
database:

==============================  ===========================  ===========================
Figure                          Before the trim              With the trim
==============================  ===========================  ===========================
Hold cells taken out            0                            344 at 359 ends
Flow's WNS at SS                -0.1 ps                      +18.4 ps
Worst group at SS               AXI read data, -0.3 ps       bicubic filter, +20.8 ps
Flow's hold at FF               +14.1 ps                     +14.1 ps
Routing violations              0                            0
==============================  ===========================  ===========================

A first version of the trim took each cell out in a trial of the router's and put it back
if hold missed; it stopped at the port buffer and reached +10.2 ps. The kept version walks
past the port buffer and keeps to OpenROAD's commands. Its result was committed as
675981c, whose flow reproduces these figures from synthesis.
