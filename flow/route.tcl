# Detailed routing

set corners {SS FF}
set clock_tree_built 1
source $::env(FLOW_ROOT)/flow/setup.tcl

set block [ord::get_db_block]

# Route the guides of the last stage again
# The guides are not kept in the database, and the route is the same as at the end of that stage.
set_global_routing_layer_adjustment $signal_layers 0.25
global_route

# Route in detail
# A route that has not closed after an hour of wall time stops with its violations, and the check below
# fails the stage on them.
detailed_route -output_drc $flow_dir/5_2_route_drc.rpt -droute_time_limit 3600 -verbose 1

# Fill the rows
# Decaps go first and fillers take the gaps that are left, so that every row is covered. Each threshold
# flavour has its own implant, so each gap takes the cells of its neighbours' flavour.
set fill_masters {}
foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# Count the violations
# Opens and shorts are judged again by sign-off's routing and LVS checks on the final layout.
drt::check_drc -output_file $flow_dir/5_2_route_check.rpt
set markers 0
set report [open $flow_dir/5_2_route_check.rpt]
foreach line [split [read $report] \n] {
    if {[string match "violation type:*" $line]} {
        incr markers
    }
}
close $report
puts "route: $markers violations after fill"

# Save the routed design
# A route that did not close is kept under another name, so that make does not take it for done.
if {$markers} {
    puts "route: the route did not close"
    write_db $flow_dir/5_2_route_failed.odb
    exit 1
}
write_db $flow_dir/5_2_route.odb
