Run 047: record sign-off of the wide-memory derivative
======================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 012cd07 with an empty
build folder, in 59 min 36 s (release 3.0's layout rebuilt and held to its checksum, the
flow to the GDS, the sign-off command at 4 jobs beside CI and two DRC draws, then the own
checks and the hand-off). The sign-off command passed at the wide-memory limits and wrote
15 figures of ``parnaiba_erc_1250_w128`` to ``runs/signoff.csv``::

   figures: bench_samples_per_cycle=0.8764 synth_cells=58757 die_area_um2=35725 core_area_um2=34040 cell_area_um2=11442 wire_length_um=5.4701e+05 power_mw=86.393 period_ns=0.8 setup_slack_ns=0.005954 hold_slack_ns=0.013815 timed_endpoints=72248 exceptions=18 excepted_endpoints=3896 max_delays_ns=10.8 energy_per_sample_pj=78.862
   SIGNOFF PASS parnaiba_erc_1250_w128: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check passed, among them the hold cells by cause within the plan's bound::

   area: 5,670 hold cells, within the plan's 6,000

The layout is run 046's layout C. The release run follows at the commit that records these
figures.
