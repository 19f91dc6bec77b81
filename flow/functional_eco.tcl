# Slot order ECO on the release 1.0 layout

set corners {SS FF}
set clock_tree_built 1
source $::env(FLOW_ROOT)/flow/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set eco_dir $::env(ECO_DIR)
set slots 32

proc stop {message} {
    puts "functional_eco: STOP $message"
    exit 1
}

proc master {name} {
    set cell [$::db findMaster $name]
    if {$cell eq "NULL"} {
        stop "the kit has no cell $name"
    }
    return $cell
}

proc output_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        stop "[$inst getName]/$pin is not connected"
    }
    return $net
}

proc pair {i j} {
    expr {$i * $::slots - $i * ($i + 1) / 2 + $j - $i - 1}
}

# Find the registers and nets by their RTL names
# Flop names carry the synthesized register kind after a dollar sign, and brackets are escaped in the
# database.
set older [dict create]
set a_first ""
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_address_unit\.older\\\[(\d+)\\\]\$} $name -> index]} {
        dict set older $index $inst
    } elseif {[regexp {^u_address_unit\.a_first\$} $name]} {
        set a_first $inst
    }
}
set pair_count [expr {$slots * ($slots - 1) / 2}]
for {set k 0} {$k < $pair_count} {incr k} {
    if {![dict exists $older $k]} {
        stop "register u_address_unit.older\[$k\] is missing"
    }
}
if {[dict size $older] != $pair_count} {
    stop "expected $pair_count u_address_unit.older registers, found [dict size $older]"
}
if {$a_first eq ""} {
    stop "register u_address_unit.a_first is missing"
}
set referenced {}
for {set s 0} {$s < $slots} {incr s} {
    set gate [$block findInst "u_address_unit.g_slot\\\[$s\\\].u_reference_gate.u_icg"]
    if {$gate eq "NULL"} {
        stop "clock gate u_address_unit.g_slot\[$s\].u_reference_gate is missing"
    }
    lappend referenced [output_net $gate ENA]
}
set bypass [$block findInst u_core_reset_sync.u_bypass]
if {$bypass eq "NULL"} {
    stop "cell u_core_reset_sync.u_bypass is missing"
}

# Read the names of the new registers
# Bit 0 of the window set is read by no pair, so synthesis leaves it out, and the patch adds bits 1 to 31.
set window_names [dict create]
set register_file [open $::env(ECO_REGISTERS)]
foreach line [split [read $register_file] \n] {
    if {[regexp {^u_address_unit\.window_slots\[(\d+)\]\tkept\t(\S+)\t} $line -> index register]} {
        dict set window_names $index [string map {[ \\[ ] \\]} $register]
    }
}
close $register_file
for {set s 1} {$s < $slots} {incr s} {
    if {![dict exists $window_names $s]} {
        stop "the resynthesized netlist has no register u_address_unit.window_slots\[$s\]"
    }
}
if {[dict size $window_names] != $slots - 1} {
    stop "the resynthesized netlist has [dict size $window_names] u_address_unit.window_slots registers, not [expr {$slots - 1}]"
}
puts "functional_eco: found $pair_count older registers, $slots reference gates, a_first and the core reset"

# Find the reset net beside the address unit
# The core reset leaves u_bypass active high and is spread by buffers and inverters. The new gates take
# the active-low branch whose driver stands closest to the older registers.
set center_x 0
set center_y 0
dict for {k inst} $older {
    lassign [$inst getLocation] x y
    incr center_x $x
    incr center_y $y
}
set center_x [expr {$center_x / $pair_count}]
set center_y [expr {$center_y / $pair_count}]
set reset_n ""
set best_distance 1e12
set frontier [list [list [output_net $bypass Y] 0]]
while {[llength $frontier]} {
    set frontier [lassign $frontier entry]
    lassign $entry net inversions
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV)x} $cell -> kind]} {
            continue
        }
        set parity [expr {$inversions + ($kind eq "INV")}]
        set next [output_net $inst Y]
        lappend frontier [list $next $parity]
        if {$parity % 2 == 1} {
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set reset_n $next
            }
        }
    }
}
if {$reset_n eq ""} {
    stop "no active-low branch of the core reset found"
}
puts "functional_eco: core reset taken from [$reset_n getName], [expr {$best_distance / 1000.0}] um from the registers"

# Note every cell and where it stands
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
}

# Lay the guides again and start incremental routing
# The guides are not kept in the database. Every edit below is made inside the incremental session, so
# that only the nets that it changes are routed again.
remove_fillers
global_route
global_route -start_incremental

# Cut the old next-state logic of the older registers
set old_nets {}
dict for {k inst} $older {
    set iterm [$inst findITerm D]
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
}

# Remove the gates that no longer drive anything
# The reset branch chosen above is kept, although it fed only the old logic.
set removed 0
set queue $old_nets
while {[llength $queue]} {
    set queue [lassign $queue net_name]
    set net [$block findNet $net_name]
    if {$net eq "NULL" || $net eq $reset_n || [llength [$net getBTerms]] || [$net isSpecial]} {
        continue
    }
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads} {
        continue
    }
    foreach driver $drivers {
        set master_cell [$driver getMaster]
        if {[regexp {^(SDF|DFF|DHL|DLL|ICG|TIE)} [$master_cell getName]] || [$master_cell getType] ne "CORE"} {
            continue
        }
        set used 0
        set inputs {}
        foreach iterm [$driver getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [$other isSpecial]} {
                continue
            }
            if {[$iterm isOutputSignal] && $other ne $net} {
                foreach load [$other getITerms] {
                    if {[$load isInputSignal]} {
                        set used 1
                    }
                }
            } elseif {[$iterm isInputSignal]} {
                lappend inputs [$other getName]
            }
        }
        if {$used} {
            continue
        }
        odb::dbInst_destroy $driver
        incr removed
        lappend queue {*}$inputs
    }
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "functional_eco: removed $removed cells of the old next-state logic"

# Add a cell at a place
set added [dict create]
proc add_cell {cell name x y connections} {
    set inst [odb::dbInst_create $::block [master $cell] $name]
    if {$inst eq "NULL"} {
        stop "could not create $name"
    }
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            stop "$cell has no pin $pin"
        }
        $iterm connect $net
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set ::added $name $inst
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        stop "could not create net $name"
    }
    return $net
}

# Place the cells of each slot among the older registers of its pairs
set slot_x {}
set slot_y {}
for {set s 0} {$s < $slots} {incr s} {
    set sum_x 0
    set sum_y 0
    for {set t 0} {$t < $slots} {incr t} {
        if {$t == $s} {
            continue
        }
        set k [expr {$s < $t ? [pair $s $t] : [pair $t $s]}]
        lassign [[dict get $older $k] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    lappend slot_x [expr {$sum_x / ($slots - 1)}]
    lappend slot_y [expr {$sum_y / ($slots - 1)}]
}

# Clear the window set on reset and in each lookup cycle
set first_n [output_net $a_first QN]
set clear [new_net u_address_unit.eco_window_clear]
add_cell NAND2x1_ASAP7_75t_R u_address_unit.eco_window_clear_gate $center_x $center_y \
    [list A $reset_n B $first_n Y $clear]

# Add the window set and the terms of each slot
# Each window register is clocked and scanned like the older register nearest to it. Slot 0 needs no
# window bit and slot 31 no copy of its reference, because no pair reads them.
set referenced_copy {}
set referenced_n {}
set kept_n {}
set extended_n {}
set window_registers {}
for {set s 0} {$s < $slots} {incr s} {
    set x [lindex $slot_x $s]
    set y [lindex $slot_y $s]
    set nearest ""
    set nearest_distance 1e12
    dict for {k inst} $older {
        lassign [$inst getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance < $nearest_distance} {
            set nearest_distance $distance
            set nearest $inst
        }
    }
    set reference [lindex $referenced $s]
    set inverse [new_net u_address_unit.eco_referenced_n_$s]
    add_cell INVx1_ASAP7_75t_R u_address_unit.eco_referenced_inverter_$s $x $y [list A $reference Y $inverse]
    set copy ""
    if {$s < $slots - 1} {
        set copy [new_net u_address_unit.eco_referenced_$s]
        add_cell BUFx2_ASAP7_75t_R u_address_unit.eco_referenced_buffer_$s $x $y [list A $reference Y $copy]
    }
    set kept ""
    set extended ""
    if {$s > 0} {
        set window_n [new_net u_address_unit.eco_window_slots_n_$s]
        set window_next [new_net u_address_unit.eco_window_next_$s]
        set kept [new_net u_address_unit.eco_kept_n_$s]
        set extended [new_net u_address_unit.eco_window_n_$s]
        set register [add_cell SDFHx1_ASAP7_75t_R [dict get $window_names $s] $x $y \
            [list CLK [output_net $nearest CLK] SE [output_net $nearest SE] D $window_next QN $window_n]]
        add_cell AOI21x1_ASAP7_75t_R u_address_unit.eco_window_next_gate_$s $x $y \
            [list A1 $inverse A2 $window_n B $clear Y $window_next]
        add_cell AND2x2_ASAP7_75t_R u_address_unit.eco_kept_gate_$s $x $y [list A $inverse B $reset_n Y $kept]
        add_cell AND3x1_ASAP7_75t_R u_address_unit.eco_window_gate_$s $x $y \
            [list A $inverse B $window_n C $reset_n Y $extended]
        lappend window_registers $register
    }
    lappend referenced_copy $copy
    lappend referenced_n $inverse
    lappend kept_n $kept
    lappend extended_n $extended
}

# Add the new next-state logic of each pair
# For i < j the register takes window_referenced[j] when slot i or j is referenced, and keeps its value
# otherwise. The AND-OR term is the inverse of that next state, with the reset folded into its inputs.
for {set i 0} {$i < $slots} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $slots} {incr j} {
        set k [pair $i $j]
        set register [dict get $older $k]
        lassign [$register getLocation] x y
        set term [new_net u_address_unit.eco_older_term_$k]
        set next [new_net u_address_unit.eco_older_next_$k]
        add_cell AO32x1_ASAP7_75t_R u_address_unit.eco_older_term_gate_$k $x $y \
            [list A1 [lindex $referenced_n $i] A2 [lindex $kept_n $j] A3 [output_net $register QN] \
                B1 [lindex $referenced_copy $i] B2 [lindex $extended_n $j] Y $term]
        add_cell INVx1_ASAP7_75t_R u_address_unit.eco_older_next_gate_$k $x $y [list A $term Y $next]
        [$register findITerm D] connect $next
    }
}
puts "functional_eco: added [dict size $added] cells"

# Link the window registers into one scan chain
# They go in by location in front of the chain flop nearest to the first of them, whose scan input they
# take over.
set ordered {}
set remaining $window_registers
lassign [[lindex $remaining 0] getLocation] cursor_x cursor_y
while {[llength $remaining]} {
    set best 0
    set best_distance 1e12
    for {set n 0} {$n < [llength $remaining]} {incr n} {
        lassign [[lindex $remaining $n] getLocation] x y
        set distance [expr {abs($x - $cursor_x) + abs($y - $cursor_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $n
        }
    }
    set register [lindex $remaining $best]
    lappend ordered $register
    set remaining [lreplace $remaining $best $best]
    lassign [$register getLocation] cursor_x cursor_y
}
set successor ""
set successor_distance 1e12
lassign [[lindex $ordered end] getLocation] end_x end_y
dict for {k inst} $older {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
    if {$distance < $successor_distance} {
        set successor_distance $distance
        set successor $inst
    }
}
set successor_input [$successor findITerm SI]
set chain_net [$successor_input getNet]
if {$chain_net eq "NULL"} {
    stop "[$successor getName] has no scan input"
}
$successor_input disconnect
foreach register $ordered {
    [$register findITerm SI] connect $chain_net
    set chain_net [output_net $register QN]
}
$successor_input connect $chain_net

# Find the chain that now holds the window registers
# Follow scan inputs, and the buffers and delay cells of repaired scan links, to the scan output port.
set chain ""
set net $chain_net
set steps 0
while {$chain eq "" && $steps < 5000} {
    incr steps
    set next ""
    foreach bterm [$net getBTerms] {
        if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
            break
        }
    }
    if {$chain ne ""} {
        break
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set cell [[$inst getMaster] getName]
        if {$pin eq "SI"} {
            set next [output_net $inst QN]
            break
        } elseif {[regexp {^(BUF|HB)} $cell]} {
            set candidate [output_net $inst Y]
            foreach load [$candidate getITerms] {
                if {[[$load getMTerm] getName] eq "SI" || [regexp {^(BUF|HB)} [[[$load getInst] getMaster] getName]]} {
                    set next $candidate
                }
            }
            if {[llength [$candidate getBTerms]]} {
                set next $candidate
            }
        }
    }
    if {$next eq ""} {
        stop "the scan chain through the window registers ends at [$net getName]"
    }
    set net $next
}
if {$chain eq ""} {
    stop "the scan chain through the window registers does not reach a scan output"
}

# Write the chain lengths
# The start's stitching log gives every chain; the window registers lengthen one of them.
set lengths [dict create]
set stitch_log [open $::env(START_STITCH_LOG)]
foreach line [split [read $stitch_log] \n] {
    if {[regexp {^scan_stitch: chain (\d+) has (\d+) flops} $line -> number length]} {
        dict set lengths $number $length
    }
}
close $stitch_log
if {![dict exists $lengths $chain]} {
    stop "the start's stitching log has no chain $chain"
}
dict incr lengths $chain [llength $window_registers]
dict for {number length} $lengths {
    puts "scan_stitch: chain $number has $length flops"
}
puts "functional_eco: window registers in chain $chain, ahead of [$successor getName]"

# Place the new cells without moving any other
proc place_new_cells {} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$::block getInsts] {
        if {[dict exists $::before [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
}
place_new_cells

# Time the patched logic and repair only what changed
# Every cell and net that the patch left alone is held with dont_touch, so repair can size, buffer and
# delay only the new cells and the nets that they join. The new nets have no routes yet, so every net is
# timed on placement estimates.
set new_names [dict keys $added]
set touched_nets [dict create]
dict for {name inst} $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched_nets [$net getName] 1
        }
    }
}
set_dont_touch [get_cells *]
unset_dont_touch [get_cells $new_names]
set_dont_touch [get_nets *]
unset_dont_touch [get_nets [dict keys $touched_nets]]
estimate_parasitics -placement
report_corners eco_patched
repair_design
repair_timing -setup -setup_margin 0
repair_hold $routed_hold_margin
report_corners eco_repaired
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
place_new_cells
check_placement -verbose

# Free the wires of every net that joins a new cell
set rerouted 0
set new_cells 0
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
        continue
    }
    incr new_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched_nets [$net getName] 1
        }
    }
}
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "functional_eco: $new_cells cells added, $removed removed, $rerouted nets to route"
global_route -end_incremental

# Route the freed nets and fill the rows again
detailed_route -output_drc $eco_dir/7_1_functional_eco_drc.rpt -droute_time_limit 3600 -verbose 1
set fill_masters {}
foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# Check that every cell is on the supply
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected} {
    stop "$unconnected supply pins are on no net"
}

# Check the routes
drt::check_drc -output_file $eco_dir/7_1_functional_eco_check.rpt
set markers 0
set report [open $eco_dir/7_1_functional_eco_check.rpt]
foreach line [split [read $report] \n] {
    if {[string match "violation type:*" $line]} {
        incr markers
    }
}
close $report
puts "functional_eco: $markers violations"
if {$markers} {
    write_db $eco_dir/7_1_functional_eco_failed.odb
    exit 1
}

# List the cells that the patch added and removed
# Fill is laid again, so it is left out. The list feeds the record and the frozen check's exceptions.
set fill_pattern {^(FILLER|DECAP)}
set cell_list [open $eco_dir/7_1_functional_eco_cells.txt w]
set after [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set after $name 1
    set cell [[$inst getMaster] getName]
    if {[regexp $fill_pattern $cell]} {
        continue
    }
    if {![dict exists $before $name]} {
        puts $cell_list "added $name $cell"
    } elseif {[dict get $before $name] ne [$inst getLocation]} {
        puts $cell_list "moved $name $cell"
    }
}
foreach name [dict keys $before] {
    if {![dict exists $after $name] && ![string match FILLER_* $name]} {
        puts $cell_list "removed $name"
    }
}
close $cell_list

# Time the extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/7_1_functional_eco.spef
read_spef $eco_dir/7_1_functional_eco.spef
read_sdc $::env(SDC_FILE)
report_corners functional_eco
write_db $eco_dir/7_1_functional_eco.odb
