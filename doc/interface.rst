Parnaiba-ERC interface specification
====================================

Parnaiba-ERC reprojects one plane of an equirectangular source frame onto one face of a
cube. You describe the source plane, the face and a rectangular region of the face in
registers, start a pass, and the block fetches source tiles over its AXI4 read master and
streams the bicubic-filtered output samples of the region on its output port. A 512-bit bus
of the encoder crosses the block through two register stages and has no relation to the
reprojection. This document gives everything that can be observed at the ports and in the
registers, to the bit, and it is the reference for the model in ``model/`` and for the
testbench.

Ports
-----

Every port is synchronous to ``clk`` unless the table says otherwise. Reset values hold
while the owning reset is asserted (see `Resets`_).

============================  =====  ==========  ======================================  ===========
Port                          Dir    Clock       Function                                Reset value
============================  =====  ==========  ======================================  ===========
``clk``                       in                 core clock, 1.333 GHz (750 ps)
``rst_n``                     in     async       core reset, active low
``apb_pclk``                  in                 APB clock, 100 MHz, asynchronous
``apb_presetn``               in     async       APB reset, active low
``apb_psel``                  in     apb_pclk    APB3 select
``apb_penable``               in     apb_pclk    APB3 enable
``apb_pwrite``                in     apb_pclk    1 for a write
``apb_paddr[11:0]``           in     apb_pclk    byte address; bits 1:0 are ignored
``apb_pwdata[31:0]``          in     apb_pclk    write data
``apb_prdata[31:0]``          out    apb_pclk    read data, valid while pready is 1
``apb_pready``                out    apb_pclk    transfer complete                       0
``apb_pslverr``               out    apb_pclk    error, valid while pready is 1          0
``axi_arvalid``               out    clk         read address valid, see `Resets`_       0
``axi_arready``               in     clk         read address ready
``axi_arid[4:0]``             out    clk         cache slot being filled
``axi_araddr[39:0]``          out    clk         byte address, 64-byte aligned
``axi_arlen[7:0]``            out    clk         constant 1 (two beats)
``axi_arsize[2:0]``           out    clk         constant 5 (32 bytes)
``axi_arburst[1:0]``          out    clk         constant 1 (INCR)
``axi_rvalid``                in     clk         read data valid
``axi_rready``                out    clk         read data ready                         0
``axi_rid[4:0]``              in     clk         read ID
``axi_rdata[255:0]``          in     clk         read data
``axi_rresp[1:0]``            in     clk         read response
``axi_rlast``                 in     clk         last beat; not used
``out_valid``                 out    clk         output beat valid                       0
``out_ready``                 in     clk         output beat accepted
``out_data[63:0]``            out    clk         six samples and markers
``ref_in[511:0]``             in     clk         reference bus in
``ref_out[511:0]``            out    clk         ``ref_in`` two clk cycles later         none
``scan_en``                   in                 scan shift enable, 0 in functional use
``scan_mode``                 in                 scan test mode, 0 in functional use
``scan_in[16:0]``             in                 scan chain inputs
``scan_out[16:0]``            out                scan chain outputs
============================  =====  ==========  ======================================  ===========

The top module has one parameter, ``CORDIC_ITERATIONS`` (12 to 16). Its value in the
delivered design is given in `Reprojection arithmetic`_ and every figure in this document
holds for that value.

Registers
---------

Registers are 32 bits wide, accessed over APB3 with ``apb_pready`` wait states. Fields not
listed read as 0 and ignore writes. An access to an address outside the map completes with
``apb_pslverr`` set and has no effect. Every completion with ``apb_pslverr`` set returns
``apb_prdata`` = 0, whatever its cause. Writes to a read-only register are ignored
and complete without error.

=======  ===============  ======  ============================================================
Offset   Name             Access  Fields
=======  ===============  ======  ============================================================
0x000    ``ID``           RO      31:0 constant: 0x4552_4302 from release 2.1,
                                  0x4552_4301 in releases 1.0 to 2.0
0x004    ``CONTROL``      WO      0 ``START``: write 1 to request a pass; reads as 0
0x008    ``STATUS``       RO/W1C  0 ``BUSY``, 1 ``PENDING``, 2 ``DONE`` (W1C),
                                  3 ``AXI_ERROR`` (W1C), 4 ``DECODE_ERROR`` (W1C, from
                                  release 2.1; reads 0 in releases 1.0 to 2.0),
                                  31:16 ``PASS_COUNT``
0x010    ``SRC_BASE_LO``  RW      31:6 source plane base address bits 31:6
0x014    ``SRC_BASE_HI``  RW      7:0 source plane base address bits 39:32
0x018    ``SRC_STRIDE``   RW      15:0 row stride in 64-byte units
0x01C    ``SRC_SIZE``     RW      7:0 ``WIDTH_TILES``, plane width in 48-sample units (1 to 160);
                                  24:16 ``HEIGHT_TILES``, plane height in 16-row units (1 to 256)
0x020    ``FACE``         RW      2:0 ``FACE_ID`` (0 to 5); 5:4 ``PLANE`` (0 Y, 1 Cb, 2 Cr);
                                  15:8 ``FACE_TILES``, face size in 16-sample units (1 to 128)
0x024    ``REGION``       RW      6:0 ``COL0``, first tile column; 14:8 ``ROW0``, first tile row;
                                  23:16 ``COLS``, tile columns (1 to 128);
                                  31:24 ``ROWS``, tile rows (1 to 128)
=======  ===============  ======  ============================================================

All registers reset to 0 with ``rst_n``, except ``ID``. Below, W = 48 x ``WIDTH_TILES``,
H = 16 x ``HEIGHT_TILES`` and N = 16 x ``FACE_TILES``.

The six descriptor registers (``SRC_BASE_LO`` to ``REGION``) are a staging set. A pass works
on its own copy, taken when it starts, so you can write the next pass's descriptors while a
pass runs.

Writing 1 to ``START`` checks the staging set. The write completes with ``apb_pslverr`` and
has no effect when any of these holds:

- ``PENDING`` is already 1;
- ``FACE_ID`` > 5, ``PLANE`` > 2, ``FACE_TILES`` = 0 or > 128;
- ``WIDTH_TILES`` = 0 or > 160, ``HEIGHT_TILES`` = 0 or > 256, ``SRC_STRIDE`` < ``WIDTH_TILES``;
- ``COLS`` = 0, ``ROWS`` = 0, ``COL0`` + ``COLS`` > ``FACE_TILES``, ``ROW0`` + ``ROWS`` > ``FACE_TILES``.

Otherwise, when no pass is running, the pass starts at once and ``BUSY`` rises. When a pass
is running, ``PENDING`` rises and the staging set is locked: a write to a descriptor register
then completes with ``apb_pslverr`` and has no effect. When the running pass ends, the pending
pass starts with the staging set as it stands, and ``PENDING`` falls.

A pass ends in the cycle in which its last output beat is accepted. ``DONE`` is then set,
``PASS_COUNT`` counts up by one (wrapping at 65,536) and ``BUSY`` falls unless a pending pass
starts. ``AXI_ERROR`` is set by every read beat with an error response, SLVERR or DECERR
(see `Fills`_). From release 2.1, ``DECODE_ERROR`` is set by every read beat whose response
is DECERR (``axi_rresp`` = 3), which tells a fill address that maps to no memory (a wrong
descriptor) from a fault in the memory. A DECERR beat sets both bits. A write of 1 to
``DONE``, ``AXI_ERROR`` or ``DECODE_ERROR`` clears that bit alone; when the same cycle also
sets it, the bit stays 1. The STATUS bits reach the register within two clk cycles of the
event.

Register accesses cross to the core clock. At the rated clocks a transfer takes at most six
``apb_pclk`` cycles from the setup phase to ``apb_pready``, both included, back-to-back
transfers too, and five after an idle cycle.

Source plane format
-------------------

A source plane is W x H samples of 10 bits in raster order. Sample (x, y), with
0 <= x < W and 0 <= y < H, lies in the 64-bit little-endian word at byte address

    BASE + 64 x ``SRC_STRIDE`` x y + 8 x (x div 6)     (modulo 2^40)

in bits 10 (x mod 6) + 9 to 10 (x mod 6). Bits 63:60 of each word are ignored. BASE is the
40-bit address formed by ``SRC_BASE_HI``, ``SRC_BASE_LO`` and six zero bits. Luma planes are
7680 x 3840 and 4:2:0 chroma planes 3840 x 1920, with faces of 1536 and 768 samples.

Output walk and beats
---------------------

A pass covers the face samples (i, j), column i and row j, of the tiles of 16 x 16 samples
in tile columns ``COL0`` to ``COL0 + COLS - 1`` and tile rows ``ROW0`` to
``ROW0 + ROWS - 1``. Tiles are walked in raster order (left to right, then down), and the
samples inside a tile in raster order too. Sample n of the walk (from 0) goes into beat
n div 6, in bits 10 (n mod 6) + 9 to 10 (n mod 6) of ``out_data``. A pass has
256 x ``COLS`` x ``ROWS`` samples. The unused lanes of a partial last beat are 0.

=============== ========================================================
``out_data``    Content
=============== ========================================================
59:0            six samples, the first of them in bits 9:0
60              1 in the last beat of the pass
61              1 in the first beat of the pass
63:62           ``PLANE`` of the pass
=============== ========================================================

``out_valid`` and ``out_data`` follow the usual valid/ready rules: once ``out_valid`` is 1 it
stays 1, with ``out_data`` unchanged, until ``out_ready`` is 1 at a rising edge of ``clk``.
The peak rate is one sample per cycle.

Reprojection arithmetic
-----------------------

All values are integers. ``>>`` is an arithmetic shift right (floor division by a power of
two) and ``mod`` gives a result in [0, m). No step saturates or overflows except where
stated. The delivered design has ``CORDIC_ITERATIONS`` = n = 12.

**Direction.** For output sample (i, j) of face ``FACE_ID``, let a = 2i + 1 - N,
b = 2j + 1 - N and c = N. The direction (x, y, z) is:

========  ======  ======  ======
Face      x       y       z
========  ======  ======  ======
0 (+X)    c       a       -b
1 (+Y)    -a      c       -b
2 (-X)    -c      -a      -b
3 (-Y)    a       -c      -b
4 (+Z)    b       a       c
5 (-Z)    -b      a       -c
========  ======  ======  ======

X = 32x, Y = 32y and Z = 32z enter the arithmetic below. Longitude is measured about z from
+x towards +y, and latitude from the xy plane towards +z.

**Vectoring.** V(p, q) gives a magnitude and an angle in units of 2^-22 turn. When p < 0, p
and q are negated and the angle starts at -2^21, else at 0. Then for k = 0 to n - 1:

- when q >= 0: p, q, angle = p + (q >> k), q - (p >> k), angle + A_k
- when q < 0:  p, q, angle = p - (q >> k), q + (p >> k), angle - A_k

with the right-hand sides formed from the old values. The magnitude is the final p, and
the angle is reduced modulo 2^22 into [-2^21, 2^21). The constants A_k are:

=====  =======  =====  ======  =====  =====  =====  =====
k      A_k      k      A_k     k      A_k    k      A_k
=====  =======  =====  ======  =====  =====  =====  =====
0      524288   4      41667   8      2608   12     163
1      309505   5      20854   9      1304   13     81
2      163534   6      10430   10     652    14     41
3      83012    7      5215    11     326    15     20
=====  =======  =====  ======  =====  =====  =====  =====

**Angles.** (m, lon) = V(X, Y). The magnitude is corrected to r = (m x 39797 + 2^15) >> 16.
(m2, lat) = V(r, Z), and lat is then clamped to [-2^20, 2^20].

**Source position.** In units of 1/64 sample:

- sx = (((lon + 2^21) x W) >> 16) - 32
- sy = (((2^20 - lat) x H) >> 15) - 32

The integer parts are xi = sx >> 6 and yi = sy >> 6, and the fractions fx = sx mod 64 and
fy = sy mod 64. The window has columns c_l = (xi - 1 + l) mod W and rows
r_k = min(max(yi - 1 + k, 0), H - 1) for l, k = 0 to 3, so longitude wraps around the seam
and rows beyond the poles repeat the edge row. p[k][l] is the source sample at
(c_l, r_k).

**Weights.** For a fraction f (0 to 63):

- w0 = (-f^3 + 128 f^2 - 4096 f + 1024) >> 11
- w2 = (-3 f^3 + 256 f^2 + 4096 f + 1024) >> 11
- w3 = (f^3 - 64 f^2 + 1024) >> 11
- w1 = 256 - w0 - w2 - w3

These are the Catmull-Rom (a = -0.5) weights in units of 1/256. The weights wx come from
fx and wy from fy.

**Filter.** For each row k, h_k = (sum over l of wx_l p[k][l] + 128) >> 8. The sample is
v = (sum over k of wy_k h_k + 128) >> 8, clamped to [0, 1023].

**Accuracy.** The model compares sx / 64 and sy / 64 with the ideal projection of the
sample centre in double precision. At n = 12, over the six luma faces, the position is
within 0.9 samples of the ideal direction, with an RMS error of 0.35 samples in x and in y.
Each further iteration halves the error roughly, to 0.32 samples at n = 14. Next to the
poles, where all longitudes meet, the longitude alone can be off by several samples while
the direction stays within these bounds. The model's accuracy record gives every n from 12
to 16.

Tile cache and fills
--------------------

A source tile is 48 columns by 16 rows: tile (tc, tr) holds columns 48 tc to 48 tc + 47
and rows 16 tr to 16 tr + 15. The cache holds 32 tiles, one in each slot. The window of
an output sample touches one, two or four tiles, and a pass reads every tile that its
windows touch at least once. A tile that is in the cache, or being filled, is not fetched
again, and every window that needs a tile being filled waits for that fill. All slots are
emptied when a pass starts, so no data is carried from one pass to the next. Each keeps its
last use, and only ``rst_n`` resets that order, after which slots are taken from slot 0
upwards.

A slot is reused only when no window that has been looked up still needs its tile. Among
the free slots, the one whose last use is oldest is taken, and of slots last used by the
same window, the lower-numbered one. The missing tiles of one window take slots in the order
top-left, top-right, bottom-left, bottom-right, each the oldest free slot at its turn. The
choice changes only the timing, never the output. The lookup of a window, the slots that it pins and the slots that it allocates take effect
before the next window is looked up, so a window that hits a slot can never see it
reallocated before it reads it.

Banks (release 4.0)
~~~~~~~~~~~~~~~~~~~

From release 4.0 the cache is eight banks of 256 words of 128 bits (the kit's 256 x 128
SRAM); releases up to 3.0 use sixteen banks of 256 x 64, and the capacity, the windows'
timing rules and everything seen at the ports are the same. The organization is not
visible at the ports. It is given here because the tile cache's own testbench, the cycle
model in ``model/`` and the bank-conflict check read it.

A cache word is twelve samples: the two 64-bit source words of one half of a fill beat.
Word w of a tile row, w = 0 to 3, holds tile columns 12 w to 12 w + 11. Its bits 63:0 are
source word 2 w and its bits 127:64 source word 2 w + 1, each as in the source plane
format, with bits 63:60 and 127:124 written as zero. Sample (x, y) of the tile in slot s,
with word w = (x mod 48) div 12 and lane l = (x mod 48) mod 12, lies

- in bank 2 (y mod 4) + (w mod 2), from the row phase y mod 4 and the word phase w mod 2,
- at address 8 s + 2 ((y mod 16) div 4) + (w div 2),
- in bits 64 (l div 6) + 10 (l mod 6) + 9 to 64 (l div 6) + 10 (l mod 6) of the word.

Each bank holds 8 words of each of the 32 slots, 256 in all. Because W is a multiple of 48,
the word phase of a tile word is also the parity of its word index in the whole source row,
x div 12.

**Every window reads each bank at most once.** A window reads columns x0 to x0 + 3 (taken
modulo W) of rows y0 to y0 + 3, with rows outside the plane clamped to its first or last
row. Its columns lie in one word when x0 mod 12 <= 8 and in two consecutive words of the
source row otherwise (alignments 9, 10 and 11 of the twelve). Two consecutive words have
different word phases: inside a tile they are w and w + 1; across a tile edge they are
word 3 of one tile and word 0 of the next; across the longitude seam they are the last
word of the row, whose index W / 12 - 1 is odd since W / 12 is a multiple of 4, and word 0.
The four rows of a window away from the poles are consecutive and so have four different
row phases. A window at a pole has its clamped rows equal to the edge row, whose row phase
is that row's: the distinct rows are still consecutive, so they have different row phases,
and a clamped row is read once and repeated in the alignment stage. A window therefore
reads at most eight (bank, address) pairs, and no two in one bank. ``make bank-conflicts``
checks this on every window position of a luma and a chroma plane (every column alignment
of the twelve, every row phase, every tile edge, the seam and both poles) and fails on a
mapping that would put two reads in one bank; the tile cache's testbench checks that the
RTL reads each bank once at every alignment.

**Fills.** A 256-bit beat is half a tile row, source words 0 to 3 of it, and so two cache
words: h = 0 or 1 for the first or second beat of the burst, words 2 h (source words 0 and
1 of the beat) and 2 h + 1 (source words 2 and 3). They go to banks 2 (y mod 4) and
2 (y mod 4) + 1, both at address 8 s + 2 ((y mod 16) div 4) + h. The write buffer holds
four beats as two word lanes, one for each word phase, each writing its oldest word in a
cycle in which its bank's macro is free. A window reads one or both word phases in up to
four row phases, but most of its reads repeat the word that the bank read last and are
served from the bank's held word (below), which leaves the macro free. A lane's word
therefore waits only for a read that needs the macro itself. The rule of the contention
table below is kept for those reads: the read goes first, and when the oldest waiting word
has waited 8 cycles the read issue pauses for one cycle, in which every bank is free. A
write to a bank ends the use of its held word, so the bank's next read takes the macro. A
slot counts as filled when the last word of its last beat is written.

**Bank latency.** Every bank answers in three cycles, one under the limit of four: the issue
register (cycle 0), the bank-side address, write data and enables (1), the SRAM (2), and the
filter-input register after bank select and twelve-way alignment (3). The cycles from 0 to 3
never stall; back-pressure stops the issue before cycle 0. Each bank keeps the 120 sample
bits of its last read word, and a read that repeats it with no write to the bank between
them is served from that word without clocking the macro.

Fills
~~~~~

A fill reads tile (tc, tr) into slot s with 16 bursts, one for each row y = 16 tr + rho,
rho = 0 to 15, issued in that order:

- ``axi_araddr`` = BASE + 64 x ``SRC_STRIDE`` x y + 64 tc (modulo 2^40)
- ``axi_arid`` = s, ``axi_arlen`` = 1, ``axi_arsize`` = 5, ``axi_arburst`` = 1

The first beat of a burst carries words 0 to 3 of the tile row (samples 0 to 23) and the
second words 4 to 7. Word w of a beat is ``axi_rdata[64w+63:64w]``. From release 4.0 a beat is
written into the cache as two 128-bit words (see Banks). Bursts of one ID return
in order, and bursts of different IDs may return in any order, with their beats
interleaved, as AXI4 allows. Fills of different slots may overlap and complete in any order.
Fills are requested in the order in which their slots are allocated, and the 16 bursts of
one fill go before any burst of the next.
``axi_arvalid`` stays 1 with its address unchanged until ``axi_arready`` is 1.

A beat whose ``axi_rresp[1]`` is 1 (SLVERR or DECERR) writes zeros in place of its four
words and sets ``AXI_ERROR``; a DECERR beat (``axi_rresp`` = 3) also sets ``DECODE_ERROR``
from release 2.1. It still counts toward the fill, and the pass goes on with the
zeros as source samples. The other beat of the same burst is written as it arrives, with its
own response deciding. ``axi_rlast`` is not used.

Contention
~~~~~~~~~~

=======================================  ============================================================
Requests that meet                       Outcome
=======================================  ============================================================
fill write and window read on one bank   the read goes first; the write waits. When the oldest
                                         waiting write has waited 8 cycles, the read issue pauses
                                         for one cycle. From release 4.0 a read served from the
                                         bank's held word does not make the write wait. Output
                                         data does not depend on the order.
two windows that miss on one tile        one fill; the second window waits for it
a refill of a slot and a queued window   not possible: see the reuse rule above
that reads its old tile
register write during a pass             goes to the staging set; the running pass is unchanged
``START`` during a pass                  queues one pass (``PENDING``); a second ``START`` fails
read of ``STATUS`` during a pass         allowed at any time
=======================================  ============================================================

Resets
------

Each reset is asynchronous at its port and is synchronized to its own clock on both edges
by two flip-flops, so it takes effect at the third rising edge of that clock after it falls,
or the fourth, and ends likewise after it rises. ``axi_arvalid`` alone follows ``rst_n``
itself. ``scan_mode`` bypasses both synchronizers. The table gives the effect of each reset
asserted alone, and of both together.

====================  ======================================================================
Reset                 Effect
====================  ======================================================================
``rst_n``             ``axi_arvalid`` is 0 while ``rst_n`` is low. It falls with ``rst_n``,
                      without a clock edge and within the AXI output budget, so the fabric
                      sees it at 0 from the second rising edge after the fall at the latest.
                      The running pass and any pending pass are abandoned. The tags, the
                      request queue, the write buffer, the AXI master and the output stage are
                      cleared, and ``out_valid`` and ``axi_rready`` fall. All registers except
                      ``ID`` return to 0. The reference bus keeps running. The APB port keeps
                      answering: an access that the core has not performed when it sees the
                      reset completes with ``apb_pslverr`` and has no effect.
``apb_presetn``       The APB port returns to idle with ``apb_pready`` 0. A transfer in flight is
                      abandoned, though the core may still perform it. The running pass goes on.
                      An access may start in the first ``apb_pclk`` cycle after ``apb_presetn``
                      rises. It waits with ``apb_pready`` 0 until the synchronizer lets go and
                      then completes normally, in at most seven cycles.
both                  Both of the above. The reference bus keeps running.
====================  ======================================================================

``rst_n`` is also the ARESETn of the AXI fabric, so reads that are outstanding when it falls
are dropped by the fabric and never return.

Minimum lengths, with both clocks running: ``rst_n`` low for at least 40 ns (four
``apb_pclk`` cycles), and ``apb_presetn`` low for at least 40 ns. A shorter ``rst_n`` can let
an APB access that was waiting at the reset take effect after it. It can also raise
``axi_arvalid`` again between clock edges, or drop it for less than a cycle without
resetting the block, and the fabric may then take a read that the block drops.

Transfers in flight at a reset:

- An output beat can still be accepted at the first three rising edges after ``rst_n``
  falls, or four. After that ``out_valid`` is 0.
- An APB access in flight when ``rst_n`` falls completes either normally, when the core
  performed it before its reset (a read then returns the value read, which the reset does not
  clear), or with ``apb_pslverr`` and no lasting effect. It never stalls.
- An APB access that starts while ``rst_n`` is low, or fewer than five ``apb_pclk`` cycles
  after it rises, may complete with ``apb_pslverr``; one that starts later completes
  normally.
- An output beat or an AXI transfer in the first cycle after the reset ends follows the
  normal rules: ``axi_rready`` stays 0 until the block requests a read, and ``out_valid``
  until a pass starts.

Scan
----

With ``scan_mode`` at 1 and ``scan_en`` at 1, the flip-flops form 16 chains on ``clk``
(``scan_in[15:0]`` to ``scan_out[15:0]``) and one on ``apb_pclk`` (``scan_in[16]`` to
``scan_out[16]``). Synchronizer flip-flops are not on a chain. ``scan_en`` opens every clock
gate, the tile cache's SRAMs' too, so the SRAMs are written during a shift. In functional use
both inputs must be 0.

After a shift, the flip-flops hold the shifted data and the tile cache's SRAMs and held words
are undefined, so a pass may be running and the register interface may be stalled. Before
functional use you must assert both ``rst_n`` and ``apb_presetn`` for at least 40 ns with
both clocks running, after ``scan_en`` falls (``scan_mode`` may still be 1), then release
them and wait five ``apb_pclk`` cycles before the first register access. Either reset alone
is not enough. From the start of the shift until the resets are asserted the block may
request reads and drive ``out_valid``, so keep its read port away from the fabric
(``axi_arready`` and ``axi_rvalid`` at 0) and ignore its outputs in that time.
