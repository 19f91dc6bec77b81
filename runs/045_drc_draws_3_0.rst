Run 045: further DRC draws of release 3.0
=========================================

``make drc-draws`` ran the 14 further seeded DRC draws (``--only drc --seed N``, each with its
own ``--out``, two at a time at 4 jobs) on the GDS that the main line's working copy built
before run 042. ``scripts/same_gds.py`` finds that GDS the same layout as run 042's and run 044's,
and the three routed DEFs are equal (76ae31f3...). Every draw passed with no marker beyond
the stock block's classes.

The first count failed: the sign-off run's draw had 78 windows, and the count found 77. Two
clips over the macro field (windows 75 and 77 of run 042's draw) each held the same cell from
just below the SRAM row, and the count placed a clip by the median corner of its device and
wire layers, so both clips took that cell's corner. The count now places a clip by its cut
wires and vias alone (commit 263e941), and finds every draw's 78 windows::

   draw           result violations  windows  new windows
   sign-off run   pass            0       78           78
   seed 1         pass            0       78           48
   seed 2         pass            0       78           38
   ...
   seed 14        pass            0       78            3
   drc_draws: 299 of 390 windows checked at least once (76.7%)
   drc_draws: every draw passed

The 15 draws checked 299 of the die's 390 windows of 10 um; 91 windows were never checked,
because the command's draws overlap. Release 2.2's 15 draws checked 319 of 448 (71.2%).
