013 First whole sign-off
========================

``make signoff`` rebuilt the block from synthesis to GDS (the RTL of commit 40de70f with the flow of
runs 010 to 012) and ran the whole sign-off with 4 jobs. It took 40 minutes and at most 12 GB. Every
check of the layout passed: timing in both modes at SS, TT and FF, the clock trees, the electrical
limits, placement, grid, routing, static drop, power, DRC and LVS.

::

   PASS  lvs          7 of 7 items passed, 236 s
   PASS  electrical   13 of 13 items passed, 937 s
   PASS  slack        36 of 36 items passed, 940 s
   PASS  power        4 of 4 items passed, 1214 s
   PASS  ir           2 of 2 items passed, 1462 s
   PASS  routing      5 of 5 items passed, 2112 s
   PASS  clocks       16 of 16 items passed, 2126 s
   PASS  drc          3 of 3 items passed, 2383 s
   SIGNOFF FAIL parnaiba_erc (not signed off): 24 passed; failed: mutants, gatesim, structure,
        crossings, record

==========================  ==========================  ======================
Figure                      Value                       Limit
==========================  ==========================  ======================
Setup WNS, SS / TT / FF     +23.7 / +194.5 / +236.7 ps  0
Hold WNS, SS / TT / FF      +25.5 / +15.5 / +7.9 ps     0
Setup WNS in shift, SS      +5,204 ps                   0
Clock latency, mean at SS   278 ps
Clock skew                  40.7 ps
Port register skew          17.0 ps                     44.5 ps (5% of 889 ps)
Clock pin slew at TT        25.9 ps                     60 ps
Static drop                 1.45% (9.1 mV)              3%
Power at SS                 123.4 mW (98.7 in SRAMs)
Router and DRC violations   0 and 0                     0
Placed cells                73,130 (52,481 logic)
Cell area                   11,349 um2
Utilization                 57.0%
Wire length                 627 mm, 668,496 vias
Throughput on the workload  0.8525 samples a cycle      0.8
==========================  ==========================  ======================

The five failures lie outside the layout:

* structure: 6 constant outputs (``axi_araddr[0]`` to ``axi_araddr[4]`` and one more) and 21 unread
  inputs (``apb_paddr[0]``, ``apb_paddr[1]``, ``apb_penable``, ``axi_rdata[124]`` and 17 more) are not
  listed under ``[[allow]]``.
* crossings: ``rst_n`` reached about 1,300 core registers as if each were the first stage of a synchronizer.
  Synthesis had mapped the scan bypass of the core reset synchronizer into an OA222 gate whose
  consensus term takes ``rst_n`` as a live input, so case analysis on ``scan_mode`` no longer blocked
  it::

     OA222x2_ASAP7_75t_L _057973_ (.A1(!scan_mode), .A2(rst_n), .B1(scan_mode), .B2(sync_out),
                                  .C1(rst_n), .C2(sync_out))

* mutants and gatesim: the APB test failed on the RTL and on the final netlist (``APB error completion
  at 0x010 returned data 0xffffffc0, not 0``).
* record: ``runs/signoff.csv`` has no row yet.

The project's own checks did not run to an end in this build, because the RTL changed in the checkout
while the sign-off ran, and the targets remade the flow's first steps from it. The sign-off target now
runs them on the layout that the sign-off judged. Run on that layout by hand before, the clock tree
check passed at every corner in both modes, and the utilization check passed at 56.6%.
