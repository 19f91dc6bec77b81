run,date,commit,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2)
001_stub_flow,2026-12-25,uncommitted,detailed placement,+11.2,0.0,-7.1,0.096,not routed,13457
002_reference_bus_repeaters,2026-12-25,uncommitted,detailed placement,-76.0,-117.1,-8.6,0.097,not routed,21231
003_west_units_unfenced,2026-12-25,uncommitted,detailed placement,-49.3,-68.9,-8.9,0.090,not routed,21259
004_units_placed,2026-12-25,uncommitted,detailed placement,+14.0,0.0,-8.2,0.097,not routed,21261
006_rtl_first_placement,2026-12-25,uncommitted,detailed placement,+13.4,0.0,-7.7,0.098,not routed,21621
007_column_groups,2026-12-25,uncommitted,detailed placement,+17.6,0.0,-7.9,0.098,not routed,21720
008_cordic_iterations,2026-12-25,4dcb9a1,synthesis,+4 (estimate),0,,,not routed,19326
009_placed_12_iterations,2026-12-25,40de70f,detailed placement,+11.2,0.0,-8.0,0.098,not routed,21455
010_first_route,2026-12-25,uncommitted,detailed routing,+36.4 (sign-off),0.0,-1.9 (FF),0 (7 gcell edges over the adjusted capacity),0,22652
011_bus_column_hold,2026-12-25,uncommitted,global routing (stopped),+14.6,0.0,-22.4 (FF),0,not routed,
012_sram_clock_branch,2026-12-25,uncommitted,detailed routing,+19.3,0.0,+8.3 (FF),0 (21 gcell edges over the adjusted capacity),0,22763
013_first_signoff,2026-12-25,uncommitted,sign-off (GDS),+23.7 (sign-off SS),0.0,+7.9 (sign-off FF),0,0,22763
014_second_signoff,2026-12-25,uncommitted,sign-off (GDS),+27.5 (sign-off SS),0.0,+8.0 (sign-off FF),0,1 (V0.M1.AUX.3),22988
015_signals_from_m2,2026-12-25,uncommitted,sign-off (drc slack electrical routing only),+24.0 (sign-off SS),0.0,+4.3 (sign-off FF),0,0,
016_signoff_pass,2026-12-25,0eecde9,sign-off (GDS),+24.0 (sign-off SS),0.0,+4.3 (sign-off FF),0,0,22742
017_hold_delay_cells,2026-12-25,79eff14,sign-off (slack clocks electrical only),+20.4 (sign-off SS),0.0,+13.4 (sign-off FF),0,not run,22656
018_closing_signoff,2026-12-25,1d98215,sign-off (GDS),+20.4 (sign-off SS),0.0,+13.4 (sign-off FF),0,0,22478
019_release_1_0,2026-12-25,3c183f4,sign-off (GDS) at the release bars,+20.4 (sign-off SS),0.0,+13.4 (sign-off FF),0,0,22478
020_eco_first_signoff,2026-12-25,c5950a8,sign-off (GDS): grid and ir failed,+20.3 (sign-off SS),0.0,+13.4 (sign-off FF),0,0,22477
021_eco_record_signoff,2026-12-25,63232cc,sign-off (GDS) with --record,+20.3 (sign-off SS),0.0,+13.4 (sign-off FF),0,0,22477
022_release_1_1,2026-12-25,99a3ef5,sign-off (GDS) at the release bars,+20.3 (sign-off SS),0.0,+13.4 (sign-off FF),0,0,22477
023_release_1_1_at_800ps,2026-12-25,6b23652 with the period at 800 ps,sign-off (slack electrical clocks frozen only): frozen pins failed,+28.1 (sign-off SS),0.0,+13.4 (sign-off FF),0,0,22795
024_grade_pins_and_spares,2026-12-25,uncommitted (before 675981c),routed repair stage,-0.1 (flow SS); +18.4 with the hold trim,-0.1; 0.0 with the trim,+14.1 (flow FF),0,0,22766
025_grade_first_signoff,2026-12-25,21c8d60,sign-off (GDS): record had no row; view check failed,+19.7 (sign-off SS),0.0,+12.6 (sign-off FF),0,0,22746
026_grade_record_signoff,2026-12-25,205ec59,sign-off (GDS) with --record,+19.7 (sign-off SS),0.0,+12.6 (sign-off FF),0,0,22746
027_release_2_0_stopped,2026-12-25,96f0ad9,stopped before synthesis (pin table check without its folder),not run,not run,not run,not run,not run,not run
028_release_2_0,2026-12-25,59e2a96,sign-off (GDS) at the release bars,+19.7 (sign-off SS),0.0,+12.6 (sign-off FF),0,0,22746
029_metal_eco_trial,2026-12-25,uncommitted (after 78b322f),metal ECO stage (flow extraction),+18.2 (flow SS),0.0,+13.6 (flow FF),n/a (incremental),0,22746
030_eco_first_signoff,2026-12-25,ce88d8a,sign-off (GDS): design listed 14 runs; record had no row,+19.9 (sign-off SS),0.0,+13.3 (sign-off FF),0,0,22746
031_eco_record_signoff,2026-12-26,18e8625,sign-off (GDS) with --record,+19.9 (sign-off SS),0.0,+13.3 (sign-off FF),0,0,22746
033_eco_drc_draws,2026-12-26,f875572,14 further DRC draws of the run 031 GDS,n/a,n/a,n/a,n/a,0 (15 draws; 314 of 448 windows),22746
032_release_2_1_first,2026-12-26,f875572,sign-off (GDS) at the release bars: PASS; own check eco-wires ran in the wrong folder,+19.9 (sign-off SS),0.0,+13.3 (sign-off FF),0,0,22746
034_release_2_1,2026-12-26,5e9b01b,sign-off (GDS) at the release bars,+19.9 (sign-off SS),0.0,+13.3 (sign-off FF),0,0,22746
035_power_analysis_2_1,2026-12-26,0671de7,power of release 2.1's rebuilt layout on the workload: 137.63 mW; 129.2 pJ per sample,n/a,n/a,n/a,n/a,n/a,22746
036_gated_layout_trials_a,2026-12-26,c2b0355,routed: SRAM gate on the branch net,+9.3 (flow SS),0.0,+14.0 (flow FF),0,0,n/a
036_gated_layout_trials_b,2026-12-26,c2b0355,routed: ICGx8DC on the branch net,+6.5 (flow SS),0.0,+13.7 (flow FF),0,0,n/a
036_gated_layout_trials_c,2026-12-26,3be6ba3,routed: SRAM gate one level up; power 91.96 mW (86.3 pJ),+10.9 (flow SS),0.0,+13.9 (flow FF),0,0,23732
037_record_signoff,2026-12-26,e36342f,sign-off (GDS) with --record: PASS; own check of the views failed (TT register choice; out_ready model),+16.3 (sign-off SS),0.0,+13.0 (sign-off FF),0,0,23732
038_release_2_2,2026-12-26,b333302,sign-off (GDS) at the release bars: PASS; every own check and the view check passed,+16.3 (sign-off SS),0.0,+13.0 (sign-off FF),0,0,23732
039_drc_draws_2_2,2026-12-26,e36342f,14 further DRC draws of the run 037 GDS,n/a,n/a,n/a,n/a,0 (15 draws; 319 of 448 windows),23732
040_area_analysis_2_2,2026-12-26,9da6cbe,release 2.2's routed layout read by the area analysis,n/a,n/a,n/a,20 edges,n/a,23732
041_compact_trials_a,2026-12-26,uncommitted,"routed: compact outline, scan by location; sign-off power 89.33 mW (83.8 pJ), drop 1.43%",+5.9 (sign-off SS),0.0,+12.3 (sign-off FF),35 edges,0,23336
041_compact_trials_b,2026-12-26,2027966,"routed: compact outline, scan order by the tree",+15.8 (flow SS),0.0,+14.3 (flow FF),21 edges,0,22911
042_record_signoff,2026-12-26,53bea9e,sign-off (GDS) with --record: PASS; own check of the views failed (two out_ready model errors gone),+19.8 (sign-off SS),0.0,+13.6 (sign-off FF),21 tracks,0,22911
043_out_ready_model,2026-12-26,ba2f3ff,trace of the out_ready model error on a netlist of its cells,n/a,n/a,n/a,n/a,n/a,n/a
044_release_3_0,2026-12-26,dfb3668,sign-off (GDS) at the release bars: PASS; every own check and the view check passed,+19.8 (sign-off SS),0.0,+13.6 (sign-off FF),21 tracks (M6 18),0,22911
045_drc_draws_3_0,2026-12-26,263e941,14 further DRC draws of the release 3.0 layout,n/a,n/a,n/a,n/a,0 (15 draws; 299 of 390 windows),22911
046_wide_memory_a,2026-12-26,uncommitted,"routed: one row of eight 256 x 128 SRAMs, gates one level up; sign-off: 28 passed, frozen and record failed",+21.0 (sign-off SS),0.0,+13.9 (sign-off FF),36 tracks (M4 15 M6 17),0,22916
046_wide_memory_b,2026-12-26,6689a81,"routed: SRAM gates two levels up; bank 0 79 ps early at SS (clock tree check failed)",+17.9 (flow SS),0.0,+14.0 (flow FF),49 tracks (M4 31 M6 13),0,22924
046_wide_memory_c,2026-12-26,c2ab356,"routed: SRAM gates two levels up through a buffer; sign-off timing groups passed",+6.0 (sign-off SS),0.0,+13.8 (sign-off FF),49 tracks (M4 19 M6 27),0,22837
046_wide_memory_d,2026-12-26,uncommitted,"routed: as b, bus input column one level earlier; skew 76.7 ps (clock tree check failed)",+16.9 (flow SS),0.0,+14.4 (flow FF),66 tracks (M4 39 M6 15),0,22782
047_record_signoff,2026-12-26,012cd07,sign-off (GDS) with --record: PASS; every own check and the view check passed,+6.0 (sign-off SS),0.0,+13.8 (sign-off FF),49 tracks (M4 19 M6 27),0,22837
048_release_4_0,2026-12-26,1e01151,sign-off (GDS) at the release bars: PASS; record 17 of 17; every own check and the view check passed,+6.0 (sign-off SS),0.0,+13.8 (sign-off FF),49 tracks (M4 19 M6 27),0,22837
049_drc_draws_4_0,2026-12-26,1e01151,14 further DRC draws of the release 4.0 layout,n/a,n/a,n/a,n/a,0 (15 draws; 283 of 390 windows),22837
050_global_route_a,2026-12-26,e5606e0,"global route, judged after the fact: as 046 layout a; passes every check there, routed 6,192 hold cells",+11.6 (estimate SS),0.0,+9.9 (estimate FF),36 tracks (M4 15 M6 17),not routed,22865
050_global_route_b,2026-12-26,e5606e0,"global route, judged after the fact: as 046 layout b; clock tree check fails at SS and TT (SRAM 91.1 ps early)",+16.8 (estimate SS),0.0,+9.1 (estimate FF),49 tracks (M4 31 M6 13),not routed,22884
050_global_route_c,2026-12-26,e5606e0,"global route, judged after the fact: the released layout; clock tree check fails at SS by 2.9 ps (SRAM 62.9 ps early, routed 49.9)",+13.5 (estimate SS),0.0,+9.8 (estimate FF),49 tracks (M4 19 M6 27),not routed,22789
051_release_3_0_rerun,2026-12-26,dfb3668,"release 3.0 whole sign-off again from its commit: FAIL on lock alone (release 4.0 limits file, which the commit predates); 29 groups passed; record 17 of 17; own checks passed",+19.8 (sign-off SS),0.0,+13.6 (sign-off FF),21 tracks (M6 18),0,22911
052_release_2_2_rerun,2026-12-26,b333302,"release 2.2 whole sign-off again from its commit: FAIL on lock alone (release 3.0 and 4.0 limits files, which the commit predates); 29 groups passed; record 17 of 17; own checks passed",+16.3 (sign-off SS),0.0,+13.0 (sign-off FF),0,0,23732
053_release_2_1_rerun,2026-12-26,5e9b01b,"release 2.1 whole sign-off again from its commit: FAIL on lock alone (later limits files; two bench files the lock holds with its patch applied); 29 groups passed; record 16 of 16; wiring comparison and own checks passed",+19.9 (sign-off SS),0.0,+13.3 (sign-off FF),0,0,22746
054_release_2_0_rerun,2026-12-26,59e2a96,"release 2.0 whole sign-off again from its commit: FAIL on lock alone (later limits files; two bench files of release 2.1); 29 groups passed; record 16 of 16; own checks passed",+19.7 (sign-off SS),0.0,+12.6 (sign-off FF),0,0,22746
055_derivation_750ps,2026-12-27,1e01151,"release 4.0 timed by the sign-off at 750 ps (214 endpoints miss) and its RTL synthesized for 750 ps through release 4.0's flow",-44.0 (sign-off SS; resynthesized -13.4 flow),-1610 (sign-off),+13.8 (resynthesized FF),not read,not run,22974
056_judge_extraction_rules,2026-12-27,c8c657c,"judgment at global route on the extraction rules, on release 4.0's layout at 800 ps: passes, clock net capacitance within 1% of the extraction",-0.0 (estimate SS),0.0,+9.8 (estimate FF),49 tracks,not run,22837
057_port_register_clocks,2026-12-27,6b66ed4,"port register clock branches, trials p1 to p6 and the main line's first routed layout; sign-off timing group passed",+13.5 (sign-off SS),0.0,+15.0 (sign-off FF),68 tracks,not run,22968
058_first_record_signoff,2026-12-27,a43bd59,"record run: SIGNOFF PASS, 29 passed; own checks passed but worst-paths-broken (chance); judgment at global route failed on one port branch",+13.5 (sign-off SS),0.0,+13.9 (sign-off FF),68 tracks,0,22968
059_record_signoff,2026-12-27,2a83fef,"record run: SIGNOFF PASS, 29 passed; own checks passed but the view check, on two unlisted model errors, which passed once listed",+15.4 (sign-off SS),0.0,+13.6 (sign-off FF),98 tracks (M4 61),0,22982
060_release_5_0,2026-12-27,270bc67,"release run of 5.0: SIGNOFF PASS, 30 passed at the release bars; record 17 of 17; every own check and the view check passed; 79.9 min",+15.4 (sign-off SS),0.0,+13.6 (sign-off FF),98 tracks (M4 61),0,22982
061_drc_draws_5_0,2026-12-27,2a83fef,"14 further DRC draws of run 059's GDS (the release's layout): 0 violations, 281 of 390 windows checked",+15.4 (sign-off SS),0.0,+13.6 (sign-off FF),98 tracks (M4 61),0,22982
062_reset_gate,2026-12-27,d03dfed,"reset gate of axi_arvalid: a flow from the RTL failed the clock tree check (axi_rready register +48.6 ps at SS); the gate added to release 5.0's routed database, 3 cells, 5 nets, 0 violations",+13.8 (flow SS),0.0,+14.2 (flow FF),98 tracks (release 5.0's),0,22983
063_record_signoff,2026-12-27,d03dfed,"record run of 5.1: SIGNOFF PASS, 29 passed; own checks passed but the view check, on the hand-off bound of rst_n to axi_arvalid, which passed once rewritten (df83a0f)",+14.2 (sign-off SS),0.0,+13.6 (sign-off FF),98 tracks (release 5.0's),0,22983
064_release_5_1,2026-12-27,506db4a,"release run of 5.1: SIGNOFF PASS, 30 passed at the release bars; record 17 of 17; every own check and the view check passed; 111.6 min",+14.2 (sign-off SS),0.0,+13.6 (sign-off FF),98 tracks (release 5.0's),0,22983
065_drc_draws_5_1,2026-12-27,506db4a,"8 further DRC draws of run 064's GDS (seeds 1 to 8; 9 to 14 not run): 0 violations, 261 of 390 windows checked",+14.2 (sign-off SS),0.0,+13.6 (sign-off FF),98 tracks (release 5.0's),0,22983
