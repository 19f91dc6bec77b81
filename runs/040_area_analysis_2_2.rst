Run 040: where release 2.2's area goes
======================================

Release 2.2's routed layout was rebuilt from its release commit (``make release-2-2-layout``,
2 min 12 s, DEF checksum equal to the released one) and read by ``make area-analysis``
(``scripts/area_analysis.py`` with the clock arrivals at FF on its extracted wires, 18 s).
The analysis counts every component once, its classes add up to the cells' area and the
core balances, and its hold causes cover every hold cell; its broken cases (an unknown master,
a wrong component count, a hold cell made an inverter) each fail (``make area-analysis-broken``).

::

   area: core 40,207.27 um2 = cells 12,496.08 + filler 12,273.41 + free 0.00 + SRAMs 11,235.84 + halos 4,014.08 + row-cut slivers 187.85
   area: hold causes cover 15,531 of 15,531 hold cells, 965.4 of 965.4 um2
   area: 17,223 scan links, 7,644 with hold cells

================================  =======  ========  =========================================
Class                             Cells    um2       Against the issue's count
================================  =======  ========  =========================================
flops                             17,283   6,307.9   17,322 with the 40 spare flops (one off)
logic                             40,473   3,952.8   48,349 with port and repair buffers, no ties
hold cells                        15,531   965.4     15,518 HB cells, without 13 hold* buffers
repair buffers                    7,561    532.8
clock buffers                     1,454    339.2     equal
clock gates                       217      117.2     equal
spare cells                       640      68.2      54 without the spare flops
port buffers                      468      34.2
================================  =======  ========  =========================================

Hold cells by cause: scan links 11,348 (70%), reference bus inputs 847 and outputs 623, AXI
inputs 550, SRAM inputs 1,009, functional paths 1,082 (fill engine 404). The scan links that
needed them join flops under different clock gates in 6,986 of 7,644 cases. Their early
clock arrivals at FF differ by less than 10 ps in 97% of those links, but the derated skew,
capture late less launch early below the last clock cell that both share, is 10 to 30 ps in
most of them: the 5% derates act on the unshared part of the tree. Links between flops on
one leaf had a hold cell in 415 of 6,526 cases.

The request queue spread over x 79 to 255 um in the south half, the fill engine's flops over
y 0.38 to 0.99 of the core, deep into the field, and the address unit stood west of the
field; release 2.2's own placement intent put them in the east band and along the north
edge. The 4 x 3 regions hold cells at a density of 0.49 to 0.64 (the north-east corner
0.12); the pair channels 0.37 to 0.67. The last global route left 20 horizontal gcell edges
one track over the adjusted capacity, at the pin edges of banks 11 and 12; its log gives no
figure by layer, so the global route now runs verbose (from commit bcff734).

Not done: the unit of an unnamed cell is the majority unit of its loads, a heuristic; the
track shares count raw tracks, with no SRAM blockage or straps taken off.
