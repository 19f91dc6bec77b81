Verification plan
=================

The top-level testbench drives Parnaiba-ERC at its ports, as the SoC would, and compares
every output beat with the vectors that the reference model writes. It is written from
the interface specification and from this plan, not from the RTL. The tile cache has a
testbench of its own for the bank latency.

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
=================  ======================================================================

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

Other benches and checks
------------------------

=============================  ================================================================
Check                          What it does
=============================  ================================================================
``tile_cache_tb``              Fills slots through the write lanes and reads windows at every
                               lane offset, across tile edges and with clamped rows; measures
                               the latency of every bank (limit 4 cycles) and checks that the
                               eight banks of a window arrive together; refills a slot over
                               non-zero data. Then checks the read issue pause (see below).
``address_unit_tb``            Drives the address unit and the request queue at their ports,
                               with every slot but one pinned and with alternating hits and
                               misses, and checks from the fill requests that every issued
                               window reads the tiles it needs. Then checks the slot that
                               each miss takes (see below).
``make xprop-sim``             The RTL in four states from an unknown start: no control output
                               may be unknown once the resets have acted.
``make scan-sim``              Shifts a random pattern through each of the 17 scan chains of a
                               netlist and fails on any lost, extra or flipped bit.
=============================  ================================================================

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

**Least recently used slot.** In a new pass, the address unit bench first sends 32 windows
on 32 new tiles, so that every slot has a use in the pass. It then sends hits in a chosen
order and a few windows on new tiles, one window at a time and each drained before the
next, so that every window uses exactly one slot and every slot is free at a lookup. Each
miss must start exactly one fill, into the free slot whose last use is oldest. The first
order makes slot 22 the oldest and slot 18 the next, followed by every other slot by number.
The second is a random order of all 32 slots.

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
============================  ============================================  =============================

``scripts/run_bench.sh`` takes ``BENCH_RTL`` (the RTL files of the top-level bench) and
``FILL_ENGINE_SOURCE`` (the fill engine of the tile cache bench), and ``make
address-unit-bench`` takes ``ADDRESS_UNIT_SOURCE``, for these targets.

Known gaps
----------

The top-level bench cannot see the choice of the least recently used slot nor the pause of
the read issue, because both change only the timing and never the output data. It does not
check ``axi_arid`` against a model of the tags. A pass cannot be steered into a given order
of slot use, because the windows' tiles follow from the reprojection arithmetic, and which
slots are pinned at a miss depends on the fabric's timing. The sign-off mutation check counts
only the top-level bench, so it still reports a mutant in each of these two places as a
survivor. The unit benches above catch both.

The address unit orders the slots that one window allocates by the order of allocation,
while the specification, Tile cache and fills, takes the lower-numbered one. In a run of the
address unit bench with one window added that missed two tiles into slots 9 and then 4, the
next miss took slot 9 where the specification names slot 4. The bench therefore checks the
slot only in sequences where every window uses one slot, and this difference stays open. It
changes only the timing.

The set-wins rule of the W1C status bits is not observable at the ports, and ``PASS_COUNT``
is not run to its wrap.
