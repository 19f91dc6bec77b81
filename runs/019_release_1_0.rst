019 Release 1.0
===============

The release run is ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit
3c183f4 with an empty build folder. It rebuilt the block from synthesis to GDS, ran the
whole sign-off at the release bars, which allow nothing open, then the project's own checks,
and wrote and checked the hand-off views. It took 51 minutes (3,053 s), of which the flow
from synthesis to the merged GDS took about 3 minutes, the sign-off command 45 minutes and
the own checks, the views and their check the rest.

The sign-off command refuses ``--record`` together with ``--release`` ("CI and releases
compare figures with the record; write it in a run of your own"), so the release run did not
write ``runs/signoff.csv``; its record check compared every figure with the one that run 018
wrote::

   PASS  drc          3 of 3 items passed, 2595 s
   PASS  mutants      2 of 2 items passed, 2673 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS parnaiba_erc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals run 018's, and the final DEF is the same file, so the figures of run 018
are those of the release: setup WNS +20.4 / +155.6 / +214.5 ps at SS / TT / FF, hold WNS
+30.6 / +20.3 / +13.4 ps in both modes, static drop 1.40%, 122.7 mW on the workload, die area
42,037.1 um2, 0.8525 samples per cycle, coverage 98.6% of lines and 96.6% of branches, 29 of
30 and 19 of 20 mutants caught.

The own checks passed::

   check_floorplan: 0 misses
   vt_share: PASS SLVT 4.5% of 68187 cells, limit 28.0%
   utilization: pass 55.9% (56.3% with taps), at most 60% from the 52% start
   clock_tree: passed (func and shift at SS, TT and FF)
   SCAN PASS
   XPROP PASS
   tile_cache                   PASS    0.37 s  FIGURE bank_latency_cycles 3
   BENCH PASS (address unit bench)

The hand-off views were written into ``build/handoff`` (391 MB) and checked::

   check_views: SS: 2984 figures compared, largest difference 1.04 ps at ref_out[6] (min arrival), 0 over 2.0 ps
   check_views: SS out_ready hold slack: -192.0 ps in the block, -198.8 ps in the model, 6.8 ps pessimistic
   check_views: TT: 2984 figures compared, largest difference 1.34 ps at out_ready (setup slack), 0 over 2.0 ps
   check_views: FF: 2984 figures compared, largest difference 1.28 ps at out_ready (setup slack), 0 over 2.0 ps
   check_views: passed
