Run 061: DRC draws of release 5.0
=================================

The sign-off's DRC check draws 78 windows of 9.749 x 9.396 um at random, so the layout got
fourteen further draws with seeds 1 to 14, each with its own ``--out`` (``signoff run
signoff/parnaiba_erc_1333_w128.toml --only drc --seed N -j 4``), on the GDS of record run 059.
``scripts/same_gds.py`` finds it the same layout (295 cells) as the GDS of release run 060.
Seeds 1 to 6 ran under ``make drc-draws`` two at a time; the target was stopped then, to free
cores for the release run, and seeds 7 to 14 ran three at a time by the target's own
command, followed by its summary (``scripts/drc_draws.py``)::

   sign-off run   pass            0       78           78
   seed 1         pass            0       78           45
   ...
   seed 14        pass            0       78            0
   drc_draws: 281 of 390 windows checked at least once (72.1%)
   drc_draws: every draw passed

Every draw found 0 violations. The 109 windows that no draw checked lie over the SRAMs (90 of
117), in the pair channels and gaps (18 of 54) and in the south band (1 of 78); none in the
north, east or west bands. They hold 17.2% of the M6 wire, 14.5% of M7, 11.2% of M5 and 1.7
to 2.2% of M2 to M4: the reference bus on M6 and the north-south wires over the macros.
Release 4.0's draws left 107 windows unchecked in the same places (run 049).

Each draw took 13 to 15 minutes beside the release run.
