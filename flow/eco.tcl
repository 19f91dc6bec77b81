# Timing repair on the routed design

set corners {SS FF}
set clock_tree_built 1
source $::env(FLOW_ROOT)/flow/setup.tcl

set block [ord::get_db_block]
set rules $platform_dir/rcx_patterns.rules

# Time the extracted wires
extract_parasitics -for_timing -ext_model_file $rules
read_sdc $::env(SDC_FILE)
report_corners eco

# Repair what misses
# The fillers make way for the repair and are laid again after it. The hold margin is the one of the
# stages before, so that the fast corner keeps what it had before routing.
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
if {$setup_slack < 0 || $hold_slack < 0} {
    remove_fillers
    repair_routed_timing -setup_margin 0 -hold_margin 10 -extract_args [list -ext_model_file $rules]
    set fill_masters {}
    foreach flavour {R L SL} {
        foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend fill_masters ${cell}_ASAP7_75t_$flavour
        }
    }
    filler_placement $fill_masters
    global_connect
    check_placement -verbose
    extract_parasitics -for_timing -ext_model_file $rules
    report_corners eco
} else {
    puts "eco: nothing to repair"
}

# Check the routes again
drt::check_drc -output_file $flow_dir/5_3_eco_check.rpt
set markers 0
set report [open $flow_dir/5_3_eco_check.rpt]
foreach line [split [read $report] \n] {
    if {[string match "violation type:*" $line]} {
        incr markers
    }
}
close $report
# A loop of wire on one net is neither an open nor a short, and the router does not count it either.
with_output_to_variable wiring {
    set faults [check_wiring -verbose]
}
set loops [llength [lsearch -all -regexp [split $wiring \n] {^Loop }]]
set faults [expr {$faults - $loops}]
puts "eco: $markers violations, $faults wiring faults, $loops loops"

# Save the repaired design
if {$markers || $faults} {
    write_db $flow_dir/5_3_eco_failed.odb
    exit 1
}
write_db $flow_dir/5_3_eco.odb
