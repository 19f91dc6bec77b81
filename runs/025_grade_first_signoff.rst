025 First sign-off of the 1.25 GHz grade
========================================

``make signoff`` at commit 21c8d60 rebuilt release 1.1's layout check, the grade from
synthesis to the merged GDS (3 minutes), ran the sign-off command with
``signoff/parnaiba_erc_1250.toml`` (38 minutes at 4 jobs) and the own checks (7 minutes),
48 minutes in all. The sign-off ended::

   SIGNOFF FAIL parnaiba_erc_1250 (not signed off): 29 passed; failed: record;
   not applicable: antenna, rebuilt, levels, faults
   ERROR record  runs/signoff.csv has no row for parnaiba_erc_1250: run once with --record

Every check of the layout passed, the frozen check of ports, pins, pin order and outline
against release 1.1 among them (4 of 4). The record check has no row for the new level
until a run with ``--record``. Of the own checks, all passed but the view check.

========================================  ==========================  ==========================
Figure                                    Release 1.1 (run 022)       Grade (run 025)
========================================  ==========================  ==========================
Period                                    889 ps                      800 ps
Setup WNS func SS / TT / FF               +20.3 / +156.1 / +214.0 ps  +19.7 / +107.3 / +146.7 ps
Setup WNS shift SS                        +4,918 ps                   +5,019 ps
Hold WNS SS / TT / FF (both modes)        +30.6 / +20.3 / +13.4 ps    +31.6 / +20.5 / +12.6 ps
Synthesized cells, placed cells           55,774, 74,831              56,110, 74,854 (640 spare)
RVT / LVT / SLVT of the final cells       83.3 / 11.5 / 5.2%          76.7 / 14.2 / 9.1%
Utilization                               56.3%                       56.6%
Power on the workload, SS                 122.8 mW                    137.6 mW
SRAMs, leakage                            98.6 mW, 2.5 mW             109.5 mW, 2.8 mW (2.0%)
Static drop, SS                           1.40% (8.8 mV), 3 mW/SRAM   1.78% (11.2 mV), 3.34 mW
Clock insertion, skew, SS                 304 ps, 42.3 ps             279 ps, 38.3 ps
Port registers from the mean              13.2 ps                     12.4 ps
Throughput, bank latency                  0.8525, 3 cycles            0.8525, 3 cycles
SRAM read cycle, SS (flow's extraction)   +107.7 ps                   +73.6 ps
Mutants, all / control                    30 of 30 / 19 of 20         30 of 30 / 19 of 20
Coverage, lines / branches                98.6% / 96.6%               98.6% / 96.6%
========================================  ==========================  ==========================

Worst setup path of each unit at SS (sign-off tables, functional mode):

=====================  ===========================  ===========================
Endpoint unit          Release 1.1 at 889 ps        Grade at 800 ps
=====================  ===========================  ===========================
Fill engine            +34.9 ps (registers)         +19.7 ps (``axi_rdata[180]``)
Bicubic filter         +20.3 ps                     +26.2 ps (from ``out_fx``)
Longitude CORDIC       +28.0 ps                     +27.9 ps
Gain correction        +24.5 ps                     +31.5 ps
Latitude CORDIC        +25.2 ps                     +31.9 ps
Address unit           +23.8 ps                     +33.8 ps
Output packer          +29.8 ps (``out_ready``)     +35.2 ps
=====================  ===========================  ===========================

View check
----------

The view check failed on two counts::

   FAIL SS out_ready setup slack: 678.4 ps in the block, 682.6 ps in the model, 4.2 ps apart
   FAIL TT func axi_rresp[1] setup slack: 149.2 ps in the sign-off report, 146.1 ps with the
        hand-off constraints, 3.2 ps apart

The first is in the router's timing model. The path from ``out_ready`` reaches two pins of
one AO331x1; OpenSTA times the block at 678.4 ps and the router at 673.6 ps, but the router's
model at 682.6 ps, above both, by 4.2, 3.7 and 2.7 ps at SS, TT and FF. Neither a session
without the router's joint switching of such pins (7.4 ps apart) nor a model written by
OpenSTA (up to 52 ps apart on every output) did better. The error is now listed with its bound
in ``flow/model_errata.csv``, handed off with the views; the check reports it, fails if it
grows past the bound or goes away, and ``make check-views-broken`` shows it failing 2 ps past.

The second was the check's own method. The sign-off reports the worst path of each endpoint,
and the check compared it with each input's worst slack. ``axi_rresp[1]`` also reaches
``axi_error``, whose worst path starts at ``axi_rvalid``, so its own worst path there (146.1 ps
at TT) is in no report. Inputs are now compared path by path with the reported paths that
start at them, and their worst slack under the hand-off constraints may lie below those
paths but not above.

With both changes the view check, run again on run 025's layout and sign-off reports,
passed: the hand-off constraints within 1.45 ps of every reported path (4,423 slacks in shift
mode at SS), the models within 0.84 ps but for the listed error, and ``make
check-views-broken`` failed on each of its seven broken views, the one with ``out_ready``
2 ps past its bound among them. The own checks' other figures are in the table above.
