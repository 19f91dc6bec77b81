022 Release 1.1
===============

The release run was ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit
99a3ef5 with an empty build folder. It rebuilt release 1.0's routed layout (DEF md5
2e79afab, the released one), applied the slot order ECO (final DEF md5 28c51aa5, the same as
a rebuild in the working tree), and judged the result at the release bars, under which
nothing may be open. It ended in SIGNOFF PASS with 30 checks passed; antenna, rebuilt,
levels and faults had nothing to judge. The record check compared 16 figures with those
that run 021 recorded and found all within 2%.

::

   PASS  frozen       7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS parnaiba_erc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure equals run 021's: setup +20.3 ps at SS (TT +156.1, FF +214.0), hold +13.4 ps
at FF in both modes, 74,831 placed cells, mutants 30 of 30 and 19 of 20, coverage 98.6% and
96.6%, frozen check 1,195 added, 1,099 removed, 0 resized, 0 moved and 3,003 nets rerouted.
All own checks, the frozen exceptions, the paths through the ECO's cells, the hand-off and
the view check passed.

The own checks gave the figures of run 021: paths through the ECO's cells +23.8 ps setup at
SS and +18.1 ps hold at FF on the sign-off parasitics, 17 scan chains shifted without a
failure (16,246 scan flops, chain 15 with 1,040), the hand-off constraints within 1.24 ps
(SS), 1.02 ps (TT) and 0.69 ps (FF) of the sign-off command's port slacks, and the models
within 0.89, 0.99 and 1.03 ps of the block's timing.

Wall times on 15 cores, the sign-off command at 4 jobs, with CI running beside it for its
first eight minutes: 57 minutes in all, 3 minutes of it from synthesis of release 1.0 to the
merged GDS of the ECO layout, 44 minutes in the sign-off command, and 10 minutes in the own
checks, of which 2 wrote the hand-off views and 4 checked them.

Not run or open
---------------

The surviving mutant (``lane_wait[1]`` of the fill engine) and the other open items are
those of run 021 and of the release history's Release 1.1 section.
