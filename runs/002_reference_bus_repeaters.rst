002 Repeaters on the reference bus
==================================

The first run with the RTL units that exist so far (address unit, request queue, fill engine, tile
cache, both CORDICs and the gain correction, with stand-ins for the six units still being written) gave
52,131 cells from synthesis and a die of 272.6 x 151.5 um. After setup repair with ideal clocks the worst
paths were three bits of the reference bus between its two stages::

   place: path -76.0 ps from u_ref_pipeline.stage_west[130]$_DFF_P_/QN to u_ref_pipeline.stage_east[130]$_DFF_P_/D
   place: path -22.7 ps from u_ref_pipeline.stage_west[172]$_DFF_P_/QN to u_ref_pipeline.stage_east[172]$_DFF_P_/D

Cause
-----

Bit 130 crosses the field at the height of the south SRAM row. The slew repair put one BUFx3 next to
the west stage, and that buffer drove 263 um of wire to the east stage (46 fF, 549 ps of slew at the
flop). Setup repair, also at high effort, did not break the wire up again.

Fix
---

The detailed placement stage now bounds unbuffered wires before it repairs setup. Repeaters can
stand only in rows, and across the field those are the rows of the pair channels, 46.67 um apart. The
bound is a quarter over that pitch (58 um), so a long wire can take a repeater in each channel that
it crosses. The slew repair then found 2,623 long wires and put 3,175 buffers on them.

======================  ===========  ===========
Figure                  Without      With bound
======================  ===========  ===========
Setup WNS (ps)          -76.0        -49.3
Setup TNS (ps)          -117.1       -68.9
Worst path              bus bit 130  CORDIC angle add
Cell area (um2)         21,231       21,259
======================  ===========  ===========

The bus then met timing but for bit 445 (-15.4 ps), and the worst path moved into the longitude
CORDIC, which run 003 takes up.

Unchecked
---------

Placement estimates every wire with the platform's average layer values. The bus will be routed on M6,
which has about a third of that resistance, so these figures are pessimistic for the bus.
