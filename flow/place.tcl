# Detailed placement

source $::env(FLOW_ROOT)/flow/setup.tcl

set block [ord::get_db_block]

# Add the spare cells
source $::env(FLOW_ROOT)/flow/spares.tcl

# Bound the length of unbuffered wires
# Repeaters can stand only in rows, and across the macro field the rows are those of the pair channels.
# A limit of a quarter over the pitch of the pairs lets every long wire take a repeater in each channel that
# it crosses. Without it the reference bus crossed the field from one buffer at its west end.
set ram_lefts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend ram_lefts [[$inst getBBox] xMin]
    }
}
set ram_lefts [lsort -integer -unique $ram_lefts]
set pair_pitch [expr {([lindex $ram_lefts 2] - [lindex $ram_lefts 0]) / double([$block getDbUnitsPerMicron])}]
set max_wire_length [expr {round(1.25 * $pair_pitch)}]
puts [format "place: pairs %.2f um apart, wires of at most %d um" $pair_pitch $max_wire_length]

# Keep only the bus flops in the column groups
# Timing-driven placement puts the repeaters that it adds into the group of their driver, so a repeater of
# the east stage's input could not leave the west column.
foreach group [$block getGroups] {
    set released 0
    foreach inst [$group getInsts] {
        if {![in_units [$inst getName] ref_pipeline]} {
            $group removeInst $inst
            incr released
        }
    }
    puts "place: $released cells released from the group [$group getName]"
}

# Pull the driver of each column flop next to it
# The wire from the repeater before it is then the long one, and the wire repair splits it.
set pulled 0
foreach group [$block getGroups] {
    foreach flop [$group getInsts] {
        set data [$flop findITerm D]
        if {$data eq "NULL" || [$data getNet] eq "NULL"} {
            continue
        }
        set net [$data getNet]
        foreach iterm [$net getITerms] {
            set driver [$iterm getInst]
            if {[$iterm getIoType] ne "OUTPUT" || [$driver getGroup] ne "NULL" || [llength [$net getITerms]] != 2} {
                continue
            }
            if {![string match {INV*} [[$driver getMaster] getName]] && ![string match {BUF*} [[$driver getMaster] getName]]} {
                continue
            }
            $driver setLocation {*}[$flop getLocation]
            incr pulled
        }
    }
}
puts "place: $pulled drivers pulled to their column flops"

# Repair slew, capacitance, fanout and wire length
# This also builds the buffer tree of scan_en.
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length

# Repair setup with ideal clocks
# Hold waits for the clock tree, which changes it more than any placement step.
repair_timing -setup

# Take the cells that repair put inside a fenced column into its group
# Legalization would otherwise move each of them out of the column, into rows beside it that are full.
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
        continue
    }
    set joined 0
    foreach box [$region getBoundaries] {
        foreach inst [$block getInsts] {
            if {[$inst isFixed] || [$inst getGroup] ne "NULL"} {
                continue
            }
            set location [$inst getLocation]
            if {[lindex $location 0] >= [$box xMin] && [lindex $location 0] < [$box xMax]
                && [lindex $location 1] >= [$box yMin] && [lindex $location 1] < [$box yMax]} {
                $group addInst $inst
                incr joined
            }
        }
    }
    puts "place: $joined cells joined the group [$group getName]"
}

detailed_placement
optimize_mirroring
check_placement -verbose

# Check that every placed cell reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

# Report timing at the slow corner
estimate_parasitics -placement
puts "place: worst slack [format %.1f [sta::worst_slack -max]] ps, total negative slack\
    [format %.1f [sta::total_negative_slack -max]] ps"
puts "place: worst hold slack [format %.1f [sta::worst_slack -min]] ps"

# Name the worst setup paths
set ends {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack] {
    lappend ends [list [expr {[$path_end slack] * 1e12}] [get_full_name [$path_end startpoint]] \
        [get_full_name [$path_end endpoint]]]
}
foreach entry [lrange [lsort -real -index 0 $ends] 0 4] {
    puts [format "place: path %.1f ps from %s to %s" {*}$entry]
}
# Report the SRAM read cycle, from each SRAM's clock to the filter-input register
set ram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $ram_master"] -filter "name == clk"]
set ram_paths [find_timing_paths -from $ram_clock_pins -path_delay max -group_path_count 1]
puts "place: SRAM read cycle slack [format %.1f [expr {[[lindex $ram_paths 0] slack] * 1e12}]] ps"
report_checks -from $ram_clock_pins -path_delay max -fields {slew cap fanout} -digits 1 > $flow_dir/3_3_placed_sram_read.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > $flow_dir/3_3_placed_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $flow_dir/3_3_placed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/3_3_placed_electrical.rpt
report_design_area

# Save the placed design
write_db $flow_dir/3_3_placed.odb
write_def $flow_dir/3_3_placed.def
write_verilog $flow_dir/3_3_placed.v
