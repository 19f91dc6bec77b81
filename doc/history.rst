Release history
===============

Parnaiba-ERC has had nine releases. Each is a commit and a release run, ``make signoff
SIGNOFF_ARGS=--release`` in a fresh clone of that commit with an empty build folder, and
each was judged against the locked limits of its grade. Release 5.1 is release 5.0 with
``axi_arvalid`` held low while ``rst_n`` is low, added to release 5.0's routed layout. Release
5.0 is the 1.333 GHz grade of the wide-memory derivative, with register slices at the AXI
ports, a skid buffer behind ``out_ready`` and input port registers clocked before the mean.
Release 4.0 is the wide-memory derivative of the 1.25 GHz grade: release 3.0's function,
registers, outline, pins and pin order, with the tile cache on the SoC's one tile-cache SRAM
type, the 256 x 128, in place of sixteen 256 x 64. Release 3.0 was the compact derivative,
release 2.2 gated the SRAM clocks for a third less energy, release 2.1 added STATUS bit
``DECODE_ERROR`` and the ID 0x4552_4302 to release 2.0, and releases 1.0 and 1.1 ran at
1.125 GHz. The newest release comes first below, each with the changes that the SoC saw.
The derivations are in the implementation plan, the notes for the current release in the
integration notes, and each run in its record under ``runs/``.

Release 5.1: axi_arvalid in reset
---------------------------------

Release 5.1 is commit 506db4a. Its release run (run 064), ``make signoff
SIGNOFF_ARGS=--release`` in a fresh clone of that commit, ended in SIGNOFF PASS with
30 checks passed at the release bars, both goals met (die 35,724.9 um2,
79.9 pJ a sample against 85.7 pJ), and every own check and the check of the hand-off views
passed. The SoC sees release 5.0's outline, LEF pins and pin order and a new arc from
``rst_n`` to ``axi_arvalid`` (integration notes, What changes from release 5.0).

Release 5.0's ``axi_arvalid`` stayed at 1 for three rising edges after ``rst_n`` fell, or
four, while a burst waited, since its register clears through the reset synchronizer. The
RTL now gates the port with ``rst_n`` itself, and a reset bench of the project's own checks
the port at every edge of a reset that falls at seven points of the cycle (verification plan,
Read address port in reset); it fails on release 5.0's RTL. A flow of the new RTL from the
start failed the clock tree check on two port registers and two scan chain heads (run 062),
so the gate was added to release 5.0's routed database by a scripted stage: three new cells,
none moved, five nets routed again, and the sign-off's frozen check holds placement and the
clock tree to release 5.0's layout. The path from ``rst_n`` through the gate keeps the reset's
bound of one period from the pin. A review of the change (design review, Release 5.1) found
no functional fault; its six findings were on that path's constraint, the views, the
specification and the plan, and each was fixed or is listed.

=================================  =====================  =====================================
Figure                             Release 5.0 (060)      Release 5.1 (064, equal to 063)
=================================  =====================  =====================================
setup func SS/TT/FF (ps)           +15.4/+82.8/+117.7     +14.2/+83.7/+117.3
hold func FF/TT/SS (ps)            +13.6/+20.9/+31.3      +13.6/+20.9/+31.3
setup shift SS (ps)                +4,983                 +1,568 (``rst_n`` to ``axi_arvalid``)
``rst_n`` to ``axi_arvalid``, SS   none                   126.5 ps from the pin, +143.5 ps
energy, power                      79.9 pJ, 93.21 mW      79.9 pJ, 93.21 mW
cells, hold cells                  73,003, 5,585          73,006, 5,585
frozen check                       ports, pins, outline   ports, pins, outline, placement,
                                   (release 4.0)          clock tree (release 5.0)
hand-off model errors              ``out_ready``          the same
                                   7.1/5.1/4.3 ps,
                                   ``axi_arready`` 2.1
=================================  =====================  =====================================

The runs: 062 (the gate, the trial flow from the RTL and the forms of the constraint), 063
(record run) and 064 (release run).

Open items of release 5.1, with their figures, are release 5.0's below but for these:

- A flow of the current RTL from the start does not pass the clock tree check (run 062),
  and CI runs release 5.0's stages with the gate instead of the flow's stages on the current
  RTL.
- A ``rst_n`` pulse shorter than the specification's minimum can raise ``axi_arvalid``
  again between edges (design review R5). The reset bench runs on RTL only.
- The worst setup path at SS is ``axi_arready`` into the AR skid entry at +14.2 ps, 1.5 ps
  below release 5.0's, after the extraction of the nets beside the new ``rst_n`` wire moved.
- Release 5.1's GDS had the sign-off's draw and eight further draws (run 065): 0 violations,
  261 of 390 windows, the windows of the three new cells among them. Release 5.0's draws
  (run 061) checked 281 of 390 windows of release 5.0's layout, which release 5.1 keeps but
  for the five nets of the new cells.

Release 5.0: the 1.333 GHz grade
--------------------------------

Release 5.0 is commit 270bc67. Its release run (run 060), ``make signoff
SIGNOFF_ARGS=--release`` in a fresh clone of that commit, ended in SIGNOFF PASS with 30
checks passed at the release bars, both goals met (die 35,724.9 um2 within the locked
35,600 to 35,731 um2, 79.9 pJ a sample against 85.7 pJ), and every own check and the check
of the hand-off views passed. The SoC sees release 4.0's outline, LEF pins and pin order with
the core clock at 750 ps (below, Changes seen by the SoC).

The derivation (plan, 1.333 GHz grade; run 055) timed release 4.0 at 750 ps: 214 endpoints
missed setup by up to 44.0 ps, the worst four of them port inputs into logic with hold cells,
while release 4.0's RTL synthesized for 750 ps closed every path inside the block with 12.5%
SLVT. The RTL therefore changed only at the ports (RTL freeze, Release 5.0): the fill
engine's beat registers became the R channel's port registers, the AR channel got a port
stage with a skid entry, and the output packer a skid entry behind ``out_ready``. The flow
clocks the input port registers 6 to 32 ps before the mean by branches of their own, and the
clock tree check holds every port register to its interface's window (run 057). The
judgment at global route now estimates by the extraction rules, with guard bands (run 056),
and passes on the main line. A review of the plan (design review, Release 5.0) found no
functional fault; its nine findings are on figures and wording, and the plan was corrected
by them. Three verification gaps of release 2.0 were closed: a project case brings all 992
ordered slot pairs together at a miss, a STATUS bench checks set-wins of ``DONE`` and
``AXI_ERROR``, and ``PASS_COUNT`` is run to its wrap.

=================================  =============  =====================================
Figure                             Release 4.0    Release 5.0 (run 060, equal to 059)
=================================  =============  =====================================
core clock                         800 ps         750 ps
setup func SS/TT/FF (ps)           +6.0/+93.9/    +15.4/+82.8/+117.7
                                   +137.8
hold func FF/TT/SS (ps)            +13.8/+21.0/   +13.6/+20.9/+31.3
                                   +33.4
energy, power                      78.9 pJ,       79.9 pJ, 93.21 mW
                                   86.39 mW
throughput                         0.8764         0.8746
static drop                        1.29%          1.26%
cells, hold cells                  71,256, 5,670  73,003, 5,585
threshold mix                      79.0/12.8/8.3  72.8/17.3/9.9
clock insertion SS, skew           292.1, 53.3    282.9, 54.4 (own check)
port registers at SS               27.8 ps        within 31.8 ps, inputs -32 to -6
SRAM read cycle SS                 +88.3 ps       +40.6 ps
global route overflow              49             98
hand-off model errors              ``out_ready``  ``out_ready`` 7.1/5.1/4.3 ps,
                                   5.1/4.1/3.4    ``axi_arready`` 2.1 ps at FF
=================================  =============  =====================================

The runs: 055 (derivation), 056 (judgment at global route on the extraction rules), 057
(port register clocks, trials p1 to p6 and the main line), 058 (the first record run, SIGNOFF
PASS, superseded by the port branch fix), 059 (record run), 060 (release run) and 061 (DRC
draws).

Open items of release 5.0, with their figures:

- The worst setup paths at SS are the AXI read data inputs into the beat registers (+15.4 ps
  at bit 238), each carrying the port buffer made an HB cell and one or two delay cells. The
  input port registers lie 6 to 32 ps before the mean, yet 599 hold cells stay on the AXI
  inputs and 1,099 on the reference bus inputs, because hold repair adds its margin of 10 to
  12 ps; removing them would need about 55 ps at SS, beyond the sign-off's 37.5 ps. The early
  clock moved 533 hold cells onto the fill engine's own paths (design review F1, F2).
- The AR port stage adds one cycle before each fill's first request (0.8746 samples a cycle
  against 0.8764, 0.8361 at 114 cycles of fabric latency; F4). The fabric latency bound
  stays at 125 cycles, 93.8 ns.
- The router's hand-off models read the setup of ``out_ready`` 7.1, 5.1 and 4.3 ps low at SS,
  TT and FF and of ``axi_arready`` 2.1 ps low at FF (listed with bounds, cause not traced);
  run 058's layout had them within 2 ps.
- The global route's overflow rose to 98 tracks (M4 61, M6 20, M2 16); detailed routing ended
  clean.
- The judgment at global route rests on guard bands measured on release 4.0's layout (4 ps,
  1,200 hold cells). On this layout its port registers read 2.1 ps earlier than routed and
  its hold cells 4,538 against 5,585 routed (+1,047). The flow's own estimates keep the
  platform's values, since the extraction rules there changed the tree (run 057, p5).
- The design review ran after the grade's first trial layouts, not before the first
  placement.
- The locked cases meet 718 of the 992 slot pairs under the strict count (the project's
  slot-pair case meets all); the top-level ``PASS_COUNT`` wrap takes 17 minutes and is left
  out of CI, whose unit bench runs the wrap; the top-level set-wins run relies on the APB
  bridge reading and writing in one core cycle.
- Two control mutants survive the sign-off's count (18 of 20), caught by ``make
  repeat-off-broken`` and ``bench-wait-broken``. The SRAM figures are estimates. No SoC tool
  has read the views.

Changes seen by the SoC
~~~~~~~~~~~~~~~~~~~~~~~

The module, the ports, the register map, ``ID`` (0x4552_4302), the outline (253.476 x
140.940 um), every pin's layer, shape and place, the pin order, the memory list (eight
``fakeram_256x128``) and the bank latency (3 cycles) are release 4.0's. The sign-off's
frozen check holds the ports, pins and outline to release 4.0's routed layout, and ``make
check-release-views`` holds the abstract's outline, every pin shape and the hand-off pin
order to it. What the SoC saw change:

=========================  ===================================  ===================================
Item                       Release 4.0                          Release 5.0
=========================  ===================================  ===================================
Core clock                 800 ps (1.25 GHz)                    750 ps (1.333 GHz)
Port budgets, outside      AXI 480 ps, output stream 355 ps,    the same in absolute time
                           reference bus 400 ps, APB 4.0 ns
Port registers' clock      within 27.8 ps of the mean at SS     inputs 6 to 32 ps before the mean
                                                                at SS, every one within 31.8 ps
Cycles at the AXI ports    first ``axi_arvalid`` of a fill 13   14 cycles after the request; R data
                           cycles after the request             and the output stream unchanged
Throughput, workload       0.8764 samples a cycle               0.8746 samples a cycle
Fabric latency bound       125 cycles (100 ns)                  125 cycles (93.8 ns)
Power on the workload      86.4 mW, 78.9 pJ a sample            93.2 mW, 79.9 pJ a sample
SRAM power assumption      6.68 mW each at full rate            7.12 mW each at full rate
Static drop in block       1.29% (8.1 mV)                       1.26% (7.9 mV)
Clock insertion, SS        292 ps (sign-off mean 296 ps)        sign-off mean 284 ps
Cells                      71,256                               73,003
Threshold mix              RVT 79.0%, LVT 12.8%, SLVT 8.3%      RVT 72.8%, LVT 17.3%, SLVT 9.9%
Timing models              ``out_ready`` setup 5.1, 4.1 and     ``out_ready`` setup 7.1, 5.1 and
                           3.4 ps low at SS, TT and FF          4.3 ps low at SS, TT and FF,
                                                                ``axi_arready`` 2.1 ps at FF
=========================  ===================================  ===================================

The port budgets count from the mean clock arrival at the block's registers, as before, and
stay in absolute time, so the wires and registers outside the block keep their budgets.
Inside the block every input port goes into a register through at most one level of logic
(the R data and response into the fill engine's beat registers, ``axi_arready`` and
``out_ready`` into the next valid flags and the hold of the port registers), and every
output comes from a register. The block clocks its input port registers before the mean
arrival (the reference bus column 15 to 32 ps before at SS, 9 to 19 ps at FF), which the SoC
saw only through the budgets.

The AR channel now has a port stage with a skid entry, which adds one cycle to each fill's
first request: ``axi_arvalid`` rises 14 core cycles after the miss's request instead of 13.
Bursts stay back to back while ``axi_arready`` is high. The R channel's beat is taken into
the beat registers in the cycle it is accepted, as before, and the STATUS bits still follow
an error beat by two cycles. The output stream holds a beat in a skid entry while
``out_ready`` is low and adds no cycle when it is high. ``axi_rready`` may now fall for a
cycle in some near-full cases where it stayed high.

The fabric latency bound stays at 125 core cycles (93.8 ns at 750 ps): the workload gives
0.8361 samples a cycle at 114 cycles (85.3 ns, the time of design review G4's 96 cycles at
889 ps) and falls to 0.8 at about 129 cycles (96.8 ns), against 0.8379 and about 129
cycles with release 4.0's RTL. The SRAMs' power assumption at 1.333 GHz is 7.12 mW each at
full rate (56.96 mW for the eight), the 3 mW of a 64-bit SRAM at 1.125 GHz scaled to the clock
and the word.

The hand-off views were written from the new layout at 750 ps, each corner's timing view in
a session of its own. ``out_ready`` no longer passes the output packer's adders, yet the
router's models read its setup 7.1, 5.1 and 4.3 ps low at SS, TT and FF and that of
``axi_arready`` 2.1 ps low at FF; the four errors were listed with bounds of 7.5, 5.5, 4.5
and 2.5 ps, and their cause was not traced (run 059).


Release 4.0: wide-memory derivative
-----------------------------------

Release 4.0 is commit 1e01151. Its release run (run 048), ``make signoff
SIGNOFF_ARGS=--release`` in a fresh clone of that commit, ended in SIGNOFF PASS with 30
checks passed at the release bars, both goals met (die 35,724.9 um2 within the locked
35,600 to 35,731 um2, 78.9 pJ a sample against 85.7 pJ), and every own check and the check
of the hand-off views passed. The SoC sees release 3.0's outline, LEF pins and pin order and
a new memory list (below, Changes seen by the SoC).

Targets and results
~~~~~~~~~~~~~~~~~~~

Every figure below comes from the release run, run 048, at commit 1e01151, whose figures
equal those that run 047 recorded, with release 3.0's figures (run 044) beside them.

.. list-table::
   :header-rows: 1
   :widths: 28 16 24 14 10 8

   * - Target (specification, 1.25 GHz grade, wide-memory derivative)
     - Limit
     - Measured (run 048)
     - Release 3.0
     - Source
     - State
   * - Die area, outline and pins of release 3.0
     - 35,600 to 35,731 um2 (locked goal); ports, pin shapes and outline of release 3.0
     - 35,724.9 um2: 253.476 x 140.940 um, core 249.156 x 136.620 um; ports, pins and
       outline equal
     - 35,724.9 um2
     - sign-off goals, frozen; ``make check-pin-table``, ``check-release-views``
     - closed
   * - Energy per output sample on the workload, at SS and 1.25 GHz
     - <= 85.7 pJ (locked goal)
     - 78.9 pJ: 86.39 mW at 0.8764 samples per cycle
     - 84.0 pJ (89.56 mW)
     - sign-off goals, power
     - closed
   * - Setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty, 800 ps
     - WNS >= 0
     - +6.0 ps (TT +93.9, FF +137.8); shift +4.93 ns
     - +19.8 ps
     - sign-off slack
     - closed
   * - Hold at SS, TT and FF, 8 ps uncertainty
     - WNS >= 0
     - +13.8 ps at FF in both modes (SS +33.4, TT +21.0)
     - +13.6 ps at FF
     - sign-off slack
     - closed
   * - Port budgets: AXI 480 ps, output 355 ps, reference bus 400 ps, APB 4.0 ns
     - as specified, in absolute time
     - met; port registers within 27.8 ps of the mean arrival at SS
     - 24.1 ps
     - sign-off sdc, clocks; ``make check-clock-tree``
     - closed
   * - SLVT share
     - <= 28% of cells
     - 8.3% of 71,256 cells (RVT 79.0%, LVT 12.8%)
     - 7.3% of 71,157
     - ``make check-vt-share``
     - closed
   * - Static IR drop at SS, 6.68 mW per SRAM
     - <= 3% per rail
     - 1.29% (8.1 mV); leakage 1.7 mW
     - 1.38% (8.7 mV)
     - sign-off ir, power
     - closed
   * - Bank latency, every bank
     - <= 4 cycles
     - 3 cycles on all 8 banks
     - 3 on 16 banks
     - ``tile_cache_tb``
     - closed
   * - Sustained throughput on the workload
     - >= 0.8 samples per cycle
     - 0.8764
     - 0.8525
     - sign-off bench
     - closed
   * - SRAM read cycle (design review R8, W2)
     - >= 0 at 800 ps
     - +88.3 ps at SS, routed (estimate, typical SRAM view)
     - +75.8 ps
     - ``make report-sram-read``
     - closed
   * - Clock tree, core clock at SS / TT / FF, with the eight gated SRAM branches
     - port registers within 40 ps of the mean; each SRAM within 60 ps of its input
       registers; slew limits
     - insertion 292.1 / 213.9 / 169.9 ps, skew 53.3 / 41.3 / 35.6 ps; SRAMs within 49.9 /
       37.7 / 30.7 ps, all before their registers
     - 268.4 / 199.1 / 160.2 ps, skew 61.5 at SS
     - ``make check-clock-tree``, sign-off clocks
     - closed
   * - DRC, LVS, routing
     - no marker beyond a stock block's
     - 0 markers in the sign-off's draw and in 14 further draws (run 049), which checked 283
       of the 390 windows (72.6%); LVS 7 of 7; 0 router violations
     - 0 (15 draws, 76.7%)
     - sign-off drc, lvs, routing
     - closed; 107 windows unchecked
   * - Utilization, size and unit zones
     - at most 71.4% from the 63.4% start (plan); cells at most 104,000; every unit in its
       zone
     - 67.1%; 71,256 placed cells (58,757 synthesized); 640 spare cells; 16 of 16 units in
       their zones
     - 66.8%; 71,157; 10 of 18 units outside
     - ``make check-utilization``, ``check-unit-zones``, sign-off size
     - closed
   * - Hold cells (plan, Wide-memory derivative)
     - at most 6,000, each traced to its cause
     - 5,670: SRAM inputs 1,055, port inputs and outputs 2,973, scan links 1,325,
       functional paths 317
     - 5,012
     - ``make hold-causes``
     - closed
   * - Hand-off views agree with the layout and the sign-off timing; LEF equal to release 3.0's
     - 2 ps (early figures 12 ps on the pessimistic side); outline, pins and order equal
     - constraints within 0.001 ps of the sign-off's paths and effective constraints;
       models within 0.92 ps, but the listed model error of ``out_ready`` (setup 5.1, 4.1
       and 3.4 ps at SS, TT and FF, pessimistic; run 043); LEF outline, 1,537 pin shapes and
       pin order equal release 3.0's
     - 1.9 ps; ``out_ready`` 6.3 and 3.6 ps
     - ``make check-views``, ``check-release-views``
     - closed, one model error listed
   * - Verification: coverage and mutants
     - 90% lines and branches; 85% and 70% of mutants
     - 98.6% / 96.7%; 30 of 30 and 18 of 20 caught
     - the same
     - sign-off coverage, mutants
     - closed

Build, runs and CI
~~~~~~~~~~~~~~~~~~

Release 4.0 is commit 1e01151, built and judged by run 048: ``make signoff
SIGNOFF_ARGS=--release`` in a fresh clone with an empty build folder, in 63.5 minutes on 15
cores beside the further DRC draws. Its record check found all 17 figures equal to run
047's. At that commit ``make signoff`` rebuilds release 3.0's routed layout from its commit
(dfb3668) under ``build/release_3_0``, holds its DEF to the released one by its checksum
(``make release-3-0-layout``), builds the wide-memory layout, and judges it with
``signoff/parnaiba_erc_1250_w128.toml``, which includes the locked wide-memory limits and
holds the ports, pins and outline to release 3.0's layout. It then runs the project's own
checks and writes and checks the hand-off views. The record run 047 took 59.6 minutes beside
CI and two DRC draws. ``make drc-draws`` runs the 14 further DRC draws on its GDS (run 049).

CI (``make ci``) took 11.3 minutes at commit 012cd07 beside the record run and 9.2 minutes
at commit 4431012. The CI run on record at commit d88ca62 failed after 134 s with no space
left on the device, because the machine's disk was full of the project's run folders.
Rerun at that commit in a fresh clone with 87 GB free, it passed in 9.3 minutes and filled
2.9 GB. ``.ci/run`` now stops at the start, with the figures, when less than 4 GB is free.
With that check, CI passed at commit 9bb02ca in 9.5 minutes.

Design
~~~~~~

The interface specification (Tile cache and fills, Banks) gives the eight-bank organization:
a cache word of twelve samples, bank 2 (y mod 4) + (w mod 2), two words to a fill beat, and
the argument that every window reads each bank at most once, which ``make bank-conflicts``
checks on 36,898,560 window positions. The plan (Wide-memory derivative) puts the eight
macros in one row of four face-to-face pairs with their read data facing the filter inputs
in the south band, and was reviewed before the first placement (design review, cases B1 to
B3 and W1 to W8). Review case W1 led to the one change of the contention rule: a fill word
may be written in a cycle whose read of its bank is served from the bank's held word, which
took the throughput from 0.8386 to 0.8764. The tile cache testbench was changed first and
fails on release 3.0's tile cache (``make tile-cache-release-3-0``). The RTL change is in
``runs/rtl_freeze.rst`` (Release 4.0). The first layouts and three ways to clock the SRAMs
are run 046. The SRAM gates are now driven two tree levels up through a buffer, which clocks
each macro 10 to 50 ps before its input registers at SS and took 600 hold cells off their
inputs. Against release 3.0 the eight macros are clocked 1.59 times a sample instead of
2.29, and the block draws 3.2 mW less at a higher throughput.

Record
~~~~~~

The record (run 047 and ``make hold-causes``, ``check-clock-tree``, ``worst-paths``,
``power-analysis``) gives, against release 3.0: cells by class (flops 17,161, logic 40,687,
hold 5,670, repair buffers 5,806, clock buffers 845, clock gates 185, spares 640, port
buffers 262), power by class (SRAM fixed 53.44 mW, SRAM macros 5.78, clock network 5.89,
registers 11.76, gates 9.51) and by unit (tile cache 8.32 mW with its SRAMs, reference bus
6.39, clock tree 5.18), the clock by sink class (at SS the free-running registers skew 43.4
ps, the gated ones 53.3, the port registers 51.9, the eight SRAMs 38.2), wire 547.0 mm and
49 tracks of global-route overflow (M4 19, M6 27, M2 3), and the ten worst paths of each
kind. The worst setup path at SS is ``axi_rresp[1]`` to ``u_fill_engine.axi_error`` (+6.0
ps). It has the AXI input budget of 480 ps, a capture flop clocked early at SS, and three
hold delay cells that its hold at FF needs. The worst hold paths at FF (+13.8 ps) are scan
links, held by the flow's routed hold margin.

Open items
~~~~~~~~~~

Each is listed with its reason.

- The router's timing models read ``out_ready``'s setup 5.1, 4.1 and 3.4 ps (SS, TT, FF)
  lower than the block, on the safe side, from its model of the output packer's chained full
  adders (run 043). The error is listed with its bounds in ``flow/model_errata.csv``.
- The sign-off's mutant count has two survivors among the control mutants (18 of 20, bar
  14): the read-repeat compare stuck at 0, which changes only the power and which ``make
  repeat-off-broken`` catches, and a wait-count bit of the fill engine, which changes only
  the timing and which ``make bench-wait-broken`` catches.
- Setup at SS closes by 6.0 ps, against 19.8 ps in release 3.0. The worst paths are AXI
  inputs whose flops are clocked early at SS and carry hold cells for FF.
- The reference bus's input column is clocked 1 to 3 ps after the mean arrival (release 3.0:
  4 ps before), so its 512 inputs took 1,645 hold cells against 791. A trial that clocked
  the column a tree level earlier failed the clock tree check (run 046, layout D).
- The global route leaves 49 tracks of overflow against the plan's 30. The router finished
  with none.
- The 15 DRC draws checked 283 of the 390 windows (72.6%). Of the 107 never checked, 88 lie
  over the SRAMs and 18 in the pair channels, and they hold 25.7% of the M6 wire (run 049).
- The first layouts were judged on the routed database, which the flow reaches in about
  three minutes, not at placement or global route (run 046). Judged again at global route
  after the fact (run 050, ``make judge-global-route``), layout B fails there as routed,
  layout A passes though its routed layout holds 6,192 hold cells, over the bound, and the
  released layout C fails the clock tree check by 2.9 ps (bank 0's SRAM 62.9 ps before its
  inputs at SS on the estimated wires, 49.9 ps routed). The target fails on the main line
  for that reason, while the routed checks pass.
- The SRAM figures rest on its typical view and are estimates, and so are the power figures.
- Releases 3.0, 2.2, 2.1 and 2.0 are rebuilt from their commits (``make
  release-3-0-layout``, ``release-2-2-layout``, ``release-2-1-layout``,
  ``release-2-0-layout``), and their whole sign-offs were run again from their commits
  beside the present lock (runs 051 to 054). In each, the DEF was equal to the released one,
  every group but the lock passed, the record's figures were equal, and every own check
  passed. Their lock groups fail, each only on files that its commit predates (the later
  releases' limits, and for 2.1 and 2.0 the two bench files with release 2.1's changes), so
  none of them signs off against the present lock.
- Release 2.0's other open items below stand (fill check 912 of 992 slot pairs, views not
  read by an SoC flow, reset ports as clocked checks in the models, shift-mode views need
  the clock gates without their ``when`` condition, the W1C set-wins rule and ``PASS_COUNT``
  wrap). The fabric latency bound is now 125 cycles (integration notes, Fabric latency).

Changes seen by the SoC
~~~~~~~~~~~~~~~~~~~~~~~

The module, the ports, the register map, ``ID`` (0x4552_4302), the outline (253.476 x
140.940 um), every pin's layer, shape and place, the pin order and the bank latency (3
cycles) are release 3.0's. The sign-off's frozen check holds the ports, pins and outline to
release 3.0's routed layout, and ``make check-release-views`` holds the abstract's outline
and every pin shape and the hand-off pin order to it. What the SoC saw change:

=======================  ===================================  ===================================
Item                     Release 3.0                          Release 4.0
=======================  ===================================  ===================================
Memory list              16 x ``fakeram_256x64``              8 x ``fakeram_256x128``
Throughput, workload     0.8525 samples a cycle               0.8764 samples a cycle
Power on the workload    89.6 mW, 84.0 pJ a sample            86.4 mW, 78.9 pJ a sample
SRAM clock edges         2.28 a sample, 12.1% of bank cycles  1.59 a sample, 17.3% of bank cycles
Static drop in block     1.38% (8.7 mV)                       1.29% (8.1 mV)
Clock insertion, SS      268 ps (sign-off mean 271 ps)        292 ps (sign-off mean 296 ps)
Cells                    71,157                               71,256
Threshold mix            RVT 77.2%, LVT 15.6%, SLVT 7.3%      RVT 79.0%, LVT 12.8%, SLVT 8.3%
Fabric latency bound     120 cycles (0.8 at about 125)        125 cycles (0.8 at about 129)
Timing models            ``out_ready`` setup 6.3 ps low at    ``out_ready`` setup 5.1, 4.1 and
                         SS and 3.6 ps at TT                  3.4 ps low at SS, TT and FF
=======================  ===================================  ===================================

The SoC's memory list for this block holds eight ``fakeram_256x128`` (16.72 x 84.00 um) in
one row of four face-to-face pairs in the middle of the block; the SoC's SRAM power
assumption of 6.68 mW for each at full rate gives the same 53.44 mW as release 3.0's
sixteen. The SRAMs sit under the block's own M5 to M9 grid and take no connection from the
top. The static drop is the block's own from its M9 supply pins, with the SRAMs' fixed term
in.

The bound on the fabric's read latency rises from 120 to 125 cycles (see Fabric latency):
with 32 reads outstanding and the workload's traffic, the cycle model keeps 0.8 samples a
cycle up to about 129 cycles from an address to its first beat (0.8207 at 120, 0.7981 at
130), against about 125 with release 3.0's organization. The throughput at the workload's 96 cycles rose from 0.8525 to 0.8764,
because a fill word may now be written in a cycle whose read of its bank is served from
the bank's held word.

After scan, functional use needs both resets, as the interface specification's Scan
section gives: assert ``rst_n`` and ``apb_presetn`` for at least 40 ns with both clocks
running once ``scan_en`` has fallen, release them, and wait five ``apb_pclk`` cycles before
the first register access. From the start of the shift until then, keep the AXI read port
away from the fabric (``axi_arready`` and ``axi_rvalid`` at 0) and ignore ``out_valid``.
``make reset-after-scan`` showed on the gate netlist that a pass without the resets never
completes (the shift leaves a pass running and the staging registers locked), and that a
pass after both equals a pass without scan, beat for beat.

The scan chains keep their count and ports; their lengths follow the 122 registers fewer
(1,067 flops on chains 0 to 15 but chain 9 with 1,066, and 80 on chain 16), and their order
follows the clock tree, so a test program must take the chains from release 4.0's netlist.
The 640 spare cells stand in 40 groups by module, listed in the hand-off's
``spare_cells.csv``.


Release 3.0: compact derivative
-------------------------------

Release 3.0 is commit dfb3668, built and judged by run 044 (SIGNOFF PASS at the release
bars, 30 checks): release 2.2's function, ports and pin order in an outline 15% smaller
(253.476 x 140.940 um), at 84.0 pJ a sample, setup +19.8 ps at SS, hold +13.6 ps at FF and
71,157 cells, with each scan chain reordered by the clock tree. To rebuild and judge it,
check out dfb3668 in a fresh clone beside the lock and run ``make signoff
SIGNOFF_ARGS=--release`` there. ``make release-3-0-layout`` rebuilds only its routed layout
and holds it to the released DEF (76ae31f3...). Run 051 ran its whole sign-off again from
that commit in a fresh clone beside the present lock (``make signoff``, 50.5 minutes): the
same DEF, 29 groups passed, the record's 17 figures equal, every own check passed, and the
lock group failed on the one locked file that the commit predates, release 4.0's wide-memory
limits. Of its open items, release 4.0 closes three: the unit zones are now held by a check,
the core clock's skew at SS fell from 61.5 to 53.3 ps and is split by sink class, and the
reset after scan is specified and tested (``make reset-after-scan``). The windows that its
15 DRC draws never checked all lie over the SRAMs or in the pair channels, and hold 27% of
its M6 wire (``scripts/drc_draws.py --unchecked`` on run 045's draws).

Changes seen by the SoC
~~~~~~~~~~~~~~~~~~~~~~~

The module, the ports, the register map, ``ID`` (0x4552_4302), the throughput (0.8525
samples per cycle on the workload) and the bank latency (3 cycles) are release 2.2's, and
every port stays on the same edge, on the same layer, in the same order along it (the
sign-off's frozen check and ``make check-release-views`` hold them). The outline, the pin
positions and the LEF are new:

=======================  ===================================  ===================================
Item                     Release 2.2                          Release 3.0
=======================  ===================================  ===================================
Outline                  275.076 x 152.820 um (42,037.1 um2)  253.476 x 140.940 um (35,724.9 um2)
Reference bus pitch      0.290 um on average                  0.267 um on average
North and south pins     x = 2.028 to 273.036 um              x = 1.884 to 251.724 um
Supply straps on M9      13 each                              12 each
Power on the workload    92.0 mW, 86.3 pJ a sample            89.6 mW, 84.0 pJ a sample
Static drop in block     1.20% (7.6 mV)                       1.38% (8.7 mV)
Clock insertion, SS      321 ps                               271 ps
Cells                    83,627                               71,157
Threshold mix            RVT 73.8%, LVT 18.8%, SLVT 7.4%      RVT 77.2%, LVT 15.6%, SLVT 7.3%
Timing models            ``out_ready`` setup 7.0 ps low and   ``out_ready`` setup 6.3 ps low at SS
                         hold 18.2 ps low at SS               and 3.6 ps at TT
=======================  ===================================  ===================================

The scan chains keep their ports and lengths, but their order inside the block follows the
clock tree, so a test program that names the flops of a chain by place must take them from
release 3.0's netlist.


Release 2.2: power recovery
---------------------------

Release 2.2 is commit b333302, built and judged by run 038 (SIGNOFF PASS at the release
bars, 30 checks): release 2.1's function, outline and pins in a new layout with a clock gate
in front of each SRAM and the suppression of repeated reads, at 86.3 pJ a sample (release
2.1: 129.2 pJ), setup +16.3 ps at SS, hold +13.0 ps at FF and 83,627 cells. Its RTL was the
main line's until release 4.0. To rebuild and judge it, check out b333302 in a fresh clone
beside the lock and run ``make signoff SIGNOFF_ARGS=--release`` there. ``make
release-2-2-layout`` rebuilds only its routed layout and holds it to the released DEF. The
lock now also holds the compact and wide-memory limits, which that commit does not. Run 052
ran its whole sign-off again from that commit beside the present lock (``make signoff``,
53.2 minutes): the same DEF, 29 groups passed, the record's 17 figures equal, every own
check passed, and the lock group failed on the two locked files that the commit predates,
the limits of releases 3.0 and 4.0. Its power analysis of release 2.1 (``make
power-analysis-2-1``) runs from its own commit, since the main line's bank monitor now has
eight banks. Its open items were the power-only control mutant, the model error of
``out_ready``, the cells of a spread request queue, the reset after scan, and the DRC draws'
71.2% of the windows.

Changes seen by the SoC
~~~~~~~~~~~~~~~~~~~~~~~

Nothing changed at the pins: the module, the ports, the register map, ``ID``
(0x4552_4302), the outline, every pin's layer, position and order, and the LEF abstract
were release 2.1's. The throughput on the workload (0.8525 samples per cycle) and the bank
latency (3 cycles) were unchanged. What changed:

=======================  ===================================  ===================================
Item                     Release 2.1                          Release 2.2
=======================  ===================================  ===================================
Power on the workload    137.6 mW, 129.2 pJ a sample          92.0 mW, 86.3 pJ a sample
SRAM clocks              every cycle                          gated: 12.1% of the cycles
Static drop in block     1.78% (11.2 mV)                      1.20% (7.6 mV)
Leakage (SS)             2.8 mW                               2.8 mW
Clock insertion, SS      279 ps                               321 ps
Cells                    74,854                               83,627
Threshold mix            RVT 76.7%, LVT 14.2%, SLVT 9.1%      RVT 73.8%, LVT 18.8%, SLVT 7.4%
Scan chains 0 to 15      1,011 flops (chain 9: 1,001; 12      1,075 flops (chain 9: 1,068)
                         and 13: 1,012, 1,013)
Spare cells free         604 of 640                           640 of 640 in 40 groups
Timing models            ``out_ready`` setup 4.2 ps low,      ``out_ready`` setup 7.0 ps low and
                         ``axi_rresp[0]`` hold 2.2 ps high    hold 18.2 ps low at SS
=======================  ===================================  ===================================

Each SRAM is clocked through a clock gate of its own, open only in the cycle in which the
SRAM reads or writes, and a read of the word that the bank read last, with no write
between, is served from a register instead of the SRAM. The SoC sees this only as lower
power and a lower static drop. ``scan_en`` opens the SRAM clock gates as it opens every
other clock gate, so in scan shift the SRAMs are clocked every cycle, as before; the data
read while ``scan_en`` is high are not defined, and functional operation after scan starts
with a reset.


Release 2.1: DECODE_ERROR and the revision in ID
------------------------------------------------

Release 2.1 is commit 5e9b01b, built and judged by run 034 (SIGNOFF PASS at the release
bars, 30 checks): a metal-only change of release 2.0 that added STATUS bit ``DECODE_ERROR``
and the ID 0x4552_4302, with setup +19.9 ps at SS, hold +13.3 ps at FF, 137.6 mW on the
workload and 74,854 cells. Its RTL and bench changes are in ``rtl/`` and ``tb/`` since
release 2.2. Its metal ECO stage, patches and configuration stay in its commit. To rebuild
and judge it, check out 5e9b01b in a fresh clone beside the lock and run ``make signoff
SIGNOFF_ARGS=--release`` there. ``make release-2-1-layout`` rebuilds only its routed layout
and holds it to the released DEF. Its lock group compares the clone with the lock in force,
whose ``tb/`` holds release 2.1's bench changes applied, where that commit keeps them as a
patch. Run 053 ran its whole sign-off again from that commit beside the present lock (``make
signoff``, 46.0 minutes): the same DEF, 29 groups passed, the record's 16 figures equal, the
wiring comparison and every own check passed, and the lock group failed on the three later
limits files and the two testbench files. Its open items were the DRC draws' 70.1% of the
windows, the model errors of ``out_ready`` and ``axi_rresp[0]``, and the same-cycle set and
clear of ``DECODE_ERROR`` reached only by a sweep of beat delays (3 of 13 trials). The
figures of its metal ECO stage are in the plan (Release 2.1 metal ECO).

Changes seen by the SoC
~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 was release 2.0's layout with new wiring and 36 spare cells:

=======================  ===================================  ===================================
Item                     Release 2.0                          Release 2.1
=======================  ===================================  ===================================
``ID``                   0x4552_4301                          0x4552_4302
STATUS bit 4             reads 0                              ``DECODE_ERROR`` (W1C), set by
                                                              DECERR beats
W1C mask of STATUS       bits 2 and 3                         bits 2, 3 and 4
``axi_rresp[0]``         not read, no load                    read; in release 2.2 through a
                                                              port buffer like the other inputs
=======================  ===================================  ===================================

Software that clears the error bits writes 0x18 to STATUS (0x8 alone leaves
``DECODE_ERROR`` set), and software that tells the releases apart reads ``ID``.


Release 2.0: the 1.25 GHz grade
-------------------------------

Release 2.0 is commit 59e2a96, built and judged by run 028: ``make signoff
SIGNOFF_ARGS=--release`` in a fresh clone with an empty build folder. To rebuild and judge
it, do the same in a fresh clone of that commit beside the lock. ``make release-2-0-layout``
rebuilds only its routed layout and holds it to the released DEF. Run 028 rebuilt release
1.1's routed layout from its commit and found its DEF equal to the released one, built the
grade, and passed 30 sign-off checks at the release bars (antenna, rebuilt, levels and
faults have nothing to judge). The record check found all 16 figures equal to run 026's. It
took 46 minutes on 15 cores: 4 to the merged GDS, 35 in the sign-off command at 4 jobs, and
7 in the own checks, the hand-off and its check. CI (``make ci``) took 6 to 7 minutes in a
fresh clone with an empty home folder. Run 054 ran its whole sign-off again from that commit
beside the present lock (``make signoff``, 48.9 minutes): the same DEF, 29 groups passed,
the record's 16 figures equal, every own check passed, and the lock group failed on the
three later limits files and the two testbench files with release 2.1's changes.

The grade runs the core clock at 800 ps with every other target of the specification
unchanged and the locked limits of the 1.25 GHz grade
(``signoff/parnaiba_erc_1250.limits.toml``). It takes release 1.1's place in the SoC
floorplan: the same module, ports, outline, pin positions and pin order. Its configuration
(in its commit) holds ports, pins, pin order and outline to release 1.1's routed layout,
which ``make release-1-1-layout`` rebuilds from its release commit (99a3ef5) under
``build/`` and holds to the released DEF by its checksum.

The plan (1.25 GHz grade) derives the grade. Release 1.1's own sign-off tables lose 928
endpoints at 800 ps, but the same RTL synthesized for 800 ps closes every group by cell
choice (run 023), so the RTL is release 1.1's. The layout is new: synthesis at 800 ps, the
pins from ``flow/pins.tsv`` (generated from release 1.1's layout), 40 groups of spare cells,
and a routed repair stage that takes out hold delay cells which the extracted wires do not
need (run 024). The changes that the SoC saw are below (Changes seen by the SoC).

Its open items, each with its reason:

- The router's timing models read the setup of ``out_ready`` 4.2, 3.7 and 2.7 ps lower than
  the block at SS, TT and FF. The error is listed with its bound (``flow/model_errata.csv``,
  handed off with the views), and the view check reports it and fails if it grows. Its cause
  in the router was not found (run 025).
- One mutant survives in the sign-off command's count, a stuck bit of the fill engine's wait
  count, which changes only the timing of a read issue pause. Only a checker inside the
  design sees it, and the command's bench may not reach inside. ``make bench`` and the tile
  cache bench catch it (verification plan, Known gaps).
- The top-level fill check brings 912 of the 992 ordered slot pairs together at a miss, and
  it assumes an order of lookups, fills and allocation that the specification leaves open.
- The set-wins rule of the W1C status bits is not observable at the ports, and
  ``PASS_COUNT`` is not run to its wrap.
- Paths through the SRAMs, the SRAM read cycle and the SRAMs' power rest on the SRAM's
  typical view and are estimates.
- The workload's rate counts the fabric's latency in core cycles (96). By the cycle model
  it stays at 0.8 or more up to about 120 cycles (integration notes, Fabric latency).
- The views have not been read by the SoC's own tools, and the Liberty models show the reset
  ports' paths as clocked checks. Shift-mode timing needs the kit's clock gates without the
  ``when`` condition on their clock arcs (integration notes, Hand-off constraints).

The hand-off views are the merged GDS, the netlist with and without the physical-only cells,
the LEF abstract, Liberty and the sign-off command's SPEF at SS, TT and FF, stand-alone
constraints of both modes at each corner, the pin order, the list of spare cells and the
list of known model errors. ``make handoff`` writes them from the judged layout into
``build/handoff``, ``make check-views`` checks them, and ``make signoff`` does both.

Changes seen by the SoC
~~~~~~~~~~~~~~~~~~~~~~~

The grade takes release 1.1's place without a change to the floorplan: the module, the ports,
the outline and every pin's layer, position and order are release 1.1's (the sign-off's
frozen check held them). What changed:

=======================  ===================================  ===================================
Item                     Release 1.1                          Release 2.0
=======================  ===================================  ===================================
Core clock               889 ps (1.125 GHz)                   800 ps (1.25 GHz)
Port budgets             AXI 480 ps, output stream 355 ps,    the same, in absolute time
                         reference bus 400 ps, APB 4.0 ns
Power on the workload    122.8 mW, 98.6 mW in the SRAMs       137.6 mW, 109.5 mW in the SRAMs
Leakage (SS)             2.5 mW                               2.8 mW
Static drop in block     1.40% (3 mW an SRAM)                 1.78% (3.34 mW an SRAM)
Threshold mix            RVT 83.3%, LVT 11.5%, SLVT 5.2%      RVT 76.7%, LVT 14.2%, SLVT 9.1%
Clock insertion, SS      304 ps                               279 ps
Timing models            at 889 ps                            at 800 ps, with one listed error
Spare cells              none                                 640 cells in 40 groups
=======================  ===================================  ===================================

The RTL, and so the behaviour at the ports cycle by cycle, is release 1.1's.


Release 1.1
-----------

Release 1.1 is commit 99a3ef5, built and judged by run 022 at 1.125 GHz. To rebuild and
judge it, check out that commit in a fresh clone and run ``make signoff
SIGNOFF_ARGS=--release`` there. ``make release-1-1-layout`` rebuilds only its routed layout.
Release 1.1 is release 1.0's layout with one functional ECO, which took the lower-numbered
of the free slots last used by one window first, as the interface specification, Tile cache
and fills, requires. Run 022 passed 30 sign-off checks at the release bars with setup +20.3
ps at SS, hold +13.4 ps at FF, 74,831 placed cells and mutants 30 of 30 and 19 of 20. Its
RTL change is in ``rtl/`` since the grade, and its ECO stage stays in its commit.

Release 1.0
-----------

Release 1.0 is commit 3c183f4, built and judged by run 019. To rebuild and judge it, check
out that commit in a fresh clone and run ``make signoff SIGNOFF_ARGS=--release`` there.

Run 019 was ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone with an empty build
folder. The release bars allow nothing open, and the record check found all 16 recorded
figures within 2% of run 018's. It closed every target of the specification, every sign-off
check (29 passed), the project's own checks and the check of the hand-off views, with setup
+20.4 ps at SS, hold +13.4 ps at FF, 74,735 placed cells and mutants 29 of 30 and 19 of 20.
Its open items were the two timing-only mutants, the slot order that release 1.1 changes,
the W1C set-wins rule and ``PASS_COUNT`` wrap, the SRAM estimates, and views whose
constraints sourced a helper of the sign-off command.
