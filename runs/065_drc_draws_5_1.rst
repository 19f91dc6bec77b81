Run 065: DRC draws of release 5.1
=================================

``make drc-draws DRC_PARALLEL=4 DRC_SEEDS="1 2 3 4 5 6 7 8"`` on run 064's GDS (md5
a3dfde423825f2401124e054f994e0fb), in the release run's clone after it ended, each draw with
its own ``--out``. Each draw took 23 to 25 minutes, four at a time, and seeds 9 to 14 were not
run::

   draw           result violations  windows  new windows
   sign-off run   pass            0       78           78
   seed 1         pass            0       78           45
   seed 2         pass            0       78           43
   seed 3         pass            0       78           29
   seed 4         pass            0       78           19
   seed 5         pass            0       78           11
   seed 6         pass            0       78           14
   seed 7         pass            0       78           11
   seed 8         pass            0       78           11
   drc_draws: 261 of 390 windows checked at least once (66.9%)
   drc_draws: every draw passed

The windows that hold the three new cells were checked: the gate beside the ``axi_arvalid``
output buffer (the window at 29, 132 um), the buffer beside the ``rst_n`` pin (29, 0) and the
one half way (29, 66). Of the 9.7 um column through which the new ``rst_n`` wire runs
north, only the window at (29, 9) was not checked. The 129 windows that no draw checked lie over the SRAMs (95), in
the pair channels and gaps (21), and in the bands (13); release 5.0's 15 draws (run 061)
checked 281 of the 390 windows of the layout that release 5.1 keeps but for the five new
nets.
