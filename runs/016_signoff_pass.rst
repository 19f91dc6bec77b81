016 Whole sign-off with signals from M2
=======================================

``make signoff SIGNOFF_ARGS=--record`` rebuilt the block from synthesis to GDS at commit
0eecde9 (the frozen RTL of commit e23b4b8, signals routed on M2 to M7) and ran the whole
sign-off with 4 jobs, then the project's own checks. It took 38 minutes.

::

   PASS  crossings    7 of 7 items passed, 204 s
   PASS  slack        36 of 36 items passed, 539 s
   PASS  gatesim      22 of 22 items passed, 1509 s
   PASS  clocks       16 of 16 items passed, 1682 s
   PASS  drc          3 of 3 items passed, 1962 s
   PASS  mutants      2 of 2 items passed, 2035 s
   SIGNOFF PASS parnaiba_erc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The marker of run 014 (an M1 jog over a cell's V0) is gone, because signals no longer use
M1. Hold at FF fell from 8.0 to 4.3 ps with the longer M2 detours and stays positive.

==========================  ==========================  ==========================  =======
Figure                      Run 014                     Run 016                     Limit
==========================  ==========================  ==========================  =======
Setup WNS, SS / TT / FF     +27.5 / +185.6 / +240.8 ps  +24.0 / +161.4 / +218.5 ps  0
Hold WNS, SS / TT / FF      +19.1 / +15.2 / +8.0 ps     +21.9 / +14.6 / +4.3 ps     0
Setup WNS in shift, SS      +4,916 ps                   +4,914 ps                   0
Clock latency, mean at SS   301 ps                      306 ps
Clock skew                  52.2 ps                     41.1 ps
Port register skew          14.9 ps                     14.1 ps                     44.5 ps
Clock pin slew at TT        30.8 ps                     29.8 ps                     60 ps
Static drop                 1.40%                       1.40% (8.8 mV)              3%
Power at SS                 123.8 mW                    123.6 mW (98.6 in SRAMs)
Router violations           0                           0                           0
DRC markers beyond stock    1                           0                           0
Placed cells                76,409                      75,656
Utilization                 57.2%                       57.0%
Wire length                 636 mm                      630 mm, 706,226 vias
Coverage, lines / branches                              98.6% / 96.6%               90%
Throughput on the workload  0.8525                      0.8525                      0.8
==========================  ==========================  ==========================  =======

The own checks passed on the layout that the sign-off judged::

   vt_share: PASS SLVT 4.5% of 68187 cells, limit 28.0%
   utilization: pass 56.6% (57.0% with taps), at most 60% from the 52% start
   clock_tree: pass SS core_clk port registers within 44.5 ps of the mean: worst 13.2 ps

together with the scan shift simulation of the 17 chains, the four-state simulation, the
tile cache bench (3 cycles on every bank) and the address unit bench.

The SRAM read cycle (design review R8) was then timed on the same layout with the flow's
extraction (``make report-sram-read``): the worst of the sixteen banks has 101.9 ps of slack
at SS (bank 9 to ``out_window[17]``), against 152.6 ps at placement.

The mutant run kept three survivors, within the bar. Two change only the timing (the least
recently used slot choice and the pause of the read issue for a waiting write). The third
shows the held read data on an APB access that a core reset ends with an error; the
reset_core run catches it when the bench is built by the simulator named in the tool layer,
but not in the sign-off command's Verilator build, and the cause was not found.

The scan shift simulation of this run read the placed netlist. It was run again on the final
netlist of the same layout (``make scan-sim SCAN_NETLIST=build/flow/6_final.v``), with the
clock tree and the repair buffers in: all 17 chains passed (15 of 1,009 flops and one of 1,000
on ``clk``, one of 80 on ``apb_pclk``). ``make signoff`` now runs it on the final netlist.
