Run 055: release 4.0 at 750 ps, and its RTL synthesized for 750 ps
==================================================================

The derivation of the 1.333 GHz grade (plan, 1.333 GHz grade) rests on four measurements
made before any change to the design: release 4.0's routed layout timed at 750 ps, release
4.0's RTL synthesized for 750 ps and taken through release 4.0's flow, the SRAM read cycle
of both, and the workload's rate at the fabric latency that 85.3 ns makes at 750 ps.

Release 4.0 at 750 ps
---------------------

Release 4.0's layout was rebuilt from its commit (``make release-4-0-layout``, DEF
9b17de3c1e4e5840ec732bcf2aa2c2b5, equal to the released one) and judged by the sign-off's
timing group alone (``signoff run ... --only timing``) with a configuration that takes the
1.333 GHz limits and release 4.0's files::

   FAIL  slack        35 of 36 items passed, 359 s
           fail setup/func/SS: -0.044046 ns (at least 0), axi_rresp[1] to u_fill_engine.axi_error$_SDFF_PP0_/D;
           214 of 35456 endpoints miss, by 1.61 ns in all

Its worst paths at SS are the four port paths of the release 4.0 review, now -44.0
(``axi_rresp[1]``), -40.7 (``axi_arready`` into the burst gate), -34.4 (``axi_rvalid`` into
``axi_rready``) and -29.9 ps (``out_ready`` into the used-entry count). Hold passed at every
corner. ``scripts/slack_by_interface.tcl`` (the router's timer on the sign-off's SS
extraction, 182 endpoints under 0, worst -37.6 ps; on the flow's extraction 228, worst
-39.0 ps) gives the table by start and end that the plan shows.

Synthesis at 750 ps
-------------------

A copy of commit 1e01151 with the clock at 750 ps in ``constraints/func.sdc`` (and the
global route's bar at 5% of 750 ps) was taken through ``make final`` at 4 threads::

   [FLOW-040] 59237 cells, 17161 of them registers, area 20125.8; the clock of 750 ps is met with 7 ps to spare
   place: worst slack 6.3 ps, total negative slack 0.0 ps
   final: SS setup -13.4 ps, hold 29.0 ps
   final: FF setup 102.7 ps, hold 13.8 ps
   final: 71926 cells

==============================  ==============  ==============
Figure                          Release 4.0     RTL at 750 ps
==============================  ==============  ==============
synthesized cells, area         58,765, 20,064  59,237, 20,126
placed cells                    71,256          71,926
SLVT share                      8.3%            12.5%
hold cells (by cause)           5,670           6,011
  of them AXI inputs            562             775
  of them reference bus inputs  1,645           1,327
SRAM read cycle at 750 ps, SS   +38.3 ps        +70.7 ps
==============================  ==============  ==============

The only setup misses on the flow's extraction are ``axi_arready`` into the burst clock
gate (-13.4 ps), ``axi_rvalid`` into ``axi_rready`` (-5.1 ps) and one magnitude-scale path
(-4.3 ps). The hold cells went over the plan's bound of 6,000, most of the growth on the
AXI inputs, whose capture registers need hold cells because they are clocked at the mean.

Fabric latency
--------------

``model/cycle_model.py --fabric-latency N --faces`` (workload only) gives 0.8795 samples a
cycle at 96 cycles and 0.8345 at 114. ``make bench-fabric-latency FABRIC_LATENCY=114`` on
release 4.0's RTL (a copy of the locked fabric with the workload's latency at 114 cycles)
gives::

   fabric: workload timing, arready 100%, gaps 0%, latency 114+0, outstanding 32
   FIGURE samples_per_cycle 0.8379

Not run
-------

No power analysis was run on either layout, so the plan's energy budget at 750 ps is
scaled from run 047's figures. The sign-off's other groups were not run on release 4.0 at
750 ps.
