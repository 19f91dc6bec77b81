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
                   of a register access, and an access in the first cycle after it.
reset_apb          ``apb_presetn`` alone in mid-traffic at its minimum length, in each
                   cycle of a register access; the pass goes on unchanged.
reset_both         Both resets together at their minimum length from a random start
                   state.
=================  ======================================================================

Every run also checks that ``ref_out`` equals ``ref_in`` two cycles earlier in every cycle,
through every reset, and ends with ``BENCH PASS`` or ``BENCH FAIL``. A watchdog ends a run
that stops making progress.

Other benches and checks
------------------------

=============================  ================================================================
Check                          What it does
=============================  ================================================================
``tile_cache_tb``              Fills slots through the write lanes and reads windows at every
                               lane offset, across tile edges and with clamped rows; measures
                               the latency of every bank (limit 4 cycles) and checks that the
                               eight banks of a window arrive together; refills a slot over
                               non-zero data.
``address_unit_tb``            Drives the address unit and the request queue at their ports,
                               with every slot but one pinned and with alternating hits and
                               misses, and checks from the fill requests that every issued
                               window reads the tiles it needs.
``make xprop-sim``             The RTL in four states from an unknown start: no control output
                               may be unknown once the resets have acted.
``make scan-sim``              Shifts a random pattern through each of the 17 scan chains of a
                               netlist and fails on any lost, extra or flipped bit.
=============================  ================================================================

Known gaps
----------

The sign-off mutant run leaves two survivors that the top-level bench cannot see, because
each changes only the timing and never the output data. One inverts a bit of the choice of
the least recently used slot, and the other holds the wait count of one write-buffer lane
below eight, so that a waiting fill word never pauses the read issue. The bench does not
check the slot choice (``axi_arid``) against a model of the tags, nor the pause rule. The
set-wins rule of the W1C status bits is not observable at the ports, and ``PASS_COUNT`` is
not run to its wrap.
