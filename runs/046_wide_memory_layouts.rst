Run 046: first layouts of the wide-memory field
================================================

Release 4.0's RTL went through the flow with the field of the plan (one row of four pairs of
``fakeram_256x128``, read data facing the south band), release 3.0's outline, pins, grid
layers, spares and tree settings. Synthesis gives 58,531 cells, 17,161 of them registers,
and the floorplan stage counts them at 64.7% of the core with the SRAMs. The floorplan put
the M5 straps at an offset of 1.548 um, which puts a VDD and a VSS strap over the rows of
each of the four channels with 0.67 um to spare (design review W3); the floorplan check
counts one of each over every channel.

The first clock tree stopped in the scan order: the repair before the tree had put a pair
of inverters on ``scan_in[1]``, and ``flow/scan_order.tcl`` looked for a chain's first flop
through buffers only::

   Error: clock.tcl, 164 scan_order: chain 1 starts on no flop of its own

It now follows inverters too, as the scan shift simulation and the floorplan check already
did. The layout then routed without a router violation. Every unit's zone in
``flow/unit_zones.csv`` was written from this first placement.

The hold cells came out at 6,192, over the plan's bound of 6,000, with 1,668 on the SRAM
inputs against 1,109 in release 3.0. The clock tree check showed why: each 256 x 128 macro
was clocked within -27 to +5 ps of its 130 input registers at SS (-15 to +11 ps at FF),
while release 3.0's sixteen macros came 2 to 29 ps before theirs at FF. The kit's SRAM
needs about 50 ps of hold at every input, so each picosecond that the macro's clock comes
later costs delay on 130 inputs. Three layouts moved the SRAM gates earlier, and a fourth
tried the same for the reference bus's input column, whose clock came 1 to 3 ps after the
mean arrival (release 3.0: 4 ps before):

=================================  ============  ============  ============  ============
Figure                             A: gate one   B: two        C: two        D: as B, and
                                   level above   levels        levels and    the input
                                   its branch                  a buffer      column up one
=================================  ============  ============  ============  ============
hold cells                         6,192         5,734         5,670         5,180
of which SRAM inputs               1,668         709           1,055         697
of which bus inputs                1,611         1,648         1,645         1,195
of which bus outputs               477           786           680           850
SRAMs against inputs, SS (ps)      -27 to +5     -79 to -33    -50 to -10    -79 (fail)
core skew at SS (ps)               44.7          43.8          53.3          76.7
port registers from mean, SS (ps)  20.2          24.0          27.8          48.2 (fail)
flow setup SS, routed (ps)         +14.0         +17.9         +2.0          +16.9
flow hold FF, routed (ps)          +14.3         +14.0         +14.3         +14.4
SRAM read cycle, SS (ps)           +82.7         +85.5         +88.3
global route overflow (tracks)     36            49            49            66
placed cells                       71,732        71,658        71,264        70,907
cell area (um2)                    11,522        11,530        11,442        11,387
=================================  ============  ============  ============  ============

Each layout went to the routed database, which the flow reaches in about three minutes, and
was judged there with the clock tree check and the hold causes, which need the built tree;
the global route's overflow is read from the same runs. Layout B (commit 6689a81) puts bank
0's macro 79 ps before its registers at SS, beyond the clock tree
check's 60 ps: its gate two levels up lands on a net whose driver stands beside the macro.
Layout D, which drove each leaf buffer of the input column from the net above its own
driver, halved the bus inputs' hold cells but loaded the upper nets, and the skew and the
port registers failed the clock tree check; it was dropped. Layout C, each SRAM gate two
levels up through a BUFx4 of about half a level, keeps every check and the hold bound and
is the flow's setting (``ram_gate_levels_up`` and ``ram_gate_buffer``, commit c2ab356). Its flow setup
slack is thin because an AXI input path (``axi_rresp[1]`` to ``axi_error``) carries three
hold cells at a flop whose clock comes early at SS.

A whole sign-off of layout A (``signoff run``, own output folder, uncommitted tree)
passed every group but two::

   figures: bench_samples_per_cycle=0.8764 synth_cells=58757 die_area_um2=35725 core_area_um2=34040 cell_area_um2=11522 wire_length_um=5.4858e+05 power_mw=86.973 period_ns=0.8 setup_slack_ns=0.021017 hold_slack_ns=0.013869 timed_endpoints=72248 exceptions=18 excepted_endpoints=3896 max_delays_ns=10.8 energy_per_sample_pj=79.391
   SIGNOFF FAIL parnaiba_erc_1250_w128 (not signed off): 28 passed; failed: frozen, record; not applicable: antenna, rebuilt, levels, faults

``record`` failed for want of a row of the new limits, which the record run writes. The
frozen check could not read its start, release 3.0's routed layout, whose sixteen
``fakeram_256x64`` the configuration did not name::

   error run: openroad exited with 1: [WARNING ODB-0092] error: unknown library cell referenced (fakeram_256x64) for instance (u_tile_cache.u_bank0.u_ram)

The configuration now names that SRAM too; with it, ``--only frozen,macros,design`` passed
(ports, pins and outline equal release 3.0's). The same run gave 79.4 pJ a sample (86.97
mW at 0.8764 samples per cycle), a static drop of 1.17% and mutant scores of 100% and 90%.
On layout C the timing groups alone (``--only slack,clocks,electrical``) passed, with
setup +6.0 ps at SS and hold +13.8 ps at FF.
