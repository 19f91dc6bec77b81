031 Recorded sign-off of release 2.1
====================================

The first attempt, ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 495a3ea,
emptied the ECO folders and built only the ECO layout, so the sign-off found neither the
patched RTL nor its netlist::

   FAIL  design       2 of 4 items passed, 0 s
           fail files: 17 named files do not exist: build/eco/rtl/bit_sync.sv, ...

It was stopped, its partial record was not kept, and commit a8218a3 makes the target build
the patched sources and their netlist first. The recorded run was then ``signoff run
signoff/parnaiba_erc_1250_eco.toml -j 4 --record`` on the build of runs 029 and 030 (the
ECO DEF with md5 ``13c12135...``, its GDS ``0be281d5...``, the patched RTL of
``eco/decode_error.patch`` and its netlist), at commit 18e8625, the design file listing 12
runs. It took 42 minutes, with the DRC draws of run 033 and a CI run beside it::

   PASS  design       14 of 14 items passed, 132 s
   PASS  frozen       9 of 9 items passed, 240 s
   PASS  equiv        6 of 6 items passed, 371 s
   PASS  slack        36 of 36 items passed, 585 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS parnaiba_erc_1250_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` gained the 14 figures of ``parnaiba_erc_1250_eco``.

====================================  ==========================  ==========================
Figure                                Release 2.0 (run 028)       Run 031
====================================  ==========================  ==========================
Setup, func SS / TT / FF              +19.7 / +107.3 / +146.7 ps  +19.9 / +107.3 / +148.1 ps
Setup, shift SS                       +5,019 ps                   +5,019 ps
Hold, func and shift, FF              +12.6 ps                    +13.3 ps
Hold, SS / TT                         +31.6 / +20.5 ps            +31.6 / +20.5 ps
Cells added, removed, moved, resized  n/a                         0, 0, 0, 0
Nets rerouted                         n/a                         75
Power on the workload                 137.6 mW                    137.6 mW
Static drop                           1.78%                       1.78%
Throughput                            0.8525                      0.8525
Synthesized cells                     56,110                      55,876 (patched RTL)
DRC                                   0 markers, 90 windows       0 markers, 90 windows
Mutants, all / control                30 of 30 / 19 of 20         30 of 30 / 19 of 20
Coverage, lines / branches            98.6% / 96.6%               98.6% / 96.6%
====================================  ==========================  ==========================

Of the 30 mutants of the whole design, 29 were caught by a failing run and one hung, which the
command counts as caught; one more was equivalent. The control survivor is release 2.0's,
``u_fill_engine.lane_wait[1]`` stuck at 0, which changes only the timing of a pause. The
frozen check held ports, pins, pin order, outline and base layers to release 2.0's routed
DEF, and M8, M9, V7 and V8 with ``layers``.
