Verification plan
=================

The top-level testbench drives Parnaiba-ERC at its ports, as the SoC would, and compares
every output beat with the vectors that the reference model writes, and the slot and tile
of every fill with the fills that the model works out. It is written from the interface
specification and from this plan, not from the RTL. The tile cache has a testbench of its
own for the bank latency.

Source memory
-------------

The testbench's AXI fabric serves every read address from one fixed pattern, so that the
model and the testbench need no shared image file. The 64-bit word at byte address A
(a multiple of 8) holds in lane l (0 to 5) the sample

    hash32((8 x (A >> 3) + l) mod 2^32) mod 1024

and in bits 63:60 the value hash32((8 x (A >> 3) + 6) mod 2^32) mod 16. hash32 is the
usual 32-bit integer finalizer:

.. code-block:: text

   x = x ^ (x >> 16);  x = (x * 0x7feb352d) mod 2^32
   x = x ^ (x >> 15);  x = (x * 0x846ca68b) mod 2^32
   x = x ^ (x >> 16)

Error responses
---------------

In the runs that inject errors, the fabric answers a beat with an error response by a rule
on its address, so that the model knows which beats carry zeros. For the beat b (0 or 1) of
a burst at address A, let e = (A >> 6) + b. The response is SLVERR (2) when e mod 53 = 7,
DECERR (3) when e mod 59 = 11, and OKAY otherwise. The rule gives errors on first beats
alone, on second beats alone and on both beats of some bursts.

Fabric timing
-------------

In the workload run the fabric returns the first beat of a burst 96 cycles after the
address is accepted and then one beat a cycle, in request order, with up to 32 reads
outstanding and ``axi_arready`` held at 1 otherwise. Other runs draw the latency, the gaps
between beats, the order of bursts of different IDs (with interleaved beats) and
``axi_arready`` at random from the run's seed.

Vector files
------------

``model/make_vectors.py`` writes one file for each run into ``tests/cases``, named after
the run, in ``$readmemh`` format with 64-bit words and ``//`` comments:

=========================  ===========================================================
Word                       Content
=========================  ===========================================================
0                          number of passes P
then for each pass         ``SRC_BASE_LO``, ``SRC_BASE_HI``, ``SRC_STRIDE``,
                           ``SRC_SIZE``, ``FACE``, ``REGION`` (six register values),
                           a flags word (bit 0: the fabric injects errors), the number
                           of beats B, then B expected ``out_data`` words
=========================  ===========================================================

The testbench programs the six registers of each pass and writes ``START``, and it
compares the stream of beats, pass after pass, with the file.

Next to it the model writes ``tests/cases/RUN_fills.hex``, the fills of the same passes run
in order after a core reset, in the same format:

=========================  ===========================================================
Word                       Content
=========================  ===========================================================
0                          number of passes P
then for each pass         number of fills F, ``SRC_STRIDE``, then F fill words
fill word                  bits 60:56 the slot, bits 55:48 the tile column, bits 47:40
                           the tile row, bits 39:0 the address of the first burst
=========================  ===========================================================

The slot of each fill is the one that the rules of the interface specification, Tile cache
and fills, give at the miss.

Runs
----

=================  ======================================================================
Run                What it does
=================  ======================================================================
workload           Fixed tile rows of an instance's three faces (two side faces and the
                   polar face), luma and chroma, with the fabric timing above and
                   ``out_ready`` held at 1. Prints ``FIGURE samples_per_cycle``: the output
                   samples divided by the cycles from the first address to the last beat.
random             Random regions, random AXI latency, ID reordering and interleaving,
                   random ``out_ready`` and ``axi_arready``.
seam               Regions across the seam of the source (longitude wrap).
pole               The polar face through the pole, with ``out_ready`` held low for long
                   stretches so that the request queue fills.
chroma             Cb and Cr passes on a 768-sample face of a 3840 x 1920 plane.
axi_error          Error responses by the rule above; every beat is compared and
                   ``AXI_ERROR`` is checked.
apb                Every register: reset values, read and write, unmapped addresses,
                   ``START`` checks, ``PENDING``, the staging lock and W1C bits.
reset_core         ``rst_n`` alone in mid-traffic at its minimum length, in each cycle
                   of a register access and of two back-to-back reads of ``ID``, and an
                   access in the first cycle after it.
reset_apb          ``apb_presetn`` alone in mid-traffic at its minimum length, in each
                   cycle of a register access; the pass goes on unchanged.
reset_both         Both resets together at their minimum length from a random start
                   state.
lru                250 passes of one tile each, picked by the model so that the slots
                   meet in many orders of last use (see below), with ``out_ready``
                   held at 1.
=================  ======================================================================

Release 2.1 added two runs, and the bench checks ``DECODE_ERROR`` on every STATUS read of
every run and the ``ID`` value 0x4552_4302:

==================  ======================================================================
Run                 What it does
==================  ======================================================================
decode_error        The ``ID`` read; SLVERR beats alone in mid-traffic, with bit 4 held at
                    0; error beats held back and released one at a time as SLVERR or
                    DECERR, with bits 3 and 4 cleared each alone; a set and a clear of
                    bit 4 in the same cycle; the rest of both passes with SLVERR and DECERR
                    mixed, on the vectors of axi_error.
decode_error_reset  A DECERR beat on every beat of the first fill after the power-on
                    reset, after ``rst_n`` alone and after both resets, with bit 4 read 0
                    after ``rst_n`` and kept through ``apb_presetn`` alone.
==================  ======================================================================

The sign-off command takes at most 12 runs, so ``design.json`` lists these two in place of
axi_error and of random with seed 2; ``make bench`` runs all 14, the slot_pairs run (see
`Slot pairs`_) and the tile cache bench.

Every run also checks that ``ref_out`` equals ``ref_in`` two cycles earlier in every cycle,
through every reset, and ends with ``BENCH PASS`` or ``BENCH FAIL``. A watchdog ends a run
that stops making progress.

Every APB completion with ``apb_pslverr`` must return ``apb_prdata`` = 0, and the read data
is compared with ``!==``, so an unknown value fails in a four-state simulation. In the
back-to-back reads of the reset_core run, the second read starts its setup phase in the
cycle after the first completes. When the core performed the first read just before its
reset, the second read meets the reset while the acknowledge of the first is still crossing
to the APB clock, and its error completion must not show the ``ID`` value that the core
still holds. The run prints how many of the twelve second reads ended that way.

Slot of every fill
------------------

``tb/fill_slot_checker.sv`` takes the first burst of each fill at the AXI port, by an ID
that has no fill under way, and compares ``axi_arid`` and ``axi_araddr`` with the next
fill of the run's fills file. At the last beat of each pass it checks that every fill of
the pass has started, and a fill beyond the end of the file fails too. A core reset takes
it back to the first fill of the file, because the passes then start again from pass 0.
The run prints the number of fills checked, and a run that completes a pass without
checking any fill fails.

The expected slot does not depend on the fabric's timing. A slot is free once every window
that used it has read it, and windows read their tiles in the order of their lookups, so
the free slots are always the ones used longest ago. The oldest free slot is then the
oldest slot of all, and the slot that each miss takes follows from the order of the
windows alone.

The check is kept at the ports instead of being bound to the address unit's lookup. The
sign-off command rejects a testbench that reaches inside the design, and its mutation and
gate-level checks run the testbench on flattened netlists, in which no unit's signals
remain.

A fault in the comparison of two slots in the least recently used choice shows only at a
miss where those two are the oldest and the next oldest slot. The model counts these
ordered pairs. For the lru run it draws, for each pass, 48 random one-tile regions from
the luma and chroma frames and keeps the one that adds the most pairs not yet met, in the
other runs or earlier in this run, for its cost in samples and fills (a fill costs about
as much as 40 samples). The draw has a fixed seed, so ``make vectors-check`` sees the same
file. With the lru run, the locked runs meet 912 of the 992 ordered pairs.

Slot pairs
----------

The count of 912 takes every miss. Only the first 31 misses of a pass compare the oldest and
the next oldest slot whatever the timing: a pass starts with every slot free, and only its own
windows pin and fill slots. At a later miss the next oldest slot can still be held by a window
that has not read it, and the two slots are then not compared. ``model/slot_pairs.py`` counts
both ways, from each run's vector file and after checking its fills file against the model.
Counted strictly, the locked runs meet 718 pairs.

The slot_pairs run closes the gap. ``model/make_bench_cases.py`` writes its case,
``tb/cases/slot_pairs.hex`` and ``tb/cases/slot_pairs_fills.hex``, with a fixed seed, and
``make bench-cases-check`` compares the files with the model. Its passes take one output tile
of a small face (1 to 8 face tiles) on a plane of 8 to 64 tile columns and one to three tile
rows. Around the pole of faces 4 and 5 the tile columns are wedges of longitude, so the walk
meets and leaves them in orders that the plane and the region change. A pass meets the pairs
of neighbours at the front of the order of last use that it starts with, and it leaves the
slots it used at the back in a new order. Each pass is the best of 200 random candidates by
the pairs not yet met, now and at the front of the order it leaves (at half weight), for its
cost in samples, fills and programming. The locked bench runs the case as its lru test with
seed 8, so ``out_ready`` is held at 1.

==================  ======  =====  ==============  ==================
Runs                Passes  Fills  Pairs met at    Pairs met with both
                                   any miss        slots free
==================  ======  =====  ==============  ==================
locked cases (11)   278     4090   912             718
slot_pairs          171     2470   992             992
==================  ======  =====  ==============  ==================

At 750 ps the slot_pairs run takes about 7 s and 156 us of simulated time, against the bench's
time limit of 400 us.

``make slot-pairs`` prints each run's figures and fails unless all 992 pairs meet with both
slots free, listing the others. ``make slot-pairs-broken`` runs the count on the locked cases
alone, which fails with 274 pairs never met. ``make bench-slot-pairs-broken`` makes slot 16
never count as older than slot 9 in the address unit's choice, a pair that no locked run
meets. All 14 locked runs pass that design, and the slot_pairs run fails at pass 67, whose
first miss takes both slots and puts the fill on ID 25 instead of 16.

STATUS bits and PASS_COUNT
--------------------------

A write of 1 to ``DONE`` or ``AXI_ERROR`` in the cycle in which a pass end or an error beat sets
the bit must leave it set. At the ports that cycle is not known, because the write crosses to
the core clock and the specification gives the set only within two cycles of its event.
``tb/status_tb.sv`` therefore sets each event against two accesses that the bridge performs
in the same core cycle, a read of STATUS and a write of 1 to the bit. A read shows an event
exactly when a write in its place removes it, so at each offset of the event exactly one of
the two must show it, the read or the bit that the write left. The first offset that no read
shows is the one at which set and clear meet.

The bench keeps the last beat of a pass back with ``out_ready`` (done run) or a SLVERR beat in
the locked fabric model (axi_error run), starts the access, and lets the event go 0 to 23
cycles after ``apb_psel`` rises. The offset counts from the first clk edge after the
``apb_pclk`` edge that takes the setup phase, and the APB clock has a fixed 10 ns period, so
equal offsets meet the crossing alike. The sweep adds trials until each kind has two at the
boundary and its neighbours. A run fails when an offset shows the event twice or not at all,
when trials at one offset disagree, or when no trial meets the clear. Each read of the done
run must also show ``PASS_COUNT`` counted up exactly when it shows ``DONE``. The cases are
``tb/cases/status.hex``: a pass of one fill, and one whose fill has a SLVERR beat on every row
(``SRC_STRIDE`` 53).

``tb/config_regs_tb.sv`` checks the same rule at the ports of ``config_regs``, where every
cycle is seen, and needs no assumption about the bridge. For each of the three W1C bits it
measures the cycles from the event input to the first read that shows it, which must be at
most two, and writes 1 in each cycle from two before the set lands to one after. It then runs
65,539 passes, each started by a write to ``START`` and ended by ``pass_end``, and reads
``PASS_COUNT`` every 4,096 passes and after each pass from 65,533 on.

The pass_count run of ``tb/status_tb.sv`` takes ``PASS_COUNT`` through its wrap at the ports:
65,540 passes of one fill with the next always queued, STATUS read every 4,096 passes, and
the last eight passes one at a time with STATUS read after each. Run ``make status-bench``
for the done, axi_error and unit runs (3 s), and ``make status-pass-count`` for the pass_count
run, which neither ``make bench`` nor CI runs.

==========  ======  ===========================================  ==========
Run         Trials  Result                                       Time
==========  ======  ===========================================  ==========
done        55      reads show the pass end up to offset 0,      1.4 s
                    clears keep it from offset 1; 2 trials of
                    each kind at offset 1
axi_error   54      reads show the beat up to offset -1, clears  0.6 s
                    keep it from offset 0; 2 trials of each
                    kind at offset 0
unit                each bit set 2 cycles after its event and    0.6 s
                    kept by a write in the cycle of the set;
                    ``PASS_COUNT`` 0xffff, 0x0000, 0x0001 after
                    65,535 to 65,537 passes
pass_count          ``PASS_COUNT`` 0xffff, 0x0000 after 65,535   17 min
                    and 65,536 passes; 17.3 ms simulated
==========  ======  ===========================================  ==========

================================  ==========================================  ==========================
Target                            Change in ``config_regs.sv``                Failing check
================================  ==========================================  ==========================
``status-clear-wins-broken``      a write of 1 wins over a set of ``DONE``    set and clear in the same
                                  or ``AXI_ERROR`` in the same cycle          cycle (done, axi_error and
                                                                              unit runs)
``pass-count-saturate-broken``    ``PASS_COUNT`` stops at 0xffff              STATUS ffff0004 after
                                                                              65,536 passes (unit run)
``status-pass-count-broken``      as ``pass-count-saturate-broken``           the same in the pass_count
                                                                              run
================================  ==========================================  ==========================

Other benches and checks
------------------------

=============================  ================================================================
Check                          What it does
=============================  ================================================================
``tile_cache_tb``              Fills slots through the two write lanes and reads windows at
                               every column of the 48 by every row base and clamp mode, across
                               tile edges, the seam and the poles; measures the latency of each
                               of the eight banks (limit 4 cycles); checks that a window reads
                               each bank at most once and at the address that the specification
                               gives, and that both words of every beat that the fill engine
                               takes reach their banks once. Refills a slot over non-zero data.
                               Counts the edges at each SRAM's clock pin against its own model
                               of the accesses, in which a read of the bank's last read address
                               with no write between takes no access (see below), and checks
                               that a lane is granted exactly when its bank's macro is free,
                               beside a repeated read too. Then checks the read issue pause on
                               both lanes.
``address_unit_tb``            Drives the address unit and the request queue at their ports,
                               with every slot but one pinned and with alternating hits and
                               misses, and checks from the fill requests that every issued
                               window reads the tiles it needs. Then checks the slots that
                               the misses of windows of one to four tiles take (see below).
``make xprop-sim``             The RTL in four states from an unknown start: no control output
                               may be unknown once the resets have acted.
``make scan-sim``              Shifts a random pattern through each of the 17 scan chains of a
                               netlist and fails on any lost, extra or flipped bit.
``make reset-after-scan``      On a gate netlist, runs a one-tile pass as reference, shifts
                               random data through every chain, and runs the pass again without
                               a reset, with each reset alone, with both, and with both asserted
                               while ``scan_mode`` is still 1. The pass after both resets must
                               equal the reference beat for beat; the others are reported.
``make bank-conflicts``        Reads every window position of a luma and a chroma plane through
                               the bank map of the specification and fails when two words of a
                               window share a bank; checks that the 64 words of a tile fill the
                               eight banks' eight addresses and that a beat's two words take
                               two banks.
``make bank-activity``         Runs the workload with ``tb/bank_activity.sv`` bound into the
                               tile cache and writes, for each bank, the cycles with a read, a
                               write or neither, the reads that repeat the bank's last read, and
                               the edges at its clock pin, for the power analysis.
=============================  ================================================================

SRAM clock edges
----------------

The tile cache bench's access model follows each window into the banks it reads and each
granted write into its bank, and expects the macro's access two edges after the window's
issue register or the write's grant. At every edge with ``test_enable`` low, an edge at a
clock pin with no access expected fails ("bank N clocked while idle"), and an expected
access with no edge fails ("bank N missed an access"); the plan allows no idle edge. With
``test_enable`` high, every macro must see an edge in every cycle ("bank N not clocked in
test mode"); the data of those cycles are not checked, since the held words follow the
macros' output while every gate is open, and the tile cache is reset afterwards. The
traffic includes runs of 40 equal windows, writes between a read and its repeat at the
same and at another word, resets during repeats, idle banks that carry another address in
their field, clamped rows and two-word windows; the bench fails if any of these did not
occur. The bench reads the macros through ``tb/fakeram_256x128_volatile.sv``, which returns
a random word from one and a quarter periods after a read edge unless another edge came,
so a design that relies on the macro holding its output fails the data check. On the
release 4.0 RTL the bench counts 48,516 edges for 48,516 accesses, 13,789 reads suppressed,
and fails if no write was granted beside a suppressed read.

Directed checks
---------------

**Read issue pause.** The tile cache bench also connects the fill engine, the request queue
and a second tile cache as the top level does. For each write lane in turn, it queues 40
windows that read the banks of that lane's word phase in every cycle, and gives the fill
engine one read beat. The other three words of the beat are written at once, and the word
of the lane waits. If the word starts to wait at edge t, the issue must pause at edge t + 8
and at no edge before, the word must be written at edge t + 9, and the filter input must miss
exactly one window, latency + 1 edges after the pause. The bench then finishes the fill and
expects the engine to report the slot filled.

The project's own builds of the top-level bench (``make bench`` and the targets below) also
bind ``tb/issue_pause_checker.sv`` into the fill engine, which checks the same rule on all
four lanes in every run. If a lane's head word (``wr_valid`` and not ``wr_grant``) starts
to wait at edge t and still waits at edge t + 7, ``hold_issue`` must be 1 at edge t + 8,
and at no other edge may it be 1. The word must be written by edge t + 9. The checker
reports through the bench's own error count, so the run ends with ``BENCH FAIL``, and it
prints the first pause on each lane. It also prints a line at the start of every run, and
``scripts/run_bench.sh`` fails a run without that line, so a build that leaves the checker
out cannot pass. The testbench of the sign-off command leaves this file out (see Known
gaps).

**Least recently used slot.** In a new pass, the address unit bench first sends 32 windows
on 32 new tiles, so that every slot has a use in the pass. It then sends windows one at a
time, each drained before the next, so that every slot is free at a lookup. Every slot that
a window hits or allocates counts as last used by that window, and the misses of a window
must start one fill each, into the free slots whose last use is oldest and, of slots last
used by one window, the lower-numbered first.

The first two rounds use windows of one tile. One order makes slot 22 the oldest and slot 18
the next, followed by every other slot by number, and the other is a random order of all
32 slots. Three cases then leave two slots that one window used as the two oldest, with
the higher-numbered one used first, and miss into them:

============  ========================================================  ================
Case          Window                                                    Next misses take
============  ========================================================  ================
two misses    misses two tiles, into slots 9 and 4, with 9 the oldest   4, then 9
hit and miss  hits slot 20 and misses into slot 3, with 20 the oldest   3, then 20
two hits      hits slots 25 and 5, with 25 used before 5                5, then 25
============  ========================================================  ================

A window with four misses and one with two hits and two misses follow, and then 300 random
windows of one to four tiles over 45 tiles. The bench prints how many windows had two or
more misses, hits and misses together, and a choice decided by slot number, and fails when
any count is 0.

Sources and clock
-----------------

Every bench runs on ``rtl/`` and ``tb/``, which hold release 2.2's RTL and the locked bench
of release 2.1. The benches drive the core clock at 800 ps,
the 1.25 GHz grade's period (``PERIOD_NS`` in ``scripts/run_bench.sh``), and the APB clock at
10 ns. The fabric model counts its latency in core cycles, so the workload's rate does not
depend on the period. Releases 1.0 to 2.1 are tested from their own commits.

Broken designs
--------------

Each target below copies one RTL file to ``$(SIMULATION_DIR)/broken``, changes it with
``perl``, runs the bench on the copy and succeeds only when the bench fails on the check
named, so a build failure or a crash does not count. Run them with a ``SIMULATION_DIR`` of
your own.

============================  ============================================  =============================
Target                        Change                                        Failing check
============================  ============================================  =============================
``bench-apb-reset-broken``    ``apb_bridge.sv``: ``apb_prdata`` takes the   error completion data in the
                              acknowledged read data in every state, as     reset_core run
                              in the request state
``address-unit-lru-broken``   ``address_unit.sv``: in the choice of slot    slot taken by a miss
                              18, the free slot 22 no longer counts as
                              older
``tile-cache-wait-broken``    ``fill_engine.sv``: bit 1 of the wait count   pause of the read issue,
                              of lane 0 reads as 0                          lane 0
``bench-lru-broken``          ``address_unit.sv``: as                       slot of a fill, in the lru
                              ``address-unit-lru-broken``                   run
``bench-wait-broken``         ``fill_engine.sv``: as                        pause of the read issue,
                              ``tile-cache-wait-broken``                    lane 0, in the top-level
                                                                            bench
``slot-order-release-1-0``    ``address_unit.sv`` of release 1.0 (from      slot taken by a miss (address
                              its commit) in place of the current file      unit bench), slot of a fill
                                                                            (workload run)
``decode-error-release-2-0``  the whole RTL of release 2.0 (from its        ``ID`` value, DECODE_ERROR not
                              commit)                                       set by a DECERR beat
``decode-error-broken``       five changes of the DECODE_ERROR logic: set   DECODE_ERROR set by SLVERR,
                              by SLVERR, clear from bit 3, clear wins, no   clear, set and clear in one
                              reset, old ``ID``                             cycle, after rst_n, ``ID``
``tile-cache-release-3-0``    the tile cache and fill engine of release     a bank read twice for one
                              3.0 behind a shim with the two-lane ports     window or written twice for
                                                                            one word, idle and missed
                                                                            edges, a lane held beside a
                                                                            repeated read
``bank-gate-stuck-broken``    each bank's clock pin tied low in turn        that bank, and no other,
                                                                            missed an access
``bank-gate-late-broken``     macro gates enabled from a register of        bank missed an access
                              ``bank_ce``, a cycle late
``bank-gate-test-broken``     macro gates ignore ``test_enable``            bank not clocked in test mode
``repeat-compare-broken``     repeat compare without address bit 0          window data
``repeat-off-broken``         no read suppressed (the sign-off's surviving  bank clocked while idle
                              control mutant 107)
``repeat-write-broken``       a write leaves ``last_read_valid`` set        window data
``repeat-idle-load-broken``   address register loads in every cycle         window data
``held-select-broken``        the read stage always selects the macro       window data
``held-reload-broken``        held word loaded on every read, suppressed    window data
                              ones too
============================  ============================================  =============================

``make bank-clock-broken`` runs the nine targets of the tile cache. The sign-off command's
mutant count cannot catch ``repeat-off-broken``: the change costs only power, and its bench
may not reach inside the design.

The unit and top-level targets of one change share its ``perl`` expression (``LRU_CHANGE``
and ``WAIT_CHANGE`` in the Makefile).

``scripts/run_bench.sh`` takes ``BENCH_RTL`` (the RTL files of the top-level bench),
``FILL_ENGINE_SOURCE`` and ``TILE_CACHE_SOURCE`` (for the tile cache bench), and ``make
address-unit-bench`` takes ``ADDRESS_UNIT_SOURCE``, for these targets.

Back-pressure at the ports
--------------------------

The port slices of the 1.333 GHz grade, a skid buffer behind ``out_ready`` and a register
slice on the read data channel, change nothing at the ports, so they are checked there
under stalls. ``make stream-stall-bench`` builds ``tb/stream_stall_tb.sv`` around the top
level with the locked fabric model, reference bus checker and fill checker, and compares the
output stream of a locked case with its vectors. While ``out_ready`` is low, ``out_valid``
must stay 1 and ``out_data`` unchanged. A beat that equals one of the four before it is
reported as repeated, and one that equals one of the eight after it as the next after lost
beats, and the comparison goes on in step.

=========  ==========  =====================================================================
Run        Vectors     Stalls
=========  ==========  =====================================================================
toggle     chroma      ``out_ready`` toggling every cycle and low for 50 to 150 cycles now
                       and then, so that it also toggles with the output buffer full;
                       ``axi_arready`` and ``axi_rvalid`` toggling in opposite phases, with a
                       toggle skipped every 2 to 13 cycles
long_low   random      ``out_ready`` low for 200 to 900 cycles at random points and high in
                       85% of the cycles between them
axi_stall  axi_error   ``axi_arready`` and ``axi_rvalid`` each held low for 100 to 600 cycles
                       at random points, error responses by the rule above, ``out_ready``
                       random
=========  ==========  =====================================================================

A run fails when its stall did not occur: no beat waited, fewer than five waits of 100
cycles or none of 200 (long_low), or no wait of ``axi_arvalid`` or of a held beat of 100
cycles (axi_stall). It prints ``FIGURE stream_stall`` with the beats checked and the stall
cycles.

The tile cache bench ends with six cases in which it is the AXI slave of its fill engine:
``axi_rvalid`` with gaps of 1 to 4 cycles, with gaps of 100 to 400 cycles, ``axi_arready``
toggling, ``axi_arready`` low for 50 to 400 cycles, ``axi_rready`` held low under
back-to-back beats by windows that read the engine's cache in every cycle, and all of these
together. Up to six fills run at a time into random free slots, their beats interleaved by
ID, and 5% of the beats answer SLVERR or DECERR. The bench checks that ``axi_arvalid``,
``axi_arid`` and ``axi_araddr`` hold until ``axi_arready``, that each burst is the next row of
its fill and fills start in request order, that the two words of every accepted beat are
written once, in order on their lane, at the bank and address of the specification (zeros
for an error beat), that a slot is reported filled after its 16 bursts, 32 beats and 64
words, and that the error flags match the error beats. It prints ``FIGURE
fill_backpressure``.

``make backpressure-broken`` runs the six targets below. Each ``perl`` expression carries the
change for the units without slices and for the units with them, of which only one matches,
and ``STALL_RTL_DIR`` (default ``rtl``) names the folder of the RTL to change.

==============================  ======================================  ============================
Target                          Change                                  Failing check
==============================  ======================================  ============================
``stall-drop-broken``           ``out_valid`` falls without             ``out_valid`` fell while
                                ``out_ready``                           ``out_ready`` was low, beats
                                                                        lost (toggle)
``stall-data-broken``           the output register loads while         ``out_data`` changed while
                                ``out_ready`` is low                    ``out_ready`` was low
                                                                        (long_low)
``stall-repeat-broken``         a beat taken after a stall is shown     beat repeated (toggle)
                                again
``fill-arvalid-hold-broken``    the burst moves on before               address changed or withdrawn,
                                ``axi_arready``                         address of the next row
``fill-rready-ignored-broken``  a beat is taken while ``axi_rready``     order of the lane writes
                                is low
``fill-rid-skew-broken``        a beat takes the read ID of the cycle   order of the lane writes
                                before it
==============================  ======================================  ============================

The three fill engine changes pass the tile cache bench without these cases, because its
earlier fill holds ``axi_arready`` at 1 and returns one ID. The random runs of the locked bench
fail on all six as well.

Read address port in reset
--------------------------

``make reset-arvalid-bench`` builds ``tb/reset_port_tb.sv`` around the top level with
``axi_arready`` held at 0, starts a one-tile pass and waits until its first burst is shown
with its address held. It then drops ``rst_n`` at seven points of the cycle, from 1% to 99%
of the period after a rising edge, for 44 ns, and checks that ``axi_arvalid`` is 0 1 ps
after the fall and at every rising edge while ``rst_n`` is low, and never rises between
them. The release comes a tenth of a period after a rising edge. From the first edge that
samples ``rst_n`` high up to the first edge at which the synchronized reset reads low, the
fill engine's ``axi_arvalid`` register must be 0, so that only the fall of ``rst_n`` reaches
the port through the gate. The port must
then stay at 0 until ``START``, and ``STATUS`` must read 0 eight APB cycles after the
release. The bench is built with ``CORDIC_ITERATIONS`` at 12 and at 16, and it reads the
register inside the design, so it runs on RTL only. ``make reset-arvalid-release-5-0`` and
``make reset-arvalid-broken`` succeed only when it fails on release 5.0's RTL, on a gate
driven by the synchronized reset and on a register that keeps its value in reset.

Layout checks of the wide-memory field
--------------------------------------

Release 4.0 keeps release 3.0's outline and pins and puts a new macro field in it, so the
layout's own checks take the new field and are each shown to fail once on a bad input:

===============================  ============================================  ================================
Check                            What it holds                                 Fails on (``-broken`` target)
===============================  ============================================  ================================
``make check-floorplan``         die and rows to the settings, aspect, one     release 3.0's placed layout
                                 row of eight SRAMs in facing pairs with the   (``release_3_0_field``), a
                                 read data south, M5 straps of both supplies   moved macro, a moved pin, a
                                 over each channel, the bands, halos, pin      wider die, an untied spare flop
                                 edges, layers, chains
``make check-unit-zones``        every unit's flops within its zone of         the bicubic filter's zone taken
                                 ``flow/unit_zones.csv``, placed and routed    to the north edge
``make check-utilization``       eight 256 x 128 SRAMs and no other, and the   the die cut to 80% of its
                                 routed layout within 8 points of the 63.4%    width; release 3.0's routed
                                 start                                         layout
``make check-pin-table``         ``flow/pins.tsv`` and the placed pins equal   a pin moved by one M6 track
                                 to the pins of release 3.0's layout, and      (``pin_moved``), two bus pins
                                 release 3.0's order on every edge             swapped (``pin_swapped``)
``make check-release-views``     the abstract's outline and pin shapes and     an abstract pin moved by one
                                 the hand-off's pin order equal to release     track, two pins swapped in the
                                 3.0's                                         hand-off's table
``make worst-paths``             the ten worst setup paths at SS and hold      the setup paths held to the
                                 paths at FF of the functional mode, whose     hold report
                                 worst slack must be the sign-off's
``make check-clock-tree``        insertion and skew by corner and sink class,  (``check-clock-tree-broken``)
                                 port registers, each SRAM within 60 ps of
                                 its input registers
``make hold-causes``             every hold cell traced to one cause, and      a bound of a tenth of the
                                 no more hold cells than the plan's 6,000      plan's (``hold_limit``)
``make area-analysis``           every component counted once, the classes     an unknown master, a wrong
                                 adding up to the cells' area, the core        component count, a hold cell
                                 balanced (release 2.2's layout by default)    made an inverter
``make judge-global-route``      the layout at global route on estimated       an activity table with every
                                 wires: timing by corner, SRAM read cycle,     unit renamed
                                 power on an activity table, the clock tree    (``renamed_activity``)
                                 check and hold cells by cause as above,
                                 overflow by layer; fails on a failed check
                                 or a missing figure
===============================  ============================================  ================================

The judgment at global route (run 050) reads the clock tree check and the hold cells before
the repair on extracted wires. On the first layouts of the field it counted 790 to 1,200
fewer hold cells than the routed layouts and read the SRAMs up to 26 ps earlier against
their inputs at SS, so it fails the released layout's clock tree check by 2.9 ps (bank 0
62.9 ps before its inputs, 49.9 routed). Its figures guide a trial; the routed checks
decide.

Known gaps
----------

The top-level bench sees the least recently used choice only through the fills of its
runs. The slot_pairs run brings every ordered pair of slots together as the oldest and the
next oldest free slot at a miss, as the model counts them, so every fault in the comparison
of two slots fails it. A fault that shows only with a third slot busy or free is not sought.

The pause of the read issue changes only the timing, never the output data or anything
else at the ports, so only a checker inside the design can see it. The sign-off command
builds the top-level bench from the files that ``design.json`` lists, which leave out
``tb/issue_pause_checker.sv``. With the file listed, its design check fails on the ``bind``
("places where the bench reaches inside the design"), and in the flattened netlist of its
mutation check the checker finds no fill engine to attach to. The mutation check therefore
still reports a stuck bit of a wait count as a survivor, which ``make bench``,
``bench-wait-broken`` and the tile cache bench catch.

The fill check takes windows to read their tiles in the order of their lookups, fills to
start in the order of the misses that allocate them, and the tiles of one window to be
allocated in the model's order. The specification fixes none of these, so an address unit
that differs there would fail the check while it keeps the slot rule.

Release 1.0 of the address unit ordered the slots of one window by the cycle of their
reference instead of by number. Release 1.1's address unit follows the specification, and both
the address unit bench and the fill check of the top-level bench fail on the 1.0 file.

The status bench checks the set-wins rule of ``DONE`` and ``AXI_ERROR`` at the ports on the
condition that the bridge performs a read and a write in the same core cycle after the
request has crossed, which the specification does not give. A bridge that performed writes a
cycle later than reads would fail a correct design there, and one that performed them a cycle
earlier would pass a clear that wins. The config_regs bench checks the rule without that
condition, at the unit's ports. For ``DECODE_ERROR`` the decode_error run sweeps the delay of
a DECERR beat against a write of 1 to bit 4 and finds the cycle in which both meet by the
set-wins rule of bit 3; it hit that cycle in 3 of 13 trials, and the run fails if it never
does. A design that set bit 4 a cycle after bit 3 would still meet the two-cycle rule but fail
this run. The pass_count run takes 17 minutes, so the wrap is checked on every change only
by the unit bench.

The access model of the tile cache bench expects a window to read only the row phases it
uses, as the RTL does; a design that also read the others for clamped rows would be
reported as clocked while idle. The bench resets the tile cache only when no write is
waiting. The reset after the stretch with ``test_enable`` high is not shown to be needed by
any check: without it the held words happened not to be reused. The top-level bench cannot
see the SRAM clocks (it may not reach inside the design), so they are checked by the tile
cache bench alone; ``make power-analysis`` compares the sign-off's annotated edges at each
macro with the bank activity monitor's count.

The locked read issue pause checker has four lanes on its ports. With release 4.0's two write
lanes, its lanes 2 and 3 are tied to 0 in the top-level bench's build, so it checks the pause
on lanes 0 and 1 only, which are all the lanes there are; the tile cache bench checks the
pause on both lanes against its own model.

The reset-after-scan test runs one one-tile pass and one random pattern of the chains. On
release 3.0's placed netlist a pass after ``rst_n`` alone stalled every register access in
one of nine patterns, and on release 4.0's it completed with the first pattern; the
specification asks for both resets after scan, and the test passes only the pass after both.
