014 Second whole sign-off
=========================

The RTL then changed under the flow: the scan bypass of each reset synchronizer became an instantiated
AO22 cell, APB errors return zero data, and the sign-off configuration lists the constant address
bits and the unread inputs. ``make signoff`` first stopped at the unit scopes, because Yosys did not
know the kit cell, and the Makefile now reads the AO library there. The next try stopped after
detailed routing on one wiring fault::

   Loop _013773_ M1 (43.749, 70.335)
   route: 0 violations after fill, 1 wiring faults

A loop of wire on one net is neither an open nor a short, and the router does not count it
(``DRT-9951``), so the routing stages now subtract loops from the faults. The third try rebuilt the
block from synthesis (54,328 cells) and ran the whole sign-off in 36 minutes::

   PASS  crossings    7 of 7 items passed, 647 s
   PASS  slack        36 of 36 items passed, 875 s
   PASS  gatesim      22 of 22 items passed, 1735 s
   PASS  clocks       16 of 16 items passed, 1811 s
   FAIL  drc          3 of 4 items passed, 2023 s
           fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction
           perpendicular to the M1 length' at (35.40, 120.83) in parnaiba_erc; stock blocks have none
   PASS  mutants      2 of 2 items passed, 2125 s
   SIGNOFF FAIL parnaiba_erc (not signed off): 27 passed; failed: drc, record

The own checks passed: the SLVT share (5.4%), the utilization (56.7%, at most 60%), the clock trees
at SS, TT and FF in both modes (worst port register 19.2 ps from the mean at SS), the scan shift
simulation of all 17 chains and the four-state simulation.

=========================  ==========================  ==========================  =======
Figure                     Run 013                     Run 014                     Limit
=========================  ==========================  ==========================  =======
Setup WNS, SS / TT / FF    +23.7 / +194.5 / +236.7 ps  +27.5 / +185.6 / +240.8 ps  0
Hold WNS, SS / TT / FF     +25.5 / +15.5 / +7.9 ps     +19.1 / +15.2 / +8.0 ps     0
Setup WNS in shift, SS     +5,204 ps                   +4,916 ps                   0
Clock latency, mean at SS  278 ps                      301 ps
Clock skew                 40.7 ps                     52.2 ps
Port register skew         17.0 ps                     14.9 ps                     44.5 ps
Clock pin slew at TT       25.9 ps                     30.8 ps                     60 ps
Static drop                1.45%                       1.40%                       3%
Power at SS                123.4 mW                    123.8 mW
Router violations          0                           0                           0
DRC markers beyond stock   0                           1                           0
Placed cells               73,130                      76,409
Utilization                57.0%                       57.2%
Wire length                627 mm                      636 mm
=========================  ==========================  ==========================  =======

The DRC marker
--------------

The marker lies on net ``_012906_``, where the router laid an M1 jog from 120.807 to 120.915 um at
x = 35.397 um, between two VIA12, over the AO21x1 ``_061263_``. Its M1 then joins the cell's own M1
beside a V0, and the V0 is no longer exactly as wide as the M1 around it::

   NEW M1 ( 35397 120825 ) ( * 120915 )
   NEW M1 ( 35397 120807 ) ( * 120825 )

The cells' pins and rails are on M1, and the platform's own flow routes signals from M2. The flow
now does the same (``signal_layers`` M2-M7). A rebuild with that setting routed with 0 violations,
and a sign-off run of the drc, slack, electrical and routing checks on it passed all four::

   PASS  electrical   13 of 13 items passed, 366 s
   PASS  slack        36 of 36 items passed, 367 s
   PASS  routing      5 of 5 items passed, 538 s
   PASS  drc          3 of 3 items passed, 992 s
   figures: wire_length_um=6.3024e+05 period_ns=0.889 setup_slack_ns=0.024028 hold_slack_ns=0.004315

Hold at FF fell from 8.0 to 4.3 ps with the M1 wires gone. A whole run on this setting is still to
confirm the other checks.

The record check needs a first row in ``runs/signoff.csv``, which is written with ``--record`` once
a whole run passes on the frozen RTL. Both items stand in the pending list.
