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

# Take out hold delay that the extracted wires do not need
# Hold is repaired before routing on estimated wires. At the AXI inputs the extracted wires left up to 35 ps
# more hold slack at FF than the margin, which the same delay cells cost over twice at SS. From each end under
# the setup bar, the chain of delay cells that feeds it alone is walked back, past a port buffer, and a cell
# goes while the end's hold slack, less the cell's delay and a fifth more for the wire, stays at the margin.
# Hold repair follows.
proc trim_hold_delay {setup_bar hold_margin} {
    set cells {}
    set nets {}
    set ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $setup_bar]
    foreach path_end $ends {
        set pin [$path_end endpoint]
        set hold_slack [get_property $pin slack_min]
        while {1} {
            set net [get_nets -quiet -of_objects $pin]
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $driver] != 1 || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] != 1} {
                break
            }
            set name [get_full_name [get_cells -of_objects $driver]]
            set input [get_pins -of_objects [get_cells $name] -filter "direction == input"]
            if {[regexp {^input\d+$} $name]} {
                set pin $input
                continue
            }
            if {![regexp {^hold\d+$} $name]} {
                break
            }
            set delay [expr {min([get_property $driver arrival_min_rise] - [get_property $input arrival_min_rise],
                [get_property $driver arrival_min_fall] - [get_property $input arrival_min_fall])}]
            if {$hold_slack - 1.2 * $delay < $hold_margin} {
                break
            }
            set hold_slack [expr {$hold_slack - 1.2 * $delay}]
            lappend cells $name
            lappend nets [get_full_name $net] [get_full_name [get_nets -of_objects $input]]
            set pin $input
        }
    }
    if {[llength $cells]} {
        remove_buffers $cells
    }
    puts "eco: [llength $cells] hold delay cells taken out at [llength $ends] ends under $setup_bar ps"
    return $nets
}

# Decide on a round
# Hold is repaired before routing against estimated clock wires. The routed tree shifts the arrivals of
# neighbouring leaves by a few picoseconds, so scan links between gated groups lost up to 5 ps at FF.
# Ends under the routed hold margin are repaired here on the extracted wires, and ends under the setup bar
# lose the hold delay that they do not need.
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
if {$setup_slack >= $trim_setup_bar && $hold_slack >= $routed_hold_margin} {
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
    set trimmed_nets [trim_hold_delay $trim_setup_bar $routed_hold_margin]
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
    foreach name $trimmed_nets {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            dict set touched $name $net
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
