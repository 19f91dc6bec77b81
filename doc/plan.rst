Parnaiba-ERC implementation plan
================================

Parnaiba-ERC is the equirectangular-to-cubemap reprojection engine of a 360-degree video
encoder SoC. The SoC carries two instances, and each produces three faces of a 1536 x 1536
cube from an 8K source frame at 60 frames/s, luma and 4:2:0 chroma. The block is built flat
in ASAP7 with a core clock of 1.125 GHz (889 ps), about 52,000 standard cells and sixteen
256 x 64 SRAMs. The interface specification gives its ports, registers and arithmetic; this
document gives the implementation: units, tile cache, clocks and resets, floorplan and
power, and the budgets that size them.

Rate
----

An instance produces 3 x (1536^2 + 2 x 768^2) = 10.6 million samples a frame, which is
0.64 Gsamples/s at 60 frames/s, or 0.57 samples per cycle at 1.125 GHz. The peak rate is one
sample per cycle, and the sustained rate on the workload, misses included, must be at least
0.8 samples per cycle, which leaves a margin of 40% over the need.

Units
-----

Samples flow from the top of the table to the bottom. Every unit is pipelined for the core
clock, and every stage enable is a clock gate.

=====================  ====================  ======  ===================================================
Unit                   Module                Stages  Work
=====================  ====================  ======  ===================================================
APB bridge             ``apb_bridge``                APB3 slave on ``apb_pclk``, four-phase handshake
                                                     to the core
Registers              ``config_regs``               staging and active descriptors, status, one
                                                     pending pass
Ray generator          ``ray_generator``     3       walk in 16 x 16 tiles, direction from face and (i, j)
Longitude CORDIC       ``cordic_vectoring``  n + 1   fold, then atan2(y, x) and the magnitude of (x, y)
Gain correction        ``magnitude_scale``   2       magnitude times 1/K as shift-adds
Latitude CORDIC        ``cordic_vectoring``  n + 1   atan2(z, r), the asin of the normalized z
Address unit           ``address_unit``      6       source position, wrap and clamp, four lookups in 32
                                                     tags, slot allocation, fill requests
Request queue          ``request_queue``             128 windows, in order; the head waits for its fills
Fill engine            ``fill_engine``               16 two-beat bursts a tile, four-lane write buffer
Tile cache             ``tile_cache``        3       issue register, bank-side register, SRAM, select and
                                                     alignment into the filter-input register
Bicubic filter         ``bicubic_filter``    5       weights, four horizontal and one vertical 4-tap filter
Output                 ``output_packer``     2       sample buffer, six samples a beat, valid/ready
Reference bus          ``ref_pipeline``      2       two 512-bit register stages, no reset
Wrappers               ``clock_gate``,               ICG cell, reset synchronizer, two-flop synchronizer,
                       ``reset_sync``,               SRAM
                       ``bit_sync``,
                       ``sram_256x64``
=====================  ====================  ======  ===================================================

The CORDIC iteration count n (``CORDIC_ITERATIONS``) moves the size most, by about 420 cells
an iteration for each CORDIC, and leaves the throughput unchanged.

Tile cache
----------

Source planes are stored six samples to a 64-bit word, and a tile of 48 x 16 samples is 8
words a row, 128 words in all. Thirty-two tiles fill the 4,096 words of the sixteen banks.
Sample (x, y) of the tile in slot s, with word w = (x mod 48) div 6, lies in

- bank 4 (y mod 4) + (w mod 4),
- at address 8 s + 2 ((y mod 16) div 4) + (w div 4),
- in lane (x mod 48) mod 6 of the word.

A 4 x 4 window covers four consecutive rows, one in each row phase y mod 4, and at most two
consecutive words, which differ in w mod 4, so its samples lie in eight different banks and
are read in one cycle. Because a source row is a whole number of 8-word tile rows, this also
holds across tile edges and across the seam. Rows clamped at the poles repeat an edge row,
which is read once and repeated in the alignment stage.

The sample path through the cache never stalls:

=====  ==============================================  =======================================
Cycle  Register                                        Place
=====  ==============================================  =======================================
0      issue register (bank address of the window)     central channel
1      bank-side address, write data and enables,      channel of each SRAM pair
       and the registered alignment selects
2      SRAM output register                            SRAM
3      filter-input register, after bank select        central channel
       and six-way alignment
=====  ==============================================  =======================================

The bank latency is three cycles for every bank, one under the limit of four. Back-pressure
stops the issue before cycle 0, and the output packer's sample buffer takes the samples in
flight: it clears ``issue_ready`` while fewer than 14 of its 24 places are free, which covers
the twelve cycles from an issue to the packer.

Misses and fills
----------------

The address unit looks up the tiles of each window in 32 tags. A hit pins its slot with the
queue number that the window will take, and the misses of one window are allocated together
from the free slots, least recently used first. A slot is free when it is not being filled
and every window that pinned it has left the queue. Each lookup, with its pins and its
allocation, takes effect before the next window is looked up. A miss sends its fill at once,
and the window waits in the request queue until its slots are filled.

A fill is 16 two-beat bursts, one a tile row. A beat writes four words, one in each word
phase, and the read path uses one or two word phases in every row phase, so a beat can
rarely be written whole in the cycle it arrives. The write buffer therefore keeps four beats
as four word lanes, and each lane writes its oldest word whenever its bank is not read. When
a word has waited eight cycles, the read issue pauses one cycle. A slot is filled when the
last word of its last beat is written.

With the fabric's 96-cycle first-beat latency, a lone fill takes at least 96 + 16 + 32 =
144 cycles, and while the head of the queue holds hits the queue drains one entry a cycle,
so 128 entries hide 128 cycles. The queue depth and the buffer depth were chosen with the
cycle model of the miss path; its figures are in the run records.

Clocks and resets
-----------------

``core_clk`` (port ``clk``, 889 ps) has one tree. Clock gates sit at each pipeline stage's
enable and at each group of eight request-queue entries. The SRAM clock pins are taken off
the net before the tree is built, so that the tree builder does not give them a macro tree of
their own. After the tree, each SRAM gets a buffer of its own beside its clock pin, driven
from the net that feeds the leaf buffer of its bank-side registers, so that it is clocked at
the depth of the registers that feed it without loading their leaf net (runs 012 and 016).
The tree uses the M5 wire values and a skew bound of 30 ps; at sign-off the skew is 41 ps and
every port register lies within 15 ps of the mean arrival. ``apb_clk`` (port ``apb_pclk``,
10 ns) clocks only the APB half of the bridge.

A register access crosses from APB to the core as a four-phase handshake through two-flop
synchronizers; address, data and direction are held in registers that no reset clears, and
the core returns read data in a held register without reset. Each reset passes a two-flop
synchronizer on both edges, so every register enters and leaves reset on the same edge of
its clock, and every register can be a scan flop. ``scan_mode`` bypasses the synchronizers.
The reference bus has no reset.

Scan
----

Flops are swapped for scan flops after the floorplan and stitched by location after the
first global placement, into 16 chains on ``core_clk`` and one on ``apb_clk``. ``scan_en``
drives the test enable of every clock gate. Synchronizer flops stay out of the chains.

Timing budgets
--------------

Every port budget is counted from the mean clock arrival at the registers, with 27 ps of
setup uncertainty and 5% derates. What remains of the 889 ps cycle for the path inside the
block sets where its register stands:

===================  =========  ===========================  ==========================================
Interface            Budget     Left for the inside path     Consequence
===================  =========  ===========================  ==========================================
AXI inputs, outputs  480 ps     382 ps                       AXI registers along the north edge, no
                                                             logic between port and register
Output stream        355 ps     507 ps                       output register and ``out_ready`` flop
                                                             near the south edge
Reference bus in     400 ps     462 ps                       first stage in a column at the west edge
Bus, west to east               862 ps                       about 270 um of M6 with repeaters, from
                                                             the west column to the east column
Reference bus out    400 ps     462 ps                       second stage in a column at the east edge
APB                  4.0 ns     5.97 ns of the 10 ns cycle   no constraint on placement
===================  =========  ===========================  ==========================================

The SRAM read cycle (SRAM output register to the filter-input register) holds the SRAM's
access time of 218 ps, 240 ps with the 10% derate of a typical-only view, about 100 um of
wire to the central channel and the bank and lane muxes. Its selects are registered in the
bank-side stage, so only muxes lie on it.

Floorplan
---------

The core area is the synthesized cell area of the frozen RTL with scan flops (9,657 um2)
plus the sixteen SRAMs (11,236 um2), divided by the starting utilization of 0.52:
40,179 um2. At 1.8:1 this gives a core of 270.8 x 148.5 um in whole rows and sites and, with
the margin for the rows' end caps, a die of 275.1 x 152.8 um. The outline is frozen with the
RTL: the flow's settings give the die (275.076 x 152.820 um), the core (270.756 x 148.500 um)
and the 2.16 um margin as numbers, and the floorplan stage stops if the cells of a new
netlist would not fit the core beside the SRAMs and their halos at the placement density of
0.60. The floorplan check in CI holds the placed die and rows to the same numbers.

The SRAMs (16.72 x 42 um, every pin on one long edge on M4) stand in two rows of eight, in
four face-to-face pairs each: the west SRAM of a pair is mirrored, so that the pins of both
face the pair's vertical channel. The channel holds the pair's bank-side registers and the
hold buffers of the SRAM inputs. Its width follows from the 74 inputs of each SRAM: room
for one flop and five hold buffers an input on both sides, at half density in the 42 um
height, plus the halos, is 9.18 um. Pairs are 4.05 um apart. The horizontal channel
between the rows (21.4 um) holds the issue register, the alignment and the filter input.

The macro field (182.6 x 105.5 um) stands east of the middle, so that the ray generator
and both CORDICs have a band of their own to the west, and the address unit and the request
queue sit east and beside the central channel. The fill engine and AXI registers are along
the north edge, the output packer, the registers and the APB bridge along the south edge.
The first reference-bus stage is held in a column at the west edge and the second in a
column at the east edge; the bus pins stand at a pitch of 0.289 um on M6, and the bus
crosses the field on M6 over the SRAMs, which block only M1 to M4.

==========  =====  ==========================================================
Edge        Pins   Ports
==========  =====  ==========================================================
West        512    ``ref_in``
East        512    ``ref_out``
North       326    ``axi_*``
South       187    ``out_*``, ``apb_*``, ``clk``, ``rst_n``, ``scan_*``
==========  =====  ==========================================================

Signals use M1 to M7; M8 and M9 carry only power.

Power grid
----------

=======  ==============  ==========  =============================================
Layer    Width           Pitch       Role
=======  ==============  ==========  =============================================
M1, M2   0.018 um        0.54 um     cell rails
M5       0.12 um         5.4 um      straps, also over the SRAMs to their M4 pins
M6       0.288 um        5.4 um      straps
M7       0.544 um        10.8 um     straps
M8, M9   1.6 um          21.6 um     mesh; the M9 straps are the supply pins
=======  ==============  ==========  =============================================

The static drop must stay within 3% of the supply at the SS corner with 3 mW for each
SRAM. The 48 mW of the SRAMs is drawn at the M4 pins of the field, which the M5 straps at
5.4 um tie to the mesh above.

Slot order ECO
--------------

Release 1.1 changes the address unit's choice of slot, so that slots last used by one window
rank by slot number, as the interface specification, Tile cache and fills, requires. The
change goes into the release 1.0 layout as an ECO. The frozen RTL, benches and flow stay as
they are, so ``make`` rebuilds the release 1.0 database and checks that its DEF matches the
released one. The RTL and bench changes are patches in ``eco/``, applied to a copy under
``build/eco``, and the patched RTL is synthesized again for the equivalence checks.

In the RTL, the register ``window_slots`` collects the slots that the window in stage 5 has
referenced, and is cleared in each lookup cycle (``a_first``) and on reset. For each pair
i < j, ``older`` takes ``window_slots[j] | referenced[j]`` whenever slot i or slot j is
referenced, and holds otherwise. Bit 0 of the window set is read by no pair, so synthesis
drops it.

The gate-level patch is written by hand from this difference, because each pair's new next
state needs only per-slot signals that the layout already has. ``referenced[s]`` is the
enable of the slot's reference clock gate (``g_slot[s].u_reference_gate``), so the patch
copies no part of the allocation logic. A patch copied from the resynthesized netlist would
instead bring its own copy of the least recently used choice.

==================================  =======  ====================================================
Cells                               Count    Function
==================================  =======  ====================================================
AO32 and inverter of each pair      2 x 496  next state of ``older``, with the reset folded in
Inverter of each slot               32       ``referenced`` low
Buffer of slots 0 to 30             31       ``referenced`` for the pairs
Scan flop of slots 1 to 31          31       ``window_slots``
AOI21, AND2, AND3 of slots 1 to 31  3 x 31   next window bit, and both terms with reset
NAND2                               1        clear of the window set (reset or ``a_first``)
==================================  =======  ====================================================

The ECO stage (``flow/functional_eco.tcl``) runs on the release 1.0 routed database:

1. It finds the 496 ``older`` registers, ``a_first``, the 32 reference clock gates and the
   core reset cell ``u_core_reset_sync.u_bypass`` by their RTL names, and stops if one is
   missing. The names of the new registers come from the resynthesized netlist.
   ``make functional-eco-broken`` shows it stopping on a start whose ``a_first`` was renamed
   and on a register list without ``window_slots[5]``.
2. It cuts the ``D`` input of every ``older`` register and removes each gate that then drives
   nothing. The active-low reset branch nearest to the registers is kept and feeds the new
   gates.
3. It adds the cells above next to the register that they feed, or at the centre of the
   pairs of their slot, and links the window registers into the nearest scan chain, each on
   the clock and scan enable of its nearest ``older`` register.
4. It legalizes the new cells with every other cell locked, holds every other cell and net
   with ``dont_touch``, and repairs design rules, setup and hold (12 ps margin) on placement
   estimates. Legalization runs again for the repair's cells.
5. It frees the wires of every net that joins a new cell, routes them inside one incremental
   routing session, fills the rows again and stops on any routing violation.

The stage writes the list of added and removed cells, from which
``scripts/frozen_exceptions.py`` writes the frozen check's exceptions.
