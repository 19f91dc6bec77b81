Run 065: DRC draws of release 5.1
=================================

``make drc-draws DRC_PARALLEL=4 DRC_SEEDS="1 2 3 4 5 6 7 8"`` on run 064's GDS (md5
a3dfde423825f2401124e054f994e0fb), in the release run's clone after it ended, each draw with
its own ``--out``. Each draw took 23 to 25 minutes, four at a time. Seeds 1 to 4 ended
before the session's landing; seeds 5 to 8 were still running then and are not counted, and
seeds 9 to 14 were not run::

   draw           result violations  windows  new windows
   sign-off run   pass            0       78           78
   seed 1         pass            0       78           45
   seed 2         pass            0       78           43
   seed 3         pass            0       78           29
   seed 4         pass            0       78           19
   drc_draws: 214 of 390 windows checked at least once (54.9%)
   drc_draws: every draw passed

The windows that hold the three new cells were checked: the gate beside the ``axi_arvalid``
output buffer (the window at 29, 132 um), the buffer beside the ``rst_n`` pin (29, 0) and the
one half way (29, 66). Of the column of 9.7 um through which the new ``rst_n`` wire runs
north, only the window at (29, 9) was not checked. The 176 windows that no draw checked lie
over the SRAMs (102), in the pair channels and gaps (32), and in the bands (42); release
5.0's 15 draws (run 061) checked 281 of the 390 windows of the layout that release 5.1
keeps but for the five new nets.
