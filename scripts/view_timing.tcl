# Port timing of the block, its model or its constraints

set corner $::env(CORNER)
set view $::env(VIEW)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Read the block with its cells and wires, or the model in a wrapper
if {$view ne "model"} {
    foreach flavour {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib.gz]] 0]
        }
        read_liberty [glob $::env(SEQ_LIB_DIR)/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_*.lib]
    }
    read_liberty $lib_dir/fakeram_256x128.lib
    read_verilog $::env(NETLIST)
    link_design parnaiba_erc
    read_spef $::env(SPEF_FILE)
} else {
    read_liberty $::env(MODEL_LIB)
    read_verilog $::env(NETLIST)
    link_design parnaiba_erc_wrapper
}
puts "view_timing: $view at $corner, [llength [get_cells *]] instances"

# Read the constraints
# The block and the model are timed from the ideal clock edge at the port. Their constraints measure port
# delays from the mean clock arrival once the tree is built, so here, with zero delays, the tree is marked as
# not built while they are read. The project's constraints are read as the sign-off reads them, behind the
# built tree and with its checks (in the form that the sign-off wrote them out, in ns), and the hand-off
# constraints as they are, in a plain session.
if {$view eq "signoff"} {
    # The sign-off's effective constraints name the register that each port budget counts from; several lie
    # within a fraction of a picosecond of the mean, so the helper in another session may pick another one.
    set_cmd_units -time ns -capacitance fF -resistance kohm
    read_sdc $::env(SDC_FILE)
    set_cmd_units -time ps -capacitance fF -resistance kohm
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1
} elseif {$view eq "handoff"} {
    read_sdc $::env(SDC_FILE)
} else {
    set clock_tree_built 0
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
}

# Read the worst slack at an input or the extreme arrival at an output, or with slack_only the worst slack
# at any port
# A port that no path leaves or reaches reads "none", and so does an input that drives nothing, which the
# timer gives a slack of 0. One held by case analysis reads "constant".
proc port_figure {pin side slack_only} {
    set vertex [lindex [$pin vertices] 0]
    if {$vertex eq ""} {
        return none
    }
    set input [expr {[get_property $pin direction] eq "input"}]
    if {$input} {
        set edges [$vertex out_edge_iterator]
        set loaded [$edges has_next]
        $edges finish
        if {!$loaded} {
            return none
        }
    }
    if {$input || $slack_only} {
        set path [sta::vertex_worst_slack_path $vertex $side]
    } else {
        set path [sta::vertex_worst_arrival_path $vertex $side]
    }
    if {$path eq "NULL" || $path eq ""} {
        return none
    }
    set value [expr {$input || $slack_only ? [$path slack] : [$path arrival]}]
    if {abs($value) > 1.0} {
        return none
    }
    return [format %.3f [sta::time_sta_ui $value]]
}

# Write the figures of every port
# The block and the model leave the clocks out. Under the project's and the hand-off constraints every port
# reads its setup and hold slack, the clocks with that of the paths that they launch and capture.
sta::find_requireds
set slack_only [expr {$view in {signoff handoff}}]
set output [open $::env(OUTPUT) w]
puts $output "port,direction,late,early"
set count 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {!$slack_only && $name in {clk apb_pclk}} {
        continue
    }
    set pin [[sta::top_instance] find_pin $name]
    set direction [get_property $port direction]
    if {[sta::pin_case_logic_value $pin] ne "X"} {
        puts $output "$name,$direction,constant,constant"
    } else {
        puts $output "$name,$direction,[port_figure $pin max $slack_only],[port_figure $pin min $slack_only]"
    }
    incr count
}
close $output
puts "view_timing: wrote $count ports to $::env(OUTPUT)"

# Time each listed path from an input port to an endpoint
# The paths of one input are timed together, one for each endpoint. A pattern matches a bracket of the
# netlist's escaped names neither as itself nor as ?, so each bracket stands as * and the exact name is
# picked from the pins found.
if {[info exists ::env(PAIRS)]} {
    set pairs [open $::env(PAIRS)]
    set wanted [dict create]
    foreach line [split [read $pairs] \n] {
        if {$line ne ""} {
            lassign $line side start endpoint
            dict lappend wanted [list $side $start] $endpoint
        }
    }
    close $pairs
    set output [open $::env(PAIRS_OUTPUT) w]
    puts $output "side,start,endpoint,slack"
    set count 0
    dict for {key endpoints} $wanted {
        lassign $key side start
        set pins {}
        foreach endpoint $endpoints {
            foreach pin [get_pins -quiet [string map {[ * ] *} $endpoint]] {
                if {[string map {\\ ""} [get_full_name $pin]] eq $endpoint} {
                    lappend pins $pin
                }
            }
        }
        set slacks [dict create]
        if {[llength $pins]} {
            foreach path_end [find_timing_paths -from [get_ports $start] -to $pins -path_delay $side \
                -group_path_count [llength $pins] -endpoint_path_count 1] {
                dict set slacks [string map {\\ ""} [get_full_name [$path_end pin]]] \
                    [format %.3f [sta::time_sta_ui [$path_end slack]]]
            }
        }
        foreach endpoint $endpoints {
            set slack [expr {[dict exists $slacks $endpoint] ? [dict get $slacks $endpoint] : "none"}]
            puts $output "$side,$start,$endpoint,$slack"
            incr count
        }
    }
    close $output
    puts "view_timing: wrote $count paths to $::env(PAIRS_OUTPUT)"
}
