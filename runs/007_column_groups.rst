007 Repeaters kept out of the bus columns
=========================================

After a change of the RTL (53,900 cells from synthesis), one bit of the reference bus missed setup by
887 ps, and in a second placement another bit by 508 ps::

   place: path -887.1 ps from u_ref_pipeline.stage_west[185]$_DFF_P_/QN to u_ref_pipeline.stage_east[185]$_DFF_P_/D
   place: path -507.6 ps from u_ref_pipeline.stage_west[338]$_DFF_P_/QN to u_ref_pipeline.stage_east[338]$_DFF_P_/D

Cause
-----

The last repeater before ``stage_east[338]`` stood at x = 4.4 um, in the west column, and drove
267 um of wire to its flop at the east edge (60 fF, 470 ps of slew). Timing-driven global placement
had put the repeaters that it added on the bus into the group of their driver, the west stage's
fence, so no later step could move that repeater out of the west column. Neither wire repair nor
setup repair (with or without cell moves) changed it.

Fix
---

The detailed placement stage now takes every cell but the bus flops out of the column groups, moves the
driver of each column flop next to its flop, and repairs wires and setup from there. Cells that
repair leaves inside a column join its group before legalization, so that they are not pushed into
the full rows beside the column.

===========================  ==========  ==========
Figure                       Before      After
===========================  ==========  ==========
Setup WNS at SS (ps)         -507.6      +17.6
Setup TNS at SS (ps)         -507.6      0.0
Hold WNS, ideal clocks (ps)  -8.1        -7.9
Cell area (um2)              21,720      21,720
===========================  ==========  ==========

::

   place: 23 cells released from the group ref_west
   place: 5 cells released from the group ref_east
   place: 1022 drivers pulled to their column flops
   place: 552 cells joined the group ref_west
   place: 993 cells joined the group ref_east

The worst paths are now in the address unit, the filter and the longitude CORDIC, all above +17 ps.
The worst path through an SRAM output has 132 ps to spare. The floorplan check, the flow checks and
the equivalence check passed on this layout.

Unchecked
---------

About 1,000 repeaters of the bus now stand in the two columns, 2.5 um wide, beside the 512 flops of
each stage. The columns were legal after detailed placement, but their routing is not yet tried.
