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

1.25 GHz grade
--------------

The plan's section for the 1.25 GHz grade was reviewed in the same way before the grade's
layout was judged, against the requirements, the plan and the grade's locked limits. Runs
are those of ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - The decision to change no RTL rests on run 023, whose slack came from the flow's own
       extraction, with pins that the placer chose and no spare cells; 112 spare cells land
       among the bicubic filter's tightest ends, and the address unit has no fallback.
     - high
     - The grade's layout, with the pin table and the spare cells, is judged by the sign-off
       command before the decision stands. Run 023 was also judged for slack (36 of 36
       passed). A copy of the widest fan-out registers is named as the address unit's
       fallback.
     - Run 023 (sign-off slack); run 024 (the grade's flow with pins and spares, -0.1 ps at
       SS, mended by the hold trim); run 025, the grade's first whole sign-off.
   * - G2
     - The budget table leaves out the derates on the clock and the spread of the port
       registers: at 800 ps the AXI paths have about 250 ps, not 293, and an AXI output
       would fail if the budgets counted from the ideal edge.
     - medium
     - The table counts the derates on 280 ps of insertion (265 ps left for AXI) and states
       that the budgets count from the mean arrival at each corner.
     - Sign-off sdc and slack (port paths at every corner); ``make check-clock-tree`` (port
       registers within 40 ps of the mean).
   * - G3
     - The SRAM read cycle rests on the SRAM's typical view; its margin goes if the slow
       corner's access is 1.27 times the typical.
     - medium
     - None possible: the kit's SRAM has only a typical view. The SDC derates it by 10%,
       and every SRAM figure is marked as an estimate; bank latency keeps one spare cycle.
     - ``make report-sram-read`` on the routed grade; open item in the README.
   * - G4
     - With a fabric latency fixed in time, 96 cycles at 889 ps become 107 at 800 ps, and
       the workload's rate could fall under 0.8.
     - medium
     - The cycle model takes the latency as an option: 0.834 at 107 cycles, 0.809 at 120,
       0.790 at 130. The integration notes give the SoC the bound of 120 cycles.
     - ``python3 model/cycle_model.py --faces --fabric-latency 107``; bench run
       ``workload`` (96 cycles, 0.8525).
   * - G5
     - The bicubic filter's fallback stage adds a cycle between issue and output buffer, so
       the buffer's ready threshold of 14 would lose a sample with ``out_ready`` held low
       after a full-rate burst.
     - medium
     - The plan names the threshold of 15 that the stage would need. The stage is not taken.
     - None while the stage is not taken.
   * - G6
     - Spare scan flops either join a chain against their tied inputs, or sit on no chain
       and fail the chain count; their effect on the equivalence and constraint checks is
       not stated.
     - medium
     - Spares are added after the chains are stitched. The floorplan check leaves them out
       of the chain count and checks that their ``D``, ``SI`` and ``SE`` are on a tie cell.
     - ``make check-floorplan`` and ``make check-floorplan-broken`` (``spare_untied``); the
       equivalence check of the placed netlist with the spares (CI); ``make scan-sim``;
       sign-off structure, constrained and equiv.
   * - G7
     - The spare groups do not follow the tightest ends (the bicubic filter has 59% of them
       and 17.5% of the groups), and the two CORDICs share one slicing.
     - low
     - The plan states the rule: by module size and tight paths, and the control units
       where a functional change is likely. The CORDICs' six groups fall four in the
       latitude CORDIC's band and two in the longitude's.
     - The placed DEF of run 025 (``spare_*`` locations).
   * - G8
     - The drop estimate scales only the SRAMs' power, not the cells' switching and leakage.
     - low
     - The plan gives the margin (3% needs 2.1 times release 1.1's current) and leaves the
       figure to the sign-off command.
     - Sign-off ir and power of run 025.
   * - G9
     - The plan says both that the specification requires the slot order and that it
       leaves the order open.
     - low
     - The plan separates the two: which free slot is taken is specified, the relative order
       of lookups, fills and allocations is not.
     - None (wording).

Release 2.1 metal ECO
---------------------

The make targets and files of this section are in release 2.1's commit, 5e9b01b. The plan's
section for the release 2.1 metal ECO was reviewed before the ECO was judged,
against the interface specification, the RTL patch, the gate patch, the ECO stage and a
trial run of it on release 2.0's routed database. The review evaluated the gate patch's
next-state functions against the RTL patch over every state at the patch's boundary (2^24)
and over random states of the full cones, traced all 17 chains, and timed the new paths in
both modes; it found the logic equal, the change wire-only and the chains as planned. Its
findings:

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - The plan says that nothing changes at the ports, but ``axi_rresp[0]``, unloaded in
       release 2.0, now drives 100 um of wire (10.6 fF) and gains timing arcs; the
       integration notes still call it unread and say that the spares add no timing path.
     - medium
     - The plan states the port's new load and arcs. The hand-off views are written from
       the ECO layout, the spare list marks the used cells, and the integration notes give
       the pin, the new arcs and the spares left.
     - ``make handoff check-views`` on the ECO layout (sign-off run of release 2.1);
       ``build/handoff/spare_cells.csv``.
   * - E2
     - The plan cites run figures that no record holds, and the trial's folder kept files
       of an older ECO, such as an empty electrical report, beside the new ones.
     - medium
     - The trial is recorded as run 029. The ECO stage empties its outputs before it runs,
       and the sign-off target starts from an empty ECO folder.
     - ``runs/029_metal_eco_trial.rst``; ``make metal-eco`` from a clean folder.
   * - E3
     - The stage took ``dont_touch`` off the tie nets that it changed and left it off, so
       nine tie nets of unused spares were open to repair; three tie cells lose their last
       load.
     - low
     - The stage sets ``dont_touch`` again on every tie net that it changed. The loadless
       tie cells stay, since the change may remove no cell, and the plan says so.
     - The ECO stage's log of run 029 and of the sign-off run; sign-off structure.
   * - E4
     - The stage checks no slew, capacitance or fanout, no shift mode and no TT corner,
       accepts a spare flop behind a clock gate, and reroutes whole nets, so untouched paths
       move (worst FF hold +14.1 to +13.6 ps).
     - low
     - The stage stops on any slew, capacitance or fanout violation and on a spare flop
       whose clock passes anything but buffers. Shift mode, TT and the moved paths are left
       to the sign-off, and the plan says so. Every seed of the further DRC draws is
       recorded.
     - ``make metal-eco-broken``; sign-off slack, electrical and drc of release 2.1;
       ``make eco-drc-draws``.
   * - E5
     - The plan says that the patch assumes nothing of the capture mux's other inputs, but
       bits 1 and 4 rely on A2 and A3 being 1 for every access to ``ID`` and STATUS.
     - low
     - The plan names the assumption, and the stage stops when a capture mux is not the
       AND-OR cell. The equivalence checks prove the result.
     - Sign-off equiv and rtl of release 2.1.
   * - E6
     - The plan gave 45 to 60 um to the capture muxes (one is 65 um away), and does not say
       why chain 9, the shortest, takes no new flop.
     - low
     - The plan gives 45 to 65 um and the reason for the chains.
     - None (wording).

Release 2.2 power recovery
--------------------------

The plan's section on power recovery was reviewed before its RTL was written, against the
requirements, the plan and the interface specification. The review recomputed the
release 2.1 figures and the budget (86.2 pJ, 16% under the goal; 97.6 pJ with the clock
gates alone) and found them right. It worked through the gate's enable edge, fill writes
between a read and its repeat, a repeat in the cycle after its fresh read, clamped pole
rows, seam and tile edges, back-pressure and the write pause, scan shift and capture, both
resets, the four-state simulation, the clock balance and the compare's timing without a
fault. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - With a gated clock the project's SRAM model keeps its output between edges, so a
       design that reads the macro's output in place of the held word (a select stuck on
       the macro, a held word reloaded on every read) passes every data check.
     - high
     - The tile cache bench reads the macros through a model whose output is valid for one
       clock period after a read edge and random after it.
     - Tile cache bench; ``make held-select-broken`` and ``make held-reload-broken``.
   * - P2
     - If the address register loaded in idle cycles, a bank idle in one window with the
       unused word's address in its field would suppress the next real read of that word
       and return the old word.
     - high
     - The address register loads only on a macro access (fresh read or write); the plan
       says so.
     - Tile cache bench; ``make repeat-idle-load-broken``.
   * - P3
     - The plan put the valid and fresh-read flags on the held word's gate, on which the
       valid flag could not be cleared by a write or by reset, and the fresh flag could not
       fall on a suppressed read.
     - medium
     - The 32 flags run on the free clock with the core reset; only the held words are
       gated.
     - Tile cache bench (writes between a read and its repeat, resets during repeats);
       ``make repeat-write-broken``.
   * - P4
     - No check saw whether ``scan_en`` opens the macro gates: the macros are on no chain.
     - low
     - The tile cache bench holds ``test_enable`` high for a stretch and expects an edge
       at every macro in every cycle.
     - Tile cache bench; ``make bank-gate-test-broken``.
   * - P5
     - The plan did not say where the held words and selects stand; in the pair channel
       they would take the room of the macro inputs' hold buffers, and a 2:1 select in
       series lengthens the read cycle.
     - low
     - The read stage splits each word select into a macro select and a held select, so
       the macro's output passes no extra gate; the placement is checked for the held
       words' position and the hold buffers.
     - ``make report-sram-read`` on the routed layout; placement record of release 2.2.
   * - P6
     - An activity estimate of a gated clock from its enable's density would read the
       macros' clock power about 50% high.
     - low
     - The power analysis compares the annotated edges at each macro's clock pin with the
       bench's count of macro accesses and fails on a difference.
     - ``make power-analysis``.

Release 3.0 compact derivative
------------------------------

The plan's section on the compact derivative was reviewed against the requirements, the
plan, the locked limits and the interface specification, after the first compact layouts
(run 041) and before the record run. The review recomputed the outline on the site and row
grid, the utilization, the area and energy figures, the pin pitches, the bus columns, the
tracks over the macros, the drop and the SRAM clock gate's enable, and found them right. Its
findings:

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - Each chain now starts at its latest leaf and ends at its earliest, and in shift every
       port is timed, so the tree's extreme flops become port registers. With 41 ps of skew
       one of them lies 20.5 ps or more from the mean arrival.
     - medium
     - None needed: in shift the sign-off's window is 5% of the 10 ns period (500 ps), and in
       the functional mode the chain ends are timed against the 40 ps window like every port
       register.
     - ``make check-clock-tree`` on the compact layout: port registers within 28.2 ps of the
       mean in shift at SS and 24.1 ps in the functional mode; sign-off clocks.
   * - C2
     - The east band less the bus column is 3,170 um2 and the request queue's flops need
       3,135 um2 at the placement density, so the queue stands in the east pairs' channels,
       which were sized for the tile cache alone, and takes room from those macros' hold
       cells and read cycle.
     - medium
     - The plan states that the queue reaches into the east pairs, and its zone in
       ``flow/unit_intent.csv`` is the band with those pairs. No blockage is set, because the
       trial's channels hold their cells at 0.49 to 0.75 and the macros' hold closes.
     - Area analysis of every layout (channel densities, hold cells at the SRAM inputs);
       ``make report-sram-read``; sign-off slack.
   * - C3
     - The pair channel is sized for 107.9 um2 against 105.8 um2 of need, and leaves out the
       four clock gates, the flag registers, the compares and about 16 leaf buffers of each
       channel (about 114.7 um2, 0.53 of the channel's rows).
     - low
     - None: the channel's rows take 217.6 um2, so 0.53 still leaves room. The plan's figure
       stays the flow's rule, and the measured density is read on every layout.
     - Area analysis, pair channel densities (0.49 to 0.75 in run 041).
   * - C4
     - "Later to earlier, which hold does not mind" overstates the scan order: between
       leaves the derates open 10 to 30 ps, so links between leaves still need hold cells
       in either direction, and the 5% window allows earlier-to-later links.
     - low
     - The plan says that the gain comes from grouping by leaf. A depth-first order over the
       tree, which the review proposed, was tried: it cut the scan links' hold cells from
       1,467 to 593 but doubled the links' length and the global route's overflow, so it was
       not taken.
     - Run 041, layout C; ``make hold-causes`` (bound 6,000).
   * - C5
     - The plan says the bus pins stand four M6 tracks or more apart, but scaling release
       2.2's gaps of four and five tracks and taking the next free track leaves about 75
       gaps of three tracks (0.192 um).
     - low
     - The plan gives three tracks as the least gap; 0.192 um between 0.032 um pins is
       legal and leaves the SoC a free track between them.
     - ``make check-pin-table``; sign-off routing and DRC.
   * - C6
     - The specification starts the outline at 52% utilization; the compact outline starts
       at 63.4%, which the plan did not record as a departure.
     - low
     - The plan records it: the locked die area of the compact derivative does not allow
       52% (that core alone would take 41,502 um2), and the checks count from 63.4%.
     - ``make check-floorplan`` and ``make check-utilization``.
   * - C7
     - The field's heights did not add up: 2 x 42 + 17.7 is 101.7 um, not 101.5, and 17.7 +
       2 x 17.5 exceeds the 52.62 um beside the rows.
     - low
     - The plan gives the placed figures: south band 17.28 um, middle channel 17.71 um,
       north band 17.63 um, field 182.63 x 101.71 um.
     - ``make check-floorplan`` (macro rows and channels).
   * - C8
     - The power section counts 120 registers on the APB clock, while the APB chain has 80
       flops; either flops are missing from the chains or on a core chain without lockups.
     - low
     - None: the 120 counted the bridge's registers on both clocks. Every scan flop is on a
       chain, and every chain has one clock.
     - ``make check-floorplan-final`` on the routed layout (each chain's clock, every scan
       flop chained); ``make scan-sim``.
   * - C9
     - Slips: 6,169 for 6,167.6 um2, an aspect of 1.799 for 1.798, a bound of 6,000 hold
       cells (410 um2) above the budget's 380 um2, overflow in edges beside tracks, the
       current per strap "a sixth" higher where the straps are 8% fewer; and the power
       recovery section had the held words follow the macro's output in shift, where they
       shift their chains' data.
     - low
     - Corrected in the plan; the bound is kept with its reason.
     - Plan, Compact derivative.

Release 4.0 wide-memory derivative
----------------------------------

The organization of the eight banks was checked by the project before the plan's review,
and the plan's section on the wide-memory derivative was then reviewed against the
requirements, the plan, the locked limits, the interface specification and the SRAM's views,
before the first placement of the new field. The review recomputed the conflict-free reads
at every alignment, the seam and the poles, the latency of the farthest bank, the tracks
across the row and the hold cells at the macro inputs, and found them right.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - B1
     - A bank map that takes the word phase from the wrong bit of the word (bank 2 (y mod 4)
       + ((w div 2) mod 2)) puts both words of a window at alignments 9 to 11 in one bank,
       and both words of a fill beat too.
     - high
     - The specification takes the word phase from w mod 2 and argues every alignment, tile
       edge, the seam and the poles.
     - ``make bank-conflicts`` (36,898,560 windows of a luma and a chroma plane) and
       ``make bank-conflicts-broken`` (the swapped map fails).
   * - B2
     - With two lanes a window of one word blocks half the banks, and a lane that waits for
       every read of its bank pauses the issue four times as often: 0.8386 samples a cycle
       on the workload against release 3.0's 0.8525.
     - medium
     - A lane also writes in a cycle whose read of its bank is served from the held word;
       the write ends the held word's use.
     - Workload on the top-level testbench, 0.8764; cycle model, 0.8795; tile cache
       testbench (a write and a repeated read on one bank in one cycle, 101 in its run).
   * - B3
     - A write granted beside a repeated read must not reach the read's data: the read
       stage takes the held word, and the macro writes in the next cycle.
     - medium
     - The macro's read is marked only for a clocked read without write, as in release 2.2,
       and the held word loads only after a clocked read.
     - Tile cache testbench with the volatile SRAM model, whose output is undefined after a
       write.
   * - W1
     - The fabric latency at which the workload falls to 0.8 samples a cycle was not
       derived again; carried along release 3.0's curve with two lanes it falls from about
       125 to 117 cycles, below the 120 that release 3.0's notes give.
     - medium
     - Fixed by B2; the bound is derived again with the cycle model on the new organization
       and given in the integration notes.
     - Cycle model at 96 to 150 cycles of fabric latency: the workload falls to 0.8 at
       about 129 cycles (release 3.0's organization: about 125).
   * - W2
     - The read-cycle estimate left out the height of the read pins (the highest 35.5 um up
       the macro, so about 118 um of wire) and the setup and derates: about 750 ps, not 715.
     - low
     - Corrected in the plan, with a fourth bank cycle as the fallback.
     - ``make report-sram-read`` on every layout.
   * - W3
     - The pair channels' rows are 4.75 um wide and the M5 straps 5.4 um apart, so with
       release 3.0's offset the rows of one channel would get no strap of one supply.
     - medium
     - The flow takes the M5 offset that puts both supplies' straps over every channel's rows,
       and the floorplan check counts them.
     - ``make check-floorplan`` (one VDD and one VSS strap over each channel's rows, run
       046); the sign-off's grid and ir checks.
   * - W4
     - The channel budget left out the word selects and alignment: about 55 um2 a pair, an
       average density of 0.63 and up to 0.80 beside the read pins.
     - low
     - Budgeted in the plan; the placer may spread them south of the channel.
     - Area analysis, density of each pair channel: 0.51 to 0.74 (run 046, layout C).
   * - W5
     - The specification never asks for a reset after scan, though scan writes the SRAMs and
       leaves the held words, valid bits and control state arbitrary.
     - low
     - The specification's Scan section now gives the sequence: both resets after the shift,
       the read port kept from the fabric until then.
     - ``make reset-after-scan`` (gate-level, every chain shifted, with and without resets):
       without a reset the pass never completes; after both it equals the reference.
   * - W6
     - The plan kept the chains' lengths, but the design has 122 registers fewer.
     - low
     - Corrected: the chains keep their count and ports.
     - ``make check-floorplan-final`` and ``make scan-sim`` (lengths from the flow).
   * - W7
     - The issue register drives the bank addresses at the top of each channel and the
       alignment selects at its foot, so one of them is a path of about 165 um, and the lane
       grant needs the read set of the issue.
     - low
     - Named in the plan; both paths are read on every layout.
     - Worst paths at SS by unit (``make worst-paths``); the SRAM read cycle, +88.3 ps at
       SS on the flow's extraction (run 046, layout C).
   * - W8
     - The drop estimate assumed twice the current through the same straps; a strap crosses
       one 84 um macro instead of two of 42 um, so its current is release 3.0's.
     - low
     - Corrected in the plan: about 1.4%.
     - The sign-off's ir check.

Release 5.0, the 1.333 GHz grade
--------------------------------

The plan's section on the 1.333 GHz grade was reviewed after the grade's first trial
layouts (run 057) and before its record run, not before the first placement as the issue
asks, against the targets of release 5.0, the locked limits, the interface specification, the RTL
of commit 385b403 (the AR skid entry and port registers, the R port registers and the output
skid entry), the port clocks of commit 6b66ed4 and the first routed layout of the grade (run
057). A formal property check, which is not kept in the repository, proved for any pattern
of ready, valid and reset that each skid entry passes every beat and burst once and in
order, that ``out_valid``, ``out_data``, ``axi_arvalid``, ``axi_araddr`` and ``axi_arid``
hold until the handshake, that the R port registers hold exactly the beat taken at the edge
before with the error flags of that beat alone, and that the write buffer never holds more
than four beats. Seven mutants of the new logic failed it, and the project's benches catch
each of them. The locked bench (16 of 16 runs), the stream stall bench, the tile cache
bench, ``make backpressure-broken`` (six of six mutants caught), the four-state simulation
and the scan shift simulation of the layout's placed netlist (17 chains) pass. The reset of
each domain, scan and ``test_enable`` through the three new clock gates, the reference bus
at two cycles and the bank latency of three cycles were found right. Hold in the shift mode
is +14.3 ps at FF, and the 1,018 scan links that leave an input port register have at least
+14.6 ps. The workload falls to 0.8 samples a cycle at about 129 cycles of fabric latency
(0.8055 at 127, 0.7984 at 130), 96.8 ns at 750 ps. The slack figures below are the router's
timer on the layout of run 057 with the flow's extraction.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - The ten worst setup paths at SS are AXI read data inputs into the beat registers, at
       +9.4 to +11.3 ps, where the plan quotes +20.7 ps. ``axi_rdata[160]`` passes the port
       buffer made an HB1 and two delay cells (149 ps at SS) and keeps +35.3 ps of hold at
       FF, where it needs about 7 ps. The flow's extraction reads the worst path about 5 ps
       better than the sign-off (run 055).
     - medium
     - Open. Hold repair at the AXI inputs stops near its margin (a smaller delay cell where
       the slack exceeds it by more than a cell's step), or the grade's layout shows the
       AXI inputs closing on the sign-off's extraction. The plan quotes the worst AXI input.
     - Router's timer at SS and FF: setup +9.4 ps and hold +35.3 ps at ``axi_rdata[160]``.
       The sign-off's timing group on the same layout (run 057): setup +13.5 ps at SS at
       ``axi_rdata[229]``, hold +15.0 ps at FF.
   * - F2
     - Clocking the input registers early moves hold cells onto their fan-out. Against
       release 4.0's RTL at 750 ps (run 055), the AXI input cells fall from 775 to 696, but
       the fill engine's own cells rise from 102 to 489, most of them between the beat
       registers and the write buffer. The reference bus inputs fall from 1,327 to 1,202 and
       its outputs rise from 219 to 300. The plan's port budgets still say that an input
       register 15 ps before the mean at FF needs no hold cell, and its port clocks about two
       an input.
     - medium
     - Open. The plan counts the hold cells of each port register's fan-out as a cost of its
       window, and derives the bound of 6,000 with them.
     - ``make hold-causes`` on the layouts of runs 055 and 057.
   * - F3
     - The window table says that an output register needs no hold cell anywhere from -37.5
       to +37.5 ps. By the layout's own delays it does near the early edge.
       ``stage_east[337]`` reaches ``ref_out[337]`` in 53 ps at FF and has +23.8 ps of hold
       9 ps before the mean, so 37.5 ps before it would miss by about 3 ps before the
       repair's margin. The AR port registers are input and output registers at once, 2.5 to
       17.9 ps before the mean at FF (the plan gives 7 to 22 ps for the inputs there), and
       their outputs carry 30 hold cells.
     - low
     - Open. The early edge of the output window at FF follows from the clock-to-pin delay,
       or the plan says that outputs near it take hold cells.
     - Router's timer at FF: reference bus outputs +23.8 ps, AXI outputs +25.6 ps; ``make
       hold-causes`` (AXI outputs 30 cells, reference bus outputs 300).
   * - F4
     - The AR port registers behind the burst registers add one cycle from a fill's request
       to its first address, so every miss waits one cycle longer. The plan says only that
       neither skid entry adds a cycle. The workload falls from 0.8764 to 0.8746 samples a
       cycle at 96 cycles of fabric latency and from 0.8379 to 0.8361 at 114. The new RTL
       with release 4.0's fill engine gives 0.8764, and with an exact read count 0.8747, so
       this cycle accounts for the whole drop.
     - low
     - Open. The plan, the cycle model and the integration notes give the added cycle and
       the rates of the new RTL.
     - ``make bench`` (0.8746); ``make bench-fabric-latency FABRIC_LATENCY=114`` (0.8361);
       both fill engines on one stimulus, first ``axi_arvalid`` 14 cycles after the request
       against 13.
   * - F5
     - The energy budget adds about 430 slice flops, but the RTL adds 144 (17,161 to 17,305
       flops on the layouts of runs 055 and 057) and three clock gates. It leaves out that
       the beat registers (247 used bits) now load in every cycle with ``axi_rready`` set,
       83,872 of the workload's 169,465 cycles against 30,400 beats, and that the AR skid
       entry loads on 14,457 of 15,200 bursts. From the kit's clock pin energy the extra
       loads cost about 0.15 mW, more with a fabric that drives ``axi_rdata`` between beats.
       At 0.8746 samples a cycle the budget's 92.5 mW gives 79.3 pJ, within the 85.7 pJ bound.
     - low
     - Open. The budget takes the flop count and the beat registers' load rate, and a power
       analysis of the grade's layout gives the figure.
     - Enable counts of the workload run of the locked bench. Open: ``make power-analysis``
       on the grade's sign-off run.
   * - F6
     - The plan says that a register-to-register path loses 50 ps less the clock's share of
       its derates. The derates do not change with the period, so every path loses the whole
       50 ps, as the plan's own table shows (release 4.0's +21.9 ps becomes -28.2 ps).
     - low
     - Open. The sentence is corrected.
     - Run 055, slack by start and end.
   * - F7
     - The plan gives the SRAM read cycle as +70.7 ps at SS, from release 4.0's RTL
       synthesized for 750 ps. On the grade's first routed layout it is +40.8 ps at bank 6
       (the banks range from +40.8 to +119.3 ps), 30 ps less, with the bank latency still
       three cycles.
     - low
     - Open. The plan quotes the grade's layout, and every trial reads the read cycle.
     - ``scripts/report_sram_read.tcl`` on the layout of run 057 (+40.8 ps); tile cache
       testbench, ``bank_latency_cycles 3``.
   * - F8
     - The plan says that every input reaches its register through at most one level of
       simple logic. ``axi_arready`` selects the hold muxes of 39 address and ID registers,
       and on the layout it passes a buffer, an inverter, a hold buffer and an AND2x6 of
       fan-out 36 before the mux, +14.8 ps at SS, the tightest input after the AXI read data.
     - low
     - Open. The plan names the fan-out, and the record gives its setup at SS with the AXI
       inputs.
     - Router's timer at SS, ``axi_arready`` to ``port_addr[23]`` (+14.8 ps).
   * - F9
     - The clock tree check keeps one starting port for each input register, the last that
       the timer lists, so a register reached from two interfaces is held to one window. A
       chain's first flop that is also an input port register would take the scan window,
       -37.5 to +37.5 ps, instead of -37.5 to 0. No chain starts at a port register on the
       layout of run 057.
     - low
     - Open. The check holds such a register to every window that reaches it.
     - Open: a broken case of ``make check-clock-tree`` with an input port register at the
       head of a chain.

Release 5.1, the reset gate of axi_arvalid
------------------------------------------

The change was reviewed against the requirements, the plan's sections on resets and port
registers, the interface specification and the RTL and functional constraints of commit
79f6916 (the gate ``arvalid_registered && rst_n`` and a false path from ``rst_n`` to
``axi_arvalid``), on the first gate stage's layout (one BUFx4 on the ``rst_n`` input, an
AND2x2). The reviewer's own timer sessions on that layout, small simulations of the RTL (a
reset shorter than the minimum, and a mutant that raises ``axi_arvalid`` between edges in
reset, which the reset bench failed at every offset) and a timing model written from a small
netlist with and without the false path are not kept in the repository. A fall of ``rst_n``
at seven points of the cycle, a release at the minimum length and in the cycle of a
synchronizer edge, a fabric that raises ARREADY in reset, the other outputs (``axi_rready``
has no reset rule in AXI4, the output stream is a plain valid/ready stream, the APB
completer's outputs matter only under PSEL, ``ref_out`` has no reset), scan shift and the
bypass under ``scan_mode``, unknown states at power-up and an SoC that resets the fabric
alone were found right.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The false path removes every check from ``rst_n`` to ``axi_arvalid``, the fall too,
       which is the edge that the fabric sees. Deleting it alone leaves the reset's general
       bound, which counts the mean clock arrival and the 480 ps output budget and fails by
       about 283 ps.
     - medium
     - Fixed. The false path is gone, and the reset's bound of one period covers the gate's
       path with ``rst_n``'s input delay counted from the pin, so that a fall reaches the
       fabric within one core period. The port budgets that the review proposed fail the
       sign-off's rules for an asynchronous input (run 062). The stage drives the gate's input
       from the port's net through two BUFx6f and uses an AND2x4 SLVT: 126.5 ps from pin to
       fabric budget at SS, +143.5 ps. The stage stops if the path is untimed or misses.
     - Run 062; the sign-off's timing of the record run (run 063).
   * - R2
     - The hand-off models gain a combinational arc from ``rst_n`` to ``axi_arvalid``, and
       ``axi_arvalid`` can now fall between clock edges. An SoC that cuts ``rst_n`` loses the
       bound on the fall, and a fabric whose AR input register is not reset by ``rst_n``
       itself samples an asynchronous fall.
     - medium
     - Fixed in the integration notes (Resets): the arc is named with its timing, the SoC
       keeps it timed, and the fabric's AR input stage takes ``rst_n`` as its asynchronous
       reset or ``rst_n`` falls at a clock edge.
     - The view check of the record run (run 063) compares the arc with the block.
   * - R3
     - The interface specification still gave the second or third edge for every reset
       effect, ``axi_arvalid`` among them, and never said that it is 0 right after the fall,
       which the reset bench checks.
     - medium
     - Fixed. The Resets section gives the third or fourth edge, and ``axi_arvalid`` at 0
       while ``rst_n`` is low, falling without a clock edge and seen at 0 by the fabric from
       the second edge after the fall at the latest.
     - ``make reset-arvalid-bench``.
   * - R4
     - The plan's rule that every output comes from a register through an inverter, with
       nothing between for the ``axi_ar*`` outputs, no longer holds for ``axi_arvalid``.
     - low
     - Fixed. The plan's port register rule and table name the AND with ``rst_n``.
     - Equivalence of the final netlist with the RTL.
   * - R5
     - A ``rst_n`` pulse shorter than the minimum (150 ps across an edge) raised
       ``axi_arvalid`` again 75 ps after an edge; the fabric took the burst and the block,
       reset an edge later, lost track of it. A pulse between edges dropped ``axi_arvalid``
       for 150 ps without resetting the block.
     - low
     - Outside the specification, no RTL change. The specification's minimum length says
       what a shorter ``rst_n`` can do to ``axi_arvalid``.
     - None within the specification; the reviewer's simulation, not kept.
   * - R6
     - On the layout a fall of ``rst_n`` later than about 30 ps into a cycle still shows
       ``axi_arvalid`` at 1 to the fabric at the next edge, since the path and the fabric's
       budget take most of a period, while the zero-delay bench sees 0 there.
     - note
     - The specification promises 0 from the second edge after the fall, which the bound of
       R1 backs. The bench keeps its zero-delay check of every edge.
     - The sign-off's timing of the path (run 063).
