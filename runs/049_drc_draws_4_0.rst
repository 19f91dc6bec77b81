Run 049: further DRC draws of release 4.0
=========================================

``make drc-draws DRC_PARALLEL=2`` ran the 14 further seeded draws of the sign-off's DRC, each
with its own ``--out``, on run 047's GDS (the same layout as the release run's), in 79.5
minutes beside the release run. Every draw passed with no marker beyond a stock block's::

   drc_draws: 283 of 390 windows checked at least once (72.6%)
   drc_draws: every draw passed

With the sign-off's own draw, 283 of the die's 390 windows (26 columns of 9.749 um by 15
rows of 9.396 um) were checked at least once, against 299 for release 3.0's 15 draws (run
045). The 107 windows that no draw checked lie almost all over the SRAMs and in the pair
channels:

=====================  ==========  ========
Place of the window    Unchecked   Windows
=====================  ==========  ========
over an SRAM           88          117
pair channel or gap    18          54
south band             1           78
north band             0           78
west band              0           36
east band              0           27
=====================  ==========  ========

They hold 25.7% of the layout's M6 wire, 12.5% of its M5 and 11.3% of its M7, and 1.9 to
2.7% of M2 to M4: the wiring that they leave unchecked is mostly the reference bus on M6
and the north-south wires on M5 and M7 over the macros, where no cell stands and M1 to M4
are the SRAMs' obstruction. The draws of release 3.0 showed the same pattern (79 of the 91
over an SRAM, 12 in the channels, 27.2% of its M6): in both releases the draws reached the
field's windows less often than the others.

The script that places each clip in its window now takes the window that holds most of the
clip's cut wires; its first form, from the clip's centre, put two clips over the field in one
window.
