Parnaiba-ERC implementation plan
================================

Parnaiba-ERC is the equirectangular-to-cubemap reprojection engine of a 360-degree video
encoder SoC. The SoC carries two instances, and each produces three faces of a 1536 x 1536
cube from an 8K source frame at 60 frames/s, luma and 4:2:0 chroma. The block is built flat
in ASAP7 with about 52,000 standard cells and sixteen 256 x 64 SRAMs. Releases 1.0 and 1.1
run the core clock at 1.125 GHz (889 ps); the 2.0 grade runs it at 1.25 GHz (800 ps) in the
same outline and pins (1.25 GHz grade, below). The interface specification gives its ports, registers and arithmetic; this
document gives the implementation: units, tile cache, clocks and resets, floorplan and
power, and the budgets that size them.

Rate
----

An instance produces 3 x (1536^2 + 2 x 768^2) = 10.6 million samples a frame, which is
0.64 Gsamples/s at 60 frames/s, or 0.57 samples per cycle at 1.125 GHz and 0.51 at
1.25 GHz. The peak rate is one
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
setup uncertainty and 5% derates. What remains of release 1.1's 889 ps cycle for the path inside the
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

Release 1.1 slot order
----------------------

Release 1.1 changed the address unit's choice among free slots, so that slots last used by
one window rank by slot number, as the interface specification, Tile cache and fills,
requires. It went
into the release 1.0 layout as an ECO, whose stage and cells are in that release's commit.
The main line has the change in ``rtl/address_unit.sv`` (the register ``window_slots``), and
the 1.25 GHz grade is built from it like any other RTL.

1.25 GHz grade
--------------

The 2.0 grade runs the core clock at 1.25 GHz (800 ps) with every other target of the
specification unchanged, and keeps release 1.1's module, ports, outline, pin positions and
pin order, so that it takes release 1.1's place in the SoC floorplan. The port budgets stay
in absolute time, so every core path, inside or at a port, loses the whole 89 ps. The
static drop is judged with 3.34 mW for each SRAM, the 3 mW at full rate scaled to the new
clock. The grade is a new layout from the RTL: synthesis, placement, clock tree and routing
are run again, and only the outline and the pins are taken from release 1.1.

What is left for the inside paths at 800 ps, after the 27 ps of uncertainty and the 5% derates
on about 280 ps of clock insertion (28 ps where the port's launch and the register's capture
share only the root), and before the register's setup time:

===================  =========  ===========================
Interface            Budget     Left for the inside path
===================  =========  ===========================
AXI inputs, outputs  480 ps     265 ps
Output stream        355 ps     390 ps
Reference bus in     400 ps     345 ps
Bus, west to east               759 ps (register to register)
Reference bus out    400 ps     345 ps
APB                  4.0 ns     5.97 ns of the 10 ns cycle
===================  =========  ===========================

The port budgets count from the mean clock arrival at the registers (``at_mean_arrival`` in
the constraints), at each corner, so a port path does not pay the insertion delay itself.

Release 1.1's paths at 800 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's sign-off tables (run 022, functional mode at SS) give every setup endpoint's
slack at 889 ps. With 89 ps less, 928 of the 34,684 endpoints fail
(``scripts/failing_endpoints.py``). At TT and FF, and in shift mode, none fails.

=====================  =========  =========  ===================================================
Endpoint unit          Endpoints  Worst      Paths
=====================  =========  =========  ===================================================
Bicubic filter         153        -68.7 ps   115 from the filter-input register (weight lookup
                                             from ``in_fx`` and the row multiply), 38 inside
Address unit           424        -65.2 ps   least recently used choice and the ``older`` pairs
Gain correction        28         -64.5 ps   from the longitude CORDIC's last stage
Latitude CORDIC        37         -63.8 ps   iteration adders
Longitude CORDIC       33         -61.0 ps   iteration adders
Output packer          10         -59.2 ps   6 from the registers, 4 from ``out_ready``
Fill engine            238        -54.1 ps   220 from the AXI read data inputs, 13 from the
                                             registers, 5 inside
Request queue          4          -24.2 ps   head compare
Tile cache             1          -2.7 ps    lane grant from the fill engine
=====================  =========  =========  ===================================================

These paths were mapped by synthesis for 889 ps: 84.0% of release 1.1's placed cells are
RVT, 11.5% LVT and 4.5% SLVT. The table therefore shows where the cycle is tight, not what a
synthesis for 800 ps gives.

The folded sources at 800 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 023 synthesized the folded sources (release 1.1's RTL) at 800 ps and placed and routed
them with release 1.1's flow unchanged. Synthesis took each of the groups above to faster
cells and kept the cell count within 1% (56,126 cells, against 55,790 at 889 ps). After
placement, with scan flops, clock gates, derates and uncertainty in and ideal clocks, no
endpoint fails at SS, and 123 lie within 40 ps:

=====================  ==================  ==========
Endpoint unit          Within 40 ps        Worst
=====================  ==================  ==========
Bicubic filter         73                  +5.7 ps
Fill engine            6                   +12.7 ps
Longitude CORDIC       13                  +15.7 ps
Address unit           5                   +15.9 ps
Latitude CORDIC        15                  +18.5 ps
Request queue          1                   +18.9 ps
Output packer          1                   +21.4 ps
Gain correction        9                   +26.5 ps
=====================  ==================  ==========

The same flow routed the run with +21.6 ps of setup slack at SS and +13.8 ps of hold slack
at FF on its own extraction. Placement met the bar of 5% of the period (-40 ps) with room,
so each group closes by cell choice and placement.

RTL changes
~~~~~~~~~~~

None of the groups needs a stage, a retimed term or a duplicated register, so the grade
keeps release 1.1's RTL. Each group was weighed:

* Bicubic filter, row multiply. The worst path runs from the tile cache's filter-input
  register (``out_fx``, the filter's ``in_fx``) through the 64-entry weight table into the
  9 x 10 product. A register for the looked-up weights ahead of the multiply would cut it, at
  216 flops (window and weights) and one cycle of output latency. The 800 ps run places it at
  +5.7 ps and routes it with margin, so the stage is held back as the first change should a
  routed run of the grade miss on this group. That stage puts 13 cycles between the issue and
  the output buffer, so the buffer's ready threshold would rise from 14 to 15 free places with
  it.
* Address unit. The least recently used loop stays as it is, because the locked bench's fill
  check assumes the relative order of the address unit's lookups, fills and allocations,
  which the specification leaves open (it specifies which free slot is taken, not when). It
  closes by cell choice (+15.9 ps placed). Should it miss, the change would be a copy of the
  registers that drive its widest fan-out, not a change to the loop.
* CORDICs and gain correction. Faster adder cells close them (+15.7 ps and more); an extra
  iteration stage would add latency to every window for no gain.
* Fill engine. The AXI read data enters ``beat_data`` with no logic ahead of it, so its
  220 paths are the wire from the north pins within the 293 ps left; they close with the
  registers placed toward the north edge. The fill engine's worst placed path (+12.7 ps) is
  inside it.
* Output packer, request queue and tile cache close by cell choice.

No latency changes: bank latency stays 3 cycles (the limit is 4), the reference bus keeps its
two stages, and the workload's throughput stays 0.8525 samples per cycle, since the bench
counts the fabric's latency in core cycles (96 on the workload). A fabric whose latency is
fixed in time gives more cycles at 1.25 GHz: by the cycle model (``model/cycle_model.py
--fabric-latency``), 107 cycles (release 1.1's 96 at 889 ps) give 0.834 and 120 cycles 0.809,
and 130 cycles fall to 0.790. The integration notes give the SoC this bound. The cost is in the cells. Synthesis at 800 ps gives 0.6% more cells, 0.2% more cell area and more LVT
and SLVT, which raise leakage; dynamic power rises with the clock by 11%.

Threshold plan
~~~~~~~~~~~~~~

Synthesis reads the RVT, LVT and SLVT views at SS and maps each path to the slowest flavour
that meets it, the registers and clock gates from RVT. The flow's setup repair may size cells
and swap their flavour, in both directions; hold repair adds RVT buffers and the kit's HB
delay cells, and the clock tree is built from LVT buffers. No cap is set in the flow, because
the share is judged on the final layout, physical-only cells left out
(``make check-vt-share``). The specification allows 28% SLVT. On the grade's routed layout
(run 025) 9.1% of the 74,854 cells are SLVT, against 5.2% for release 1.1 counted the same way:

=================================  ==============  ===============
Origin                             SLVT cells      Share of cells
=================================  ==============  ===============
Synthesis gates                    4,347           5.8%
Setup repair                       1,234           1.6%
Reference bus registers            647             0.9%
Other registers and clock gates    350             0.5%
Design rule repair                 212             0.3%
Port buffers                       5               0.0%
=================================  ==============  ===============

About 19 points of the budget stay for late setup repair.

Floorplan, grid and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline, the macro placement, the power grid and the clock tree's build stay as in
release 1.1, because nothing in run 023 calls for a change: no failing path crosses the
macro field (the SRAM read cycle has +78.0 ps after placement), global routing had no
overflow (62 gcell edges used part of the quarter of tracks kept for detailed routing), and the tree's skew and insertion do not depend on the period. The grid's drop was
1.40% at 3 mW an SRAM on release 1.1, with 122.8 mW in all. The grade draws more, with 11%
more switching in the cells and the SRAMs and more leakage from LVT and SLVT, but the drop
grows with the current and would reach 3% only at 2.1 times release 1.1's; the sign-off
command measures it on the workload.

The pins are no longer placed by the flow. ``flow/pins.tsv`` gives every signal pin's layer
and shape as in release 1.1's routed layout, and the floorplan stage makes each pin from it
and stops on a port that it does not list or a pin off its interface's edge. The table is
generated by ``scripts/pin_table.py``, and ``make check-pin-table`` holds it to the layout
rebuilt from release 1.1's commit.

Spare cells
~~~~~~~~~~~

The layout carries 40 groups of spare cells for a later metal-only change, 640 cells, 1.1%
of the synthesized cells and 0.9% of the placed ones. A group holds two INVx2, a BUFx4, two NAND2x1, two NOR2x1,
an AND2x2, an OR2x2, an AOI22x1, an OAI22x1 and an XOR2x1 (all LVT), a scan flop (SDFHx1),
and three tie-low cells on which every input is held. The flop is clocked by ``clk`` and
sits on no scan chain. The groups go by module, more to the larger units and to those where
the 800 ps placement left its tightest paths (the bicubic filter, the fill engine and the
CORDICs), and to the control units where a functional change is most likely (the address
unit, the tile cache's bank control, the registers):

=====================  ======
Module                 Groups
=====================  ======
``address_unit``       8
``bicubic_filter``     7
``fill_engine``        6
``cordic_vectoring``   6
``tile_cache``         4
``magnitude_scale``    2
``output_packer``      2
``request_queue``      2
``ray_generator``      2
``config_regs``        1
=====================  ======

``flow/spares.tcl`` adds them at the start of detailed placement, after global placement
has stitched the scan chains, so no chain takes a spare flop. A module's cells (of all its
instances) are cut into as many slices by x as it has groups, and each group stands at the
middle cell of its slice, so that the groups follow the logic. The floorplan check leaves
the spare flops out of its chain count and checks that their ``D``, ``SI`` and ``SE`` are on
a tie cell. The gates, ties and tie nets are ``dont_touch``, so no repair
uses them; the flops stay free, because the tree builder stops on a register that it may not
touch. Their names are ``spare_<module>_<group>_cell_<n>`` and ``spare_<module>_<group>_tie_<n>``.

Release 2.1 metal ECO
---------------------

The files that this section names (``eco/`` and its make targets) are in release 2.1's
commit, 5e9b01b; from release 2.2 the main line carries the RTL change itself.

Release 2.1 adds STATUS bit 4 ``DECODE_ERROR`` and the ID 0x4552_4302 to release 2.0 as a
metal-only change: every cell of release 2.0, fill included, keeps its master, place and
orientation, and the change is made of spare cells and new wires on M1 to M7. The interface
specification (Registers) gives both. The figures below come from the ECO stage's own
extraction (run 029); the sign-off figures are in the release history.

Logic
~~~~~

The RTL patch and the gate patch describe the same registers, so that the equivalence check
can match them:

- ``u_fill_engine.beat_resp_low`` samples ``axi_rresp[0]`` every cycle, without a reset. It
  counts only together with ``u_fill_engine.axi_error``, which marks an accepted error beat
  (SLVERR or DECERR) in the same cycle, so ``axi_decode_error`` = ``axi_error`` AND
  ``beat_resp_low`` is a DECERR beat. Sampling the response bit alone keeps the new flop off
  the AXI handshake paths, which have 43.6 ps of setup slack at SS in release 2.0: a first
  trial that took the D pin of ``axi_error`` into a spare AND gate lost 60 ps and failed by
  16 ps at global routing.
- ``u_config_regs.decode_error_seen`` and ``decode_error_flag`` copy the two registers of
  ``AXI_ERROR``, so bit 4 reaches STATUS two clk cycles after the beat, in the same cycle as
  bit 3. The flag's clear is a write of 1 to bit 4 of STATUS, and a set in the same cycle
  wins.
- The read data of an access is captured by ``u_apb_bridge.ack_rdata``, each bit through
  an AND-OR capture mux whose input A1 carries the register data, gated by the mux's other
  inputs with the access strobe and the absence of an error. The patch changes the A1 input
  of bits 0, 1 and 4: bit 0 is cleared and bit 1 set for the word of ``ID``, and bit 4 takes
  the flag for the word of STATUS. A first trial that took over the D pins of these flops
  instead put the weak mux output on a 100 um detour and failed setup by 93 ps at global
  routing.

The word decode uses the held address (``u_apb_bridge.held_addr[11:2]``) in full, so that the
patch relies on no more of the mux than its form: input A3 is the access strobe
(``perform``) and input A2 is 1 for every access to ``ID`` and STATUS, which carry no error.
The stage stops if a capture mux is not that AND-OR cell. The clear needs the access strobe, which
the patch builds again from its registers: the synchronized request
(``u_apb_bridge.u_sync_request.sync_out``), the acknowledge (``u_apb_bridge.ack``) and the
core reset. Every flop of the design is a scan flop without a reset pin, and the spare flops
are too, so the two copied registers take their reset through the D logic, from the nearest
branch of the core reset tree in true polarity, as every other register does.
``beat_resp_low`` needs none. The reset adds no port and no pin. In scan mode the core reset
bypasses its synchronizer, so ``rst_n`` reaches two more loads through its existing tree,
under the same constraint.

One port changes: ``axi_rresp[0]``, unread and unloaded up to release 2.0, now drives about
100 um of wire into the first spare stage (10.6 fF against about 0.5 fF for a port buffer)
and gains setup and hold arcs to ``clk``. The timing models and the integration notes of
release 2.1 show it.

Gate patch
~~~~~~~~~~

``eco/gate_patch.tsv`` lists the 36 cells. The spare cells have only QN outputs on their
flops, and unused inputs stay on their tie-lows, so an OR2 or an XOR2 with one input low is a
buffer, a NOR2 an inverter, and an AOI22 or OAI22 with two inputs low a NAND2.

=================  ==========================  =================================================
Group              Cells used                  Logic
=================  ==========================  =================================================
fill_engine 0      BUF, XOR2, 2 NOR2, INV,     ``axi_rresp[0]`` through four stages of hold
                   OR2, flop                   delay into ``beat_resp_low``; the OR2 forms
                                               NOT (``axi_error`` AND ``beat_resp_low``)
address_unit 1     AOI22, INV, INV, OR2, 2     ``decode_error_seen`` with its reset; the access
                   NOR2, AND2, NAND2, flop     strobe and write of bit 4; bit 4 of the read
                                               data; the inverted word-0 hit
address_unit 0     2 NAND2, AOI22, OAI22,      ``held_addr[11:4]`` all zero; the flag's keep
                   2 NOR2, AND2, OR2           term
config_regs 0      2 NAND2, 2 INV, 2 NOR2,     the words of ``ID`` and STATUS, bits 0 and 1 of
                   AND2, OR2, AOI22, OAI22,    the read data, the clear, ``decode_error_flag``
                   BUF, flop                   with its reset
=================  ==========================  =================================================

The groups are taken by distance to the nets that they join. ``fill_engine`` group 0 at
(46.4, 94.8) um is 24 um from ``u_fill_engine.axi_error``; the fill engine's other five
groups lie along the north edge from x = 119 um, over 70 um away. ``config_regs`` group 0 at
(39.5, 52.6) um and ``address_unit`` groups 0 and 1 at (37.6, 64.0) and (44.6, 62.4) um are
the groups nearest the register file: 5 to 15 um from ``sync_out`` and ``ack``, 15 to 60 um
from the held address, and 45 to 65 um from the capture muxes of ``ack_rdata`` at x = 30 um,
y = 7 to 16 um, where no group stands closer. What the patch leaves:

=====================  =====================================================================
Group                  Cells left
=====================  =====================================================================
fill_engine 0          INV, 2 NAND2, AND2, AOI22, OAI22
address_unit 1         BUF, NAND2, OAI22, XOR2
address_unit 0         2 INV, BUF, XOR2, flop
config_regs 0          XOR2
=====================  =====================================================================

The address unit keeps six untouched groups and the fill engine five. Three tie-low cells of
the used groups (``spare_address_unit_1_tie_1``, ``spare_config_regs_0_tie_0`` and ``_tie_1``)
lose their last load and stay in place, since a metal-only change removes no cell; every tie
net keeps ``dont_touch``. The register file has
no complete group left, so a later change there takes the address unit's groups 2 and 3, at
(48.7, 64.3) and (50.7, 62.6) um.

Scan
~~~~

Each new flop joins the chain of its nearest register by metal: it takes the scan input
that followed that register, and the next flop's scan input moves to its QN. A spare
inverter or buffer sits in each new link, because the direct links read 5.5 to 13 ps of hold
at FF at global routing, under the 8 ps that the block keeps:

=============================  ===================================  =====  ===============  =========
Flop                           Behind                               Chain  Length           Link cell
=============================  ===================================  =====  ===============  =========
``beat_resp_low``              ``u_fill_engine.gen_request[0].tc``  13     1011 to 1013     INV
``decode_error_seen``          ``u_address_unit.a_tc_right[6]``     13                      INV
``decode_error_flag``          ``u_address_unit.s4_tr_bottom[0]``   12     1011 to 1012     BUF
=============================  ===================================  =====  ===============  =========

The first register is bit 2 of ``tc`` in ``gen_request[0]``.

Full scan stays: every register but the synchronizers is on a chain. The longest chain
grows from 1011 to 1013 flops, so a load takes two more shift cycles. Chain 9, the shortest
(1001 flops), runs more than 200 um east of the new flops, so it takes none of them. The scan shift
simulation traces the chains in the ECO netlist, inversions included, and expects one more
flop on each chain that the ECO log names.

Timing
~~~~~~

At 800 ps, on the ECO stage's extraction (run 029):

================================  ============  ===========
End                               Setup at SS   Hold at FF
================================  ============  ===========
``beat_resp_low`` D               +90.8 ps      +24.2 ps
``decode_error_seen`` D           +482.7 ps     +41.3 ps
``decode_error_flag`` D           +334.7 ps     +22.4 ps
``ack_rdata[0]`` D                +62.7 ps      +45.7 ps
``ack_rdata[1]`` D                +106.6 ps     +45.9 ps
``ack_rdata[4]`` D                +166.6 ps     +35.8 ps
new scan links (6)                >+589 ps      +19.0 to +23.6 ps
block                             +18.2 ps      +13.6 ps
================================  ============  ===========

The path from the fill engine to the registers runs 50 um from (46, 95) to (40, 53) um
through ``decode_error_seen`` and has over 300 ps to spare, so it needs no spare buffer.
The stage reroutes each changed net whole, the two reset branches (27 and 22 loads) and the
held address nets among them, so paths that the patch does not reach can move by a few
picoseconds: the block's worst hold at FF went from +14.1 to +13.6 ps, on
``apb_pwdata[23]`` into ``held_wdata[23]``. The
hold of ``axi_rresp[0]`` is the binding case: an AXI input into a register needed about 48 ps
of data delay in release 2.0 (run 024), and here the port lies at the die's north-west corner
(2.0, 152.8) um, 100 um of wire from the group. The BUF, XOR2 and two NOR2 stages of
``fill_engine`` group 0 and that wire give +24.2 ps of hold at FF; a first trial with six
stages gave +49.4 ps at global routing and left less setup margin.

Routing
~~~~~~~

``eco/metal_eco.tcl`` finds every object by name, resolves all of them before it changes
anything, and stops on a missing register, pin or port, a spare of another master, or a
spare whose inputs are off their tie-lows or whose output drives a net. It lays the guides
of release 2.0 again, opens an incremental global route, connects the patch, destroys the
wires of every net whose pins changed (39 nets) and routes those and the 36 new nets. No
placement or fill step runs, and the stage fails if any cell was added, removed, moved,
resized or changed, if a spare flop's clock passes a clock gate, or on any slew, capacitance
or fanout violation. M8 and M9 carry only the supply mesh, which the router does not touch;
``make eco-wires`` compares the wiring with release 2.0's and fails on a change there.
The stage times the functional mode at SS and FF; shift mode and TT are left to the
sign-off.

Power recovery (release 2.2)
----------------------------

Release 2.2 is a new layout of release 2.1's function, outline and pins that spends at
least 20% less energy per output sample on the workload: at most 103.0 pJ, against release
2.1's 129.2 pJ (137.6 mW at SS and 1.25 GHz for 0.8525 samples per cycle). The goal divides
the power by the throughput, so the throughput stays 0.8525 and every bank's latency stays
three cycles (the limit is four).

Where release 2.1's power goes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/power_analysis.py`` read release 2.1's sign-off power table and workload activity
(release run 034) with the bank activity monitor (``tb/bank_activity.sv``) on the workload;
the figures are those of run 035.

==============================================  ========  =====================================
Part                                            mW        Follows
==============================================  ========  =====================================
SRAM fixed term (3.34 mW each, sign-off's)      53.44     nothing the design does
SRAM clock pins (1.345 pJ an edge, both edges)  53.80     every cycle: the clock runs free
SRAM other pins, switching, leakage             2.28      leakage 2.06 of it
clock buffers and inverters (914)               5.64      the tree
clock gates (185)                               0.65      the tree
registers (16,296)                              11.48     4.92 of it their clock pins (estimate)
gates                                           10.33     data
total                                           137.63
==============================================  ========  =====================================

Each bank is read in 32% of the cycles and written in 4.4%, and is idle in the other 63.6%
while its clock pin still takes 2.69 pJ a cycle. Of the reads, 75.8% read the same word as
the bank's previous read with no write between: neighbouring output samples share most of
their 4 x 4 source window, so a bank sees the same address for several cycles in a row.
Only 12.1% of the bank cycles need the macro. Outside the reference bus, which must clock
its 1,024 registers every cycle, 1,845 registers run on the free clock, with an estimated
1.31 mW at their clock pins; every other register is already behind a stage's clock gate.

Measures
~~~~~~~~

1. **A clock gate in front of each SRAM (taken).** The bank's ``bank_ce`` register, which
   holds the access the macro takes at the next edge, enables a clock gate whose output is
   the macro's clock pin; ``scan_en`` (the tile cache's ``test_enable``) forces it open, as
   on every gate of the block. The macro then sees an edge exactly when ``ce_in`` is high
   at that edge, and none in an idle cycle, so nothing changes at its pins but the idle
   edges, which did nothing. The flow takes the gate's clock pin off the tree, as it did
   the macro's, hangs it after the tree on the branch that feeds the leaf buffer of the
   bank-side registers, where release 2.1 put a buffer, and places it beside the macro's
   clock pin; the gate's own delay replaces the buffer's. Saving: 53.80 to 19.54 mW of
   clock pin power (34.3 mW, 32 pJ a sample).

2. **Suppress a read that repeats the bank's previous read (taken).** A bank read whose
   address equals the bank's address register, with a valid flag that a read sets and a
   write or reset clears, gives the macro no access: ``bank_ce`` stays low. The address
   register loads only on a macro access, so in an idle or suppressed cycle it keeps the
   address of the last access. The macro's output is not relied on to hold between
   edges (its views say nothing of it, and the project's model drives X at an edge with
   ``ce_in`` low): each bank keeps the 60 bits of its last fresh read in a held-word
   register, loaded through its own clock gate in the cycle after the macro's read edge.
   The read stage splits each word select into a select of the macro's output, set when
   the macro reads at that edge, and a select of the held word, so the macro's output
   passes no extra gate on its way to the filter-input register. The valid flags and
   the flags of a macro read (32 registers) run on the free clock with the core reset. A
   write grant still waits for a bank that is being read, suppressed or not, so the fill
   order, the throughput and the latency stay release 2.1's. While ``scan_en`` is high
   every gate is open and the held words shift with their chains, so read data are
   undefined after shift; functional operation after scan starts with a reset, as for every
   other register. Saving: 19.54 to 6.51 mW of clock pin power (13.0 mW, 12.2 pJ a
   sample), for 960 held-word registers clocked in 7.7% of the cycles.

3. **Clock gates on registers whose data stands still (not taken).** The 1,845 free-running
   registers outside the reference bus (address unit 1,009, configuration 243, fill
   engine 229, APB bridge 120 at 100 MHz, others 244) hold state that changes every few
   cycles (the LRU order, the fill counters) or must follow reset and the register map.
   Their clock pins draw an estimated 1.31 mW (address unit 0.76, configuration 0.18, fill
   engine 0.17); gates on them would save at most that, 1.2 pJ a sample, for new enables
   on control state. Left for a later release.

4. **A clock tree with fewer buffers (not taken).** The tree's 914 buffers draw 5.64 mW.
   Fewer, larger clusters would save about a fifth (1.1 mW, 1 pJ a sample) against the 30
   ps skew bound that keeps every port register inside the sign-off's window; the saving is
   below the margin of measures 1 and 2, so the tree keeps release 2.0's settings.

Budget
~~~~~~

==============================================  ==========  ==========
Part                                            mW          pJ/sample
==============================================  ==========  ==========
release 2.1                                     137.63      129.2
SRAM clock gates                                -34.3       -32.2
repeated reads suppressed                       -13.0       -12.2
held words, flags, 32 gates                     +0.6        +0.6
compare, selects, hold buffers at the macros    +0.9        +0.8
release 2.2 (estimate)                          91.8        86.2
goal                                            109.8       103.0
==============================================  ==========  ==========

The estimate leaves 16% below the goal. Measure 1 alone would give 97.6 pJ, 5% below it,
so measure 2 is what gives the margin for the estimate's errors (activity of the new
registers, hold buffers, the change of the tree).

Costs
~~~~~

Timing: the macro's clock passes the gate in place of a BUFx12, and the read cycle (design
review R8, +73.6 ps at SS in release 2.1) loses the difference of the two delays and gains
the load of the held-word register on each output bit; the expected slack is +45 to +65 ps.
The hold of the macro's inputs grows by the same difference, which the flow's repair at
both corners covers. The gate's enable comes from ``bank_ce`` beside the macro, a full
cycle. The compare of eight address bits joins the path from the issue register to
``bank_ce``; it is judged at placement. Area: about 2,600 cells (992 registers, twice the
word selects, 16 compares, 32 gates), 3.5% more cells and about 1.5 points of
utilization; the placer puts the held words between the macros' pins and the word selects,
and the placement is checked for the room left to the hold buffers of the macro inputs.
Test: the gates are open in shift; the held-word registers join the chains; the tile cache
bench counts the edges at each macro's clock pin against the accesses of its own model and
reads the macros through a model whose output is valid for one cycle after a read edge;
mutants of the new logic (a gate stuck closed, the enable a cycle late, ``test_enable``
ignored, a suppressed read whose word changed, and the cases of the design review) must
each fail a named check.

Layout
~~~~~~

Release 2.0's floorplan, grid, pin table, threshold plan, 40 spare groups and 17 scan
chains stay; the cell count rises by about 3%, inside the core sized at 52%. Each idea is
judged at placement or global routing with an estimate of power on the workload's
activity before routing.

Each SRAM's gate is hung one tree level above the branch that feeds its bank-side
registers: the gate's routed delay (about 100 ps at SS) is twice the buffer's that it
replaces, and on the branch itself it clocked the SRAMs 52 ps late at FF (run 036). The
layout closed at 86.3 pJ a sample (run 037), with more hold and clock buffers than the
plan expected, from a placement that spread the request queue (run 036).

Compact derivative (release 3.0)
--------------------------------

Release 3.0 is release 2.2's function, ports and pin order in an outline that the SoC's
cost-down floorplan can take: at most 85% of release 2.2's 42,037.1 um2, at the same 1.8:1
shape with the long side east-west, at 1.25 GHz, and with no more energy per output sample
than 88.0 pJ (release 2.2: 86.3 pJ). Every other target, margin and test of the 1.25 GHz
grade stays: the routed hold margin of 12 ps on the extracted wires, the 27 ps and 8 ps
uncertainties, the 5% derates, the port budgets, the drivers and loads. The RTL is release
2.2's.

Where release 2.2's area goes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/area_analysis.py`` read release 2.2's routed layout, rebuilt from its release
commit by ``make release-2-2-layout``, with its global route and the clock arrivals at FF on
its extracted wires (run 040):

=========================  ===========  ==========
Part of the core           um2          Share
=========================  ===========  ==========
placed cells               12,317.7     30.6%
filler and decap           12,273.4     30.5%
SRAMs                      11,235.8     27.9%
SRAM halos                 4,014.1      10.0%
taps, end caps, row cuts   366.2        0.9%
core                       40,207.3
=========================  ===========  ==========

==============  =======  ========
Class           Cells    um2
==============  =======  ========
flops           17,283   6,307.9
logic           40,473   3,952.8
hold cells      15,531   965.4
repair buffers  7,561    532.8
clock buffers   1,454    339.2
clock gates     217      117.2
spare cells     640      68.2
port buffers    468      34.2
==============  =======  ========

A third of the core is filler, so the 6,169 um2 that the smaller outline takes away
(34,039.7 um2 of core against 40,207.3, 6,167.6 um2 less) can come out of the filler alone. The cells that
change with the layout are the hold cells, the repair buffers and the clock tree. Of the
15,531 hold cells, 11,348 (677 um2) repair scan links, 2,092 port inputs and outputs
(mostly the reference bus and the AXI read data), 1,009 the SRAM inputs and 1,082
functional paths. Of the scan links that needed them, 6,986 join flops under different
clock gates. Their early clock arrivals differ by less than 10 ps, but the hold check
takes the capture clock late and the launch clock early, and the 5% derates on the part of
the tree that the two ends do not share open 10 to 30 ps between them. Links between flops
on one leaf see none of it: 415 of 6,526 such links have a hold cell. The global placement
spread the request queue from x 79 to 255 um along the south half, and the fill engine
reached into the macro field. The last global route left 20 horizontal gcell edges one track
over the adjusted capacity, all at the pin edges of banks 11 and 12.

Outline
~~~~~~~

The die is 253.476 x 140.940 um (35,724.9 um2, 84.98% of release 2.2's, aspect 1.798):
4,694 sites by 522 rows of 0.054 x 0.270 um. The core keeps release 2.2's margin of 2.16
um for the rows' end caps and is 249.156 x 136.620 um, 4,614 sites by 506 rows
(34,039.7 um2). The flow's settings give these numbers, and the floorplan check holds the
placed die and rows to them. The synthesized cells with their scan twins (10,345 um2) and
the SRAMs (11,236 um2) take 63.4% of the core, which is the utilization the checks count
from. The routed layout may reach 8 points more (71.4%), and the placement density is
0.68. The specification's outline starts at 52%, which in this outline the locked die area
does not allow: at 52% the core alone would take 41,502 um2. The compact derivative starts
at 63.4% by the issue that asks for it, and the floorplan and utilization checks count from
that figure.

Macro field
~~~~~~~~~~~

The field keeps release 2.2's arrangement: two rows of eight SRAMs in four face-to-face
pairs, each pair's pins facing its vertical channel. A pair channel must hold, for each of
its two SRAMs, the 74 bank-side registers of the macro's inputs, the 60 held-word registers
behind its outputs and the hold cells of its inputs (63 a macro in release 2.2): 52.9 um2 a
macro, 105.8 um2 a channel. The flow sizes the channel for a scan flop and five BUFx2 an
input at half density, 107.9 um2 in 42 um of height plus the halos, which gives the same
9.18 um; the pairs stay 4.05 um apart. The 52.62 um of the core's height beside the two
rows is split evenly and each row is put on the row grid, so the south band is 17.28 um,
the middle channel between the rows 17.71 um (release 2.2: 21.46 um) and the north band
17.63 um; the field is 182.63 x 101.71 um.
Of the 66.6 um of width beside the field, 60% goes to the west band (40.0 um) and 40% to the
east band (26.6 um). The read cycle, from the SRAM's clock to the filter-input register in
the middle channel, is no longer than in release 2.2, because the middle channel is
narrower; its slack is read on every layout (``make report-sram-read``).

Units
~~~~~

The units keep release 2.2's places along the data flow: the ray generator, both CORDICs
and the magnitude scale in the west band, the address unit and the request queue east of
the field, the tile cache in the field and its channels with the filter inputs in the
middle channel, the fill engine and the AXI registers along the north edge, and the output
packer, the registers and the APB bridge along the south edge. The reference bus stages
are fenced in a column at each end of the core. The columns take 40% of their area in flops
(release 2.2: 50%): with 8% less height each column holds the same 512 flops, and the
repair cells that join them did not fit at 50%. ``flow/unit_intent.csv`` gives each unit's
zone in fractions of the core, and the area analysis reports each unit's box against it.
Global placement is timing driven and free inside the core; a unit outside its zone is
reported, not fenced.

A region for the request queue was weighed. The east band beside the bus column is 23.2 x
136.6 um (3,170 um2), and the queue's 5,849 flops alone take 2,132 um2, 3,135 um2 at the
placement density, so the band cannot hold the queue, and the queue reaches into the east
pairs and their channels. In the compact trial (run 041) the placer kept the queue together
from x 0.71 to 0.98 of the core, beside the address unit's output, so no region is set; the
zone in ``flow/unit_intent.csv`` is the east band with the east pairs. The queue's cells in
the east pair channels take room from the hold cells of those macros' inputs, so each
layout's channel densities (area analysis) and its SRAM read cycle (``make
report-sram-read``) are read. The trial placed the address unit west of the field, beside
the CORDICs that feed it, which the analysis reports against its zone.

Pins
~~~~

The pins stay on the same edges, on the same layers, in the same order.
``scripts/compact_pins.py`` makes ``flow/pins.tsv`` from release 2.2's pins: each pin's
centre is scaled with its edge (0.9215 north and south, 0.9223 east and west) and taken to
the next track of its layer that keeps it past the pin before it and two tracks past the
last pin on its layer. The depth and width of each pin stay.

==========  =====  ==========================  ===================  =================
Edge        Pins   Ports                       Layers               Pitch (2.2, 3.0)
==========  =====  ==========================  ===================  =================
West        512    ``ref_in``                  M6                   0.289, 0.267 um
East        512    ``ref_out``                 M6                   0.289, 0.267 um
North       326    ``axi_*``                   M5, M7               0.83, 0.77 um
South       187    ``out_*``, ``apb_*``,       M5, M7               1.45, 1.34 um
                   ``clk``, ``rst_n``,
                   ``scan_*``
==========  =====  ==========================  ===================  =================

The bus pins stand three M6 tracks (0.192 um) or more apart, and four or five in most
places, as in release 2.2. The bus's registers stand in
the 3.4 um columns behind the pins, about one flop a row, and the AXI read data's 256 bits keep release 2.2's places among the north pins.
``make check-pin-table`` regenerates the table from release 2.2's layout and holds the
committed one and the placed pins to it and to release 2.2's order; the same comparison runs
on the hand-off's pin order (``make check-release-views``).

Power grid
~~~~~~~~~~

The grid keeps release 2.2's layers, widths and pitches, with the M9 straps as the supply
pins. The block draws about the same power from an area 15% smaller, so the grid has 8% fewer
straps each way for the same current. Release 2.2 dropped 1.20% at 91.96 mW; the estimate for the
compact outline is 1.4%, against the 3% limit (the compact trial's sign-off power run
measured 1.43% at 89.3 mW, run 041).

Threshold plan, spare cells and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The threshold plan stays the grade's (flops and clock gates from RVT, synthesis maps each
path to the slowest flavour that meets it, clock tree in LVT; at most 28% SLVT). The 640
spare cells stay in 40 groups by module. The clock tree keeps its settings (BUFx12 on M5,
a skew bound of 30 ps), and each SRAM's clock gate still hangs one tree level above the
branch of its bank-side registers, beside the macro's clock pin. The smaller core needs
fewer tree buffers for the same sinks.

Scan order
~~~~~~~~~~

The 17 chains keep their count, ports and lengths (16 of 1,075 or 1,068 flops on
``core_clk``, one of 80 on ``apb_clk``): the stitch after global placement still cuts the
flops into strips by location. After the tree is built, ``flow/scan_order.tcl`` reorders
each chain by the tree. Its flops are grouped by the leaf that clocks them, and the leaves
are taken from the latest early arrival at FF to the earliest. Leaves within 5 ps of the
latest left are taken nearest first, and inside a leaf the flops follow the nearest
neighbour. A link then joins two flops on one leaf, whose derated skew is under 2 ps, or
runs from a later clock to an earlier one, which hold does not mind and which the 10 ns of
shift (and the 800 ps of the functional mode, where the scan input is also timed) easily
covers. Most of the gain comes from the grouping by leaf: between two leaves the 5% derates
on the branches that the ends do not share still open 10 to 30 ps, so a link between
leaves can need a hold cell in either direction (in run 041, 837 of the 1,296 links that
kept hold cells join different leaves). Repair buffers left on old links are removed. The scan shift simulation and the
floorplan check trace every chain on the final netlist.

Measures
~~~~~~~~

1. **Scan order by the tree (taken).** It removes the cause of most hold cells. In the
   compact trial (run 041) the scan links' hold cells fell from 7,503 with the order by
   location to 1,467, and all hold cells from 11,655 to 5,012. The links are longer (37.7 mm
   between the flops' centres), but the routed wire fell from 606 to 593 mm with the hold
   cells that went.

2. **A region for the request queue (not taken).** See Units: the placer keeps it together.

3. **Fewer clock buffers (not taken as a change of settings).** The smaller core alone took
   the tree from 1,454 to 1,037 buffers (242 um2) at the same settings and the same 30 ps
   skew bound, which keeps every port register inside the sign-off's window.

4. **Hold repair with fewer, longer delay cells (not taken).** Hold repair already takes the
   kit's HB delay cells, and after the scan order the hold cells are 342 um2, 1.0% of the
   core, so longer cells would save little and would move the repair's slack.

Budget
~~~~~~

=====================================  ==========  ============  =============================
Item                                   Release     Compact       Compact trial (run 041)
                                       2.2         plan          with the scan order
=====================================  ==========  ============  =============================
core                                   40,207      34,040        34,040
SRAMs and halos                        15,250      15,250        15,250
placed cells                           12,318      11,700        11,519
of which hold cells                    965         380           342
of which clock buffers                 339         250           242
utilization (cells and SRAMs)          58.6%       67.4%         66.8%
filler                                 12,273      6,800         6,971
density of the 12 regions              0.49-0.64   up to 0.72    0.58-0.71
global route overflow (tracks)         20          under 50      21 (18 on M6)
energy per sample                      86.3 pJ     86.3 pJ       83.8 pJ (trial without the
                                                                 scan order)
=====================================  ==========  ============  =============================

The plan's bound for the hold cells, checked on every layout by ``make hold-causes``, is
6,000 (about 410 um2, above the budget's 380 um2 to leave room for the noise of hold repair
between layouts). Power follows the cells: the SRAMs, the registers and the gates are release 2.2's,
the tree and the hold cells are smaller and the wires shorter, so the estimate is release
2.2's 86.3 pJ, with the 2% of the goal for the new layout unused.

Outcome
~~~~~~~

The compact layout closed at the first full sign-off (run 042): 71,157 placed cells in
11,519 um2 (66.8% with the SRAMs, within the 71.4% bound), 5,012 hold cells against the
plan's 380 um2 budget (342 um2) and 6,000 bound, 1,037 clock buffers, the regions at a
density of 0.58 to 0.71 and the pair channels at 0.49 to 0.75, 21 tracks of overflow
after global routing (18 on M6) and no router violation. Energy came out at 84.0 pJ a
sample, 2.3 pJ under release 2.2, and the static drop at 1.38%, against the estimate of
1.4%. Setup closed at +19.8 ps at SS and hold at +13.6 ps at FF, with the routed hold
margin, the uncertainties, the derates and the port budgets unchanged.

Wide-memory derivative (release 4.0)
------------------------------------

Release 4.0 builds the tile cache from eight of the kit's 256 x 128 SRAMs
(``fakeram_256x128``, 16.72 x 84.00 um), the one SRAM type that the SoC keeps for its tile
caches, in place of sixteen 256 x 64. It is a drop-in for release 3.0: the same outline,
pins and pin order, the same function, register map and ``ID``, at 1.25 GHz, and at most
85.7 pJ an output sample (release 3.0: 84.0 pJ). Every other target and margin of the
compact derivative stays, and every unit but the tile cache, the fill engine's write buffer
and the top's wiring between them is release 3.0's (``CORDIC_ITERATIONS`` = 12).

Banks
~~~~~

The specification gives the organization (interface specification, Tile cache and fills,
Banks). A cache word holds twelve samples, two source words, so a tile row is four words
and each bank holds eight words of every slot. The bank is 2 (y mod 4) + (w mod 2): banks
2q and 2q + 1 serve row phase q, and their macros form a pair. A window reads one word of
each row phase at nine of the twelve column alignments and two at the other three, so
eight reads at most, one in each bank. A fill beat writes two words, one in each bank of
its row phase, and the write buffer keeps release 3.0's four beats as two word lanes.

With a word of twelve samples and two lanes, a window of one word blocks half the banks
instead of a quarter. Had a lane waited for every read of its bank, as in release 3.0, the
RTL's first workload run would have given 0.8386 samples a cycle (release 3.0: 0.8525) and
the cycle model 0.8298, with the issue paused four times as often, and the bound on the
fabric's latency would have fallen below release 3.0's (design review W1). Three reads in
four, though, repeat the bank's held word and leave the macro idle, so a lane now writes in
any cycle whose read of its bank is served from the held word. The workload then gives
0.8764 on the testbench and 0.8795 in the cycle model, the issue pauses 8 times in 167,657
cycles, and the pause rule of the specification (8 cycles) is kept for the reads that need
the macro. The grant now depends on the address compare that finds a repeated read, which
lengthens the path from the issue register to the lanes' pointers and the bank-side
registers, so that path is read on every layout.

Macro field
~~~~~~~~~~~

The eight macros stand in one row of four face-to-face pairs across the middle of the
core, pair q holding banks 2q (west, mirrored) and 2q + 1 from west to east. Two rows of
84 um do not fit the core's 136.62 um. Neither macro of a pair is flipped north-south, so
the read data, on the lowest 37 um of the pin edge, face the south band, and the write
data (39 to 76 um) and the address and enables (the top 6 um) face the north band, where
the fill engine stands.

The pair channel holds, for each of its two macros, the bank-side registers of the 130
driven inputs (120 data bits, 8 address bits, ``ce`` and ``we``; the eight unused data bits
are tied), the 120 held-word registers and the hold cells of the inputs. From release 3.0's
area analysis (1,109 hold cells on 1,184 SRAM inputs), that is 250 flops (91.1 um2) and
about 120 hold cells (8.6 um2) a macro, 199 um2 a channel, against 107 um2 in 42 um of
height in release 3.0. The flow's rule (a scan flop and five BUFx2 an input at half
density) gives 201 um2 in 84 um, a channel of 8.80 um with the halos (release 3.0: 9.18
um), and the same density as release 3.0's channels. The pairs stay 4.05 um apart. The
word selects and the alignment of the pair's row phase, about 560 cells and 55 um2 a pair,
come on top where they stand in the channel: the average density is then about 0.63, and
up to 0.80 beside the read pins if the placer packs them all there (design review W4). The
placer may spread them into the south band below the channel, and the area analysis reads
the density of each channel on every layout.

=======================  ===================  ===================
Field                    Release 3.0          Release 4.0
=======================  ===================  ===================
SRAMs                    16, 16.72 x 42 um    8, 16.72 x 84 um
rows                     2                    1
pair channel             9.18 um              8.80 um
field                    182.63 x 101.71 um   181.12 x 84.00 um
west band, east band     40.0, 26.6 um        40.77, 27.27 um
south, middle, north     17.28, 17.71,        26.19, none,
band                     17.63 um             26.43 um
SRAMs and halos          15,250 um2           14,587 um2
=======================  ===================  ===================

The field starts 40.77 um from the core's west edge (60% of the width beside it, on the
site grid) and 26.19 um above its south edge (half of the 52.62 um beside the row, on
the row grid).

Filter inputs and the read cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The middle channel, which held the filter-input register in release 3.0, is gone. The
two-way word select and the twelve-way alignment of row phase q need only the two words of
pair q, so they can stand at the foot of that pair's channel, and only the 40 bits of the
row phase's four samples cross the south band to the four-way row select and the
filter-input register. The filter-input register and the bicubic filter stand in the south
band under the middle of the field, so the farthest pair is about 69 um away along x. The
highest read data pin stands 35.5 um above the macro's foot, so the longest wire is about
118 um. The placer places them by timing alone. The read cycle at SS is estimated from
release 3.0's path (run 044), whose five gates after the SRAM took 431 ps for about 90 um
of wire:

==================================  =========
Part                                ps at SS
==================================  =========
SRAM clock to output (derated)      240
word select (fresh or held)         75
twelve-way alignment (two levels)   155
wire, about 118 um                  71
four-way row select                 130
uncertainty                         27
derates on the clock paths          33
setup of the filter-input register  20
total                               751
==================================  =========

The estimate leaves about 50 ps of the 800 ps period (design review W2). ``make
report-sram-read`` reads the path on every layout. Should a layout miss it, a register after
the twelve-way alignment would take the bank latency to four cycles, which the limit
allows, for 160 flops and one more place of the output packer's sample buffer.

North-south wiring
~~~~~~~~~~~~~~~~~~

The row of macros blocks M1 to M4 over 84 um of the core's 136.62 um. Wires cross it north
to south in the four pair channels, in the gaps between the pairs, in the west and east
bands, and on M5 and M7 over the macros. The crossings are the two write lanes (240 bits
from the fill engine to the four channels, which enter the channels from the north), the
configuration of the fill engine (55 bits), ``filled_valid`` and ``hold_issue``, and the
issue's bank addresses, which reach the top of each channel. The sample path stays south
of the row. East-west, M2 and M4 have 52.6 um of the core's height beside the row, which
is release 3.0's total of its three bands, and the reference bus keeps M6 across the whole
die. The issue register drives the bank addresses at the top of each channel and the lanes'
grants, and its alignment selects reach the foot of the channels a cycle later, so one of
the two is a path of about 165 um wherever it stands (design review W7). Both are read on
every layout. The overflow expected after global routing is release 3.0's pattern: under 30 tracks,
most on M6 at the bus columns, a few on M2 and M4 at the channel mouths.

Power grid
~~~~~~~~~~

The grid keeps release 3.0's layers, widths and pitches. Each SRAM's M4 rails join the M5
straps that cross it, about three pairs of straps a macro. The static drop takes 6.68 mW a
macro at full rate, twice release 3.0's figure a macro on the same total of 53.44 mW, but
each strap now crosses one macro of 84 um instead of two stacked macros of 42 um, so a strap
carries the same current as in release 3.0 (design review W8). The estimate is release
3.0's 1.4%, against the 3% limit.

The rows of a pair channel are 4.75 um wide between the halos, and the M5 straps stand 5.4
um apart, so with release 3.0's offset the rows of one channel would get no strap of a
supply (design review W3). The pairs stand 46.29 um apart, 3.09 um off the straps' pitch, so
the flow takes the M5 offset that puts a VDD and a VSS strap over the rows of every
channel with the most room at both ends, on the track grid, and the floorplan check counts
the straps over each channel's rows.

Clock tree, scan and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree keeps release 3.0's settings (BUFx12 on M5, a skew bound of 30 ps), with eight
gated SRAM branches: each macro's clock gate, enabled by the bank's registered ``bank_ce``
and opened by ``test_enable``, hangs one tree level above the branch of its bank-side
registers, beside the macro's clock pin. The clock pin is at the top of the pin edge, so
the gate stands at the top of the channel. The scan chains keep their count and ports,
and their lengths follow the 122 registers fewer (design review W6). They are reordered by
the tree after it is built. The 640 spare cells stay in 40
groups by module, and the threshold plan stays release 3.0's (flops and clock gates RVT,
synthesis maps each path to the slowest flavour that meets it, the tree in LVT, at most 28%
SLVT).

Units
~~~~~

Only the tile cache's place follows from the field: its bank-side registers, held words,
word selects and alignment belong in the pair channels, and its filter-input register in
the south band. The placer is left free for every unit, as in release 3.0, where it put
each unit where its timing wants it. The zone of each unit in ``flow/unit_zones.csv`` is
written from the first placement of the new field as placed: the box of the central 95%
of its flops on each axis, widened by 0.05 of the core on each side. ``make
check-unit-zones`` reads every layout's placement and fails when a unit's flop box leaves
its zone, that is when a unit moves more than 0.05 of the core (12.5 um east-west, 6.8 um
north-south) beyond its first place. The reference bus stages keep their fenced columns.

Budget
~~~~~~

==================================  ============  ============  ====================================
Item                                Release 3.0   Plan          Basis
==================================  ============  ============  ====================================
synthesized cells                   58,583        58,531        synthesis of the new RTL
registers                           17,283        17,161        synthesis of the new RTL
placed cells                        71,157        71,000        hold and tree as in release 3.0
placed cells um2                    11,519        11,470        -52 um2 in synthesis
of which hold cells                 5,012         5,000         SRAM inputs 1,040, bound 6,000
of which clock buffers              1,037         1,000         fewer macro branches
utilization                         66.8%         66.7%         cells and SRAMs over the core
filler and decaps um2                6,971         7,700         smaller halos (14,587 um2)
pair channel density                0.49-0.75     0.50-0.75     same rule
global route overflow               21            under 30      M6 at the bus columns
static drop                         1.38%         1.6%          twice the current a macro
SRAM clock edges a sample           2.28          1.61          cycle model, workload
SRAM macro power                    8.76 mW       5.7 mW        clock edges a cycle, leakage halves
throughput, samples a cycle         0.8525        0.8764        testbench, workload
energy per sample                   84.0 pJ       80.0 pJ       at 0.8764 samples a cycle
==================================  ============  ============  ====================================

Release 3.0's workload clocked its sixteen macros 337,653 times in 173,794 cycles (run 044),
2.28 edges an output sample. A 128-bit word holds twice the samples, so a fill writes half
as many words (0.41 a sample against 0.83 in the cycle model), but a window's fresh reads
fall only from 1.47 to 1.19 a sample, since a window on the edge of two words still reads
both. The cycle model gives 1.61 accesses a sample, 1.41 a cycle at the new throughput
against 1.96. The macros' clock-pin energy and leakage are the 256 x 64's, so their 8.76 mW
(6.50 mW at the clock pins, 2.06 mW leakage) become about 4.7 and 1.0 mW. The SRAMs' fixed
term is 53.44 mW either way. The rest of release 3.0's 89.56 mW grows with the throughput
by about 0.4 mW, so the block draws about 87 mW, 80 pJ a sample.

Outcome
~~~~~~~

The field of the plan placed and routed at the first attempt once the scan order followed
inverters (run 046), and the record run signed it off (run 047): 71,256 placed cells in
11,442 um2 (67.1% with the SRAMs, within the 71.4% bound), setup +6.0 ps at SS and hold
+13.8 ps at FF, 78.9 pJ a sample (86.39 mW at 0.8764 samples a cycle) against the plan's
80 pJ, a static drop of 1.29% against 1.4%, and the SRAM read cycle at +88.3 ps on the flow's
extraction against the estimate's 50 ps. The pair channels came out at a density of 0.51
to 0.74 and the regions at 0.54 to 0.73.

Two figures missed the plan. The SRAM inputs took more hold cells than release 3.0's
because a macro hung one tree level above its branch was clocked with its input registers,
not before them; the gate is now driven two levels up through a buffer (run 046), and the
hold cells came to 5,670, within the bound of 6,000 but over the budget's 5,000, with 1,645
on the reference bus inputs, whose column is now clocked a little after the mean arrival.
The global route left 49 tracks of overflow (M4 19, M6 27, M2 3) against the plan's 30,
most of it in the north band over the field, where the write lanes fan out to the four
channels; the router finished without a violation. The core clock's skew at SS is 53.3 ps
(release 3.0: 61.5 ps), and the worst setup path is an AXI input whose flop is clocked
early at SS and whose hold at FF took three delay cells.

The first layouts were judged on the routed database, not at global route as this plan's
budget asks. Run 050 judged three of them again at global route (``make
judge-global-route``) beside their routed figures. The judgment there drops layout B, as
routing did, but it passes layout A, whose routed layout holds 6,192 hold cells, and fails
layout C, the released one, by 2.9 ps in the clock tree check: the repair on extracted
wires adds 790 to 1,200 hold cells after global route, and the estimated wires read the
SRAMs up to 26 ps earlier against their inputs at SS than the extraction does. A trial
judged at global route in this field therefore needs about 1,200 hold cells and 26 ps of
SRAM clock offset in hand, or goes on to the routed database, which the flow reaches about
30 s later.

1.333 GHz grade
---------------

Release 5.0 runs the wide-memory derivative's core clock at 750 ps (1.333 GHz) with release
4.0's function, register map, ``ID``, outline, pins and pin order, so that it takes release
4.0's place in the SoC floorplan. The port budgets stay in absolute time, because the wires
outside the block do not get faster, so every path, from a port or between registers,
loses the whole 50 ps. The
static drop is judged with 7.12 mW for each 256 x 128 SRAM, the 3 mW of a 64-bit SRAM at
full rate scaled to the new clock and to the 128-bit word, and the energy bound is the
wide-memory derivative's 85.7 pJ a sample. The figures of this section come from run 055
unless another run is named.

Release 4.0 at 750 ps
~~~~~~~~~~~~~~~~~~~~~

Release 4.0's routed layout, timed by the sign-off at 750 ps on its own extraction, misses
setup at SS by 44.0 ps on 214 of 35,456 endpoints (1.61 ns in all); hold and the other
corners pass. The router's timer on the sign-off's SS extraction splits the misses by the
start and end of each path:

==================================  =========  ==========  ===================================
Start and end                       Endpoints  Worst       What limits it
==================================  =========  ==========  ===================================
AXI R inputs to the fill engine     13         -37.6 ps    logic behind the pin, hold cells
AXI ``axi_arready`` to fill engine  3          -34.3 ps    the burst clock gate's enable
``out_ready`` to output packer      4          -32.3 ps    used-entry adder, beat clock gate
latitude CORDIC                     14         -28.2 ps    one iteration's add and compare
fill engine                         8          -22.9 ps    beat count to the write lanes
tile cache to bicubic filter        77         -22.5 ps    SRAM read data to the products
longitude CORDIC to magnitude       25         -22.5 ps    the scale's partial products
bicubic filter                      15         -19.8 ps    the vertical pass's adders
longitude CORDIC                    14         -15.8 ps    as the latitude CORDIC
address unit                        5          -10.5 ps    the row carry
configuration to output packer      3          -7.6 ps     pass size compare
configuration to fill engine        1          -3.5 ps     stride add
==================================  =========  ==========  ===================================

The router's timer reads the worst path 6.4 ps better than the sign-off (-37.6 against
-44.0 ps). Every group inside the block is within 29 ps of closing, which is what the
cycle's 50 ps less the derates' share on about 290 ps of insertion makes of release 4.0's
+21.9 to +27.7 ps. The port groups are 32 to 38 ps short and cannot be closed by repair:
each input passes logic and then hold delay cells, which take 110 to 180 ps at SS.

Synthesis at 750 ps
~~~~~~~~~~~~~~~~~~~

Release 4.0's RTL, synthesized for 750 ps and placed and routed by release 4.0's flow,
closes every path inside the block on the flow's extraction and misses only at the ports:

==============================  ==============  ==============
Figure                          Release 4.0     RTL at 750 ps
==============================  ==============  ==============
synthesized cells               58,765          59,237
synthesized area                20,064.4 um2    20,125.8 um2
placed cells (final)            71,256          71,926
design area (final)             22,837 um2      22,974 um2
SLVT share                      8.3%            12.5%
setup at SS, flow extraction    +2.0 ps (800)   -13.4 ps
worst inside path at SS         +21.9 ps (800)  -4.3 ps
hold at FF                      +14.3 ps        +13.8 ps
SRAM read cycle at SS           +38.3 ps (750)  +70.7 ps
==============================  ==============  ==============

Synthesis met the new clock with 0.8% more cells and 0.3% more area, and repair took the
SLVT share from 8.3% to 12.5% (the bound is 28%). The only misses are ``axi_arready`` into the
burst clock gate (-13.4 ps) and ``axi_rvalid`` into ``axi_rready`` (-5.1 ps), both port paths
through logic, and one magnitude-scale path at -4.3 ps. On release 4.0's layout the flow's extraction reads the
worst path 5.0 ps better than the sign-off (-39.0 against -44.0 ps), which the setup repair
margin of 5 ps covers, so the inside paths are given no RTL change: cell choice and
threshold close them.

Port budgets at 750 ps
~~~~~~~~~~~~~~~~~~~~~~

A port's budget inside the block is the cycle less the outside delay and the 27 ps of
uncertainty. The budget counts from the mean clock arrival with the late derate at SS and
the early derate at FF, while the register captures with the other one, so at SS a register
clocked at the mean loses about 29 ps (5% each way on 290 ps of insertion) and at FF an input
needs about 16 ps (5% each way on 160 ps) plus the 8 ps of hold uncertainty and the flop's
hold time, 27 ps in all, which the input buffer and the wire cover only in part:

===================  =======  ===========  ===============  =============================
Interface            Outside  Inside       After derates    Hold at FF, register at mean
===================  =======  ===========  ===============  =============================
AXI inputs           480 ps   243 ps       214 ps           about 15 ps: one or two cells
AXI outputs          480 ps   243 ps       214 ps           none (clock to output 37 ps)
``out_ready``        355 ps   368 ps       339 ps           about 15 ps: one or two cells
Output stream        355 ps   368 ps       339 ps           none
Reference bus in     400 ps   323 ps       294 ps           about 15 ps: one or two cells
Reference bus out    400 ps   323 ps       294 ps           none
APB                  4.0 ns   5.97 ns      5.94 ns          APB clock, no constraint
===================  =======  ===========  ===============  =============================

A hold delay cell that gives 15 ps at FF (HB1xp67 to HB4xp67, or BUFx2) takes 30 to 110 ps at
SS, and repair at FF does not know the setup budget of the path it delays, so an input whose
register is clocked at the mean pays up to half of its budget in hold cells. Release 4.0's
AXI R inputs carried three (175 ps at SS on ``axi_rdata[43]``). An input register clocked
before the mean needs less, but the repair's margin of 10 to 12 ps keeps about one delay cell
on each input within the sign-off's bound (Port register clocks), and the early clock moves
some hold onto the register's own fan-out. An output register clocked at the mean needs no
hold cell (its clock to the pin is about 53 ps at FF); at the window's early edge it would
miss by about 3 ps. Its setup at SS is about 214 ps less its clock-to-output and port buffer
(90 ps) and its own offset.

SRAM read cycle, energy and fabric latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM read cycle (SRAM clock to the filter-input registers) has +38.3 ps at SS on release
4.0's layout at 750 ps (+88.3 ps at 800), +70.7 ps on release 4.0's RTL synthesized for
750 ps, and +40.8 ps at bank 6 on the grade's first routed layout (run 057). The bank latency
stays at three cycles on every bank.

The energy of a sample changes little with the clock, because every dynamic term grows with
the frequency and the throughput in cycles does not change. Release 4.0's 86.39 mW at 800
ps becomes, at 750 ps:

=================================  ==========  ==========  =====================================
Part                               800 ps, mW  750 ps, mW  Basis
=================================  ==========  ==========  =====================================
SRAM fixed term                    53.44       56.96       the locked 7.12 mW a macro
SRAM macros (clock pins, leakage)  5.78        6.1         clock edges scale, leakage does not
clock network                      5.89        6.3         frequency, plus the port branches
registers                          11.76       12.8        frequency, plus the slices' 144 flops
gates                              9.51        10.3        frequency, plus the SLVT share
total                              86.39       92.5
energy per sample at 0.8764        78.9 pJ     79.2 pJ     bound 85.7 pJ
=================================  ==========  ==========  =====================================

The bound of 85.7 pJ allows 100.1 mW at 0.8764 samples a cycle, so about 7.6 mW of margin
remains for the slices' cycles and a lower rate.

The workload's fabric answers each read 96 core cycles after the request, 85.3 ns at the
889 ps of design review G4. The same time is 114 cycles at 750 ps. The cycle model of the
miss path gives 0.8795 samples a cycle at 96 cycles and 0.8345 at 114, and a project run of
the top-level bench on release 4.0's RTL with the fabric at 114 cycles (``make
bench-fabric-latency``) gives 0.8379 (0.8764 at 96). The specification's 0.8 therefore holds
at the same fabric time in nanoseconds.

Port registers
~~~~~~~~~~~~~~

Every input of the core clock goes into a register through at most one level of simple
logic (a gate or the select of a hold mux), and every output comes from a register through
the flop's inverted output and an inverter, ``axi_arvalid`` from release 5.1 through an
AND with ``rst_n`` as well (Release 5.1). No input reaches a clock gate's enable, an adder
or a count. The AXI R channel's slice is the fill engine's beat register, whose clock gate
is now enabled by the registered ``axi_rready``, and the AR channel and the output stream
each get a skid entry, so that the ready input only chooses the next valid flags and
whether the port registers hold:

===========================  ==========================================================  =====================================
Port                         Register                                                    Between pin and register
===========================  ==========================================================  =====================================
``axi_rvalid``               ``u_fill_engine.beat_valid``                                AND with the ``axi_rready`` register
``axi_rid``                  ``u_fill_engine.beat_id``                                   none
``axi_rdata``                ``u_fill_engine.beat_data`` (240 used bits)                 none
``axi_rresp``                ``u_fill_engine.beat_error``, ``beat_resp_low``             none
``axi_arready``              ``u_fill_engine.axi_arvalid``, ``address_skid_valid``,      next valid flags, hold-mux select
                             ``address_done``, ``port_addr``, ``axi_arid``               of the address and ID
``out_ready``                ``u_output_packer.out_valid``, ``skid_valid``,              next valid flags, hold-mux select
                             ``out_data``, ``u_config_regs.pass_end_seen``               of ``out_data``, AND for the pass end
``ref_in``                   ``u_ref_pipeline.stage_west``                               none
``axi_ar*`` outputs          ``u_fill_engine.axi_arvalid``, ``port_addr``, ``axi_arid``  none (AND with ``rst_n`` for
                                                                                         ``axi_arvalid`` from 5.1)
``axi_rready``               ``u_fill_engine.axi_rready``                                none
``out_valid``, ``out_data``  ``u_output_packer.out_valid``, ``out_data``                 none
``ref_out``                  ``u_ref_pipeline.stage_east``                               none
APB                          ``u_apb_bridge`` (APB clock)                                as release 4.0
===========================  ==========================================================  =====================================

The R channel adds no cycle, since the beat register was there in release 4.0, and only
``axi_error`` and ``axi_decode_error`` moved from a register of their own to gates of the beat
registers, so the STATUS bits still follow an error beat by two cycles. ``axi_rready`` counts
a beat as arriving in every cycle in which it is set, whether ``axi_rvalid`` is or not, so
that ``axi_rvalid`` stays off its path. The AR skid entry holds the burst that the address
registers hand over while ``axi_arvalid`` waits, and the port takes it before any newer one.
The output skid entry holds the beat that leaves the rows while ``out_valid`` waits, and adds
no cycle when the port is ready. The AR port stage adds one cycle to every miss: the first
``axi_arvalid`` of a fill comes 14 cycles after the request instead of 13 (design review
F4). The workload's rate on the locked bench is 0.8746 samples a cycle (release 4.0:
0.8764), and 0.8361 at 114 cycles of fabric latency (0.8379). ``axi_arready`` reaches the
39 hold-mux selects of the address port registers through a buffer tree and one AND2, not
one gate (F8); it has +14.8 ps at SS on the flow's extraction.

Port register clocks
~~~~~~~~~~~~~~~~~~~~

The tree gives each input port register its clock arrival by design. After the tree is
built, every leaf's input port registers (the first register of each timed path from a
core-clock input) move to buffers of their own, eight sinks each, driven from the net two
tree levels above their leaf, and a clock gate whose registers are input port registers is
hung one level up. The tree's estimate takes a branch back a level where it lands more than
42 ps before the mean at SS, and clocks a gate that lands more than 33 ps before it through
a BUFx2, half a level later (run 057). The clock tree check holds every port register to
its interface's window at SS, TT and FF:

=========================  ===================  ============================================
Registers                  Window (ps)          Why
=========================  ===================  ============================================
AXI R, AXI AR,             -37.5 to 0           before the mean for less hold at FF, within
``out_ready``, ``ref_in``                       the sign-off's 5% of the period
inputs
every output, scan ports,  -37.5 to +37.5       the sign-off's bound; an output needs no hold
reset                                           cell anywhere in it
=========================  ===================  ============================================

On the first routed layout of the grade (run 057) the input registers lie 3 to 36 ps
before the mean at SS (the reference bus column 16 to 33 ps, mean 22 ps) and 7 to 22 ps at
FF. The hold cells that the window leaves are about two a reference bus or AXI input (the
port buffer taken up to an HB cell and one delay cell): the need at FF is about 7 ps, and
the repair adds its margin of 10 to 12 ps. Removing them would take about 30 ps at FF, 55 ps
at SS, beyond the sign-off's bound. The AXI inputs close setup with them, but by little: the
ten worst setup paths at SS on the flow's extraction are ``axi_rdata`` into the beat
registers at +9.4 to +11.3 ps, where three delay cells cost up to 149 ps at SS (design review
F1). The early clock also moves hold onto the input registers' fan-out: the fill engine's
functional hold cells rose from 102 to 489 while its AXI input cells fell from 775 to 696
(F2). The plan's bound on hold cells stays at 6,000, and the layout has 5,530.

Layout
~~~~~~

The layout keeps the wide-memory field, the power grid, the spare cell groups, the scan
chains and the threshold plan of release 4.0: synthesis maps for the new clock, and setup
repair may take LVT and SLVT. Only the port register clocks are new. The unit zones of the
floorplan check are the grade's first main-line placement (run 057), since the configuration
registers and the APB bridge came out a little beyond release 4.0's. The sign-off's frozen
check holds the ports, pins and outline to release 4.0's routed layout, rebuilt from its
commit by ``make release-4-0-layout``.

Outcome
~~~~~~~

The grade's layout closed on the first routed trial with the new RTL, and its port register
clocks took three rounds (run 057). The first record run signed it off (run 058), but its
judgment at global route failed on one port branch, which the flow now sets half a level
later; the record run of that layout (run 059) and the release run (run 060) signed it off.

================================  ==============  ==============  ==================
Figure                            Release 4.0     Plan            Release 5.0
================================  ==============  ==============  ==================
setup at SS, sign-off             +6.0 ps         >= 0            +15.4 ps
hold at FF, sign-off              +13.8 ps        >= 0            +13.6 ps
worst setup path                  AXI into logic  port register   ``axi_rdata`` into
                                                                  its beat register
hold cells                        5,670           6,000 at most   5,585
port register offset at SS        27.8 ps         37.5 ps         31.8 ps
SLVT share                        8.3%            28% at most     9.9%
SRAM read cycle at SS             +88.3 ps        >= 0            +40.6 ps
throughput                        0.8764          0.8 at least    0.8746
energy per sample                 78.9 pJ         79.2 pJ         79.9 pJ
power on the workload             86.39 mW        92.5 mW         93.21 mW
static drop                       1.29%           3% at most      1.26%
================================  ==============  ==============  ==================

The energy came out 0.7 pJ over the plan's estimate, most of it in the gates (11.29 mW
against 10.3), where repair took 17.3% LVT and 9.9% SLVT against release 4.0's 12.8% and
8.3%, and in the rate, which the AR port stage lowered to 0.8746. The input port registers'
early clock left about two hold cells on each AXI and reference bus input, as the port
register clocks section derives, and moved 533 onto the fill engine's own paths.

Release 5.1
-----------

AXI4 has a master drive ARVALID low during reset, and ``rst_n`` is also the fabric's
ARESETn, whose assertion may come at any point of the cycle. Release 5.0's ``axi_arvalid``
is a fill engine register that clears through the two-flop reset synchronizer, so a burst
waiting on ``axi_arready`` stayed visible for three rising edges after ``rst_n`` fell, or
four. Release 5.1 gates the port with ``rst_n`` itself (an AND2 after the register), and
every register still takes the synchronized reset. No other output has a value that its
protocol fixes during reset: the read data ready, the output stream and the APB completer
have none.

The path from ``rst_n`` through the gate keeps the reset's bound of one core period, with
the fabric's 480 ps output budget, so that a fall of ``rst_n`` reaches the fabric within a
period, and so by the second edge after it. ``rst_n``'s input delay counts from the clock's
edge at the pin, since the path reaches no register; counted from the mean arrival, as
before, the bound would leave the path about -188 ps (run 062). The sign-off takes an input
that it times against a clock for setup as a clocked port that needs a budget and a hold
check, so the path is not given the core clock's port budgets. Its rise never reaches the
port, because the synchronized reset still holds the register clear at the release, which
the reset bench asserts (verification plan, Read address port in reset).

The layout is release 5.0's routed database with the gate added as a scripted stage
(``flow/reset_gate.tcl``). The AND2x4 stands beside the ``axi_arvalid`` output buffer, and
two BUFx6f, one beside the ``rst_n`` pin and one half way, drive its input from the port's
own net over the 137 um from the south edge. Every other cell stays locked, and the router
wires the five nets that changed. A flow of the new RTL from the start was tried first (run
062). It closed setup by the flow's extraction at +6.8 ps but clocked the ``axi_rready``
register 48.6 ps after the mean at SS and two scan chain heads 47.7 ps after it, beyond the
sign-off's 37.5 ps, because placement and the tree came out anew. The stage keeps release
5.0's placement, tree, port register clocks and timing, which the SoC has already closed
against, and the sign-off's frozen check holds every placed cell and the clock tree to
release 5.0's layout.
