Design review
=============

The plan was reviewed before design work against the requirements alone, by working
concrete cases through it. A second reading of the plan added cases S1 to S3. Each row
gives the failing case, its severity, the fix that went into the specification or the
RTL, and the test or run that covers it. Bench runs are those of the verification plan;
``tile_cache_tb`` is the tile cache testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Near the pole a window needs two tile rows of one column. One hits slot s, the other
       misses, and s is the only slot that no queued window refers to, so s is refilled and
       the window filters the wrong tile without any error.
     - high
     - A window pins every slot that it hits at lookup, with the queue number it will take.
       Its misses are allocated together, and the address unit waits for that many free
       slots.
     - Bench run ``pole`` with the output held back until the queue is full; the address
       unit bench (``make address-unit-bench``) with every slot but one pinned.
   * - R2
     - With a one-beat write buffer a fill takes about 200 cycles, not 144, because each
       beat waits for its banks. The sustained rate falls to about 0.79.
     - high
     - Four-beat write buffer in four word lanes, written whenever the bank is idle; the
       read issue pauses one cycle when a word has waited eight. ``axi_rready`` comes from
       a registered free count.
     - Cycle model (runs record of the cycle model); bench run ``workload`` and its
       ``samples_per_cycle``; bench run ``random`` (fills and reads on the same banks).
   * - R3
     - The queue's lead time was taken at the average rate; at one entry a cycle a miss
       behind 127 hits reaches the head before its fill ends.
     - medium
     - Queue and buffer depths set by the cycle model at peak drain.
     - Cycle model record (stalled cycles per fill by face) and the workload run.
   * - R4
     - A core reset just after the core performed a register read clears the held read
       data, and APB returns 0 with OKAY.
     - medium
     - The held read data has no reset, and the APB side captures it when it sees the
       acknowledge.
     - Bench run ``reset_core``: ``rst_n`` in each cycle of a read and of a write.
   * - R5
     - A core reset clears the reference bus, which the encoder uses regardless of this
       block.
     - medium
     - ``ref_pipeline`` has no reset and keeps two cycles through any reset.
     - Reference-bus checker in every bench run, through every reset.
   * - R6
     - AXI error beats left about 80 outputs without an expected value.
     - medium
     - An error beat writes zeros, counts toward the fill and sets ``AXI_ERROR``; the model
       does the same.
     - Bench run ``axi_error``, every beat compared.
   * - R7
     - The kit's SRAM simulation model ORs each write into the word, so a refill reads a
       mix of old and new samples.
     - medium
     - The project's own SRAM model replaces the word, and the sign-off configuration
       names it.
     - ``tile_cache_tb`` refills a slot over non-zero data.
   * - R8
     - The read cycle from the SRAM output to the filter input is the tightest path, about
       790 of 862 ps at SS.
     - medium
     - Bank select, lane offsets and clamp selects are registered beside the SRAM access,
       so the cycle holds only muxes and wire.
     - Timing of that path at SS: +146.8 ps placed (run 009), +101.9 ps routed (run 016)
       and +108.4 ps on the release 1.0 layout (run 018, ``make report-sram-read``);
       +107.7 ps on the release 1.1 layout after the slot order ECO (the final DEF of
       runs 021 and 022).
   * - S1
     - Each reset asserted asynchronously drives synchronous reset inputs, so registers
       can leave the stream at different edges or go metastable, and a corrupt beat can be
       accepted.
     - high
     - Both edges of each reset pass a two-flop synchronizer without asynchronous clear;
       all registers and clock-gate enables take the synchronized reset. Its delay is in
       the minimum reset length.
     - Bench runs ``reset_core`` and ``reset_both`` (every accepted beat is compared); the
       crossings check of the sign-off run.
   * - S2
     - A slot can be reallocated in the cycle in which the next window hits it, so that
       window later reads the new tile.
     - high
     - The specification requires each window's lookup, pins and allocation to take effect
       before the next lookup; the address unit forwards or stalls accordingly.
     - The address unit bench, whose alternating hit-and-miss windows reach this case (27
       times with seed 1), and bench run ``pole``.
   * - S3
     - Zeroing both beats of a burst is impossible when only the second beat reports the
       error after the first was written, and holding first beats can deadlock the buffer.
     - medium
     - Only a beat whose own response is an error is written as zeros, in the
       specification and in the model.
     - Bench run ``axi_error``: the error rule gives errors on first beats alone, second
       beats alone and both.
