008 CORDIC iteration count
==========================

The specification plans 14 CORDIC iterations and accepts 12 to 16 after trial synthesis,
with the count set to come nearest 52,000 cells. The whole design was synthesized at the
slow corner with the flow's synthesis script at 14, 13 and 12 iterations (13 and 12 by a
parameter override of the top in a copy of the script, in ``build/``).

==========  ======  ==========  ==========  ================================
Iterations  Cells   Registers   Area (um2)  Synthesis estimate at 889 ps
==========  ======  ==========  ==========  ================================
14          53,900  16,561      19,528      met, 0 ps to spare
13          53,198  16,393      19,415      missed by 12 ps
12          52,601  16,225      19,326      met, 4 ps to spare
==========  ======  ==========  ==========  ================================

Each iteration costs about 650 cells for the two CORDICs together, more than the plan's
420 for each because both carry side data (the z component and the longitude) through
every stage. Twelve iterations come nearest 52,000, at 1.2% over, and were taken.

The count leaves the throughput unchanged: the workload run gave 0.8518 samples per cycle
at 14 and 0.8525 at 12 (the small change comes from a different window sequence). It moves
the accuracy of the source position, which the model's accuracy record gives: at 12
iterations every sample lies within 0.9 samples of its ideal direction (RMS 0.35), against
0.32 (RMS 0.1) at 14. The specification states the figure for 12.

The units that exceed the plan's estimate are the address unit (10,198 against 7,000,
mostly the exact least-recently-used age matrix of the 32 slots), the request queue
(14,091 against 13,000), the tile cache (4,895 against 3,500, the per-bank write data
registers and the alignment muxes) and the reference bus (2,048 against 1,600, one flop a
bit and stage). The CORDICs and the filter are within the plan.
