Run 063: record sign-off of release 5.1
=======================================

``make signoff SIGNOFF_ARGS=--record`` at commit d03dfed, in a fresh clone with an empty
build folder, 8 threads for the flow and 4 jobs for the sign-off, took 103.4 minutes (the
sign-off 68.7 of them)::

   PASS  frozen       5 of 5 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   SIGNOFF PASS parnaiba_erc_1333_w128: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The layout is release 5.0's with the reset gate (DEF a222749868a9943e26f7aa22c9b0d4d1, equal
to the main line's). The frozen check from release 5.0's layout, keeping ports, pins,
outline, placement and the clock tree, counted 3 cells added, none moved, removed or
resized, and 5 nets rerouted. Every own check passed but the view check, which failed the
hand-off constraints on the new path from ``rst_n`` to ``axi_arvalid``::

   check_views: FAIL SS func rst_n setup slack: 143.6 ps in the sign-off timing, 449.4 ps with the hand-off constraints, 305.8 ps apart
   check_views: FAIL SS shift axi_arvalid setup slack: 1567.8 ps in the sign-off timing, 1873.6 ps with the hand-off constraints, 305.8 ps apart

The sign-off leaves the output delay's reference arrival out of a bound that ignores clock
latency, while the hand-off writes ``axi_arvalid``'s output delay with that arrival taken
off, so the reset's bound left the path 305.8 ps more slack in the hand-off (222.2 ps at TT,
176.8 at FF). The hand-off now writes that path's bound less the arrival (commit df83a0f),
and the view check, run again on this run's build with the rewritten constraints, passed::

   check_views: SS: 2985 figures compared, largest difference 1.86 ps at out_ready (hold slack), 0 over 2.0 ps
   check_views: SS func: 2990 slacks of 1537 ports compared, 39 ports untimed on both sides, largest difference 0.001 ps at apb_prdata[13] (hold slack), 0 over 2.0 ps
   check_views: passed

Timing
------

=======================  ====================  ====================
Worst slack (ps)         Release 5.0 (059)     Run 063
=======================  ====================  ====================
setup func SS/TT/FF      +15.4/+82.8/+117.7    +14.2/+83.7/+117.3
setup shift SS           +4,983                +1,568
hold func FF/TT/SS       +13.6/+20.9/+31.3     +13.6/+20.9/+31.3
SRAM read cycle SS       +40.6                 +40.6
``rst_n`` to             none                  +143.5 (126.5 ps from the pin)
``axi_arvalid`` SS
=======================  ====================  ====================

The worst setup path at SS is now ``axi_arready`` into ``address_skid_valid`` at +14.2 ps
(+15.7 in release 5.0), then the AXI read data into the beat registers at +14.8 ps (bit 238,
+15.4 in release 5.0). The new wire of ``rst_n`` runs 137 um north through the block, and
the extraction of the nets beside it moved by a few tenths of a picosecond to 1.5 ps. The
shift mode's worst path is the reset's own, ``rst_n`` through the gate under the shift
bound of 10 ns with the 4.0 ns budgets at both ends. Hold is release 5.0's to the tenth.

Figures
-------

Cells 73,006 (release 5.0: 73,003), utilization 67.1%, SLVT 9.9%, hold cells 5,585 by the
same causes, power 93.21 mW and 79.9 pJ a sample at 0.8746, static drop 1.26% (7.9 mV), wire
566.3 mm, clock insertion at SS, TT and FF 282.9, 207.1 and 164.3 ps with the port registers
within 31.8, 23.1 and 18.7 ps of the mean, and the SRAMs within 15.2 ps of their inputs, each
as in run 059. The model errors of ``out_ready`` (7.1, 5.1 and 4.3 ps at SS, TT and FF) and
``axi_arready`` (2.1 ps at FF) are release 5.0's, within their listed bounds. The
``PASS_COUNT`` wrap and the fabric latency were not rerun in this run; ``make
bench-fabric-latency`` on the same RTL gave 0.8361 samples a cycle at 114 cycles.
