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
3      filter-input register, after bank select and   central channel
       six-way alignment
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
the macro tree and hung on the register tree of their pair, so that each SRAM is clocked with
the bank-side registers that feed it. ``apb_clk`` (port ``apb_pclk``, 10 ns) clocks only the
APB half of the bridge.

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
