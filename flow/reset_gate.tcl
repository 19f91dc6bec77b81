# Reset gate of axi_arvalid on release 5.0's routed layout

set corners {SS FF}
set clock_tree_built 1
source $::env(FLOW_ROOT)/flow/setup.tcl

set block [ord::get_db_block]
set rules $platform_dir/rcx_patterns.rules

proc stop {message} {
    puts "reset_gate: STOP $message"
    exit 1
}

# Find the port buffers
# axi_arvalid leaves through its output buffer on the north edge. rst_n enters on the south edge.
proc port_buffer {port_name} {
    set net [[$::block findBTerm $port_name] getNet]
    set buffers {}
    foreach iterm [$net getITerms] {
        lappend buffers [$iterm getInst]
    }
    if {[llength $buffers] != 1 || ![string match BUF* [[[lindex $buffers 0] getMaster] getName]]} {
        stop "$port_name has no single port buffer"
    }
    return [lindex $buffers 0]
}
set output_buffer [port_buffer axi_arvalid]
set arvalid_net [[$output_buffer findITerm A] getNet]
set reset_net [[$block findBTerm rst_n] getNet]
puts "reset_gate: axi_arvalid leaves through [$output_buffer getName] from [$arvalid_net getName],\
    rst_n enters on [$reset_net getName]"

# Check that the layout is the one without the gate
set drivers {}
foreach iterm [$arvalid_net getITerms] {
    if {[$iterm isOutputSignal]} {
        lappend drivers [[$iterm getInst] getMaster]
    }
}
if {[llength $drivers] != 1 || [string match AND2* [[lindex $drivers 0] getName]]} {
    stop "the output buffer's input is not the arvalid register's output"
}

# Lay the guides again and hold every cell
# The guides are not kept in the database. Only the new cells may move in the legalization.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
global_route
global_route -start_incremental
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# Insert the gate before the output buffer
# The gate stands beside the buffer. Its rst_n input is taken from the port's own net, since the input buffer
# already drives the wire to the synchronizer at 150 ps of slew, and two buffers drive the 137 um up from the
# south edge, one beside the pin and one half way. The fall of rst_n is timed to the fabric within one cycle.
set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x4_ASAP7_75t_SL] reset_gate_arvalid]
set gated_net [odb::dbNet_create $block reset_gate_arvalid_out]
[$output_buffer findITerm A] disconnect
[$gate findITerm A] connect $arvalid_net
[$gate findITerm B] connect $reset_net
[$gate findITerm Y] connect $gated_net
[$output_buffer findITerm A] connect $gated_net
$gate setLocation {*}[$output_buffer getLocation]
$gate setPlacementStatus PLACED
set dbu [$block getDbUnitsPerMicron]
lassign [[[$block findBTerm rst_n] getBBox] ll] pin_x pin_y
lassign [$output_buffer getLocation] gate_x gate_y
set pin_x [expr {double($pin_x) / $dbu}]
set gate_x [expr {double($gate_x) / $dbu}]
set gate_y [expr {double($gate_y) / $dbu}]
set upper [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -load_pins [get_pins reset_gate_arvalid/B] \
    -location [list $gate_x [expr {$gate_y / 2}]] -buffer_name reset_gate_rst_n_upper -net_name reset_gate_rst_n_upper]
insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -load_pins [get_pins [$upper getName]/A] \
    -location [list $pin_x 3.0] -buffer_name reset_gate_rst_n_lower -net_name reset_gate_rst_n_lower
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Free the wires of every net that touches a new or moved cell
# A resized cell keeps its place and is counted apart.
set touched [dict create]
set new_cells {}
set moved_cells 0
set resized_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] x y old_master
        if {[list $x $y] ne [$inst getLocation]} {
            incr moved_cells
        } elseif {$old_master ne $master} {
            lappend resized_cells "$name $old_master $master"
        } else {
            continue
        }
    } else {
        lappend new_cells "$name $master"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] $net
        }
    }
}
dict set touched [$arvalid_net getName] $arvalid_net
dict set touched [$reset_net getName] $reset_net
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "reset_gate: [llength $new_cells] new cells, $moved_cells moved, [dict size $touched] nets routed again"
foreach entry $new_cells {
    puts "reset_gate: new cell $entry"
}
foreach entry $resized_cells {
    puts "reset_gate: resized cell $entry"
}
if {$moved_cells} {
    stop "$moved_cells cells of the released layout moved"
}
global_route -end_incremental

# Route the freed nets and fill the rows again
detailed_route -output_drc $flow_dir/5_4_reset_gate_drc.rpt -droute_time_limit 3600 -verbose 1
set fill_masters {}
foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# Time the extracted wires
extract_parasitics -ext_model_file $rules
write_spef $flow_dir/5_4_reset_gate.spef
read_spef $flow_dir/5_4_reset_gate.spef
read_sdc $::env(SDC_FILE)
report_corners reset_gate
report_checks -path_delay max -corner SS -from [get_ports rst_n] -to [get_ports axi_arvalid] \
    -fields {slew cap fanout} -digits 1 > $flow_dir/5_4_reset_gate_setup.rpt
set reset_slack {}
foreach corner $corners {
    foreach edge {rise fall} {
        foreach path_end [find_timing_paths -corner $corner -path_delay max -${edge}_from [get_ports rst_n] \
            -to [get_ports axi_arvalid] -group_path_count 1] {
            lappend reset_slack [expr {[$path_end slack] * 1e12}]
            puts [format "reset_gate: %s setup slack from the %s of rst_n to axi_arvalid %.1f ps" $corner $edge \
                [lindex $reset_slack end]]
        }
    }
    foreach side {max min} {
        foreach path_end [find_timing_paths -corner $corner -path_delay $side -from [all_registers -clock_pins] \
            -to [get_ports axi_arvalid] -group_path_count 1] {
            puts [format "reset_gate: %s %s slack from the arvalid register to axi_arvalid %.1f ps" $corner \
                [expr {$side eq "max" ? "setup" : "hold"}] [expr {[$path_end slack] * 1e12}]]
        }
    }
}
if {[llength $reset_slack] != 4} {
    stop "the path from rst_n to axi_arvalid is not timed at both corners and edges"
}
if {[tcl::mathfunc::min {*}$reset_slack] < 0} {
    stop "the path from rst_n to axi_arvalid misses setup"
}

# Check the electrical limits
# Release 5.0's layout broke none.
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/5_4_reset_gate_electrical.rpt
set report [open $flow_dir/5_4_reset_gate_electrical.rpt]
set electrical [string trim [read $report]]
close $report
if {$electrical ne ""} {
    puts $electrical
    stop "slew, capacitance or fanout limits broken"
}
puts "reset_gate: no slew, capacitance or fanout limit broken"

# Check the routes again
drt::check_drc -output_file $flow_dir/5_4_reset_gate_check.rpt
set markers 0
set report [open $flow_dir/5_4_reset_gate_check.rpt]
foreach line [split [read $report] \n] {
    if {[string match "violation type:*" $line]} {
        incr markers
    }
}
close $report
puts "reset_gate: $markers violations"

# Save the patched design
if {$markers} {
    write_db $flow_dir/5_4_reset_gate_failed.odb
    exit 1
}
write_db $flow_dir/5_4_reset_gate.odb
