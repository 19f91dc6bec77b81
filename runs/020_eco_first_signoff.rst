020 First sign-off of the slot order ECO
========================================

The first whole sign-off of the ECO layout (``signoff run signoff/parnaiba_erc_eco.toml``,
4 jobs, 41 minutes) judged the layout that ``flow/functional_eco.tcl`` made from the
rebuilt release 1.0 database, with the files that were then committed as c5950a8. It
failed three checks:

::

   FAIL  grid    fail pins: 199212 supply pins are on no net of their kind (global_connect
                 ties cells that were added late): FILLER_0_1014/VDD, FILLER_0_1014/VSS, ...
   ERROR ir      the current of u_address_unit.eco_kept_gate_1, ... and 1164 more cannot be
                 counted, since their supply pins are on no supply net
   ERROR record  runs/signoff.csv has no row for parnaiba_erc_eco

Cause
-----

The ECO stage held every cell and net that the patch left alone with ``dont_touch``, so
that repair would size and buffer only the new logic. VDD and VSS were among those nets,
and ``global_connect`` skips a net marked so, with only a warning in the log (``ODB-0379``).
Every new cell and every filler of the refilled rows therefore stood without a supply
connection. The flow's own checks did not look at supply pins, and the routing and timing
figures of the stage were unaffected.

The record check has no row for the new configuration until a run with ``--record``.

Fix
---

The stage clears ``dont_touch`` once repair is done, ahead of legalization, routing and
fill, and stops when any supply pin is left on no net. The same count on the failed
database reads 199,212. The rerun stage gave the same cells, slack and routing.

Figures of this run
-------------------

Every other check passed (27 of 30 run). These figures hold for the fixed layout, whose
cells, wires and timing are the same:

==============================  ===========================  ===========================
Figure                          Release 1.0 (run 019)        ECO (run 020)
==============================  ===========================  ===========================
Setup WNS at SS / TT / FF       +20.4 / +155.6 / +214.5 ps   +20.3 / +156.1 / +214.0 ps
Hold WNS at FF, func / shift    +13.4 / +13.4 ps             +13.4 / +13.4 ps
Placed cells (sign-off count)   74,735                       74,831
Frozen check                    not applicable               1,195 added, 1,099 removed,
                                                             0 resized, 0 moved, 3,003
                                                             nets rerouted
Mutants, all / control          29 of 30 / 19 of 20          30 of 30 / 19 of 20
Coverage, lines / branches      98.6% / 96.6%                98.6% / 96.6%
Throughput on the workload      0.8525                       0.8525
==============================  ===========================  ===========================

Equivalence with the resynthesized RTL and with the patched RTL itself passed, as did the
frozen, LVS, DRC, crossings, bench (12 runs), gate-level and power checks. The surviving
mutant is the stuck bit of the fill engine's wait count (``lane_wait[1]``), which only the
checker bound into the fill engine sees (``doc/verification.rst``, Known gaps).
