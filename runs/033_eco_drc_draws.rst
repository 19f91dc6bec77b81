033 Further DRC draws of release 2.1
====================================

The sign-off's DRC runs the deck on 90 of the die's 448 windows of 10 um. Fourteen further
draws of the same GDS (md5 ``0be281d5...``, the GDS that run 031 judged), ``signoff run
signoff/parnaiba_erc_1250_eco.toml --only drc --seed N -j 4`` for N = 1 to 14, each with its
own output folder and two at a time, took 85 minutes beside runs 031 and 032. Every draw
passed with no marker beyond the stock blocks' rules::

   draw           result violations  windows  new windows
   sign-off run   pass            0       90           90
   seed 1         pass            0       90           57
   seed 2         pass            0       90           39
   seed 3         pass            0       90           36
   seed 4         pass            0       90           22
   seed 5         pass            0       90           11
   seed 6         pass            0       90           11
   seed 7         pass            0       90           14
   seed 8         pass            0       90            8
   seed 9         pass            0       90            5
   seed 10        pass            0       90            4
   seed 11        pass            0       90            7
   seed 12        pass            0       90            6
   seed 13        pass            0       90            3
   seed 14        pass            0       90            1
   drc_draws: 314 of 448 windows checked at least once (70.1%)
   drc_draws: every draw passed
   drc_draws: 2961 of 3102 wire points of the 75 changed nets lie in checked windows (95.5%), 0 nets have none

The command's notes name each draw's windows only by their clips, so ``scripts/drc_draws.py``
names a window by the lower left corner of its clip and counts the distinct windows, checking
that each draw has as many as the command reports.

The draws cover 314 of the 448 windows (70.1%), not the 95% that 15 independent draws of a
fifth would reach: they overlap more than independent draws (seed 1 shared 33 windows with
the sign-off's draw, against 18 expected), and the later draws added one to seven windows
each. 134 windows were never checked. The ECO's new wiring is better covered: of the wire
points of the 75 nets that the ECO added or rerouted, 95.5% lie in a checked window (taking
a clip as its window with 0.7 um of margin), and every such net has checked points. The
unchecked windows and the remaining 4.5% of the new wiring are listed as open.

The release run's GDS (run 032) has another md5 (``4a7b1d34...``), because a GDS carries its
time of writing, and its DEF has the same md5. ``scripts/same_gds.py`` compares the two
layouts cell by cell and finds them the same; it fails on release 2.0's GDS against 2.1's.
