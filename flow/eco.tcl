# Timing repair on the routed design

set corners {SS FF}
set clock_tree_built 1
source $::env(FLOW_ROOT)/flow/setup.tcl

set block [ord::get_db_block]
set rules $platform_dir/rcx_patterns.rules

# Time the extracted wires
proc time_extracted_wires {} {
    extract_parasitics -ext_model_file $::rules
    write_spef $::flow_dir/5_3_eco.spef
    read_spef $::flow_dir/5_3_eco.spef
    read_sdc $::env(SDC_FILE)
    report_corners eco
}
time_extracted_wires

# Decide on a round
# Hold is repaired before routing against estimated clock wires. The routed tree shifts the arrivals of
# neighbouring leaves by a few picoseconds, so scan links between gated groups lost up to 5 ps at FF.
# Ends under the routed hold margin are repaired here on the extracted wires.
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
if {$setup_slack >= 0 && $hold_slack >= $routed_hold_margin} {
    puts "eco: nothing to repair"
} else {
    # Note every cell and where it stands
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [$inst getLocation]
    }

    # Repair with the routes held
    # The guides are not kept in the database, so they are laid again first. Repair then times the
    # extracted wires of every net that it does not change.
    remove_fillers
    global_route
    read_spef $flow_dir/5_3_eco.spef
    global_route -start_incremental
    if {$setup_slack < 0} {
        repair_timing -setup -setup_margin 0
    }
    repair_hold $routed_hold_margin
    detailed_placement
    check_placement -verbose

    # Free the wires of every net that touches a new or moved cell
    set touched [dict create]
    set new_cells 0
    set moved_cells 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]} {
            if {[dict get $before $name] eq [$inst getLocation]} {
                continue
            }
            incr moved_cells
        } else {
            incr new_cells
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: $new_cells new cells, $moved_cells moved, [dict size $touched] nets routed again"
    global_route -end_incremental

    # Route the freed nets and fill the rows again
    detailed_route -output_drc $flow_dir/5_3_eco_drc.rpt -droute_time_limit 3600 -verbose 1
    set fill_masters {}
    foreach flavour {R L SL} {
        foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend fill_masters ${cell}_ASAP7_75t_$flavour
        }
    }
    filler_placement $fill_masters
    global_connect
    check_placement -verbose
    time_extracted_wires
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
puts "eco: $markers violations"

# Save the repaired design
if {$markers} {
    write_db $flow_dir/5_3_eco_failed.odb
    exit 1
}
write_db $flow_dir/5_3_eco.odb
