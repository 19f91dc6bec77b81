011 Hold buffers of the bus inputs
==================================

Once the stages behind the tree timed propagated clocks, the global routing stage stopped the run
before detailed routing, as its judgement asks::

   global_route: SS setup 14.6 ps, hold -19.0 ps
   global_route: FF setup 210.9 ps, hold -22.4 ps
   global_route: timing too far off for detailed routing

Cause
-----

Every failing end was a flop of the reference bus's west stage, on the path from its ``ref_in``
port. These flops stand at the west edge of the core, where the tree reaches them about 36 ps after
the mean arrival at FF, so their input paths need more delay than a port buffer and two inverters
give. Hold repair inserted 980 buffers and then printed::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [WARNING RSZ-9913] No room was found in the rows for more hold cells.

The flops and their drivers are members of the column group that holds the stage at the edge, and
the region of that group admits no other cell. The repair's new buffers could only stand outside
the column, in rows that the other stage-side logic fills.

Fix
---

After the tree is built, the clock stage sets the bus flops FIRM where they stand and removes the
two column groups and their regions. The hold buffers can then use the free rows inside the columns,
which are half empty by the column density of 0.5.

==============================  ===========  ===========
Figure (global routes)          Groups kept  Groups open
==============================  ===========  ===========
Hold WNS, FF                    -22.4 ps     -1.7 ps
Hold TNS                        -38.8 ps     -1.7 ps
Setup WNS, SS                   +14.6 ps     +14.1 ps
==============================  ===========  ===========

The remaining 1.7 ps were left to the repair on extracted wires, which found nothing to do. The
routed layout had 0 router violations and met hold with 7.8 ps at FF.
