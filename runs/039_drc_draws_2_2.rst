Run 039: further DRC draws of release 2.2
=========================================

``make drc-draws DRC_PARALLEL=2`` ran the sign-off's DRC check with seeds 1 to 14, each with
its own ``--out``, on the GDS of run 037 (md5 82717229320fade501a3f799241737d6), which holds
the same layout as the release run 038's GDS (``scripts/same_gds.py``; the files differ only
in their time stamps). Each draw checks 90 of the die's 448 windows of 10 um.

::

   draw           result violations  windows  new windows
   sign-off run   pass            0       90           90
   seed 1         pass            0       90           59
   seed 2         pass            0       90           48
   seed 3         pass            0       90           30
   ...
   seed 13        pass            0       90            1
   seed 14        pass            0       90            1
   drc_draws: 319 of 448 windows checked at least once (71.2%)
   drc_draws: every draw passed

No draw found a marker beyond the rules that stock blocks break too. The 15 draws together
checked 319 windows (71.2%), about as many as release 2.1's (314, 70.1%): the command's draws
overlap more than independent draws would, and the last seeds added one new window each.
The other 129 windows were not checked. The draws ran beside the release run and took about
2 hours at two at a time.
