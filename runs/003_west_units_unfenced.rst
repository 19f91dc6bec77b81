003 Ray generator and CORDICs without a fence
=============================================

The floorplan puts the macro field east of the middle of the core, so that the ray generator and both
CORDICs have a band of their own to the west. The first placements held the registers of these units
in that band with a fence (a group on a region). Their logic carries no unit name after flat synthesis,
so only the registers were held, and the placer left much of the band empty and pulled the logic
towards the address unit.

Four placements compared the fence with free placement, and the band at 60% and 50% of the width that
the field leaves:

=============  =========  ==========  =========  ==========
Band, fence    WNS (ps)   TNS (ps)    Hold (ps)  Overflow
=============  =========  ==========  =========  ==========
0.6, fenced    -49.3      -68.9       -8.9       0.090
0.6, free      +20.1      0.0         -8.0       0.099
0.5, fenced    -38.3      -179.8      -8.4       0.089
0.5, free      +13.0      0.0         -8.7       0.099
=============  =========  ==========  =========  ==========

The fence was taken out, and the band stays at 60%. Without it the CORDICs still stand west of the
field, as the layout picture shows, because their inputs come from the ray generator and their
outputs go to the address unit beside the central channel. The run with the finished flow gave
+14.0 ps of setup slack with ideal clocks. Its worst paths run from the tile cache into the filter
stand-in, and from one CORDIC iteration to the next.

The figures come from one seed each, and the filter, ray generator, registers, APB bridge and output
packer were still stand-ins, so the margin between the free variants says little.
