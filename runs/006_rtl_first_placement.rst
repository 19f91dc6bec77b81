006 First placement of the complete RTL
=======================================

This is the first run on the RTL with every unit in place (``CORDIC_ITERATIONS`` at 14), through
detailed placement, at the SS corner with ideal clocks and placement parasitics. Nothing in the flow
was changed for it.

Synthesis and floorplan
-----------------------

::

   Note: [FLOW-040] 53580 cells, 16489 of them registers, area 19477.1
   floorplan: cells 9670.9 um2, 16 SRAMs 11235.8 um2, core 40205.2 um2 at 52%
   floorplan: 550 rows of 5014 sites, die 275.076 x 152.820 um
   macros: 74 inputs a SRAM, pair channel 9.180 um, gap between pairs 4.050 um
   macros: field 182.6 x 105.5 um at x 55.026, central channel 21.4 um
   scan_swap: 16479 flops swapped, 10 synchronizer flops kept plain, 0 without a twin

The cell area counts the scan flops that the swap will make. Synthesis estimated a miss of 19 ps
before layout.

Placement
---------

===============================  ======================
Figure                           Value
===============================  ======================
Cells after placement            61,098 (taps aside)
Cell area                        21,621 um2 with SRAMs
Utilization                      54.0%
SLVT share                       7.4% of cells
Global placement overflow        0.098
Setup WNS at SS                  +13.4 ps
Setup TNS at SS                  0
Hold WNS (ideal clocks)          -7.7 ps
SRAM read cycle, worst slack     +139.0 ps
Scan chains                      16 of 1,025 flops, 1 of 80
===============================  ======================

The five worst setup paths lie in the filter's weight products, the fill engine's ready flag, the gain
correction and the address unit's tile column, all within 1.5 ps of each other::

   place: path 13.4 ps from u_tile_cache.out_fx[2]$_DFF_P_/QN to u_bicubic_filter.product_inner[0][1][16]$_DFF_P_/D
   place: path 13.6 ps from u_fill_engine.buffer_write[0]$_DFF_P_/QN to u_fill_engine.axi_rready$_DFF_P_/D
   place: path 14.5 ps from u_magnitude_scale.partial_high[3]$_DFF_P_/QN to u_magnitude_scale.result_r[20]$_DFF_P_/D
   place: path 14.7 ps from u_address_unit.s2_x_low[3]$_DFF_P_/QN to u_address_unit.s3_tile_column[8]$_DFF_P_/D

The worst path through an SRAM output runs from bank 10 to the tile cache's window register with
139 ps to spare, of which the SRAM's derated access takes 240 ps.

Checks
------

The flow checks after global placement, the floorplan check and the equivalence check of the placed
netlist passed. The early sign-off run on this DEF passed lock, placement, constrained and exceptions.
Its sdc check failed on the scan ports in ``func``, for which the limits give no budget. With a
``[[timing.port]]`` entry for ``scan_in*`` and ``scan_out*`` in ``func`` (0.355 ns input and output)
added to a copy of the configuration, every early check passed (SIGNOFF PARTIAL).

Unchecked
---------

No clock tree, so hold and the port budgets against the mean clock arrival are not yet meaningful.
Placement uses the platform's average wire values, not extracted parasitics. The grid printed 110
``PDN-0110`` warnings (no M4 to M5 via) along one M5 strap at x = 142.8 um, at the edge of an SRAM; the
SRAM's supply pins still reach the grid by the other straps, as the grid check shows.
