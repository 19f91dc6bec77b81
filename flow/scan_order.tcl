# Scan order by clock arrival

# Collect the chains
# Each chain keeps the flops that the stitch gave it, so the chains stay balanced and their ports stay where
# they are. Only the order changes.
set chain_flops [dict create]
foreach inst [$block getInsts] {
    set property [odb::dbIntProperty_find $inst scan_chain]
    if {$property ne "NULL"} {
        dict lappend chain_flops [$property getValue] $inst
    }
}
if {[dict size $chain_flops] != $core_chain_count + $apb_chain_count} {
    error "scan_order: found [dict size $chain_flops] chains"
}

# Read the early clock arrival and the clock net of each flop
set arrivals [dict create]
foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set early [get_property $pin arrival_min_rise]
    if {[string is double -strict $early] && abs($early) < 1e6} {
        dict set arrivals [$inst getName] $early
    }
}

# Remove a cell that drives nothing, and the cells before it that then drive nothing
# Repair before the tree buffered some scan links. Those buffers go with the links.
proc remove_unloaded {net} {
    if {$net eq "NULL"} {
        return
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        } else {
            incr loads
        }
    }
    if {$loads || [llength [$net getBTerms]]} {
        return
    }
    foreach driver $drivers {
        set inst [$driver getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            remove_unloaded $input
        } else {
            $driver disconnect
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Find the chain flop whose scan input a net reaches, through repair buffers and inverter pairs
proc next_on_chain {net chain_members} {
    set front [list $net]
    for {set depth 0} {$depth < 6 && [llength $front]} {incr depth} {
        set buffers {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI" && [dict exists $chain_members [$inst getName]]} {
                    return $inst
                }
                if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend buffers $output
                    }
                }
            }
        }
        set front $buffers
    }
    return ""
}

proc link_length {flops} {
    set total 0
    foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
        lassign [centre $from] x1 y1
        lassign [centre $to] x2 y2
        set total [expr {$total + abs($x1 - $x2) + abs($y1 - $y2)}]
    }
    return $total
}

# Order each chain
# Flops on one clock net share a leaf, so a link between them sees almost no skew. The leaves are taken from
# the latest to the earliest, so that a link between leaves runs from a later clock to an earlier one, which
# hold does not mind and shift has 10 ns for. Leaves within the window of the latest are taken nearest first,
# to keep the links short. Inside a leaf the flops follow the nearest neighbour.
set dbu [$block getDbUnitsPerMicron]
set total_before 0
set total_after 0
dict for {chain flops} $chain_flops {
    # Find the ends of the present chain
    set chain_members [dict create]
    foreach inst $flops {
        dict set chain_members [$inst getName] 1
    }
    set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set first [next_on_chain $port_net $chain_members]
    if {$first eq ""} {
        error "scan_order: chain $chain starts on no flop of its own"
    }
    set head [[$first findITerm SI] getNet]
    set out_buffer [$block findInst "scan_out_buffer_$chain"]
    if {$out_buffer eq "NULL"} {
        error "scan_order: chain $chain has no scan output buffer"
    }

    # Group by leaf
    set leaves [dict create]
    foreach inst $flops {
        if {![dict exists $arrivals [$inst getName]]} {
            error "scan_order: [$inst getName] has no clock arrival"
        }
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set groups {}
    dict for {leaf members} $leaves {
        set sum 0.0
        foreach inst $members {
            set sum [expr {$sum + [dict get $arrivals [$inst getName]]}]
        }
        lappend groups [list [expr {$sum / [llength $members]}] $members]
    }
    set groups [lsort -real -decreasing -index 0 $groups]

    # Chain the leaves
    set port_box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    set position [list [$port_box xMin] [$port_box yMin]]
    set order {}
    while {[llength $groups]} {
        set latest [lindex $groups 0 0]
        set best -1
        set best_distance 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [lindex $groups $index] arrival members
            if {$latest - $arrival > $scan_order_window} {
                break
            }
            foreach inst $members {
                lassign [centre $inst] x y
                set distance [expr {abs($x - [lindex $position 0]) + abs($y - [lindex $position 1])}]
                if {$best < 0 || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
        }
        set members [lindex $groups $best 1]
        set groups [lreplace $groups $best $best]
        while {[llength $members]} {
            set nearest 0
            set nearest_distance -1
            for {set index 0} {$index < [llength $members]} {incr index} {
                lassign [centre [lindex $members $index]] x y
                set distance [expr {abs($x - [lindex $position 0]) + abs($y - [lindex $position 1])}]
                if {$nearest_distance < 0 || $distance < $nearest_distance} {
                    set nearest $index
                    set nearest_distance $distance
                }
            }
            set inst [lindex $members $nearest]
            set members [lreplace $members $nearest $nearest]
            lappend order $inst
            set position [centre $inst]
        }
    }

    # Measure the present links
    set order_before {}
    set present $port_net
    for {set step 0} {$step < [llength $flops]} {incr step} {
        set next [next_on_chain $present $chain_members]
        if {$next eq ""} {
            break
        }
        lappend order_before $next
        set present [[$next findITerm QN] getNet]
    }

    # Relink
    # The old links are cut first and cleared once the new ones stand, so that the head keeps its buffers.
    set cut {}
    foreach inst $flops {
        set iterm [$inst findITerm SI]
        lappend cut [[$iterm getNet] getName]
        $iterm disconnect
    }
    set tail_pin [$out_buffer findITerm A]
    lappend cut [[$tail_pin getNet] getName]
    $out_buffer setDoNotTouch 0
    $tail_pin disconnect
    set previous $head
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_${chain}_[$inst getId]"]
            $output connect $previous
        }
    }
    $tail_pin connect $previous
    $out_buffer setDoNotTouch 1
    foreach name [lsort -unique $cut] {
        remove_unloaded [$block findNet $name]
    }
    set before [expr {[link_length $order_before] / double($dbu)}]
    set after [expr {[link_length $order] / double($dbu)}]
    set total_before [expr {$total_before + $before}]
    set total_after [expr {$total_after + $after}]
    puts [format "scan_order: chain %d, %d flops in %d leaves, links %.0f um (by location %.0f um over %d flops)" \
        $chain [llength $order] [dict size $leaves] $after $before [llength $order_before]]
}
puts [format "scan_order: links %.0f um against %.0f um by location" $total_after $total_before]
