# Metal-only ECO on the routed release 2.0 database

set corners {SS FF}
set clock_tree_built 1
source $::env(FLOW_ROOT)/flow/setup.tcl

set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)
set dbu [$block getDbUnitsPerMicron]

proc stop {message} {
    puts "metal_eco: STOP $message"
    exit 1
}

proc microns {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

# Note every cell as it stands
# The ECO may change wires only, so every cell, fill included, must keep its master, place and orientation.
proc cell_states {} {
    set states [dict create]
    foreach inst [$::block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $states
}
set cells_before [cell_states]

# Index the registers by their RTL names
# A register's cell carries its RTL name followed by the mapping suffix, such as $_DFFE_PP_.
set registers [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^([^$]+)\$_} $name -> rtl_name] && [regexp {^S?DFF|^SDF} [[$inst getMaster] getName]]} {
        dict set registers $rtl_name $inst
    }
}
proc register {rtl_name} {
    if {![dict exists $::registers $rtl_name]} {
        stop "no register $rtl_name"
    }
    return [dict get $::registers $rtl_name]
}
proc register_net {rtl_name pin} {
    set iterm [[register $rtl_name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        stop "register $rtl_name has no net on $pin"
    }
    return [$iterm getNet]
}

# Collect the core reset tree
# The tree starts at the scan bypass of the core reset synchronizer and runs through buffers and inverters
# added by repair. Each net is kept with its polarity.
set reset_root [$block findInst u_core_reset_sync.u_bypass]
if {$reset_root eq "NULL"} {
    stop "no core reset bypass cell"
}
set reset_nets [dict create]
set pending [list [list [[$reset_root findITerm Y] getNet] 0]]
while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inverted
    if {[dict exists $reset_nets [$net getName]]} {
        continue
    }
    dict set reset_nets [$net getName] [list $net $inverted]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} $master kind]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend pending [list [$output getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]]
            }
        }
    }
}
puts "metal_eco: core reset tree of [dict size $reset_nets] nets"

# Find the reset net in true polarity nearest to a place
proc nearest_reset {x y} {
    set best NULL
    set best_distance inf
    dict for {name entry} $::reset_nets {
        lassign $entry net inverted
        if {$inverted} {
            continue
        }
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] load_x load_y
            set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    return $best
}

# Check that a flop's clock comes from the clk port through buffers alone
proc check_free_running_clock {path net} {
    for {set step 0} {$step < 64} {incr step} {
        if {[$net getBTerms] ne "" && [[lindex [$net getBTerms] 0] getName] eq "clk"} {
            return
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            stop "spare flop $path is clocked through [expr {$driver eq "NULL" ? "an undriven net" : [$driver getName]}]"
        }
        set net [[$driver findITerm A] getNet]
    }
    stop "spare flop $path: no clock port found within 64 stages"
}

# Find a spare cell and check that it is free
# A free spare has every input on a tie-low of its group, or a flop's clock on the tree, and no output net.
proc spare {path master_name} {
    lassign [split $path /] module group cell
    set inst [$::block findInst spare_${module}_${group}_cell_$cell]
    if {$inst eq "NULL"} {
        stop "no spare cell $path"
    }
    if {[[$inst getMaster] getName] ne $master_name} {
        stop "spare $path is [[$inst getMaster] getName], not $master_name"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                stop "spare $path is in use: its $pin drives [$net getName]"
            }
        } elseif {$pin eq "CLK"} {
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
                stop "spare flop $path has no clock"
            }
            check_free_running_clock $path $net
        } elseif {$net eq "NULL" || ![string match spare_${module}_${group}_tie_net_* [$net getName]]} {
            stop "spare $path is in use: its $pin is not on its tie-low"
        }
    }
    return $inst
}

# Find the net that a scan chain takes from a register
# The register's output reaches the next scan input directly or through buffers and inverters.
proc next_scan_input {rtl_name} {
    set pending [list [register_net $rtl_name QN]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                return $iterm
            }
            if {[regexp {^(BUF|HB|INV)} $master] && [$inst findITerm Y] ne "NULL"} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return $bterm
            }
        }
    }
    stop "no scan input follows $rtl_name"
}

# Follow a chain from a flop to its scan output port
# Each step goes from a flop's output to the next scan input, through any buffers and inverters between.
proc chain_of {inst} {
    for {set step 0} {$step < 5000} {incr step} {
        set pending [list [[$inst findITerm QN] getNet]]
        set next NULL
        while {[llength $pending] && $next eq "NULL"} {
            set pending [lassign $pending net]
            foreach bterm [$net getBTerms] {
                if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
                    return $chain
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                set master [[$load getMaster] getName]
                if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                    set next $load
                    break
                }
                if {[regexp {^(BUF|HB|INV)} $master] && [[$load findITerm Y] getNet] ne "NULL"} {
                    lappend pending [[$load findITerm Y] getNet]
                }
            }
        }
        if {$next eq "NULL"} {
            stop "the chain after [$inst getName] ends without a scan output"
        }
        set inst $next
    }
    stop "a chain does not end"
}

# Read the gate patch
set patch_file [open $::env(GATE_PATCH)]
set gates {}
foreach line [split [read $patch_file] \n] {
    if {$line eq "" || [string match #* $line] || [string match gate\t* $line]} {
        continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 4} {
        stop "unreadable patch line: $line"
    }
    lappend gates $fields
}
close $patch_file
puts "metal_eco: [llength $gates] gates in the patch"

# Resolve every spare and every named net before changing anything
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}
set patch_nets [dict create]
proc patch_net {name} {
    if {![dict exists $::patch_nets $name]} {
        if {[$::block findNet eco_$name] ne "NULL"} {
            stop "net eco_$name exists already"
        }
        dict set ::patch_nets $name [odb::dbNet_create $::block eco_$name]
    }
    return [dict get $::patch_nets $name]
}
# Find the capture mux of a register
# The mux is the cell that drives the register's D pin, and it must be the AND-OR that synthesis built.
proc capture_mux {rtl_name} {
    set driver NULL
    foreach iterm [[register_net $rtl_name D] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL" || ![string match AO32* [[$driver getMaster] getName]]} {
        stop "the D pin of $rtl_name is not driven by its AND-OR capture mux"
    }
    return $driver
}

set plan {}
set gate_cells [dict create]
foreach gate $gates {
    lassign $gate gate_name spare_path master_name pins
    set inst [spare $spare_path $master_name]
    if {[lsearch -exact [dict values $gate_cells] $inst] >= 0} {
        stop "$gate_name: spare $spare_path is taken twice"
    }
    dict set gate_cells $gate_name $inst
    lassign [$inst getLocation] x y
    foreach assignment $pins {
        if {![regexp {^(\w+)=(\w+):?(.*)$} $assignment -> pin kind value]} {
            stop "$gate_name: unreadable pin $assignment"
        }
        if {$pin ne "SO" && [$inst findITerm $pin] eq "NULL"} {
            stop "$gate_name: $master_name has no pin $pin"
        }
        switch $kind {
            q {set net [register_net $value QN]}
            se {set net [register_net $value SE]}
            port {
                set net [$block findNet $value]
                if {$net eq "NULL" || [$block findBTerm $value] eq "NULL"} {
                    stop "$gate_name: no port $value"
                }
            }
            reset {set net [nearest_reset $x $y]}
            n {set net $value}
            mux - muxpin {
                if {![regexp {^(.+)/(\w+)$} $value -> rtl_name mux_pin]} {
                    stop "$gate_name: unreadable mux pin $value"
                }
                set mux_iterm [[capture_mux $rtl_name] findITerm $mux_pin]
                if {$mux_iterm eq "NULL" || [$mux_iterm getNet] eq "NULL"} {
                    stop "$gate_name: the capture mux of $rtl_name has no net on $mux_pin"
                }
                set net [expr {$kind eq "mux" ? [$mux_iterm getNet] : [list $mux_iterm $rtl_name]}]
            }
            link {set net [[next_scan_input $value] getNet]}
            next {
                set net [next_scan_input $value]
                if {[$net getTypeName] ne "dbITerm"} {
                    stop "$gate_name: a chain that ends on a port is not handled"
                }
            }
            default {stop "$gate_name: unknown signal kind $kind"}
        }
        lappend plan [list $gate_name $inst $pin $kind $net]
    }
}

# Lay the guides again and open an incremental route
# The guides are not kept in the database. Global routing of the unchanged design lays them as they were.
set_global_routing_layer_adjustment $signal_layers 0.25
global_route
global_route -start_incremental

# Connect the patch
# Each spare pin leaves its tie-low for its signal. A register whose D pin the patch takes over keeps its old
# net as an input of the patch. A flop put into a chain takes the scan input of the register behind it, and
# that input moves to the flop's output, so chain steps are connected last.
set chain_moves {}
set mux_registers {}
set plan [concat [lsearch -all -inline -not -index 3 $plan next] [lsearch -all -inline -index 3 $plan next]]
set kept_spares [dict create]
set kept_ties [dict create]
foreach step $plan {
    lassign $step gate_name inst pin kind net

    # Free the spare and its tie-low from the hold that kept repair off them
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        dict set kept_spares [$inst getName] $inst
    }

    # Move the scan input that followed a register onto the new flop
    if {$kind eq "next"} {
        set flop_output [[$inst findITerm QN] getNet]
        if {$flop_output eq "NULL"} {
            stop "$gate_name: the flop's QN has no net"
        }
        touch [$net getNet]
        $net disconnect
        $net connect $flop_output
        touch $flop_output
        lappend chain_moves [list $gate_name $inst [[$net getInst] getName]]
        continue
    }

    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} {
        [$iterm getNet] setDoNotTouch 0
        dict set kept_ties [[$iterm getNet] getName] [$iterm getNet]
    }
    touch [$iterm getNet]
    $iterm disconnect
    switch $kind {
        n {set net [patch_net $net]}
        muxpin {
            lassign $net mux_iterm rtl_name
            touch [$mux_iterm getNet]
            $mux_iterm disconnect
            set net [patch_net $gate_name]
            $mux_iterm connect $net
            lappend mux_registers $rtl_name
        }
    }
    $iterm connect $net
    touch $net
}
dict for {name inst} $kept_spares {
    $inst setDoNotTouch 1
}
dict for {name net} $kept_ties {
    $net setDoNotTouch 1
}

# Check every patch net
# Each has one driver and at least one load.
dict for {name net} $patch_nets {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers != 1 || $loads < 1} {
        stop "patch net eco_$name has $drivers drivers and $loads loads"
    }
}
dict for {gate_name inst} $gate_cells {
    lassign [$inst getLocation] x y
    puts "metal_eco: $gate_name uses [$inst getName] ([[$inst getMaster] getName]) at [microns $x] [microns $y]"
}

# Free the wires of every changed net and route them on the grid
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "metal_eco: [dict size $touched] nets routed again"
global_route -end_incremental

# Report the ends that the patch reaches
# The new flops, the registers whose D pin the patch took over and the scan inputs it moved are timed at
# their worst corner, with the worst slack of the whole block.
set patch_ends {}
dict for {gate_name inst} $gate_cells {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend patch_ends [$inst getName]/D
    }
}
foreach rtl_name $mux_registers {
    lappend patch_ends [[register $rtl_name] getName]/D
}
foreach move $chain_moves {
    lassign $move gate_name inst next_name
    lappend patch_ends [$inst getName]/SI $next_name/SI
}
proc report_patch {stage} {
    foreach end $::patch_ends {
        set pin [get_pins $end]
        puts [format "metal_eco: %s %-50s setup %7.1f ps  hold %6.1f ps" $stage [string map {\\ ""} $end] \
            [get_property $pin slack_max] [get_property $pin slack_min]]
    }
    puts [format "metal_eco: %s block setup %.1f ps, hold %.1f ps" $stage [sta::worst_slack -max] [sta::worst_slack -min]]
}
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
report_patch global_route
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "global_route"} {
    write_db $eco_dir/7_2_metal_eco_global.odb
    puts "metal_eco: stopped after global routing"
    exit 0
}

# Route the freed nets
detailed_route -output_drc $eco_dir/7_2_metal_eco_drc.rpt -droute_time_limit 3600 -verbose 1
drt::check_drc -output_file $eco_dir/7_2_metal_eco_check.rpt
set markers 0
set report [open $eco_dir/7_2_metal_eco_check.rpt]
foreach line [split [read $report] \n] {
    if {[string match "violation type:*" $line]} {
        incr markers
    }
}
close $report
puts "metal_eco: $markers routing violations"

# Hold every cell to the start
set cells_after [cell_states]
set changed 0
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} {
        puts "metal_eco: cell $name removed"
        incr changed
    } elseif {[dict get $cells_after $name] ne $state} {
        puts "metal_eco: cell $name changed from $state to [dict get $cells_after $name]"
        incr changed
    }
}
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
        puts "metal_eco: cell $name added"
        incr changed
    }
}
puts "metal_eco: [dict size $cells_after] cells, $changed added, removed, moved or changed"
if {$markers || $changed} {
    write_db $eco_dir/7_2_metal_eco_failed.odb
    stop "the ECO layout is not clean"
}

# Extract and time the final wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/6_final.spef
read_spef $eco_dir/6_final.spef
read_sdc $::env(SDC_FILE)
report_corners metal_eco
report_patch extracted
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > $eco_dir/6_final_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $eco_dir/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/6_final_electrical.rpt
set report [open $eco_dir/6_final_electrical.rpt]
set violations [string trim [read $report]]
close $report
if {$violations ne ""} {
    stop "slew, capacitance or fanout violated, see 6_final_electrical.rpt"
}
puts "metal_eco: slew, capacitance and fanout within limits"
foreach end $patch_ends {
    report_checks -path_delay max -to [get_pins $end] -digits 1 -fields {slew cap} >> $eco_dir/7_2_metal_eco_paths.rpt
    report_checks -path_delay min -to [get_pins $end] -digits 1 -fields {slew cap} >> $eco_dir/7_2_metal_eco_paths.rpt
}

# Count the chains that the new flops join
foreach move $chain_moves {
    lassign $move gate_name inst next_name
    puts "metal_eco: $gate_name joins scan chain [chain_of $inst] ahead of [string map {\\ ""} $next_name]"
}

# Write the final views
write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog $eco_dir/6_final.v
write_sdc $eco_dir/6_final.sdc
puts "metal_eco: done"
