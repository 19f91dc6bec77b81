# Global routing

set corners {SS FF}
set clock_tree_built 1
source $::env(FLOW_ROOT)/flow/setup.tcl

set block [ord::get_db_block]

# Route on the grid of gcells
# Each layer keeps a quarter of its tracks for the detailed router, as the platform does. A route that
# ends with overflow stops the stage, because detailed routing would not close it. The verbose report gives
# the usage and overflow of each layer.
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $flow_dir/5_1_congestion.rpt -verbose

# Time the global routes
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
report_corners global_route

# Repair the trees of the scan controls
# Case analysis holds scan_en and scan_mode in this mode, and wire repair passes over constant nets, but
# sign-off limits their slew as well. They are freed for this repair alone, with a fifth of the slew limit
# kept for extraction.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 20
read_sdc $::env(SDC_FILE)

# Repair on the global routes
# Legalizing the hold buffers moves their neighbours, so hold is repaired and routed twice.
repair_design
repair_timing -setup -setup_margin 5
foreach pass {1 2} {
    repair_hold 10
    detailed_placement
    global_route -congestion_report_file $flow_dir/5_1_congestion.rpt -verbose
    estimate_parasitics -global_routing
    report_corners global_route
}
check_placement -verbose
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > $flow_dir/5_1_global_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $flow_dir/5_1_global_route_hold.rpt
report_design_area

# Judge the routes before detailed routing
# A setup miss beyond 5% of the core period, or a hold miss beyond 10 ps, is not worth a detailed route.
# Smaller misses are left to the repair on extracted wires.
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "global_route: worst slack %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
if {$setup_slack < -0.05 * 750 || $hold_slack < -10} {
    puts "global_route: timing too far off for detailed routing"
    write_db $flow_dir/5_1_global_route_failed.odb
    exit 1
}

# Save the global routes
write_db $flow_dir/5_1_global_route.odb
write_guides $flow_dir/5_1_global_route.guide
