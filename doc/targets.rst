Make targets
============

The Makefile builds the block's layout to a merged GDS, judges it with the sign-off command
and the project's own checks, and writes the hand-off views. Release 5.1's layout is release
5.0's routed layout, rebuilt from its commit, with the reset gate of ``axi_arvalid`` added by
a scripted stage, so by default the stages up to the routed timing repair are copied from
release 5.0's build. With ``LAYOUT_START=rtl`` every stage runs from the RTL, through
synthesis, placement, clock tree and routing. ``build/`` holds every generated file, and a
stage is redone when its inputs change. This page lists the targets that you run by hand.

Tests
-----

The test command, which CI runs, is ``make ci``. It runs the model's tests and the vector
check, the bank-conflict check and its broken map, the tile cache testbench and its run on
release 3.0's tile cache, the mutants of the bank clocks and of ``DECODE_ERROR``, the reset bench of
``axi_arvalid`` with its run on release 5.0's RTL and its two mutants, the top-level
testbench runs (the slot-pair run among them), the stream stall bench and the six
back-pressure mutants, the slot-pair count and its broken case, the check that the bench
cases are up to date, the STATUS bench and its clear-wins mutant, the ``PASS_COUNT`` wrap of
the unit bench and its saturating mutant, the sign-off groups that need only the sources
(lock, design, bench, mutants and coverage) with the sign-off configuration that the
Makefile names, the layout (release 5.0's, rebuilt, with the reset gate) with its checks,
the equivalence check of its final netlist against the RTL, the early sign-off check on the
placed DEF, the floorplan check and its broken cases (release 3.0's macro field among them),
the unit zones and a unit moved out of its zone, the pin table against release 5.0's pins
with a pin moved by one track and two pins swapped, the reset after scan on the final
netlist and its run without the reset, and the threshold-share checks. It took 27.6 minutes
at commit ac77a64 in a fresh clone with an empty home folder, beside the release run (28.1
at 506db4a). It
needs about 6 GB of free disk, since it rebuilds release 5.0's and release 3.0's layouts,
and ``.ci/run`` checks for 8 GB first (``CI_MIN_FREE_MB`` changes the bound).

Sign-off
--------

``make signoff`` rebuilds the frozen start layout from its release commit and checks it
against the released DEF, builds the main line's layout, runs the whole sign-off with the
configuration that the Makefile names and the project's own checks, and writes and checks
the hand-off views. It took 79.9 minutes in run 060 and runs outside CI. ``make drc-draws``
then runs the 14 further DRC draws on its GDS and says where the windows that no draw
checked lie.

The hand-off views are the merged GDS, the netlist with and without the physical-only cells,
the LEF abstract, Liberty and the sign-off command's SPEF at SS, TT and FF, stand-alone
constraints of both modes at each corner, the pin order, the list of spare cells and the
list of known model errors. ``make handoff`` writes them from the judged layout into
``build/handoff``, ``make check-views`` checks them, and ``make signoff`` does both.

Other targets
-------------

==============================  =========================================================
Target                          What it does
==============================  =========================================================
``make bench``                  every top-level testbench run and the tile cache testbench
``make bank-conflicts``         every window of a luma and a chroma plane through the bank
                                map; ``make bank-conflicts-broken`` a broken map
``make bank-activity``          the workload with the bank activity monitor bound in
``make power-analysis``         power of the judged layout by class, unit, bank and clock
                                gate
``make bank-clock-broken``      nine mutants of the SRAM clock gates, repeat suppression and
                                held words; ``make tile-cache-release-3-0`` release 3.0's
                                tile cache
``make decode-error-broken``    five mutants of ``DECODE_ERROR``; ``make
                                decode-error-release-2-0`` release 2.0's RTL
``make reset-after-scan``       a pass after every chain is shifted, without and with the
                                resets, on a gate netlist
``make drc-draws``              14 further DRC draws of the judged GDS
``make release-5-0-layout``     release 5.0's routed layout, rebuilt from its commit and held
                                to its released DEF; ``release-4-0-layout``,
                                ``release-3-0-layout``,
                                ``release-2-2-layout``, ``release-2-1-layout``,
                                ``release-2-0-layout`` and ``release-1-1-layout`` likewise
``make area-analysis``          cells and area by class and unit, hold cells by cause, unit
                                boxes, routing and density of release 2.2's layout (of the
                                main layout with ``AREA_ROOT=. AREA_NAME=main AREA_LAYOUT=
                                AREA_INTENT=flow/unit_zones.csv``)
``make hold-causes``            the area analysis of the judged layout, with the plan's bound
                                on hold cells
``make judge-global-route``     the layout at global route on wires estimated by the
                                extraction rules: timing, SRAM read cycle, power on the last
                                sign-off's activity table, clock tree check with the port
                                windows, hold cells by cause, overflow by layer, with the
                                guard bands of run 056
``make bench-fabric-latency``   the workload with the fabric at ``FABRIC_LATENCY`` cycles
                                (114 by default)
``make stream-stall-bench``     ``out_ready`` toggling and held low, AXI gaps, against the
                                vectors; ``make backpressure-broken`` six mutants
``make reset-arvalid-bench``    ``axi_arvalid`` while ``rst_n`` falls at seven points of a
                                cycle; ``make reset-arvalid-release-5-0`` release 5.0's RTL,
                                ``make reset-arvalid-broken`` two mutants
``make reset-gate-wires``       the reset gate's wiring against release 5.0's layout; ``make
                                reset-gate-wires-broken`` a layout without one net
``make slot-pairs``             the ordered slot pairs that the bench cases meet at a miss
``make status-bench``           set-wins of the W1C bits at the top level and in the unit;
                                ``make status-pass-count`` the top-level ``PASS_COUNT`` wrap
                                (17 minutes)
``make slack-by-unit``          setup slack of the placed layout by unit
``make check-unit-zones``       every unit's flops in its zone, placed; ``-final`` routed;
                                ``make unit-zones`` writes the zones from a placement
``make check-floorplan-final``  the floorplan and chain check on the routed layout
``make model-adder-trace``      the router's timing model of out_ready's cells against the
                                netlist (run 043)
``make check-release-views``    the hand-off abstract's outline and pins and its pin order
                                against release 5.0's
``make check-pin-table``        ``flow/pins.tsv`` and the placed pins against release 5.0's
``make model``                  the miss statistics and the cycle model of the miss path
``make synth``, ``place``       synthesis; the stages through detailed placement
``make slack-by-unit``          setup slack by unit of the placed design
``make final``, ``gds``         the stages through the reset gate and the final views, and
                                the merged GDS
``make handoff``                GDS, netlists, LEF, Liberty and SPEF by corner, SDC by mode
                                and corner, pin order, spare cells, model errors; ``make
                                check-views`` checks them
``make port-timing``            the models' port timing by interface and corner
``make worst-paths``            the worst paths of the last sign-off run, and the ten worst
                                setup and hold paths of the functional mode
``make picture``                the placed picture; ``make routed-picture`` the routed one
``make early``                  the early sign-off check on the placed DEF
``make scan-sim``               scan shift of all 17 chains on a netlist
``make xprop-sim``              four-state simulation of the RTL from an unknown start
``make report-sram-read``       the SRAM read cycle of the routed layout
==============================  =========================================================
