009 Placement at 12 CORDIC iterations
=====================================

The flow was run from synthesis to detailed placement on commit 40de70f (``make place``,
8 threads) to take the timing of the design as it will be frozen. Timing is at the slow
corner (SS) with 5% derates, 27 ps of setup uncertainty, estimated placement parasitics and
ideal clocks.

::

   place: worst slack 11.2 ps, total negative slack 0.0 ps
   place: worst hold slack -8.0 ps
   place: path 11.2 ps from u_address_unit.s2_y_product[3][3]$_DFF_P_/QN to u_address_unit.s3_row_carry[1]$_DFF_P_/D
   place: path 11.4 ps from u_address_unit.s3_remainder[4]$_DFF_P_/QN to u_address_unit.s4_right$_DFF_P_/D
   place: path 14.8 ps from u_magnitude_scale.partial_low[12]$_DFF_P_/QN to u_magnitude_scale.result_r[20]$_DFF_P_/D
   place: SRAM read cycle slack 146.8 ps

===============================  ===============
Figure                           Value
===============================  ===============
Cells from synthesis             52,601
Die                              274.104 x 152.280 um
Core at 52%                      39,877 um2
Utilization after placement      53.9%
Setup WNS / TNS at SS            +11.2 / 0.0 ps
Hold WNS, ideal clocks           -8.0 ps
SRAM read cycle slack (R8)       +146.8 ps
SLVT share                       6.0% of 66,249 cells
===============================  ===============

The placed timing is within 5% of the period with room to spare, so no RTL change is
called for by placement. The worst paths are the second multiply stage of the address
unit and the gain correction. The SRAM read cycle, which the design review named the
tightest path of the plan, has 147 ps of slack because its selects are registered beside
the SRAM access. Hold is not repaired at this stage; the clock tree stage repairs it.
