030 First sign-off of release 2.1
=================================

The first whole sign-off of the ECO layout, ``signoff run
signoff/parnaiba_erc_1250_eco.toml -j 4`` on the layout of run 029 at commit ce88d8a, took 40
minutes and ended in SIGNOFF FAIL with 28 checks passed::

   FAIL  design       13 of 14 items passed, 202 s
           fail bench/runs: 14 runs (at most 12)
   PASS  frozen       9 of 9 items passed, 249 s
   PASS  equiv        6 of 6 items passed, 1201 s
   PASS  slack        36 of 36 items passed, 515 s
   SIGNOFF FAIL parnaiba_erc_1250_eco (not signed off): 28 passed; failed: design, record

Two checks failed:

- design: the design file listed the 12 runs of release 2.0 and the two new runs, and the
  sign-off command takes at most 12. The release 2.1 design file now lists 12: the new runs
  ``decode_error`` and ``decode_error_reset`` take the places of ``axi_error``, whose vectors
  and error beats ``decode_error`` reuses with SLVERR and DECERR mixed, and of ``random``
  with seed 2, the second seed of a run that stays with seed 1. ``make eco-bench`` runs all 14,
  and the bench group of this run (which ran all 14) passed.
- record: ``runs/signoff.csv`` had no row for the new configuration; run 031 records it.

Every other figure is release 2.0's or next to it:

====================================  ==========================  ==========================
Figure                                Release 2.0 (run 028)       Run 030
====================================  ==========================  ==========================
Setup, func SS / TT / FF              +19.7 / +107.3 / +146.7 ps  +19.9 / +107.3 / +148.1 ps
Hold, func and shift, FF              +12.6 ps                    +13.3 ps
Hold, SS / TT                         +31.6 / +20.5 ps            +31.6 / +20.5 ps
Cells added, removed, moved, resized  n/a                         0, 0, 0, 0
Nets rerouted                         n/a                         75
Power on the workload                 137.6 mW                    137.6 mW
Static drop                           1.78%                       1.78%
Throughput                            0.8525                      0.8525
Mutants, all / control                30 of 30 / 19 of 20         30 of 30 / 19 of 20
====================================  ==========================  ==========================

The control mutant that survives is release 2.0's: ``u_fill_engine.lane_wait[1]`` stuck at
0, which changes timing only. None of the drawn mutants fell in the new RTL; the five
mutants of ``make eco-bench-broken`` cover it, each caught by a named check.

The own checks ran on this layout after the run: the floorplan, SLVT share, utilization,
clock tree, SRAM read cycle, scan shift of the 17 chains (chains 12 and 13 at 1,012 and 1,013
flops), four-state, tile cache and address unit benches passed. While the run read the
layout, ``make metal-eco-broken`` remade the ECO stage's outputs, because the stage script
had changed; the DEF came out identical (md5 ``13c12135...``), but the GDS was removed, so the
run is judged again from a clean build by runs 031 and 032.
